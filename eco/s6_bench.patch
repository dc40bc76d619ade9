diff --git a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -489,7 +489,11 @@ Plusargs                      What it drives and checks
                               channel. No flit of a packet sent before link-up may appear
                               after it, the first flit on each channel after link-up must be
                               the head of a new packet, and the scoreboard must hold the old
-                              packet as cut at the output. Fails on the RTL (see `Failing
+                              packet as cut at the output. ``STALL_COUNT`` of the cut channel
+                              must read within one of the cycles before the fall in which the
+                              old packet had flits inside and the node held no credit, because
+                              a discarded flit waits for no credit. Fails on the released RTL,
+                              before the change for design review case S6 (see `Failing
                               runs`_).
 ============================  =================================================================
 
@@ -1075,6 +1079,9 @@ Run                       Change                                          First
 ``write_effect``          ``P_in_up`` one cycle early                     ``P_in_up`` 0 from edge 2 and from edge 3
 ``write_effect``          the credit limit through one more register      no credit from edge 3 of a raised limit
 ``write_effect``          level and prefix through one more register      the heads from edge 1 leave by the old route
+``dip``                   a stale head of an output queue counted as a    ``STALL_COUNT`` reads 67 after the two-cycle
+                          stall (on the RTL with the change for design    drops, expected 63 to 65
+                          review case S6)
 ========================  ==============================================  ================================================
 
 A copy whose completion is ready over a full buffer is stopped by the design's
diff --git a/tb/ft_node_tb.sv b/tb/ft_node_tb.sv
--- a/tb/ft_node_tb.sv
+++ b/tb/ft_node_tb.sv
@@ -2790,6 +2790,9 @@ module ft_node_tb;
       int old_after;
       longint fresh_at [NUM_VCS];
       int fresh_flits [NUM_VCS];
+      int stall_pins;
+      logic [31:0] stall_data;
+      logic [1:0] stall_resp;
       cause = by_enable ? "ENABLE cleared and set" : $sformatf("partner down %0d cycles", partner_low);
 
       // parent 1 stays down, so that upward packets take parent 0
@@ -2806,6 +2809,8 @@ module ft_node_tb;
       end
       filler = send(src, vc, dest_of(port), credits - 1);
       held = send(src, vc, dest_of(port), DIP_LENGTH);
+      agents[port].stall_watch = held;
+      agents[port].watch_zero[vc] = 0;
       mark = now;
       while ((held.received == 0 || held.accepted < DIP_LENGTH) && now - mark < 400) cycles(1);
       cycles(20);
@@ -2908,6 +2913,17 @@ module ft_node_tb;
       reg_check(flit_count_addr(port, vc));
       reg_check(REG_DROP_COUNT);
       check_credits();
+
+      // The flits discarded at the fall wait for no credit after link-up, so
+      // the stall count is the one run before the fall.
+      agents[port].stall_watch = null;
+      stall_pins = int'(agents[port].watch_zero[vc]);
+      axi_read(stall_count_addr(port, vc), stall_data, stall_resp);
+      $display("dip port %0d channel %0d, %s: STALL_COUNT %0d, %0d cycles without a credit while the old packet waited",
+               port, vc, cause, stall_data, stall_pins);
+      if (stall_resp !== RESP_OKAY || int'(stall_data) < stall_pins - 1 || int'(stall_data) > stall_pins + 1)
+        fail($sformatf("port %0d channel %0d: STALL_COUNT reads %0d, expected %0d to %0d", port, vc,
+                       stall_data, stall_pins - 1, stall_pins + 1));
     endtask
 
     // random traffic, lengths, channels and stalls
diff --git a/tb/ft_tb_pkg.sv b/tb/ft_tb_pkg.sv
--- a/tb/ft_tb_pkg.sv
+++ b/tb/ft_tb_pkg.sv
@@ -534,6 +534,10 @@ package ft_tb_pkg;
     bit was_zero[NUM_VCS];
     bit was_stalled[NUM_VCS];
     int link_falls;
+
+    // zero-credit cycles while one packet has flits inside the node
+    packet stall_watch;
+    longint watch_zero[NUM_VCS];
     bit pins_seen;
     logic last_vc_pin;
     flit_t last_flit_pin;
@@ -567,6 +571,7 @@ package ft_tb_pkg;
       track_stalls = 0;
       junk_when_down = 0;
       recording = 0;
+      stall_watch = null;
       error_planned = -1;
       send_from = -1;
       last_vc = 1;
@@ -577,6 +582,7 @@ package ft_tb_pkg;
         inject_error[v] = 0;
         was_zero[v] = 0;
         was_stalled[v] = 0;
+        watch_zero[v] = 0;
         limit_bound[v] = BUFFER_FLITS;
         tx_index[v] = 0;
         credit_once_at[v] = -1;
@@ -874,6 +880,9 @@ package ft_tb_pkg;
           credit_zero[v]++;
           if (!was_zero[v]) zero_runs[v]++;
         end
+        if (zero && stall_watch != null && stall_watch.vc == v && !stall_watch.cut_out &&
+            stall_watch.received < stall_watch.accepted)
+          watch_zero[v]++;
         if (stalled) begin
           longint oldest;
           stall_high[v]++;
