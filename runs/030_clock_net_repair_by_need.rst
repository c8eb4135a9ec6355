Run 030: detoured clock nets routed again where a figure needs them
===================================================================

Run 028's routed database (``5_2_route_unfilled.odb``, a clean clone of
3a6d716) was kept in its build folder, and a new clone of main at 837884f
with the repair stage of cd76522 (commit 3dde5fa of that clone; its
``flow/route_repair.tcl`` is byte for byte the one on main at cd76522,
which adds only the specification's text) ran ``make`` from the repair
stage on: the repair stage, the swaps, the final stage and GDS, then
``signoff run signoff/xpb_slice.toml -j 10 --record`` beside the views and
the project's own scripts, from 16:58 to 21:28 UTC. No input of the
stages up to the route changed, so those stages did not run again.

Result: **SIGNOFF FAIL**, 26 passed; failed: clocks and routing; not
applicable: frozen, antenna, rebuilt, levels, faults, record. Own scripts
all pass (scan shift, four-state simulation of the final netlist, targets,
views, timing models, the port-skew bad-input test). The routing check did
not judge the layout: its rule check of tile 17 was killed by the kernel
for want of memory (exit -9, a 20 GB process) while run 031's hold stage
ran beside it on the same machine. Run alone afterwards on the same build
folder (``signoff run signoff/xpb_slice.toml --only routing`` with a
folder of its own, 21:29 to 21:50 UTC, SIGNOFF PARTIAL by its nature), the
routing check passed: 0 rule violations, 0 shorts, 0 of 114,706 signal
nets open, no net above M7.

Repair stage (2 hours 16 minutes)
---------------------------------

No router marker was left after the rail stacks. Each round measured the
port skew at SS, hold at FF and clock slew at TT on one extraction, each
corner in a session of its own (``5_2_repair_skew.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 14 24

   * - Measured
     - Port skew (ps)
     - Hold below 3 ps at FF
     - Clock pins over 57 ps at TT
     - Detoured clock nets
     - Routed again in the round
   * - before the repair
     - 70.8
     - 40 endpoints
     - 4
     - 34
     - 10 selected; 7 windows stood
   * - after round 1
     - 24.9
     - 57
     - 2
     - 26
     - 8 selected; 5 stood
   * - after round 2
     - 24.6
     - 49
     - 2
     - 21
     - 2 selected; 1 stood
   * - after round 3
     - 24.7
     - 49
     - 2
     - 20
     - none left to select

The three nets of ingress 1's flit clock stood as in run 029, one at the
8 um pad and the leaf ``clknet_4_6__leaf`` now at the 3 um pad. Of the
clock nets selected for hold, those of ingress 1's slots 0, 1, 7, 9 and 10
(second clocks) and slot 5's leaf (first clock), and of ingress 2's slots
3, 4 and 5 (first clocks) stood; those of ingress 1's slots 11, 6 and 4
(second clocks, slot 4's at two levels) and slot 5's level-2 net (first
clock) did not, each with new V5 cut spacings of its own, or shorts on M5 and M6
with the via stacks down to the pins of macro X(1,0) at its west edge
(x = 66.2 to 66.9 um); at the 8 um pad the router stopped once. The
clock-slew leaf ``clknet_4_12__leaf_gen_input[1].u_ingress.gen_slot[4].
first_clock`` did not stand at either pad: both windows kept a new M6 short with
``net16858`` at 66.394, 140.944 um. Its driver lies east of the macro at
102.3, 143.9 um and two of its seven sinks (``first_half[103]`` and
``[115]``) west of it at x = 60.5 um, and all sixteen leaves of that
clock lie east of the macro, so no other leaf can take those two sinks.
Probes outside the flow, on the database after window 10 (the sixth that
stood): with
``net16858`` given guides in the window, and with a 15 um pad that
reaches above the macro's top edge, the same short stood; with 8 router
iterations the router went on into its guide-tile iterations without a
change and was stopped.

Each round moved hold elsewhere: a capture clock that arrives earlier
mends its own endpoints and puts the registers it clocks earlier as
launchers, so after round 1 the scan hops into ingress 2's slots 1, 6 and 7 came
next. After round 3 the flow read
49 endpoints below 3 ps at FF, and the swap stage's report before its
swaps read hold at -6.0 ps at ``gen_input[1].u_ingress.gen_slot[11].
second_half[99]_reg/D`` (TNS -51.0 ps) and a setup miss of -4.6 ps at SS at ``gen_input[1].gen_output[1].u_crosspoint.
gen_class[4].ready_reg``.

Swaps
-----

One setup swap (``_126603_``, OR3x1 RVT to SLVT) took setup at SS from
-4.6 to +24.4 ps; its choosing session took 31 minutes, where run 029's
swaps, final stage and GDS took 19 together with no setup miss to repair.
The hold passes took 49 endpoints below 3 ps to 1 (50 swaps, all for hold), and the
flow's worst hold at FF after them was +1.4 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 030
   * - Port skew of ``clk``
     - 22.1 ps at SS, 19.0 at TT, 19.7 at FF (at most 47.05), pass
   * - Setup
     - +24.4 ps at SS, pass
   * - Hold
     - +1.4 ps at FF (``flit_data[99]_reg`` to ``gen_slot[11].second_half[99]_reg``
       of ingress 1), +6.9 at TT, +14.5 at SS, the same in ``shift``, pass
   * - Clock slew
     - **fail** at TT: 61.2 ps at
       ``gen_input[1].u_ingress.gen_slot[4].first_half[115]_reg/CLK``, 2 of
       24,217 pins over 60 ps (run 029: 60.9 ps)
   * - Data slew, capacitance
     - 0 pins over; worst slew 0.276 ns at FF
   * - Routing
     - **error** in the whole run (tile 17's rule check killed, see above);
       alone afterwards: 0 rule violations, 0 shorts, 0 opens, pass
   * - LVS, DRC
     - pass (LVS 0 shorts, 0 opens)
   * - Static IR drop
     - VDD 2.64% (18.4 mV), VSS 2.90% (20.3 mV)
   * - Power at TT
     - 60.2 mW on the workload run
   * - Bench, coverage, mutants, gate-level, equivalence
     - pass

The hold miss of run 029 is gone: the capture clock nets that the
repair stage routed again bring their registers' clock earlier, and the
swaps took the rest. The clock-slew miss stays, a little worse than in
run 029 (61.2 against 60.9 ps), since the leaf could not be routed across
the macro and the tree above it moved.

The clone's ``flow/final.tcl`` lacks the map entry for the hold stage's
marker report that main's has; the two give the same result from the
swaps' database.

