Run 017: start-order design and rail stacks at the router's markers
===================================================================

Two changes were judged before the clean-checkout run 018: the start-order
design of the design review (third throughput design) on the frozen
floorplan, and a way to clear the router's last markers beside the rail via
stacks. Each was judged on the placement or on run 016's routed layout, not
on a whole sign-off run.

Start-order design at placement
-------------------------------

``make place`` of the design review's last form, then of the form with the
offer registered from the next count, on the frozen outline. The timing
report of the placement (``flow/place_reports.tcl``: SS, ideal clocks,
parasitics estimated from the placement, 5% derates and 28 ps uncertainty)
was also made on run 016's placement of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Frozen RTL (run 016)
     - Design review's form
     - Offer from the next count
   * - Cells at synthesis, with the macros
     - 99,699
     - 101,659
     - 101,275
   * - Standard cells, scan flops in
     - 15,746.5 um2
     - 15,978.1 um2
     - 15,956.3 um2
   * - Utilization at the floorplan
     - 55.7%
     - 56.2%
     - 56.2%
   * - Setup WNS, TNS
     - -8.10 ps, -33.2 ps
     - -55.39 ps, -91.7 ps
     - +11.10 ps (worst slack), 0
   * - Failing endpoints
     - 5, ingress write selects
     - 3, ``write_here`` of classes 4, 7 and 5 in X(0,0)
     - none
   * - Worst hold, ideal clocks
     - +12.42 ps
     - not read
     - +12.49 ps

The worst path of the design review's form starts at the queue count of
ingress 0's priority 4 (``queued[2]_reg``), passes the compare that forms the
head offer (an inverter and an OR3, 107 ps), the input arbiter and the
grant, and ends at the crosspoint's ``write_here`` flag, 911.5 ps against
856.1 ps required. That is the admit to grant to write-select path that was
the worst path of runs 010 to 016, now with the compare in front of it. The
offer was therefore made a flop of its own, loaded with ``queued_next !=
0``, which equals the compare of the registered count in every cycle (an
RTL assertion states it), and the placement was made again.

Bench on the change
-------------------

A Verilator build of the bench (``-O0``) ran its 12 runs on both forms: all
pass, ``egress_flits_per_cycle`` 1.0000 at seed 1 and
``zero_load_latency_cycles`` 9. The workload run at seeds 1 to 30 gave the
same figures on both forms at every seed: 1.0000 at 25 seeds, and 0.9793
(seed 2), 0.9640 (3), 0.9800 (7), 0.9293 (20) and 0.9273 (28). The mixed
window's idle cycles at those seeds are read in the design review (Idle
read slots of the mixed window): with every input backlogged, even lengths
and a downstream credit in every idle cycle, they are head-of-line blocking
in the ingress queues. A copy of the RTL without the refused term of the
ready flag fails the ``interleave`` run (start when refused: the second cell
came from in1, not in0). ``make model`` gave the 14 results that
``model/model.mk`` expects.

``signoff run signoff/xpb_slice.toml --only design,bench,coverage,mutants
-j 8`` on the first form of the change (76d60c7, the form with the offer
from the next count)::

    PASS  design       14 of 14 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 358 s

Lines 578 of 578 and branches 247 of 247 are covered. The mutants are 29 of
30 caught in the draw (96.7%, at least 85%) and 16 of 20 in the control
draw (80%, at least 70%, 2 others proved equivalent). The survivors are 19
(draw: ``!class_admit[c]`` inverted in the ready flag of X(2,1) class 0), 91
and 110 (control: the increment of the count of last cells spoiled in
X(3,1) class 7 and X(2,0) class 0), 97 (control: the count's saturation
stuck at 0 in X(1,0) class 6) and 108 (control: the scheduler's
``cell_sop`` inverted while no read is valid, the same edit as mutant 104 of
the frozen RTL's draw). The first four change only the order in which one
crosspoint's packets start, so no run of the bench that judges data, order
within a class or credits can see them.

Rail stacks at the router's markers
-----------------------------------

Run 016's router left 40 markers, all on M3 and all between a signal wire
and the M3 pad of a rail stack (V2 to V4 from an M2 rail to an M5 strap).
Two ways to clear them were tried on run 016's final layout, each followed
by sign-off's routing check (``--only routing`` on the changed database).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Vias
     - Sign-off's routing check
   * - Split each stack at a marker into single cuts and take out the cuts
       whose M3 pad touches the marker (the rule of the router's
       ``-repair_pdn_vias``, read in its source)
     - 50 stack vias split, 49 cuts taken out
     - 83 markers: 40 spacing, 24 end-of-line keep-out, 19 corner spacing,
       at the split pads' ends
   * - Take out each stack whose M3 pad touches a marker, whole
     - 39 stacks (117 vias: 11 VDD, 28 VSS)
     - no marker, no open, no short (only the pending row failed, since
       nothing failed under it)

With the 39 stacks taken out, sign-off's grid check passed (7 of 7), and
the static grid probe (``analyze_power_grid`` at SS with inputs at 20%
activity, so its figures compare only with each other) read the same worst
drop before and after: VDD 44.0 mV, VSS 46.5 mV. Every stack taken out had
2 to 37 other stacks on its rail segment. The whole-stack removal became
``flow/rail_stacks.tcl``, called after the router in
``flow/detail_route.tcl``; it keeps a stack that is the last of its rail
segment, and it stops on a line of the router's report that it cannot read
or a violation without its box (both seen to stop it on made-up reports).

The router's own ``-repair_pdn_vias M3`` was also run as it is, a detailed
route with it on run 016's global-route database at 12 threads, at the
lowest priority beside the other work (1 h 3 min, 20.3 GB peak). While it
routes, it ignores violations against the grid on M3; here its counts
matched run 016's at every iteration (72,372 to 40), so that made no
difference. It then reported ``Removed 49 pdn vias on layer M3``, the same
49 cuts as the split above, and sign-off's routing check on its database
found the same 83 markers (40 spacing, 24 end-of-line keep-out, 19 corner
spacing).
