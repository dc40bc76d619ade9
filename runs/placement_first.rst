First placement
===============

The first placement of the 55,000-instance netlist (``OQ_DEPTH`` 4) ran with
``make place THREADS=8`` through floorplan, power grid, taps, scan swap,
global placement, stitching and detailed placement in 33 s. Timing is taken at
the slow corner in mode func on estimated wires, with the scan flops, the 49
clock gates, 5% derates and 30 ps of setup uncertainty in, and with ideal
clocks.

Figures
-------

===============================  ===========================
Figure                           Value
===============================  ===========================
worst setup slack, ideal clocks  +73.2 ps
total negative slack             0
worst hold slack                 -8.7 ps, scan inputs, repaired after the tree
design area                      14,047 um2, 55% of the core
SLVT share                       3.8%
scan chains                      32 of 518 to 519 flops
global route estimate            no overflow, 0.1% of the die above 100%
===============================  ===========================

Global placement alone ended at -30 ps. The repair after placement rebuilt 641
cones of logic and swapped 4,064 cells to a lower threshold voltage, and the
SLVT share stayed at 3.8%.

Worst paths
-----------

The latest endpoints are all in the allocation cycle, as the plan expects:

::

  g_port[5].u_input.partner_up/QN  ->  u_allocator.lead[0]/D          +73.2 ps, 33 cells
  g_port[1].u_input.sram_write_pointer[1]/QN -> g_port[1].u_input.read_pending_err/D  +76.0 ps
  g_port[3].u_input.req_child[1], u_allocator.free[32], u_allocator.margin_odd[1]     +76 to +83 ps

The first path starts at the parent link state, passes the up-port choice
(lead counters and margin compare, XOR and XNOR stages) and ends at the lead
register, 31 of its 33 cells SLVT. The second runs from the SRAM write pointer
through an ``OA211x2`` with 13 loads (129 ps slew) into the read-pending error
flag of the input unit.

Congestion and picture
----------------------

The global route estimate has no overflow. Its tightest spot, 116% of what
detailed routing can fill, is the pin edge of the child1 high macro, where 210
pins of the macro meet the channel. The picture shows the allocator as a
cluster of SLVT cells below the parent0 pair, between the child ports, and the
channels empty but for the SRAM input drivers. No area is crowded.

The placement met the bar of -50 ps with 123 ps to spare, so nothing was
changed for timing. The hold misses on scan inputs are left to the repair
behind the clock tree.
