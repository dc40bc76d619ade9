SRAM clocks
===========

The SRAM clock pins leave the clock net while the tree is built and are hung
on it afterwards. Each macro has two clock pins (``rclk``, ``wclk``) of 25 fF
and needs 50 ps of hold on its inputs at every corner.

Direction
---------

With each macro hung on the nearest leaf of the tree, at the registers' own
arrival, the write data missed hold:

::

  g_port[5].u_input.u_sram_low.u_macro/wdata_in[14]   ff  -39.1 ps   ss  -23.8 ps
  (port_flit[14]/QN, one NOR2, wdata_in; required 256.4, arrival 217.4 at ff)

A later SRAM clock moves the hold requirement later still, so the macros must
be clocked ahead of the registers, not behind them. The flow hangs each macro
50 ps ahead of the mean register arrival at the slow corner (about 31 ps at
the fast one), and hold repair pads the rest.

Balance
-------

The first hang fed a buffer beside the macro straight from a net near the top
of the tree, with up to 60 um of wire on that net. The register arrivals after
it were not measured. The flow now puts a small buffer (BUFx4) beside the
tapped pin, which drives the wire to the macro's own buffer, so the tree sees
one more buffer input per macro. Measured that way, the mean register arrival
at the slow corner moved from 253.2 to 257.7 ps.

With the denser power grid of R7 the east macro of child3 could not come
nearer than 26 ps of lead with a BUFx4 at the tap, and the stage failed. A
BUFx12f may now stand at the tap instead. In R7 it was taken at ten of the
twelve taps, all on one net of the tree, and the mean register arrival moved
by 12 ps (252 to 264.5 ps). R8 took the stronger buffer only where it
brought the macro 8 ps nearer its lead, at six taps, and the mean moved to
259.3 ps. R8 had no whole sign-off run and is not part of the flow.

The hold misses after the tree (-66 ps at ss) are not caused by the SRAMs.
They are the port inputs, whose input delay of 0 refers to the early arrival
at one reference register, while each port register is captured at its late
arrival: 23 ps of skew and 10% of derate, without reconvergence credit.

The buffer at the macro is chosen among BUFx4, BUFx6f, BUFx8 and BUFx12f, and
the tap among the four tree pins whose estimate comes nearest, by the arrival
measured on each trial. ``reports/8_sram_clock.rpt`` lists tap, buffer and
lead for each macro, and the stage fails if a lead is more than 20 ps off 50.
In run R7 the leads are 47 to 67 ps.

Note that the architecture describes the SRAM clock pins as hung late by the
input hold, which is the opposite direction.
