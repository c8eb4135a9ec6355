# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placed layout](doc/layout.png)

The picture shows the placed design of run 005: the two mirrored macro clusters, one for each egress port, with the
ingress units in the centre column.

## Status

The design is **not signed off**, and RTL freeze has not been declared. RTL,
testbench, protocol models, constraints and the flow through global
placement are in place and run in CI. The stages after placement (clock
tree, global and detailed route, ECO, final database, GDS, hand-off views
and `make signoff`) are written; the clock tree and global route have run
(run 004), but the first detailed route stopped before writing a database
(run 006), so there is no routed design, GDS or whole sign-off run yet.

Placement, bench and CI figures come from commit 4c292c4 (the RTL of
fd529c5, placement in `runs/005_placement_after_crosspoint_split.rst`). The
clock tree and global route figures are of the previous RTL (commit 2fd35ae)
with the stage scripts of bbe4704.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 0.998, open | testbench run `workload` |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 10 | testbench run `zero_load` |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage, lines and branches | 90% each | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 85% and 70% | pass | `signoff --only mutants` |
| Setup at SS with 5% OCV, placed | about -47 ps or better | -8.1 ps, TNS -33 ps (ideal clocks) | run 005 |
| Setup at SS, global route | no negative slack | -128 ps, TNS -80.8 ns (previous RTL) | run 004 |
| Hold at FF | no negative slack | -55.1 ps at global route (previous RTL) | run 004 |
| Starting utilization | 56% | 57% placed | run 005 |
| Outline, about 1.4:1 | rectangle | core about 264 x 188 um (1.41:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 12.7% (placed) | run 005 |
| M7 and M6 strap share | at most 20% and 15% | 19.7% and 8.3% | `make floorplan` |
| Static IR drop | at most 3% per rail | not run | |
| Signal layers | M2 to M7 | global route on M2 to M7, 0 overflow; detailed route not finished | runs 004, 006 |
| Cells | about 50,000 planned | 99,699 at synthesis | run 005 |

Open items:
- No routed database: the detailed route of run 006 grew past 40 GB in its
  stubborn-tile iterations with 60 markers left, and ended without a result.
  The routing, GDS, views and sign-off run of `make signoff` have not run.
- Timing after the tree: with routed clock wires the flop arrivals spread
  from 320 to 454 ps, because the subtrees behind the ingress slot gates
  span much of the die (run 004). About 10,500 hold buffers were needed
  after the tree.
- The throughput miss, listed in `signoff/pending` with its cause. The input
  arbiter offers one cell per priority, so a cell for a blocked output holds
  back that priority's cells for the other output.
- Mutants 8 (macro clock inverted), 14 (a reserve compare that no reachable
  state reaches) and 104 (a scheduler flag that no reader uses while it is
  invalid) survive; each was argued not to change any port, and only static
  timing can see 8. Mutant 29 in the crosspoint's empty-class count survives
  as well. The bars are met.
- The testbench's running credit check leaves terminators out and takes
  cells as leaving their slot as early as possible, so an early credit is
  caught only at settled points or by the directed checks.
- CI takes about 28 minutes on a clean clone, against an aim of 20.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, one module per file |
| `views/` | Behavioural model of the `fakeram7_64x256` macro |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the crosspoint pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: reduced-stack platform, synthesis, floorplan, power grid, placement, clock tree, routing, ECO, GDS and hand-off views |
| `scripts/` | The project's own checks and the CI driver |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `runs/` | Run table and run records |

## Use

The project needs `signoff` (the sign-off command installed on the machine),
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and ASAP7 with
OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` from Debian for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan and scan check with its bad-input test, the four-state reset simulation, and `signoff run --early` on the placed design |
| `make place` | Synthesis, floorplan and placement into `build/xpb_slice/` |
| `make cts global_route route eco final gds views` | The later stages, each restarting from the stage whose inputs changed |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` and the project's own scripts |
| `make model` | The protocol models (outside CI, about three minutes) |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
