# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placement by unit](doc/floorplan.png)

The picture shows the routed design of run 021 by unit: the eight macros
(dark grey) in two clusters, ingress units and input arbiters (orange),
crosspoint managers (blue), output schedulers (green), egress units
(purple), register file and bridge (red), and clock, repair and port
buffers (light grey). The M7 straps run north to south (yellow), with the
supply pins on M7 at the north and south edges; the ingress pins are on the
west edge, egress under each cluster on the south edge, the register port on
the north edge. `doc/layout.png` shows the upper routing layers.

## Status

The RTL on main (commit ac4603e) queues the terminator of a packet cut
short at ingress without a slot or a credit, where it used to wait for a
slot that could stay taken for ever and stop its class on its output for
every input (design review, terminator wait). That RTL has not yet been
through a full layout run; the figures below are of the earlier RTL.

The layout of commit e986f6d (run 021, `runs/021_clean_checkout_channel_relief.rst`)
is **signed off**, and it is release 1.4: `make signoff` of a fresh clone
of that commit ended SIGNOFF PASS (28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record) with an empty pending list, and
the release bars (`signoff run signoff/xpb_slice.toml --release`) on it
ended, as they came, SIGNOFF PASS (29 passed, record 22 of 22).

**Release 1.4 does not rebuild to SIGNOFF PASS.** A clean clone of the same
code, built the same way (run 022, `runs/022_rebuild_of_release_1.4.rst`),
failed the clocks check: port skew 53.7 ps at SS against 47.05 ps, at
ingress 2's flit registers, where run 021 read 40.2 ps. The placement
differed between the two builds by the mirroring of a few cells, and
nothing in the flow held the clock arrival at the port registers, so the
tree put them where it did (run 023, `runs/023_probes_on_run_021.rst`).
Commit b51ef66 changes the flow for release 1.4.1:

- after the tree, each branch in front of port registers (a clock gate, or
  the leaf buffer on the ungated tree) with a register more than 12 ps off
  the mean arrival moves to the tree net that brings it nearest the mean
  (`flow/port_clock.tcl`; on run 021's placement the flow's figure went
  from 44.1 to 21.3 ps);
- a stage check prints the flow's port skew at SS after the tree, after its
  repair and after the route, and stops the run above 30 ps (47.05 ps less
  the 13.5 ps between runs 021 and 022 and the 3.5 ps between the flow's
  figure and sign-off's); `make check_port_skew_bad` shows it stop on a
  spoiled database, and `make signoff` runs that test too;
- `optimize_mirroring` runs at the start of the next stage, on the
  database read from disk, where it repeats in any folder and at any thread
  count;
- `scripts/layout_digest` (`make layout_digest`) gives digests of the
  placed, tree and global-route databases, so that two builds can be
  compared.

**Release 1.4.1 is not made.** One `make signoff` of a clean clone of
b51ef66 (run 024, `runs/024_release_1.4.1.rst`), on the machine without
its hand-made swap file, ended SIGNOFF FAIL (26 passed; failed: routing,
lvs): two shorts to VDD on M3 at (4.8, 159.6) um, where the router's
markers touched a rail via stack that the flow keeps because it is the
last of its rail segment. Everything else passed, and the port skew is
now held: 20.1 ps at SS (17.9 at TT, 17.5 at FF; the flow's own figure
after the route 20.7 ps) against run 021's 40.2 and run 022's 53.7. A
second clean clone of the same commit in another folder gave the same
placed, tree, repaired-tree and global-route layout (DEF and guides), and
the router peaked at 19.2 GB. The release bars were not run on that
layout. Commit 4923c8d takes out the 4.4 um row pieces between the core's
edges and the outer macro columns, whose rails each had such a stack (run
020's short lay on the same corridor); it is placed and passes the
floorplan check, and a clean clone of it reached global route with an
estimate of +10.52 ps setup and +4.86 ps hold and a port skew of 16.4 ps by
the flow's figure (run 025, `runs/025_corridor_floorplan_to_global_route.rst`);
it has not been routed. The flow on main (4923c8d, and b114093, which stops
the balancing from trying a move again that it took back) has not been
through a full run.

RTL freeze was declared at commit fd529c5. The one change after it is the
start-order design of d594a3c (design review, third throughput design): the
workload run reached 0.998 flit per cycle at fd529c5, and the change gives
1.0000, with a zero-load latency of 9 cycles, in the frozen outline (die
270.432 x 194.400 um, core 266.112 x 190.080 um, 1.400:1, 56.2% at the
floorplan).

The figures below are run 021's on commit e986f6d, the signed-off layout
of release 1.4; run 024's are in its record. `runs/signoff.csv` holds run
021's figures.
CI runs the RTL checks and the flow through placement: a clean-clone CI of
16315bc (the code of b51ef66) passed 6 of 6 in 23.6 minutes beside run
024's route, and one of 4923c8d (the corridor floorplan) in 26.4 minutes
beside a placement run, and one of b114093 in 26.1 minutes alone, over
the aim of 20 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | **missed**: 0.8283 at worst under loaded even-length traffic (200 runs, `scripts/throughput_sim`, listed in `signoff/pending`); 1.0000 in the workload run at seed 1 (sign-off's goal) | throughput script on ac4603e; testbench run `workload`, run 021 |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 9 | testbench run `zero_load`, run 021 |
| Testbench runs | all pass | pass (16 of 16 items) | run 021 |
| Coverage, lines and branches | 90% each | 100% and 100% | run 021 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | run 021 |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 021 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 021 |
| Setup at SS with 5% OCV, extracted | no negative slack | +14.96 ps, TNS 0; +160.3 ps at TT, +211.0 ps at FF | run 021 |
| Hold, extracted | no negative slack | +3.10 ps at FF, +8.26 ps at TT, +16.10 ps at SS | run 021 |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.266 ns at SS | run 021 |
| Clock slew | at most 60 ps | 43.5 ps at TT (0 of 24,185 pins over); port skew 40.2 ps at SS (at most 47.05) | run 021 |
| Static IR drop | at most 3% per rail | VDD 2.54% (17.7 mV), VSS 2.95% (20.7 mV) | run 021 |
| Routing | no violation | 0 violations, 0 shorts, 0 opens of 115,268 signal nets | run 021 |
| Power at TT, bench workload | | 60.6 mW (macros 24.0 mW, estimate) | run 021 |
| DRC (kit deck) and LVS | clean | DRC 0 markers (112 of 560 windows); LVS 0 shorts, 0 opens | run 021 |
| Die area, frozen outline | 52,571 to 52,572 um2 | 52,572 um2 (270.432 x 194.400 um) | run 021 |
| Starting utilization | 56% | 56.16% at the floorplan, 60.3% after repair | run 021 |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | `make floorplan` |
| SLVT share of instances | at most 35% | 14.5% (16,526 of 113,798) | run 021, own script |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 9.2% | run 021, own script |
| Scan shift through every chain | all chains | 9 chains pass on the final netlist | run 021, own script |
| Four-state reset simulation of the final netlist | no unknown output | pass | run 021, own script |
| Hand-off views against the layout | all agree | pass (970 ports) | run 021, own script |
| Timing models against flat timing | within 10 ps | pass: within 0.0 ps behind the constraints' `BUFx4_ASAP7_75t_R`, -3.8 to +4.7 ps behind `BUFx2`, -6.9 to +4.9 ps behind `BUFx12f` | run 021, own script |
| Signal wires on M2 to M7, no M8, M9, V7, V8 | none outside | none outside (1,276,041 shapes on M2 to M7); no shape on M8, M9, V7, V8 | run 021, own script |
| Cells | about 50,000 planned, about 100,000 measured | 101,267 at synthesis, 113,798 after repair | run 021 |

Open items and weaknesses (nothing in sign-off is open; these are the
project's own findings):
- Router memory: the stubborn-tile iteration took the router from 16.6 GB
  to 46.0 GB at 6 threads in run 021 and to 44.1 GB in run 022, with 1.5
  and 3.6 GB of the 48 GB machine left at the lowest. The router holds
  nine workers for every box of markers of a batch at once, so the peak
  follows the markers at that iteration, not the thread count (run 023);
  the command has no bound on it. In run 024 that iteration did not run
  and the peak was 19.2 GB, but the flow does nothing to keep it so.
- Repeatability: two clean clones of b51ef66 gave the same placed, tree,
  repaired-tree and global-route layout, by DEF and guides; their global
  route databases differ in bytes that the DEF does not carry (run 024).
  The routed layouts were not compared, and the CI does not place the
  design the way the full run does, so it is not compared with it. Why
  `optimize_mirroring` differed inside the placement's session is not
  found; it now runs on databases read from disk.
- Thin margins in run 024: hold +0.66 ps at FF at a macro's enable input
  (run 021: +3.10 ps), static drop of VSS 2.85% against 3%.
- The port-branch balancing only changes which tree net feeds a branch, so
  a branch between two tree levels (about 27 ps apart) cannot get closer
  than half a level; a move that it took back is no longer tried again
  (after run 025; on run 025's placement the tree stage then made 51 moves,
  7 taken back, for the same 16.4 ps).
- The flow keeps a rail via stack that a marker touches when it is the only
  one on its rail segment; that left a short to VDD in run 020 and two in
  run 024, both in the west corridor beside the macros. The corridor rows
  are taken out in 4923c8d, which is not yet routed.
- The throughput target is missed. Each ingress port keeps one queue and
  one credit pool per priority for both outputs, so a cell that one
  output's crosspoint refuses holds back the port's cells of that priority
  for the other output. The throughput script loads every input with
  back-to-back even-length packets to random outputs, with downstream
  credits never short, at 40 seeds of each of four patterns: the worst run
  gives 0.8283 flit per cycle (one priority per input, seed 20, at
  `CLASSES` 8 and 6), and every run of that pattern is below 1.0. In that
  run 2,039 of the worse output's 2,576 idle cycles had its cell in the
  slice behind such a cell and 231 at the sender, whose credits of the
  priority serve both outputs as the ports define them, so a queue per
  output would not remove that part (design review, idle read slots of the
  mixed window). The locked goal is read at seed 1 of the workload run,
  where it gives 1.0000.
- Mutant 110 of the control draw survives in sign-off's check on the RTL
  of ac4603e (108 in earlier draws, the same edit of the output scheduler);
  the project's formal check proves that edit equivalent at the scheduler
  and its egress (`doc/verification.rst`). The start-order check of the testbench
  skips starts where the model cannot decide (36% in `workload`), and the
  refused side of the start rule is driven only in X(0,0) class 3. The
  reserve compare of an earlier draw is bounded to 117 steps and not proved.
- The timing models hold the slew of `BUFx4_ASAP7_75t_R` at every input in
  scalar setup and hold values; behind `BUFx2` and `BUFx12f` they differ
  from flat timing by -6.9 to +4.9 ps (run 021), and their output tables are compared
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
  The integration notes' figures come from run 021's database.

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
| `make ci` | The test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan and scan check with its bad-input test, the four-state reset simulation, the RTL assertion runs, the terminator runs and their bad-input test, the throughput script (its miss is listed in `signoff/pending`), and `signoff run --early` on the placed design |
| `make check_terminator check_terminator_bad` | Two packets cut short while the slots are held, at `CLASSES` 6 and 8 (`scripts/terminator_sim`), and the same runs on a copy of the RTL whose terminator waits for a slot, which must fail |
| `make check_throughput` | The egress rate under loaded even-length traffic, 200 runs (`scripts/throughput_sim`, about two minutes) |
| `make place` | Synthesis, floorplan and placement into `build/xpb_slice/` |
| `make cts global_route route swap final gds views` | The later stages, each restarting from the stage whose inputs changed |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` and the project's own scripts (scan shift, four-state simulation of the final netlist, targets, views, timing models, the bad-input test of the port-skew stage check) |
| `make check_views_bad check_liberty_bad check_port_skew_bad` | The bad-input tests of the two view checks and of the flow's port-skew stage check |
| `make layout_digest` | Digests of the placed, tree and global-route databases (`scripts/layout_digest`), to compare two builds of one commit |
| `make eco`, then `make final FINAL_FROM=5_3_eco` | The ECO round with new buffers on the routed database, outside `make signoff`: its detailed route stops on pins without an access point in a fresh session, and routes the whole design again even in the router's own session (runs 010 and 013) |
| `make model` | The protocol models (outside CI, about seven minutes) |
| `make -f formal.mk formal formal_bad` | The formal checks of mutant survivors and their bad-input runs |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
