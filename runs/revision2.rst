Revision 2: clock gating
========================

Revision 2 recovers power by gating clocks where an enable already exists,
and changes no cycle at any port. Its RTL first takes the change of ECO S6
(the output queue's stale flags), so the testbench that it must pass is E3's.
It then adds 84 integrated clock gates to the 49 of release 1.0: one on each
SRAM macro, open only in a cycle with a read or a write, and one on each
staging entry, each input's ``err`` marks, each crossbar input register and
each flit and stall counter (Fat-tree switch node specification, section
Clock gates). Both layouts were made again from synthesis, ``ft_node`` as
layout R12 on its frozen outline and pins, and ``ft_node_compact`` as D4.
Every run was made with ``THREADS=8``.

Decisions
---------

======================================  ==========================================  ==========
Decision                                Cause                                       Runs
======================================  ==========================================  ==========
gates on the SRAMs, staging entries,    the power of layout R10 by group: 64.6 mW   R11 to D4
``err`` marks, crossbar input           of the macros' clock pins with no access,
registers and counters; no gate on the  and 9.2 mW of flop clock pins in the input
port registers                          units; the port budgets are set against
                                        the register mean, and ``out_flit`` loads
                                        in half the cycles
banks load at every gated pulse, with   a hold multiplexer under a gate costs area  R11 to D4
no hold multiplexer                     and power and changes nothing that an
                                        output sees
crossbar input register opened by any   the grant comes too late in the             R11 to D4
request of its input                    allocation cycle for a gate's enable, and
                                        a grant needs a request
the SRAM gate's clock pin taken off     with the gate in the branch, the builder    R11 to D4
the tree while it is built, and hung    would have balanced it as an ordinary
on it afterwards                        gate; the macro needs its 50 ps lead
a BUFx12f beside the macro's pins       the gate driving the 50 fF pins took 60 to  R12, D4
behind the gate                         130 ps at SS, so no tap gave a compact
                                        macro its lead (best 12 ps in the first
                                        trials)
the register mean followed at the       the taps on the trunk moved the mean by 10  R12, D4
trunk during the trials                 to 23 ps during a pass, and each later
                                        trial compared with the mean from before
                                        the first tap
tap buffers BUFx2 to BUFx12f            a tap on the root's net (30 to 44 ps)       R12, D4
                                        brought a macro 70 ps ahead with a BUFx4,
                                        so a weaker tap was needed as well
======================================  ==========================================  ==========

R11 hung each SRAM's gate directly from the tap buffer, the gate driving the
macro's two clock pins. All 12 macros ended 31.6 to 53.3 ps ahead of the
register mean, every tap a BUFx12f on the trunk net ``clknet_1_0_0_clk``, and
the twelve strong taps moved the mean from 256.1 to 274.2 ps. The same stage on
the compact outline did not converge: after two rounds its macros stood 3 to
74 ps ahead. Trials of one macro of D4 showed why:

::

  trial 3_low tap clknet_1_0_0_clk (88.5 ps) ICGx5 BUFx12f: sram 219.8 lead 11.9
  trial 3_low tap clknet_1_0_0_clk (88.5 ps) ICGx2 BUFx12f: sram 287.0 lead -55.2

With a BUFx12f beside the macro behind the gate, the same tap gave 204.0 ps
(lead 28.3 ps against the mean of that moment). R12 and D4 then followed the
mean at the trunk, where the tree first fans out, and chose among four tap
buffers. R12's macros stood 46.5 to 59.6 ps ahead in the first pass, none hung
again; D4's stood 18.8 to 60.2 ps ahead after the first pass and 34.6 to 63.1
ps after the second, most of them hung from the root's net:

::

  macro    tap                      tap_buffer           buffer                tap_ps sram_ps lead_ps
  0_high   clknet_0_clk             BUFx2_ASAP7_75t_L    ICGx4_ASAP7_75t_L       29.6   180.5    63.1
  2_low    clknet_1_0_0_clk         BUFx6f_ASAP7_75t_L   ICGx2_ASAP7_75t_L       88.5   209.1    34.6
  3_high   clknet_0_clk             BUFx6f_ASAP7_75t_L   ICGx2_ASAP7_75t_L       44.1   197.1    46.5

``runs/ft_node_layout.png`` and ``runs/ft_node_compact_layout.png`` are the
final DEFs of R12 and D4 drawn by ``python3 scripts/layout_image.py --mark
u_icg`` (the derivative's with ``--power`` as well), the 133 clock gates in
black.

Runs
----

Synthesis of revision 2 gives 44,656 cells with 133 clock gates (E3's netlist:
55,139 cells of logic with 49 gates). Slacks in ps, setup at SS in mode func,
hold at FF; the routed figures are the router's own, those marked *signoff*
from ``signoff run``.

=====  ===================  =================  ========  ========  ========  =====  =========================
Run    Layout               Stage reached      WNS       Hold      Overflow  DRC    Outcome
=====  ===================  =================  ========  ========  ========  =====  =========================
R11    ``ft_node``          final, GDS         +28.5     +7.8      0         0      not kept: the SRAM branch
                                               signoff   signoff                    of R12 replaced it
R12    ``ft_node``          final, GDS         +41.6     +8.7      0         0      layout of release 2.0
                                               signoff   signoff
D4     ``ft_node_compact``  final, GDS         +25.8     +7.9      0         0      layout of release 2.0
                                               signoff   signoff
=====  ===================  =================  ========  ========  ========  =====  =========================

The sign-off figures of this table come from ``signoff run --only
slack,electrical`` with its own output folder (all 36 timing and 13
electrical items passed on each). Global route of R12 read +15.3 ps and of D4
+15.7 ps, and detailed routing gave +31.4 and +19.1 ps in the router's timer.

Against E3 and D3
-----------------

E3's and D3's figures are those of their sign-off runs S13 and S16 (release
1.2) and of ``make instances``, ``make hold-buffers`` and the power split on
their final databases. R12's and D4's timing, area and power come from runs
S17 and S18 (``signoff run --only bench,size,placement,slack,power,routing
--record``), the rest from release run V6 and from ``make clock-report``,
``make hold-buffers`` and ``make instances`` on the same final DEFs.

==============================  ================  ================  ================  ================
Figure                          E3                R12               D3                D4
==============================  ================  ================  ================  ================
cells from synthesis            56,787            44,644            56,787            44,644
utilization after routing       56.7%             53.6%             71.9%             66.9%
routed wire length              544,050 um        523,759 um        483,455 um        472,275 um
setup, func at SS               +19.4 ps          +41.6 ps          +30.9 ps          +25.8 ps
setup, shift at SS              +5,553 ps         +5,563 ps         +5,488 ps         +5,535 ps
hold, func at SS / FF           +31.6 / +10.2 ps  +36.2 / +8.7 ps   +32.4 / +10.6 ps  +26.8 / +7.9 ps
hold, shift at FF               +10.2 ps          +8.7 ps           +10.6 ps          +7.9 ps
register insertion at SS / FF   245.4 / 151.1 ps  264.1 / 159.3 ps  229.9 / 144 ps    246.2 / 153.2 ps
register skew at SS             28.9 ps           24.1 ps           23.7 ps           23.9 ps
SRAM lead at SS                 50 +/- 20 ps      46.5 to 59.6 ps   50 +/- 20 ps      34.6 to 63.1 ps
register skew, sign-off         28.9 ps           24.6 ps           23.7 ps           22.3 ps
SLVT share                      4.9%              3.6%              3.2%              5.5%
static drop VDD / VSS           0.60% / 0.89%     0.43% / 0.41%     1.15% / 1.29%     0.74% / 0.70%
power, TT, workload             143.8 mW          69.99 mW          143.9 mW          69.40 mW
==============================  ================  ================  ================  ================

E3's and D3's insertion and skew are those of the sign-off's clock check, and
R12's and D4's those of ``make clock-report`` on the final database (nominal,
no derate), which read E3 within a few picoseconds of the sign-off. The
gated banks add 430 buffers to ``ft_node``'s tree (1,186 against 756), since
each gate drives a subtree of its own, and the register mean moves about 19
ps later. Hold at FF falls by 1.5 ps in ``ft_node`` and 2.7 ps in the
derivative.

==========================  ======  ======  ======  ======
Instances by class          E3      R12     D3      D4
==========================  ======  ======  ======  ======
logic from synthesis        55,139  43,605  55,883  44,661
gates of ECO S6             492     0       0       0
timing and slew repair      6,330   7,072   6,133   4,699
clock tree                  756     1,186   737     746
hold buffers                2,592   2,978   3,013   2,772
port buffers                1,759   1,757   1,759   1,759
taps                        2,345   2,345   1,991   1,991
macros                      12      12      12      12
all but fill                69,425  58,955  69,528  56,640
==========================  ======  ======  ======  ======

=============  =====  =====  =====  =====
Hold buffers   E3     R12    D3     D4
=============  =====  =====  =====  =====
scan           278    501    263    289
SRAM inputs    0      0      0      89
link inputs    2,244  2,440  2,674  2,324
AXI4-Lite      57     30     66     62
other          13     7      10     8
=============  =====  =====  =====  =====

The scan class grows in R12 because the chains, cut by clock leaf, now link
the leaves of 84 more gated banks. D4's SRAM inputs take 89 buffers: four of
its macros are hung 34.6 to 39.5 ps ahead, less than the 50 ps of the
macro's input hold.

Power
-----

Power at TT, in mW, estimated on the SRAM's typical view and the limits' 4.0
mW a macro. The workload figures are the split of the sign-off's own power
run (``make power-check`` on the inputs of S13, S16, S17 and S18), which
matches each sign-off figure exactly. The busy figures come from ``make
power-busy`` (runs P1 to P4), whose workload figures, from the same gate-level
activity, came within 0.18% of the sign-off's.

=======================================  =======  =======  =======  =======
Workload run                             E3       R12      D3       D4
=======================================  =======  =======  =======  =======
clock buffers, core tree                 5.48     3.53     5.49     3.14
clock buffers, SRAM branch               0.46     0.12     0.48     0.13
clock gates, with their clock pins       0.05     0.19     0.05     0.24
clock pins of flip-flops                 12.43    5.26     12.41    5.25
flip-flops, less clock pin               2.94     3.37     3.03     3.43
logic, repair, hold and port buffers     8.38     7.97     8.30     7.65
SRAM macros, own view                    66.11    1.55     66.11    1.55
SRAM macros, power of the limits         48.00    48.00    48.00    48.00
all                                      143.84   69.99    143.87   69.40
all but the SRAM macros                  29.74    20.45    29.76    19.85
=======================================  =======  =======  =======  =======

=======================================  ========  ========  ========  ========
Run ``busy``                             E3 (P1)   R12 (P3)  D3 (P2)   D4 (P4)
=======================================  ========  ========  ========  ========
all                                      147.97    121.67    147.85    120.81
SRAM macros, own view                    66.34     47.29     66.35     47.29
all but the SRAM macros                  33.63     26.37     33.50     25.52
=======================================  ========  ========  ========  ========

The bounds of revision 2 on the workload run are 90 mW in all, 6.5 mW in the
SRAMs' own view and 25 mW in the rest, and both layouts meet them (``make
power-check``, an own check of each sign-off target). In the workload run no
SRAM is read or written, so the macros' clock pins never pulse and only their
leakage (1.55 mW) is left; the flip-flops' clock pins fall from 12.4 to 5.3
mW, 80.6% of the flops now sitting behind a gate, and the tree below a closed
gate stops with it. The staging gates are open in 8.5% of the cycles, the
crossbar input gates in 51%, the flit counters' in 26%, the stall counters'
in 0.6%, and the ``err`` mark gates never.

In ``busy`` every SRAM is read or written in about two thirds of the run's
cycles (99.6% in its measured window), so the macros' clock pins pulse in
those cycles, and the saving with the SRAMs busy is 26.3 mW in ``ft_node``
(18%) and 27.0 mW in the derivative, against 73.9 and 74.5 mW (51% and 52%)
on the workload. The rest draws 26.4 and 25.5 mW there, above the
workload's bound of 25 mW, which applies to the workload run only.

Runs P1 to P4 are ``make power-busy THREADS=8`` on the sign-off inputs of
S13 (E3), S16 (D3), S17 (R12) and S18 (D4), with ``POWER_BUSY_SIGNOFF``,
``POWER_BUSY_NETLIST`` and, for the derivative, ``POWER_BUSY_NAME`` set to
those runs. Their workload figures came within -0.12%, -0.12%, -0.18% and
-0.17% of the sign-off's.


Release run and what is open
----------------------------

Run V6 at commit ``59a1ca3`` rebuilt both layouts in a clean clone beside the
project's checkout with the same final DEFs (R12 ``76bf85e7...``, D4
``52133687...``). Both sign-off runs passed with the lock check judged, and
``ft_node`` passed its seven own checks. The derivative's read-back failed on
the worst setup of mode shift, read 27.9 ps low by the router's timer on an
output port path (run records, Release runs), so release 2.0 was not claimed
then. After the read-back's shift comparison was changed (commit
``41ed7ea``), run V7 at commit ``702ccb0`` rebuilt both layouts with the same
final DEFs and passed both sign-off runs with every own check. V7 is release
2.0.

Not checked: the static drop on the run ``busy``; an equivalence of the gated
banks with release 1.2's RTL; the shift half of the clock gate checks, since
no bench run raises ``scan_en``; a crossbar input gate held open, which only
power shows.
The last two were added to the clock gate checks after release 2.0 (a shift
run, and each bank held to its load condition), described in the verification
document, section Clock gate checks.
