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
