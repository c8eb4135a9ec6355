Run 024: port registers held by the flow, clean checkout (failed)
==================================================================

A fresh clone of commit b51ef66 in ``/work/runJ``, with an empty build
folder and an empty HOME, ran ``make signoff`` once from 07:50 UTC, and
nothing was changed in the clone during the run. The machine had no swap
file: the one added by hand during run 021 was taken off before the run.
The pending list of the commit is empty. Against run 021 (release 1.4) the
commit changes the flow in three ways (run 023):

- after the tree, the branches in front of port registers that lie more
  than 12 ps off the mean arrival move to the tree nets that bring them
  nearest (``flow/port_clock.tcl``);
- stage checks print the flow's port skew at SS after the tree, after its
  repair and after the route, and stop the run above 30 ps;
- ``optimize_mirroring`` runs at the start of the stage after the
  placement and of the stage after the tree's repair, on the database read
  from disk.

Same layout from two checkouts
------------------------------

A second clean clone of the same commit, in ``/work/other_folder/runK``
(another path, its own empty build folder and HOME), ran ``make
global_route`` and ``make layout_digest`` beside the first stages of this
run, at the same thread count. ``scripts/layout_digest`` writes the DEF of
each database (placement, orientation, connectivity, wiring) and the list
of its global-route guides, and hashes both:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Database
     - DEF, both clones
     - Guides, both clones
     - Database files
     - Stage figures
   * - ``3_place``
     - 18c5051d29096401 (109,884 components)
     - none
     - byte for byte the same
     - 
   * - ``4_1_tree``
     - a2527d6266a2c8d2 (113,979)
     - none
     - byte for byte the same
     - 39,720 cells mirrored, 10 branch moves, port skew 13.5 ps in both
   * - ``4_cts``
     - 28abb890f3d876f0 (117,395)
     - none
     - byte for byte the same
     - 3,392 hold buffers, port skew 13.5 ps in both
   * - ``5_1_grt``
     - a1ef0daf17a81cdd (120,216)
     - 35fe1038b1f25165 (1,229,250 guides)
     - differ in 17.7 million bytes and in length by 36 bytes
     - 45,287 cells mirrored; estimate setup +10.94 ps, hold +5.00 ps in both

So the two checkouts give the same layout through global route: every
instance, orientation, connection and guide agrees. The global-route
database files differ in some content that the DEF and the guides do not
carry, which was not traced. At a fixed thread count the router repeated its
iterations and markers on one global route in run 008's second try, so the
routed layout is expected to follow from the same global route; a second
route of this global route was not run. The CI does not place the design, so it is not compared with the
release run; a check of a later build against this one is ``make
layout_digest`` and a comparison with the table above.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Stage
     - Ended (UTC), time
     - Result
   * - Synthesis, floorplan, placement
     - 08:08, 18 min
     - 101,267 cells at synthesis; placed database of both clones the same
   * - Clock tree
     - 08:13, 5 min
     - 186 tree buffers moved to their sinks; 39,720 cells mirrored at the
       stage's start; 10 moves of port register branches, 7 kept and 3
       taken back (the same move of ingress 0's gate, tried again in three
       rounds); ingress 2's flit gate from 44.1 to 13.5 ps off the mean;
       port skew 13.5 ps (flow's figure)
   * - Tree repair
     - 08:17, 5 min
     - 3,392 hold buffers; port skew 13.5 ps
   * - Global route, two repair rounds
     - 09:08, 51 min
     - 45,287 cells mirrored at the stage's start; estimate setup -0.30
       then +10.94 ps, hold -7.54 then +5.00 ps, both incremental routes
       kept (run 021: +10.21 and +5.01 ps after round 2, in 35 min)
   * - Detailed route
     - 11:11, 123 min
     - markers 72,720, 20,991, 19,507, 1,890, 313, 104, 51, then 36, 33,
       33, 33 in four guide-tile iterations; no stubborn-tile iteration
       ran. All 33 on M3 against VDD or VSS; 31 rail stacks taken out, 1
       kept as the last of its rail segment (VDD at 4.908, 159.570 um)
   * - Route check, swaps
     - 11:27, 15 min
     - port skew after the route 20.7 ps (flow's figure, at
       ``gen_egress[1].u_egress.out_data[82]``); 0 setup swaps, 123 swaps
       for hold and slew, every wire kept
   * - Final, GDS, views
     - 11:42, 15 min
     -
   * - Sign-off
     - 12:40, 58 min
     - SIGNOFF FAIL: routing and LVS (below)

The router's peak was 19.2 GB by its own report (19.7 GB resident in
20-second samples). The machine, 48.3 GB, had no swap; its least
available memory during the route was 26.3 GB while the CI of 16315bc ran
beside it and 28.4 GB after, 54% of the machine, so the route left more
than 10% free. It did so because this route's markers stayed in the
guide-tile iterations until the last iteration that the flow allows: the
stubborn-tile iteration, which took runs 021 and 022 to 46.0 and 44.1 GB,
never ran. The flow did nothing to bound it, and a route whose markers
take the router into that iteration may still need 45 GB or more.

Sign-off
--------

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 3295 s
           fail rules/Short/M3: 2 in .../routing/violations.txt: VDD and _018253_ at 4.797 159.570 um, VDD and _020539_ at 4.761 159.570 um
           fail shorts: 2 shorts: VDD to _020539_ on M3 at 4.761 159.570 um, VDD to _018253_ on M3 at 4.797 159.570 um
   FAIL  lvs          6 of 7 items passed, 586 s
           fail shorts: 1 shorts: VDD to _018253_ to _020539_
   SIGNOFF FAIL xpb_slice (not signed off): 26 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two shorts are the router's two markers at the one rail stack that the
flow kept. The project's own scripts after the sign-off step all passed:
scan shift through 9 chains, four-state simulation of the final netlist,
targets (56.16% utilization at the floorplan, SLVT 14.5%, 16,460 of
113,804; M7 and M6 straps 19.6% and 9.2%), views and timing models, and the
bad-input test of the port-skew stage check (13.5 ps on the tree database
as built, 95.1 ps and a stop once ingress 0's flit gate is moved onto the
root buffer's net). ``make signoff`` exited with make's error for the
failed sign-off step at 13:03, 5 hours 13 minutes after it started. Release 1.4.1 was not made: the release bars were not run on a
layout whose sign-off failed, and the number is left for the layout that
passes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Run 024
     - Run 021 (release 1.4)
     - Run 022
   * - Setup at SS, TT, FF (ps); TNS at SS
     - +14.40, +130.3, +185.4; 0
     - +14.96, +160.3, +211.0; 0
     - +23.15 at SS
   * - Hold at SS, TT, FF (ps)
     - +16.54, +8.06, +0.66
     - +16.10, +8.26, +3.10
     - +3.09 at FF
   * - Port skew at SS, TT, FF (ps); flow's figure after the route
     - 20.1, 17.9, 17.5; 20.7
     - 40.2 at SS; 43.0 (probe, run 023)
     - 53.7, 40.9, 33.5
   * - Clock slew at TT (ps)
     - 41.5
     - 43.5
     - 43.6
   * - Data slew, worst (ns)
     - 0.255 at SS, 0 pins over
     - 0.266
     -
   * - Static drop VDD, VSS
     - 2.54% (17.8 mV), 2.85% (20.0 mV)
     - 2.54%, 2.95%
     - 2.53%, 2.92%
   * - Routing; DRC; LVS
     - 2 shorts; 0 markers (112 of 560 windows); 1 short
     - clean; clean; clean
     - clean; clean; clean
   * - Rail stacks taken out (kept)
     - 31 (1)
     - 7 (0)
     - 6
   * - Router peak; least free memory
     - 19.2 GB; 26.3 GB
     - 46.0 GB; 1.5 GB (swap file present)
     - 44.1 GB; 3.6 GB
   * - Cells at synthesis, placed; utilization
     - 101,267, 113,804; 60.3% after repair
     - 101,267, 113,798; 60.3%
     -
   * - Power at TT (mW), macros
     - 60.5, 24.0 (estimate)
     - 60.6, 24.0
     -
   * - Egress flits per cycle, zero-load latency
     - 1.0, 9 cycles
     - 1.0, 9
     -
   * - Mutants, draw and control
     - 100%, 95%
     - 30 of 30, 19 of 20
     -

The worst hold is at X(3,1)'s macro enable input (``ce_in`` from
``ram_enable_reg``), +0.66 ps at FF, 2.4 ps less than run 021's worst; the
margin of run 021 is not kept. The port skew is half of run 021's and the
VSS drop 0.10 points lower.

The stack that stayed
---------------------

The core's west and east edges lie 4.4 um from the halos of the outer
macro columns, and the tap step leaves a row piece there on each of the
728 rows beside those macros. Each piece's rails join the first M5 strap
by one via stack, which the flow may not take out, since it is the last of
its rail segment. The kept stack at (4.908, 159.570) um lies in the west
corridor, through which the ingress 0 pins between y 145 and 158 um reach
the core; run 020's short to VDD lay at (4.833, 159.030) um, on the
neighbouring rail of the same corridor. Three of the stacks taken out lay
where run 021 took them out too: VDD (77.868, 179.550), VSS (203.724,
16.740) and VSS (156.300, 145.800) um. Commit 4923c8d takes the 728 row
pieces out of the floorplan with their 1,456 tap cells, so the corridors
hold no rail and no stack; its placement passes the floorplan check, and
it has not been routed.
