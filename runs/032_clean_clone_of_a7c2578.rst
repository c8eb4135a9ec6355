Run 032: clean clone of a7c2578 to the route
=============================================

A clean clone of main at a7c2578 ran ``make signoff`` with an empty build
folder and an empty HOME, from 04:17 UTC, to rebuild the layout on which
sign-off had failed on the clock slew at TT (61.2 ps at
``gen_input[1].u_ingress.gen_slot[4].first_half[115]_reg/CLK``, 2 pins,
run 030), and to read the cause on a database of the current netlist.

Result: the run reached the repair stage and was stopped there when the
machine's session ended (``make: ... 5_2_repair.odb ... Killed`` at 12:07
UTC, after 56 minutes of the repair stage). No sign-off was run. The
databases of the stages up to the route were kept in the build folder, and
run 033 took them on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis (04:17 to 04:18)
     - the same netlist as run 028 (``1_synth.v`` of the same content);
       24,217 scan flip-flops and 134 clock gates
   * - Placement, tree, tree repair (to 04:56)
     - port skew 11.4 ps after the tree's repair (target 30 ps)
   * - Global route (to 06:04)
     - both repair rounds kept their incremental routes with no overflow;
       TNS 0 at SS and at FF on the estimate
   * - Detailed route (06:04 to 11:01)
     - 4 hours 40 minutes at 6 threads, peak 39.7 GB (the stubborn-tile
       iteration ran); 11 markers, all against the grid on M3, and their
       11 rail stacks taken out
   * - Repair stage (from 11:03)
     - no router marker left after the rail stacks; stopped in its
       clock-net windows by the end of the session

Cause of the clock-slew miss, read on this run's databases
-----------------------------------------------------------

On the tree's database (``4_cts.odb``) the leaf net
``clknet_4_12__leaf_gen_input[1].u_ingress.gen_slot[4].first_clock`` is
driven by a ``BUFx16f`` SLVT buffer at (102.3, 143.9) um, east of macro
X(1,0) (66.9 to 100.2 um by 111.2 to 158.0 um), and has six flip-flops and
one dummy load; ``first_half[103]_reg`` and ``first_half[115]_reg`` lie at
x = 60.5 to 60.9 um, west of the macro, and every other leaf of that gated
clock lies east of it. The leaf buffer is the kit's strongest SLVT buffer
already, so no swap or sizing reaches the two pins; only a buffer beside
them does.

A script that lists every clock net with a flip-flop sink across a macro
(both L-shaped paths from the driver's output to the clock pin through a
macro's box) found 5 leaves with two such flip-flops each, all in ingress
1's gated trees round macro X(1,0): slot 4's and slot 5's first-half
clocks, slot 1's second-half clock and two leaves of the flit clock (the
nets that gave run 028 its port skew of 70.8 ps). The same script counts
trunk nets between buffers across macros too (51 more nets, buffers and
macro clock pins as sinks); those are not leaves.

Probe of the clock-split stage on this run's routed database
-------------------------------------------------------------

``flow/clock_split.tcl`` of 0eefc7b ran on a copy of the build folder with
this run's ``5_2_route.odb`` in place of the repair stage's database
(15:37 to 16:25 UTC, 6 threads, beside run 033's repair stage). Its report
(``5_2_split.rpt``) read:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Before, flip-flop clock pins over 57 ps at TT
     - 4: ``flit_data[96]_reg`` 79.1 ps and ``flit_data[97]_reg`` 78.9 ps
       (the flit clock's leaf, which the repair stage routes again),
       ``first_half[115]_reg`` 60.9 ps and ``first_half[103]_reg``
       60.9 ps
   * - Splits
     - 5 of 2,156 clock nets with flip-flop sinks, 2 flip-flops each, a
       ``BUFx4`` SLVT buffer each (20 minutes with the router's pin
       access)
   * - Window (53.0, 118.0 to 132.8, 183.5 um), pad 3 um
     - 69 markers in the window before and after, none new (18 minutes,
       peak 6.4 GB)
   * - After, flip-flop clock pins over 57 ps at TT
     - none; the split flip-flops read 9.4 to 14.7 ps
   * - Clock-buffer inputs on the 10 nets, which sign-off's clock-pin
       count leaves out
     - up to 91.0 ps before (``clkbuf_4_0__f`` of slot 1's second-half
       clock) and up to 98.0 ps after (``clkbuf_split_0``, fed round the
       macro by slot 4's first-half clock net)

The probe was not taken through the swaps, the final stage or sign-off.
