Integration of the fat-tree switch node
=======================================

The node ``ft_node`` is handed to chip integration as a hard block. Each of the
four compute dies places 28 copies in its three-level fat tree, 112 in the
package: 16 on level 1 below the leaf tiles, 8 on level 2 and 4 on level 3
below the die-to-die adapters. Every copy is the same layout, and a copy learns
its level and prefix from software. What the pins and registers do is given in
the interface document (*Interface of the fat-tree switch node*), and the
structure, clocks and budgets in the specification (*Fat-tree switch node
specification*). This document gives what the chip must know to place, connect,
clock, power and bring up the block.

From release 1.1 on, chip integration takes layout E3 and its views. E3 is
layout run R10 with ECO S6, which makes a link drop discard every flit waiting
in the port's output queues (*ECO S6 on layout run R10* in the run records).
R10 by itself was the layout of release 1.0, and keeps fault S6. The sources
now hold the change of ECO S6 in the RTL itself, so the ECO's own flow is gone
from them. E3 and the compact derivative's layout D3 stay available from
releases 1.1 and 1.2: check out release 1.2's commit ``a57aa32`` and run its
release commands (``make signoff``, ``make eco-signoff`` and ``make
compact-signoff``, each with ``THREADS=8 SIGNOFF_FLAGS=--release``), which
rebuild R10, E3 and D3 with the final DEFs of the release table in the
README.

Figures that depend on the layout are collected in one table under `Figures`_,
each with the run that produced it. They are those of E3's sign-off run S13,
which passed, and of the read-back of E3's views, run H3 (*Runs*, sections
Check runs and Release runs). The release run V3 of release 1.1 signed off the
same final DEF (``0d3e6dbd...``).

Views
-----

At release 1.2's commit, ``make eco-handoff`` writes E3's views into
``build/eco_s6/handoff/`` from ``build/eco_s6/layout/ft_node_final.def`` and
its GDS, and ``make handoff`` writes the same set for R10 into
``build/handoff/``. E3 keeps R10's outline, pins and pin order, which its
sign-off checks against R10, so the two abstracts agree. The netlist,
parasitics and timing models differ.

============================  =============================================================
File                          Contents
============================  =============================================================
``ft_node.gds``               routed layout; the SRAM macros are empty cells, as in the kit
``ft_node.lef``               abstract: outline, pins, obstructions
``ft_node.v``                 scan-inserted netlist of the routed design, without tap and
                              filler cells
``ft_node.spef``              parasitics extracted from the routed DEF with the kit's rules
``ft_node_SS.lib``            timing model at SS, 0.63 V, 100 C
``ft_node_TT.lib``            timing model at TT, 0.7 V, 25 C
``ft_node_FF.lib``            timing model at FF, 0.77 V, 0 C
``ft_node_func_SS.sdc``       functional constraints as applied to the routed design at
                              SS, and ``_TT``, ``_FF`` for the other corners
``ft_node_shift_SS.sdc``      scan shift constraints, likewise for each corner
``ft_node_pins.csv``          every signal pin with edge, direction, layer and centre, in
                              order along each edge
``ft_node_scan_chains.txt``   the flops of the 32 chains in shift order
``approved.txt``              the approved cell list of the build
``approved_cells.py``         the script that builds that list from the installed kit
============================  =============================================================

One session of the router writes the netlist, the abstract and the pin list
from the final DEF. The SPEF is extracted in a session of its own by
OpenROAD's extractor, which the sign-off uses too, with the kit's RC rules and
its via resistances. Each timing model is then written in a session of its own,
with that corner's libraries alone, because with several corners loaded every
model takes the slow clock-to-output delay. That session reads the functional
constraints without their ``set_driving_cell`` lines, so that the driver of the
clock pin is not counted into every arc. The SRAM macro has a typical view
only, which all three sessions read. The constraints of each mode are read in a
session of their own for each corner on the routed design and written back
with each port delay's reference register named, so that they stand alone.
The port budgets count from the mean clock arrival at the registers, and the
register nearest that mean differs by corner, so each corner has its own file. ``approved.txt``
and ``approved_cells.py`` are copies of the build's list and script. The script
builds the list again from the kit's Liberty and LEF files
(``approved_cells.py --lib-dir DIR --lef-dir DIR --out-dir DIR``).

Times in the constraints are in ps and capacitances in fF. The files carry no
``set_units`` line, so they must be read after a library in those units, such as
the kit's. The netlist leaves out the tap and filler cells of the layout, which
have no Liberty view and no signal pins (67,080 instances remain in E3).

``make eco-handoff-check`` reads the views back as integration uses them: the
abstract and the GDS against the routed DEF, the netlist with the SPEF and each
mode's constraints in a fresh timing session at SS and at FF, the timing models
in a top of their own, and the approved list built again by its script. It
fails on any difference beyond 10 ps from the sign-off run or between the views,
on a sign-off report of another DEF, and on any view that it cannot read.
``make handoff-check`` does the same for R10's views.

Outline and pins
----------------

The block is a rectangle of 230.094 x 115.020 um with its origin at the lower
left corner. The pin order below is given for orientation R0. Mirrored about
the vertical axis (MY), ports and bits run from east to west instead, and any
other orientation moves the child ports off the south edge.

Signal pins are rectangles of 0.024 x 0.084 um at the die edge, on M5 on the
north and south edges and on M4 on the west edge. The east edge has no pins.

=============  =====  ======================  =====  ==========  ====
Group          Edge   Span (um)               Layer  Pitch (um)  Pins
=============  =====  ======================  =====  ==========  ====
child0         south  3.132 to 54.396 (x)     M5     0.192       268
child1         south  60.636 to 111.900 (x)   M5     0.192       268
child2         south  118.188 to 169.452 (x)  M5     0.192       268
child3         south  175.692 to 226.956 (x)  M5     0.192       268
parent0        north  6.252 to 108.780 (x)    M5     0.384       268
parent1        north  121.308 to 223.836 (x)  M5     0.384       268
scan 0 to 19   west   2.364 to 52.764 (y)     M4     0.336       40
control        west   10.428 to 11.436 (y)    M4     0.336       4
AXI4-Lite      west   11.772 to 47.388 (y)    M4     0.336       107
scan 20 to 31  west   91.308 to 113.388 (y)   M4     0.960       24
=============  =====  ======================  =====  ==========  ====

Within a link port the pins run from west to east in this order: for each bit
*i* from 0 to 63 ``P_in_flit[i]`` and then ``P_out_flit[i]``, the twelve
control pins, and bits 64 to 127 in the same way.

====  =======================  ====  =====================================
Slot  Pin                      Dir   Partner pin at the same position
====  =======================  ====  =====================================
1     ``P_in_valid``           in    partner's output valid
2     ``P_in_vc``              in    partner's output channel
3     ``P_in_err``             in    partner's output err mark
4     ``P_in_credit[0]``       out   partner's credit input, channel 0
5     ``P_in_credit[1]``       out   partner's credit input, channel 1
6     ``P_in_up``              out   partner's input of this side's up
7     ``P_out_up``             in    partner's own up
8     ``P_out_credit[0]``      in    partner's credit output, channel 0
9     ``P_out_credit[1]``      in    partner's credit output, channel 1
10    ``P_out_err``            out   partner's input err mark
11    ``P_out_vc``             out   partner's input channel
12    ``P_out_valid``          out   partner's input valid
====  =======================  ====  =====================================

A leaf tile below a child port lines up wire for wire when it puts, at the x
of each node pin, the pin of its own that connects to it, on M5 at the same
pitch of 0.192 um: its flit output bit *i* under ``P_in_flit[i]``, its flit
input bit *i* under ``P_out_flit[i]``, and its control pins under the slots
above. Each link bit is then one straight M5 wire. ``ft_node_pins.csv`` gives
every centre.

A node's parent port meets a child port of the node one level up. Both ports
use the same order, but the parent pitch is twice the child pitch, so the
link is routed between them and cannot abut. The bits do not cross each other
on the way, because both orders run west to east.

The west edge holds, from south to north, ``scan_in[n]`` and ``scan_out[n]``
in pairs for n from 0 to 11, ``rst_n``, ``clk``, ``scan_en``, ``axi_phase``,
the AXI4-Lite pins from ``s_axi_aresetn`` on, and scan pairs 12 to 19. Scan
pairs 20 to 31 lie above the macro row. ``clk`` is at y = 10.764 um.

Obstructions and supplies
-------------------------

The abstract covers the whole outline with one obstruction on every layer from
M1 to M9, and on the threshold voltage layers, so no top-level wire or via may
cross the block. Pin shapes lie inside the obstruction of their layer, and a
top-level router must reach them from outside the outline on the pin layer.
This was not tried in a top-level route.

The supplies ``VDD`` and ``VSS`` are pins on the M9 straps of the block's
grid, which run the full height of the block. Each strap also ends in a short
shape at the north and south edges, and the M8 mesh ends in short shapes at the
east and west edges, which are part of the same pins.

=====  =====  ===================  ===========  ===========  ==========================
Pin    Layer  Straps               Width (um)   Pitch (um)   Positions (um)
=====  =====  ===================  ===========  ===========  ==========================
VDD    M9     21, full height      1.6          10.8         x = 7.48 to 223.48
VSS    M9     21, full height      1.6          10.8         x = 4.28 to 220.28
VDD    M8     20 edge shapes       1.6          10.8         y = 7.48 to 104.68
VSS    M8     22 edge shapes       1.6          10.8         y = 4.28 to 112.28
=====  =====  ===================  ===========  ===========  ==========================

The chip connects the supplies from above M9 onto the straps, for example with
the package's bumps on the pad layer. M9 is the top routing layer of the kit,
so no wider mesh can cross the block below it.

Clocks
------

``clk`` is the core clock, 1.0 GHz, entering on the west edge. One tree inside
the block reaches every register, clock gate and SRAM clock pin. The SRAM clock
pins are clocked about 50 ps ahead of the register mean, for the macro's input
hold, so the shortest insertion delay of the block belongs to an SRAM.

The AXI4-Lite logic runs on ``axi_clk``, a gated branch of ``clk`` that passes
every other pulse. It is a generated clock on the output of the clock gate in
``u_axi_clock_gate`` (edges 1, 2 and 5 of ``clk``). The fabric's AXI4-Lite
clock must be synchronous to ``clk``, at half its rate, and rise with a rising
edge of ``clk``. The node is told the phase on ``axi_phase``, which must be
high in the core cycle that immediately follows each rising edge of the
fabric's AXI4-Lite clock and low in the cycle after. ``axi_phase`` is a core
clock input with the 400 ps budget of the other ``clk`` inputs, so it must come
from a register on the core clock. The node's AXI4-Lite clock then rises
together with the fabric's.

In scan shift mode ``scan_en`` is high, every clock gate is open and ``clk``
alone runs, at 10 ns (100 MHz).

The block's port budgets count from the mean clock arrival at its registers.
The chip must clock every partner register of a link, and the fabric's
AXI4-Lite registers, so that their mean clock arrival equals the block's at
each corner, from the ``clk`` pin: the mean register arrival of ``clk`` and
``axi_clk`` in `Figures`_. The spread between the earliest and latest register
of the block is skew that the port budgets already cover.

The timing models give the insertion delay as the minimum and maximum clock
tree path of the ``clk`` pin, and the longest register path inside the block as
its minimum period. Timed in a top with propagated clocks, the arcs of the
models already hold the insertion delay. The models relate the AXI4-Lite pins
to ``clk``, because ``axi_clk`` is made inside the block. A top that times them
against its AXI4-Lite clock, or against ``clk``, must give them two cycles of
``clk`` for setup and one for hold (multicycle 2 and 1), as the read-back
does.

Port budgets
------------

The block was closed to these budgets, in mode func at SS with 5% derates, a
setup uncertainty of 30 ps and a hold uncertainty of 8 ps. Each budget is the
time outside the block, from the mean register clock arrival to the pin for an
input, and from the pin to the partner's capture for an output.

=====================  ===========  =========  =========  ===================  ==========
Ports                  Clock        Max delay  Min delay  Driver of inputs     Output load
=====================  ===========  =========  =========  ===================  ==========
``child*``             ``clk``      400 ps     0          BUFx4_ASAP7_75t_R    10 fF
``parent*``            ``clk``      550 ps     0          BUFx4_ASAP7_75t_R    10 fF
``s_axi_*``            ``axi_clk``  900 ps     0          BUFx4_ASAP7_75t_R    5 fF
other ports            ``clk``      400 ps     0          BUFx4_ASAP7_75t_R    5 fF
every port, shift      ``clk``      4000 ps    0          BUFx4_ASAP7_75t_R    5 fF
=====================  ===========  =========  =========  ===================  ==========

The parent budget is larger because the parent sits farther away. The chip
must therefore deliver each input within the budget after the mean register
clock arrival, through a driver no weaker than BUFx4, and load each output
with no more than the figure above up to the partner's first cell.

A minimum input delay of 0 lets an input change right at the mean register
arrival. The block meets hold on that assumption with the least margin at FF
(input hold rows in `Figures`_): +15.4 ps at ``scan_in[24]`` and +15.7 ps on
the link inputs in sign-off, and +10.0 ps at ``s_axi_aresetn`` in the timing
model, the least of the ports that the read-back times, because the model's
AXI4-Lite inputs read 20 ps below sign-off at FF. The
budget's minimum delay of 0 therefore stands, and the chip must keep every
input of the block from changing before the block's mean register arrival at
FF. A partner register clocked at the block's mean
meets this with its own clock-to-output delay and the link wire, where its
clock is not more than 8 ps early. Otherwise the chip adds delay on the
link. In the other direction the outputs of the block change no
earlier than 8 ps plus their output hold slack after the mean register arrival,
and the partner's own hold requirement must fit into that.

Resets and bring-up
-------------------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI4-Lite domain.
Both are active low, pass a two-stage synchroniser of their own clock, and may
be asserted alone. The clocks must run while a reset is asserted. What each
reset alone does is stated in the interface document (section Resets). While
the core is in reset every ``P_in_up``, ``P_in_credit`` and ``P_out_valid`` is
low, so no link partner can send into logic that is in reset.

After both resets the chip brings the node up in this order:

1. Release ``rst_n`` and ``s_axi_aresetn``. The AXI4-Lite ready outputs rise
   within 4 AXI4-Lite cycles.
2. Write ``CTRL`` with the node's level (1 to 3) and prefix. The route unit
   uses them for every head, so they must be set before any port is enabled.
3. Write ``CREDIT_LIMIT`` of each port and channel where the reset value of 64
   is not wanted.
4. Write ``ENABLE`` with a bit for each connected port. ``P_in_up`` of each
   enabled port rises within two cycles.
5. Traffic may start once ``STATUS`` shows the link up (bit 16+p). A head for a
   port whose link is down is discarded and counted in ``DROP_COUNT``, so all
   ports that traffic can reach must be enabled first.

A link partner must keep the link protocol of the interface document:

* raise its up pin only while it can receive, and keep it low for at least two
  cycles each time it falls;
* send a flit on a channel only while it holds a credit of that channel, or
  the node marks a protocol error, sets the port's bit in ``ERROR``, clears its
  bit in ``ENABLE`` and takes the link down until software enables it again;
* return at most one credit a cycle on each channel, and expect the node to
  count none that it returns while the link is down;
* set the err mark only with the last flit of a packet;
* when the link goes down, complete a packet that it was receiving with zero
  flits and the err mark on the last, and drop the rest of a packet that it
  was sending, so that framing restarts at both ends, as the node does.

Scan
----

Every flip-flop is a scan flop on one of 32 chains, from ``scan_in[n]`` to
``scan_out[n]``. Shift mode holds ``scan_en`` high and runs ``clk`` at 10 ns.
Every clock gate, the AXI4-Lite gate too, is open in shift mode, so ``clk``
alone shifts every chain. The scan flops have only an inverting output, so a
bit that passes a chain arrives inverted once for each flop of the chain.

=====================  ==========================================
Item                   Value
=====================  ==========================================
chains                 32, chain 0 at the south
pins                   ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``
length                 see `Figures`_
shift clock            ``clk``, 10 ns, constraints ``ft_node_shift_*.sdc``
functional mode        ``scan_en`` low; ``scan_out`` shows the last flop
capture                ``scan_en`` low at least one shift period (10 ns)
                       before the capture edge, since its fall to the
                       flops and to the clock gates' test enables is timed
                       in neither mode
=====================  ==========================================

The order of the flops in each chain is in ``ft_node_scan_chains.txt``, one
line a flop with the chain, the position from ``scan_in`` and the instance.

Power
-----

The supplies are ``VDD`` (0.7 V at TT, 0.63 V at SS, 0.77 V at FF) and
``VSS`` on the M9 straps above. The grid
runs from the rails on M1 and M2 through straps on M5 to M7 to a mesh on M8 and
M9 at a pitch of 10.8 um, with a denser grid over each SRAM (*Floorplan of the
fat-tree switch node*, section Power grid). The power and drop figures in
`Figures`_ come from the sign-off run of the workload with the activity of the
testbench. The drop was computed with ideal supplies on every M9 pin shape. The
chip's own drop up to those shapes adds to it, so if the chip holds the
specification's 2% on each rail for both levels together, its part may be at
most 2% less the block's figure, which leaves 1.1% (7.7 mV at 0.7 V) with the
drop of E3.

Of the 143.8 mW that the block draws at TT in the workload run, 66.1 mW rest on
the SRAM macro's own typical view, 48.0 mW are the macro power that the limits
add (4.0 mW to each of the twelve macros), and 29.7 mW are drawn by the logic.
The macro's view charges 1.345 pJ on every edge of its clock pins and 129 uW of
leakage, whether the macro is read or written or not, so that part does not
follow the traffic. In the workload run no macro is read or written, because
the input units pass flits around an empty buffer. The specification takes
4 mW for each macro, and with that as the whole power of each macro the block
would draw 77.7 mW. The parts below are those of sign-off S13. The flip-flops'
clock pins were split out only on R10 (*Power of layout run R10 by group* in
the run records), where they drew 12.4 mW of 15.3 mW, and E3 adds 48 flops to
R10's 16,586.

===================================  ========  ==================================================
Part                                 mW, TT    Rests on
===================================  ========  ==================================================
SRAM macros, own view                66.1      the macro's typical view: 5.38 mW on the clock
                                               pins and 0.13 mW of leakage in each macro
SRAM macros, power of the limits     48.0      4.0 mW added to each macro by the sign-off
clock tree and clock gates           6.0       kit cells at TT, activity of the workload run
flip-flops                           15.4      the same
other logic                          8.4       the same
total                                143.8     sign-off S13
===================================  ========  ==================================================

The workload run carries flits on each link for about half of its time, so
these figures are not the power at full load.

Estimates and what was not checked
----------------------------------

The SRAM macro ``fakeregfile_128x64`` has a typical Liberty view only. Every
timing figure of a path that starts or ends at a macro pin is an estimate: the
read data into staging, the write data, address and enable into the macro with
its 50 ps of input hold, and the macro's minimum period. These paths are timed
at SS and FF with the typical view and a derate of 10% instead of 5%. The
clock tree path of the timing models reaches the macro clock pins on the same
view. No port path of the block passes through a macro.

The power of each macro is its Liberty power and the specification's 4 mW, and
the static drop rests on that power. Power counts no glitches, because the
activity comes from a run without cell delays.

The read-back of E3's views (H3) agrees with sign-off within 1 ps for the
netlist, its SPEF and constraints in both modes at SS and FF, timed by
OpenSTA, as that of R10 did. A timer that gives no reconvergence credit to a
port path for the clock path that the reference register shares with the
capturing register reads the AXI4-Lite ports 33 ps lower at SS and 20 ps at
FF than sign-off,
because those registers share the AXI4-Lite clock gate and leaf buffer with
the reference register. The timing models read the AXI4-Lite inputs without
that credit, so at the top they read 33 ps (SS) and 20 ps (FF) below
sign-off, and ``s_axi_wready`` with it, equal to sign-off. The link ports of
the models agree with sign-off within 1 ps. The read-back times nine chosen
ports, not every port: four link inputs, two link outputs and three AXI4-Lite
pins.

Not checked: a top-level route to the pins inside the obstruction, the TT
timing model, timing models in scan shift mode (none is written), DRC and LVS
of the hand-off GDS apart from its sign-off as the layout GDS, the TT
constraints, and simulation of the hand-off netlist.

Figures
-------

Sign-off S13 is the whole sign-off run of E3's own configuration (``make
eco-signoff`` at commit ``6f568b3``), which passed. Read-back H3 is ``make
eco-handoff-check`` on E3's hand-off views, with S13 as reference, the
hand-off constraints of each corner, the SPEF and the kit's libraries. H3
timing models are values written in E3's Liberty views by ``make
eco-handoff`` in H3. The chain length is counted in E3's chain list. Times are
in ps. The clock arrivals are measured from the ``clk`` pin driven by
BUFx4_ASAP7_75t_R, and the clock tree paths of the timing models on the rising
edge at a clock pin slew of 0. Each port slack is that of the worst path from
the input or to the output. Every figure is E3's, and R10's are in the run
records (*Whole sign-off of layout run R10*, *Read-back of the hand-off
views*).

======================================================  ==============  =============  =================
Figure                                                  SS              FF             Run
======================================================  ==============  =============  =================
mean register clock arrival, ``clk``, from the pin      245.4           151.1          sign-off S13
mean register clock arrival, ``axi_clk``                236.5           146.0          sign-off S13
mean register clock arrival, ``clk``, early / late      224.8 / 265.9   139.5 / 162.7  read-back H3
register clock arrival, ``clk``, earliest / latest      215.8 / 286.0   127.6 / 179.6  read-back H3
port register skew to the mean, ``clk``                 12.2            10.0           sign-off S13
clock skew, whole tree                                  28.9                           sign-off S13
clock slew at TT                                        37.7                           sign-off S13
model clock tree path, min / max                        169.6 / 262.3   103.9 / 166.2  H3 timing models
model minimum period                                    980.8           574.5          H3 timing models
setup slack, func                                       +19.4           +235.4         sign-off S13
hold slack, func                                        +31.6           +10.2          sign-off S13
setup slack, func, hand-off views                       +19.4           +235.2         read-back H3
hold slack, func, hand-off views                        +31.6           +10.2          read-back H3
setup slack, shift                                      +5,553          +5,759         sign-off S13
hold slack, shift                                       +31.6           +10.2          sign-off S13
input hold, ``scan_in[24]`` (worst at FF)               +60.2           +15.4          sign-off S13
input hold, ``parent0_in_flit[35]`` (worst link input)  +61.2           +15.7          sign-off S13
input hold, ``s_axi_aresetn``, timing model             +48.0           +10.0          read-back H3
output setup, ``parent0_in_credit[0]`` (worst at SS)    +75.8           +250.4         sign-off S13
output setup, ``parent1_in_credit[1]`` (worst at FF)    +76.0           +235.4         sign-off S13
output hold, ``scan_out[0]`` (worst at FF)              +101.5          +47.5          sign-off S13
output hold, ``child2_out_flit[2]`` (worst link)        +111.3          +48.3          sign-off S13
scan chain length                                       518 to 527                     E3 chain list
instances in the hand-off netlist                       67,080                         read-back H3
power, TT, workload run                                 143.8 mW                       sign-off S13
of it in the twelve SRAM macros                         114.1 mW                       sign-off S13
supply current, TT (power at 0.7 V)                     205 mA                         sign-off S13
static drop, VDD                                        0.60%, 4.22 mV                 sign-off S13
static drop, VSS                                        0.89%, 6.23 mV                 sign-off S13
======================================================  ==============  =============  =================

Compact derivative
------------------

``ft_node_compact`` is the same block, module ``ft_node`` with the RTL of E3,
on a die of 206.280 x 103.140 um (21,276 um2 against 26,465 um2). A chip uses
either layout, never both. Function, registers, clocks, budgets, bring-up,
scan and power are those given above. What changes for the chip is the
outline, the position of every pin and the supply straps. ``make
compact-handoff`` writes its views into ``build/compact/handoff/`` with the
same file names and contents as E3's, from ``build/compact/layout/``, and
``make compact-handoff-check`` reads them back against its sign-off run.

The twelve SRAMs stand in one row along the north edge, so the abstract's
obstruction is the whole outline as before. Every link pin is on M5 at a pitch
of 0.144 um (three tracks) instead of 0.192 um and 0.384 um, in the same order
and on the same edges. The west pins keep their order and sit at 0.336 um, all
below the macro row.

=============  =====  ======================  =====  ==========  ====
Group          Edge   Span (um)               Layer  Pitch (um)  Pins
=============  =====  ======================  =====  ==========  ====
child0         south  7.356 to 45.804 (x)     M5     0.144       268
child1         south  58.380 to 96.828 (x)    M5     0.144       268
child2         south  109.452 to 147.900 (x)  M5     0.144       268
child3         south  160.476 to 198.924 (x)  M5     0.144       268
parent0        north  64.284 to 102.732 (x)   M5     0.144       268
parent1        north  103.548 to 141.996 (x)  M5     0.144       268
scan 0 to 11   west   4.284 to 12.012 (y)     M4     0.336       24
control        west   12.348 to 13.356 (y)    M4     0.336       4
AXI4-Lite      west   13.692 to 49.308 (y)    M4     0.336       107
scan 12 to 31  west   49.644 to 62.748 (y)    M4     0.336       40
=============  =====  ======================  =====  ==========  ====

A leaf tile drawn to the pin list of ``ft_node`` does not line up with the
derivative. Its pins go at the x of the derivative's pins (``ft_node_pins.csv``
of its hand-off) on M5 at 0.144 um, in the same slot order as above. The
parent pitch now equals the child pitch, so a parent link between two
derivative nodes can be drawn as straight M5 wires where the two spans are
placed over each other. This was not tried in a top-level route. ``clk`` is at
y = 12.684 um.

The supply pins are 19 ``VDD`` and 19 ``VSS`` M9 straps over the full height,
1.6 um wide at a pitch of 10.8 um (``VDD`` at x = 8.28 to 202.68 um, ``VSS`` at
x = 5.08 to 199.48 um), with M8 edge shapes at y = 8.28 to 94.68 um and 5.08 to
91.48 um. The power is that of E3 on four fifths of the area, so the chip's
supply mesh above the block carries the same current into fewer straps.

The derivative was signed off in run S16 (``make compact-signoff`` at commit
``dbbd35b``, *Compact derivative* in the run records), which passed with its
read-back within 0.3 ps of sign-off. Times are in ps.

=============================================  ==============  =============  =============
Figure                                         SS              FF             Source
=============================================  ==============  =============  =============
mean register clock arrival, ``clk``           229.9           143.5          sign-off S16
mean register clock arrival, ``axi_clk``       224.6           142.0          sign-off S16
port register skew to the mean, ``clk``        8.9             11.3           sign-off S16
clock skew, whole tree                         23.7                           sign-off S16
setup slack, func                              +30.9           +246.5         sign-off S16
hold slack, func                               +32.4           +10.6          sign-off S16
setup slack, func, hand-off netlist            +30.9                          read-back S16
setup slack, shift                             +5,488          +5,729         sign-off S16
hold slack, shift                              +32.4           +10.6          sign-off S16
scan chain length                              519 to 520                     chain list D3
power, TT, workload run                        143.9 mW                       sign-off S16
static drop, VDD                               1.15%, 8.05 mV                 sign-off S16
static drop, VSS                               1.29%, 9.00 mV                 sign-off S16
=============================================  ==============  =============  =============
