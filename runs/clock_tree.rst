Clock tree and hold buffers
===========================

Layout run R7 passed the whole sign-off with +0.3 ps of hold at FF, on the
parent credit input into the output unit's credit register, with 38.9 ps of
clock skew and 6,317 hold buffers, 8.9% of its instances. This record
follows the tree and the hold buffers of R7 and of runs C0 to C7, all made
with ``make THREADS=4`` in build folders of their own from the netlist of the
current RTL. C0 is the flow before these changes (commit ``ca96d30``, the
flow of R7 with the ECO stage) on that netlist, and C7 the flow described in
Implementation flow (section Clock tree).

Insertion delay and skew by group come from ``make clock-report`` (nominal
arrivals, derates off, extracted wires of the final stage), hold buffer
classes from ``make hold-buffers``, both on the final database unless a
stage is named.

The tree
--------

In R7 the root buffer fed a single trunk buffer, which drove five branches
and the taps of eleven SRAMs, ten of them ``BUFx12f``, each standing beside
the input of one of the branches (``reports/8_sram_clock.rpt``):

::

  macro    tap                      tap_buffer           buffer                tap_ps sram_ps lead_ps
  1_low    clknet_1_0__f_clk        BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_L     98.4   202.0    62.5
  2_low    clknet_1_0__f_clk        BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_L     98.4   207.8    56.7
  4_high   clknet_1_0__f_clk        BUFx4_ASAP7_75t_L    BUFx12f_ASAP7_75t_L     98.4   200.6    63.9

The taps added 24 fF to a net of about 65 fF, and the mean register arrival
moved from 248.5 to 264.5 ps at SS when they were hung. The branches were
balanced on the router's placement estimates, and lost that balance on
routed wires:

=============================  =======  ==================  ==================
Branch (R7, SS, mean arrival)  Sinks    After the tree, ps  Extracted, ps
=============================  =======  ==================  ==================
``clkbuf_2_3__f_clk``          4,314    274.8               255.0
``clkbuf_2_2__f_clk``          3,708    270.2               256.6
``clkbuf_2_0_0_clk``           3,323    274.7               265.4
``clkbuf_2_1__f_clk``          2,563    274.4               269.0
``clkbuf_leaf_0_clk``          2,678    276.7               275.9
=============================  =======  ==================  ==================

``clkbuf_leaf_0_clk`` feeds the 16 clock gates of the parent output queues.
Each gate clocks one queue entry of 129 flops, spread over up to 125 by
70 um, so every gated subtree has long leaf wires. The branch buffer stands
in the channel of the parent1 macros, and the wire to it from the trunk,
across the macro row, read 29 ps extracted against 21 estimated, while most
other nets read less than their estimate. The latest sinks (285.8 ps) are entry registers of the parent
output queues, and they set the skew.

The parent credit registers sit south of the macro row, beside the
allocators that read them, about 80 um from their north pins. Their branch
(``clkbuf_2_1__f_clk``) came out 6 ps behind the mean. Sign-off of R7 at FF
takes the reference register at its early arrival and the credit register at
its late one:

::

                    0.0163    0.0012    0.1500 ^ g_port[0].u_output.out_flit[81]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1500 v input external delay
                    0.0400    0.0090    0.1927 v g_port[5].u_output.credit_in[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0213    0.0031    0.1823 ^ g_port[5].u_output.credit_in[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1903   clock uncertainty
                              0.0000    0.1903   clock reconvergence pessimism
                              0.0022    0.1924   library hold time
                                        0.0003   slack (MET)

Hold buffers
------------

``make hold-buffers`` counts the instances that hold repair names
``hold`` and a number, and classes each by the endpoints behind it and the
startpoints ahead of it.

=========================  ======  ======  ======
Class                      R7      C0      C7
=========================  ======  ======  ======
scan (chain links, scan    3,894   2,737   242
inputs)
SRAM pins                  0       0       0
link inputs                2,331   2,443   2,199
AXI4-Lite inputs           85      61      56
other                      7       6       11
total                      6,317   5,247   2,508
share of instances         8.9%    7.6%    3.8%
=========================  ======  ======  ======

Scan links
~~~~~~~~~~

The chains were stitched by location after global placement, before the
tree exists. In R7, 7,911 links joined two flops of one leaf and took no hold
buffer, while 8,539 joined two leaves and took 3,775. A link inside a leaf
shares the whole clock path, whereas between leaves only the path down to
their common buffer is shared, and shift mode times the rest with 5% derate
each way. The tree stage now cuts the chains again, the flops of each leaf
in a row (Implementation flow, section Clock tree). On the tree of C0, 96%
of the links then stay inside a leaf. Ordering the flops of a leaf by x
tripled the scan wire there (23.8 to 69.2 mm), and taking the nearest flop
brought it to 44.4 mm. C7's global route is 681 mm long against 652 mm for C0.

A tree built for trial at the stitching stage was tried first: its leaves
matched those of the tree built after detailed placement for about 70% of
the flop pairs only (on C0's placement), so the chains are cut where the
tree stands.

Link and AXI4-Lite inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum input delay of 0 counts from the mean register arrival, taken
at the early arrival of the reference register, while the capturing register
is taken at its late arrival with no common path credited between the two.
With 5% derate each way on about 260 ps of tree, 8 ps of uncertainty and the
flop's hold time, a link input register of C0 lacked about 50 ps at SS
before repair:

::

  g_port[5].u_input.port_flit[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  313.46  263.10  -50.36 (VIOLATED)

That is about three buffers on each of the 792 link input registers. In R7
the count per register was 2.3 to 2.8 whether the register came out 12 ps
early or 12 ps late, so it follows from the locked input delay and not from
the tree, and the class stays. The AXI4-Lite inputs have the same cause.

Clocking these registers one buffer stage up the tree (C5) cut the link class
from 2,443 to 1,401 at global route, but put port registers up to 47 ps ahead
of the mean at SS, next to sign-off's 50 ps limit on port registers, and the
register skew in the estimates rose from 29 to 73 ps. It was taken out again.

Where hold is repaired
~~~~~~~~~~~~~~~~~~~~~~

Behind the tree hold is repaired with 5 ps in hand on placement estimates,
and again on the global routes, where the repair also pads endpoints that
meet hold narrowly (988 of them in C7, with 142 buffers). Run C7b took C7's
tree and repaired hold on the global routes alone: it needed 2,790 buffers
against 2,508 and ended with 14.5 ps of setup slack at SS against 23.9 ps in
the flow's final timing. Repair stays in both stages.

SRAM taps
---------

A tap may now also stand beside the driver of a tree net, where its load
delays every branch of that net alike, and the strong tap is taken only where
it brings the lead 8 ps nearer than the light one. In C7 ten taps are
``BUFx4`` and two ``BUFx12f`` (the macros of child3), and the leads are 46 to
62 ps. The
trunk carries less load, and the mean insertion delay at SS is 250.4 ps
against 259.9 ps in C0.

Two stricter rules failed the stage. With no tap on a net that feeds more
than a quarter of the registers (C2), the nets below the trunk arrived at
about 125 ps and seven macros missed their lead by more than 20 ps. With
trunk taps beside the trunk's driver only (C3), the east macro of child3
reached a lead of 28.9 ps. ``set_wire_rc -clock`` with M5's values was also
tried for the estimates (C4): the router prices clock wires by their layers,
and the tree came out the same.

Results
-------

C0 and C7 ran the flow to the final stage, and sign-off checked both with
``signoff run signoff/ft_node.toml -D build=BUILD --only slack,clocks -j 4``.
Slacks are sign-off's, in both modes.

=================================  ==============  ==============  ==============
Figure                             R7              C0              C7
=================================  ==============  ==============  ==============
setup slack, func, SS              +36.9 ps        +23.6 ps        +33.1 ps
hold slack, FF                     +0.3 ps         +4.8 ps         +10.4 ps
hold slack, SS                     +20.1 ps        +14.4 ps        +32.0 ps
register skew, SS / FF (nominal)   39.3 / 41.3     30.7 / 29.9     32.1 / 28.5
mean insertion, SS / FF (nominal)  263.0 / 167.2   259.9 / 160.1   250.4 / 152.2
hold buffers                       6,317           5,247           2,508
instances (taps, fillers aside)    71,319          69,074          66,456
global route overflow              0               0               0
router violations                  0               0               0
=================================  ==============  ==============  ==============

The skew is that of every flip-flop (``registers``). The clocks check of
sign-off passed on C0 and on C7 (13 of 13 items each). On C7:

::

  port_skew/func/SS/clk pass 0.01246 ns (at most 0.05), g_port[4].u_output.g_vc[0].g_entry[3].stored_flit[28]$_DFF_P_/CLK at 0.2576, mean 0.2451; 0 of 1668 port registers over
  slew/func/TT pass 32.892 ps (at most 60), g_port[4].u_output.g_vc[0].g_entry[3].stored_flit[13]$_DFF_P_/CLK; 0 of 16586 pins over

=====================================  ===========  ===========  ===========
Sign-off figure                        R7           C0           C7
=====================================  ===========  ===========  ===========
clock skew                             38.9 ps      29.4 ps      29.3 ps
clock latency, SS                      261 ps       254.2 ps     245.1 ps
port registers, furthest from mean     not kept     10.7 ps      12.5 ps
clock slew, TT                         not kept     32.4 ps      32.9 ps
=====================================  ===========  ===========  ===========

The skew did not change with the flow: the flow of R7 gave 29.4 ps on the
netlist of the current RTL (C0), and the fall from 38.9 ps came with that
netlist. The light taps took 9 ps off the latency.

Sign-off counts the last flop of each scan chain as a port register, since
its output reaches ``scan_out``. Cut by leaf, a chain may end on any
register: the furthest port register of C7 is the end of chain 24, an entry
of the parent0 output queue.

Insertion delay and skew by group, SS (ps, nominal):

=========  =====================  =====================  =====================
Group      R7 min / mean / max    C0 min / mean / max    C7 min / mean / max
=========  =====================  =====================  =====================
child0     247.2 / 264.0 / 270.8  249.8 / 253.3 / 261.2  245.1 / 248.3 / 250.7
child1     248.2 / 261.9 / 271.0  250.1 / 256.0 / 264.5  245.5 / 249.7 / 252.9
child2     251.5 / 255.9 / 268.8  249.8 / 259.2 / 264.1  245.3 / 250.4 / 255.4
child3     250.2 / 253.3 / 269.9  252.3 / 259.6 / 261.9  243.0 / 246.4 / 251.1
parent0    260.7 / 268.8 / 274.2  249.2 / 254.1 / 265.5  244.6 / 247.8 / 250.6
parent1    246.9 / 263.0 / 274.2  252.4 / 259.5 / 265.7  243.7 / 246.4 / 252.2
sram       183.2 / 199.9 / 218.3  182.8 / 196.5 / 205.1  178.2 / 191.7 / 198.9
axi        268.3 / 269.4 / 270.4  249.6 / 250.5 / 251.3  239.0 / 240.3 / 241.4
registers  246.6 / 263.0 / 285.8  249.0 / 259.9 / 279.7  239.0 / 250.4 / 271.1
=========  =====================  =====================  =====================

Insertion delay and skew by group, FF (ps, nominal):

=========  =====================  =====================  =====================
Group      R7 min / mean / max    C0 min / mean / max    C7 min / mean / max
=========  =====================  =====================  =====================
child0     152.2 / 169.6 / 173.3  149.7 / 153.8 / 157.4  147.2 / 150.7 / 152.7
child1     153.2 / 165.6 / 172.8  148.8 / 154.7 / 160.0  145.9 / 150.3 / 152.3
child2     155.7 / 158.1 / 171.1  148.5 / 157.0 / 159.6  145.7 / 149.6 / 152.2
child3     154.7 / 158.8 / 170.8  150.8 / 161.6 / 166.4  147.7 / 149.7 / 151.2
parent0    169.7 / 175.2 / 179.3  152.0 / 155.2 / 167.3  148.2 / 150.8 / 152.4
parent1    155.5 / 168.2 / 179.2  151.8 / 162.8 / 167.7  148.1 / 150.5 / 155.1
sram       114.1 / 130.2 / 142.8  108.3 / 122.3 / 130.6  106.5 / 116.2 / 120.8
axi        172.6 / 173.8 / 174.8  153.6 / 154.6 / 155.5  145.3 / 146.6 / 147.7
registers  150.8 / 167.2 / 192.0  148.2 / 160.1 / 178.1  140.8 / 152.2 / 169.2
=========  =====================  =====================  =====================

The port registers of each link lie within 10.1 ps of each other at SS in
C7, against 9.6 to 16.3 ps in C0 and up to 27.3 ps in R7. The latest
registers are still the entries of the parent output queues (271.1 ps in
C7). Their branch comes out 11 ps behind the mean on the
router's estimates after the tree, and their latest register 21 ps behind
it when extracted. Leaf clusters of at most
20 or 30 um made their latest register later on the estimates (285 and 287
against 279 ps), and were not taken.

Open
----

* Only the slack and clocks checks of sign-off ran on C7, with the project's
  scan shift simulation of all 32 chains on its final netlist (passed), the
  layout check of its final DEF (passed) and the cell count (no off-list
  instance, 5.0% SLVT). The whole sign-off has not run on it.
* The gated subtrees of the parent output queues remain the latest sinks.
