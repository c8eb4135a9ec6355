# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Routed layout](doc/layout.png)

The picture shows M4 (green), M5 (red), M6 (blue) and M7 (yellow) of the
routed design of run 009. The write and read buses cross the inner macro
column of each cluster on M6, since the macros block M1 to M4; the east
cluster's outer column is the grey block at the right.

## Status

The design is **not signed off**. RTL freeze is declared at commit fd529c5
(the last change to `rtl/`), with the outline fixed at a die of
270.432 x 194.400 um and a core of 266.112 x 190.080 um (1.400:1, 55.7%),
derived in the specification from the frozen netlist's area. The last whole
sign-off run is run 009 (commit 0095702); its figures are in the table
below. DRC, LVS, equivalence, crossings, gate-level simulation and power
passed, while setup, hold, slew, clock slew, static IR drop and 57 routing
markers missed, each listed in `signoff/pending`.

Since run 009 the flow has changed where its reports pointed, and run 010
rebuilds the slice with these changes from a clean checkout (`make route`,
then `make signoff`; see `runs/010_clean_checkout_signoff.rst`):
- the buffers that the tree builder left up to 96 um from their registers
  below ingress 2's clock gates now move onto them (clock pins over 60 ps at
  SS, placement estimate: 162 to 0);
- the scan chains are walked again after the tree, by nearest flop and
  finishing one clock leaf before the next (hold buffers at the tree stage:
  11,871 to 3,707; scan hops 83,888 to 79,565 um);
- an M6 VDD and VSS pair runs 0.6 um inside the north and south core edges,
  where M7 alone carried each column's current for 10 to 12 um;
- global-route repair keeps a 20% slew and 10 ps setup margin;
- the router stops after ten iterations, since its stubborn-tile iteration
  ran out of memory in runs 006, 008 and 010;
- the final stage's stamp no longer needs the routed database, which had
  stopped `make signoff` on a clean checkout at once.

At global route run 010 reads setup -7.7 ps and hold -21.1 ps on the routed
estimate (run 007: -36.4 and -27.7). CI runs the RTL checks and the flow
through global placement (clean-clone CI of a56a55f passed).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 0.998, open | testbench run `workload` |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 10 | testbench run `zero_load` |
| Testbench runs | all pass | pass (16 of 16 items) | run 009 |
| Coverage, lines and branches | 90% each | pass | run 009 |
| Mutants caught | 85% and 70% | pass | run 009 |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 009 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 009 |
| Setup at SS with 5% OCV, extracted | no negative slack | -45.4 ps on 2 endpoints, open | run 009 |
| Hold at FF, extracted | no negative slack | -43.1 ps on 946 endpoints, open | run 009 |
| Data slew | at most 0.32 ns | 129 pins over at SS, open | run 009 |
| Clock slew | at most 60 ps | 204.9 ps on 253 pins, open | run 009 |
| Static IR drop | at most 3% per rail | 3.66% VDD, 3.08% VSS, open | run 009 |
| Routing | no violation | 57 markers on M3 against supply shapes, open | run 009 |
| DRC (kit deck) and LVS | clean | pass | run 009 |
| Starting utilization | 56% | 55.7% at the floorplan | `make floorplan` |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 13.9% (16,645 of 119,706) | run 009, own script |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 8.2% | run 009, own script |
| Scan shift through every chain | all chains | 9 chains pass on the final netlist | run 009, own script |
| Cells | about 50,000 planned (limit file: 100,000) | 99,691 at synthesis, 119,706 after repair | run 009 |
| Power at TT, bench workload | | 59.7 mW | run 009 |

Open items (figures from run 009 until run 010's sign-off lands):
- Setup missed by 45.4 ps on two ingress slot gate enables, and hold by
  43.1 ps at FF on 946 endpoints, nearly all scan inputs below ingress 2's
  slot gates; run 010 carries the tree and scan changes above.
- Clock slew 204.9 ps on 253 clock pins below ingress 2's slot gates, and
  data slew over 0.32 ns on 129 pins at SS.
- Static IR drop 3.66% on VDD and 3.08% on VSS; run 010 carries the M6
  edge pairs.
- 57 routing markers on M3 between signal wires and supply shapes, left by
  the router after its last iteration.
- The ECO round (`make eco`) repairs on extracted parasitics, but its
  detailed route over the routed database does not converge (millions of
  markers in each of three trials, run 010's record), so the final stage
  takes the router's database and no repair runs after detailed routing.
- `make signoff` from a clean checkout has run to global route in one go;
  the detailed route was restarted once after the router ran out of memory
  (run 010).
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
- CI takes 26 to 36 minutes on a clean clone, against an aim of 20.
- The DRC check ran the kit's deck on the command's sample of 112 of the
  die's 560 windows, and LVS traced metal to cell pins with the macros as
  black boxes (ASAP7 has no LVS deck). Power and IR drop rest on the
  macros' typical-only models and are estimates.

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
| `make ci` | The test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan and scan check with its bad-input test, the four-state reset simulation, and `signoff run --early` on the placed design |
| `make place` | Synthesis, floorplan and placement into `build/xpb_slice/` |
| `make cts global_route route final gds views` | The later stages, each restarting from the stage whose inputs changed |
| `make eco`, then `make final FINAL_FROM=5_3_eco` | The ECO round on the routed database, and the final stage from its result (its detailed route does not converge yet, see run 010) |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` and the project's own scripts |
| `make model` | The protocol models (outside CI, about three minutes) |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
