Power grid
==========

The whole sign-off run on R6 passed every layout check but the static drop:

::

  FAIL ir
    drop/VDD 7.2697 % (at most 2), 50.9 mV at g_port[2].u_input.u_sram_high.u_macro (193.774, 73.104)
    drop/VSS 7.1771 % (at most 2), 50.2 mV at g_port[1].u_input.u_sram_low.u_macro (36.31, 72.72)

The node draws 143.6 mW, about 9.5 mW in each SRAM, so each macro takes about
14 mA on an area of 8.4 by 33.6 um. The grid of R6 gave the macros only M5
straps at 2.16 um, joined to the core's M6 straps at 10.8 um, and M7 straps at
21.6 um often missed a macro altogether. Drops in the cells were 5 to 12 mV
away from the macro row and 20 to 50 mV beside it.

Variants of the grid were built on the routed R6 layout (the old grid ripped
up) and analysed with the place and route tool's drop analysis, fed at points
every 4 um along the M9 straps. With 9.5 mW a macro and an input activity of
0.2 it reads more than sign-off: 12.2% on the R6 grid.

=========================================================  ================  ================
Grid (pitches in um)                                       Worst at SRAMs    Worst in cells
=========================================================  ================  ================
R6: core M5, M6 10.8, M7 to M9 21.6, SRAM M5 2.16          12.5%             5.8%
core M7, M8, M9 at 10.8                                    6.7%              2.6%
SRAM M5 at 0.96                                            9.3%              5.7%
SRAM M6 at 2.16 and M7 at 4.32 added                       8.4%              3.7%
all three of the above                                     1.5%              2.5%
and core M5, M6 at 5.4                                     1.5%              1.2%
and core M5 at 2.7                                         1.5%              0.7%
=========================================================  ================  ================

Each figure is the worse of ``VDD`` and ``VSS``. The sixth row is the grid of
the flow now. Core M5 at 2.7 um would take another 6% of the M5 tracks for
half a percent that the limit does not need.
On the routed layout of the new grid the same analysis reads 1.5% at the
SRAMs (VSS) and 1.1% in the cells.

Sign-off on R7, the first layout with the new grid, read a drop of 0.60% on
``VDD`` and 0.89% on ``VSS``, both worst at SRAMs:

::

  PASS ir
    drop/VDD 0.60271 % (at most 2), 4.22 mV at g_port[4].u_input.u_sram_high.u_macro (110.83, 71.736)
    drop/VSS 0.89043 % (at most 2), 6.23 mV at g_port[3].u_input.u_sram_low.u_macro (202.198, 72.72)

The denser straps take tracks: about 30% of M5, M6 and M7 over each macro,
and 6%, 12% and 11% of M5, M6 and M7 elsewhere. R7 routed with no
violation. Its global route used 19.6% of the resources, against 18.7%
before, with 1.0% of the die above what detailed routing can fill, at the
pin edges of the SRAMs.
