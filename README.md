# ft_node: fat-tree switch node

`ft_node` is a six-port, two-channel wormhole router for the die fabric of a
multi-die accelerator. Four child ports and two parent ports each carry a
128-bit valid/credit flit link in both directions, with a request and a
response channel. Input buffers hold 64 flits per channel in two
`fakeregfile_128x64` SRAM macros per port, output queues are flops, and an
AXI4-Lite port at half the core clock holds the level, prefix, credit limits
and counters. The block is implemented flat on ASAP7 at 1.0 GHz with full scan.

![routed layout of R10](runs/ft_node_layout.png)

The specification is in `doc/`: *Interface of the fat-tree switch node*
(`doc/interface.rst`, pins, registers and protocol), *Fat-tree switch node
specification* (`doc/specification.rst`, structure, clocks and budgets),
*Integration of the fat-tree switch node* (`doc/integration.rst`, views,
clocking, bring-up and power for the chip), the floorplan, the implementation
flow, verification, model checking and the design review. The tools that run
each step and their versions are listed in `tools/README.rst`.

## Targets

Figures are from commit `928b631` (RTL, bench and flow) and layout run R10,
whose whole sign-off ended in SIGNOFF PASS (`runs/signoff_r10.rst`; figures in
`runs/signoff.csv`). Bench figures come from the same run's bench step.
Figures marked *estimate* rest on the SRAM's typical-only timing view (every
timing path through a macro, timed there with a 10% derate) or on the SRAM
power assumed in the limits (power and IR drop).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup | 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), func and shift | func +33.1 ps, shift +5,552 ps (*estimate* on macro paths) | sign-off R10 |
| Hold, func | SS and FF | SS +32.0 ps, FF +10.4 ps (*estimate* on macro paths) | sign-off R10 |
| Hold, shift | SS and FF | SS +32.0 ps, FF +10.4 ps (*estimate* on macro paths) | sign-off R10 |
| Port budgets | child 400 ps, parent 550 ps, AXI4-Lite 900 ps | in the constraints and met with the slacks above; port registers within 12.5 ps of the mean clock arrival (limit 50 ps) | sign-off R10 |
| Clock tree | (reported for integration) | skew 29.3 ps, insertion 245 ps at SS and 151 ps at FF | sign-off R10 |
| Throughput | one flit a cycle on every link direction | `link_load_pct` 100 | bench `workload`, R10 run |
| Head latency | at most 8 cycles, pin to pin | 5 cycles | bench `workload`, R10 run |
| Completion of a cut packet | bounded (specification, input unit) | first credit 64 cycles after link-up (bound 65), last flit out at 66 (bound 69) | bench `holdoff`, R10 run |
| Up-port choice and credit decrement | one cycle | allocator assertions hold in every run; `up_two_channel_load_pct` 100 | bench `upport`, R10 run |
| Size | about 48,000 instances, 12 SRAMs | planned size corrected by the first synthesis to about 55,000 cells at `OQ_DEPTH` 4, the floor set by the output-queue loop (`runs/synthesis.rst`); 54,953 synthesized; after layout see below | synthesis, R10 |
| Off-list instances | 0 | 0 in the final netlist, after the ECO stage | `make signoff` own check, R10 |
| SLVT share | at most 32% | 5.0% (3,296 of 66,456) | `make signoff` own check, R10 |
| Static IR drop | at most 2% per rail | VDD 0.60%, VSS 0.89% (*estimate*) | sign-off R10 |
| Power | (reported) | 143.7 mW at TT in the workload run (*estimate*) | sign-off R10 |
| Scan chains | 32, within 5%, none over 800 | 518 to 519 flops, all shifting | scan shift simulation of the final netlist, R10 |
| Outline | frozen 230.094 x 115.020 um | 230.094 x 115.020 um (26,465 um2), 56.4% utilization after routing | sign-off R10 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off R10 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off R10 |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | sign-off R10 |

Instances of the final layout of R10 by class (`make instances`; each class is
recognised by the instance names that its stage gives):

| Class | Instances |
|---|---|
| logic from synthesis | 55,091 |
| timing and slew repair | 6,330 |
| clock tree, SRAM clock buffers | 756 |
| hold buffers | 2,508 |
| port buffers | 1,759 |
| taps | 2,345 |
| SRAM macros | 12 |
| all but fill | 68,801 |
| fill | 368,559 |

## Status

RTL was frozen at commit `f188339`. The one change since, a rule of the input
unit by which a ready completion withholds the other channel's credits, came
from a finding of the model checking work and is covered by the design
review (S5), the `holdoff` run and the link model. The frozen outline is a
die of 230.094 x 115.020 um with a core of 227.934 x 112.860 um.

Closed:

- every unit at full size, `OQ_DEPTH` 4 set from the counted cells
- the testbench with all 12 runs passing, coverage and mutants in CI
- a completion of a cut packet can no longer be held off by the other
  channel: the bench run `holdoff` failed on the RTL before the change (first
  credit 350 cycles after link-up) and passes now; the link model checks it,
  and a copy without the rule fails there
- the die is held to the frozen outline by the floorplan stage and by the
  layout check in CI and in `make signoff`
- clock tree: scan chains stitched again by clock leaf after the tree, SRAM
  taps beside net drivers; hold at FF went from +0.3 ps (R7) to
  +10.4 ps, hold buffers from 6,317 to 2,508 (`runs/clock_tree.rst`)
- a scripted ECO stage on the routed database with its margins in the
  settings; it had nothing to repair in R10 and was seen to repair on R7's
  database and with a tightened margin (`runs/eco.rst`)
- release 1.0 (see Release)
- the whole sign-off of R10 (`runs/signoff_r10.rst`); the first whole run on
  R10 failed in the gate-level runs from one random start state, on a bench
  check one AXI4-Lite edge too early after power-up, which is fixed
- hand-off views by `make handoff`, with the constraints written for each
  mode and corner, and read back by `make handoff-check`
  (`runs/handoff_readback.rst`)

Open:

- the hand-off read-back (`make handoff-check`) on R10's views: the abstract, GDS, constraints and
  approved list read back clean and the netlist's hold at FF reads +8.0 ps
  against sign-off's +10.4 ps, but 23 timing comparisons differ by more than
  10 ps, mostly the timing models' output and AXI4-Lite arcs against
  sign-off's port slacks (up to 33 ps lower), whose cause was not found,
  and one comparison the check cannot make, because sign-off keeps no path
  for its port `child2_out_up` (`runs/handoff_readback.rst`)
- the link inputs carry 2,199 hold buffers, which the locked minimum input
  delay of 0 ns requires; clocking the port input registers earlier cut them
  by 1,000 but put port registers 47 ps off the mean clock arrival (limit
  50 ps), and was not taken (`runs/clock_tree.rst`)
- the parent output queue entries are still the latest clock sinks; moving
  the parent output side in placement was not tried
- the node's AXI4-Lite valid and ready outputs are undefined for the first
  three edges of its AXI4-Lite clock after power-up, because they are reset
  synchronously (interface, Resets)
- no bench run checks the completion bound with both channels cut (a bench
  copy saw 126 cycles to the first credit, within the stated 128) or after a
  wait for a full buffer; the link model keeps the other channel uncut and
  checks the bound only at its own small sizes
- two mutants survive, both argued equivalent in the verification document
  (an ordering comparison equal for all four rotation values; an SRAM write
  on the falling edge, which the credit limit keeps from an address read in
  the same cycle)
- not checked at the pins: the cycle in which a register write takes effect
- the locked `macro_mw` of 4.0 is added by the sign-off to each macro's own
  Liberty power (about 9.5 mW a macro in the analysis), while the
  requirements take 4 mW per macro; the grid passes either way, so nothing is
  pending

`signoff/pending` is empty. The design is flat, so no script for timing
across a hierarchy is needed.

## Release

Release 1.0 is commit `c5b20af`, tagged `v1.0`. `make signoff THREADS=8
SIGNOFF_FLAGS=--release` ran once from a clean clone of that commit into an
empty build folder, with nothing in `signoff/pending`. It rebuilt every result
from synthesis to the hand-off views (the final DEF has the SHA-256 sum of
R10's, `364c6f33...`), passed the project's own checks (off-list 0, SLVT
5.0%, shift through all 32 chains, floorplan and scan check, instances by
class), and ended:

    SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared all 17 recorded figures with `runs/signoff.csv`
and found each equal to R10's, so every figure of the targets table above
holds for the release unchanged: setup +33.1 ps, hold +10.4 ps at FF and
+32.0 ps at SS, skew 29.3 ps, IR drop 0.89%, power 143.7 mW, 66,444 placed
instances, throughput 100%, head latency 5 cycles, completion bound 64 and
66 cycles. Later commits change documents only.

## Use

The test command, which `.ci/run` calls after installing its packages:

    make ci THREADS=8

It runs the sign-off checks of the lock, the design, the testbench, coverage
and the mutants, the four-state reset simulation, lint, synthesis with the
off-list and SLVT counts, the flow through detailed placement, the scan shift
simulation, equivalence of the placed netlist with the RTL, the early
sign-off checks on the placed DEF, the floorplan and scan checks of the
placed design, and the failing-input checks of the project's own scripts.
Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/ft_node.v` |
| `make place` | placed design, `build/layout/ft_node_placed.*` |
| `make gds` | routed design through the ECO stage, and its GDS |
| `make bench` | the 12 testbench runs in Verilator |
| `make xcheck` | four-state simulation from reset |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make model` | Murphi models of the link protocol and the allocator pipeline (not in CI) |
| `make clock-report`, `make hold-buffers`, `make instances` | clock insertion and skew by group, hold buffers by class, instances by class |
| `make handoff`, `make handoff-check` | hand-off views, and their read-back |
| `make signoff` | every result from a clean checkout to GDS, the own checks and the whole sign-off |

The project needs the installed `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS signs the block off. `build/` holds every
result and is never committed.
