--- a/rtl/ft_node.sv
+++ b/rtl/ft_node.sv
@@ -313,24 +313,31 @@
   logic [31:0] cfg_rsp_rdata;
   logic        core_in_reset;
 
+  // handshake outputs of the slave, held low at the pins while s_axi_aresetn is low
+  logic        axi_awready;
+  logic        axi_wready;
+  logic        axi_bvalid;
+  logic        axi_arready;
+  logic        axi_rvalid;
+
   axi_lite_slave u_axi_lite_slave (
     .axi_clk       (axi_clk),
     .rst_n         (axi_rst_n),
     .core_in_reset (core_in_reset),
     .awvalid       (s_axi_awvalid),
-    .awready       (s_axi_awready),
+    .awready       (axi_awready),
     .awaddr        (s_axi_awaddr),
     .wvalid        (s_axi_wvalid),
-    .wready        (s_axi_wready),
+    .wready        (axi_wready),
     .wdata         (s_axi_wdata),
     .wstrb         (s_axi_wstrb),
-    .bvalid        (s_axi_bvalid),
+    .bvalid        (axi_bvalid),
     .bready        (s_axi_bready),
     .bresp         (s_axi_bresp),
     .arvalid       (s_axi_arvalid),
-    .arready       (s_axi_arready),
+    .arready       (axi_arready),
     .araddr        (s_axi_araddr),
-    .rvalid        (s_axi_rvalid),
+    .rvalid        (axi_rvalid),
     .rready        (s_axi_rready),
     .rdata         (s_axi_rdata),
     .rresp         (s_axi_rresp),
@@ -343,6 +350,12 @@
     .rsp_rdata     (cfg_rsp_rdata)
   );
 
+  assign s_axi_awready = axi_awready & s_axi_aresetn;
+  assign s_axi_wready = axi_wready & s_axi_aresetn;
+  assign s_axi_bvalid = axi_bvalid & s_axi_aresetn;
+  assign s_axi_arready = axi_arready & s_axi_aresetn;
+  assign s_axi_rvalid = axi_rvalid & s_axi_aresetn;
+
   config_regs u_config_regs (
     .clk               (clk),
     .rst_n             (core_rst_n),
