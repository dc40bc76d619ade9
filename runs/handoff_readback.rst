Read-back of the hand-off views of R7
=====================================

``make handoff-check THREADS=4`` read back the hand-off views of layout run R7
(``build/handoff`` as written by ``make handoff`` on R7's final DEF), with
R7's final DEF (sha256 ``e4930ed71d2f``) and the sign-off run of that DEF as
reference. The views, the DEF and the sign-off reports were copies, laid out
under another ``BUILD`` folder as the Makefile expects. The whole check took
63 s and failed with 27 mismatches, all in timing. The abstract, the GDS, the
constraints and the approved list read back without a difference.

Abstract, stream and list
-------------------------

::

  ok    size 230.094 x 115.020 um, die 230.094 x 115.020 um
  ok    pin shapes: 1785 of 1785 agree
  ok    signal pin shapes by layer: M4 175, M5 1608
  ok    supply pin shapes by layer: M8 42, M9 126
  ok    stream: 1783 of 1783 signal pins labelled on their DEF shape
  ok    stream: 428697 cell instances of 202 masters, as placed in the DEF
  ok    netlist: 426352 instances, 426352 placed in the DEF without taps
  note  netlist holds 355033 filler instances, which have no Liberty view
  ok    port delays: 1782 of 1782 ports have the budget as max and 0 as min
  ok    approved.txt: 387 cells, as the script builds it

The abstract's obstruction covers the whole outline on M1 to M9, so the check
that it covers the DEF's wiring on each layer cannot fail on this abstract.
The supply pins hold short M8 shapes at the east and west edges besides the M9
straps. Both constraint files stand alone (no ``source``, no path, no
variable) and carry no ``set_units``.

Timing of the netlist
---------------------

Each corner and mode was timed in a fresh session with the kit's libraries,
the hand-off netlist, SPEF and constraints. Every loaded net was annotated; 48
full-adder carry outputs that drive nothing have no parasitics.

=============================  =========  =========  ==========
Slack (ps)                     Views      Sign-off   Difference
=============================  =========  =========  ==========
setup, func, SS                +28.6      +36.9      -8.3
hold, func, SS                 +18.7      +20.1      -1.4
setup, func, FF                +211.3     +237.2     -25.9
hold, func, FF                 -4.6       +0.3       -4.9
setup, shift, SS               +5,550.5   +5,556.2   -5.7
hold, shift, SS                +18.6      +20.2      -1.7
setup, shift, FF               +5,758.0   +5,766.9   -8.9
hold, shift, FF                +2.6       +0.3       +2.3
=============================  =========  =========  ==========

The FF hold miss is on the parent and child link inputs into their port
registers (``child1_in_err`` to ``port_err``, ``parent1_out_credit[0]`` to
``credit_in[0]``). The functional constraints name one reference register for
``clk``, chosen when they were written at SS. At FF its clock arrives 2.8 ps
before the register mean (152.9 against 155.8 ps, early), while sign-off picks
the register nearest the mean at each corner. The shift constraints name a
register that is late at FF, and there hold passes.

The SPEF of the views was extracted without via resistance, because the views
script did not load the kit's RC settings, which the flow's final stage does.
Sign-off extracts with them. The same sessions on sign-off's SPEF, and then
also with sign-off's reference registers put into a copy of the constraints,
narrow the gap. These runs called ``scripts/handoff_readback.tcl`` directly on
folders holding the swapped files.

==================================  ======  ==============  =============  =============  ========
Slack (ps)                          Views   Via resistance  Sign-off SPEF  and reference  Sign-off
==================================  ======  ==============  =============  =============  ========
setup, func, SS                     +28.6   +31.7           +36.8          +36.8          +36.9
hold, func, SS                      +18.7   +19.7           +20.7          +19.9          +20.1
setup, func, FF                     +211.3  +215.3          +217.1         +230.0         +237.2
hold, func, FF                      -4.6    -3.0            -2.4           +0.3           +0.3
``child0_in_flit[5]`` hold, FF      +5.7    +7.7            +7.5           +10.2          +10.2
``parent0_in_credit[1]`` setup, SS  +43.3   +47.6           +50.8          +50.1          +79.1
``s_axi_aresetn`` setup, SS         +859.6  not run         +861.3         +861.1         +901.6
==================================  ======  ==============  =============  =============  ========

The column for via resistance is R7's DEF extracted again by the views script
with the kit's RC settings loaded, which is now in the script, timed with R7's
hand-off constraints. The rest of the difference to sign-off's SPEF comes from
the two extractions. Internal paths and the inputs on ``clk`` then equal
sign-off.
The outputs and the AXI4-Lite ports do not: with sign-off's SPEF and reference
registers, output setup reads 7 to 29 ps and AXI4-Lite input setup and hold
25 to 41 ps below sign-off's port figures. Sign-off's copy of the sequential
libraries changed nothing in mode func. The cause was not found, so these
stand as mismatches.

A reference register per corner would need a constraints file per corner in
the views. That was not made.

Timing models
-------------

Each model was read as one cell in a top of its own, with propagated clocks,
the ports' drivers and loads, and the port delays counted from the reference
register's clock arrival measured in the netlist session of the same corner:
late for the launch of an input and the hold of an output, early otherwise.
The AXI4-Lite pins are related to ``clk`` in the model and were given two
cycles for setup and one for hold. A first try took sign-off's mean arrival
for both, and the inputs then read 28 ps too good at SS. That was the top's
fault, not the model's.

=============================  =========  =========  =========  =========
Port, SS (slack in ps)         Setup,     Setup,     Hold,      Hold,
                               model      netlist    model      netlist
=============================  =========  =========  =========  =========
``child0_in_flit[5]``          +368.8     +368.4     +61.2      +61.1
``child2_out_up``              +415.9     +415.4     +18.9      +18.7
``parent1_out_up``             +195.6     +195.2     +68.7      +68.3
``parent1_out_credit[0]``      +238.8     +239.7     +22.4      +19.7
``parent0_in_credit[1]``       +58.5      +43.3      +171.7     +163.0
``child1_out_flit[84]``        +397.9     +391.9     +82.2      +77.8
``s_axi_aresetn``              +860.0     +859.6     +63.0      +62.8
``s_axi_bready``               +830.4     +830.0     +66.0      +66.0
``s_axi_wready``               +793.0     +814.9     +183.8     +207.5
=============================  =========  =========  =========  =========

The inputs agree with the netlist within 3 ps at both corners. The outputs
read up to 15 ps better in the model. At ``parent0_in_credit[1]`` its
clock-to-output arc is 26 ps shorter than the netlist's late launch path, of
which the netlist gets back 14 ps of clock path shared with the reference
register. ``s_axi_wready``, on the generated
clock, reads 22 ps worse at SS and 15 ps at FF. Against sign-off the model
carries the output and AXI4-Lite differences of the netlist above.

Bad inputs
----------

Each run also feeds the check an abstract with ``child0_in_flit[5]`` moved one
pin pitch east and a copy of the functional constraints with a ``source`` line,
and requires both to fail:

::

  moved 1 shapes of child0_in_flit[5] by 0.192 um
  FAIL  pin shapes: 1784 of 1785 agree; differ: child0_in_flit[5]
  FAIL  no source command (1 found)
  FAIL  no absolute path and no path into the build folder; lines 1

Not read back
-------------

The TT timing model, any timing model of mode shift (none is written), the
hand-off GDS under DRC and LVS, a top-level route to the pins, which lie inside
the abstract's obstruction, and a simulation of the hand-off netlist. The scan
chain order is not among the views.
