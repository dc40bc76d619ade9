# ft_node: fat-tree switch node

`ft_node` is a six-port, two-channel wormhole router for the die fabric of a
multi-die accelerator. Four child ports and two parent ports each carry a
128-bit valid/credit flit link in both directions, with a request and a
response channel. Input buffers hold 64 flits per channel in two
`fakeregfile_128x64` SRAM macros per port, output queues are flops, and an
AXI4-Lite port at half the core clock holds the level, prefix, credit limits
and counters. The block is implemented flat on ASAP7 at 1.0 GHz with full scan.

Revision 2 of the RTL holds the change of ECO S6 (a link drop discards every
flit waiting in an output queue) and 133 integrated clock gates: one on each
SRAM macro, open only in a cycle with a read or a write, and one on each bank
that loads on an enable (output queue entries, staging entries, `err` marks,
crossbar input registers, flit and stall counters, the AXI4-Lite domain).

Release 2.1 gives both layouts 561 spare cells, so that a node in a chip's
masks can be changed in metal only, and makes the first such change, ECO M1
(`eco/README.rst`): the AXI4-Lite handshake outputs `s_axi_awready`,
`s_axi_wready`, `s_axi_bvalid`, `s_axi_arready` and `s_axi_rvalid` are low
whenever `s_axi_aresetn` is low, from the first instant of power-up. The base
layouts were made again from revision 2's RTL with the spares: R13 for
`ft_node` on its frozen outline, pins and pin order, and D5 for the compact
derivative `ft_node_compact` on its die of 206.280 x 103.140 um. M1 joins five
spare AND gates on each routed database, as E4 on R13 and D6 on D5, and moves,
adds and resizes no cell. From release 2.1 on, chip integration takes E4 and
D6 and their views (`doc/integration.rst`). The record of the revision is
`runs/revision21.rst`; main's RTL and testbench stay those of revision 2, and
M1's RTL, interface and testbench changes are patches in `eco/`.

![routed layout E4 of ft_node: the spare cells in black, the five gates of M1 in magenta](runs/ft_node_m1_layout.png)

![routed layout D6 of ft_node_compact, marked the same way, with the M8 and M9 supply mesh](runs/ft_node_compact_m1_layout.png)

Layouts R12 and D4 (release 2.0) stay available from commit `702ccb0`, and
R10, E3 and D3 from release 1.2 (commit `a57aa32`): check out the commit and
run its release commands, each with `THREADS=8 SIGNOFF_FLAGS=--release`, which
rebuild them with the final DEFs of the releases table.

The specification is in `doc/`: *Interface of the fat-tree switch node*
(`doc/interface.rst`), *Fat-tree switch node specification*
(`doc/specification.rst`) and *Integration of the fat-tree switch node*
(`doc/integration.rst`, views, clocking, bring-up and power for the chip), with
the floorplan, flow, verification, model checking and design review. The runs
are in `runs/README.rst`. The tools that run each step, and their versions,
are listed in `tools/README.rst`.

## Targets

The figures of E4 and D6, the layouts of release 2.1, come from the runs
named in each cell (`runs/revision21.rst`, `runs/README.rst`): K6, E4's whole
sign-off run before its figures were recorded, the recording runs S21 and S22,
the own checks of `make m1-signoff` and `make compact-m1-signoff`, and the
drop of the run `busy` on their base layouts (I1, I2). Release run V8 at
commit `96250c7` rebuilt R13, D5, E4 and D6 from a clean clone with the same
final DEFs, and its record check passed all 25 figures of each level. The
recorded figures are in `runs/signoff.csv`. An *estimate* rests on the SRAM's
typical-only timing view (paths through a macro, timed with a 10% derate) or
on the SRAM power of the limits. R12's and D4's figures, against which the
revision is compared, are in the revision's record.

| Target | Required | E4, `ft_node` | D6, `ft_node_compact` |
|---|---|---|---|
| Setup | 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), func and shift | func +9.7 ps on M1's path from `s_axi_aresetn` to `s_axi_rvalid`, +20.9 ps between registers (S19 on R13); shift +1,847 ps on M1's path (K6, *estimate* on macro paths) | func +13.2 ps on M1's path, +49.1 ps between registers (S20 on D5); shift +1,849 ps (S22; *estimate* on macro paths) |
| Hold, func and shift | SS and FF | SS +31.5 ps, FF +5.0 ps (K6); M1's path +51.1 and +19.1 ps | SS +33.8 ps, FF +7.4 ps (S22); M1's path +54.2 and +19.7 ps |
| Port budgets | child 400 ps, parent 550 ps, AXI4-Lite 900 ps | met; port registers within 8.5 ps of the mean clock arrival, limit 50 ps (K6) | met (S22) |
| Clock tree | reported | skew 20.7 ps (K6); 133 clock gates; the tree of R13, kept by M1 (frozen `clock_tree`) | the tree of D5, kept by M1 |
| Throughput | one flit a cycle on every link direction | `link_load_pct` 100 (bench `workload`, K6) | 100 (S22) |
| Head latency | at most 8 cycles, pin to pin | 5 cycles (K6) | 5 cycles (S22) |
| Up-port choice and credit decrement | one cycle | allocator assertions hold, `up_two_channel_load_pct` 100 (bench `upport`, K6) | assertions hold, 100 (S22) |
| Link drop with flits queued | every waiting flit discarded (interface, Link failure) | met (bench `dip` in the `link_fail` entry, K6) | met (S22) |
| Completion of cut packets | bounds of the specification, input unit | within: `holdoff` 64 and 66 cycles, `both_cut` 126 and 128, `full_cut` 65, `both_full` 35, 65 and 63 (K6) | the same figures (S22) |
| Register write | acts in the cycle that the interface gives | `ENABLE`, `CREDIT_LIMIT`, `CTRL` in that cycle (bench `write_effect`, K6) | in that cycle (S22) |
| AXI4-Lite reset (ECO M1) | no port accepts a transfer while the logic behind it is in reset; RVALID and BVALID low in reset | the five handshake outputs low a quarter cycle after `s_axi_aresetn` falls and from 1 ps after power-up (`make eco-bench eco-xcheck`, and the sign-off's runs of the patched testbench on the netlist, K6); the patched testbench fails on main's RTL (`make check-eco-bench`) | the same RTL (S22) |
| Size | about 48,000 instances, 12 SRAMs | 44,644 cells synthesized from revision 2's RTL; 58,139 placed, all but fill and spares, and 561 spare cells (`make instances` on R13, M1 adds none) | 44,644 synthesized; 56,689 placed and 561 spares (D5) |
| Off-list instances | 0 in the final netlist and after every ECO | 0 (K6 own checks) | 0 (`m1-count` on D6) |
| SLVT share | at most 32% | 2.9%, 1,648 of 56,355 (K6 own checks) | 5.7%, 3,134 of 55,259 (`m1-count` on D6) |
| Static IR drop | at most 2% per rail | workload VDD and VSS at most 0.44% (K6, *estimate*); run `busy` on R13 VDD 0.73%, VSS 0.77% (I1, *estimate*) | run `busy` on D5 VDD 0.86%, VSS 0.99% (I2, *estimate*) |
| Power | workload run at most 90 mW, SRAMs' own view at most 6.5 mW, the rest at most 25 mW | 69.7, 1.5 and 20.2 mW at TT (K6, own check `m1-power-check`, *estimate*); 121.3 mW in the run `busy` (I1, on R13) | 69.5, 1.5 and 19.9 mW (S22, *estimate*); 121.0 mW in `busy` (I2, on D5) |
| Scan chains | 32, within 5%, none over 800 flops | 519 to 520 flops, all shifting (K6 own checks); the spare flops are in none | 519 to 520 flops (`m1-check` on D6) |
| Outline and pins | `ft_node`: frozen, 230.094 x 115.020 um, with E3's pins and pin order; `ft_node_compact`: 2:1, at most 21,300 um2 | kept, pin table equal to E3's (own check `m1-pins`), 53.5% utilization after routing (K6) | 206.280 x 103.140 um (21,276 um2), 67.2% utilization after routing (S22) |
| Metal-only change | M1 on spares, base layers kept | frozen `ports`, `pins`, `pin_order`, `outline`, `placement`, `base_layers` and `clock_tree` kept; 0 cells added, moved or resized; 13 nets rerouted (K6) | frozen keys kept; 0 cells added, moved or resized; 13 nets rerouted (V8) |
| Signal layers | M1 to M7 | M2 to M7 used (K6) | M2 to M7 used (S22) |
| Equivalence | final netlist equal to the RTL | equal to the patched RTL (K6, own check `m1-equiv`); the base netlist is not (`check-m1-equiv`) | the same own checks on D6 |
| Clock gates | every gate passes the clock in shift, SRAM clock only in access cycles | `make gating-check` passes on revision 2's RTL (CI) | the same RTL |
| Coverage | 90% of lines and branches | 100% and 100% (K6) | 100% and 100% |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 (K6) | the same RTL |

## Open

`signoff/pending` is empty, and the design is flat, so no timing script
across a hierarchy is needed.

- Hold at FF is +5.0 ps in R13 and E4 and +7.4 ps in D5 and D6, against +8.7
  and +7.9 ps in R12 and D4. The worst hold path of R13 is the core reset's
  input (`rst_n` to its synchroniser), a port path with a minimum input delay
  of 0.
- M1's path from `s_axi_aresetn` to the handshake outputs is the worst setup
  path of E4 (+9.7 ps at SS) and D6 (+13.2 ps). Sign-off gives port paths no
  reconvergence credit, so the OCV of the clock's latency takes about 44 ps
  of its 200 ps. A later change on this path has little room.
- The read-back of the hand-off views leaves out M1's five arcs. The timing
  model reads them 39 ps better than the netlist at SS (+48.8 against +9.7
  ps on E4), because a model has no register clock arrival to count the port
  budgets from. The chip must time them as the integration notes say.
- M1 holds the five outputs low only while the pin is low. After a reset
  shorter than three AXI4-Lite edges, or with the master's valid pins high
  into the reset, the slave can still show a stale response or take a write,
  so the patched interface document makes both rules of the master (ECO M1's
  reference, and the design review, M4 and M5).
- The spare flops have their clock tied low, so the router's and the
  read-back's constraint checks let 43 unclocked register pins through by
  name. Sign-off's constrained check passed with them.
- The SRAM clock gate held open is a mutant that the testbench cannot see
  (one of the two survivors of the sign-off runs), and so are the crossbar
  input and `err` mark gates held open. `make gating-check` fails on each,
  but its bank conditions are built from the same signals as the gates'
  enables, so a fault in that shared logic passes it. Its shift run has quiet
  links only, and scan shift through the chains is simulated on the netlist
  alone.
- Against release 1.2's RTL with the change of ECO S6, revision 2's gated
  banks are proved register by register, with the clock gates read as
  enables and the SRAM macros as their simulation model. The crossbar input
  registers, which revision 2 loads only in a cycle with a request, got no
  answer at the outputs within 40 minutes, so `make rtl-equiv-rev2` fails
  (verification, Revision 2 against release 1.2). Each netlist is proved
  equal to revision 2's RTL, or for E4 and D6 to the patched RTL.
- With the change of ECO S6 at `OQ_DEPTH` 5 or 6 (allowed, not built), a new
  flit can wait behind stale entries with no credit, and `STALL_COUNT` can
  then read up to two below the interface's rule. This cannot occur at depth
  4. No bench run places a flit behind stale entries through the whole node;
  the link model of `make model` covers it with 3 and 4 queue entries.
- The read-back of the hand-off views times mode shift with the router's
  timer, because OpenSTA passes no clock edge through a clock gate whose test
  enable is held high, and that timer gives port paths no reconvergence
  credit. So in mode shift the whole netlist's figure is only bounded by
  sign-off's from one side, and only the worst path between cells is
  compared within the 10 ps tolerance.
- The timing models read the AXI4-Lite inputs without the reconvergence
  credit that sign-off gives (38 ps low at SS, 21 ps at FF in release 2.0,
  the safe side). The cause was not found.
- The link inputs carry the hold buffers that the minimum input delay of 0
  requires (2,795 hold buffers in R13).
- R13 and D5, the base layouts without M1, keep the handshake outputs of
  revision 2, undefined for the first three AXI4-Lite edges after power-up.
  E4 and D6 hold them low from the first instant. At power-up both resets
  must still be held low together for 8 core cycles, so that the counter
  clears, decoded from the AXI4-Lite request flops, are known (design review,
  G2).
- The locked `macro_mw` of 4.0 is added to each macro's own Liberty power,
  while the requirements take 4 mW per macro. The grid passes either way, on
  the workload run and on the run `busy`.
- The derivative's pins differ from `ft_node`'s, so leaf tiles and parent
  links are drawn to its own pin list (integration notes, Compact
  derivative). A top-level route to them was not tried.
- The requirements say that `make signoff` rebuilds every level. Here `make
  signoff` builds `ft_node`, `make compact-signoff` the derivative and `make
  m1-signoff` and `make compact-m1-signoff` the ECO layouts, and a release runs
  all four in turn.

## Releases

A release is a commit whose release run passed from a clean clone into an
empty build folder with nothing in `signoff/pending`. From 2.1 on the run is
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` followed by `make
compact-signoff`, `make m1-signoff` and `make compact-m1-signoff` with the same
options, one at a time, in a clone beside the project's own checkout, so that
the locked limits are found (2.0 ran the first two). V1 and V2, the first tries for
1.1, and V5 and V6, the first tries for 2.0, were no releases
(`runs/README.rst`).

| Release | Commit | Layouts | Release run | Verdict |
|---|---|---|---|---|
| 1.0 | `c5b20af` | R10 | S11 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| 1.1 | `8c84525` | R10, E3 | V3 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 1.2 | `a57aa32` | R10, E3, D3 (`ft_node_compact`) | V4 | `SIGNOFF PASS ft_node_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 2.0, not claimed | `59a1ca3` | R12 (final DEF `76bf85e7`), D4 (`52133687`) | V6 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 7 of 7; `SIGNOFF PASS ft_node_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 6 passed, 1 failed (`compact-handoff-check`) |
| 2.0 | `702ccb0` | R12 (final DEF `76bf85e7`), D4 (`52133687`) | V7 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 7 of 7; `SIGNOFF PASS ft_node_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 7 of 7; lock passed in both |
| 2.1 | `96250c7` | R13 (final DEF `051e96f3`), D5 (`35b7fc3b`), E4 (`4003bd49`), D6 (`cd62dd84`) | V8 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, `SIGNOFF PASS ft_node_compact: 29 passed; ...`, own checks 8 of 8 each; `SIGNOFF PASS ft_node_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults`, own checks 10 of 10; `SIGNOFF PASS ft_node_compact_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults`, own checks 10 of 10; lock passed in all four |

## Use

`.ci/run` calls `make ci THREADS=8`: the sign-off checks of the lock, design,
testbench, coverage and mutants, the four-state reset simulation, the clock
gate checks, lint, synthesis with the off-list and SLVT counts, the flow
through detailed placement with its scan, equivalence, early sign-off,
floorplan and scan checks, the derivative's flow through detailed placement
with its early sign-off and layout check, and the failing-input checks of the
project's scripts. Layouts are built with `THREADS=8`, because the thread
count is part of each layout stage's stamp and another count rebuilds from the
floorplan.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make gds` | synthesized netlist, placed design, routed design through the ECO stage and its GDS |
| `make bench`, `make xcheck`, `make scan-sim` | the 12 testbench entries, the four-state simulation from reset, scan shift through every chain |
| `make gating-check` | the testbench entries with assertions bound to every clock gate, SRAM wrapper and gated bank, a shift run, and seven bad copies that must fail them |
| `make model` | Murphi models of the link protocol (with the output queue's stale flags) and the allocator pipeline (not in CI) |
| `make clock-report`, `make hold-buffers`, `make instances` | clock insertion and skew, hold buffers and instances by class |
| `make handoff`, `make handoff-check`, `make check-pins` | `ft_node`'s hand-off views in `build/handoff`, their read-back, and the pin table and outline against E3's |
| `make power-check`, `make power-groups` | the power of the workload run by group after a sign-off run, against the bounds of revision 2 |
| `make power-busy` | power of the run `busy`, with every input buffer in use, on the final netlist (after a sign-off run) |
| `make signoff` | `ft_node` from a clean checkout to GDS, its own checks and the whole sign-off |
| `make compact-place`, `make compact-gds`, `make compact-STAGE` | the derivative's layout in `build/compact/layout`, by the same stage targets with `flow/settings_compact.tcl` over `flow/settings.tcl` |
| `make compact-early`, `make compact-check-layout` | its early sign-off and layout check on the placed design (in CI) |
| `make compact-handoff`, `make compact-handoff-check` | its hand-off views in `build/compact/handoff`, and their read-back |
| `make compact-signoff` | the derivative from synthesis to GDS, its own checks, the whole sign-off of `signoff/ft_node_compact.toml` and the read-back |
| `make spare-cells`, `make check-spares` | the spare cell stage, and the check of the final DEF's spares against its list, with a bad copy that must fail it (`check-spares-placed` on the placed DEF, in CI) |
| `make eco-src`, `make eco-bench`, `make eco-xcheck`, `make check-eco-bench` | the copy with M1's patches in `build/eco_m1/src`, its testbench and four-state run, and the patched testbench on main's RTL, which must fail |
| `make m1-layout`, `make m1-gds`, `make m1-image` | layout E4: M1 on R13's final database |
| `make m1-signoff` | E4's own checks, the whole sign-off of `signoff/ft_node_m1.toml`, the read-back of its views and the power bounds |
| `make compact-m1-layout`, `make compact-m1-signoff` | the same for D6 on D5, with `signoff/ft_node_compact_m1.toml` |
| `make rtl-equiv-rev2`, `make check-rtl-equiv-rev2` | revision 2's RTL against release 1.2's with ECO S6, the clock gates read as enables (fails: the crossbar input registers get no answer), and a copy with one gate inverted, which must differ |
| `make ir-busy`, `make compact-ir-busy` | the sign-off's power and static drop checks alone on the run `busy`, by the configurations `signoff/ft_node_busy.toml` and `signoff/ft_node_compact_busy.toml` |

The project needs the installed `signoff` command, whose SIGNOFF PASS alone
signs a layout off. `build/` holds every result and is never committed.
