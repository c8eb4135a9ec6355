Run 020: timing models at their driving cells, clean checkout
=============================================================

A fresh clone of commit 638db2a in a folder of its own, with an empty build
folder and an empty HOME, ran ``make signoff`` once from 14:34 UTC, and
nothing was changed in the clone during the run. Its sign-off step ended at
17:37. Against run 018 the commit carries the timing models written with the
constraints' driving cells and the model check behind three driving cells
(run 019), the testbench of ce0086d, and run 018's four misses (routing,
DRC, LVS, clock slew) in the pending list. Its RTL and every flow stage up
to the final database are run 018's.

A layout of its own
-------------------

The run was expected to give run 018's layout again, and it did not.
Yosys writes the path of the source file into the names of some wires
(``step$func$/work/runH/rtl/xpb_crosspoint.v:156$556``), and the two clones
lay in different folders, so 504 wire names of the synthesized netlists
differ and nothing else. From the floorplan on the databases differ: the
placement mirrored 40,367 cells against 40,369 and ended at 771,023.1 um
against 771,023.4 um, and the router's counts differ from its first
iteration (74,058 against 74,204). ``flow/synth.tcl`` now reads each source
by its path in the checkout, so the netlist no longer depends on the
folder (after this run, not used in it).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 17 min
     - 101,267 cells at synthesis, 56.2% utilization at the floorplan
   * - Clock tree
     - 6 min
     - 378 tree buffers moved to their sinks, 36 um on average
   * - Global route, two repair rounds
     - 33 min
     - estimate setup -89.77, +3.02, +11.11 ps and hold -29.29, -0.87,
       +3.10 ps, no overflow, both incremental routes kept
   * - Detailed route
     - 62 min
     - 74,058, 21,810, 20,304, 2,128, 370, 157, 95, 67, 60, 60, 58
       markers, every one of the 58 on M3 against VDD or VSS; 56 rail
       stacks taken out, one kept as the only stack of its rail segment;
       peak 20.5 GB at 12 threads
   * - Threshold swaps
     - 8 min
     - 18 swaps, every wire kept; setup +9.40 ps at SS by the flow's
       extraction
   * - Final, GDS, views
     - 12 min
     - 113,377 cells, 60.1% utilization
   * - Sign-off step
     - 44 min
     - SIGNOFF FAIL (below)

Sign-off
--------

The sign-off step ended::

    SIGNOFF FAIL xpb_slice (not signed off): 24 passed; failed: drc, clocks; open: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and LVS are open under their pending rows with one short each, of
``_017987_`` to VDD on M3 at 4.833, 159.030 um. The net belongs to the hold
buffer ``hold24630``, which lies beside the north-west corner of the northwest
macro, and the short is against the rail stack at 4.908, 159.030 um.
That stack is the only one on its rail segment (x 2.16 to 6.59 um), so the
flow keeps it rather than cut the segment off. DRC and clocks failed
because nothing failed under their pending rows. The kit deck found no
marker in its windows, and the clock slew reads 59.766 ps at TT on the same
pin as in run 018 (60.343 ps), under the 60 ps limit by 0.23 ps. The cause
of that slew, the leaf that spans the southern east macro of the west
cluster (run 019), is unchanged, so the pass is thin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 018
     - Run 020
   * - Setup at SS, TT, FF
     - +12.72, +169.5, +224.3 ps
     - +9.40, +167.7, +224.4 ps
   * - Hold at SS, TT, FF
     - +12.07, +8.00, +3.03 ps
     - +10.46, +7.52, +3.04 ps
   * - Data slew, worst at SS
     - 0 over, 0.259 ns
     - 0 over, 0.261 ns
   * - Clock slew at TT, port skew at SS
     - 60.343 ps, 22.9 ps
     - 59.766 ps, 23.4 ps
   * - Routing, DRC, LVS
     - 2 markers, 1, 1 short
     - 1 short, 0, 1 short
   * - Static drop, VDD and VSS
     - 2.58%, 2.73%
     - 2.57%, 2.73%
   * - Power at TT
     - 60.49 mW
     - 60.48 mW
   * - Mutants, draw and control
     - 29 of 30, 16 of 20
     - 30 of 30, 19 of 20
   * - Egress flits per cycle, zero-load latency
     - 1.0, 9 cycles
     - 1.0, 9 cycles

Own scripts
-----------

The project's scripts after the sign-off step all passed in the same run:
scan shift through the 9 chains of the final netlist, the four-state reset
simulation, the targets (56.16% utilization at the floorplan, SLVT 14.5% or
16,453 of 113,377 cells, M7 and M6 tracks under straps 19.6% and 9.2%, no
shape on M8, M9, V7 or V8), the views (970 ports) and the timing models
behind three driving cells (``BUFx4`` within 0.0 ps, ``BUFx2`` -2.8 to
+5.2 ps, ``BUFx12f`` -6.5 to +4.7 ps at SS). ``make signoff`` exited 2
because the sign-off run failed.

Release bars and release 1.3
----------------------------

``signoff run signoff/xpb_slice.toml --release -j 8`` ran in the same clone
on the same layout after the sign-off run, from 17:38, beside a clean-clone
CI and the detailed route of run 019's relief probe, and gave, as it came::

    SIGNOFF FAIL xpb_slice (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Routing and LVS fail on the short, which is open under the release bars,
and DRC and clocks on their stale pending rows; the record check compares
the 22 figures of ``runs/signoff.csv`` with this run's and passes. Release
1.3 is this layout, commit 638db2a, with that verdict; it supersedes
release 1.2 (run 018). The pending list on main now holds the routing and
LVS rows of this layout only.
