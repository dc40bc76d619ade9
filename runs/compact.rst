Compact derivative
==================

The derivative ``ft_node_compact`` lays out the patched copy's netlist (the
RTL of E3, ``OQ_DEPTH`` 4, 56,799 cells and 12 macros) on a die of 206.280 x
103.140 um, 80.4% of ``ft_node``'s. The plan and its sizes are in the
floorplan document (section Compact derivative), and the review of that plan
is in the design review (section Review of the compact floorplan). Every run
below was made with ``THREADS=8`` from the stage named, with the stage
scripts shared with ``ft_node`` and the settings of
``flow/settings_compact.tcl``.

Floorplan decisions
-------------------

======================================  ==========================================  ========
Decision                                Reason                                      Runs
======================================  ==========================================  ========
macro row on the north edge, all        the mid-die row leaves two gaps of 9 um     D1 to D3
macros upright                          with 14.256 um channels, too narrow for
                                        tapped rows, and the crossbar buses have
                                        nowhere else to cross the row below M5
pair channels of 10.8 um                R10's channels hold 11 to 19 um2 of cells   D1 to D3
                                        each; 420 pins leave on 693 tracks
link pins at 0.144 um inside the        0.192 um puts the first and last child      D1 to D3
core's quarters and halves              pins outside the core, 0.15 um from the
                                        corners
rows above the macro row removed        D1 put about 900 cells (port buffers and    D2, D3
                                        flops) in the three rows between the
                                        macros and the core edge, cut off from
                                        the logic
target density 0.76, and a stop         D2's target of 0.70 lay below the cells'    D3
within 0.03 of the fill                 fill (0.707), so the placer raised it to
                                        0.71 on its own (review finding C1)
SRAM hung again when the trunk moves    D3: strong taps delayed the registers by    D3
it off its lead                         14 ps after two macros had been hung from
                                        the root, which left three SRAMs 70 to
                                        76 ps ahead (limit 70)
chain end before a repair inverter      D2: placement repair drove five scan_out    D3
                                        ports through an inverter of the logic
                                        and one of its own, so the clock tree
                                        stage found no chain end
======================================  ==========================================  ========

``runs/ft_node_compact_layout.png`` showed D3's final DEF up to release 1.2.
It now shows D4's (Revision 2: clock gating).

The highest row at which the macro pins meet the M4 tracks is 66.96 um, so
the macros stop 1.5 um below the core edge. D1 asked for 68.31 um and the
pin search moved the macros down five rows. The settings now name 66.96 um.

Runs
----

==== ======================== ========= ======= ====== ======== ======== ============ ===============
Run  Stage reached            WNS (ps)  TNS     Hold   Overflow DRC      Area (um2)   Outcome
==== ======================== ========= ======= ====== ======== ======== ============ ===============
D1   placement                +38.4     0       \-     1 track  \-       14,167       stopped: cells
                                                                                      above the row
D2   placement, clock tree    +55.5     0       \-     1 track  \-       14,203       clock tree
     (failed)                                                                         failed: chain
                                                                                      end
D3   global route             +16.2     0       +11.6  0        \-       14,622       routed
D3   final, GDS               +20.7     0       +11.6  0        0        14,622       sign-off S16
==== ======================== ========= ======= ====== ======== ======== ============ ===============

Slacks are the flow's own: placement on estimated wires, the global route on
its wires, the final stage on extracted wires, setup at SS in mode func and
hold at the worse of SS and FF. The overflow of the placement runs is the
placement stage's congestion estimate; D3's global route ended with none
(23.5% of the tracks used). The clock tree stage of D3 failed twice on the
SRAM leads before its fix held (the first fix named the SRAM buffers by a
name that the buffer insertion had changed, so it never ran), and the later
stages ran once.

Sign-off S16
------------

``make compact-signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit
``dbbd35b`` took D3's database as built (the synthesis of the patched copy
was redone and gave the same netlist, so no stage ran again). It ended::

    own check compact-count passed
    own check compact-scan-sim passed
    own check compact-check passed
    own check compact-instances passed
    own check compact-equiv passed
    SIGNOFF PASS ft_node_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check compact-handoff-check passed
    own checks: 6 passed, 0 failed

The record gained the derivative's figures (``runs/signoff.csv``). The
read-back of its views agreed with sign-off within 0.3 ps on every
comparison. The whole run took 72 minutes, of which the clock checks took 62.

D3 against E3
-------------

==============================  ======================  ======================
Figure                          E3 (S13)                D3 (S16)
==============================  ======================  ======================
die                             230.094 x 115.020 um,   206.280 x 103.140 um,
                                26,465 um2              21,276 um2
utilization after routing       56.7%                   71.9%
global route overflow           0                       0
routed wire length              544,050 um              483,455 um
WNS / TNS, func at SS           +19.4 ps / 0            +30.9 ps / 0
WNS, shift at SS                +5,553 ps               +5,488 ps
hold, func at SS / FF           +31.6 / +10.2 ps        +32.4 / +10.6 ps
clock skew / insertion at SS    28.9 / 245.4 ps         23.7 / 229.9 ps
port registers to the mean      12.3 ps                 11.3 ps
hold buffers                    2,592                   3,013
SLVT share                      4.9%                    3.2% (2,137 of 67,537)
static drop VDD / VSS           0.60% / 0.89%           1.15% / 1.29%
power, TT, workload             143.8 mW                143.9 mW
instances, all but fill         69,425                  69,528
==============================  ======================  ======================

==========================  ======  ======
Instances by class          E3      D3
==========================  ======  ======
logic from synthesis        55,139  55,883
gates of ECO S6             492     0
timing and slew repair      6,330   6,133
clock tree                  756     737
hold buffers                2,592   3,013
port buffers                1,759   1,759
taps                        2,345   1,991
macros                      12      12
==========================  ======  ======

Instances by class are those of ``make instances`` on E3's final DEF and of
S16's own check on D3's. Hold buffers are counted by ``make hold-buffers`` on
each final database
(E3: scan 278, link 2,244, AXI4-Lite 57, other 13; D3: scan 263, link 2,674,
AXI4-Lite 66, other 10). The link inputs take 430 more, because the shorter
wires from the pins bring the port registers nearer the minimum input delay
of 0. E3's utilization, drop and power are those of S13; the derivative's
utilization is the sign-off's, over the rows. The static drop is higher than
the plan's 0.8% and 1.2% estimate on ``VDD`` and about that on ``VSS``, with
the worst spots under the macro row's edge (an SRAM clock buffer at
(113.1, 99.1) um and a port buffer at (120.9, 98.8) um).
