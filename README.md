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

The figures of R12 and D4 come from run V6 at commit `59a1ca3` (`make
signoff` and `make compact-signoff`, both `--release`, from a clean clone),
whose final DEFs are those of the layout runs, and from the runs named in each
cell (`runs/revision2.rst`, `runs/README.rst`). Release run V7 at commit
`702ccb0` rebuilt the same final DEFs, and its record check passed all 25
figures of each level again. The recorded figures are in
`runs/signoff.csv`. An *estimate* rests on the SRAM's typical-only timing view
(paths through a macro, timed with a 10% derate) or on the SRAM power of the
limits. E3's and D3's figures, against which the revision is compared, are in
the revision's record.

| Target | Required | R12, `ft_node` | D4, `ft_node_compact` |
|---|---|---|---|
| Setup | 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), func and shift | func +41.6 ps, shift +5,563 ps (V6, *estimate* on macro paths) | func +25.8 ps, shift +5,535 ps (S18, V6; *estimate* on macro paths) |
| Hold, func and shift | SS and FF | SS +36.2 ps, FF +8.7 ps (V6) | SS +26.8 ps, FF +7.9 ps (S18, V6) |
| Port budgets | child 400 ps, parent 550 ps, AXI4-Lite 900 ps | met; port registers within 9.0 ps of the mean clock arrival, limit 50 ps (V6) | met; within 11.2 ps (V6) |
| Clock tree | reported | skew 24.6 ps, insertion 256 ps at SS, 156 ps at FF; 133 clock gates, 80.6% of the flops behind one (V6) | skew 22.3 ps, insertion 237 ps at SS, 149 ps at FF (V6) |
| Throughput | one flit a cycle on every link direction | `link_load_pct` 100 (bench `workload`, V6) | 100 (S18, V6) |
| Head latency | at most 8 cycles, pin to pin | 5 cycles (V6) | 5 cycles (S18, V6) |
| Up-port choice and credit decrement | one cycle | allocator assertions hold, `up_two_channel_load_pct` 100 (bench `upport`, V6) | assertions hold, 100 (S18, V6) |
| Link drop with flits queued | every waiting flit discarded (interface, Link failure) | met (bench `dip` in the `link_fail` entry, V6) | met (S18, V6) |
| Completion of cut packets | bounds of the specification, input unit | within: `holdoff` 64 and 66 cycles, `both_cut` 126 and 128, `full_cut` 65, `both_full` 35, 65 and 63 (V6) | the same figures (S18, V6) |
| Register write | acts in the cycle that the interface gives | `ENABLE`, `CREDIT_LIMIT`, `CTRL` in that cycle (bench `write_effect`, V6) | in that cycle (S18, V6) |
| Size | about 48,000 instances, 12 SRAMs | 44,644 cells synthesized; 58,955 placed, all but fill (V6 own checks) | 44,644 synthesized; 56,640 placed, all but fill (D4, `make compact-instances`) |
| Off-list instances | 0 in the final netlist and after every ECO | 0 (V6 own checks) | 0 (D4, `make compact-count`) |
| SLVT share | at most 32% | 3.6%, 2,035 of 56,610 (V6 own checks) | 5.5%, 3,031 of 54,649 (D4, `make compact-count`) |
| Static IR drop | at most 2% per rail | VDD 0.43%, VSS 0.41% (V6, *estimate*) | VDD 0.74%, VSS 0.70% (V6, *estimate*) |
| Power | workload run at most 90 mW, SRAMs' own view at most 6.5 mW, the rest at most 25 mW | 70.0, 1.5 and 20.4 mW at TT (V6, own check `power-check`, *estimate*); 121.7 mW with every input buffer in use (run `busy`, P3) | 69.4, 1.5 and 19.9 mW (S18, `make power-check`, *estimate*); 120.8 mW in `busy` (P4) |
| Scan chains | 32, within 5%, none over 800 flops | 519 to 520 flops, all shifting (V6 own checks) | 519 to 520 flops, all shifting (D4, `make compact-check compact-scan-sim`) |
| Outline and pins | `ft_node`: frozen, 230.094 x 115.020 um, with E3's pins and pin order; `ft_node_compact`: 2:1, at most 21,300 um2 | kept, pin table equal to E3's (own check `check-pins`), 53.6% utilization after routing (V6) | 206.280 x 103.140 um (21,276 um2), 66.9% utilization after routing (S18) |
| Signal layers | M1 to M7 | M2 to M7 used (V6) | M2 to M7 used (S18) |
| Equivalence | final netlist equal to the RTL | equal (V6) | equal (D4, `make compact-equiv`) |
| Clock gates | every gate passes the clock in shift, SRAM clock only in access cycles | `make gating-check` passes on the RTL, each bank also held to its load condition, and in a 50-cycle shift run, and fails on seven bad copies (run at `dd58da9`) | the same RTL |
| Coverage | 90% of lines and branches | 100% and 100% (V6) | 100% and 100% (V6) |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 (V6) | 28 of 30, 20 of 20 (V6) |

## Open

`signoff/pending` is empty, and the design is flat, so no timing script
across a hierarchy is needed.

- Hold at FF is +8.7 ps in R12 and +7.9 ps in D4, against +10.2 and +10.6 ps
  in E3 and D3. The worst hold path of R12 is a link input
  (`child2_in_flit[63]`); the gated banks moved the register mean 16 to 19 ps
  later.
- Four of D4's SRAMs are clocked 34.6 to 39.5 ps ahead of the register mean
  instead of 50 ps, within the tree stage's 20 ps tolerance, and their inputs
  take 89 hold buffers.
- The SRAM clock gate held open is a mutant that the testbench cannot see
  (one of the two survivors in V6), and so are the crossbar input and `err`
  mark gates held open. `make gating-check` fails on each, but its bank
  conditions are built from the same signals as the gates' enables, so a
  fault in that shared logic passes it. Its shift run has quiet links only,
  and scan shift through the chains is simulated on the netlist alone.
- The gated banks were not proved equivalent to release 1.2's RTL; each
  netlist is proved equal to revision 2's RTL.
- The static drop was signed off on the workload run only, where no SRAM is
  accessed; the run `busy` (121.7 mW) was not given a drop analysis.
- With the change of ECO S6 at `OQ_DEPTH` 5 or 6 (allowed, not built), a new
  flit can wait behind stale entries with no credit, and `STALL_COUNT` can
  then read up to two below the interface's rule. This cannot occur at depth
  4. No bench run places a flit behind stale entries through the whole node;
  the link model of `make model` covers it with 3 and 4 queue entries.
- The read-back of the hand-off views times mode shift with the router's
  timer, because OpenSTA passes no clock edge through a clock gate whose test
  enable is held high, and that timer gives port paths no reconvergence
  credit. So in mode shift the whole netlist's figure is only bounded by
  sign-off's from one side (D4 reads 27.9 ps low at SS), and only the worst
  path between cells is compared within the 10 ps tolerance.
- The timing models read the AXI4-Lite inputs without the reconvergence
  credit that sign-off gives (38 ps low at SS, 21 ps at FF, the safe side)
  but `s_axi_wready` with it. The cause was not found.
- The link inputs carry 2,440 hold buffers in R12 and 2,324 in D4, which the
  minimum input delay of 0 requires.
- The AXI4-Lite valid and ready outputs are undefined for the first three
  edges of their clock after power-up (interface, Resets). At power-up both
  resets must be held low together for 8 core cycles, so that the counter
  clears, decoded from the AXI4-Lite request flops, are known (design review,
  G2).
- The locked `macro_mw` of 4.0 is added to each macro's own Liberty power,
  while the requirements take 4 mW per macro. The grid passes either way.
- The derivative's pins differ from `ft_node`'s, so leaf tiles and parent
  links are drawn to its own pin list (integration notes, Compact
  derivative). A top-level route to them was not tried.
- The requirements say that `make signoff` rebuilds every level. Here `make
  signoff` builds `ft_node` and `make compact-signoff` the derivative, and a
  release runs both in turn.

## Releases

A release is a commit whose release run passed from a clean clone into an
empty build folder with nothing in `signoff/pending`. From 2.0 on the run is
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` followed by `make
compact-signoff` with the same options, in a clone beside the project's own
checkout, so that the locked limits are found. V1 and V2, the first tries for
1.1, and V5 and V6, the first tries for 2.0, were no releases
(`runs/README.rst`).

| Release | Commit | Layouts | Release run | Verdict |
|---|---|---|---|---|
| 1.0 | `c5b20af` | R10 | S11 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| 1.1 | `8c84525` | R10, E3 | V3 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 1.2 | `a57aa32` | R10, E3, D3 (`ft_node_compact`) | V4 | `SIGNOFF PASS ft_node_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS ft_node_s6: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 2.0, not claimed | `59a1ca3` | R12 (final DEF `76bf85e7`), D4 (`52133687`) | V6 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 7 of 7; `SIGNOFF PASS ft_node_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 6 passed, 1 failed (`compact-handoff-check`) |
| 2.0 | `702ccb0` | R12 (final DEF `76bf85e7`), D4 (`52133687`) | V7 | `SIGNOFF PASS ft_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 7 of 7; `SIGNOFF PASS ft_node_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, own checks 7 of 7; lock passed in both |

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
| `make ir-busy`, `make compact-ir-busy` | the sign-off's power and static drop checks alone on the run `busy`, by the configurations `signoff/ft_node_busy.toml` and `signoff/ft_node_compact_busy.toml` |

The project needs the installed `signoff` command, whose SIGNOFF PASS alone
signs a layout off. `build/` holds every result and is never committed.
