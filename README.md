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

The design is **not signed off**. RTL freeze is declared at commit fd529c5
(the last change to `rtl/`), with the outline fixed at a die of
270.432 x 194.400 um and a core of 266.112 x 190.080 um (1.400:1, 55.7%),
derived in the specification from the frozen netlist's area. RTL,
testbench, protocol models, constraints and the flow through global
placement run in CI. The clock tree and global route of the frozen RTL have
run (run 007); the detailed route has not yet written a database, so there
is no routed design, GDS or whole sign-off run yet (run 008).

Bench, coverage and CI figures come from commit 1eba49c (clean-clone CI,
33 minutes beside the router). Placement figures come from run 005, the
clock tree and global route from run 007.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 0.998, open | testbench run `workload` |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 10 | testbench run `zero_load` |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage, lines and branches | 90% each | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 85% and 70% | pass | `signoff --only mutants` |
| Setup at SS with 5% OCV, placed | about -47 ps or better | -8.1 ps, TNS -33 ps (ideal clocks) | run 005 |
| Setup at SS, after the tree | no negative slack | +7.1 ps | run 007 |
| Setup at SS, global route | no negative slack | -36.4 ps, TNS -61 ps | run 007 |
| Hold at FF, global route | no negative slack | -27.7 ps, TNS -2.78 ns | run 007 |
| Starting utilization | 56% | 55.7% at the floorplan | `make floorplan` |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 14.1% after the tree | run 007 |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 8.2% | `make floorplan` |
| Static IR drop | at most 3% per rail | not run | |
| Signal layers | M2 to M7 | global route on M2 to M7, 0 overflow | run 007 |
| Detailed route | no violation | 58 markers after 12 iterations, no database kept yet | run 008 |
| Cells | about 50,000 planned (limit file: 100,000) | 99,691 at synthesis | run 007 |

Open items:
- No routed database yet: the router's first stubborn-tile iteration grows
  past 40 GB and is killed (runs 006 and 008), and the second try of run
  008 lost its result to a missing filler flavour. The router now stops
  after 12 iterations and keeps its database before filling.
- Hold: 13,350 hold buffers at global route, 11,977 of them on scan inputs,
  because the chains are stitched before the tree across gated branches
  (run 007). The ingress flops still spread from 317 to 443 ps.
- The ECO round (`make eco`) is written but has not run; the final stage
  takes the routed database until it has.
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
- CI takes 26 to 33 minutes on a clean clone, against an aim of 20.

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
| `make cts global_route route final gds views` | The later stages, each restarting from the stage whose inputs changed |
| `make eco`, then `make final FINAL_FROM=5_3_eco` | The ECO round on the routed database, and the final stage from its result |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` and the project's own scripts |
| `make model` | The protocol models (outside CI, about three minutes) |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
