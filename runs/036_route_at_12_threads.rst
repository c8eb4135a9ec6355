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
