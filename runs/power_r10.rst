Power of layout run R10 by group
================================

The whole sign-off of layout run R10 (S10) gave 143.7 mW at TT (0.7 V, 25 C)
on the bench run ``workload``, 114.1 mW of it in the twelve SRAM macros. This
record splits that figure by the kind of cell that draws it, from the inputs
of the sign-off's power run, and estimates what a power recovery could take
from each part. The design and the flow were not changed, and no layout was
run. The SRAM figures, and with them the total, rest on the macro's typical
view and on the macro power of the limits, and are estimates.

Runs
----

``scripts/power_groups.tcl`` reads in one OpenROAD session what the sign-off's
power run reads: the kit's TT libraries of the three threshold voltages, the
macro's typical view as the sign-off reads it, the final database written from
R10's final DEF (SHA-256 ``364c6f33...``), the TT parasitics of the sign-off's
extraction, the loads and drivers of mode func, and the pin activity of the
workload run on the final netlist. It traces the clock network from ``clk``,
classes every instance, writes the power of each, and computes the flip-flops,
clock gates and macros a second time with every pin but the clock held still.
``scripts/power_groups.py`` sums the instances by group, adds the macro power
of the limits (``macro_mw``, 4.0 mW a macro) and compares the total with the
recorded figure.

::

  POWER_OUT=DIR openroad -no_init -no_splash -exit -threads 4 scripts/power_groups.tcl
  python3 scripts/power_groups.py --reports DIR --limits signoff/ft_node.limits.toml \
    --record runs/signoff.csv

=====================  ======================================  ===============================
Variable               Input                                   Default
=====================  ======================================  ===============================
``POWER_DB``           final database                          ``build/signoff/ft_node/layout/final.odb``
``POWER_SPEF``         parasitics at TT                        ``build/signoff/ft_node/parasitics/TT.spef``
``POWER_PORTS_SDC``    loads and drivers of mode func          ``build/signoff/ft_node/power/ports.sdc``
``POWER_ACTIVITY``     pin activity of the workload run        ``build/signoff/ft_node/activity/activity.tcl``
``POWER_MACRO_LIB``    the macro's view                        ``build/signoff/ft_node/power/macro0.lib``
``POWER_CLOCK_PORT``   clock port                              ``clk``
``POWER_OUT``          reports                                 ``build/power``
=====================  ======================================  ===============================

The session took 1 min 49 s at four threads and 2.1 GB. All 267,048 pins
carry an activity of the workload run. The instances sum to 95.696 mW, and
with 48.0 mW of macro power the total equals the figure of S10:

::

  total 143.696 mW, sign-off power_mw 143.696 mW, difference +0.000%

The inputs were read twice, from S10's folder and from a later sign-off run on
the same final DEF that wrote the same power figure, and the power of every
instance agreed to the last digit.

Only the loads and drivers of mode func are read, without its clocks. With the
whole functional constraints the instances came to 97.5 mW instead of 95.7,
because with a clock defined the timer takes the SRAM read data pins, which
the macro's view reaches from ``rclk`` through a combinational arc, for clock
pins, and gives their nets the clock's activity (1.8 mW of switching).

The clock network is traced from ``clk`` through buffers, inverters and clock
gates. It holds 756 buffers, the same instances that ``make instances`` counts
as clock tree by name, 49 clock gates, 16,586 flip-flops and the 12 macros.
The other cells are classed by name as ``make instances`` classes them, so
the counts below match ``build/layout/instances.txt`` (logic from synthesis
55,091 = 38,456 cells + 16,586 flip-flops + 49 clock gates).

Clock pin power
---------------

The Liberty view of a flip-flop charges the energy of every clock edge to its
``CLK`` pin, weighted by the state of D, SE, SI and QN, and the energy of an
edge that changes the output to the QN arc. The clock pin's own power was
separated by a second power computation in the same session, in which every
other pin of the flip-flops, clock gates and macros (68,987 pins) is held at
zero transitions with its annotated duty. Their internal power is then that of
the clock pins alone, their switching power is zero, and their leakage moved
by at most 0.02% per instance, which the helper checks.

The split is that of the views and the timer. The state weights treat the pins
as independent, the duties are read at three decimals, and energy that a real
cell spends on data edges without a clock is only what the input pin tables
give. The activity comes from a run without cell delays, so no glitch power is
counted.

Power by group
--------------

Power in mW, at TT, on the workload run. The clock pin rows are the part of
the flip-flops' and clock gates' internal power that their clock pins draw,
and the rows below them hold the rest of those cells.

================================  ==========  =========  ========  =======  =======  ======
Group                             Cells       Switching  Internal  Leakage  Total    Share
================================  ==========  =========  ========  =======  =======  ======
clock buffers, core tree          732         3.903      1.556     0.003    5.462    3.8%
clock buffers, SRAM branch        24          0.363      0.101     0.000    0.464    0.3%
clock gates, less clock pin       49          0.011      0.013     0.000    0.024    0.0%
clock pins of clock gates         (49)        \-         0.024     \-       0.024    0.0%
clock pins of flip-flops          (16,586)    \-         12.372    \-       12.372   8.6%
flip-flops, less clock pin        16,586      0.818      2.103     0.006    2.927    2.0%
logic from synthesis              38,456      1.964      1.525     0.020    3.508    2.4%
timing and slew repair            6,330       2.592      0.378     0.007    2.977    2.1%
hold buffers                      2,508       0.163      0.683     0.000    0.846    0.6%
port buffers                      1,759       0.604      0.369     0.012    0.985    0.7%
SRAM macros, own view             12          0.000      64.560    1.547    66.107   46.0%
SRAM macros, power of the limits  12          \-         \-        \-       48.000   33.4%
total                             66,456      10.418     83.683    1.595    143.696  100%
================================  ==========  =========  ========  =======  =======  ======

The clock tree with its gates draws 5.98 mW, the flip-flops 15.30 mW and the
other logic 8.32 mW, which are the sign-off's clock, sequential and
combinational figures. The logic as a whole draws 29.6 mW. The SRAM's own view
gives each macro 5.38 mW on its two clock pins (1.345 pJ on each rising and
each falling edge of ``rclk`` and of ``wclk``, which are one net) and 129 uW of
leakage, whatever the macro does. The view gives its data pin energy (0.013 pJ
a transition) for each bus as a whole, and the timer counts none of it. At the
write data activity of this run it would add about 2.0 mW.

In the workload run the link inputs carry valid flits for 51% of its 2,618 ns,
and no SRAM is read or written. ``ren_in`` and ``wen_in`` stay low on all
twelve macros, because the input unit passes every flit into staging without
the SRAM while its buffer is empty. Under steady traffic on every link the
rows that follow the data (flip-flops less clock pin, logic, repair, hold and
port buffers, 11.2 mW here) would draw more, and that power was not measured.

Leakage by threshold voltage
----------------------------

Leakage in uW. The macros leak 1,547 uW and have no threshold voltage class.

==============================  =======  =======  =======
Group                           RVT      LVT      SLVT
==============================  =======  =======  =======
clock buffers, core tree        0        2.820    0
clock buffers, SRAM branch      0        0.065    0
clock gates                     0.001    0.240    0
flip-flops                      4.578    1.059    0
logic from synthesis            2.949    1.414    15.501
timing and slew repair          0.589    0.486    5.991
hold buffers                    0.265    0        0
port buffers                    0.082    0.017    11.876
all but the macros              8.464    6.101    33.368
==============================  =======  =======  =======

The logic leaks 48 uW in all at TT, 0.03% of the total.

Clock gates
-----------

Each of the 48 output queue entries has a clock gate for its 129 flip-flops
(the flit and its err bit), and the AXI4-Lite clock gate passes every other
pulse to the 72 flip-flops of that domain. Together they gate 6,264 of the
16,586 flip-flops (37.8%). The gates are open for the share of cycles in which
their gated clock pulses, read from the annotated transitions of ``GCLK``
against ``CLK``, and the share of time in which the enable is high differs
from it by 0.1 points at most.

=====================================  ===============  ===============  ============
Gates                                  Gates            Flip-flops       Open
=====================================  ===============  ===============  ============
output queue entries, channel 0        4 in each port   516 in each      6.3 to 6.4%
output queue entries, channel 1        4 in each port   516 in each      6.4 to 6.5%
AXI4-Lite clock                        1                72               50.0%
=====================================  ===============  ===============  ============

A gated output queue flip-flop draws 0.07 uW on its clock pin, and a flip-flop
on the free clock 1.15 uW. The 10,322 flip-flops on the free clock take 11.88
of the 12.37 mW of clock pin power:

==================  =====  ==========  ========  ========  =================
Unit                Gated  Flip-flops  Clock     Rest      Output toggles
                                       pin (mW)  (mW)      per clock cycle
==================  =====  ==========  ========  ========  =================
input units         no     8,048       9.197     1.645     0.094
output units        no     1,812       2.105     0.424     0.111
output units        yes    6,192       0.450     0.809     0.356
switch allocator    no     199         0.258     0.046     0.075
configuration       no     260         0.314     0.000     0.000
AXI4-Lite           yes    72          0.043     0.001     0.007
others              no     3           0.004     0.002
==================  =====  ==========  ========  ========  =================

The largest registers on the free clock, with the largest output toggle rate
of any of their bits:

======================================  =====  ==============  ===========
Register (all six ports)                Bits   Clock pin (mW)  Max toggles
======================================  =====  ==============  ===========
``u_input.stage_flit``                  4,608  5.210           0.086
``u_input.err_mark``                    768    0.928           0.000
``u_input.xbar_flit``                   768    0.869           0.374
``u_output.out_flit``                   768    0.867           0.493
``u_input.port_flit``                   768    0.848           0.626
``u_output.stall_count``                384    0.469           0.000
``u_output.flit_count``                 384    0.456           0.261
======================================  =====  ==============  ===========

The free-clock tree (435 buffers, 5.62 mW) serves 10,383 sinks, 0.54 uW a
sink, and the 321 buffers behind the output queue gates draw 0.31 mW.

Recovery
--------

The estimates below are derived from the figures above, at TT on this run.
The clock tree share of a register is taken as 0.54 uW a sink, in proportion
to the sinks, which is rough. The Vt swap scales each cell's leakage by the
ratio of the mean state leakage of its RVT twin in the TT libraries. Each clock gating measure changes the RTL and
needs a new synthesis, layout and sign-off, and none was tried.

==========================================  ==============  ===============  =====================================================
Measure                                     Now (mW)        Estimate (mW)    Cost, and what it touches
==========================================  ==============  ===============  =====================================================
a clock gate for each of the 36 staging     5.46 clock      saves about 6.7  The slot's write select becomes a gate enable and
slots (``stage_flit`` and its 5 tag         pins, about     at full load     must meet the gate's setup one clock tree level
registers, 4,824 flip-flops)                2.6 tree        from the links,  earlier (setup +33.1 ps at SS). The enable logic
                                                            since each flit  ahead of 4,608 flit bits can go. Hold and skew are
                                                            opens one of     closed again.
                                                            its port's six
                                                            slots
gate ``err_mark`` by groups of entries on   0.93 clock      saves about 1.3  48 gates at 16 entries each, enables from the write
the SRAM write (768 flip-flops)             pins, 0.42      when the SRAM    address. The marks are only written with the SRAM.
                                            tree            is rarely
                                                            written
gate each flit and stall counter on its     0.93 clock      saves about 1.1  24 gates. The stall counters never counted in this
increment (768 flip-flops)                  pins, 0.42                       run, and each flit counter counts on about a quarter
                                            tree                             of the cycles.
gate the configuration registers on         0.31 clock      saves about 0.4  A few gates, enabled by the register writes.
AXI4-Lite writes (260 flip-flops)           pins, 0.14
                                            tree
gate the link registers ``port_flit``,      2.58 clock      saves about 1.9  The input gate's enable comes from ``P_in_valid``
``xbar_flit`` and ``out_flit`` by valid     pins, 1.25      on this run      within the 400 and 550 ps input budgets. The gates
(2,304 flip-flops)                          tree            (valid 51%),     sit ahead of port registers, which must stay within
                                                            none at full     50 ps of the mean clock arrival (12.5 ps now).
                                                            load, 3.8 on
                                                            idle links
gate each SRAM's clock with its read or     64.56 clock     up to 64.6 on    The SRAM clocks lead the registers by 50 ps for the
write enable (12 macros)                    pins in the     this run in the  macro's input hold, and the gate adds its delay
                                            macro view      view's terms,    there. The enables then reach a gate ahead of that
                                                            since no SRAM    early clock, on paths that are estimates already.
                                                            was accessed     The saving is the placeholder view's and would
                                                                             differ with a real macro's.
one size smaller clock buffers              1.66 buffer     a few tenths     Slew (32.9 ps at TT), skew (29.3 ps), hold at FF
                                            internal                         (+10.4 ps), port register skew and the SRAM lead.
                                                                             Flip-flop clock pin energy grows with slew, and the
                                                                             wire and pin switching (4.27 mW) stays.
about 1,000 fewer link hold buffers, by     0.85 for all    saves about      Port registers up to 47 ps off the mean clock
clocking the port input registers one       2,508           0.34             arrival, of the 50 ps allowed, and register skew
stage earlier                                                                from 29 to 73 ps in the estimates (run C5 in *Clock
                                                                             tree and hold buffers*).
every LVT and SLVT cell to RVT (7,437       0.048 leakage   saves 0.039 at   Setup +33.1 ps at SS, which a swap of each cell must
cells)                                      of the logic    most             be checked against. The SLVT share (5.0% of 32%)
                                                                             does not bind.
==========================================  ==============  ===============  =====================================================

The macro power of the limits (48.0 mW) is an assumption of the limits and
cannot be recovered in the design. Of the logic's 29.6 mW, the staging slot
gates would take the most, about a fifth. The SRAM clock gates would take
more in the view's terms, but that figure says more about the view than about
a real macro. The write data of the SRAMs also toggles with every accepted
flit while no SRAM is written (``write_flit`` follows ``port_flit``), and
holding it still when no write is made was not estimated. A Vt swap gains
nothing worth its timing risk at this corner.

Not checked
-----------

Power under steady traffic on every link, power in scan shift mode, and power
at any corner but TT were not computed. No glitch power is counted. The
clock net from the ``clk`` pin to the first buffer, like every net driven by a
port, belongs to no instance, and its switching power is not in any figure.
The macro's data pin energy is not counted by the timer. The clock tree share
of each register is taken in proportion to its sinks and not traced buffer by
buffer. No recovery measure was tried in a layout or timed.
