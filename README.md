# ft_node: fat-tree switch node

`ft_node` is a six-port, two-channel wormhole router for the die fabric of a
multi-die accelerator. Four child ports and two parent ports each carry a
128-bit valid/credit flit link in both directions, with a request and a
response channel. Input buffers hold 64 flits per channel in two
`fakeregfile_128x64` SRAM macros per port, output queues are flops, and an
AXI4-Lite port at half the core clock holds the level, prefix, credit limits
and counters. The block is implemented flat on ASAP7 at 1.0 GHz with full scan.

![routed layout E3, the cells of ECO S6 in black](runs/ft_node_s6_layout.png)

Releases 1.0 to 1.2 hold three layouts. R10, built from the RTL of release
1.0, keeps fault S6: after a short link drop, flits of an old packet can still
leave an output queue. E3 is ECO S6, made by a script on R10's routed
database, and meets the interface's rule for a link drop; from release 1.1 on,
chip integration takes E3 and its views. D3 is the compact derivative
`ft_node_compact`: the RTL of E3 laid out from synthesis on a die of 206.280 x
103.140 um, 20% smaller, with the twelve SRAMs in a row along the north edge
and the link pins at 0.144 um (`runs/compact.rst`).

The sources now hold the change of ECO S6 in the RTL, the testbench and the
link model, so the ECO's own flow is gone from them, and `make gds` and `make
compact-gds` lay out that RTL. E3 and D3 stay available from releases 1.1 and
1.2: check out release 1.2's commit `a57aa32` and run its release commands
(`make signoff`, `make eco-signoff`, `make compact-signoff`, each with
`THREADS=8 SIGNOFF_FLAGS=--release`), which rebuild R10, E3 and D3 with the
final DEFs of the releases table. The layouts of the sources as they stand are
not built yet; the figures below are those of the released layouts.

![routed layout D3 of ft_node_compact, with the M8 and M9 supply mesh](runs/ft_node_compact_layout.png)

The specification is in `doc/`: *Interface of the fat-tree switch node*
(`doc/interface.rst`), *Fat-tree switch node specification*
(`doc/specification.rst`) and *Integration of the fat-tree switch node*
(`doc/integration.rst`, views, clocking, bring-up and power for the chip), with
the floorplan, flow, verification, model checking and design review. The runs
are in `runs/README.rst`, ECO S6 among them (`runs/eco_s6.rst`). The tools that
run each step, and their versions, are listed in `tools/README.rst`.

## Targets

R10's figures come from its whole sign-off S10 at commit `928b631`
(`runs/signoff_r10.rst`), and E3's from S13 at commit `6f568b3`, the sign-off
of its own configuration `signoff/ft_node_s6.toml` with the same limits
(`runs/eco_s6.rst`). The release run V3 at commit `8c84525` rebuilt both
layouts with the same final DEFs and passed, and V4 at commit `a57aa32`
(release 1.2) rebuilt all three with the same final DEFs and passed. The
derivative's figures come
from its whole sign-off S16 at commit `dbbd35b` (`signoff/ft_node_compact.toml`
with its own limits, `runs/compact.rst`). Each figure names its run, and
the recorded figures are in `runs/signoff.csv`. An *estimate* rests on the
SRAM's typical-only timing view (paths through a macro, timed with a 10%
derate) or on the SRAM power of the limits.

| Target | Required | R10 | E3 | ft_node_compact |
|---|---|---|---|---|
| Setup | 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), func and shift | func +33.1 ps, shift +5,552 ps (S10, *estimate* on macro paths) | func +19.4 ps, shift +5,553 ps (S13, *estimate* on macro paths) | func +30.9 ps, shift +5,488 ps (S16, *estimate* on macro paths) |
| Hold, func and shift | SS and FF | SS +32.0 ps, FF +10.4 ps (S10) | SS +31.6 ps, FF +10.2 ps (S13) | SS +32.4 ps, FF +10.6 ps (S16) |
| Port budgets | child 400 ps, parent 550 ps, AXI4-Lite 900 ps | met; port registers within 12.5 ps of the mean clock arrival, limit 50 ps (S10) | met; within 12.3 ps (S13) | met; within 11.3 ps (S16) |
| Clock tree | reported | skew 29.3 ps, insertion 245 ps at SS, 151 ps at FF (S10) | skew 28.9 ps, insertion 245 ps at SS, 151 ps at FF (S13) | skew 23.7 ps, insertion 230 ps at SS, 144 ps at FF (S16) |
| Throughput | one flit a cycle on every link direction | `link_load_pct` 100 (bench `workload`, S10) | 100 (S13) | 100 (S16) |
| Head latency | at most 8 cycles, pin to pin | 5 cycles (S10) | 5 cycles (S13) | 5 cycles (S16) |
| Up-port choice and credit decrement | one cycle | allocator assertions hold, `up_two_channel_load_pct` 100 (bench `upport`, S10) | assertions hold, 100 (S13) | assertions hold, 100 (S16) |
| Link drop with flits queued | every waiting flit discarded (interface, Link failure) | **not met**: two flits of an old packet leave after a two-cycle drop (`make bench-dip`) | met (bench `dip` in the `link_fail` entry, S13) | met (bench `dip`, S16) |
| Completion of cut packets | bounds of the specification, input unit | within: `holdoff` 64 and 66 cycles, `both_cut` 126 and 128, `full_cut` 65 (S12), `both_full` 35, 65 and 63 (S14) | the same figures (S13, `both_full` in S15) | the same figures (S16) |
| Register write | acts in the cycle that the interface gives | `ENABLE`, `CREDIT_LIMIT`, `CTRL` in that cycle (bench `write_effect`, S12) | in that cycle (S13) | in that cycle (S16) |
| Size | about 48,000 instances, 12 SRAMs | 54,953 cells synthesized (about 55,000 is the floor at `OQ_DEPTH` 4, `runs/synthesis.rst`); 68,801 placed, all but fill (R10, `make instances`) | 69,425 placed, all but fill (S13 own checks) | 56,799 cells synthesized from the patched copy; 69,528 placed, all but fill (S16 own checks) |
| Off-list instances | 0 in the final netlist and after every ECO | 0 (S10 own checks) | 0 (S13 own checks) | 0 (S16 own checks) |
| SLVT share | at most 32% | 5.0%, 3,296 of 66,456 (S10 own checks) | 4.9%, 3,289 of 67,080 (S13 own checks) | 3.2%, 2,137 of 67,537 (S16 own checks) |
| Static IR drop | at most 2% per rail | VDD 0.60%, VSS 0.89% (S10, *estimate*) | VDD 0.60%, VSS 0.89% (S13, *estimate*) | VDD 1.15%, VSS 1.29% (S16, *estimate*) |
| Power | reported | 143.7 mW at TT in the workload run (S10, *estimate*) | 143.8 mW (S13, *estimate*) | 143.9 mW (S16, *estimate*) |
| Scan chains | 32, within 5%, none over 800 flops | 518 to 519 flops, all shifting (S10 own checks) | 518 to 527 flops, all shifting (S13 own checks) | 519 to 520 flops, all shifting (S16 own checks) |
| Outline | R10 and E3: frozen, 230.094 x 115.020 um; ft_node_compact: 2:1, at most 21,300 um2 | kept, 56.4% utilization after routing (S10) | kept, 56.7% (S13) | 206.280 x 103.140 um (21,276 um2, bound 21,300, 2:1), 71.9% utilization after routing (S16) |
| Signal layers | M1 to M7 | M2 to M7 used (S10) | M2 to M7 used (S13) | M2 to M7 used (S16) |
| Equivalence | final netlist equal to the RTL | equal to the released RTL (S10) | equal to the patched RTL, while R10's netlist is not (S13 own checks) | equal to the patched RTL (S16 own checks) |
| Coverage | 90% of lines and branches | 100% and 100% (S10) | 100% and 100% (S13) | 100% and 100% (S16) |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 (S10) | 28 of 30, 20 of 20 (S13) | 28 of 30, 20 of 20 (S16) |

E3 keeps R10's pins, pin order, outline, placement and clock tree, which its
sign-off checks: 624 cells were added, 118 resized, 2 moved (both listed in its
configuration) and none removed (S13).

## Open

RTL was frozen at commit `f188339`. The one change since, the completion rule
of the input unit, is case S5 of the design review. `signoff/pending` is
empty, and the design is flat, so no timing script across a hierarchy is
needed.

- S6 stays in R10 (release 1.0). The sources hold its fix, and the bench's
  `dip` run (in the `link_fail` entry) passes on them.
- With the fix at `OQ_DEPTH` 5 or 6 (allowed, not built), a new flit can wait
  behind stale entries with no credit, and `STALL_COUNT` can then read up to
  two below the interface's rule. This cannot occur at depth 4.
- No bench run places a flit behind stale entries through the whole node,
  which cannot happen at depth 4. The link model of `make model` covers it
  with 3 and 4 queue entries.
- The timing models read the AXI4-Lite inputs without the reconvergence
  credit that sign-off gives (20 to 33 ps low, the safe side) but
  `s_axi_wready` with it. The cause was not found.
- R10's link inputs carry 2,199 hold buffers, which the minimum input delay
  of 0 requires. Clocking the port input registers earlier cut 1,000 of them
  but put port registers 47 ps off the mean, and was not taken.
- The parent output queue entries are still the latest clock sinks. Moving
  the parent output side in placement was not tried.
- The AXI4-Lite valid and ready outputs are undefined for the first three
  edges of their clock after power-up (interface, Resets).
- Two mutants survive, both argued equivalent in the verification document.
- The locked `macro_mw` of 4.0 is added to each macro's own Liberty power,
  while the requirements take 4 mW per macro. The grid passes either way.
- D3's link inputs carry 2,674 hold buffers, 430 more than E3's, for the
  same reason as R10's.
- The derivative's pins moved (0.144 um pitch, other spans), so leaf tiles
  and parent links are drawn to its own pin list (integration notes, Compact
  derivative). A top-level route to them was not tried.
- In release run V4 the lock check of the derivative's sign-off had nothing
  to judge, because the clone lay where the locked limits could not be found
  from it; `signoff lock` in that clone then passed, and the other two
  targets ran the lock check and passed it.

## Releases

A release is a commit whose release run passed from a clean clone into an
empty build folder with nothing in `signoff/pending`. The run is `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`, followed for E3 by `make eco-signoff` with
the same options, and from 1.2 on by `make compact-signoff`. V1 and V2, the
first tries for 1.1, were no releases (`runs/README.rst`). Release 1.2 adds
the derivative with its layout scripts and settings, the bench run
`both_full` and the link model of ECO S6. It changes no RTL or constraint, and
R10 and E3 rebuilt in V4 with the same final DEFs. The commits after `a57aa32`
change documents only.

| Release | Commit | Layouts | Release run | Verdict |
|---|---|---|---|---|
| 1.0 | `c5b20af` | R10 | S11 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| 1.1 | `8c84525` | R10, E3 | V3 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 1.2 | `a57aa32` | R10, E3, D3 (`ft_node_compact`) | V4 | `SIGNOFF PASS ft_node_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults` |

## Use

`.ci/run` calls `make ci THREADS=8`: the sign-off checks of the lock, design,
testbench, coverage and mutants, the four-state reset simulation, lint,
synthesis with the off-list and SLVT counts, the flow through detailed
placement with its scan, equivalence, early sign-off, floorplan and scan
checks, the derivative's flow through detailed placement with its early
sign-off and layout check, and the failing-input checks of the project's
scripts. Layouts are
built with `THREADS=8`, because the thread count is part of each layout
stage's stamp and another count rebuilds from the floorplan.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make gds` | synthesized netlist, placed design, routed design through the ECO stage and its GDS (R10) |
| `make bench`, `make xcheck`, `make scan-sim` | the 12 testbench entries, the four-state simulation from reset, scan shift through every chain |
| `make model` | Murphi models of the link protocol (with the output queue's stale flags) and the allocator pipeline (not in CI) |
| `make clock-report`, `make hold-buffers`, `make instances` | clock insertion and skew, hold buffers and instances by class |
| `make handoff`, `make handoff-check` | ft_node's hand-off views in `build/handoff`, and their read-back |
| `make power-groups` | the power of the workload run by group, after a sign-off run |
| `make signoff` | ft_node from a clean checkout to GDS, its own checks and the whole sign-off |
| `make compact-place`, `make compact-gds`, `make compact-STAGE` | the derivative's layout in `build/compact/layout`, by the same stage targets with `flow/settings_compact.tcl` over `flow/settings.tcl` |
| `make compact-early`, `make compact-check-layout` | its early sign-off and layout check on the placed design (in CI) |
| `make compact-handoff`, `make compact-handoff-check` | its hand-off views in `build/compact/handoff`, and their read-back |
| `make compact-signoff` | the derivative from synthesis to GDS, its own checks, the whole sign-off of `signoff/ft_node_compact.toml` and the read-back |

The project needs the installed `signoff` command, whose SIGNOFF PASS alone
signs a layout off. `build/` holds every result and is never committed.
