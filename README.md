# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placed layout](doc/layout.png)

The picture shows the placed design of the run named under it in the table
below: the two mirrored macro clusters, one for each egress port, with the
ingress units in the centre column.

## Status

The design is **not signed off**. RTL, testbench, protocol models,
constraints and the flow through global placement are in place, and CI runs
them. The clock tree, routing, GDS and a whole sign-off run are still open,
and the placed design misses setup. RTL freeze has not been declared.

Figures come from commit dcc3688, run by `make ci` on a clean clone (the
placement is the run in `runs/003_placement_after_write_mux.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 0.998, open | testbench run `workload` |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 10 | testbench run `zero_load` |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage, lines and branches | 90% each | pass | `signoff --only coverage` |
| Mutants caught | 85% and 70% | pass, 5 survivors | `signoff --only mutants` |
| Setup at SS with 5% OCV | no negative slack | -70 ps, TNS -37.9 ns (placed, ideal clocks) | `make place` |
| Hold at SS and FF | no negative slack | not run (no clock tree yet) | |
| Starting utilization | 56% | 55.9% | `make floorplan` |
| Outline, about 1.4:1 | rectangle | core 264.4 x 187.9 um (1.41:1), die 268.7 x 192.2 um | `make floorplan` |
| SLVT share of instances | at most 35% | 16.0% (placed) | `make place` |
| M7 and M6 strap share | at most 20% and 15% | 19.7% and 8.3% | `make floorplan` |
| Static IR drop | at most 3% per rail | not run | |
| Signal layers | M2 to M7 | global route on M2 to M7, 0 overflow; not routed | `make place` |
| Cells | about 50,000 planned | 97,644 at synthesis | `make synth` |

Open items: the throughput miss (listed in `signoff/pending` with its
cause), setup at placement, and everything from the clock tree on: routing,
GDS, the hand-off views and a whole sign-off run. The input arbiter still
offers one cell per priority, so a cell for a blocked output holds back that
priority's cells for the other output. The surviving mutants are listed in
`build/ci/function.log` of each CI run and still need better tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, one module per file |
| `views/` | Behavioural model of the `fakeram7_64x256` macro |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the crosspoint pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: reduced-stack platform, synthesis, floorplan, power grid, placement |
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
| `make model` | The protocol models (outside CI, about three minutes) |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
