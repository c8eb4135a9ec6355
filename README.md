# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placement by unit](doc/floorplan.png)

The picture shows the routed design of run 026 by unit: the eight macros
(dark grey) in two clusters, ingress units and input arbiters (orange),
crosspoint managers (blue), output schedulers (green), egress units
(purple), register file and bridge (red), and clock, repair and port
buffers (light grey). The M7 straps run north to south (yellow), with the
supply pins on M7 at the north and south edges; the ingress pins are on the
west edge, egress under each cluster on the south edge, the register port on
the north edge. `doc/layout.png` shows the upper routing layers.

## Status

**The design is not signed off.** The layout of the current RTL (commit
3a6d716's netlist, built from a clean clone in run 028 and finished in run
029 with the flow of 4359ff8, `runs/029_port_skew_repair_on_run_028.rst`)
ended SIGNOFF FAIL with 26 checks passed and two failed:

- slack: hold at FF -7.0 ps on 6 of 50,676 endpoints, from ingress 1's
  flit registers into its cell slots;
- clocks: clock slew 60.9 ps at TT on 2 of 24,217 clock pins (at most 60).

Routing (0 violations, shorts or opens), LVS, DRC, IR drop, port skew
(24.0 ps at SS against 47.05) and every other sign-off check passed, and
the project's own scripts all pass. Both misses stand in `signoff/pending`
with the throughput miss.

Run 028 stopped on the flow's port-skew check after the route (70.8 ps):
global routing had sent three nets of ingress 1's flit clock, which cross
macro X(1,0), north round it. The repair stage now measures the port skew
on the extracted layout and routes such clock nets again in the window of
their pins (`flow/route_repair.tcl`, specification, Routing and repair);
in run 029 it took the figure to 26.7 ps. The flit registers' clock then
arrives about 45 ps earlier than at the hold repair of global route, and
the threshold swaps after routing could not make up all of the hold that
this costs; that is the hold miss. The clock-slew miss comes from a leaf
net of another clock of ingress 1 that also crosses macro X(1,0) and was
routed round it; it feeds no port register, so the repair does not take it.

Release 1.4 (run 021, commit e986f6d) was signed off, but its RTL has the
terminator that can wait for ever, and a clean clone of it did not rebuild
to SIGNOFF PASS (run 022). No release has been made of the current RTL.

The figures below are run 029's (sign-off of 4359ff8 on run 028's routed
database; `runs/signoff.csv` holds its record) where a row names run 029,
and run 026's on commit ac4603e otherwise. CI runs the RTL checks, the
terminator runs, the throughput script and the flow through placement: a
clean-clone CI of 4359ff8 passed 7 of 7 with the throughput check open, in
27.9 minutes beside run 029 (12e8cf3 in 25.3 minutes beside a routing
probe), over the aim of 20 minutes. Later commits change documents, run
records and the pending list only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | **missed**: 0.8283 at worst under loaded even-length traffic (200 runs, listed in `signoff/pending`); 1.0000 in the workload run at seed 1, the goal that sign-off reads | `scripts/throughput_sim` on ac4603e; testbench run `workload`, run 026 |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 9 | testbench run `zero_load`, run 026 |
| Testbench runs | all pass | pass (16 of 16 items) | run 026 |
| Coverage, lines and branches | 90% each | 100% and 100% | run 026 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | run 026 |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 026 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 026 |
| Setup at SS with 5% OCV, extracted | no negative slack | +24.5 ps, TNS 0; +163.6 ps at TT, +217.4 ps at FF | run 029 |
| Hold, extracted | no negative slack | **fail**: -7.0 ps at FF (6 of 50,676 endpoints, listed in `signoff/pending`); +8.3 ps at TT, +11.2 ps at SS | run 029 |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.276 ns at FF | run 029 |
| Clock slew | at most 60 ps | **fail**: 60.9 ps at TT (2 of 24,217 pins over, listed in `signoff/pending`); port skew 24.0 ps at SS (at most 47.05) | run 029 |
| Static IR drop | at most 3% per rail | VDD 2.64% (18.4 mV), VSS 2.90% (20.3 mV) | run 029 |
| Routing | no violation | 0 rule violations, 0 shorts, 0 opens (after the repair stage, three clock nets routed again) | run 029 |
| Power at TT, bench workload | | 60.2 mW (macros 24.0 mW, estimate) | run 029 |
| DRC (kit deck) and LVS | clean | DRC 0 judged markers (112 of 560 windows); LVS 0 shorts, 0 opens | run 029 |
| Die area, frozen outline | 52,571 to 52,572 um2 | 52,572 um2 (270.432 x 194.400 um) | run 026 |
| Starting utilization | 56% | 56.08% at the floorplan, 60.3% after repair | run 026, own script |
| Outline, about 1.4:1 | rectangle | core 266.112 x 190.080 um (1.400:1) | flow settings |
| SLVT share of instances | at most 35% | 14.8% (16,872 of 114,205) | run 026, own script |
| M7 and M6 strap share | at most 20% and 15% | 19.6% and 9.2% | run 026, own script |
| Scan shift through every chain | all chains | 9 chains pass on the final netlist | run 026, own script |
| Four-state reset simulation of the final netlist | no unknown output | pass | run 026, own script |
| Hand-off views against the layout | all agree | pass (970 ports) | run 026, own script |
| Timing models against flat timing | within 10 ps | pass: -3.2 to +2.3 ps behind `BUFx12f`, -2.7 to +2.3 behind `BUFx2` at SS | run 029, own script |
| Signal wires on M2 to M7, no M8, M9, V7, V8 | none outside | none outside (1,307,615 shapes on M2 to M7); no shape on M8, M9, V7, V8 | run 026, own script |
| Cells | about 50,000 planned, about 100,000 measured | 100,827 at synthesis, 114,205 after repair | run 026 |

Open items and weaknesses (the throughput miss stands in `signoff/pending`):
- Hold at FF (-7.0 ps, 6 endpoints) and clock slew at TT (60.9 ps, 2 pins)
  fail in run 029. The port-skew repair moves clock arrival after the
  hold repair of global route, and only threshold swaps follow it; the
  flow does not repair hold with new buffers on the routed database in
  `make signoff`. The clock-net windows take only the clock paths of port
  registers beyond the port-skew target, not detoured clock nets that
  break the clock-slew limit (the slew miss of run 029). The flow still
  checks the port skew only after the tree and after the route, not after
  the global route, and the tree builder still crosses macros with gated
  trees whose registers lie on both sides.
- The repair stage's marker windows were run on one routed database only
  (run 027), its clock-net windows on one (run 029). It
  trusts the router's rule check in a box, which finds some markers only
  when the box is large enough, so it compares the markers of each window
  before and after rather than counting them; a marker that no box shows
  is not found. A marker with no signal net, or one that three windows do
  not clear, is left and listed in `5_2_repair.rpt`.
- The timing models are filled behind a ladder of seven driving cells and
  interpolated between them (worst 3.3 ps at SS in run 027). An array that
  drives neighbouring inputs with different cells is not characterised,
  and the slowest ladder points at SS lie beyond the kit cells' tables.
  Output tables are compared at the constraints' load only, TT not at all.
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
- Router memory: the stubborn-tile iteration took the router from 16.6 GB
  to 46.0 GB at 6 threads in run 021 and to 44.1 GB in run 022, with 1.5
  and 3.6 GB of the 48 GB machine left at the lowest. The router holds
  nine workers for every box of markers of a batch at once, so the peak
  follows the markers at that iteration, not the thread count (run 023);
  the command has no bound on it. In runs 024 and 026 that iteration did
  not run and the peak was 19.2 and 19.6 GB. In run 028 it ran (44
  markers at the 8th iteration), and the router grew from 18 to 39.6 GB,
  7 GB short of the machine's 48 GB; a swap file was added by hand during
  that iteration and not used. The flow does nothing to bound it.
- Repeatability: two clean clones of b51ef66 gave the same placed, tree,
  repaired-tree and global-route layout, by DEF and guides (run 024). The
  routed layouts were not compared, and the CI does not place the design
  the way the full run does, so it is not compared with it.
- Thin margins: static drop of VSS 2.90% against 3% (run 029). In run 026
  hold read +2.55 ps at FF in sign-off and -1.68 ps at an input register
  in the flow's own extraction of the final stage.
- The port-branch balancing only changes which tree net feeds a branch, so
  a branch between two tree levels (about 27 ps apart) cannot get closer
  than half a level.
- The terminator runs drive a terminator queued alone at the head of its
  queue (the shared-slot cases) and terminators marked on queued cells
  (`cut_twice`). The `cut_twice` case times the second cut on the
  assumption that `out0` reads a cell in every read slot once it resumes,
  so a legal change of that timing makes it fail as a stimulus miss, and it
  knows the first packet's cell as the first grant to `out1` without
  reading the mark itself. The shared-slot cases check their bound one
  cycle late (a terminator at cut + bound + 1 still passes).
- Mutant 110 of the control draw survives in sign-off's check (108 in
  earlier draws, the same edit of the output scheduler); the project's
  formal check proves that edit equivalent at the scheduler and its egress,
  again on the RTL of ac4603e (`doc/verification.rst`). The start-order
  check of the testbench skips starts where the model cannot decide (36% in
  `workload`), and the refused side of the start rule is driven only in
  X(0,0) class 3. The reserve compare of an earlier draw is bounded to 117
  steps and not proved.
- The testbench's running credit check falls back to a lower bound while a
  threshold write settles or where the round robin below priority 6 leaves
  more than 16 choices.
- The GDS stream's via count has no bad-input test of its own for stacks
  written back to back.
- The ECO round with new buffers (`flow/eco.tcl`, `make eco`) stays outside
  `make signoff` and CI. It was last run in run 010, before its last change
  in 049534f, and has not been run on the current layout.
- The DRC check runs the kit's deck on the command's sample of the die's
  windows, and LVS traces metal to cell pins with the macros as black boxes
  (ASAP7 has no LVS deck). Power and IR drop rest on the macros'
  typical-only models and are estimates. The integration notes' figures
  come from run 021's database.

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
| `make check_terminator check_terminator_bad` | A packet cut short while the slots are held, and two packets of one priority cut back to back, the second in the cycle in which the first one's marked cell is granted, at `CLASSES` 6 and 8 (`scripts/terminator_sim`, RTL assertions on), and the same runs on a copy of the RTL whose terminator waits for a slot and on one whose mark assertion reads the entry after the shift, which must fail |
| `make check_throughput` | The egress rate under loaded even-length traffic, 200 runs (`scripts/throughput_sim`, about two minutes) |
| `make place` | Synthesis, floorplan and placement into `build/xpb_slice/` |
| `make cts global_route route repair swap final gds views` | The later stages, each restarting from the stage whose inputs changed; `repair` routes the router's last markers again, each in a window of its own (`flow/route_repair.tcl`) |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` and the project's own scripts (scan shift, four-state simulation of the final netlist, targets, views, timing models, the bad-input test of the port-skew stage check) |
| `make check_views_bad check_liberty_bad check_port_skew_bad` | The bad-input tests of the two view checks and of the flow's port-skew stage check |
| `make layout_digest` | Digests of the placed, tree and global-route databases (`scripts/layout_digest`), to compare two builds of one commit |
| `make eco`, then `make final FINAL_FROM=5_3_eco` | The ECO round with new buffers on the routed database, outside `make signoff`: its detailed route stops on pins without an access point in a fresh session, and routes the whole design again even in the router's own session (runs 010 and 013) |
| `make model` | The protocol models (outside CI, about seven minutes) |
| `make -f formal.mk formal formal_bad` | The formal checks of mutant survivors and their bad-input runs |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
