Detailed route and the stubborn-tile iteration
==============================================

The global route of run 007 went into ``make route`` alone on the machine,
at 12 threads and ``-droute_end_iter 13``. The markers fell as in run 006,
at about a third less time per iteration:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Markers after it
     - Elapsed
   * - Pin access
     -
     - 4 min 39 s
   * - 0
     - 73,560
     - 14 min 43 s
   * - 1
     - 17,083
     - 15 min 4 s
   * - 2
     - 14,854
     - 12 min 48 s
   * - 3
     - 1,992
     - 7 min 49 s
   * - 4 to 7
     - 511, 225, 138, 89
     - 7 min 33 s
   * - 8 to 12 (guide tiles)
     - 63, 63, 62, 58, 58
     - 6 min 29 s

The 13th iteration is the first on stubborn tiles. Within four and a half
minutes the router's memory rose from 19.6 GB to 40.5 GB, and the process
was killed at the machine's 47 GB with no database written::

    [INFO DRT-0195] Start 13th stubborn tiles iteration.
        elapsed time = 00:03:21, memory = 33123.12 (MB).
        elapsed time = 00:04:26, memory = 40480.19 (MB).
    make: *** [Makefile:92: build/xpb_slice/5_2_route.odb] Error 137

This is the same step that ended run 006 (there the 14th). The iterations
on guide tiles gained only 31 markers after the 7th, so the router now stops
after 12 iterations, writes the database and its marker report, and leaves
the remaining markers to the ECO round (``flow/eco.tcl`` stops at the same
iteration).

Second try
----------

With ``-droute_end_iter 12`` the router repeated the same iterations at the
same thread count and ended with the markers of the first try. The filler
step after it then stopped the stage before the database was written::

    [ERROR DPL-0050] No fillers found for LVTN.

The stage offered only the R-flavour fillers, and a gap beside an L or SL
cell needs a filler with that cell's implant. The fillers of all three
flavours now go in (625,832 placed in a trial on the global route
database), and the routed database is written as ``5_2_route_unfilled.odb``
before filling, so that a failure after the router no longer loses its
hour.
