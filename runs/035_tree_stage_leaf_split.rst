Run 035: leaves split at the macros in the tree stage, clean clone of 4e5b7f5
=============================================================================

A clean clone of main at 4e5b7f5 ran ``make signoff`` with an empty build
folder and an empty HOME from 04:42 UTC. The commit moves the split of clock
leaves with flip-flops across a macro from the routed database (run 034) to
the tree stage: the far flip-flops get a ``BUFx4`` leaf buffer of their own,
driven by a ``BUFx12f`` beside the old leaf buffer on its input net, so the
old leaf buffer's input net is not extended round the macro. In run 034 that
extension gave a leaf buffer 86.6 ps of input slew at TT and left hold at
-4.14 ps at FF after the swaps.

The record covers the run up to the start of the detailed route. The route
started at 06:27 at 6 threads (72,600 markers after iteration 0, 21,041
after iteration 1, iteration 2 running at 09:18, 18.7 GB); the session
ended during the route, and the build folder did not outlast the machine,
so no figure below comes from an extracted or routed layout. Run 036 took
the same commit's layout code from a clean clone again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis, floorplan, placement (04:42 to 05:12)
     - 100,767 cells at synthesis
   * - Tree (to 05:17)
     - 5 of 2,156 clock nets with flip-flop sinks had flip-flops across a
       macro, two each, all in ingress 1's gated trees round macro X(1,0)
       (slot 4's and slot 5's first-half clocks, slot 1's second-half
       clock, leaves 4_6 and 4_0 of the flit clock), the same 5 as in run
       034; after the split none of 2,161; port skew 22.2 ps (target 30)
   * - Tree repair (to 05:25)
     - setup +1.19 ps at SS, hold met at FF (placement estimate); none
       across a macro; port skew 22.2 ps
   * - Global route (to 06:26)
     - no overflow; two repair rounds kept; setup +10.14 ps at SS, hold
       +5.01 ps at FF, TNS 0 at both (global-route estimate)

From ``4_1_tree_leaf_split.rpt``::

    5 of 2156 clock nets with flip-flop sinks had flip-flops across a macro
    clknet_4_12__leaf_gen_input\[1\].u_ingress.gen_slot\[4\].first_clock: 2 of 6 flip-flops across a macro
      from clkbuf_4_12__f_gen_input\[1\].u_ingress.gen_slot\[4\].first_clock at 100.9 143.9 um,
      now on clock_split_leaf_0 at 60.8 138.5 um

A probe session on ``5_1_grt.odb`` (SS, parasitics estimated from the
global route) read the five new trunk nets and leaves:

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Split
     - Trunk guides (um)
     - Leaf buffer input
     - Flip-flop clock pins
   * - 0 (slot 4, first half)
     - 60.4, 138.5 to 102.6, 167.0
     - 39.8 ps
     - 15.1 ps
   * - 1 (slot 1, second half)
     - 62.7, 135.7 to 106.0, 159.0
     - 39.3 ps
     - 16.0 ps
   * - 2 (flit clock, leaf 4_6)
     - 60.4, 147.1 to 103.7, 168.2
     - 43.7 ps
     - 16.1 ps
   * - 3 (flit clock, leaf 4_0)
     - 63.3, 116.8 to 102.6, 131.1
     - 25.8 ps
     - 14.3 ps
   * - 4 (slot 5, first half)
     - 62.7, 143.6 to 104.9, 173.3
     - 50.6 ps
     - 17.0 ps

Four of the trunks run north round the macro (its top edge is at 158.0 um),
as the leaves did before; each now carries one buffer input from a strong
driver, and the flip-flops behind it sit on a short leaf. These are
estimates at SS; sign-off measures clock slew at TT on the extracted layout.

Not run or not measured in this record: detailed route, repair stage, threshold
swaps, final stage, GDS, views, sign-off and the project's own scripts. The
clock-slew rows of run 030 stay in ``signoff/pending``.
