Whole sign-off of layout run R7
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the whole sign-off on
layout run R7 of the frozen RTL (commit ``f188339``), with the flow of commit
``1db6eb0``: the grid over the macro row and the SRAM clock taps that may
take a BUFx12f. It took 45 minutes and wrote ``runs/signoff.csv``.

Verdict
-------

::

  SIGNOFF PASS ft_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``antenna`` is not applicable because the kit has no antenna rules,
``levels`` because the design is flat, and ``record`` because this run wrote
the figures. ``frozen`` and ``faults`` have no entry in the configuration.
The DRC deck ran on 58 of the die's 288 windows, as it draws them, and left
24,715 markers in 13 rules that stock blocks break too unjudged. The
macro's paths are timed on its typical view alone, with a 10% derate.

The own checks of the run passed: no off-list instance and 5.9% SLVT (4,194
of 71,319 instances) in the final netlist, and the scan shift simulation of
all 32 chains on the final netlist. The layout check of the final DEF
(``make check-final``, added after this run) was run on the same DEF by hand
and passed: outline ratio 2.000, 12 macros in place and orientation, 1,783
pins on their edges, no signal wire above M7, 32 chains of 518 to 519 flops.

Figures
-------

==========================  ==============================  ==========================
Figure                      R7                              First whole run (R6)
==========================  ==============================  ==========================
setup slack, func, SS       +36.9 ps                        +21.0 ps
setup slack, shift, SS      +5,556 ps                       +5,581 ps
hold slack, func, FF        +0.3 ps                         +3.3 ps
hold slack, func, SS        +20.1 ps                        +18.4 ps
clock skew (clk)            38.9 ps                         24.0 ps
clock latency               261 ps (SS)                     245 ps (SS)
static IR drop              0.89% (VSS), 0.60% (VDD)        7.27% (VDD)
power (TT, workload run)    144.5 mW                        143.6 mW
router and DRC violations   0 and 0                         0 and 0
instances placed            71,307                          70,056
utilization after routing   58.0%                           57.4%
wire length                 520,260 um                      514,517 um
==========================  ==============================  ==========================

The hold slack at FF is that of the parent credit inputs into the output
units' credit registers, which the tree reaches late. It passes with no
margin to spare. A run with a 10 ps hold margin in the tree (R8) was tried and
is not part of the flow.
