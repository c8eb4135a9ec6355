Run 029: port-skew repair on run 028's routed layout
====================================================

Run 028's clone (``/work/runN``, a clean clone of 3a6d716 with an empty
build folder and HOME) took main at 4359ff8, which changes only the repair
stage (``flow/route_repair.tcl``) and its list of inputs in the Makefile;
no input of the stages up to the route changed, so run 028's routed
database was kept. ``make`` then ran the repair stage, the swaps, the final
stage, GDS and the views, and ``signoff run signoff/xpb_slice.toml -j 10
--record`` ran beside the views and the project's own scripts, from 11:29
to 13:07 UTC.

Result: **SIGNOFF FAIL**, 26 passed; failed: slack and clocks; not
applicable: frozen, antenna, rebuilt, levels, faults, record. Own scripts
all pass (scan shift, four-state simulation of the final netlist, targets,
views, timing models, the port-skew bad-input test).

Repair stage (30 minutes)
-------------------------

No router marker was left after the rail stacks. The port skew on the
extracted layout read 70.8 ps at SS, and three clock nets of ingress 1's
flit clock, all crossing macro X(1,0), were detoured (``5_2_repair_skew.rpt``):

- ``clknet_0_...flit_clock``, 33.9 um of wire outside its pins' box: window
  at the 3 um pad, 13 markers of the rule check in the window before and the
  same 13 after.
- ``clknet_2_1_0_...flit_clock``, 12.8 um: at the 3 um pad one new V5 cut
  spacing on the net itself, so refused; at the 8 um pad 19 markers before
  and after, none new.
- ``clknet_4_6__leaf_...flit_clock``, 31.7 um: at the 3 um pad one new V5
  cut spacing, refused; at the 8 um pad 15 before and after, none new.

Port skew after the round: 26.7 ps (flow's figure at SS); the swap stage's
check after the route read the same 26.7 ps against its 30 ps target.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 029
   * - Port skew of ``clk``
     - 24.0 ps at SS, 20.7 at TT, 19.6 at FF (at most 47.05), pass
   * - Setup
     - +24.5 ps at SS, +163.6 at TT, +217.4 at FF, pass
   * - Hold
     - **fail** at FF: -7.0 ps from ``gen_input[1].u_ingress.flit_data[120]_reg``
       to ``gen_input[1].u_ingress.gen_slot[0].second_half[120]_reg``, 6 of
       50,676 endpoints, -14.6 ps in all; +11.2 ps at SS, +8.3 ps at TT
   * - Clock slew
     - **fail** at TT: 60.9 ps at
       ``gen_input[1].u_ingress.gen_slot[4].first_half[115]_reg/CLK``, 2 of
       24,217 pins over 60 ps
   * - Data slew
     - 0 pins over, worst 0.276 ns at FF
   * - Routing
     - 0 rule violations, 0 shorts, 0 opens; wire 1,037,708 um
   * - LVS, DRC
     - pass (LVS 0 shorts, 0 opens; DRC on the command's 112 of 560 windows)
   * - Static IR drop
     - VDD 2.64% (18.4 mV), VSS 2.90% (20.3 mV)
   * - Power at TT
     - 60.2 mW on the workload run
   * - Bench, coverage, mutants, gate-level, equivalence
     - pass (mutant 110 of the control draw survives, as before)
   * - Timing models against flat timing
     - pass, within 3.2 ps at SS

The hold miss follows from the repair: the flit registers' clock now
arrives about 45 ps earlier than with the detours, and the hold repair at
global route had been made with the detours in place. The swap stage's
hold passes, by threshold swaps only, left 7 endpoints below its 3 ps
margin, and sign-off reads 6 below zero at FF, all from the flit registers
of ingress 1 into its cell slots. The capture side of the worst path runs
through ``clkbuf_4_1__f_gen_input[1].u_ingress.gen_slot[0].second_clock``
with 55.9 ps of delay at FF on 6.3 fF.

The clock-slew miss has the same shape as the port-skew detours: after
the run, a read of the final database showed that the pin's leaf net,
``clknet_4_12__leaf_gen_input[1].u_ingress.gen_slot[4].first_clock``, has
its driver at 102.6, 144.0 um, east of macro X(1,0), and sinks west of it
from x = 60.6 um, and that its routed wire reaches north to y = 164.4 um,
round the macro (its pins lie between y = 138.4 and 149.4 um). It feeds
no port register, so the repair stage does not take it. Run 026 read
42.0 ps at TT. Neither miss was repaired in this run.
