Read-back of the hand-off views
===============================

The hand-off views are read back as integration uses them, against the
routed DEF they were written from and the whole sign-off run of that DEF.
This record holds the read-back of layout run R10, the layout of record, and
keeps that of R7 below for comparison.

Read-back of R10
----------------

``make handoff-check THREADS=4`` read back the views that ``make handoff``
wrote from R10's final DEF (sha256 ``364c6f33ecb2``), with sign-off run S10
of the same DEF as reference (Whole sign-off of layout run R10), and passed:
every timing comparison lies within the 10 ps tolerance, and all three bad
inputs failed as required. The check now runs as an own check of ``make
signoff``, after the sign-off run that it reads.

The first read-back of these views failed on 23 timing comparisons, which
had two causes and one fault of the check (below). The views were written
again with the extraction changed, and the check was changed as described.
The abstract, the GDS, the netlist's instances, the four constraint files
and the approved list read back without a difference both times:

::

  ok    size 230.094 x 115.020 um, die 230.094 x 115.020 um
  ok    pin shapes: 1785 of 1785 agree
  ok    pin order: layer and centre of 1783 of 1783 pins as in the DEF
  ok    stream: 1783 of 1783 signal pins labelled on their DEF shape
  ok    netlist: 66456 instances, 66456 placed in the DEF without taps and fillers
  ok    port delays: 1782 of 1782 ports have the budget as max and 0 as min
  ok    approved.txt: 387 cells, as the script builds it

Causes
~~~~~~

The port paths were reported with the clock path expanded, in the views'
session and in a session set up as the sign-off's (its database, its SPEF and
the project's constraints), and compared line by line. For the hold path
from ``s_axi_bready`` at SS, both sessions had the same clock and data
delays to within 3 ps. The difference was one line:

::

  views' session     0.00  260.27   clock reconvergence pessimism
  sign-off's       -33.26  230.51   clock reconvergence pessimism

=======================================  ================================  =========================================
Cause                                    Effect                            Change
=======================================  ================================  =========================================
The views' session ran in the router's   AXI4-Lite inputs 33 ps (SS) and   The read-back times the functional
timer, which gives no reconvergence      20 ps (FF) below sign-off for     netlist in OpenSTA, the sign-off's
credit on a port path for the clock      setup and hold; the reference     timer. The shift mode stays in the
path that the reference register         and capturing registers share     router's timer, since OpenSTA passes
shares with the capturing register,      the clock gate and the leaf       no edge through a clock gate whose
and takes the reference register's       buffer. Link outputs 16 to 33 ps  test enable is held high.
early arrival for an output's setup      below, from the early reference
check (OpenSTA takes the late one).      arrival.
The hand-off SPEF came from the          Setup 7.8 ps below sign-off at    The hand-off SPEF is extracted by
router's own extraction, which splits    SS (9.2 ps in the first           OpenROAD's extractor, the sign-off's,
wires differently from OpenROAD's.       read-back), 12.1 ps on the path   with the same rules and via
                                         into ``g_port[2].u_input.         resistance.
                                         partner_up``.
The model session took the output        Link outputs in the model up to   The model session takes the late
delays from the reference register's     22 ps better than the netlist,    arrival for setup and the early for
early arrival for setup, and applied     once the reference arrival was    hold, as OpenSTA does, and applies
no derate to the model's arcs, which     taken as in the netlist.          the design's cell derates to the
are nominal.                                                               model instance.
=======================================  ================================  =========================================

The tool logs of the first two causes are kept in ``tools/logs/``.

Sign-off keeps the worst path of each endpoint, and at SS the worst setup
path into ``g_port[2].u_input.partner_up`` starts at the core reset
synchroniser, so sign-off holds no setup figure for the path from
``child2_out_up``. The pin stays in the check's list: where sign-off has no
figure for a port, the check compares the worst path into the endpoint of the
port's path, which sign-off does report.

Timing of the netlist
~~~~~~~~~~~~~~~~~~~~~

Each corner and mode was timed in a fresh session with the kit's libraries
and the hand-off netlist, SPEF and constraints of that corner. Every loaded
net was annotated, and the 64 outputs without parasitics drive nothing.

=================  =========  =========  ==========  ===============
Slack (ps)         Views      Sign-off   Difference  First read-back
                   R10        S10                    difference
=================  =========  =========  ==========  ===============
setup, func, SS    +33.1      +33.1      +0.0        -9.2
hold, func, SS     +32.0      +32.0      -0.0        -0.5
setup, func, FF    +247.8     +247.6     +0.2        -10.9
hold, func, FF     +10.4      +10.4      -0.0        -2.4
setup, shift, SS   +5,552.7   +5,552.1   +0.6        -4.5
hold, shift, SS    +32.0      +32.0      -0.0        -1.1
setup, shift, FF   +5,759.6   +5,759.5   +0.1        -1.9
hold, shift, FF    +10.4      +10.4      +0.0        -0.1
=================  =========  =========  ==========  ===============

The functional constraints, written by the router's session for each
corner, name another reference register than sign-off's (at SS
``g_port[5].u_input.stage_flit[429]`` for ``clk``, within 0.2 ps of the
session's mean clock arrival). The link ports read within 1 ps of sign-off
with it.

Ports and timing models
~~~~~~~~~~~~~~~~~~~~~~~

The netlist is compared with sign-off's port slacks. The model, one
Liberty cell in a top of its own with the port delays counted from the
reference register's arrival in the netlist session, can hold the
reconvergence credit or not, since at the top its clock path is shared with
no partner. The check therefore takes the netlist's figures with and
without the credit as the bounds of the model's, widened by the tolerance.

=========================  ========  ========  ========  ========  ========  ========  ========
SS, slack in ps            Setup,    Setup,    Setup,    Hold,     Hold,     Hold,     Credit
                           model     netlist   sign-off  model     netlist   sign-off
=========================  ========  ========  ========  ========  ========  ========  ========
``child0_in_flit[5]``      +370.6    +370.2    +370.9    +66.5     +66.3     +67.2     0
``child2_out_up``          +379.0    +378.6    none      +60.0     +59.8     +60.7     0
``parent1_out_up``         +228.4    +228.1    +228.8    +58.8     +58.3     +59.2     0
``parent1_out_credit[0]``  +150.3    +150.0    +150.7    +107.7    +107.4    +108.2    0
``parent0_in_credit[1]``   +115.0    +115.2    +114.5    +207.4    +207.7    +206.9    0
``child1_out_flit[84]``    +367.0    +367.3    +366.6    +164.7    +164.6    +163.7    0
``s_axi_aresetn``          +894.9    +927.6    +927.7    +48.0     +81.3     +81.3     33.2
``s_axi_bready``           +870.4    +903.2    +903.2    +41.3     +74.5     +74.6     33.3
``s_axi_wready``           +843.9    +844.2    +844.2    +180.5    +180.2    +180.2    33.2
=========================  ========  ========  ========  ========  ========  ========  ========

=========================  ========  ========  ========  ========  ========  ========  ========
FF, slack in ps            Setup,    Setup,    Setup,    Hold,     Hold,     Hold,     Credit
                           model     netlist   sign-off  model     netlist   sign-off
=========================  ========  ========  ========  ========  ========  ========  ========
``child0_in_flit[5]``      +470.5    +470.3    +470.5    +18.0     +18.0     +18.3     0
``child2_out_up``          +471.0    +470.9    +471.0    +24.2     +24.1     +24.3     0
``parent1_out_up``         +314.2    +314.0    +314.2    +30.5     +30.3     +30.5     0
``parent1_out_credit[0]``  +275.1    +274.9    +275.1    +56.2     +56.0     +56.3     0
``parent0_in_credit[1]``   +264.5    +264.5    +264.3    +98.7     +98.8     +98.5     0
``child1_out_flit[84]``    +478.3    +478.4    +478.2    +70.5     +70.4     +70.1     0
``s_axi_aresetn``          +979.9    +999.8    +999.8    +10.1     +30.1     +30.1     20.1
``s_axi_bready``           +967.8    +987.7    +987.7    +10.8     +30.9     +30.9     20.1
``s_axi_wready``           +962.5    +962.7    +962.7    +84.0     +83.9     +83.9     20.1
=========================  ========  ========  ========  ========  ========  ========  ========

The model's AXI4-Lite inputs read without the credit, and its AXI4-Lite
output ``s_axi_wready`` reads with it. The model writer thus treats the
clock path of the generated AXI4-Lite clock differently for inputs and
outputs; why was not found. At the top the inputs read 20 to 33 ps below
sign-off, which is on the safe side, while ``s_axi_wready`` reads as
sign-off does, 20 to 33 ps above the netlist without credit (the
integration notes give both figures).

Bad inputs
~~~~~~~~~~

The run fed the check an abstract with ``child0_in_flit[5]`` moved one pin
pitch east, the functional constraints at SS with a ``source`` line put in
front, and a copy of the session results with the model's SS hold slack of
``s_axi_bready`` raised by 60 ps. All three failed:

::

  FAIL  model SS s_axi_bready hold: +101.3, netlist +41.3 without and +74.5 with credit, nearest with
  FAIL  pin shapes: 1784 of 1785 agree; differ: child0_in_flit[5]
  FAIL  no source command (1 found)
  FAIL  only plain constraint commands (5376 lines); others: 1: source

Not read back
~~~~~~~~~~~~~

The TT timing model and the TT constraints, timing models of mode shift
(none is written), the hand-off GDS under DRC and LVS, a top-level route to
the pins inside the abstract's obstruction, and a simulation of the hand-off
netlist. The scan chain list is a copy of the list that the layout check of
S10 read, and the read-back does not compare it with the DEF.

Read-back of R7
---------------

The same check on R7's views (final DEF sha256 ``e4930ed71d2f``), laid out
under another ``BUILD`` folder, failed with 27 timing mismatches. The
abstract, the GDS, the constraints and the approved list read back without a
difference, and the netlist held 355,033 filler instances, which have no
Liberty view.

=================  =========  =========  ==========
Slack (ps)         Views      Sign-off   Difference
=================  =========  =========  ==========
setup, func, SS    +28.6      +36.9      -8.3
hold, func, SS     +18.7      +20.1      -1.4
setup, func, FF    +211.3     +237.2     -25.9
hold, func, FF     -4.6       +0.3       -4.9
setup, shift, SS   +5,550.5   +5,556.2   -5.7
hold, shift, SS    +18.6      +20.2      -1.7
setup, shift, FF   +5,758.0   +5,766.9   -8.9
hold, shift, FF    +2.6       +0.3       +2.3
=================  =========  =========  ==========

The FF hold miss was on the link inputs into their port registers
(``child1_in_err``, ``parent1_out_credit[0]``). R7's functional constraints
named one reference register, chosen at SS, whose clock arrives 2.8 ps before
the register mean at FF, while sign-off picks the register nearest the mean
at each corner. R7's SPEF was extracted without via resistance, because the
views script did not load the kit's RC settings. Timing the same sessions
on sign-off's SPEF, and then with sign-off's reference registers in a copy of
the constraints, brought internal paths and the inputs on ``clk`` to
sign-off's figures. The column for via resistance is R7's DEF extracted again
with the kit's RC settings loaded:

==================================  ======  ==============  =============  =============  ========
Slack (ps)                          Views   Via resistance  Sign-off SPEF  and reference  Sign-off
==================================  ======  ==============  =============  =============  ========
setup, func, SS                     +28.6   +31.7           +36.8          +36.8          +36.9
hold, func, FF                      -4.6    -3.0            -2.4           +0.3           +0.3
``child0_in_flit[5]`` hold, FF      +5.7    +7.7            +7.5           +10.2          +10.2
``parent0_in_credit[1]`` setup, SS  +43.3   +47.6           +50.8          +50.1          +79.1
``s_axi_aresetn`` setup, SS         +859.6  not run         +861.3         +861.1         +901.6
==================================  ======  ==============  =============  =============  ========

The outputs and the AXI4-Lite ports stayed 7 to 41 ps below sign-off with
both changes. Both changes were then made in the views (constraints per
corner, via resistance in the views script), and the fillers were taken out
of the netlist. The scan chain order was added to the views.
