Run 036: clean clone of the current RTL with the route at 12 threads
====================================================================

A clean clone of main at fdabd45 (the layout code of 4e5b7f5) ran with an
empty build folder and an empty HOME from 15:34 UTC: ``make global_route``,
then ``git pull`` to ecf598f (the route stage at ``ROUTE_THREADS``, 12
unless set), then ``make signoff``. At 20:25, one minute into the repair
stage, that ``make`` was stopped and the clone pulled to 00b8456 (the
project's own scripts beside ``signoff run`` in ``make signoff``), and
``make -j4 signoff`` went on from the repair stage, which started again
from its beginning. No input of a stage that had run changed: the pulls
touched only the route stage before it ran, ``checks.mk`` and documents.
The machine had 47 GiB of memory and 48 GiB of swap files added by hand
for the route at 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis, floorplan, placement (15:34 to 16:05)
     - 100,767 cells at synthesis, as in run 035
   * - Tree and its repair (to 16:18)
     - the same 5 of 2,156 leaves split as in run 035, all round macro
       X(1,0); none of 2,161 left across a macro; port skew 22.2 ps
       after the tree's repair (target 30)
   * - Global route (to 17:20)
     - two repair rounds kept, no overflow; setup +10.14 ps at SS, hold
       +5.01 ps at FF, TNS 0 (estimate), as in run 035
   * - Detailed route (17:21 to 20:21, 12 threads)
     - 3 hours 0 minutes (8 minutes of pin access, 2 hours 51 minutes of
       routing) against 4 hours 40 minutes at 6 threads in run 032;
       72,600 markers after iteration 0, 45 before the stubborn-tile
       iteration (9th), 8 after the 10th, all on M3 against VSS, and their
       8 rail stacks taken out; peak 43.5 GB in the stubborn-tile
       iteration (19 to 21 GB before it); swap not used
   * - Repair stage (from 20:25; stopped by the end of the session)
     - none of the router's 8 markers left after the rail stacks; before
       its clock-net windows, on its own extraction: port skew 61.4 ps at
       SS at ``gen_input[1].u_ingress.flit_data[96]_reg/CLK`` (arrival
       398.3 ps, mean 337.0 ps, target 30 ps, sign-off limit 47.05 ps),
       53 endpoints below 3 ps of hold at FF, 3 clock pins of registers,
       macros and clock gates over 57 ps of slew at TT, 35 detoured clock
       nets, 12 of them to be routed again; round 1 (to 22:45) reported
       windows for 10 nets, kept those of 6 (among them
       ``clock_split_trunk_2``) and refused the other 4 for new markers
       (``clock_split_trunk_3`` and ``_4`` among them); after round 1:
       port skew 45.7 ps at ``flit_data[96]_reg`` (arrival 382.6 ps, mean
       336.9 ps), 55 endpoints below 3 ps of hold at FF, 1 clock pin over
       57 ps at TT, 7 of 29 detoured nets to be routed again; round 2 was
       running at 22:49, when this record was last written

Clock slew and port skew on the routed database
-----------------------------------------------

The repair stage's first measurement (``repair/timing_typ_0.txt`` and
``repair/skew_0.txt`` in the build folder) is the first reading of a routed
layout with the tree-stage split:

- No flip-flop clock pin is over 60 ps at TT. The two pins over 57 ps are
  the ``CLK`` pin of the clock gate
  ``gen_input[0].u_ingress.gen_slot[10].u_first_gate.u_cell`` (60.6 ps)
  and ``gen_input[2].u_ingress.gen_slot[7].first_half[50]_reg/CLK``
  (58.4 ps). The split flip-flops of ingress 1 are not among them.
- The clock gate's net ``clknet_leaf_19_clk`` is a leaf of the register
  tree: its ``BUFx8`` driver stands at (110.8, 147.4) um, east of macro
  X(1,0), with a delay buffer and another clock gate beside it, and the
  gate of ingress 0's slot 10 stands at (51.2, 166.9) um, north-west of the
  macro; the net has 19.0 fF of wire. The tree stage splits leaves with
  flip-flops across a macro, and its test would not take this net either:
  its far sink is a clock gate, and one of the two L-shaped paths to it
  passes north of the macro. The repair stage does not take it, since its
  wire leaves its pins' box by less than 5 um.
- The port skew is 61.4 ps at ``flit_data[96]_reg``, one of the two
  flip-flops that the split moved to ``clock_split_leaf_2``: its trunk net
  ``clock_split_trunk_2`` runs round the macro with 19.8 um of wire outside
  its pins' box, and the clock reaches the flip-flop 61.4 ps after the mean
  of the 928 port registers. The repair stage lists the trunks of splits 2
  and 3 among the nets on port registers' clock paths that it routes again.

A probe session (``openroad`` at 2 threads beside the run) read the same
database with the repair stage's extraction at TT and every input pin of
the clock nets, buffer inputs included: 81 of 28,516 are over 60 ps, the
worst 136.5 ps at the inputs of the register file's leaf buffers
(``clkbuf_leaf_157_clk_regs/A`` and its siblings on
``clknet_6_63__leaf_clk_regs``), 113.1 ps at the root buffer's input, and
96.2 ps at the input of ``clock_split_driver_1``. The constraints set no
limit on clock-path slew, and sign-off's clocks check counted 24,217
clock pins in run 030, the number of flip-flops, so these are not sign-off
items; they are listed as a weakness.
