ECO on layout run R7
====================

The ECO stage was built and run on a copy of the routed database of layout
run R7, the layout of the whole sign-off run that passed. Only stage 12 ran,
with the routed DEF taken as up to date:

::

  make final gds count-final check-final THREADS=4 BUILD=DIR -o DIR/layout/11_route.def \
    -o DIR/layout/scan_chains.txt

It took 34 s for stage 12 and 3.4 GB of memory.

Cause
-----

On R7's extracted wires the flow's own timing reads three hold misses at FF,
in both modes, where sign-off had read +0.3 ps for the same layout:

::

  g_port[5].u_output.credit_in[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  191.83  190.57   -1.27 (VIOLATED)
  g_port[1].u_input.port_err$_DFF_P_/D (SDFHx1_ASAP7_75t_R)       197.16  196.82   -0.33 (VIOLATED)
  g_port[4].u_input.port_flit[64]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  201.24  201.20   -0.04 (VIOLATED)

The worst is the parent credit input into the output unit's credit
register, the endpoint that sign-off of R7 left with no hold to spare. 177
endpoints lay under the ECO's hold margin of 5 ps. Setup (+31.7 ps), slew
(25% of the limit left) and capacitance (39% left) met their margins.

Fix
---

The stage repaired hold to the margin with 1,187 buffers and rewired 3,581
nets, none of them clock nets. The router left no violation, and the rule
check of the finished design found none. From ``reports/12_eco.rpt``:

::

  margins: setup 0 ps, hold 5 ps, slew 5%, capacitance 5%

  before: routed design
    mode   scene      setup_ps   viol in_margin   hold_ps   viol in_margin
    func   ss             31.7      0         0      19.6      0         0
    func   ff            227.0      0         0      -1.3      3       177
    shift  shift_ss     5552.9      0         0      19.6      0         0
    shift  shift_ff     5759.2      0         0      -1.3      3       177

  edits: 632 resized, 8 moved, 0 removed, 3581 nets rerouted (0 of the clock), 0 router violations
  cells added
    BUFx2_ASAP7_75t_R              1180
    BUFx4_ASAP7_75t_R                 7
    total                          1187

  after
    mode   scene      setup_ps   viol in_margin   hold_ps   viol in_margin
    func   ss             31.7      0         0      27.0      0         0
    func   ff            227.1      0         0       7.6      0         0
    shift  shift_ss     5506.3      0         0      27.0      0         0
    shift  shift_ff     5747.8      0         0       7.6      0         0

The eight moved cells kept their master. Every unchanged cell was locked
for detailed placement, so the repair itself moved them, and their nets were
rewired with the rest. Sign-off's slack and electrical checks
(``signoff run signoff/ft_node.toml -D build=DIR --only slack,electrical -j
4``) passed on the result.

======================================  ==================  ==================  ==================
Figure                                  R7                  ECO, hold 5 ps      ECO, hold 10 ps
======================================  ==================  ==================  ==================
setup, func, SS, signoff                +36.9 ps            +37.0 ps            +37.0 ps
setup, shift, SS, signoff               +5,556 ps           +5,510 ps           +5,527 ps
hold, func, FF, signoff                 +0.3 ps             +8.3 ps             +9.8 ps
hold, func, SS, signoff                 +20.1 ps            +26.7 ps            +33.0 ps
hold, func, TT, signoff                 +9.2 ps             +15.6 ps            +19.9 ps
worst slew, SS, signoff                 241.4 ps            241.7 ps            241.6 ps
worst load, FF, signoff                 13.57 fF            13.56 fF            13.56 fF
hold, func, FF, flow                    -1.3 ps             +7.6 ps             +10.0 ps
endpoints under the hold margin, FF     177 (5 ps)          0                   0 (816 at 10 ps)
buffers added                           \-                  1,187               1,946
nets rewired                            \-                  3,581               4,481
router and rule check violations        0 and \-            0 and 0             0 and 0
instances, final netlist                71,319              72,506              73,265
off-list instances                      0                   0                   0
SLVT share                              5.9%                5.3%                5.6%
cell and macro area                     14,926 um2          15,018 um2          15,076 um2
======================================  ==================  ==================  ==================

The R7 sign-off figures are those of the whole sign-off run of R7. The
``make check-final`` layout check passed on both ECO results: outline 230.094
by 115.020 um, 12 macros in place and orientation, 1,783 pins on their edges,
no signal wire above M7 and 32 chains of 518 to 519 flops. The scan shift
simulation of all 32 chains passed on the netlist of the 5 ps run (``make
scan-sim SCAN_NETLIST=DIR/layout/ft_node_final.v``), and its copy with known
faults failed as it must.

Tightened margins
-----------------

The same stage was run with ``ECO_HOLD_MARGIN=10`` on make's command line,
on a second copy of R7. The stamp took the margin, so stage 12 ran again,
and the stage brought 816 endpoints in func and 823 in shift from under
10 ps to none, with 1,946 buffers (1,821 BUFx2 and 125 BUFx4, RVT). Two clock
nets were rewired. Its figures are in the last column above.

Two more runs, with the stage called directly on the same database, took the
other repairs through the same path. ``ECO_SETUP_MARGIN=40`` brought the 10
endpoints under 40 ps of setup at SS to none (+31.7 to +42.2 ps) and rewired
two clock nets. ``ECO_SLEW_MARGIN=30`` added five larger buffers but left the
worst slew at 29.3% of the limit, short of the 30% asked, and the report
ends with "still under a margin after the eco".

Hold margin
-----------

Hold repair pads endpoints that meet hold narrowly whenever its margin is 0
or more. Runs of the stage on R7 with other hold margins, with the same
repair commands in an earlier form of the script, gave:

===========  ======================  =======  =======  ==============  ===========
Hold margin  Endpoints under it      Buffers  Resized  FF hold after   Nets rewired
===========  ======================  =======  =======  ==============  ===========
-0.5 ps      1                       0        23       +1.4 ps         46
0 ps         3                       1,060    603      +6.5 ps         3,223
2 ps         45                      1,044    685      +8.7 ps         3,305
5 ps         177                     1,187    632      +7.6 ps         3,581
10 ps        816                     1,946    277      +10.0 ps        4,481
===========  ======================  =======  =======  ==============  ===========

A margin of 5 ps costs little more than 0 ps and gives back the margin that
the repairs behind the clock tree keep. A margin just under 0 mends the three
misses with 23 resized cells, but leaves the worst endpoint at +1.4 ps.

Checks that fail
----------------

Each check of the stage was seen to fail once, on a copy of the script with
one line added: a macro set from FIRM to PLACED after the edits ("the eco
changed the outline or a macro"), a VDD rectangle on M3 across signal wires
(three violations from the rule check), and a new buffer changed to
HB1xp67_ASAP7_75t_R ("eco cell hold24188 is a HB1xp67_ASAP7_75t_R, which is
on the do-not-use list"). Run on its own result, the stage found nothing
under the margins, made no edit and passed its checks.

Not checked
-----------

No whole sign-off ran on the ECO results. Of sign-off's checks only slack
and electrical ran, so placement, routing, DRC, LVS, the power grid, static
drop, clocks, the constraints checks and equivalence were not run on them.
The final netlist after the ECO was not proved equal to the RTL. The ECO
reads the constraints once, before the edits, so the two runs that rewired
clock nets were timed with the port delays of the routed clock arrivals. The
slew margin of 30% was not reached.
