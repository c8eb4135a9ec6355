# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placement by unit](doc/floorplan.png)

The picture shows the routed design of run 020 by unit: the eight macros
(dark grey) in two clusters, ingress units and input arbiters (orange),
crosspoint managers (blue), output schedulers (green), egress units
(purple), register file and bridge (red), and clock, repair and port
buffers (light grey). The M7 straps run north to south (yellow), with the
supply pins on M7 at the north and south edges; the ingress pins are on the
west edge, egress under each cluster on the south edge, the register port on
the north edge. `doc/layout.png` shows the upper routing layers.

## Status

The design is **not signed off**. Run 020 (`runs/020_clean_checkout_timing_models.rst`)
is one `make signoff` of a fresh clone of commit 638db2a with an empty build
folder and HOME, with nothing changed in the clone during the run. Its
sign-off run ends SIGNOFF FAIL (24 passed; open: routing, LVS; failed: DRC,
clocks). Every check of the layout passes except one short of a hold
buffer's net to VDD on M3, against a rail via stack that the flow keeps
because it is the only one of its short rail segment beside the northwest
macro; routing and LVS report that short under their pending rows. DRC and
clocks failed only because their pending rows, written from run 018, found
nothing to fail: run 020's layout has no DRC marker in the kit deck's
windows, and its clock slew reads 59.766 ps against the 60 ps limit. Run
020 was meant to repeat run 018's layout, but the synthesized netlist held
the checkout's folder in some wire names, so the layout differs in detail;
the synthesis now reads its sources by their path in the checkout. The
project's own scripts after the sign-off step all pass, the timing models
among them, now compared behind three driving cells.
**Release 1.3** is run 020's layout (commit 638db2a); the release bars
(`signoff run signoff/xpb_slice.toml --release`) on it end, as they came,
SIGNOFF FAIL with routing, DRC, LVS and clocks failed (25 passed, record 22
of 22): routing and LVS on the one short, DRC and clocks on their stale
pending rows. It supersedes release 1.2 (run 018).

RTL freeze was declared at commit fd529c5. The one change after it is the
start-order design of d594a3c (design review, third throughput design): the
workload run reached 0.998 flit per cycle at fd529c5, and the change gives
1.0000, with a zero-load latency of 9 cycles, in the frozen outline (die
270.432 x 194.400 um, core 266.112 x 190.080 um, 1.400:1, 56.2% at the
floorplan).

The figures below are run 020's on commit 638db2a. Later commits change the
documents, the pending list and the synthesis script's source paths (the
netlist's logic is unchanged, its wire names no longer hold the checkout's
folder; no closure run of this commit has been made). CI runs the RTL checks and
the flow through placement: a clean-clone CI of a78087e, whose code is
this commit's, passed 6 of 6 in 20.1 minutes alone (35b3348: 25.2 minutes
beside the release run and a detailed route), about the aim of 20 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 1.0000 (workload, seed 1) | testbench run `workload`, run 020 |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 9 | testbench run `zero_load`, run 020 |
| Testbench runs | all pass | pass (16 of 16 items) | run 020 |
| Coverage, lines and branches | 90% each | 100% and 100% | run 020 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | run 020 |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 020 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 020 |
| Setup at SS with 5% OCV, extracted | no negative slack | +9.40 ps; +167.7 ps at TT, +224.4 ps at FF | run 020 |
| Hold, extracted | no negative slack | +3.04 ps at FF, +7.52 ps at TT, +10.46 ps at SS | run 020 |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.261 ns at SS | run 020 |
| Clock slew | at most 60 ps | 59.766 ps at TT (0 of 24,185 pins over); port skew 23.4 ps at SS (at most 47.05) | run 020 |
| Static IR drop | at most 3% per rail | VDD 2.57% (18.0 mV), VSS 2.73% (19.1 mV) | run 020 |
| Routing | no violation | 1 short to VDD on M3, open | run 020 |
| Power at TT, bench workload | | 60.5 mW (macros 24.0 mW, estimate) | run 020 |
| DRC (kit deck) and LVS | clean | DRC 0; LVS 1 short (the routing short), open | run 020 |
| Die area, frozen outline | 52,571 to 52,572 um2 | 52,572 um2 (270.432 x 194.400 um) | run 020 |
| Starting utilization | 56% | 56.2% at the floorplan, 60.1% after repair | run 020 |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 14.5% (16,453 of 113,377) | run 020, own script |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 9.2% | run 020, own script |
| Scan shift through every chain | all chains | 9 chains pass on the final netlist | run 020, own script |
| Four-state reset simulation of the final netlist | no unknown output | pass | run 020, own script |
| Hand-off views against the layout | all agree | pass (970 ports) | run 020, own script |
| Timing models against flat timing | within 10 ps | pass: within 0.0 ps behind the constraints' `BUFx4_ASAP7_75t_R`, -6.5 to +5.2 ps behind `BUFx2` and `BUFx12f` | run 020, own script |
| Signal wires on M2 to M7, no M8, M9, V7, V8 | none outside | none outside (1,277,232 shapes on M2 to M7); no shape on M8, M9, V7, V8 | run 020, own script |
| Cells | about 50,000 planned, about 100,000 measured | 101,267 at synthesis, 113,377 after repair | run 020 |

Open items:
- Routing and LVS: one short in run 020, of the hold buffer `hold24630`'s
  net `_017987_` to VDD on M3 at 4.833, 159.030 um. The flow takes out every
  rail via stack that the router's markers touch (56 in run 020), but keeps
  a stack that is the only one on its rail segment, and this one feeds the
  4.4 um segment beside the north-west corner of the northwest macro. Run
  018's layout instead left two signal markers in the channel between the
  west cluster's southern macros. Earlier stack geometries left 40 to 63
  markers against the grid, the router's `-repair_pdn_vias` 83 (run 017),
  and a second router call in the same session, after the wires of the
  nets in the markers were taken out, 96 markers with 3 shorts (run 019).
  Relieving the channel by placement (half density there) reached the
  global route with more margin than run 018, its detailed route at 6
  threads ended at 8 markers, all against the grid, with no stack kept, and
  sign-off's routing, LVS and DRC checks found nothing on that layout;
  setup, hold, clock slew (41.6 ps) and static drop passed there too, VSS
  by 0.04% (run 019, a probe outside the flow; the router peaked at 36.7
  GB). It is the candidate for the next closure run.
- Clock slew: the leaf of ingress 2's slot 4 second-half clock spans the
  southern east macro of the west cluster (86.5 um of wire to one flop),
  and reads 59.766 ps in run 020 against 60 ps (60.343 ps in run 018). The
  wire sets it (10.7 ps at the buffer), so the fix is a clustering of tree
  leaves that respects the macros, not tried yet (run 019).
- The ingress breaks the terminator rule of the interface when a port drops,
  or a flit breaks the packet order, during the second flit of a later
  cell: it turns the partial cell into a terminator in its own slot, ahead
  of the other terminators (`random` fails at seeds 5, 13, 29 and 45 of 50;
  the seed that sign-off runs passes). A fix that passes seeds 1 to 50 is
  described in the design review (bench runs at other seeds, B2); it is an
  RTL change that needs a closure run of its own and is not made.
- Head-of-line blocking: each ingress port keeps one queue per priority for
  both outputs, so in the workload's mixed window 5 of 30 seeds stay below
  1.0 flit per cycle (0.9273 to 0.9800 at seeds 2, 3, 7, 20 and 28) while
  every input is backlogged with even-length packets and no idle cycle lacks
  a downstream credit (design review, idle read slots of the mixed window).
  The goal is read at seed 1.
- Mutant 108 of the control draw survives in sign-off's check; the
  project's formal check proves it equivalent at the scheduler and its
  egress (`doc/verification.rst`). The start-order check of the testbench
  skips starts where the model cannot decide (36% in `workload`), and the
  refused side of the start rule is driven only in X(0,0) class 3. The
  reserve compare of an earlier draw is bounded to 117 steps and not proved.
- The timing models hold the slew of `BUFx4_ASAP7_75t_R` at every input in
  scalar setup and hold values; behind `BUFx2` and `BUFx12f` they differ
  from flat timing by -6.5 to +5.2 ps, and their output tables are compared
  at the constraints' load only, TT not at all.
- The testbench's running credit check falls back to a lower bound while a
  threshold write settles or where the unspecified round robin below
  priority 6 leaves more than 16 choices.
- The GDS stream's via count has no bad-input test of its own for stacks
  written back to back.
- The DRC check runs the kit's deck on the command's sample of the die's
  windows, and LVS traces metal to cell pins with the macros as black boxes
  (ASAP7 has no LVS deck). Power and IR drop rest on the macros'
  typical-only models and are estimates.
  The integration notes' figures come from run 020's database.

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
