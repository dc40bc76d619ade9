diff --git a/doc/specification.rst b/doc/specification.rst
index 02d5348..336930e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -226,19 +226,32 @@ Output unit
 ~~~~~~~~~~~
 
 Each channel has a queue of ``OQ_DEPTH`` entries of flit and ``err``. Each
-entry has its own clock gate, enabled by its write. The link credit count of
-a channel rises with each registered ``P_out_credit`` bit and falls with each
-flit sent; a credit in the port register counts in the same cycle's send
-decision. The count is 0 while the link is down. A channel can send when its
-queue is not empty and its credit count, with the credit in the port
-register, is above 0. The output alternates when both can send. A sent flit is
-loaded into the output port register, and ``oq_pop`` pulses from a flop. While
-the link is down each queue discards one entry a cycle, with ``oq_pop`` as for
-a send.
+entry has its own clock gate, enabled by its write, and a ``stale`` flag on the
+free-running clock. The link credit count of a channel rises with each
+registered ``P_out_credit`` bit and falls with each flit sent; a credit in the
+port register counts in the same cycle's send decision. The count is 0 while
+the link is down. A channel can send when its queue is not empty, its head
+entry is not stale and its credit count, with the credit in the port register,
+is above 0. The output alternates when both can send. A sent flit is loaded
+into the output port register, and ``oq_pop`` pulses from a flop.
+
+Every ``stale`` flag of the port is set in each cycle in which the link is
+down, and an entry's flag is cleared when the entry is written with the link
+up. An entry written while the link is down keeps its flag, because its flit
+was granted before the fall. A queue discards a stale head entry, one a cycle
+with ``oq_pop`` as for a send, whether the link is still down or up again,
+and while the link is down it discards its head entry whether stale or not.
+So every flit that waited when the link fell is discarded, however short the
+drop, and a flit written after link-up leaves behind them. A drop lasts at
+least two cycles and the discarding starts in its first, so at most
+``OQ_DEPTH`` less two stale entries are left at link-up. Credits returned
+meanwhile are counted as usual.
 
 ``FLIT_COUNT`` counts sent flits. ``STALL_COUNT`` counts the cycles in which
-the link is up, the channel's queue is not empty and its credit count with the
-credit in the port register is 0. A clear in the same cycle as an event wins.
+the link is up, the channel's queue is not empty, its head entry is not stale
+and its credit count with the credit in the port register is 0. A stale head
+waits for no credit, so its cycles are not counted. A clear in the same cycle
+as an event wins.
 
 Credit loop of the output queue: a grant in cycle t writes the entry at the end
 of t+1, the entry is sent at the end of t+2 and ``oq_pop`` is seen by the
diff --git a/rtl/output_unit.sv b/rtl/output_unit.sv
index 43103bc..3a360f3 100644
--- a/rtl/output_unit.sv
+++ b/rtl/output_unit.sv
@@ -28,6 +28,7 @@ module output_unit
   logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     read_pointer;
   logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     entry_valid;
   logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     entry_write;
+  logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     entry_stale;
   logic [FLIT_WIDTH-1:0]                entry_flit [NUM_VCS][OQ_DEPTH];
   logic                                 entry_err [NUM_VCS][OQ_DEPTH];
 
@@ -41,6 +42,7 @@ module output_unit
   logic [NUM_VCS-1:0]                   stall;
   logic [NUM_VCS-1:0][FLIT_WIDTH-1:0]   head_flit;
   logic [NUM_VCS-1:0]                   head_err;
+  logic [NUM_VCS-1:0]                   head_stale;
   logic                                 send;
   logic                                 send_vc;
   logic                                 prefer_vc;
@@ -80,6 +82,7 @@ module output_unit
         head_flit[vc] |= entry_flit[vc][entry] & {FLIT_WIDTH{read_pointer[vc][entry]}};
         head_err[vc] |= entry_err[vc][entry] & read_pointer[vc][entry];
       end
+      head_stale[vc] = |(entry_stale[vc] & read_pointer[vc]);
     end
   end
 
@@ -88,19 +91,34 @@ module output_unit
     for (int vc = 0; vc < NUM_VCS; vc++) begin
       not_empty[vc] = |entry_valid[vc];
       has_credit[vc] = (credit_count[vc] != '0) || credit_in[vc];
-      ready[vc] = link_up && not_empty[vc] && has_credit[vc];
-      stall[vc] = link_up && not_empty[vc] && !has_credit[vc];
+      ready[vc] = link_up && not_empty[vc] && !head_stale[vc] && has_credit[vc];
+      stall[vc] = link_up && not_empty[vc] && !head_stale[vc] && !has_credit[vc];
     end
   end
 
   assign send = |ready;
   assign send_vc = ready[1] && (!ready[0] || prefer_vc);
 
-  // a down link drains each queue one entry a cycle
+  // Stale entries leave one a cycle, also after the link is up again, so
+  // that pop keeps the allocator's count of free entries. A down link
+  // discards the head also in the first cycle of a drop, before the flags
+  // are set, as the released unit did.
   always_comb begin
     for (int vc = 0; vc < NUM_VCS; vc++) begin
       sent[vc] = send && (send_vc == 1'(vc));
-      leave[vc] = sent[vc] || (!link_up && not_empty[vc]);
+      leave[vc] = sent[vc] || (not_empty[vc] && (head_stale[vc] || !link_up));
+    end
+  end
+
+  // An entry written in a cycle with the link down is marked too. Its flit
+  // was granted before the fall and belongs to a packet that is cut.
+  always_ff @(posedge clk) begin
+    for (int vc = 0; vc < NUM_VCS; vc++) begin
+      if (!rst_n || !link_up) begin
+        entry_stale[vc] <= '1;
+      end else begin
+        entry_stale[vc] <= entry_stale[vc] & ~entry_write[vc];
+      end
     end
   end
 
