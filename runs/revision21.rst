Revision 2.1: spare cells and ECO M1
====================================

Release 2.1 gives both layouts spare cells and makes the first metal-only
change on them. The RTL of revision 2 is unchanged. ``ft_node`` was laid out
again as R13 on the frozen outline, pins and pin order of E3, and
``ft_node_compact`` as D5 on its own die, both with the spare cell stage
(Floorplan of the fat-tree switch node, section Spare cells). ECO M1
(``eco/README.rst``) was then made on each routed database, as E4 on R13 and
D6 on D5. Every run was made with ``THREADS=8``.

Spare plan
----------

Each layout holds 561 spare cells in 43 groups of 13 cells: two groups at the
AXI4-Lite pins (with a third AND2 each), one beside each of the six output
units and the allocator, and 34 on a grid over the core, clear of the macros.
They are 1.0% of the routed instances in both layouts, and ``make
check-spares`` counts them by group and apart from the design.

==========================  ==================  ==================
Instances, routed           R13                 D5
==========================  ==================  ==================
design, all but fill        58,139              56,689
spare cells                 561 (0.96%)         561 (0.99%)
of which at the pins        28                  28
fill                        392,680             212,183
==========================  ==================  ==================

The first trial of M1 on R13 had BUFx2 port buffers at the reset pin and the
five outputs, as the timing repair had left them. The reset-to-output path
read -16.9 ps at SS on the router's timer and -8.7 ps at sign-off, five
endpoints failing by 27 ps in all:

::

  fail output_setup/func/SS: -0.008737 ns (at least 0), s_axi_aresetn to s_axi_rvalid; 5 of 875 endpoints miss

The input delay counts from the late arrival of the reference register's
clock (278 ps) and the output delay from its early arrival (234 ps), and
sign-off gives port paths no reconvergence credit, so about 130 ps remain for
the input buffer (47 ps with its six loads), the AND gate (44 ps) and the
output buffer (45 ps). A metal-only change cannot size these cells, so the
base layouts were made again with ``BUFx4f_ASAP7_75t_L`` port buffers on the
six pins, the five output buffers held against later sizing. In a first try
the reset's buffer was held too, and hold repair then put a buffer between the
pin and it, on the new path. The reset's buffer is therefore left free.

Base layouts
------------

Both base layouts were made from synthesis with the spare cell stage and the
port buffers above (layout runs R13 and D5). Neither needed an edit in the
ECO stage of the flow. Their sign-off figures come from runs S19 and S20
(``signoff run --only bench,placement,size,slack,power,routing,constrained,exceptions
--record`` on each), the drop of the run ``busy`` from I1 and I2 (``make
ir-busy`` and ``make compact-ir-busy``, the sign-off's own power and drop
checks pointed at that run).

======================================  ==============  ==============  ==============  ==============
Figure, sign-off                        R12             R13             D4              D5
======================================  ==============  ==============  ==============  ==============
setup, func at SS                       +41.6 ps        +20.9 ps        +25.8 ps        +49.1 ps
setup, shift at SS                      +5,563 ps       +5,541 ps       +5,535 ps       +5,553 ps
hold at SS, at FF                       +36.2, +8.7 ps  +31.5, +5.0 ps  +26.8, +7.9 ps  +33.8, +7.4 ps
power, workload run at TT               69.99 mW        69.71 mW        69.40 mW        69.47 mW
power, run ``busy``                     121.7 mW        121.3 mW        120.8 mW        121.0 mW
static drop, run ``busy``, VDD and VSS  not run         0.73%, 0.77%    not run         0.86%, 0.99%
cell area                               10,353 um2      10,334 um2      10,178 um2      10,229 um2
wire length                             523,759 um      511,083 um      472,275 um      472,552 um
instances, design (all but fill)        58,955          58,139          56,640          56,689
spare cells                             none            561             none            561
======================================  ==============  ==============  ==============  ==============

Hold at FF fell to +5.0 ps in R13. Its worst hold path is the core reset's
synchroniser (``rst_n`` to ``u_core_reset_sync.stage``) in both modes, a port
path with a minimum input delay of 0, against R12's link input. It is within
the limits, and it is listed as open in the README. The workload power is
within 0.3 mW of R12's and D4's, and the bounds of revision 2 hold (``make
power-check``). The drop of the run ``busy`` stays under 1% on both rails of
both layouts, against the 2% of the limits, with the SRAMs' power of the
limits' ``macro_mw`` counted on every macro.


ECO M1
------

``flow/eco_m1.tcl`` reads the routed database, finds the free spare AND2 gates
(both inputs on a tie net, output open) and, for each output in turn, takes the
one nearest its port buffer within 20 um. It joins the gate's inputs to the
net that fed the port buffer and to the net behind the reset's input buffer,
and its output to the port buffer. Only the nets whose pins changed lose their
wires, and the router routes them again. No cell is added, moved or sized and
no fill is removed, and the script stops if that is not so, or if no free gate
is in reach.

``reports/13_m1.rpt`` of E4:

::

  spares used
    spare_axi0_and2x2_7      s_axi_awready      1.78 um from the port buffer
    spare_axi0_and2x2_8      s_axi_wready       5.18 um from the port buffer
    spare_axi1_and2x2_7      s_axi_bvalid       5.13 um from the port buffer
    spare_axi1_and2x2_8      s_axi_arready      3.94 um from the port buffer
    spare_axi1_and2x2_13     s_axi_rvalid       7.24 um from the port buffer
  nets given new wires: 13

The 13 nets are the five nets into the port buffers, the five new ones out of
the gates, the reset's net behind its buffer and the tie nets of the two
groups. The router left no violation, and the edit and routing took 15
seconds. D6 used the same five gates of its own groups, 2.9 to 7.3 um from the
port buffers, and also rewired 13 nets.

=========================================  =====================  =====================
Figure                                     E4 on R13              D6 on D5
=========================================  =====================  =====================
``cells_added``, ``cells_moved``           0, 0                   0, 0 (V8)
``cells_resized``, ``cells_removed``       0, 0                   0, 0 (V8)
``nets_rerouted`` (sign-off)               13                     13 (V8)
frozen keys kept                           all seven              all seven
new paths, func: setup at SS, at FF        +9.7, +88.3 ps         +13.2, +89.7 ps
new paths, func: hold at SS, at FF         +51.1, +19.1 ps        +54.2, +19.7 ps
new paths, shift: setup at SS, at FF       +1,846.7, +1,910.2 ps  +1,848.8, +1,909.9 ps
new paths, shift: hold, router's timer     +16.6 ps (FF)          +16.0 ps (FF)
worst setup and hold of the layout         +9.7 ps, +5.0 ps       +13.2 ps, +7.4 ps
power, workload run at TT                  69.71 mW               69.47 mW
off-list instances                         0                      0
equivalence with the patched RTL           equal (own check)      equal (own check)
=========================================  =====================  =====================

The new paths are the worst setup paths of both layouts in mode func at SS,
with the worst at ``s_axi_rvalid``, whose gate lies furthest from its port
buffer. The base netlist of each layout is not equivalent to the patched RTL
(own check ``check-m1-equiv``), so the job tells M1 apart. E4's sign-off
figures come from its whole sign-off run K6 (``make m1-signoff`` before the
record existed, so its record check failed and nothing else) and run S21,
D6's from S22.


Release
-------

Release run V8 at commit ``96250c7`` rebuilt the four layouts from a clean
clone with the same final DEFs and passed each whole sign-off run with the
lock, the record and every own check (*Runs*, section Release runs). E4 and
D6 are the layouts of release 2.1.

Checks not run
--------------

* The read-back of the views leaves out the five new arcs from
  ``s_axi_aresetn`` to the handshake outputs. The netlist times them from the
  clock arrivals of the registers, and a timing model has no such reference:
  E4's model reads +48.8 ps at SS where the netlist reads +9.7 ps. The
  integration notes say how the chip must time them.
* ECO M1 was not simulated on E4's or D6's netlist other than by the
  sign-off's gate-level runs of the patched testbench.
* The spare cells other than M1's five gates were not used, so no change
  beyond M1 has been tried on them.
