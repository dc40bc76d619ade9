Port delays behind the clock tree
=================================

The first run through clock tree and global route read the constraints twice
in one session: with ideal clocks for the tree, and again with
``clock_tree_built`` set before repair, as the port budgets require. Global
route then showed misses at every port:

::

  scene  setup_ps  setup_tns_ps  hold_ps  hold_tns_ps
  ss       -194.3      -23683.6   -235.5    -160205.7
  ff         83.5           0.0   -151.7    -117699.0

The hold path of ``parent0_out_up`` showed the cause. Its input delay referred
to ``u_axi_lite_slave.bvalid/CLK``, a register behind the AXI4-Lite clock
gate, which ``clk`` no longer reaches once ``axi_clk`` is defined again, so
the port's data arrived at 0 ps against a capture clock at 284 ps. Read once
in a fresh session, the same file chose ``g_port[4].u_output.out_flit[114]``
(260 ps) as reference and the port met hold by 42 ps. Repair had already put
11,699 hold buffers on the false misses and left setup at -53 ps.

Fix
---

The clock tree stage now ends after the tree and the SRAM clocks, and every
later stage reads the constraints exactly once, with ``clock_tree_built`` set,
in a session of its own. The final stage reads them after the extracted
parasitics, as sign-off does.

=========================  =================  =================
Global route stage         Constraints twice  Constraints once
=========================  =================  =================
setup, ss, before repair   -194.3 ps          +45.8 ps
setup, ss, after repair    -53.4 ps           +45.8 ps
hold, ss, before repair    -235.5 ps          -10.1 ps
hold buffers added         11,699             1,188
=========================  =================  =================

The run with the constraints read once is the one before the SRAM clock
change in the SRAM clock record.
