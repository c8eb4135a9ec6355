Run 021: channel relief in the flow, clean checkout
==================================================

A fresh clone of commit e986f6d in a folder of its own, with an empty build
folder and an empty HOME, ran ``make signoff`` once from 20:21 UTC, and
nothing was changed in the clone during the run. Its sign-off step ended at
00:19. Against run 020 the commit carries three changes to the flow:

- the placement keeps the channel between the west cluster's southern
  macros (x 42 to 66 um, y 48 to 110 um) at half density in both global
  placements, with a partial blockage that is taken out before the
  legalizer (run 019's probe);
- the router runs at 6 threads instead of 12, since its stubborn-tile
  iteration took 36.7 GB at 6 threads in run 019's probe and grew past
  40 GB at 8 and 12 threads in earlier runs;
- the synthesis reads its sources by their path in the checkout (after run
  020).

The pending list of the commit is empty, since run 019's probe on the
relieved placement left nothing for a row to name. The RTL is run 020's.

Repeatability
-------------

A clean-clone CI of the same commit ran in another folder beside the first
stages. Its synthesized netlist and its floorplan database are byte for
byte those of this run, so the synthesis no longer depends on the folder.
The placed databases differ in the orientation of 6 cells
(``DPL-0020``: 39,720 cells mirrored here, 39,722 in the CI clone); every
location is the same. ``optimize_mirroring`` called again on this run's
placed database in five fresh processes, at 1 and 6 threads, mirrored the
same 4,864 cells each time, so the call repeats on a database read from
disk and differs only inside the placement's own session, after the global
placements and the legalizer. Two runs of the same commit therefore need
not give the same layout; run 020's difference from run 018 (40,367 against
40,369 cells mirrored) may have the same cause besides the wire names. The
cause inside the session is not found.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 15 min
     - 101,267 cells at synthesis; the channel at 26.5% cell area, 5.43
       pins and 0.456 clock sinks per um2 against 42.7%, 10.32 and 0.638
       in the core (run 018: 54.0%, 10.77 and 1.002 in the channel)
   * - Clock tree
     - 5 min
     - 186 tree buffers moved to their sinks, 47 um on average
   * - Global route, two repair rounds
     - 35 min
     - estimate setup -449.63, +7.94, +10.21 ps and hold -57.35, -5.66,
       +5.01 ps; no overflow, both incremental routes kept; 1,270,997 um,
       M3 at 38.26%
   * - Detailed route
     - 116 min
     - 72,463, 21,154, 19,623, 1,956, 328, 154, 77, 46, 46, 10, 7
       markers; all 7 on M3 against VDD or VSS; 7 rail stacks taken out,
       none kept; peak 46.0 GB at 6 threads (below)
   * - Threshold swaps
     - 11 min
     - 0 swaps for setup, 53 for hold and slew, every wire kept; setup
       +14.96 ps at SS by the flow's extraction
   * - Final, GDS, views
     - 13 min
     - 113,798 cells
   * - Sign-off step
     - 42 min
     - SIGNOFF PASS (below)

The router's memory
-------------------

The stubborn-tile iteration, the ninth, followed a guide-tile iteration
that changed nothing (46 and 46 markers), as in run 019, and took the
router from 16.6 GB to 46.0 GB by its own report in 19 minutes, against
36.7 GB in run 019's probe at the same thread count. At 23:05, with 2.8 GB
of the machine's 48 GB left, a 24 GB swap file was added to the machine
(not to the clone) as a guard; the kernel swapped out no page during the
run (``pswpout`` 0), and the lowest free memory read 1.5 GB at 23:11. The
route thus fits only just at 6 threads; the memory of that iteration grows
with the threads and with the layout, and a run on a machine of the same
size without swap may lose the route. A thread count of 4, or a bound on
the iteration, is not tried.

Sign-off
--------

The sign-off step ended::

    SIGNOFF PASS xpb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 020
     - Run 021
   * - Setup at SS, TT, FF
     - +9.40, +167.7, +224.4 ps
     - +14.96, +160.3, +211.0 ps
   * - TNS at SS
     - 0
     - 0
   * - Hold at SS, TT, FF
     - +10.46, +7.52, +3.04 ps
     - +16.10, +8.26, +3.10 ps
   * - Data slew, worst at SS
     - 0 over, 0.261 ns
     - 0 over, 0.266 ns
   * - Clock slew at TT, port skew at SS
     - 59.766 ps, 23.4 ps
     - 43.517 ps, 40.2 ps (at most 47.05)
   * - Routing, DRC, LVS
     - 1 short, 0, 1 short
     - 0 violations, 0 shorts, 0 opens of 115,268 nets; 0 markers in 112
       of 560 windows; 0 shorts, 0 opens
   * - Static drop, VDD and VSS
     - 2.57%, 2.73%
     - 2.54% (17.7 mV), 2.95% (20.7 mV), both at ``clkbuf_2_1_0_clk``
       at 102.8, 111.0 um
   * - Power at TT
     - 60.48 mW
     - 60.55 mW (macros 24.04 mW)
   * - Mutants, draw and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (108 survives)
   * - Egress flits per cycle (seed 1), zero-load latency
     - 1.0, 9 cycles
     - 1.0, 9 cycles
   * - Cells after repair, utilization
     - 113,377, 60.1%
     - 113,798, 60.3%

The worst setup path runs from ingress 2's priority 6 open-slot register
to the enable of slot 7's second-half clock gate; the worst hold at FF is
the crosspoint's macro enable of X(2,1). The clock slew of run 020's slot 4
leaf is gone, since its sinks no longer sit on both sides of the macro;
the worst clock pin is now ingress 1's priority 7 queue register at 43.5 ps.
The repair margins held: the global route's estimate after its second
round read setup +10.21 ps and hold +5.01 ps, and sign-off reads +14.96 ps
and, after the swaps to a 3.0 ps hold target on extracted parasitics,
+3.10 ps at FF. Two margins are thin: the static drop of VSS is 0.05% below its 3% limit at
the core clock's second-level tree buffer beside the west cluster's
northern east macro, and the port skew at SS is 6.9 ps below its limit.

Own scripts
-----------

The project's scripts after the sign-off step all passed in the same run,
and ``make signoff`` exited 0 at 00:36: scan shift through the 9 chains of
the final netlist, the four-state reset simulation (every output known for
512 ns after both resets), the targets (56.16% utilization at the
floorplan, SLVT 14.5% or 16,526 of 113,798 cells, M7 and M6 tracks under
straps 19.6% and 9.2%, 1,276,041 signal shapes on M2 to M7 and none
outside, no shape on M8, M9, V7 or V8), the views (970 ports) and the
timing models behind three driving cells (``BUFx4`` within 0.0 ps,
``BUFx2`` -3.8 to +4.7 ps, ``BUFx12f`` -6.9 to +4.9 ps, against 10 ps).

CI
--

The clean-clone CI of e986f6d (``.ci/run`` under an empty environment)
passed 6 of 6 in 1,025 s (17.1 minutes), from 20:22 beside the synthesis,
placement and clock tree of this run. A clean-clone CI of d5dc141, whose
code is e986f6d's, passed 6 of 6 in 1,319 s (22.0 minutes) alone.

Release bars and release 1.4
----------------------------

``signoff run signoff/xpb_slice.toml --release -j 8 --out
build/signoff_release`` ran in the same clone on the same layout from
00:23, after the sign-off step had written ``runs/signoff.csv`` and beside
the project's own scripts, and gave, as it came::

    SIGNOFF PASS xpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the 22 figures of ``runs/signoff.csv`` with this
run's and passes. Release 1.4 is this layout, commit e986f6d, with that
verdict; it supersedes release 1.3 (run 020).
