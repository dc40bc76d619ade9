--- a/tb/ft_node_tb.sv
+++ b/tb/ft_node_tb.sv
@@ -55,6 +55,8 @@
   logic [3:0] master_wstrb;
   logic master_arvalid;
   logic [11:0] master_araddr;
+  logic master_bready;
+  logic master_rready;
 
   ft_node dut (
     .clk(clk),
@@ -203,6 +205,8 @@
     s_axi_wstrb <= master_wstrb;
     s_axi_arvalid <= master_arvalid;
     s_axi_araddr <= master_araddr;
+    s_axi_bready <= master_bready;
+    s_axi_rready <= master_rready;
   end
 
   // link partners
@@ -282,18 +286,89 @@
     up_check_from[port] = now + longint'(delay);
   endfunction
 
+  // handshake outputs, gated by s_axi_aresetn
+  localparam int AWREADY = 4;
+  localparam int WREADY = 3;
+  localparam int BVALID = 2;
+  localparam int ARREADY = 1;
+  localparam int RVALID = 0;
+
+  logic [4:0] handshake;
+
+  assign handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
+
+  function automatic string handshake_name(int index);
+    case (index)
+      AWREADY: return "s_axi_awready";
+      WREADY: return "s_axi_wready";
+      BVALID: return "s_axi_bvalid";
+      ARREADY: return "s_axi_arready";
+      default: return "s_axi_rvalid";
+    endcase
+  endfunction
+
   // The node's AXI4-Lite clock must rise with the bench's, so its outputs
   // may change only at those edges and never at the core edge in between.
-  logic [38:0] axi_outputs_early;
+  // The handshake outputs are the exception: they fall with s_axi_aresetn.
+  logic [4:0] handshake_early;
+  logic [35:0] responses_early;
+  logic aresetn_early;
 
   always @(negedge clk) begin
-    logic [38:0] outputs;
-    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
-               s_axi_rvalid, s_axi_rresp, s_axi_rdata};
-    if (axi_edge) axi_outputs_early = outputs;
-    else if (agents_on && outputs !== axi_outputs_early)
-      fail($sformatf("AXI4-Lite outputs changed between edges of the AXI4-Lite clock: %h to %h",
-                     axi_outputs_early, outputs));
+    logic [35:0] responses;
+    responses = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
+    if (axi_edge) begin
+      handshake_early = handshake;
+      responses_early = responses;
+      aresetn_early = s_axi_aresetn;
+    end else if (agents_on && (responses !== responses_early ||
+                               (aresetn_early === 1'b1 && s_axi_aresetn === 1'b1 &&
+                                handshake !== handshake_early))) begin
+      fail($sformatf("AXI4-Lite outputs changed between edges of the AXI4-Lite clock: %b %h to %b %h",
+                     handshake_early, responses_early, handshake, responses));
+    end
+  end
+
+  // The handshake outputs must be low from the instant s_axi_aresetn falls,
+  // so they are sampled at each falling edge of clk and also a quarter cycle
+  // after each rising edge, where the bench's reset pin changes. Each output
+  // is reported once per reset.
+  logic [4:0] handshake_late;
+  logic aresetn_late;
+  logic [4:0] handshake_reported;
+  int falls_with_high [5];
+
+  function automatic void check_handshake(string when);
+    if (s_axi_aresetn !== 1'b0) return;
+    for (int i = 0; i < 5; i++) begin
+      if (handshake[i] !== 1'b0 && !handshake_reported[i]) begin
+        fail($sformatf("%s is %b with s_axi_aresetn low, %s", handshake_name(i), handshake[i],
+                       when));
+        handshake_reported[i] = 1'b1;
+      end
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    check_handshake("at a falling edge of clk");
+    handshake_late = handshake;
+    aresetn_late = s_axi_aresetn;
+  end
+
+  // A fall between two AXI4-Lite edges shows which outputs it took down,
+  // because none of them may change at that core edge otherwise.
+  always @(posedge clk) begin
+    logic [4:0] high_before;
+    high_before = handshake_late;
+    #(period_ns / 4.0);
+    if (s_axi_aresetn === 1'b0 && aresetn_late === 1'b1) begin
+      handshake_reported = '0;
+      check_handshake("a quarter cycle after it fell");
+      if (!axi_edge)
+        for (int i = 0; i < 5; i++) if (high_before[i] === 1'b1) falls_with_high[i]++;
+    end else begin
+      check_handshake("a quarter cycle after an edge of clk");
+    end
   end
 
   // AXI4-Lite monitor
@@ -309,13 +384,11 @@
     if (s_axi_aresetn !== 1'b0) axi_reset_run = 0;
     else if (axi_clock_started) axi_reset_run++;
     axi_clock_started = 1'b1;
-    if (axi_reset_run >= 4) begin
-      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || s_axi_awready !== 1'b0 ||
-          s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
-        fail("AXI4-Lite valid or ready high during AXI4-Lite reset");
+    if (axi_reset_run > 0) begin
+      // the reset abandons the transaction in progress
       writes_open = 0;
       reads_open = 0;
-    end else if (axi_reset_run == 0 && agents_on) begin
+    end else if (agents_on) begin
       if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
         if (writes_open == 0) fail("write response without a write");
         else writes_open--;
@@ -1705,6 +1778,148 @@
       check_credits();
     endtask
 
+    // The reset falls, with the master's valid pins, at the core edge inside
+    // an AXI4-Lite cycle whose first half shows the output high.
+    task reset_at_output(int index, int length);
+      int waited;
+      waited = 0;
+      do begin
+        @(negedge clk);
+        waited++;
+      end while (!(axi_edge && handshake[index] === 1'b1) && waited < 100);
+      if (waited >= 100) fail($sformatf("%s never high before the reset", handshake_name(index)));
+      master_awvalid <= 1'b0;
+      master_wvalid <= 1'b0;
+      master_arvalid <= 1'b0;
+      master_aresetn <= 1'b0;
+      repeat (length) @(posedge axi_clk);
+      master_aresetn <= 1'b1;
+      master_bready <= 1'b1;
+      master_rready <= 1'b1;
+    endtask
+
+    // accesses presented in the first cycle after the reset ends
+    task first_access(bit write, logic [11:0] write_addr, logic [31:0] write_data, bit read,
+                      logic [11:0] read_addr);
+      logic [1:0] write_resp;
+      logic [1:0] read_resp;
+      logic [31:0] data;
+      logic [31:0] expected;
+      int write_wait;
+      int read_wait;
+      longint taken_write;
+      longint taken_read;
+      reg_kind_e kind;
+      int port;
+      int vc;
+      write_resp = 2'bxx;
+      read_resp = 2'bxx;
+      if (write) void'(model.write(write_addr, write_data, 4'hf, kind, port, vc));
+      kind = decode(read_addr, port, vc);
+      expected = model.register_value(kind, port, vc);
+      fork
+        if (write) begin
+          axi_write_now(write_addr, write_data, 4'hf, write_resp);
+          write_wait = accept_wait;
+          taken_write = write_taken_at;
+        end
+        if (read) begin
+          axi_read_now(read_addr, data, read_resp);
+          read_wait = accept_wait;
+          taken_read = read_taken_at;
+        end
+      join
+      if (write && write_wait > 5)
+        fail($sformatf("first write after AXI4-Lite reset taken after %0d cycles", write_wait));
+      if (read && !write && read_wait > 5)
+        fail($sformatf("first read after AXI4-Lite reset taken after %0d cycles", read_wait));
+      if (write && read && !(taken_write < taken_read))
+        fail("read taken before the write after AXI4-Lite reset");
+      if (write && write_resp !== RESP_OKAY)
+        fail($sformatf("first write after AXI4-Lite reset answered %b", write_resp));
+      if (read && (read_resp !== RESP_OKAY || data !== expected))
+        fail($sformatf("first read of %h after AXI4-Lite reset answered %b with %h, expected %h",
+                       read_addr, read_resp, data, expected));
+    endtask
+
+    // AXI4-Lite reset with each handshake output high, during traffic
+    task test_axi_reset_pins();
+      logic [1:0] resp;
+      logic [31:0] data;
+      start_run(1, 8'h1c);
+      clear_counters();
+      for (int v = 0; v < NUM_VCS; v++) begin
+        add_stream(0, v, 1, -10);
+        add_stream(1, v, -1, -10);
+        add_stream(2, v, 0, -10);
+        add_stream(3, v, -1, -10);
+        add_stream(4, v, 2, -10);
+        add_stream(5, v, 3, -10);
+      end
+      feeding = 1;
+      fork
+        feed();
+      join_none
+      cycles(100);
+      for (int i = 0; i < 5; i++) falls_with_high[i] = 0;
+
+      // write address and data phase: the write is not taken
+      @(posedge axi_clk);
+      master_awaddr <= credit_limit_addr(0, 0);
+      master_wdata <= 32'd20;
+      master_wstrb <= 4'hf;
+      master_awvalid <= 1'b1;
+      master_wvalid <= 1'b1;
+      reset_at_output(AWREADY, 3);
+      first_access(0, '0, '0, 1, credit_limit_addr(0, 0));
+
+      // write response held by bready low: the write has taken effect
+      master_bready <= 1'b0;
+      @(posedge axi_clk);
+      axi_write_now(credit_limit_addr(2, 0), 32'd30, 4'hf, resp);
+      if (resp !== RESP_OKAY) fail("write before the AXI4-Lite reset refused");
+      void'(model.write(credit_limit_addr(2, 0), 32'd30, 4'hf, kind_scratch, port_scratch,
+                        vc_scratch));
+      reset_at_output(BVALID, 3);
+      first_access(1, credit_limit_addr(3, 1), 32'd50, 0, '0);
+      reg_check(credit_limit_addr(2, 0));
+
+      // read address phase: the read is not taken
+      @(posedge axi_clk);
+      master_araddr <= REG_CTRL;
+      master_arvalid <= 1'b1;
+      reset_at_output(ARREADY, 4);
+      first_access(1, credit_limit_addr(4, 0), 32'd36, 1, credit_limit_addr(4, 0));
+
+      // read data held by rready low
+      master_rready <= 1'b0;
+      @(posedge axi_clk);
+      axi_read_now(credit_limit_addr(3, 1), data, resp);
+      if (resp !== RESP_OKAY || data !== 32'd50)
+        fail($sformatf("read before the AXI4-Lite reset answered %b with %h", resp, data));
+      reset_at_output(RVALID, 6);
+      first_access(1, credit_limit_addr(5, 1), 32'd27, 1, credit_limit_addr(3, 1));
+
+      // every handshake output was high at some fall
+      for (int i = 4; i >= 0; i--) begin
+        $display("AXI4-Lite resets that fell with %s high: %0d", handshake_name(i),
+                 falls_with_high[i]);
+        if (falls_with_high[i] == 0)
+          fail($sformatf("no AXI4-Lite reset fell with %s high", handshake_name(i)));
+      end
+
+      cycles(20);
+      for (int p = 0; p < NUM_PORTS; p++)
+        for (int v = 0; v < NUM_VCS; v++) agents[p].limit_bound[v] = model.credit_limit[p][v];
+      cycles(200);
+      stop_feeding();
+      clear_streams();
+      drain();
+      check_configuration();
+      check_counters();
+      check_credits();
+    endtask
+
     // link failure
     task test_link_fail();
       packet long_packet;
@@ -3324,6 +3539,10 @@
     master_wstrb = '0;
     master_arvalid = 1'b0;
     master_araddr = '0;
+    master_bready = 1'b1;
+    master_rready = 1'b1;
+    for (int i = 0; i < 5; i++) falls_with_high[i] = 0;
+    handshake_reported = '0;
 
     test_name = "workload";
     seed = 1;
@@ -3372,6 +3591,7 @@
         "axi": run.test_axi();
         "core_reset": run.test_core_reset();
         "axi_reset": run.test_axi_reset();
+        "axi_reset_pins": run.test_axi_reset_pins();
         "link_fail": run.test_link_fail();
         "proto_error": run.test_proto_error();
         "holdoff": run.test_holdoff();
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -134,6 +134,31 @@
     axi_reset_cycles = (s_axi_aresetn === 1'b0) ? axi_reset_cycles + 1 : 0;
   end
 
+  // The handshake outputs must be known and low whenever s_axi_aresetn is
+  // low, from time 0 on and without a clock edge, so they are sampled 1 ps
+  // after time 0 and every quarter cycle from there.
+  int handshake_faults;
+  int handshake_samples;
+
+  initial begin
+    handshake_faults = 0;
+    handshake_samples = 0;
+    #1ps;
+    forever begin
+      if (s_axi_aresetn === 1'b0) begin
+        handshake_samples++;
+        if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000) begin
+          handshake_faults++;
+          if (handshake_faults <= 10)
+            $error("%0.3f ns: handshake output not low with s_axi_aresetn low: awready %b, wready %b, bvalid %b, arready %b, rvalid %b",
+                   $realtime, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
+                   s_axi_rvalid);
+        end
+      end
+      #0.25;
+    end
+  end
+
   // AXI4-Lite master on the bench's own clock
   task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
     @(posedge axi_clk);
@@ -250,8 +275,14 @@
     repeat (30) @(posedge clk);
 
     if (delivered != 4) $error("%0d flits delivered, expected 4", delivered);
-    if (unknown_cycles == 0 && delivered == 4) $display("XCHECK PASS");
-    else $display("XCHECK FAIL: %0d cycles with unknown outputs", unknown_cycles);
+    $display("handshake outputs sampled %0d times with s_axi_aresetn low, %0d not low",
+             handshake_samples, handshake_faults);
+    if (handshake_samples < 100) $error("too few samples with s_axi_aresetn low");
+    if (unknown_cycles == 0 && delivered == 4 && handshake_faults == 0 && handshake_samples >= 100)
+      $display("XCHECK PASS");
+    else
+      $display("XCHECK FAIL: %0d cycles with unknown outputs, %0d samples with a handshake output not low",
+               unknown_cycles, handshake_faults);
     $finish;
   end
 
