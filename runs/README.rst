Runs
====

Each layout run below started from the synthesized netlist of 55,000 cells
(``OQ_DEPTH`` 4) with ``make THREADS=8`` and the target in the second column.
Slacks are in ps, at the slow corner in mode func for setup and at the worst
of the slow and fast corners for hold. Up to placement the clocks are ideal.
Later figures come from the flow's own reports on estimated or global-route
wires, and those marked *signoff* from ``signoff run --only
slack,electrical`` on the final DEF. Area is that of cells and macros. The
record named in the last column tells what the run decided. The first
synthesis is described in its own record.

=====  ================  ====================  =========  =========  ===========  ========  ===========  ==========  =========================
Run    Target            Stage reached         WNS        TNS        Hold         Overflow  DRC          Area (um2)  Record
=====  ================  ====================  =========  =========  ===========  ========  ===========  ==========  =========================
P1     ``place``         placement             +73.2      0          -8.7 [#]_    0         \-           14,047      First placement
G1     ``global-route``  global route          -53.4      -3,594     +3.5         0         \-           not kept    Port delays behind the
                                                                                                                     clock tree
G2     ``global-route``  global route          +45.8      0          +5.5         0         \-           14,679      SRAM clocks
R1     ``gds``           detailed route        +40.0      0          +8.1         0         1,680 pins   not kept    SRAM pin access
                                                                                            no access
R2     ``gds``           detailed route        +20.4      0          +5.7         0         1,456        not kept    SRAM pin access
R3     ``gds``           final, GDS            +30.1      0          +5.6         0         0            not kept    SRAM pin access,
                                               signoff               signoff                                         first routed layouts
R4     ``gds``           final, GDS            +32.4      0          +5.2         0         0            not kept    First routed layouts
                                               signoff               signoff
R5     ``gds``           final, GDS            +25.9      0          +5.9         0         0            14,757      First routed layouts
                                               signoff               signoff
=====  ================  ====================  =========  =========  ===========  ========  ===========  ==========  =========================

.. [#] Scan inputs before hold repair, which runs behind the clock tree.

G1 read the constraints twice in one session. G2 read them once, with each
SRAM hung straight from the tree. From R1 on each SRAM is hung through a tap
buffer, and the figures of R1 and R2 are those of their global route. R3 and
later place the macros with an M5 track 14 to 20 nm inside the pin edge. R4
adds a buffer at every port, and R5 repairs the ``scan_en`` tree behind the
clock tree.

R5 is the layout in ``build/layout``: 69,442 cells with a function, of which
4,841 hold buffers, no off-list cell and 3.8% SLVT. Its global route used
18.7% of the routing resources, with 0.2% of the die above what detailed
routing can fill, all of it at the pin edges of the SRAMs.
