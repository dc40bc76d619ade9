Synthesis
=========

Synthesis of the complete RTL at ``OQ_DEPTH`` 4 gives the counts from which
the queue depth and the floorplan are sized. Every run below synthesized the
RTL of commit ``eebfccb`` with uncommitted RTL, on the func constraints at the
slow corner (SS, 0.63 V, 100 C), with the approved cell list.

==========  ==============  =======  ======================================================
Run         Command         Threads  RTL
==========  ==============  =======  ======================================================
synth-1     ``make synth``  8        allocator reads over six-entry vectors
synth-2     ``make synth``  8        allocator reads over vectors padded to eight entries
synth-2a    ``make count``  4        as synth-2
synth-3     ``make count``  4        as synth-2, ``OQ_DEPTH`` 2, 3, 5 and 6
==========  ==============  =======  ======================================================

synth-2a gave the netlist of synth-2 byte for byte, as synthesis does at any
thread count. The off-list count and SLVT share are from ``make count`` on
that netlist.

Reads past the end of a vector
------------------------------

synth-1 warned of three reads in the switch allocator whose index can pass
the end of a six-entry vector, where simulation gives x and the netlist any
value: ``flit_open`` at line 91, and ``link_up`` and ``dropping`` at line 120
of the allocator as it then was. The warnings are kept in
``tools/logs/synthesis.txt``. The allocator now reads the three through
copies padded to ``2 ** PORT_BITS`` entries (``flit_open_slot``,
``link_up_slot``, ``dropping_slot``). synth-2 gives no such warning, and the
equivalence reference has no x, so the check no longer needs x as a
don't-care.

==================================  =================  =================
Figure                              synth-1            synth-2
==================================  =================  =================
instances, with 12 SRAM macros      55,371             55,000
flip-flops                          16,574             16,586
clock gates (from the RTL)          49                 49
area (um2), of which macros 3,302   12,271.1           12,253.2
off-list instances                  0                  0
SLVT share                          2.7% (1,473)       2.6% (1,431)
setup, layout estimate              57 ps short        3 ps short
setup, ideal clocks, worst          -317.6 ps          -147.4 ps
setup, ideal clocks, total          -129.8 ns          -32.2 ns
nets over the slew limit            75                 47
nets over the capacitance limit     3                  1
==================================  =================  =================

Every flip-flop of synth-2 is a ``DFFHQNx1`` (16,544 RVT, 42 LVT). At about
518 flip-flops a chain, 32 scan chains hold them. Slew and capacitance are
counted before any repair. Synthesis rated its build at effort 2 1.1% worse
than the one at effort 3, which stands.

Queue depth
-----------

The instance count of synth-2 is 15% over the planned 48,000. synth-3 gives
the other depths that the architecture accepts:

========  =========  ==========  ==========  ============  ===========
OQ_DEPTH  Instances  Flip-flops  Area (um2)  Estimate      SLVT share
========  =========  ==========  ==========  ============  ===========
2         49,608     13,406      10,992.7    met, 1 ps     2.7%
3         51,551     14,990      11,530.1    met, 0 ps     2.6%
4         55,000     16,586      12,253.2    3 ps short    2.6%
5         56,187     18,170      12,740.9    2 ps short    2.9%
6         59,891     19,754      13,354.9    39 ps short   2.0%
========  =========  ==========  ==========  ============  ===========

Each step of depth adds 1,584 flip-flops, the 132 bits of one entry in each
of the 12 output queues (128 flit bits, the error bit, the entry's valid bit
and its bit in the read and write pointers). The step from 3 to 4 adds 12
more. No accepted depth reaches 48,000 instances. Every run had no off-list
instance.

``OQ_DEPTH`` stays at 4. The output-queue loop is four cycles (*Fat-tree
switch node specification*, section Output unit): a depth of 3 lets one
channel send in three cycles of four, which the bench's ``upport`` and
``stall`` runs show as a missed full-rate check. Of the depths at or above the
loop, 4 comes nearest 48,000 instances.

Worst paths of synth-2
----------------------

By the layout estimate the clock is missed by 3 ps. The four latest paths of
each kind, from ``estimate.rpt``:

=============================================  ====================================  =========
Start                                          End                                   Slack
=============================================  ====================================  =========
``g_port[4].u_input.partner_up``               ``parent0_in_credit[1]``              -2.6 ps
``g_port[4].u_input.partner_up``               ``parent0_in_credit[0]``              -2.2 ps
``g_port[5].u_input.own_up``                   ``parent1_in_credit[1]``              -0.8 ps
``g_port[5].u_input.own_up``                   ``parent1_in_credit[0]``              -0.8 ps
``g_port[2].u_input.partner_up``               ``u_allocator.free[34]``              -0.6 ps
``g_port[2].u_input.partner_up``               ``g_port[3].u_input.stage_count[3]``  +2.2 ps
``g_port[2].u_input.partner_up``               ``u_allocator.free[26]``              +2.9 ps
``g_port[2].u_input.partner_up``               ``u_allocator.free[29]``              +3.0 ps
``parent0_in_flit[8]`` to ``[11]``             ``g_port[4].u_input.port_flit``       +579 ps
=============================================  ====================================  =========

The register path to ``u_allocator.free[34]`` runs through 35 cells, all
but the flip-flop SLVT, and ends in two full adders. The output paths are
three cells long. The estimate counts the 164 ps clock tree
against an output, while sign-off counts port delays from the mean clock
arrival at the registers, so these paths will show more margin after the
tree is built.

With ideal clocks and wires by fanout alone, all 20 worst endpoints of
``timing.rpt`` start at ``g_port[5].u_input.own_up``, from -147.4 ps at
``g_port[4].u_input.req_head[0]`` to -124.5 ps. The inverter after that
register drives the output ``parent1_in_up`` and also feeds the allocation
logic. With the 10 fF port load on that net it takes 85 ps and gives a slew
of 153 ps. The buffer that placement puts at each output port takes the port
load off that net. The lines of both reports are kept in
``tools/logs/synthesis.txt``.

Findings in the RTL
-------------------

* ``g_port[*].u_input.read_turn`` and 22 more registers become x in runs of
  the gates from power-up, where the RTL has a value, because their choice
  depends on ``read_pending_vc``, which has no reset (``input_unit.sv``
  line 188).
* No register was merged. 51 register bits were removed because nothing
  reads them: ``u_allocator.parent_link_credits`` (28 bits), ``req_up`` of
  the two parent input units (4 bits), and ``u_axi_lite_slave.req_addr`` (2
  bits) and ``req_wdata`` (17 bits).

Equivalence
-----------

``make equiv`` proved the synth-2 netlist equal to the RTL (exit 0), and so
did the placed netlist built from it. ``make check-equiv`` on each, with the
``NOR2`` that drives ``child0_in_credit[0]`` made an ``OR2``, ended as not
equivalent (exit 1) and named that gate.

Not checked
-----------

Synthesis does not time hold, and it reads only the func constraints. Timing
after placement belongs to the layout runs. Every slack here is an estimate:
wires are modelled, and the SRAM macro has a typical view only.
