# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placement by unit](doc/floorplan.png)

The picture shows the routed design of run 018 by unit: the eight macros
(dark grey) in two clusters, ingress units and input arbiters (orange),
crosspoint managers (blue), output schedulers (green), egress units
(purple), register file and bridge (red), and clock, repair and port
buffers (light grey). The M7 straps run north to south (yellow), with the
supply pins on M7 at the north and south edges; the ingress pins are on the
west edge, egress under each cluster on the south edge, the register port on
the north edge. `doc/layout.png` shows the upper routing layers.

## Status

The design is **not signed off**. Run 018 (`runs/018_clean_checkout_start_order.rst`)
is one `make signoff` of a fresh clone of commit 1423653 with an empty build
folder and HOME, with nothing changed in the clone during the run. Its
sign-off run ends SIGNOFF FAIL (24 passed; failed: routing, DRC, LVS,
clocks): every other check passes, and the four failures rest on three
places of the layout, two wires that the router left in the channel
between the west cluster's macros and one clock pin 0.34 ps over the clock
slew limit. That commit's pending list was empty, so these misses failed
instead of being open; they are now in `signoff/pending` with their causes.
The project's own scripts after the sign-off step were cut by a full disk
and run again on the same build: scan shift, four-state reset, targets and
views pass, and the timing models miss their 10 ps tolerance by 1.2 ps on
one ingress flit port.
**Release 1.2** is run 018's layout (commit 1423653); the release bars
(`signoff run signoff/xpb_slice.toml --release`) on it end, as they came,
SIGNOFF FAIL with routing, DRC, LVS and clocks failed (25 passed, record 22
of 22). It supersedes release 1.1 (run 016), whose routing and LVS failed
on shorts to the grid and whose throughput goal was open.

RTL freeze was declared at commit fd529c5. The one change after it is the
start-order design of d594a3c (design review, third throughput design): the
workload run reached 0.998 flit per cycle at fd529c5, and the change gives
1.0000, with a zero-load latency of 9 cycles, in the frozen outline (die
270.432 x 194.400 um, core 266.112 x 190.080 um, 1.400:1, 56.2% at the
floorplan).

The figures below are run 018's on commit 1423653. Later commits change the
testbench, the formal checks, the pending list and the documents, not the
RTL or the flow. CI runs the RTL checks and the flow through placement: a
clean-clone CI of 6c28671, whose code is this commit's, passed 6 of 6 in
23.6 minutes alone (5cf5049: 23.4 minutes beside the release run), over the
aim of 20 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | 1.0000 (workload, seed 1) | testbench run `workload`, run 018 |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 9 | testbench run `zero_load`, run 018 |
| Testbench runs | all pass | pass (16 of 16 items) | run 018 |
| Coverage, lines and branches | 90% each | 100% and 100% | run 018 |
| Mutants caught | 85% and 70% | 96.7% (29 of 30) and 80% (16 of 20) in run 018; 100% (30 of 30) and 95% (19 of 20) with the bench of ce0086d | run 018; `signoff run --only design,bench,coverage,mutants` on ce0086d |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 018 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 018 |
| Setup at SS with 5% OCV, extracted | no negative slack | +12.72 ps; +169.5 ps at TT, +224.3 ps at FF | run 018 |
| Hold, extracted | no negative slack | +3.03 ps at FF, +8.00 ps at TT, +12.07 ps at SS | run 018 |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.259 ns at SS | run 018 |
| Clock slew | at most 60 ps | 60.343 ps at TT on 1 of 24,185 pins, open; port skew 22.9 ps at SS (at most 47.05) | run 018 |
| Static IR drop | at most 3% per rail | VDD 2.58% (18.0 mV), VSS 2.73% (19.1 mV) | run 018 |
| Routing | no violation | 2 markers (an M2 short, a V4 cut spacing), open; none against the grid | run 018 |
| Power at TT, bench workload | | 60.5 mW (macros 24.0 mW, estimate) | run 018 |
| DRC (kit deck) and LVS | clean | DRC 1 (the V4 spacing), LVS 1 short, open | run 018 |
| Die area, frozen outline | 52,571 to 52,572 um2 | 52,572 um2 (270.432 x 194.400 um) | run 018 |
| Starting utilization | 56% | 56.2% at the floorplan, 60.1% after repair | run 018 |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 14.5% (16,453 of 113,377) | run 018, own script |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 9.2% (M5 39.5%) | run 018, own script |
| Scan shift through every chain | all chains | 9 chains pass on the final netlist | run 018, own script |
| Four-state reset simulation of the final netlist | no unknown output | pass | run 018, own script |
| Hand-off views against the layout | all agree | pass (970 ports) | run 018, own script |
| Timing models against flat timing | within 10 ps | fail: up to +11.2 ps optimistic (ingress flit setup at SS, `in3_data[57]`) and +10.8 ps (downstream credit setup, `out0_credit[7]`), 12 port checks beyond 10 ps | run 018, own script |
| Signal wires on M2 to M7, no M8, M9, V7, V8 | none outside | none outside (1,277,464 shapes on M2 to M7); no shape on M8, M9, V7, V8 | run 018, own script |
| Cells | about 50,000 planned, about 100,000 measured | 101,267 at synthesis, 113,377 after repair | run 018 |

Open items:
- Routing, DRC and LVS: the router stops after ten iterations (its
  stubborn-tile iteration grew past 40 GB in runs 006, 008 and 010) and
  left two signal wires in the channel between the west cluster's macros,
  among ingress 2's slot registers and clock trees, where the cells cover
  65% of the area against 47% in the core: an M2 short of `_070075_` to
  `net18611` (the one LVS short) and a V4 cut spacing on a slot clock (the
  one DRC marker). Every marker against the rail stacks is cleared after
  the router by taking out the stack (53 in run 018); the earlier stack
  geometries left 40 to 63 such markers, and the router's own
  `-repair_pdn_vias` 83 (run 017). Relieving that channel by placement and
  letting the router finish are not tried yet.
- Clock slew: one leaf pin of ingress 2's slot 4 clock at 60.343 ps, a flop
  placed 46 um from its leaf buffer toward the macro that it writes.
- Timing models: the SS model of the ingress flit inputs reads up to 11.2 ps
  more setup slack than the flat design (`in3_data[57]`), and of the
  downstream credit inputs 10.8 ps, against a tolerance of 10 ps
  (`scripts/check_liberty`); run 016 read 9.7 ps at worst.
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
  egress (`doc/verification.rst`). Survivors 19, 91, 97 and 110 of run 018
  are caught by the start-order check added after it (d88d863). That check
  skips starts where the model cannot decide (36% in `workload`), and the
  refused side of the start rule is driven only in X(0,0) class 3. The
  reserve compare of an earlier draw is bounded to 117 steps and not proved.
- The testbench's running credit check falls back to a lower bound while a
  threshold write settles or where the unspecified round robin below
  priority 6 leaves more than 16 choices.
- The GDS stream's via count has no bad-input test of its own for stacks
  written back to back.
- The DRC check runs the kit's deck on the command's sample of the die's
  windows, and LVS traces metal to cell pins with the macros as black boxes
  (ASAP7 has no LVS deck). Power and IR drop rest on the macros'
  typical-only models and are estimates.
  The integration notes' figures come from run 018's database.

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
