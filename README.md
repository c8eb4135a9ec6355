# XPB slice

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch. It takes 128-bit flits from four ingress ports, buffers
them as two-flit cells in eight 64 x 256 SRAM macros, one for each pair of
ingress and egress port, and sends them on two egress ports under strict
priority and weighted round robin, with credit flow control on both sides.
It is built flat as `xpb_slice` on ASAP7 with M8, M9, V7 and V8 removed, at
1.0625 GHz (941 ps).

![Placement by unit](doc/floorplan.png)

The picture shows the routed design of run 030 by unit: the eight macros
(dark grey) in two clusters, ingress units and input arbiters (orange),
crosspoint managers (blue), output schedulers (green), egress units
(purple), register file and bridge (red), and clock, repair and port
buffers (light grey). The M7 straps run north to south (yellow), with the
supply pins on M7 at the north and south edges; the ingress pins are on the
west edge, egress under each cluster on the south edge, the register port on
the north edge. `doc/layout.png` shows the upper routing layers.

## Status

**The design is not signed off.** The layout of the current RTL (commit
3a6d716's netlist, built from a clean clone in run 028, with the repair
stage of cd76522 in run 030, `runs/030_clock_net_repair_by_need.rst`)
ended SIGNOFF FAIL with 26 checks passed and two failed:

- clocks: clock slew 61.2 ps at TT at
  `gen_input[1].u_ingress.gen_slot[4].first_half[115]_reg/CLK`, 2 of
  24,217 clock pins over 60 ps, in `func` and in `shift`. This is a miss:
  `signoff/pending` lists it under sign-off's own items
  (`xpb_slice:clocks:slew/func/TT` and `xpb_slice:clocks:slew/shift/TT`)
  with its figure, so a run that fails on it alone ends SIGNOFF OPEN, not
  SIGNOFF PASS;
- routing: its rule check was killed for want of memory while run 031
  shared the machine; run alone on the same build folder afterwards, the
  routing check passed (0 violations, 0 shorts, 0 opens).

Hold and setup (+1.4 ps at FF, +24.4 ps at SS), port skew, LVS, DRC, IR
drop and every other check passed, and the project's own scripts all pass.

The cause of the clock-slew miss is a leaf of the tree with flip-flops on
both sides of a macro: over a macro only M6 runs east to west for the
clock, full of buses and of the via stacks down to the macro's pins, so
global routing takes such a leaf round the macro and its far flip-flops
see the slew of the detour. The tree stage now splits every such leaf
before routing (specification, Clock tree): the far flip-flops get a leaf
buffer of their own among them, driven by a second buffer beside the old
leaf buffer on its input net, and the tree stage and its repair stop if a
flip-flop is left across a macro from its clock driver. In run 036
(`make signoff` of the current flow from a clean clone, with the route at
12 threads) the tree split the same 5 of its 2,156 leaves as run 035, all
round macro X(1,0), and left none across a macro; the global route had no
overflow (setup +10.1 ps, hold +5.0 ps on the flow's estimate), and the
detailed route ended in 3 hours 0 minutes with 8 markers against VSS,
whose rail stacks it took out. On the routed database, before the repair
stage's windows, no flip-flop clock pin was over 60 ps at TT (the worst
58.4 ps), but the clock pin of one clock gate read 60.6 ps (a leaf of the
register tree whose driver stands east of macro X(1,0) and that gate 60 um
away north-west of it; the split takes flip-flops only), and the port skew read 61.4 ps at SS at a flip-flop behind a split
trunk that runs round the macro. The repair stage's first round routed
that trunk again across the macro and took the port skew to 45.7 ps
(sign-off's limit 47.05 ps, the flow's target 30 ps), with 55 endpoints
below 3 ps of hold at FF before the swaps (`runs/036_route_at_12_threads.rst`).
Run 036 ended with the session in the repair stage's second round,
before the swaps, the final stage and sign-off, so no final layout with the split has been signed off, the
clock-slew rows of run 030 stay in `signoff/pending`, and the figures
below are still run 030's.

The repair stage routes again, alone in the window of its pins, a clock
net that global routing took round a macro where the port skew, hold at FF
or the clock slew at TT needs it (`flow/route_repair.tcl`; specification,
Routing and repair). In run 030 it took the port skew from 70.8 ps after
the route to 24.7 ps and, with the threshold swaps after it, hold at FF to
+1.4 ps at sign-off.

The split of such leaves on the routed database (`flow/clock_split.tcl`,
`make split`, then `make swap SWAP_FROM=5_2_split`) stays in the tree
outside `make signoff`. It last ran in run 034 at c3d5687, where it was
part of the chain: it split the same 5 leaves, but it fed each new buffer
from the old leaf buffer's input net, extended round the macro, and hold
missed by 4.14 ps at FF after the swaps.

A hold stage with new buffers after the swaps (`flow/hold_eco.tcl`,
`make hold`) is in the tree but outside `make signoff`: its only run on
the full design (run 031) stopped when one of its window sessions grew to
31 GB beside a sign-off run and was killed for want of memory.

Release 1.4 (run 021, commit e986f6d) was signed off, but its RTL has the
terminator that can wait for ever, and a clean clone of it did not rebuild
to SIGNOFF PASS (run 022). No release has been made of the current RTL.

The figures below are run 030's (sign-off of 3dde5fa, whose flow is that
of cd76522, on run 028's routed database; `runs/signoff.csv` holds its
record) where a row names run 030, run 029's or run 026's (commit ac4603e)
otherwise. CI runs the RTL checks, the terminator runs, the throughput
script and the flow through placement: a clean-clone CI of 00b8456 (the
route at `ROUTE_THREADS`, the own scripts beside `signoff run`) passed 7 of
7 with the throughput check open, in 35.7 minutes beside run 036, over the
aim of 20 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Egress throughput, `egress_flits_per_cycle` | at least 1.0 | **missed**: 0.8283 at worst under loaded even-length traffic (200 runs, listed in `signoff/pending`); 1.0000 in the workload run at seed 1, the goal that sign-off reads | `scripts/throughput_sim` on ac4603e; testbench run `workload`, run 026 |
| Zero-load latency, `zero_load_latency_cycles` | at most 11 | 9 | testbench run `zero_load`, run 026 |
| Testbench runs | all pass | pass (16 of 16 items) | run 026 |
| Coverage, lines and branches | 90% each | 100% and 100% | run 026 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | run 026 |
| Gate-level simulation, synthesized and final netlist | all pass | 24 of 24 | run 026 |
| Equivalence, final to synthesized and to RTL | proved | pass | run 026 |
| Setup at SS with 5% OCV, extracted | no negative slack | +24.4 ps, TNS 0 | run 030 |
| Hold, extracted | no negative slack | +1.4 ps at FF, in `func` and `shift` | run 030 |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.276 ns at FF | run 030 |
| Clock slew | at most 60 ps | **missed**: 61.2 ps at TT (2 of 24,217 pins over, in `func` and `shift`, listed in `signoff/pending` under sign-off's items); port skew 22.1 ps at SS (at most 47.05) | run 030 |
| Static IR drop | at most 3% per rail | VDD 2.64% (18.4 mV), VSS 2.90% (20.3 mV) | run 030 |
| Routing | no violation | 0 rule violations, 0 shorts, 0 opens (routing check alone after the whole run, whose own routing check was killed for want of memory) | run 030 |
| Power at TT, bench workload | | 60.2 mW (macros 24.0 mW, estimate) | run 030 |
| DRC (kit deck) and LVS | clean | DRC 0 judged markers; LVS 0 shorts, 0 opens | run 030 |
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

Open items and weaknesses (the throughput and clock-slew misses stand in `signoff/pending`):
- Clock slew at TT is missed in run 030 (61.2 ps, 2 pins), on a leaf with
  flip-flops on both sides of macro X(1,0) that global routing took round
  the macro. The tree stage now splits such leaves, but the split's trunk
  nets still run round the macro: in run 036 the clock of a split
  flip-flop came 61.4 ps after the port registers' mean before the repair
  stage, and a leaf whose far sink is a clock gate is not split (60.6 ps
  at that gate's clock pin at TT). No final layout with the split has been
  signed off.
- Slew at the inputs of clock buffers is not held to 60 ps, and the
  constraints set no clock-path limit that would ask for it: in run 036's
  routed database (before the repair stage, at TT) 81 of 28,516 input pins
  of clock nets were over 60 ps, the worst 136.5 ps at the register file's
  leaf buffers and 113.1 ps at the root buffer's input. The flow
  checks the port skew after the tree and after the route, not after the
  global route.
- A full `make signoff` from a clean clone takes about as long as one
  working session of this machine: in run 036, 1 hour 46 minutes to the
  global route and 3 hours 0 minutes of detailed route at 12 threads (4
  hours 40 minutes at 6 threads in run 032), before the repair stage,
  swaps, views and sign-off (runs 029 to 034: 1 hour 40 minutes to over 4
  hours). The route at 12 threads needs swap on a 48 GB machine: its
  stubborn-tile iteration peaked at 43.5 GB in run 036, and the stage stops
  at once unless memory and swap hold 62 GB (`ROUTE_THREADS=6` needs 41 GB).
- The database grows with every router session of the repair stage and
  of the post-route split (0.33 GB after the route, 2.6 GB after the repair
  stage, 4.9 GB after the split in run 034; cause not traced), and the
  global router's incremental start in the swap stage, which the resizer
  needs, ran most of the swap session's 3 hours 6 minutes in one thread on
  the split database in run 034 (sampled stacks: placing pins on the
  grid); the whole session took 47 minutes on the repair stage's database
  in run 033.
- The build folder cannot be moved to another checkout path: the KLayout
  technology file that the platform stage writes names the reduced-stack
  LEF by its absolute path (run 033's GDS stage stopped on it).
- Hold after the repair stage rests on threshold swaps only: each round of
  clock-net windows moves hold elsewhere (49 endpoints below 3 ps at FF
  after the last round of run 030, worst -6.0 ps before the swaps), and the
  swaps left +1.4 ps at sign-off. The hold stage with new buffers
  (`flow/hold_eco.tcl`) stays outside `make signoff`: in run 031 one of
  its window sessions grew to 31 GB and was killed, for a reason not found.
- The repair stage's marker windows were run on one routed database only
  (run 027), its clock-net windows on one (runs 029 and 030). Its clock-net
  windows stood for 13 of 20 selected nets in run 030; the other 7 kept new
  V5 cut spacings or M6 shorts at a macro's west edge at both pads. It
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
- Memory: in run 030 sign-off's routing check (a 20 GB rule check of one
  tile) and in run 031 a window session (31 GB) were killed while two runs
  shared the machine. Router memory: the stubborn-tile iteration took the router from 16.6 GB
  to 46.0 GB at 6 threads in run 021 and to 44.1 GB in run 022, with 1.5
  and 3.6 GB of the 48 GB machine left at the lowest. The router holds
  nine workers for every box of markers of a batch at once, so the peak
  follows the markers at that iteration, not the thread count (run 023);
  the command has no bound on it. In runs 024 and 026 that iteration did
  not run and the peak was 19.2 and 19.6 GB. In run 028 it ran (44
  markers at the 8th iteration), and the router grew from 18 to 39.6 GB,
  7 GB short of the machine's 48 GB; a swap file was added by hand during
  that iteration and not used. In run 036, at 12 threads, it ran at the
  9th iteration (45 markers) and peaked at 43.5 GB, with swap files on the
  machine that were not used. The flow does nothing to bound it beyond the
  route stage's check of memory and swap at its start.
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
| `make cts global_route route repair swap final gds views` | The later stages, each restarting from the stage whose inputs changed; `route` runs the router at `ROUTE_THREADS` threads (12 unless set; part of the stage's stamp) and stops at once unless memory and swap hold 20 GB plus 3.5 GB a thread; `cts` gives flip-flops across a macro from their leaf buffer a leaf buffer of their own; `repair` routes the router's last markers again, each in a window of its own, and then the detoured clock nets that the port skew, hold or clock slew need (`flow/route_repair.tcl`) |
| `make split`, then `make swap SWAP_FROM=5_2_split` | The split of such leaves on the routed database (`flow/clock_split.tcl`), outside `make signoff`; last run in run 034 at c3d5687 |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/xpb_slice.toml --record` with the project's own scripts beside it (scan shift, four-state simulation of the final netlist, targets, views, timing models, the bad-input test of the port-skew stage check) |
| `make check_views_bad check_liberty_bad check_port_skew_bad` | The bad-input tests of the two view checks and of the flow's port-skew stage check |
| `make layout_digest` | Digests of the placed, tree and global-route databases (`scripts/layout_digest`), to compare two builds of one commit |
| `make hold`, then `make final FINAL_FROM=5_4_hold` | The hold stage with new buffers after the swaps, outside `make signoff`: its one full run (run 031) was killed for want of memory in its second window session |
| `make eco`, then `make final FINAL_FROM=5_3_eco` | The ECO round with new buffers on the routed database, outside `make signoff`: its detailed route stops on pins without an access point in a fresh session, and routes the whole design again even in the router's own session (runs 010 and 013) |
| `make model` | The protocol models (outside CI, about seven minutes) |
| `make -f formal.mk formal formal_bad` | The formal checks of mutant survivors and their bad-input runs |
| `signoff run signoff/xpb_slice.toml --only design,bench` | The testbench on the RTL |

Each stage reruns when the content of its inputs changes.
