Whole sign-off of layout run R10
================================

Layout run R10 is the layout of record. It was built by ``make gds instances
THREADS=8`` from the RTL with the completion rule of the input unit (54,953
synthesized cells) on the frozen outline, with the flow of commit
``56dbc74``: scan chains stitched again by clock leaf after the tree, SRAM
taps beside net drivers, and the ECO stage on the routed database. Layout run
R9 is the flow before those clock tree changes (with the ECO stage) on the
same netlist, and is kept for comparison. Both ran at eight threads in the
project's build folder.

Runs
----

=====  ===========================================  =============================================
Run    Command, commit                              Verdict
=====  ===========================================  =============================================
S9     ``make signoff THREADS=8                     SIGNOFF PASS (27 passed), lock not applicable
       SIGNOFF_FLAGS=--record`` on R9, commit       because the run was made in a second working
       ``fefd8b1``                                  tree outside the project's folder
S10-   the same on R10, commit ``56dbc74``          stopped: own check ``scan-sim-final`` failed
                                                    on every chain
S10a   the same on R10, commit ``b65a866``          stopped after ``gatesim`` failed (12 of 24)
S10    the same on R10, commit ``928b631``          SIGNOFF PASS (28 passed)
S11    ``make signoff THREADS=8                     SIGNOFF PASS (29 passed), release
       SIGNOFF_FLAGS=--release``, clean clone of
       commit ``c5b20af``
=====  ===========================================  =============================================

S10 started from the same inputs as R10 and rebuilt the layout from the
floorplan on: its clock tree and final DEFs have the SHA-256 sums of R10's
(``59f7e1b7...`` and ``364c6f33...``).

The release run S11 (release 1.0) was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``c5b20af`` into an
empty build folder. It rebuilt R10 from synthesis (final DEF ``364c6f33...``
again), passed the own checks, and its record check found all 17 recorded
figures equal to S10's::

  SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Verdict of S10::

  SIGNOFF PASS ft_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``antenna`` is not applicable because the kit has no antenna rules,
``levels`` because the design is flat, and ``record`` because this run wrote
the figures. ``frozen`` and ``faults`` have no entry in the configuration.

Chain list of S10-
------------------

In S10- the placement stage ran again on a changed make rule and wrote its
own chain order back into ``scan_chains.txt``, beside a final netlist whose
chains the tree stage had stitched by clock leaf, and the shift simulation
failed on all 32 chains. Since commit ``c542725`` the placement writes only
``scan_chains_placed.txt`` and the tree stage owns ``scan_chains.txt``.

Gate-level runs of S10a
-----------------------

S10a failed in the gate-level runs of all twelve bench runs from one of the
random start states, and passed from the others::

  fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR cycle 6:
    AXI4-Lite valid or ready high during AXI4-Lite reset

The bench judged the AXI4-Lite outputs from the fourth edge of its AXI4-Lite
clock with ``s_axi_aresetn`` low. The node's clock gate takes ``axi_phase``
from the cycle after an edge, so after power-up the node's AXI4-Lite clock
first rises at the fabric's second edge. The reset synchroniser and the
output registers need three of the node's edges, so from a random start the
outputs came low one edge after the bench judged them. RTL simulation starts
from zero and never showed it, and R9's netlist passed from the same seeds by
chance of its start state. The bench now counts reset edges from the second
edge after power-up, and the interface states both rules (Resets). The
gate-level runs then passed 24 of 24 on R10's final netlist
(``signoff run signoff/ft_node.toml --only gatesim``), and S10 was run.

Note that the AXI4-Lite valid and ready outputs of the node are undefined for
the first three edges of its AXI4-Lite clock after power-up, because they are
reset synchronously, as the interface states (Resets).

Figures
-------

Slacks are sign-off's, in ps.

==========================  ==================  ==================  ==================
Figure                      R10 (S10)           R9 (S9)             R7
==========================  ==================  ==================  ==================
setup, func, SS             +33.1               +23.6               +36.9
setup, shift, SS            +5,552              +5,548              +5,556
hold, func, SS              +32.0               +14.4               +20.1
hold, func, FF              +10.4               +4.8                +0.3
hold, shift, SS             +32.0               +14.4               +20.2
hold, shift, FF             +10.4               +4.8                not kept
clock skew                  29.3                29.4                38.9
clock latency, SS           245                 254                 261
port register skew, FF      10.2                10.7                not kept
static IR drop, VDD / VSS   0.60% / 0.89%       0.60% / 0.89%       0.60% / 0.89%
power, TT, workload run     143.7 mW            143.7 mW            144.5 mW
router, DRC violations      0, 0                0, 0                0, 0
placed instances            66,444              69,062              71,307
cell area                   11,081.9 um2        11,273.2 um2        11,486.5 um2
utilization after routing   56.4%               57.2%               58.0%
wire length                 540,330 um          513,901 um          520,260 um
==========================  ==================  ==================  ==================

Every path that touches a macro is an estimate, because the macro has a
typical timing view only, and power and IR drop rest on the macro power of
the limits.

The project's own checks of S10 passed: no off-list instance and
5.0% (3,296 of 66,456 instances) SLVT in the final netlist, which is the netlist after the ECO stage;
the scan shift simulation of all 32 chains (518 to 519 flops) on the final
netlist; and the layout check of the final DEF (die 230.094 x 115.020 um, 12
macros in place and orientation, pins on their edges, no signal wire above
M7, chains as stitched).

ECO stage
---------

R10's routed design met every ECO margin, so the stage made no edit:

::

  before: routed design
    mode   scene      setup_ps   viol in_margin   hold_ps   viol in_margin
    func   ss             23.9      0         0      31.8      0         0
    func   ff            233.0      0         0       8.0      0         0
    shift  shift_ss     5548.3      0         0      31.7      0         0
    shift  shift_ff     5757.6      0         0      10.3      0         0
    mode    slew_viol  slew_left_pct   cap_viol   cap_left_pct
    func            0           12.1          0           39.6
    shift           0           12.1          0           39.6

  nothing under the margins: no edits

The stage was seen to repair on R7's routed database and with a tightened
hold margin (ECO on layout run R7).

Clock tree by group
-------------------

``make clock-report`` on R10's final database and SPEF, nominal delays
(without the derate of sign-off), in ps:

::

  # clock insertion delay and skew by group, corner ss, nominal (no derate), ps
  group      corner  sinks      min     mean      max     skew
  child0     ss        268    245.1    248.3    250.7      5.7
  child1     ss        268    245.5    249.7    252.9      7.4
  child2     ss        268    245.3    250.4    255.4     10.1
  child3     ss        268    243.0    246.4    251.1      8.1
  parent0    ss        268    244.6    247.8    250.6      6.0
  parent1    ss        268    243.7    246.4    252.2      8.6
  sram       ss         24    178.2    191.7    198.9     20.7
  axi        ss         72    239.0    240.3    241.4      2.4
  registers  ss      16586    239.0    250.4    271.1     32.1
  all        ss      16610    178.2    250.3    271.1     93.0
  # clock insertion delay and skew by group, corner ff, nominal (no derate), ps
  group      corner  sinks      min     mean      max     skew
  child0     ff        268    147.2    150.7    152.7      5.5
  child1     ff        268    145.9    150.3    152.3      6.4
  child2     ff        268    145.7    149.6    152.2      6.5
  child3     ff        268    147.7    149.7    151.2      3.5
  parent0    ff        268    148.2    150.8    152.4      4.3
  parent1    ff        268    148.1    150.5    155.1      7.0
  sram       ff         24    106.5    116.2    120.8     14.3
  axi        ff         72    145.3    146.6    147.7      2.4
  registers  ff      16586    140.8    152.2    169.2     28.5
  all        ff      16610    106.5    152.2    169.2     62.7

Hold buffers by class
---------------------

``make hold-buffers`` on R10's final database:

::

  # hold buffers (instances named hold<number>) by class, build/layout/ft_node_final.odb
  class    buffers  cells
  scan         242  BUFx2_ASAP7_75t_R 165, BUFx4_ASAP7_75t_R 77
  sram           0  
  link        2199  BUFx2_ASAP7_75t_R 990, BUFx4_ASAP7_75t_R 1209
  axi           56  BUFx2_ASAP7_75t_R 50, BUFx4_ASAP7_75t_R 6
  other         11  BUFx2_ASAP7_75t_R 5, BUFx4_ASAP7_75t_R 6
  total       2508  of 66456 instances (3.8%), taps and fillers aside
  other: 6 from other_port to register
  other: 5 from register to register

The 2,199 buffers on the link inputs stand because the locked minimum input
delay of 0 ns times each link input against the early arrival of the
reference register: each port input register lacked about 50 ps at SS before
repair. The scan links lost most of theirs with the chains stitched by clock
leaf (3,894 in R7). The classes and their causes are in Clock tree and hold
buffers.

Not checked
-----------

The DRC deck ran on 58 of the die's 288 windows, as it draws them. The macro
has no layout and no LVS view, so sign-off took it as its LEF pins. The
gate-level runs use unit delays.
