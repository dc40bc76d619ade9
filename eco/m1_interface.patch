--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -399,12 +399,22 @@
 every port stays down until software enables it.
 
 An AXI4-Lite reset alone (``s_axi_aresetn`` low) abandons the transaction in
-progress without an answer, drives the AXI4-Lite valid and ready outputs low
-from the third edge of the node's AXI4-Lite clock at which it is low,
-and leaves traffic, registers and counters untouched. A write abandoned so may
-or may not have taken effect. The ready pins rise within 4 AXI4-Lite cycles
-after ``s_axi_aresetn`` rises, and a master may present a transaction in the
-first cycle after the reset ends.
+progress without an answer and leaves traffic, registers and counters
+untouched. A write taken before the reset may or may not have taken effect,
+and a write not yet taken has none. The pin must stay low for at least three
+edges of the node's AXI4-Lite clock, and the master must hold its valid pins
+low meanwhile, as the AXI protocol requires. A shorter reset can end before
+the slave's own flops are reset, which can then drop a transaction presented
+in the first cycle after it or show a held response again.
+
+The handshake outputs ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
+``s_axi_arready`` and ``s_axi_rvalid`` are low in every cycle in which
+``s_axi_aresetn`` is low. Each is gated by the pin itself, so it falls in the
+same cycle as the pin, without waiting for an edge of either clock, and it is
+low from the first instant of power-up while the pin is held low. No transfer
+is therefore taken at an edge at which ``s_axi_aresetn`` is low. The ready pins
+rise within 4 AXI4-Lite cycles after ``s_axi_aresetn`` rises, and a master may
+present a transaction in the first cycle after the reset ends.
 
 Scan
 ----
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -306,6 +306,12 @@
 synchroniser, except the data flops of buffers, queues and port registers whose
 valid bits are reset. No ASAP7 scan flop has an asynchronous reset.
 
+``s_axi_aresetn`` also gates the slave's five handshake outputs (``awready``,
+``wready``, ``bvalid``, ``arready``, ``rvalid``) in ``ft_node``, with one AND
+gate each between the slave and the port. They are low while the pin is low,
+also before the synchroniser has reset the slave, whose flops act on the
+third ``axi_clk`` edge of the reset.
+
 Clocks
 ------
 
@@ -466,6 +472,8 @@
 child port input     400 ps       about 540 ps to the port register
 parent port input    550 ps       about 390 ps to the port register
 AXI4-Lite input      900 ps       about 1,070 ps of the 2 ns cycle
+AXI4-Lite reset to   900 ps in,   about 170 ps for two port buffers, the AND
+handshake outputs    900 ps out   gate and the wire
 SRAM read data       218 ps       the macro's typical clock-to-output plus
                                   10% derate leaves about 550 ps for the
                                   route compare and staging write
