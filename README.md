# ft_node: fat-tree switch node

`ft_node` is a six-port, two-channel wormhole router for the die fabric of a
multi-die accelerator. Four child ports and two parent ports each carry a
128-bit valid/credit flit link in both directions, with a request and a
response channel. Input buffers hold 64 flits per channel in two
`fakeregfile_128x64` SRAM macros per port, output queues are flops, and an
AXI4-Lite port at half the core clock holds the level, prefix, credit limits
and counters. The block is implemented flat on ASAP7 at 1.0 GHz with full scan.

![placed layout](runs/ft_node_layout.png)

The specification is in `doc/`: *Interface of the fat-tree switch node*
(`doc/interface.rst`, pins, registers and protocol), *Fat-tree switch node
specification* (`doc/specification.rst`, structure, clocks and budgets),
the floorplan, the implementation flow, verification, model checking and the
design review. The tools that run each step and their versions are listed in
`tools/README.rst`.

## Targets

Measured on the frozen RTL (commit `f188339`) with the flow of commit
`1db6eb0`. Layout and bench figures are from the whole sign-off run of layout
run R7 (`runs/signoff_final.rst`), which ended in SIGNOFF PASS.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz, setup at SS with 5% OCV, func and shift | +36.9 ps (func), +5,556 ps (shift) | sign-off R7 |
| Hold | SS and FF, func and shift | +0.3 ps (FF), +20.1 ps (SS) | sign-off R7 |
| Port budgets | child 400 ps, parent 550 ps, AXI4-Lite 900 ps | in the constraints, met with the slacks above | sign-off R7 |
| Throughput | one flit a cycle on every link direction | `link_load_pct` 100 | bench `workload` |
| Head latency | at most 8 cycles, pin to pin | 5 cycles | bench `workload` |
| Up-port choice and credit decrement | one cycle | allocator assertions hold in every run; `up_two_channel_load_pct` 100 | bench `upport` |
| Size | about 48,000 instances, 12 SRAMs | 54,952 cells after synthesis, 71,319 after layout | sign-off R7 |
| Off-list instances | 0 | 0 | `make signoff` own check, R7 |
| SLVT share | at most 32% | 5.9% | `make signoff` own check, R7 |
| Static IR drop | at most 2% per rail | 0.89% | sign-off R7 |
| Scan chains | 32, within 5%, none over 800 | 518 to 519 flops, all shifting | scan shift simulation, R7 |
| Outline | 2:1 at 48% starting utilization | 230.094 x 115.020 um die, 47.9% at the floorplan | layout run R7 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off R7 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off R7 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off R7 |

## Status

RTL is frozen at commit `f188339`. Later RTL changes need a reason from a
report, a review or a failing test. The frozen outline is a die of
230.094 x 115.020 um (26,465 um2) with a core of 227.934 x 112.860 um
(25,725 um2).

Closed:

- every unit at full size, `OQ_DEPTH` 4 set from the counted cells
  (`runs/synthesis.rst`)
- the testbench with all 12 runs passing, coverage and mutants in CI
- placed timing at the slow corner within 5% of the period
- routed GDS at full size; the first whole sign-off failed on IR drop in the
  macro row (`runs/signoff_first.rst`), and the second, after the grid was
  strengthened, passed (`runs/signoff_final.rst`)
- hand-off views built by `make handoff`: GDS, LEF, Liberty for SS, TT and
  FF, netlist, SPEF, both modes' SDC, the pin order and the approved list
  with its script
- the review findings of the design review document, each with its run

Open:

- a completion of a cut packet waits while flits arrive on the port's other
  channel, so a partner streaming at full rate can hold it off without bound
  (found by reasoning in the model checking work; no bench test yet)
- hold at FF passes with 0.3 ps to spare
- skew and insertion delay are bounded by the sign-off's clock checks
  (38.9 ps skew at the registers, 261 ps latency at SS); the project has no
  own script for them

`signoff/pending` is empty. The design is flat, so no script for timing
across a hierarchy is needed.

## Use

The test command, which `.ci/run` calls after installing its packages:

    make ci THREADS=8

It runs the sign-off checks of the lock, the design, the testbench, coverage
and the mutants, the four-state reset simulation, lint, synthesis with the off-list and SLVT counts, the flow through
detailed placement, the scan shift simulation, equivalence of the placed
netlist with the RTL, the early sign-off checks on the placed DEF, the
floorplan and scan checks of the placed design, and the failing-input checks
of the project's own scripts. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/ft_node.v` |
| `make place` | placed design, `build/layout/ft_node_placed.*` |
| `make bench` | the 12 testbench runs in Verilator |
| `make xcheck` | four-state simulation from reset |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make model` | Murphi models of the link protocol and the allocator pipeline (not in CI) |
| `make signoff` | every result from a clean checkout to GDS, and the whole sign-off |

The project needs the installed `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS signs the block off. `build/` holds every
result and is never committed.
