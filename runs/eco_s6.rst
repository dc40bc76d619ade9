ECO S6 on layout run R10
========================

Layout run E3 made the change of ECO S6 (``eco/README.rst``) on R10's final
database, with ``make eco-layout THREADS=8`` at commit ``0f5871e``. R10's
final DEF had its recorded SHA-256 sum (``364c6f33...``). The edit and the
repair each took under a minute, and the same call at a later commit gave
the same figures and the same moved cells.

Edit
----

``flow/eco_s6.tcl`` added 540 cells: 48 stale flags as SDFH scan flops and
492 gates, a cluster beside each output unit (black in the picture). It moved
96 functional loads of the valid bits to their gated copies and left the scan
loads on the flops. With every R10 cell locked, the new cells were legalized
at most 4.6 um from their target, and the 838 nets whose pins changed were
routed again, with no router violation left. Each flag went into the chain of
the output unit flop nearest to it, so the 32 chains hold 518 to 527 flops.

.. image:: ft_node_s6_layout.png

Repair
------

The first form of the gates, an OR4 and an AND2 in front of an OR2 on each
valid bit, read -134.5 ps at SS. The new gates sat at the start of the
output unit's worst paths, from a read pointer through the head's stale
flag, the gated valid bit, the send decision and the credit count. In the
form that was kept, an OAI22 for each half of the queue and an AO221 at each
valid bit, the edited design read -83.0 ps, and the stage-12 repair
(``flow/eco_s6_final.tcl``) then ran with a setup margin of 10 ps, since the
router's timer had read R10 9 ps below sign-off. From
``build/eco_s6/layout/reports/12_eco.rpt``:

::

  before: routed design
    mode   scene      setup_ps   viol in_margin   hold_ps   viol in_margin
    func   ss            -83.0     41        69      30.0      0         0
    func   ff            223.8      0         0       8.0      0         0

  edits: 129 resized, 0 moved, 0 removed, 475 nets rerouted (2 of the clock), 0 router violations
  cells added
    BUFx2_ASAP7_75t_R                84

  after
    func   ss             10.8      0         0      31.7      0         0
    func   ff            223.8      0         0      10.0      0         0
    shift  shift_ss     5548.6      0         0      31.7      0         0
    shift  shift_ff     5757.7      0         0      10.3      0         0

Two of the resized R10 cells, ``_059586_`` and ``_060077_``, were moved by
0.05 and 3.2 um when they were legalized. They are listed under the frozen
table's exceptions in the ECO's sign-off configuration, with the 48 new
flops, which join the clock tree as sinks.

=====================================  ==================  ==================
Figure                                 R10                 E3
=====================================  ==================  ==================
setup at SS, router's timer            +23.9 ps            +10.8 ps
hold at FF, router's timer             +8.0 ps             +10.0 ps
setup at SS, sign-off                  +33.1 ps            +19.4 ps
hold at SS and FF, sign-off            +32.0, +10.4 ps     +31.6, +10.2 ps
power at TT, workload run (estimate)   143.7 mW            143.8 mW
static IR drop, worse rail (estimate)  0.89%               0.89%
wire length                            540,330 um          544,050 um
cells added (frozen check)                                 624
cells resized, moved, removed                              118, 2, 0
nets rerouted (frozen check)                               1,276
instances, all but fill                68,801              69,425
flops                                  16,586              16,634
off-list instances                     0                   0
SLVT share                             5.0%                4.9%
scan chains                            518 to 519          518 to 527
=====================================  ==================  ==================

Checks
------

The ECO's own checks (``make eco-signoff``) count the cells of its final
netlist, shift through every chain in simulation, check the chains and the
layout targets on its DEF, count instances by class, and run the equivalence
job on its final netlist against the patched RTL, which passed. The same job
on R10's final netlist against the patched RTL ended as not equivalent
(exit 1), so the job tells the change apart. Sign-off run S13 of the ECO's
configuration then passed, and the ECO's hand-off views, written from E3 by
``make eco-handoff``, were read back against it (run H3). From the run's
summary:

::

  PASS  frozen       7 of 7 items passed, 455 s
  PASS  slack        36 of 36 items passed, 417 s
  PASS  bench        15 of 15 items passed, 877 s
  SIGNOFF PASS ft_node_s6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: 6 passed, 0 failed

The record is not applicable in S13 because that run wrote the ECO's figures
into ``runs/signoff.csv`` (``--record``). The worst setup path at SS in
sign-off runs from ``own_up`` of parent 1 (port 3) to the allocator's
free-entry count, with 19.4 ps to spare. That flop now also drives the new
gates of its port, whose load slows the path. The paths through the gated
valid bits, the worst in the router's timer (10.8 ps), read better in
sign-off.
