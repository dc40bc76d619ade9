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
of the same DEF as reference (Whole sign-off of layout run R10). It failed
with 23 timing mismatches. The abstract, the GDS, the netlist's instances,
the four constraint files that it reads and the approved list read back
without a difference, and both bad inputs failed as required.

The check was first run on these views before it was changed to compare the
netlist with the DEF's instances without fillers (commit ``cbe486d``), as the
views' netlist now leaves them out. The run recorded here is the second.

Changes since R7
~~~~~~~~~~~~~~~~

==========================  ==================================  ==========================================
View                        R7                                  R10
==========================  ==================================  ==========================================
constraints                 one file per mode, reference        one file per mode and corner (SS, TT, FF),
                            register chosen at SS               each naming the register nearest the mean
                                                                clock arrival at its own corner
SPEF                        extracted without via resistance    extracted with the kit's via resistance
netlist                     426,352 instances, 355,033 of       66,456 instances, without taps and fillers
                            them fillers
scan chain order            not among the views                 ``ft_node_scan_chains.txt``, 16,586 flops
                                                                on 32 chains
==========================  ==================================  ==========================================

Abstract, stream, constraints and list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  ok    size 230.094 x 115.020 um, die 230.094 x 115.020 um
  ok    pin shapes: 1785 of 1785 agree
  ok    signal pin shapes by layer: M4 175, M5 1608
  ok    supply pin shapes by layer: M8 42, M9 126
  ok    pin order: layer and centre of 1783 of 1783 pins as in the DEF
  ok    stream: 1783 of 1783 signal pins labelled on their DEF shape
  ok    stream: 437360 cell instances of 195 masters, as placed in the DEF
  ok    netlist: 66456 instances, 66456 placed in the DEF without taps and fillers
  ok    port delays: 1782 of 1782 ports have the budget as max and 0 as min
  ok    reference pins in the netlist: g_port[1].u_input.stage_flit[586]$_DFFE_PP_/CLK, u_axi_lite_slave.rdata[5]$_DFFE_PP_/CLK
  ok    reference pins in the netlist: g_port[1].u_input.xbar_flit[101]$_DFF_P_/CLK, u_axi_lite_slave.rdata[18]$_DFFE_PP_/CLK
  ok    approved.txt: 387 cells, as the script builds it

The two reference lines are those of the functional constraints at SS and at
FF. Each of the four files read back (func and shift, SS and FF) stands alone
and carries no ``set_units``. The TT constraints were not read back.

Timing of the netlist
~~~~~~~~~~~~~~~~~~~~~

Each corner and mode was timed in a fresh session with the kit's libraries
and the hand-off netlist, SPEF and constraints of that corner. Every loaded
net was annotated. The 43 outputs without parasitics drive nothing.

=================  =========  =========  ==========  ==========
Slack (ps)         Views      Sign-off   Difference  R7
                   R10        S10                    difference
=================  =========  =========  ==========  ==========
setup, func, SS    +23.9      +33.1      -9.2        -8.3
hold, func, SS     +31.5      +32.0      -0.5        -1.4
setup, func, FF    +236.7     +247.6     -10.9       -25.9
hold, func, FF     +8.0       +10.4      -2.4        -4.9
setup, shift, SS   +5,547.6   +5,552.1   -4.5        -5.7
hold, shift, SS    +30.9      +32.0      -1.1        -1.7
setup, shift, FF   +5,757.6   +5,759.5   -1.9        -8.9
hold, shift, FF    +10.3      +10.4      -0.1        +2.3
=================  =========  =========  ==========  ==========

Hold at FF now passes on the views. The worst hold path of the views at FF is
an AXI4-Lite input (``s_axi_wdata[2]`` to ``req_wdata[2]``, +8.0 ps), which
sign-off reads at +27.6 ps. The worst setup path at FF is the output
``parent1_in_credit[1]``, which misses the tolerance by 0.9 ps, and at SS
the worst setup path is the same internal path as in sign-off (``free[2]``
to ``free[26]`` in the allocator). The 9 ps left on internal setup at SS
comes from the two extractions, as in R7, and is now within the tolerance.

The functional constraints name ``clk`` reference registers within 0.7 ps
of the mean clock arrival of the session at both corners (222.8 against
222.1 ps early at SS, 137.1 against 136.9 ps at FF):

::

  note  netlist SS func clock clk: 16586 registers, mean arrival 222.11 early, 262.94 late, from 211.88 to 284.66 ps
  note  netlist FF func clock clk: 16586 registers, mean arrival 136.88 early, 159.84 late, from 126.01 to 177.68 ps
  note  netlist FF func reference register of clk: g_port[1].u_input.xbar_flit[101]$_DFF_P_/CLK, 137.13 early, 159.59 late

Timing models
~~~~~~~~~~~~~

Each model was read as one cell in a top of its own, with propagated clocks,
the ports' drivers and loads, and the port delays counted from the
reference register's clock arrival measured in the netlist session of the
same corner. The AXI4-Lite pins are related to ``clk`` in the model and get
two cycles for setup and one for hold. Sign-off keeps the worst path of
each endpoint, which for these ports is the path from the input or to the
output, except at ``child2_out_up`` at SS (below).

=========================  ========  ========  ========  ========  ========  ========
SS, slack in ps            Setup,    Setup,    Setup,    Hold,     Hold,     Hold,
                           model     netlist   sign-off  model     netlist   sign-off
=========================  ========  ========  ========  ========  ========  ========
``child0_in_flit[5]``      +371.2    +370.9    +370.9    +67.9     +67.8     +67.2
``child2_out_up``          +379.7    +379.4    none      +60.9     +60.7     +60.7
``parent1_out_up``         +230.5    +230.1    +228.8    +57.5     +57.1     +59.2
``parent1_out_credit[0]``  +146.8    +146.4    +150.7    +111.8    +111.5    +108.2
``parent0_in_credit[1]``   +99.7     +98.2     +114.5    +193.0    +188.7    +206.9
``child1_out_flit[84]``    +343.7    +333.5    +366.6    +150.4    +141.5    +163.7
``s_axi_aresetn``          +894.5    +894.1    +927.7    +48.8     +48.7     +81.3
``s_axi_bready``           +870.2    +869.9    +903.2    +41.8     +41.7     +74.6
``s_axi_wready``           +823.9    +840.2    +844.2    +165.4    +183.0    +180.2
=========================  ========  ========  ========  ========  ========  ========

=========================  ========  ========  ========  ========  ========  ========
FF, slack in ps            Setup,    Setup,    Setup,    Hold,     Hold,     Hold,
                           model     netlist   sign-off  model     netlist   sign-off
=========================  ========  ========  ========  ========  ========  ========
``child0_in_flit[5]``      +471.1    +470.9    +470.5    +19.1     +19.0     +18.3
``child2_out_up``          +472.0    +471.8    +471.0    +24.4     +24.4     +24.3
``parent1_out_up``         +316.9    +316.7    +314.2    +29.1     +28.9     +30.5
``parent1_out_credit[0]``  +274.2    +274.1    +275.1    +58.2     +58.0     +56.3
``parent0_in_credit[1]``   +255.5    +251.2    +264.3    +89.5     +87.5     +98.5
``child1_out_flit[84]``    +464.9    +459.7    +478.2    +61.2     +56.6     +70.1
``s_axi_aresetn``          +980.0    +979.8    +999.8    +10.6     +10.6     +30.1
``s_axi_bready``           +968.0    +967.8    +987.7    +11.1     +11.1     +30.9
``s_axi_wready``           +950.8    +961.1    +962.7    +74.1     +85.0     +83.9
=========================  ========  ========  ========  ========  ========  ========

The inputs on ``clk`` agree within 5 ps between model, netlist and
sign-off at both corners.

What still mismatches
~~~~~~~~~~~~~~~~~~~~~

The 23 failed comparisons fall into five groups:

=====================================================  ======  ====================================
Comparison                                             Failed  Cause
=====================================================  ======  ====================================
AXI4-Lite inputs, model against sign-off               8       not found (netlist reads the same)
``s_axi_wready``, model against netlist and sign-off   7       not found
link outputs, model against sign-off                   5       not found (netlist reads lower)
``child1_out_flit[84]`` setup, model against netlist   1       clock-to-output arc of the model
setup, func, FF, netlist against sign-off              1       the link outputs, as above
``child2_out_up`` setup at SS against sign-off         1       no sign-off figure for the pin
=====================================================  ======  ====================================

The AXI4-Lite inputs read 33 ps below sign-off at SS and 20 ps at FF, for
setup and hold alike, and the model agrees with the netlist within 0.4 ps.
The gap is therefore between the views' timing session and sign-off, and not
in the model. It is about 14% of the mean ``axi_clk`` arrival at both
corners (236.1 and 145.8 ps), while the inputs on ``clk`` agree, so it most
likely lies in how the clock path shared by the reference register and the
capturing register on the generated clock is credited, rather than in the
wires. R7 showed the same gap (25 to 41 ps). The cause was not found.

The link outputs read 16 to 33 ps below sign-off in the netlist at SS, and
11 to 19 ps at FF, for setup and hold. The worst setup path of the views at
FF is such an output, which fails the whole-design comparison at FF. The
cause was not found, as in R7.

The model reads the outputs up to 10.2 ps better than the netlist, and misses
the tolerance by 0.2 ps at ``child1_out_flit[84]``. A clock-to-output arc of
the model is one delay, so it cannot carry the derate between the launch
path and the reference register that the netlist applies. ``s_axi_wready``
reads 16 to 18 ps worse in the model at SS and 10 to 11 ps at FF (22 and 15
ps in R7). The model relates it to ``clk``, through the AXI4-Lite clock gate,
and the cause was not found.

``child2_out_up`` at SS is not a timing difference. Sign-off keeps the worst
path to each endpoint, and at SS the worst setup path into
``g_port[2].u_input.partner_up`` starts at the core reset synchroniser
(+368.5 ps), so sign-off holds no setup figure for the path from this pin.
The check fails on the missing figure, as it must. The port list of the
check should name a pin whose path is the worst into its register.

Bad inputs
~~~~~~~~~~

The run fed the check an abstract with ``child0_in_flit[5]`` moved one pin
pitch east, and the functional constraints at SS with a ``source`` line put
in front. Both failed, as required:

::

  moved 1 shapes of child0_in_flit[5] by 0.192 um
  FAIL  pin shapes: 1784 of 1785 agree; differ: child0_in_flit[5]
  FAIL  no source command (1 found)
  FAIL  no absolute path and no path into the build folder; lines 1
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
