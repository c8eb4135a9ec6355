Run 027: probes on run 026's layout
===================================

Run 026 ended with two router markers and a timing model 0.8 ps outside
its tolerance. These probes ran on copies of its build, without a new
layout, to find a repair of single markers on the routed database and
models that follow the input slew. Each figure below is from these probes.

Repair of the router's markers
------------------------------

Run 026's routed database (``5_2_route_unfilled.odb``, after its 40 rail
stacks were taken out) holds two markers: a V3 cut spacing between two cuts
of ``net21428`` at 43.317, 30.468 um and an M3 spacing between the via
landing of ``net15621`` and the macro of X(3,0) at 70.389, 63.858 um. The
router's rule check (``drt::check_drc``) in a box of 1 um around each of
the router's 42 markers finds exactly these two.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Attempt
     - Result
   * - The two nets' wires taken out, every other net's guides cleared,
       ``detailed_route`` on the whole die
     - Pin access again for the whole design (about 10 minutes), then the
       first iteration at about 2 minutes for each 10% of the die; it
       stopped at 20% on two pins of untouched nets without an access point
       (DRT-1231), at 19.4 GB, after 19 minutes
   * - As above with ``-no_pin_access`` (the route stage's access points,
       kept in the database), the nets named by DRT-1231 routed again too
     - The same two pins, then two more at 30% and 40%, and 269 to 274
       violations in the first iteration; stopped
   * - Every guide kept, ``-no_pin_access``
     - The same pins and 269 violations at 30%; stopped
   * - The gcell grid cut to a window of 14 by 14 gcells, the die kept
     - The router's outer workers reached to the die's edges (a worker of
       0 to 42.75 um by 30.21 to 194.4 um), and a worker ran for minutes;
       with a small net's guides as its only guides, the router crashed
       (``vector::_M_fill_insert``)
   * - Die and gcell grid both cut to the window, the marker's net with its
       guides clipped to it
     - V3 marker: gone in the 3rd iteration, 29 s of routing. M3 marker:
       gone in the 4th iteration, 85 s. About 3.4 GB
   * - The same inside one session that had first run the rule check
     - The router kept the design that the check had loaded, with the whole
       die, and grew to 33 GB before the kernel ended it

The repair stage (``flow/route_repair.tcl``) therefore runs each check and
each window in a session of its own. A first form accepted a window when
the rule check found no marker in the whole window, and rejected the V3
window for a corner spacing on M3 between ``_088524_`` and
``gen_input[2].u_ingress.gen_slot[1].u_first_gate.enable`` at 41.895,
28.683 um. That marker is on run 026's routed database already: the check
finds it in the 8.55 um window and not in a box of 2 um around it, and
sign-off's check of run 026 did not report it. The stage now compares the
window's markers before and after.

On run 026's routed database, the stage of commit a78eb3d took 10.4
minutes at 6 threads, at most 4.4 GB in a session:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Marker
     - Window
     - Markers in the window, before and after
   * - M3 spacing, ``net15621``, 70.389, 63.858 um
     - 66.120 to 74.670 by 59.850 to 68.400 um
     - 1 before, 0 after, none new
   * - V3 cut spacing, ``net21428``, 43.317, 30.468 um
     - 38.760 to 47.310 by 26.220 to 34.770 um
     - 2 before (the marker and the corner spacing above), 1 after (the
       corner spacing), none new

The router's 42 windows then held no marker. The swaps, the final stage,
the GDS and the views of commit a78eb3d then ran on the repaired database
from 06:28 to 07:02 UTC, with the route stage held as run 026's
(``make -o``). ``signoff run signoff/xpb_slice.toml --only routing,lvs``
on that build passed LVS (7 of 7 items) and found no routing marker, open
or short: routing failed only on the two pending rows of run 026's
markers, under which nothing failed any more. The final stage's summary
reads 0 markers left.

Timing models
-------------

The view flow of commit 3dcc7bb wrote the models from run 026's final
database, and ``scripts/check_liberty`` compared them with flat timing of
the same layout. On the repaired layout above, the views of a78eb3d gave
the same worst figures, and the check passed again. Worst differences, in ps, positive where the model is
optimistic:

.. list-table::
   :header-rows: 1

   * - Driving cell
     - SS, run 026's models
     - SS, new models
     - FF, run 026's models
     - FF, new models
   * - ``BUFx4_ASAP7_75t_R`` (constraints)
     - 0.0
     - -0.5 to +0.5
     - 0.0
     - -0.2 to +0.2
   * - ``BUFx2_ASAP7_75t_R``
     - -5.3 to +8.5
     - -2.0 to +2.0
     - -4.2 to +5.1
     - -1.8 to +1.7
   * - ``BUFx12f_ASAP7_75t_R``
     - -10.8 to +8.7 (fail)
     - -3.3 to +2.0
     - -5.1 to +4.8
     - -1.3 to +0.7

The check passed, and its bad-input test still rejected both spoiled sets
(egress arcs 40 ps short, ingress setup and hold 30 ps low). Timed with
the check's scripts behind two cells on neither list, the new models read
-0.8 to +0.9 ps at SS behind ``BUFx8`` (run 026's models -6.5 to +5.0) and
-3.2 to +0.7 ps behind ``HB2xp67`` (run 026's models -17.3 to +33.4). The
views took 13 minutes 21 seconds on 4 cores, and each model grew from 0.73
to about 2.8 MB.
