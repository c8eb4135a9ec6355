Clean-checkout rebuild with the repaired tree, scan walk and grid
=================================================================

A fresh clone of the repository, with an empty build folder and an empty
HOME, built the slice from the RTL with ``make``. The first attempt, at
commit 65af5fd, stopped at once: the final stage's stamp hashed the routed
database, which a clean checkout does not have yet (fixed in a514e78). The
run then went on at the commits below, each time restarting ``make`` from
the first stage whose inputs had changed; platform, synthesis, floorplan
and placement ran once, at a514e78.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Commit
     - Stages
     - What changed and what the stage gave
   * - a514e78
     - platform to placement
     - Gated-branch tree buffers moved to their registers, M6 supply pairs
       at the north and south core edges (M6 share 8.2% to 9.2%).
       Placement 20 minutes.
   * - 4ee6040
     - tree, stopped in global route
     - Scan chains gathered by leaf in the order of their mean position:
       hold buffers at the tree stage 11,871 (run 007) to 2,339, but the scan
       hops grew from 82,600 to 300,100 um, and global routing read
       1.51 million um and -224 ps of setup before repair (run 007:
       1.23 million, -58 ps). The run was stopped.
   * - 87d1eef, bafc262
     - tree, repair, global route
     - Scan chains walked by nearest flop, finishing a leaf before leaving
       it: hops 83,888 to 79,565 um, hops that change leaf 17,085 to 4,105.
       Global-route repair with a 20% slew and 10 ps setup margin.
   * - bafc262
     - detailed route, killed
     - Markers 76,099, 17,527, ... 62, 61, 61 over ten iterations; the
       router then began its stubborn-tile iteration (the 11th), grew past
       41 GB and was killed without a database, 1 hour 45 minutes in (the
       first 35 minutes beside a CI run).
   * - 18ecf4c
     - detailed route to sign-off
     - The router stops after ten iterations; ``make signoff`` runs from the
       global route to the end.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run 007 (old tree and chains)
     - Run 010
   * - Tree buffers moved to their registers
     - none
     - 205, 39 um on average
   * - Clock pins over 60 ps at SS, placement estimate
     - 162 (worst 129 ps)
     - 0 (worst 47 ps)
   * - Mean flop arrival at SS
     - 353.6 ps
     - 354.0 ps
   * - Hold endpoints before repair, tree stage
     - 9,859
     - 2,789
   * - Hold buffers, tree stage
     - 11,871
     - 3,707
   * - Setup and hold after the tree stage's repair
     - +7.1 ps, -23.0 ps
     - +0.4 ps, -0.5 ps
   * - Global route wire, overflow
     - 1.23 million um, 0
     - 1.22 million um, 0
   * - Global-route repair
     - 83 slew buffers, 1,479 hold buffers
     - 333 slew buffers (148 nets at 80% of the limit), 801 hold buffers
   * - After global route, routed estimate
     - setup -36.4 ps (TNS -61), hold -27.7 ps
     - setup -7.7 ps (TNS -30), hold -21.1 ps (TNS -583)

The ECO round
-------------

``make eco`` was tried on run 009's routed database in a probe folder
before this run. Its extracted timing before repair equalled sign-off's
(setup -45.37 ps, hold -43.10 ps), and repair added 86 slew buffers, two
threshold swaps (setup +6.4 ps) and 2,539 hold buffers (+5.0 ps). Its
detailed route did not converge:

- after ``global_route -start_incremental`` and ``-end_incremental`` every
  net had guides, the router laid all of them again over their wires and
  counted 4.5 million markers after its first pass (stopped);
- reloaded unchanged, the database stopped the router on five pins without
  an access point (DRT-1231), on nets that nothing had touched;
- with the guides kept only on the 5,201 nets to be routed, track
  assignment took only those nets, but the first pass still counted
  3.9 million markers by 80% (stopped).

The stage therefore stays outside ``make signoff``, and the final stage
takes the router's database.

A second probe, on run 010's final database with its extracted parasitics,
ran ``repair_timing -setup`` limited to threshold swaps, which keep each
cell's footprint and need no new routing: 7 swaps took setup at SS from
-41.0 to +8.2 ps. That figure is the resizer's own after the swaps, not an
extraction of a new layout, and the swaps are not in the flow yet.

Detailed route and sign-off
---------------------------

The router (commit 18ecf4c, 12 threads, alone) took 62 minutes and left 61
markers after ten iterations. ``make signoff`` then ran the final stage,
GDS, the views, ``signoff run signoff/xpb_slice.toml -j 12 --record``
(about 67 minutes) and the project's own scripts. The clone lay outside
the project's usual folder, so the command found no lock to compare and
reported ``lock`` as not applicable; CI compares it on every run.

::

    SIGNOFF FAIL xpb_slice (not signed off): 21 passed; failed: ir, clocks;
    open: routing, slack, electrical, goals; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``ir`` and ``clocks`` failed only because their rows in
``signoff/pending`` no longer matched a miss: both checks passed, and the
rows are removed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Run 009
     - Run 010
   * - setup at SS
     - -45.4 ps, 2 endpoints
     - -41.0 ps, 25 endpoints (TNS -453 ps)
   * - hold at FF / TT / SS
     - -43.1 ps (946) / -35.6 (90) / -19.9 (16)
     - -15.3 ps (73) / -6.0 (7) / +9.3
   * - clock slew at TT
     - 204.9 ps on 253 pins
     - 39.9 ps, pass
   * - data slew at SS
     - 129 pins over 0.32 ns
     - 25 pins, worst 0.366 ns
   * - static IR drop, VDD / VSS
     - 3.66% / 3.08%
     - 2.99% / 2.85%, pass
   * - routing markers
     - 57 on M3
     - 58 on M3, signal against VSS
   * - DRC, LVS, equiv, gatesim
     - pass
     - pass (gatesim 24 of 24)
   * - power at TT
     - 59.7 mW
     - 59.6 mW
   * - cell area, wire
     - 18,036 um2, 1.03 million um
     - 17,427 um2, 1.03 million um
   * - port skew at SS
     - pass
     - 17.6 ps (at most 47)

The worst setup path runs from a crosspoint admit register to an ingress
write select; an ``AO221x1_ASAP7_75t_SL`` near its end drives a 28.8 fF
routed wire (107 ps, 244 ps slew). The worst hold paths are scan hops
between ingress 2's slot branches, where a chain changes leaf. The IR drop
still peaks in the east spine at mid-height (206.1, 104.5 um), now 21.0 mV.

The project's own scripts
-------------------------

All three passed on the final layout and netlist::

    SCAN SHIFT PASS: 9 chains            (8 on clk of 2,986 to 2,987 flops, 1 on cfg_clk of 37)
    XSTATE PASS: every output known for 512 ns after both resets of 40 ns
    utilization at floorplan 55.74 %
    SLVT share of cells      15.0 % (16662 of 111141)   at most 35 %
    M7 tracks under straps   19.6 %, M6 9.2 %
    signal wire layers       1276163 on M2-M7, 0 outside
    GDS without M8, M9, V7, V8: no shapes
    TARGETS PASS

``make signoff`` took 2 hours 32 minutes from the global route, and
returned an error because the sign-off command's verdict is FAIL.
