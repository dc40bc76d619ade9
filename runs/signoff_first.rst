First whole sign-off
====================

``make signoff THREADS=8`` ran the whole sign-off on the first full pass of
the frozen RTL (commit ``f188339``): synthesis of 54,952 cells, the layout run
recorded as R6 in the table of runs, GDS, the hand-off views, the own checks
and ``signoff run signoff/ft_node.toml`` in both modes at every corner. The run
took 41 minutes, most of it in the clock and constraint checks.

Verdict
-------

::

  SIGNOFF FAIL ft_node (not signed off): 26 passed; failed: structure, ir, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: no off-list instance and 5.5% SLVT (3,868 of 70,068
instances) in the final netlist, and the scan shift simulation of all 32
chains on the final netlist.

Failing items
-------------

::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 2 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], s_axi_rresp[0]
        fail unread_input: 21 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], s_axi_araddr[1], ...
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.2697 % (at most 2), 50.9 mV at g_port[2].u_input.u_sram_high.u_macro (193.774, 73.104)
        fail drop/VSS: 7.1771 % (at most 2), 50.2 mV at g_port[1].u_input.u_sram_low.u_macro (36.31, 72.72)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for ft_node: run once with --record, and commit it

The structure items are bits that the register map leaves unused: the low
bit of an OKAY or SLVERR response, the byte offset of a word address, and data
bit 7 and bits 31 to 16, which no writable field uses. They are now listed
with their reasons, and the structure check passes alone.

The drop is in the macro row. Cells above and below it lose at most 1.2%, but
the row's cells and the macros lose up to 7.3%. The macros take 114 mW of the
144 mW total (their Liberty power plus the 4 mW that the limits add to each),
about 9.5 mW each, and their only grid was M5 straps on their M4 supply bars,
fed sideways through the core's M6 straps to M7 straps every 21.6 um. The
grid over the macros now has M5, M6 and M7 straps joined straight to the M8
mesh, and the core's M7, M8 and M9 straps are at 10.8 um. ``record`` needs a
whole run with ``--record``, which the next whole run makes.

Figures
-------

==========================  ================  ==========================
Figure                      Value             Bar
==========================  ================  ==========================
setup slack, func, SS       +21.0 ps          0
hold slack, func, FF        +3.3 ps           0
hold slack, func, SS        +18.4 ps          0
setup slack, shift, SS      +5,581 ps         0
clock skew (clk)            24.0 ps
clock latency               245 ps (SS)
router violations           0                 0
DRC violations              0                 0
IR drop                     7.27% VDD         2%
power                       143.6 mW (TT)
die                         230.094 x 115.020 um, 26,465 um2
core                        227.934 x 112.860 um, 25,725 um2
utilization after routing   57.4%
instances placed            70,056
coverage, lines/branches    100% / 100%       90%
mutants                     28 of 30, 20/20   26 of 30, 14 of 20
==========================  ================  ==========================
