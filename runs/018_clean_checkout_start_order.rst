Run 018: start-order design and rail stacks at the markers, clean checkout
==========================================================================

A fresh clone of commit 1423653, with an empty build folder and an empty
HOME, ran ``make signoff`` once from 08:03 UTC, and nothing was changed in the
clone during the run. Its sign-off step ended at 11:10. The project's own
scripts that follow it in ``make signoff`` stopped at 11:12, in the scan
shift simulation, when the machine's disk filled up with the folders of
earlier probes; those folders were deleted and the same five script commands
were run again at 11:16 in the same clone on the same build (Own scripts,
below). Against run 016 it carries the
start-order design after RTL freeze (d594a3c), the rail stacks taken out at
the router's markers after the detailed route (dce932c), and an empty
pending list (1423653), chosen from run 017's probes: the workload run at
1.0000 flit per cycle and no marker left on run 016's layout once its 39
stacks were taken out.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 20 min
     - 101,275 cells at synthesis (99,699 in run 016), 56.2% utilization at
       the floorplan in the frozen outline; 10,163 of 18,362 VDD stacks and
       10,143 of 18,307 VSS stacks kept, as in run 016
   * - Tree and its repair
     - 5 min
     - 3,082 clock buffers and gates after the tree
   * - Global route, two rounds
     - 34 min
     - first route setup -89.8 ps, hold -29.3 ps; round 1: 1,227 slew
       buffers on 587 nets, 21 setup buffers, 488 hold buffers, cells moved
       18.4 um at most, its incremental route kept, setup +3.02 ps, hold
       -0.87 ps, no slew violation; round 2: 60 slew buffers on 39 nets,
       37 hold buffers, 10.8 um at most, kept, setup +11.11 ps, hold
       +3.10 ps, no slew violation, no overflow; 3,082 clock cells fixed
   * - Detailed route, ten iterations
     - 64 min, 20.4 GB peak
     - markers 74,204, 22,153, 20,441, 2,049, 404, 180, 92, 73, 72, 72,
       66; 53 of the 66 on M3 against VDD or VSS, whose 53 rail stacks were
       taken out (none kept as the last of its segment)
   * - Threshold swaps
     - 4 min
     - no setup swap (setup +12.72 ps at SS); 16 for hold (LVT to RVT on
       flops; hold TNS -0.32 ps to 0 on the flow's extraction)
   * - Final, GDS, views
     - 11 min
     - 113,377 cells placed, 17,777 um2 of cells, 60.1% utilization

Of the router's 13 markers that were not against the grid, 8 were
``Recheck`` markers of one net (net22012 at 138.1, 86.9 um) and the others
lay in the channel between the west cluster's macros, among ingress 2's
slot registers and clock trees. Sign-off's routing check, run afresh on the
routed database, finds two of them: an M2 short of ``_070075_`` to
``net18611`` at 45.094, 59.247 um, where the router had also left a short of
``_070075_`` to VDD on M3 (cleared with its stack), and a V4 cut spacing on
``clknet_0_gen_input[2].u_ingress.gen_slot[1].second_clock`` at 64.02,
61.07 um. In that channel (x 42 to 66 um, y 48 to 110 um, without the
macros) the cells cover 65% of the area against 47% in the whole core, with
12.1 pins and 1.02 clock sinks per um2 against 10.8 and 0.64.

Sign-off
--------

``signoff run signoff/xpb_slice.toml -j 12 --record`` read the empty
pending list of 1423653 and gave::

    SIGNOFF FAIL xpb_slice (not signed off): 24 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - slack
     - pass: setup +12.72 ps at SS, +169.5 ps at TT, +224.3 ps at FF; hold
       +12.07 ps at SS, +8.00 ps at TT, +3.03 ps at FF
   * - electrical
     - pass: no pin over the slew limit, worst 0.259 ns at SS; capacitance
       worst 15.3 fF of 23.0 fF
   * - clocks
     - fail: clock slew 60.343 ps at TT against 60 ps on one of 24,185
       clock pins (``gen_input[2].u_ingress.gen_slot[4].second_half[3]_reg``);
       port skew 22.9 ps at SS against 47.05 ps
   * - ir
     - pass: VDD 2.58% (18.0 mV), VSS 2.73% (19.1 mV) against 3%
   * - power
     - 60.49 mW at TT in the workload (macros 24.0 mW, estimate)
   * - routing
     - fail: 2 markers (an M2 short of ``_070075_`` to ``net18611`` at
       45.094, 59.247 um, a V4 cut spacing at 64.020, 61.068 um); 0 opens;
       nothing above M7
   * - drc
     - fail: V4 spacing at 64.02, 61.07 um, the router's V4 marker
   * - lvs
     - fail: 1 short, ``_070075_`` to ``net18611``; no marker against VDD or
       VSS is left, so no short to a supply
   * - mutants
     - pass: 29 of 30 caught in the draw, 16 of 20 control (survivors 19,
       91, 97, 108 and 110; Verification of mutant survivors)
   * - goals
     - pass: egress 1.0 flit per cycle (workload at seed 1), zero-load
       latency 9 cycles, die 52,572 um2
   * - placement
     - pass: 113,377 cells, 60.1% utilization after repair

The clock slew miss is one leaf net: ``clknet_4_8__leaf`` of ingress 2's
slot 4 second-half clock gate drives five flops beside its buffer at
59, 78 um and ``second_half[3]_reg`` at 105, 74 um, which the placement
pulled toward the east cluster's macro that it writes. That is 17.7 fF of
wire on a BUFx16f, 60.3 ps at the far pin. The repair rounds and the
threshold swaps do not touch clock nets.

Against the probes of run 017 the router's markers against the grid were
all cleared, but the router also left markers between signal wires, which
run 016 had not; the pending list had none of these rows, so the run ends
FAIL where the same misses listed would have ended OPEN. The rows were
added after the run (5cf5049 and the two commits before it).

Own scripts
-----------

The five commands of ``make signoff``'s recipe after the sign-off step ran
again in the clone at 11:16 (``scripts/scan_shift_sim``, ``xstate_sim``,
``check_targets``, ``check_views`` and ``check_liberty`` on
``build/xpb_slice``), since the first start had stopped at the full disk:

- scan shift: 9 chains pass (8 of 3,018 or 3,019 flops and 37);
- four-state reset simulation of the final netlist: pass, every output
  known for 512 ns after both resets;
- targets: utilization 56.16% at the floorplan, SLVT 14.5% (16,453 of
  113,377 cells), M7 19.6%, M6 9.2%, 1,277,464 signal wire shapes on M2 to
  M7 and none outside, no M8, M9, V7 or V8 in the GDS: pass;
- views: pass (970 ports against the LEF, the netlists and the models);
- timing models: fail, 12 port checks beyond the 10 ps tolerance; the SS
  model reads up to 11.2 ps more setup slack than the flat design at the
  ingress flit inputs (``in3_data[57]``) and 10.8 ps at the downstream
  credit inputs (``out0_credit[7]``). Run 016 read 9.7 ps at worst.

Repair margins
--------------

The global route's last estimate (setup +11.11 ps, hold +3.10 ps) and the
sign-off extraction (setup +12.72 ps at SS, hold +3.03 ps at FF after 16
hold swaps) agree within the margins set from runs 012 to 016 (setup 10 ps,
hold 5 ps at the estimate): no setup swap was needed, and the flow's own
extraction read hold TNS -0.32 ps before the 16 hold swaps and 0 after. The static drop reads VDD 2.58% (0.42% below the
3% limit) and VSS 2.73% (0.27% below) after 53 rail stacks were taken out.

Release bars and release 1.2
----------------------------

``signoff run signoff/xpb_slice.toml --release -j 8`` ran in the same clone
on the same layout after the sign-off run. Its first start, at 11:11,
stopped when the disk filled up; it was started again at 11:16 on an empty
folder and gave, as it came::

    SIGNOFF FAIL xpb_slice (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The same four checks fail with the same items as in the sign-off run, and
the record check compares the 22 figures of ``runs/signoff.csv`` with this
run's and passes. Release 1.2 is this layout, commit 1423653, with that
verdict; it supersedes release 1.1 (run 016).

After the run
-------------

The testbench gained the start-order check of the reference model
(d88d863) and the fix of the ``reset_both`` overlap (c7fa0c6).
``signoff run signoff/xpb_slice.toml --only design,bench,coverage,mutants
-j 5`` on ce0086d, whose RTL is run 018's, gave design 14 of 14, bench 16 of
16, coverage 3 of 3 (lines 578 of 578, branches 247 of 247) and mutants
30 of 30 in the draw and 19 of 20 in the control draw; 108 alone survives,
and the project's formal check proves it equivalent. A clean-clone CI of
5cf5049 passed 6 of 6 in 1,403 s beside the release run.
