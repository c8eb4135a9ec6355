Run 016: clock cells held in the repair rounds, end stacks, clean checkout
==========================================================================

A fresh clone of commit c62a967, with an empty build folder and an empty
HOME, ran ``make signoff`` on the frozen RTL. Against run 014 it carries
three flow changes and one model change:

- Global route: each repair round keeps its incremental route when that
  route leaves no overflow, and every net is routed again only on GRT-0116
  or GRT-0228; the rounds go on until a kept round's estimate shows no hold
  or slew violation, four at most (226ee70).
- Global route: the 3,030 cells that drive clock nets (clock buffers and
  gates) are fixed in place for the repair rounds (c62a967).
- Power grid: each rail segment keeps its first and last stack to M5 beside
  the staggered ones (226ee70).
- Macro model: the command must hold from a quarter to three quarters of
  each clock period (3b8ebb1); sign-off's simulations and the own scripts
  read it, no flow stage does.

A first clone of 226ee70 started ``make signoff`` at 21:26 and was stopped
at 22:10 in its global route's first repair round, when the probe below
with free clock cells showed that keeping the incremental routes alone did
not hold the repaired hold; the run recorded here started afresh at 22:11.

Probes on run 014's clock tree
------------------------------

Each probe ran the global-route stage at 4 threads on run 014's tree
database (``4_cts.odb`` of commit 6a3aa54's flow) beside other work.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Estimate after the round
     - Run 014 (full route after each round)
     - Kept incremental route, clock cells free
     - Kept incremental route, clock cells fixed
   * - Round 1: setup, hold, slew pins
     - -43.92 ps, -54.36 ps, not counted
     - -48.75 ps, -63.37 ps, 19
     - +2.72 ps, -4.38 ps, 0
   * - Round 2: setup, hold, slew pins
     - -6.11 ps, -64.71 ps, not counted
     - stopped
     - +10.83 ps, +5.01 ps, 0

In every column the first round inserted 1,621 slew buffers and 1,909 hold
buffers and its legalization moved cells by up to 20 um. With the clock
cells free, keeping the incremental route left hold at -63.4 ps, as bad as
after run 014's full routes, so the moves of clock buffers and gates, whose
nets were then routed again, took the hold, not the full route alone. With
those cells fixed the first round's estimate read -4.38 ps (43 endpoints,
TNS -12.3 ps), and the second round (71 slew buffers, 43 hold buffers,
3.3 um of movement at most) ended with its routes kept and no violation,
so the stage stopped there with no overflow, with 110,507 cells counted
by the legalizer, which leaves out the 3,030 fixed clock cells (113,537 in
all, against 114,298 in run 014). The probe with free clock cells was stopped in its
second round.

The static grid probe (``analyze_power_grid`` with inputs at 20% activity,
so its figures compare only with each other) rebuilt the grid on run 014's
global-route database: the staggered stacks alone read VSS 56.1 mV and VDD
44.3 mV, with each segment's end stacks kept VSS 46.7 mV and VDD 44.0 mV,
for 888 more stacks on each net (VDD 10,163 of 18,362 kept, VSS 10,143 of
18,307).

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
     - 99,699 cells at synthesis, as run 014; the floorplan kept 10,163 of
       18,362 VDD stacks and 10,143 of 18,307 VSS stacks
   * - Tree and its repair
     - 6 min
     - as run 014
   * - Global route, two rounds
     - 36 min
     - first route setup -81.8 ps, hold -44.9 ps; round 1: 1,623 slew
       buffers on 727 nets, 17 setup buffers, 809 hold buffers, cells moved
       19.0 um at most, its incremental route kept, setup -6.12 ps, hold
       -2.56 ps, no slew violation; round 2: 65 slew buffers on 48 nets,
       69 hold buffers, 3.3 um at most, kept, setup +11.37 ps, hold
       +5.00 ps, no slew violation, no overflow; 112,456 cells (109,426
       counted by the legalizer and 3,030 fixed clock cells)
   * - Detailed route, ten iterations
     - 57 min, 20.2 GB peak
     - markers 72,372, 21,373, 20,252, 2,183, 367, 149, 105, 75, 52, 51,
       40 (23 spacing, 16 shorts, 1 corner spacing, all on M3; 29 against
       VSS, 11 against VDD)
   * - Threshold swaps
     - 8 min
     - no setup swap (setup +6.62 ps at SS); 22 for hold (-4.78 ps, TNS
       -14.66 ps at FF, to +3.00 ps); no slew violation before or after
   * - Final, GDS, views
     - 13 min
     - setup and hold TNS 0 on the extraction, 758,179 instances with
       fillers, 35,914 um2 of cells

Against run 014 the global route took 36 minutes instead of 59, since no
round routed every net again, and it ended with hold at +5.00 ps instead of
-64.71 ps. The first route of this floorplan read hold -44.9 ps against
-69.1 ps on run 014's; the repair rounds start from that route, and with
the clock cells fixed the legalization left the clock trees' routes as they
were, so each round's repair held. The markers that the router left fell
from 61 to 40, and its shorts from 29 to 16. Of the 40, 22 lie between and
beside the west cluster's southern macros (x 54 to 124 um, y 48 to 97 um),
among ingress 2's slot registers and their clock trees, as in run 014.

The swap stage wrote its databases before each extraction, and the GDS
stream's via count, the views and the sign-off's DRC found every wire in
place.

Pending list before the sign-off step
-------------------------------------

``make signoff`` ran once, from 22:11 to 01:22 UTC, in the clone. Its
sign-off step reads ``signoff/pending`` when it starts, and a row under
which nothing fails is itself a failure, so the rows had to match the
outcome before that step began. At 00:30, while the views were being
written, the clone was advanced to d20c614, whose only change against
c62a967 is the pending list (c7f9c56 and d20c614): the hold, slew and IR
rows were removed and the routing and LVS rows took this run's figures.
The decision rested on the flow's own extraction (hold +3.00 ps at FF, no
slew violation), a timing session on the final SPEF at SS (hold +9.81 ps)
and the static grid probe on this run's routed database (VDD 44.0 mV,
VSS 46.5 mV, against 44.4 and 54.4 mV on run 015's final layout, where
sign-off read 2.83% and 3.22%). No stage before the sign-off step reads
the pending list.

Sign-off
--------

``signoff run signoff/xpb_slice.toml -j 12 --record`` gave::

    SIGNOFF OPEN xpb_slice (not signed off): 25 passed; open: routing, lvs, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - slack
     - pass: setup +6.62 ps at SS, +164.1 ps at TT, +229.9 ps at FF; hold
       +9.81 ps at SS, +8.00 ps at TT, +3.00 ps at FF (run 014: -0.13,
       -24.7 and -38.2 ps)
   * - electrical
     - pass: no pin over the slew limit, worst 0.257 ns at SS
       (``place17155/A``); capacitance worst 13.4 fF of 23.0 fF at SS
   * - clocks
     - pass: clock slew 44.7 ps at TT; port skew 40.4 ps at SS against
       47.05 ps (20.3 ps in run 014)
   * - ir
     - pass: VDD 2.56% (17.9 mV at 167.5, 105.0 um), VSS 2.81% (19.7 mV at
       211.3, 96.1 um); run 014 read VSS 3.22% at the end of a rail segment
   * - power
     - 59.65 mW at TT in the workload (macros 24.0 mW, estimate)
   * - drc
     - pass (kit deck, 258 rules, sampled windows)
   * - routing
     - open: the router's 40 markers on M3 (23 spacing, 16 shorts, 1 corner
       spacing) and 15 shorts traced on M3; 0 opens, nothing above M7
   * - lvs
     - open: 2 shorts, VDD to ``_070120_`` and two clock nets, VSS to three
       signal nets, from the router's short markers
   * - mutants
     - pass: 30 of 30 caught in the draw, 19 of 20 control mutants (104
       survives; proved equivalent by the project's formal check)
   * - goals
     - open: egress 0.998; zero-load latency 10, die 52,572 um2 pass

The project's own scripts in the same ``make signoff`` all passed, and
``make signoff`` exited with status 0 at 01:22: scan shift through 9
chains (8 x 2,986 or 2,987 flops and 37), four-state reset simulation of
the final netlist, targets (utilization 55.74% at the floorplan, SLVT
14.9% or 16,810 of 112,456 cells, M7 19.6%, M6 9.2%, 1,259,164 signal
wire shapes on M2 to M7 and none outside, no M8, M9, V7 or V8 in the GDS),
views (970 ports) and the timing models (worst difference +9.7 ps, ingress
flit setup at SS, against 10 ps; run 015 had +10.9 ps).

Release bars and release 1.1
----------------------------

``signoff run signoff/xpb_slice.toml --release -j 8`` ran in the same
clone on the same layout after the sign-off run, beside the own scripts,
and gave, as it came::

    SIGNOFF FAIL xpb_slice (not signed off): 26 passed; failed: routing, lvs, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the three checks that the
sign-off run left open fail here; the record check, which compares the
figures with ``runs/signoff.csv`` of this run, passed 22 of 22. Release 1.1
is this layout: built from commit c62a967 with the pending list of
d20c614. It supersedes release 1.0 (run 015), whose layout came from run
014's routing and failed hold, slew and IR drop as well. It is not signed
off: the router's 40 markers, the 2 LVS shorts and the throughput goal
stand in ``signoff/pending`` with their figures and causes.

A clean-clone CI of ad711d3 (this run's documents) passed 6 of 6 in 18.9
minutes beside the release run.
