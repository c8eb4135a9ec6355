Run 023: probes on run 021's databases (port skew, mirroring, router memory)
============================================================================

Probes on the databases and sign-off folder of run 021 (commit e986f6d),
read from disk; no sign-off run. They decided the flow changes of commit
b51ef66.

Where the port skew comes from
------------------------------

Sign-off's clocks check holds every register on a port path within 5% of
the period (47.05 ps) of the mean late arrival at the registers of ``clk``.
Sign-off's own table of run 021 (``timing/func/SS``) gives a mean of
316.3 ps over 24,148 registers and 878 registers on port paths by their
hold paths (921 with setup paths too; the figure is 40.2 ps either way).
By unit, the flit registers of the four ingress ports lay at:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Registers
     - Count
     - Off the mean at SS (ps): least, mean, most
   * - ``gen_input[0].u_ingress.flit_data``
     - 128
     - -1.3, +3.7, +8.9
   * - ``gen_input[1].u_ingress.flit_data``
     - 128
     - -20.4, -13.4, -9.0
   * - ``gen_input[2].u_ingress.flit_data``
     - 128
     - +23.0, +30.0, +40.2
   * - ``gen_input[3].u_ingress.flit_data``
     - 128
     - -8.1, -4.3, -1.2
   * - ``gen_egress[1].u_egress.out_data``
     - 128
     - -14.5, +6.1, +27.8

Each ingress port's 128 flit registers hang behind one clock gate
(``u_flit_gate``, ``ICGx1``) with a gated tree of its own, four levels
deep. The tree database (placement estimate, slow corner, M5 wires) traces
ingress 2's gate to the leaf net ``clknet_leaf_31_clk`` (203.5 ps at its
driver); the gate's output reaches 279.6 ps, and its tree crosses the
macro column twice: the gate at (74.7, 59.9) um, the tree's root buffer at
(57.2, 76.7), its first level at (109.9, 63.2), and leaf buffers back at
x = 48.7 um, 66 um of wire from the level above. Its registers arrive at
396 to 402 ps, 30 to 44 ps after the mean of 358 ps there. Ingress 1's
gate drives a tree of 77 ps from gate to registers, ingress 2's one of
120 ps. The other port registers sit on leaf buffers of the ungated tree,
those of egress 1 up to 19 ps late. Nothing in the flow looked at these
arrivals: the tree builder balances its clusters, and run 022 put the same
registers 54 ps late.

The flow's figure
-----------------

``flow/port_clock.tcl`` measures the same quantity in the flow's sessions:
the largest distance between the late rising arrival at a port register's
clock pin and the mean over all registers of ``clk`` (macros out), at the
slow corner. A port register is one with a path from an input port (not a
clock source, nor the scan enable, which the flow leaves free and sign-off's
mission mode holds) or to an output port, by ``get_fanout`` and
``get_fanin`` over enabled arcs. On run 021's tree database it finds the
921 registers of sign-off's table, the same set as with the scan enable
held. Its figures on run 021:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Database, parasitics
     - Flow's figure (ps)
     - Register
   * - Tree (``4_1_tree``), placement estimate
     - 44.1
     - ingress 2 ``flit_data[11]``
   * - Repaired tree (``4_cts``), placement estimate
     - 44.0
     - the same
   * - Routed, the flow's extraction, slow and fast corners loaded
     - 43.0
     - the same
   * - Final, sign-off's SS parasitics
     - 43.0
     - the same

Sign-off gives 40.2 ps for that layout, so the flow's figure stands 2.9 ps
above it; the mean differs by 24 ps between the two sessions (340.5 and
316.3 ps), the distance by less. The flow's target is set from these: the
specification's 47.05 ps, less the 13.5 ps between runs 021 and 022, less
3.5 ps for the flow against sign-off: 30 ps.

Balancing the branches
----------------------

After the tree, each port register's branch is the first clock gate on its
way to the root, or else its leaf buffer; the branch's clock input can move
to another net of the ungated register tree. Trials on run 021's placed
database, each the tree stage alone:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Trial
     - Figure after the tree (ps)
     - What it showed
   * - Every branch whose centre lay more than 4 ps off, taps within 60 um,
       three rounds
     - 45.5
     - 140 moves; branches piled onto the same taps, whose arrivals then
       moved, and ingress 2's gate swung between two taps (+36, +7, +28 ps)
   * - Only branches with a register more than 12 ps off, one branch a tap
       a round, a move taken back when its branch ends worse, before the
       legalizer
     - 22.8
     - 12 moves; the legalizer, which moves the tree buffers placed at
       their sinks, came after and shifted them again
   * - The same after the legalizer, taps within 45 um
     - 22.2
     - 27 moves; ingress 2's gate from 52.2 to 21.5 ps off. The tree's
       repair then ended with TNS 0 at both corners and the figure
       unchanged (22.2 ps)
   * - The same, clock gates with taps up to 80 um
     - 21.3
     - 27 moves; ingress 0's gate moved too (23.3 to 9.5 ps off). Ingress
       2's gate could go one tree level higher only (30 ps earlier, too
       much for its 7 to 21 ps): the levels lie about 27 ps apart

The last setting is the flow's. The check after the tree then stops a
database whose ingress 0 gate is moved onto the root buffer's net (87.7 ps,
``scripts/tests/check_port_skew_bad``, 53 s), and it would have stopped run
021's own routed layout (43.0 ps against 30).

Mirroring
---------

``optimize_mirroring`` on run 021's placed database, read from disk, in a
process started in ``/tmp/a`` and in another started in a folder 50
characters deeper with a copy of the database under another name and a
3,000-character variable in its environment, at 6 threads, mirrored the
same 4,864 cells with the same orientations (one MD5 over every instance's
name and orientation) as the five calls of run 021's record at 1 and 6
threads. The call repeats on a database read from disk; the difference
between clones arises in the session of the global placements and the
repair. The flow now mirrors at the start of the next stage, on the database
as written: the placement's at the start of the tree stage, the repaired
tree's at the start of the global route. The cause inside the placement's
session is not found.

Router memory
-------------

The router's source (``FlexDR::stubbornTilesFlow``) builds, for each box
around a cluster of markers, workers at three DRC costs and three marker
costs, nine a box, creates the workers of every batch up front, runs each
batch in parallel and clears it only when the whole batch is done, so the
workers of a batch are all held at once. Its growth so follows the
markers and boxes at that iteration, not the thread count: 27 GB or more
at 12 threads with 58 markers (run 008, killed at the machine's 47 GB),
29 GB at 6 threads with 46 (run 021, peak 46.0 GB), and a peak of 44.1 GB
at 6 threads with 59 (run 022). Fewer threads would lengthen the route
without bounding the peak; the iteration has no bound of its own in the
command (``detailed_route`` offers only ``-droute_end_iter``, and ending
before it left 58 markers in run 008). Reading only the LEFs and the
database instead of the Liberty views saves 0.3 GB (0.60 against 0.30 GB
resident after the read). The route is left as it was; run 024 measures its
peak without the swap file.
