# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placement by unit](doc/floorplan.png)

The picture shows the routed design of run 016 by unit: the eight macros
(dark grey) in two clusters, ingress units and input arbiters (orange),
crosspoint managers (blue), output schedulers (green), egress units
(purple), register file and bridge (red), and clock, repair and port
buffers (light grey). The M7 straps run north to south (yellow), with the
supply pins on M7 at the north and south edges; the ingress pins are on the
west edge, egress under each cluster on the south edge, the register port on
the north edge. `doc/layout.png` shows the upper routing layers.

## Status

The design is **not signed off**. Run 016 (`runs/016_clean_checkout_closure.rst`)
is one uninterrupted `make signoff` of a fresh clone of commit c62a967 with
an empty build folder and HOME; before its sign-off step the clone was
advanced to d20c614, which changes only `signoff/pending`. Its sign-off run
ends SIGNOFF OPEN (25 passed; open: routing, LVS, goals), with every miss in
`signoff/pending`: setup, hold at every corner, data and clock slew and the
static IR drop now pass, and every own script passes (`make signoff` exits
0). **Release 1.1** is run 016's layout (commit c62a967, pending list of
d20c614); the release bars (`signoff run signoff/xpb_slice.toml --release`)
on it end SIGNOFF FAIL with routing, LVS and goals failed (26 passed), since
an open item fails there. It supersedes release 1.0 (run 015,
`runs/015_release_1.0.rst`). RTL freeze is declared at
commit fd529c5 (the last change to `rtl/`), with the outline fixed at a die
of 270.432 x 194.400 um and a core of 266.112 x 190.080 um (1.400:1,
55.7%).

The figures below are run 016's; its flow files are those of this commit.
CI runs the RTL checks and the flow through placement (a clean-clone CI of
ad711d3, whose code is this commit's, passed 6 of 6 in 18.9 minutes beside
the release run).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 0.998, open | testbench run `workload`, run 016 |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 10 | testbench run `zero_load`, run 016 |
| Testbench runs | all pass | pass (16 of 16 items) | run 016 |
| Coverage, lines and branches | 90% each | 100% and 100% | run 016 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | run 016 |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 016 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 016 |
| Setup at SS with 5% OCV, extracted | no negative slack | +6.62 ps; +164.1 ps at TT, +229.9 ps at FF | run 016 |
| Hold, extracted | no negative slack | +3.00 ps at FF, +8.00 ps at TT, +9.81 ps at SS | run 016 |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.257 ns at SS | run 016 |
| Clock slew | at most 60 ps | 44.7 ps at TT; port skew 40.4 ps at SS (at most 47.05) | run 016 |
| Static IR drop | at most 3% per rail | VDD 2.56%, VSS 2.81% | run 016 |
| Routing | no violation | 40 markers on M3 beside the rail stacks (23 spacing, 16 shorts, 1 corner spacing), open | run 016 |
| Power at TT, bench workload | | 59.6 mW (macros 24.0 mW, estimate) | run 016 |
| DRC (kit deck) and LVS | clean | DRC pass; LVS 2 shorts, open | run 016 |
| Die area, frozen outline | 52,571 to 52,572 um2 | 52,572 um2 (270.432 x 194.400 um) | run 016 |
| Starting utilization | 56% | 55.7% at the floorplan, 59.8% after repair | run 016 |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 14.9% (16,810 of 112,456) | run 016, own script |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 9.2% (M5 39.5%) | run 016, own script |
| Scan shift through every chain | all chains | 9 chains pass on the final netlist | run 016, own script |
| Four-state reset simulation of the final netlist | no unknown output | pass | run 016, own script |
| Hand-off views against the layout | all agree | pass (970 ports) | run 016, own script |
| Timing models against flat timing | within 10 ps | pass; worst +9.7 ps (ingress flit setup at SS) | run 016, own script |
| Signal wires on M2 to M7, no M8, M9, V7, V8 | none outside | none outside; no shape on M8, M9, V7, V8 | run 016, own script |
| Cells | about 50,000 planned, about 100,000 measured | 99,691 at synthesis, 112,456 after repair | run 016 |

Open items:
- The router leaves 40 markers on M3 beside the rail via stacks (16
  shorts), and LVS finds 2 shorts from them (VDD and VSS each to three
  signal nets). 22 of the markers lie between and beside the west cluster's
  southern macros, among ingress 2's slot registers and their clock trees.
  The router's stubborn-tile iteration grows past 40 GB, so it stops after
  ten iterations.
- A repair that adds cells after detailed routing costs a second full
  detailed route (run 013), so the flow repairs the routed design by
  threshold swaps only.
- The throughput goal (0.998), listed in `signoff/pending` with its cause.
  A third design, a start preference for whole packets, reached 1.0 in the
  bench but was not timed or routed and was not landed (design review,
  third throughput design).
- Mutant 104 of the control draw survives; a formal check of the project
  proves it equivalent at the scheduler and its egress
  (`doc/verification.rst`). The sign-off mutant check of run 016 caught all
  30 mutants of its draw and 19 of 20 control mutants; mutant 8 (macro
  clock inverted) is now killed by the macro model's check of command
  timing. The reserve compare of an earlier draw is bounded to 98
  steps and not proved.
- The testbench's running credit check counts terminators and the exact
  cycle in which a cell leaves its slot, but falls back to a lower bound
  while a threshold write settles or where the unspecified round robin below
  priority 6 leaves more than 16 choices (exact in 53% to 99% of port cycles
  by run).
- The GDS stream's via count has no bad-input test of its own for stacks
  written back to back; it was checked against run 012's and run 014's DEF.
- The DRC check runs the kit's deck on the command's sample of the die's
  windows, and LVS traces metal to cell pins with the macros as black boxes
  (ASAP7 has no LVS deck). Power and IR drop rest on the macros'
  typical-only models and are estimates. The integration notes' figures
  come from run 016's database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, one module per file |
| `views/` | Behavioural model of the `fakeram7_64x256` macro |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the crosspoint pipeline |
| `tests/` | Formal checks of the surviving mutants (`formal.mk`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: reduced-stack platform, synthesis, floorplan, power grid, placement, clock tree, routing, threshold swaps for setup, hold and slew, ECO, GDS and hand-off views |
| `scripts/` | The project's own checks and the CI driver |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review, protocol models, verification of mutant survivors |
| `runs/` | Run table, run records and the sign-off record (`signoff.csv`) |

## Use

The project needs `signoff` (the sign-off command installed on the machine),
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and ASAP7 with
OpenROAD-flow-scripts in `$FLOW_HOME`, SymbiYosys for the formal checks, and
`rumur` from Debian for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan and scan check with its bad-input test, the four-state reset simulation, the RTL assertion runs, and `signoff run --early` on the placed design |
| `make place` | Synthesis, floorplan and placement into `build/xpb_slice/` |
| `make cts global_route route swap final gds views` | The later stages, each restarting from the stage whose inputs changed |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` and the project's own scripts (scan shift, four-state simulation of the final netlist, targets, views, timing models) |
| `make check_views_bad check_liberty_bad` | The bad-input tests of the two view checks |
| `make eco`, then `make final FINAL_FROM=5_3_eco` | The ECO round with new buffers on the routed database, outside `make signoff`: its detailed route stops on pins without an access point in a fresh session, and routes the whole design again even in the router's own session (runs 010 and 013) |
| `make model` | The protocol models (outside CI, about three minutes) |
| `make -f formal.mk formal formal_bad` | The formal checks of mutant survivors and their bad-input runs |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
