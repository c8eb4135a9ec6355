Run 025: corridor floorplan, clean checkout through global route
================================================================

A fresh clone of commit 4923c8d in ``/work/runL``, with an empty build
folder and HOME, ran ``make global_route`` from 11:58 UTC, beside the
sign-off step of run 024 and the CI of the same commit; it ended at 13:18.
The commit takes the 4.4 um row pieces between the core's west and east
edges and the outer macro columns out of the floorplan (run 024's kept
stack lay on one). The detailed route (about two hours) was not
started.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Run 025
     - Run 024 (same flow, corridor rows kept)
   * - Floorplan
     - 728 row pieces under 6 um taken out, with 1,456 tap cells
     - none taken out
   * - Placement
     - check_floorplan passes (no cell within 2 um of a macro, pins on
       their edges, 9 scan chains); legalized HPWL 762,493 um in a
       trial of the same commit
     - legalized HPWL 770,906 um
   * - Clock tree
     - 39,462 cells mirrored; 52 moves of port register branches, 8 of
       them taken back (ingress 1's gate three times); port skew 16.4 ps
       at ``u_cfg_bridge.access_data[31]`` (923 port registers)
     - 39,720 mirrored; 10 moves; 13.5 ps
   * - Tree repair
     - 3,474 hold buffers; port skew 16.4 ps
     - 3,392; 13.5 ps
   * - Global route, two repair rounds
     - estimate setup -23.43 ps before, +10.52 ps after round 2; hold
       -3.14 then +4.86 ps; both incremental routes kept
     - +10.94 and +5.00 ps after round 2

The corridor floorplan reaches global route with the same margins as run
024 and a flow's port-skew figure half the target. Whether the router
leaves the corridors clean is not known until the route runs.

After this run the balancing no longer tries again a move that it took
back (the same move of ingress 1's gate was taken back in three rounds
here). The tree stage of that flow on this run's placed database made 51
moves, 7 taken back, and ended at the same 16.4 ps.
