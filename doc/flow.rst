Implementation flow
===================

The node is implemented flat on the ASAP7 kit at the slow corner (SS, 0.63 V,
100 C). make drives the flow. Each stage reads the outputs of the one before,
writes its own under ``build/``, and is run again only when the content of its
inputs or settings changes: its stamp in ``build/stamps/`` holds a SHA-256 hash
of them and is rewritten only when that hash changes. The tools that run each
step are listed in ``tools/README.rst``.

Stages
------

===========  ==============================  ===========================================  ==============================
Target       Inputs                          Outputs                                      Script
===========  ==============================  ===========================================  ==============================
cells        kit Liberty and cell LEFs       ``build/cells/approved.txt``,                ``scripts/approved_cells.py``
                                             ``dont_use.txt``, ``physical.txt``
synth        ``rtl/``, func constraints,     ``build/synth/ft_node.v`` and reports        ``tools/synth.tcl``
             removed cells
count        synthesized netlist             ``build/synth/count.txt``                    ``scripts/count_cells.py``
place        synthesized netlist             ``build/layout/ft_node_placed.{v,def,odb}``  ``flow/``
equiv        placed netlist, ``rtl/``        ``build/equiv/``                             ``tools/equiv.sh``
check-equiv  placed netlist, ``rtl/``        ``build/equiv_swapped/``                     ``tests/cases/swap_gate.py``
early        placed DEF                      ``build/signoff_early/``                     signoff
===========  ==============================  ===========================================  ==============================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` installs the Debian packages that the steps use and calls
``make ci THREADS=8``, the thread count of the recorded layout runs. These
steps run in this order:

========================  ===============================================================
Step                      Check
========================  ===============================================================
``signoff-ci``            sign-off checks ``CI_SIGNOFF_ONLY`` (lock, design, bench,
                          coverage, mutants)
``xcheck``                four-state simulation from reset, and its bad case
``gating-check``          the clock gate checks with every bench entry and in a shift
                          run, and their seven bad copies
``lint``                  RTL lint
``count``                 synthesis, then the off-list count and SLVT share
``place``                 the layout flow through detailed placement
``scan-sim``              scan shift through every chain of the placed netlist, and
                          its bad case
``equiv``                 equivalence of the placed netlist with the RTL
``check-equiv``           the equivalence job on a netlist with one swapped gate
``early``                 sign-off checks before routing, on the placed DEF
``check-layout``          floorplan and scan targets on the placed DEF, and on a bad case
``check-spares-placed``   the spare cells of the placed DEF against their list, and a
                          copy with one spare moved and connected, which must fail
``check-scripts``         the cell count on its two bad cases, the instance count on a
                          file without components
``compact-early``         the derivative's flow through detailed placement, then the
                          sign-off checks before routing on its placed DEF
``compact-check-layout``  the derivative's layout check on its placed DEF, and on
                          ``ft_node``'s placed DEF, whose outline must fail it
========================  ===============================================================

Every step runs even after another has failed, so that one run shows every
miss. The output of each step is kept in ``build/ci/STEP.log`` and its time in
``build/ci/steps.txt``. The last line gives the number of steps that passed
and failed, and ``make ci`` fails if any step failed.

A derivative runs the same stage targets with four make variables:
``LAYOUT`` (its build folder), ``LAYOUT_STAMPS``, ``LAYOUT_NETLIST`` and
``LAYOUT_SETTINGS``, a settings file that the stage scripts read over
``flow/settings.tcl``. The ``compact-`` targets set them for
``ft_node_compact`` (``build/compact/``, the same synthesized netlist as
``ft_node`` and ``flow/settings_compact.tcl``), and the settings file counts in each stage's
stamp.

``OQ_DEPTH`` (default 4, accepted 2 to 6) is a make variable. It is passed to
synthesis and to the equivalence reference as the top-level parameter.

Approved cells
--------------

The foundry's yield-approved list is built at every build from the kit's own
files. Every LVT, RVT and SLVT cell in the kit's NLDM Liberty files, at every
corner, is approved unless one of three rules removes it:

* the drive is below x1, which the name shows as ``xp`` followed by digits
  (``xp33``, ``xp5``, ``xp67``),
* the cell is an AND-OR or OR-AND gate, inverting or not, with a group of
  three inputs, so that a 3 appears among the group digits (``AO31``,
  ``AOI33``, ``OA331``, ``AO321``),
* the cell is an SLVT flip-flop (it has an ``ff`` group) or an SLVT clock gate
  (``clock_gating_integrated_cell``).

Tap, filler and decap cells have no Liberty view and no function. They are
taken from the cell LEFs and stay approved. Note that the SLVT latches
(``DHL``, ``DLL``) are not removed, because the rule names flip-flops and clock
gates only. Synthesis bars every latch anyway.

==============================================  =====
Cells                                           Count
==============================================  =====
approved, of which 30 are physical              387
removed, drive below x1                         183
removed, AND-OR or OR-AND with a three-input    57
group
removed, SLVT flip-flop or clock gate           36
==============================================  =====

``approved.txt`` and ``dont_use.txt`` hold one cell name a line, after a
header comment that names the generator. ``dont_use.txt`` groups the removed
cells by rule. ``physical.txt`` lists the approved cells without a function.

Synthesis and every repair step of the layout read ``dont_use.txt`` as their
do-not-use list, set in the project's own scripts so that no platform default
replaces it. Synthesis uses no adder map: adders are built from approved cells
(``FAx1`` stays, ``HAxp5`` is removed).

Counting
~~~~~~~~

``scripts/count_cells.py`` reads a Verilog netlist or a DEF and prints the
number of off-list instances and the SLVT share. An instance is off-list when
its cell is neither approved nor the SRAM macro. The SLVT share counts every
instance that has a function, so tap, filler and decap cells are left out of
both the SLVT count and the total. The script exits with 1 when an off-list
instance is found or the share is over 32%. ``make check-scripts`` runs it on
the two netlists in ``tests/cases/``, one with an off-list cell (``HAxp5``)
and one with half of its logic in SLVT, and requires it to fail on each.

Synthesis
---------

Synthesis reads the slow-corner Liberty of the LVT, RVT and SLVT
combinational libraries, the LVT and RVT sequential libraries and, last, the
SRAM macro, whose Liberty is in ns while the cell libraries are in ps. The
macro stays a black box. Only the func constraints are read.

Flip-flops are mapped to ``DFFHQNx*`` alone, because ``SDFH`` is the only
scan flop of the kit and has only a ``QN`` output. Placement swaps each
``DFFHQN`` for the ``SDFH`` of the same drive. Every other flip-flop, the scan
flops and the latches are barred. Registers keep their names and the values
of the RTL: none are merged or inverted (register policy ``keep``, kept equal
registers, same polarity), because the sign-off rtl check and the
equivalence check pair registers by name. Only registers that nothing reads
are removed, and ``registers.tsv`` lists them. The clock gates that the RTL
instantiates are kept, and synthesis adds none.

Constraints
-----------

Each mode has one SDC file in ``constraints/``, in ps and fF. Mode func is the
mode of synthesis and layout. Mode shift is read by sign-off only.

=========  ========  ========  ==================================================
Mode       Clock     Period    Source
=========  ========  ========  ==================================================
func       clk       1000 ps   port ``clk``
func       axi_clk   2000 ps   output of the AXI4-Lite clock gate, generated from
                               ``clk`` with edges 1, 2 and 5
shift      clk       10000 ps  port ``clk``
=========  ========  ========  ==================================================

``axi_clk`` is a generated clock on ``GCLK`` of the clock gate in
``u_axi_clock_gate``. The gate passes one pulse of ``clk`` in two, so the
generated clock rises with every other rising edge of ``clk`` and falls with
the falling edge that follows (edges 1, 2 and 5 of ``clk``). Every path
between ``clk`` and ``axi_clk`` is therefore a single-cycle path of 1000 ps,
timed like any other. No path is false, and no clock group is declared.

In mode shift ``scan_en`` is held at 1, every clock gate is open and
``axi_clk`` is not declared: the AXI4-Lite registers are clocked by ``clk``
through their open gate.

Both modes set an uncertainty of 30 ps for setup and 8 ps for hold on every
clock, derates of 5% early and late on cell and net delays, and 10% on the
cell delays of ``fakeregfile_128x64``, whose Liberty holds a typical view
only. Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``.

Port budgets
~~~~~~~~~~~~

=====================  ============  =====================  ==========  ========
Ports                  Mode          Clock                  Max delay   Load
=====================  ============  =====================  ==========  ========
``child*``             func          ``clk``                400 ps      10 fF
``parent*``            func          ``clk``                550 ps      10 fF
``s_axi_*``            func          ``axi_clk``            900 ps      5 fF
all other ports        func          ``clk``                400 ps      5 fF
all ports              shift         ``clk``                4000 ps     5 fF
=====================  ============  =====================  ==========  ========

Every minimum input and output delay is 0. A delay counts from the mean
arrival of its clock at the registers: the delays are set with the arguments
that the sign-off helper ``at_mean_arrival`` returns, which are
``-clock NAME`` while clocks are ideal and add a ``-reference_pin`` once the
layout sets ``clock_tree_built``. The same file is therefore read before and
after clock tree synthesis. Clocks are propagated once the tree is built. Loads
are set before the port delays, as the helper requires. How much of each cycle
the budgets leave for logic is derived in the specification (section
Budgets).

Exceptions
~~~~~~~~~~

The constraints hold exactly two exceptions, each with its reason in a comment
above it:

* case analysis on ``scan_en`` (0 in func, 1 in shift),
* the generated clock ``axi_clk`` on an inner pin.

The sign-off checks of the constraints (sdc, constrained, exceptions) read the
routed DEF in a whole run. Until that exists they run in the early mode, with
ideal clocks and no parasitics. On the netlist of synth-2 and on the placed
DEF built from it, all three passed in both modes at the three corners.

Clock tree
----------

The tree stage builds one tree from ``clk`` over every register and clock
gate, with the clock pins of the SRAMs' gates off the net, then hangs each
SRAM's gate on the tree and cuts the scan chains again by clock leaf. The
floorplan describes the tree itself (Floorplan of the fat-tree switch node,
section Clock tree).

Each SRAM's gate drives a ``BUFx12f`` beside the macro's clock pins, inserted
before the tree is built, and takes its clock from a tap buffer beside a pin
of the tree or beside the driver of a tree net, where the tap's load delays
every branch of that net alike. Tap, tap buffer (``BUFx2`` to ``BUFx12f``)
and gate (``ICGx2`` or ``ICGx4``) are chosen by the arrival at the macro's
clock pin measured on each trial, so that the macro is clocked 50 ps ahead of
the mean register arrival at SS, and the stage fails if a macro is more than
20 ps off that lead. A stronger tap buffer is taken only where it brings the
lead 8 ps nearer than a lighter one, because it loads its net more. The taps
load the trunk, which delays every register, so between two measurements of
the register mean the trials follow it by the arrival at the first net where
the tree fans out.

The chains are first stitched by location after global placement. Behind the
tree they are cut again so that the flops of one leaf follow each other: the
leaves are taken from south to north by their centre and cut into 32 bands of
equal flop counts, the runs of each leaf go east along the lower half of the
band and back west along the upper half, and inside a run each link goes to
the nearest flop. A link between two flops of one leaf shares the whole clock
path, so it needs no hold buffer in shift mode. Each chain keeps its ports and
port buffers, and buffers that served the old links alone are removed. The
placement's list is ``scan_chains_placed.txt``, and the tree stage writes
``scan_chains.txt``.

Two reports read a layout database. Neither depends on a stage, so that
naming a stage never rebuilds it: ``make final clock-report`` reports the
final design.

======================  ==============================================================
Target                  Report
======================  ==============================================================
``clock-report``        insertion delay and skew by group at SS and FF, one session a
                        corner, in ``reports/clock_DB_CORNER.rpt``; ``CLOCK_DB`` and
                        ``CLOCK_PARASITICS`` (a SPEF, or ``placement``) name a stage
``check-clock-report``  the same script on the placed design, which it must refuse
``hold-buffers``        hold buffers by class in ``reports/hold_buffers_DB.rpt``;
                        ``HOLD_DB`` names a stage
``check-hold-buffers``  the same script on the placed design, which it must refuse
======================  ==============================================================

``scripts/clock_report.tcl`` reads the database with the libraries of one
corner, the SPEF or placement estimates, and the func constraints, and takes
the derates off, so that arrivals are nominal. It reports the rising clock
arrival of each group:

* the port registers of each link (``child0`` to ``child3``, ``parent0`` and
  ``parent1``): the first flip-flops that the port's inputs reach, and the
  last ones ahead of its outputs,
* ``sram``: the clock pins of the macros,
* ``axi``: the flip-flops clocked by ``axi_clk``,
* ``registers``: every flip-flop, and ``all``: the flip-flops and the macros.

It fails when a group is empty, when an arrival is not a number, and when a
clock pin hangs on the clock port's own net, which means that the database
has no tree.

``scripts/hold_buffers.tcl`` counts the instances named ``hold`` and a number,
the name that hold repair gives its buffers. The approved list has no delay
cell, so repair pads with plain buffers, and buffers of the other steps
(``input``, ``output``, ``rebuffer``, the tree) are left out. Each buffer is
classed by the endpoints behind it and the startpoints ahead of it, the first
class that fits: scan (a scan input pin, or ``scan_in`` or ``scan_en``),
SRAM (a macro pin), link inputs, AXI4-Lite inputs, other. The script fails on
a database without any hold buffer and on a buffer that it cannot trace.

Equivalence
-----------

The placed netlist, after scan flops have been swapped in and the chains
stitched, is proved equal to the RTL in functional mode. ``scan_en`` is held at
0, and ``scan_out`` is taken off both designs, because the RTL ties it low and
the netlist drives it from the chains. Tap and filler instances are removed
from the copy of the netlist, since they have no pins. The only clock input is
``clk``. The SRAM macros are compared at their pins, and the stages written by
synthesis guide the search. Registers are matched by behaviour, not paired by
name, and the netlist may power up in any state that the RTL can take.

Where the reference holds an x, such as a read past the end of a vector, the
netlist may hold any value there. The job then takes the x as a don't-care,
which the checker's verdict line states, and the log names each such finding
of the reference. The check fails unless the checker proves equivalence (exit
code 0). A difference (1), no answer within the 30-minute budget (2) and a
refused input fail alike.

``make check-equiv`` shows that the job can fail. It gives the gate that
drives ``child0_in_credit[0]`` the opposite function (``NOR2`` becomes
``OR2``, an inverter a buffer) in a copy of the same netlist and runs the same
job on it, which must end with exit code 1.

ECO on the routed design
------------------------

The last layout stage (``make final``) times the routed design on extracted
wires and repairs what misses the ECO margins before it writes the final
database, DEF, netlist and SPEF. The parasitics are extracted with the kit's
rules and read for each scene, and the constraints of both modes are read
after them, as sign-off reads them. When every scene meets the margins, the
design is left as routed, and the stage says so and still runs its checks.

=============  ==================  ======================
Margin         Value               Environment variable
=============  ==================  ======================
setup          0 ps                ``ECO_SETUP_MARGIN``
hold           5 ps                ``ECO_HOLD_MARGIN``
slew           5% of the limit     ``ECO_SLEW_MARGIN``
capacitance    5% of the limit     ``ECO_CAP_MARGIN``
=============  ==================  ======================

The reasons for the margins stand in the settings. A variable set in the
environment or on make's command line replaces its margin for one run, and
the stage's stamp includes it, so that the stage runs again.

Where a scene misses a margin, the fillers are removed and the repair runs on
slew and load, then setup, then hold, with the do-not-use list in force.
Hold repair also pads endpoints that meet hold narrowly whenever its margin
is 0 or more, so a repair adds buffers well beyond the endpoints that miss.
Cells that the repair left in place and unchanged are locked while detailed
placement legalizes the new and resized ones. Every net whose pins changed,
or whose cells moved or changed, loses its wires. The incremental global
route and the detailed router then wire those nets around the others, and
the fillers and supply connections are put back. The design is extracted
and timed again for the report.

The constraints are read once in the session, so a clock net that the ECO
rewires is timed with the port delays of the routed design's clock
arrivals. The report counts such nets.

The stage fails when:

* the router leaves a violation, or the rule check of the finished design
  finds one,
* the placement is not legal,
* an added or changed cell is on the do-not-use list,
* the outline, or the position, orientation or placement status of a macro,
  differs from the routed database.

``reports/12_eco.rpt`` gives, before and after the ECO, the worst setup and
hold slack of each mode and corner with the number of endpoints that
violate and that lie within the margin, and the slew and capacitance
violations of each mode with the share of the limit left at the worst pin.
It also lists the cells added by master and counts the resized, moved and
removed cells and the rewired nets. ``make count-final`` counts off-list
instances and the SLVT share of the final netlist, and ``make check-final``
holds its DEF to the floorplan and scan targets.

make's ``-o`` option takes the routed DEF as up to date, so that this stage
alone runs on a copied build folder, for example ``make final BUILD=DIR -o
DIR/layout/11_route.def``. Note that make passes ``-o`` to no recursive make:
``scan-sim-final`` calls one and would rebuild the layout from the
synthesized netlist, so on such a folder the shift simulation is run as
``make scan-sim SCAN_NETLIST=DIR/layout/ft_node_final.v`` with ``-o`` on the
final netlist and on ``scan_chains.txt``.

Hand-off views
--------------

``make handoff`` writes the views with ``scripts/handoff_views.tcl`` into
``build/handoff/`` from the routed design (``build/layout/ft_node_final.def``
and its GDS), and ``make compact-handoff`` writes the derivative's into
``build/compact/handoff/``. The files, the sessions that write them and their
read-back by ``make handoff-check`` are described in the integration notes
(*Integration of the fat-tree switch node*, section Views). ``make check-pins``
compares the pin table and outline of ``ft_node`` with those of layout E3
(release 1.2), which ``runs/reference/ft_node_e3_pins.csv`` holds, and fails
on any difference.
