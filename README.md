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

Figures are from layout run R10 (RTL and flow of commit `928b631`), whose
whole sign-off ended in SIGNOFF PASS (`runs/signoff_r10.rst`). The sign-off
run S12 of the same layout at commit `d21aece`, with the newer bench, passed
with the same figures and recorded three more (`runs/signoff.csv`, check runs
in `runs/README.rst`). Bench figures come from the sign-off's bench step;
those of `both_full` from its run S14 at commit `25e7c4a`, which recorded
them.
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
| Completion of a cut packet | bounded (specification, input unit) | first credit 64 cycles after link-up (bound 65), last flit out at 66 (bound 69) | bench `holdoff`, S12 |
| Completion, both channels cut | first credit within 128 cycles of link-up | 126 cycles; channel 1's last flit out at 128 (bound 132), after channel 0's | bench `both_cut`, S12 |
| Completion over a full buffer | resumes within 66 cycles of a flit leaving | 65 cycles, also with a lower limit written after the credits returned | bench `full_cut`, S12 |
| Completion, both channels cut over full buffers | first credit within n + 3 cycles of the first flit leaving (n zero flits owed); resume within 66 cycles | 35 cycles with 32 owed (bound 35); resume 65 cycles; a channel with room: first credit 63 cycles after link-up (bound 65) | bench `both_full`, S14 |
| Register write | acts in the cycle that the interface gives | `ENABLE`, `CREDIT_LIMIT`, `CTRL` each in the exact cycle | bench `write_effect`, S12 |
| Link drop with flits queued | every waiting flit of the port discarded (interface, Link failure) | **not met** in the released RTL and R10: after a two-cycle drop two flits of an old packet leave after link-up; met by ECO S6 (below) | bench `dip`: outside sign-off on the released RTL, in the sign-off bench of ECO S6 |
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

### ECO S6

ECO S6 (`eco/README.rst`, `runs/eco_s6.rst`) adds a stale flag to each
output queue entry, so that a link drop discards every waiting flit. Its
layout E3 is R10's final database with 540 cells added by a script and 84
buffers from the repair, every other R10 cell in place but two that the
repair resized and legalized. Its own sign-off configuration
(`signoff/ft_node_s6.toml`, same limits, a frozen table on R10's final DEF)
passed its whole sign-off run S13 (`make eco-signoff`). Figures from S13,
where they differ from R10's:

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup | as above | func +19.4 ps, shift +5,553 ps | sign-off S13 |
| Hold, func and shift | SS and FF | SS +31.6 ps, FF +10.2 ps | sign-off S13 |
| Link drop with flits queued | every waiting flit discarded | met: no flit from before a two-cycle drop after link-up | bench `dip` in the `link_fail` entry, S13 |
| Coverage | 90% lines and branches | 100% (614 of 614) and 100% (168 of 168) | S13 |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | S13 |
| Off-list instances, SLVT share | 0, at most 32% | 0; 4.9% (3,289 of 67,080) | ECO own checks |
| Scan chains | 32, within 5%, none over 800 | 518 to 527 flops, all shifting | ECO own checks |
| Equivalence | the layout's netlist equals the RTL | equal to the patched RTL; R10's netlist is not | ECO own checks |
| Frozen | pins, pin order, outline, placement and clock tree of R10 | kept; 624 cells added, 118 resized, 2 moved (listed), 0 removed | sign-off S13 |
| Power | (reported) | 143.8 mW at TT in the workload run (*estimate*) | sign-off S13 |
| Static IR drop | at most 2% per rail | 0.89% on the worse rail (*estimate*) | sign-off S13 |
| Instances | about 48,000, 12 SRAMs | 69,425 placed, all but fill | ECO own checks |

## Status

RTL was frozen at commit `f188339`. The one change since, a rule of the input
unit by which a ready completion withholds the other channel's credits, came
from a finding of the model checking work and is covered by the design
review (S5), the `holdoff` run and the link model. The frozen outline is a
die of 230.094 x 115.020 um with a core of 227.934 x 112.860 um.

Closed:

- every unit at full size, `OQ_DEPTH` 4 set from the counted cells
- the testbench with its 12 sign-off entries passing (16 runs, the five
  completion and register runs in one entry), coverage and mutants in CI
- a completion of a cut packet can no longer be held off by the other
  channel: the bench run `holdoff` failed on the RTL before the change (first
  credit 350 cycles after link-up) and passes now; the link model checks it,
  and a copy without the rule fails there; the link model now also cuts both
  channels of the port at once and checks the order and the bound at its own
  sizes (`doc/model_checking.rst`)
- the completion with both channels cut, the completion that waits for a full
  buffer, and the cycle in which a write of `ENABLE`, `CREDIT_LIMIT` or `CTRL`
  acts, each checked at the pins by a bench run on a child and a parent port
  (`both_cut`, `full_cut`, `write_effect`), all passing on the released RTL;
  the interface now gives the write cycle
- both channels of a port cut over full buffers: the specification now bounds
  each completion write by the flit that made its room (first credit within
  n + 3 cycles of the first flit leaving, with n zero flits owed) and keeps
  the resume bound of 66 cycles; the bench run `both_full` checks it on a
  child and a parent port, with either output released first and with one
  channel that has room, and passes on the released RTL (first credit 35
  cycles, bound 35; resume 65, bound 66); two changed copies of the RTL fail
  it (*Verification of the fat-tree switch node*, Both channels cut over full
  buffers)
- the die is held to the frozen outline by the floorplan stage and by the
  layout check in CI and in `make signoff`
- clock tree: scan chains stitched again by clock leaf after the tree, SRAM
  taps beside net drivers; hold at FF went from +0.3 ps (R7) to
  +10.4 ps, hold buffers from 6,317 to 2,508 (`runs/clock_tree.rst`)
- a scripted ECO stage on the routed database with its margins in the
  settings; it had nothing to repair in R10 and was seen to repair on R7's
  database and with a tightened margin (`runs/eco.rst`)
- the whole sign-off of R10 (`runs/signoff_r10.rst`), and again as S12 with
  the newer bench
- `make signoff` fails when an own check fails, after the sign-off run has
  written its report, and lists the failed checks; seen failing on a netlist
  copy with one off-list cell (run B1 in `runs/README.rst`)
- hand-off views by `make handoff`, read back by `make handoff-check`, which
  now passes and is an own check of `make signoff`: the views' timing had
  read up to 33 ps below sign-off because the read-back's timer gave no
  reconvergence credit to port paths and took an output's reference arrival
  on the other side, and because the hand-off SPEF came from another
  extractor; both now follow the sign-off's timer and extractor, and the
  views agree with sign-off within 1 ps (`runs/handoff_readback.rst`)
- where the power goes: of the 143.7 mW at TT in the workload run, 66.1 mW
  rest on the SRAM's own typical view (almost all on its clock pins, since no
  macro is read or written in that run), 48.0 mW on the macro power of the
  limits, and 29.6 mW are drawn by the logic, 12.4 mW of it on the clock pins
  of the flip-flops; 37.8% of the flip-flops sit behind a clock gate; the
  largest recovery in the logic, a clock gate per staging slot, would take
  about 6.7 mW (`runs/power_r10.rst`, `make power-groups`, integration notes)
- ECO S6 for fault S6: the RTL change is a patch in `eco/` applied to a
  copy; `flow/eco_s6.tcl` makes the same change in gates on R10's routed
  database (540 cells, the released gates unchanged) and the stage-12 repair
  closes its timing; the ECO's netlist is proved equal to the patched RTL
  (and R10's is not); its own configuration passed its whole sign-off run
  S13, its own checks passed, and its hand-off views were written and read
  back; the change and its gates had a fresh review, which found a
  reset-cycle difference in the first gate-level form, fixed before the
  layout ECO ran (`eco/README.rst`, `runs/eco_s6.rst`, design review)
- the link model with ECO S6's stale flags (`make eco-model`, a patch of the
  released model in `eco/`): no error and liveness proved with 3 queue
  entries (1,140,222 states) and with 4, the built depth (2,148,542 states);
  the copy with the released discard rule fails with an old flit
  sent after link-up, and two copies with one ECO rule undone fail too
  (*Model checking*)
- a release run from a clean clone found that `make handoff` never wrote
  the hand-off netlist, abstract and pin table, so that the read-back failed
  in a clean build; the target now names them (run V1 in `runs/README.rst`)
- the stage reruns from the floorplan seen once in an earlier session: a
  stage's stamp holds the router's command line with its thread count, so a
  call with another `THREADS` redoes every stage; layouts of record use
  `THREADS=8`

Open:

- S6 in the released RTL and in R10: an output queue discards one entry a
  cycle while its link is down, so after a two-cycle drop two flits of an
  old packet leave after link-up. `make bench-dip` fails on the released RTL
  and stays a listed miss; the fix is ECO S6 (closed above)
- with ECO S6, at `OQ_DEPTH` 5 and 6 (allowed by the parameter, not built) a
  new flit can wait behind stale entries with no credit, and `STALL_COUNT`
  then reads up to two below the interface's rule; at depth 4 this cannot
  occur (design review, Review of the discard rule)
- the Murphi link model of `make model` keeps the released discard rule and
  2 queue entries, where the fault cannot show (its ECO copy is closed
  above); no bench run places a flit behind stale entries through the whole
  node, which at depth 4 cannot happen
- the timing models read the AXI4-Lite inputs without the reconvergence
  credit that sign-off gives (20 to 33 ps below sign-off, the safe side) but
  `s_axi_wready` with it; why the model writer treats inputs and outputs of
  the AXI4-Lite clock differently was not found (`runs/handoff_readback.rst`)
- the link inputs carry 2,199 hold buffers, which the locked minimum input
  delay of 0 ns requires; clocking the port input registers earlier cut them
  by 1,000 but put port registers 47 ps off the mean clock arrival (limit
  50 ps), and was not taken (`runs/clock_tree.rst`)
- the parent output queue entries are still the latest clock sinks; moving
  the parent output side in placement was not tried
- the node's AXI4-Lite valid and ready outputs are undefined for the first
  three edges of its AXI4-Lite clock after power-up, because they are reset
  synchronously (interface, Resets)
- two mutants survive, both argued equivalent in the verification document
  (an ordering comparison equal for all four rotation values; an SRAM write
  on the falling edge, which the credit limit keeps from an address read in
  the same cycle)
- the locked `macro_mw` of 4.0 is added by the sign-off to each macro's own
  Liberty power, while the requirements take 4 mW per macro; the grid passes
  either way, so nothing is pending

`signoff/pending` is empty. The design is flat, so no script for timing
across a hierarchy is needed.

## Release

A release is identified by its commit, named here; the repository carries no
tags. Release 1.0 is commit `c5b20af`. `make signoff THREADS=8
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
66 cycles. Release 1.0 is R10 with the released RTL, and keeps fault S6.

A first run for release 1.1, the same command on a clean clone of commit
`c6836b8` (before the ECO's configuration was made), rebuilt R10 with the
same final DEF and ended `SIGNOFF PASS ft_node: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, but its own checks ended 4
passed, 1 failed: the read-back found no hand-off netlist or abstract,
because `make handoff` did not name them. The target failed, so that commit
is no release (run V1 in `runs/README.rst`).

A second run for release 1.1, from a clean clone of commit `fba3e40` into an
empty build folder with nothing in `signoff/pending`, first ran `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`. It rebuilt R10 (final DEF `364c6f33...`)
and ended `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, with its own checks 5 passed, 0 failed, the
read-back among them. `make eco-signoff THREADS=8 SIGNOFF_FLAGS=--release`
then made layout E3 with the same final DEF as S13 (`0d3e6dbd...`), passed
its own checks before the sign-off run, and ended

    SIGNOFF FAIL ft_node_s6 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: antenna, rebuilt, levels, faults

The sign-off's timing audit of mode func at SS had not finished after its
60-minute limit, so the four checks that read it failed, and the record
missed its three figures. In S13 the same audit on the same layout finished
inside the limit. Release 1.1 was therefore not claimed at that commit; the
run is V2 in `runs/README.rst`.

Release 1.1 is commit `8c84525`, which gives both sign-off configurations five
times each tool's time-out (`patience = 5`) and changes nothing else. From a
clean clone of that commit into an empty build folder, with nothing in
`signoff/pending`, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt
R10 (final DEF `364c6f33...`), passed its own checks (5 passed, 0 failed:
off-list count, shift through the chains, layout check, instances by class
and the read-back of the views) and ended

    SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 22 recorded figures equal to R10's, so the
targets table holds for 1.1 unchanged. `make eco-signoff THREADS=8
SIGNOFF_FLAGS=--release` then rebuilt layout E3 (final DEF `0d3e6dbd...`,
as in S13), passed its own checks (7 passed, 0 failed: off-list count and
SLVT share, scan shift, layout check, instances, equivalence with the
patched RTL, R10's netlist not equal to it, and the read-back of E3's views)
and ended

    SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the figures of S13 (setup +19.4 ps, hold +10.2 ps at FF, power 143.8
mW). The func timing audit at SS took 58 and 55 minutes, and the two targets
87 and 83 minutes. The run is V3 in `runs/README.rst`. Release 1.1 holds
R10, the layout of release 1.0, and layout E3, which is R10 with ECO S6 and
the layout that meets the interface's rule for a link drop with flits queued.

The commits after `8c84525` add the bench run `both_full` with its bound in
the specification, and the link model of ECO S6. They change no RTL,
constraint or layout script. The release runs did not run `both_full`; the
sign-off's bench step ran it at commit `25e7c4a`, in runs S14 and S15.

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
| `make bench-dip` | the `dip` run on the released RTL, a listed miss that fails (S6) |
| `make eco-bench` | every bench entry and `dip` on a copy with the RTL and bench patches of `eco/` applied |
| `make eco-model` | the link model with ECO S6's stale flags, and copies that must fail (not in CI) |
| `make eco-layout`, `make eco-gds`, `make eco-image` | layout E3: ECO S6 on R10's final database, its GDS and picture |
| `make eco-handoff`, `make eco-handoff-check` | hand-off views of E3 in `build/eco_s6/handoff`, and their read-back |
| `make eco-signoff` | the ECO's own checks, the whole sign-off of `signoff/ft_node_s6.toml` and the read-back of its views (R10 is built first where it is missing) |
| `make power-groups` | the sign-off's power of the workload run by group (after a sign-off run) |
| `make signoff` | every result from a clean checkout to GDS, the own checks and the whole sign-off |

The project needs the installed `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS signs the block off. `build/` holds every
result and is never committed.
