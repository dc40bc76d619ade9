SRAM pin access
===============

Every signal pin of ``fakeregfile_128x64`` is an M4 square of 24 nm at the
macro edge, one pin on each M4 track, beside M4 supply bars that start 48 nm
inside the edge. Three detailed routes decided where the macros may stand.

Pins between tracks
-------------------

With all twelve macros at 55.08 um the router stopped at once:

::

  [ERROR DRT-0073] No access point for g_port[1].u_input.u_sram_low.u_macro/rdata_out[0]
  (fakeregfile_128x64). 1680 pins have none (fakeregfile_128x64/raddr_in[0] FN: 4, ... N: 4, ...)

The 1,680 pins are those of the eight child macros. Upright (N, FN) their pin
centres lie half an M4 pitch (24 nm) off the tracks, while the parent macros,
flipped top to bottom (S, FS), sit on them. The floorplan now moves each macro
by whole rows until its pins are on the M4 tracks: the child macros stand at
56.16 um and the parent macros at 55.08 um.

Spacing at four macros
----------------------

On tracks, the route ended with 1,456 violations after nine rounds, all on M4
and M5 at the pin edges of four macros:

=================  =====  ==============================
Violation          Count  Nets
=================  =====  ==============================
Metal Spacing      766    signal against VDD or VSS bar
Lef58SpacingEndOf  265    signal
Lef58EolKeepOut    196    signal
Short              114    two signals on one M5 track
Corner Spacing     103    signal against VDD or VSS bar
Cut Spacing        12     V4, V5
=================  =====  ==============================

The four macros (child1 low, parent1 low, child2 high, child3 high) had the
nearest M5 track 8, 8, 12 and 24 nm inside the pin edge. There the router
drops every pin onto that one track and runs wires along it past the
neighbouring pins. Macros with the track 14 to 20 nm inside, or with no M5
track in the pin, routed clean. The floorplan now also moves each macro into
its channel by whole sites (at most seven) until the track lies 14 to 20 nm
inside the pin edge. The channels lose up to 0.38 um each.

=======================  ==========  ============  ==============
Run                      Macro rows  Inset (nm)    Violations
=======================  ==========  ============  ==============
all at 55.08 um          one         any           1,680 pins without access
pins on M4 tracks        two         8 to 30       1,456
M5 inset 14 to 20 nm     two         14 to 20      0
=======================  ==========  ============  ==============

``scripts/check_layout.py`` holds every placed and routed layout to both rules.
It finds the 1,680 pins off track and the four insets of the second run.
