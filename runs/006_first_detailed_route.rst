First detailed route
====================

The global route of run 004 (RTL of commit 2fd35ae) went into
``flow/detail_route.tcl`` at 8 threads, beside other runs on the same
machine. The router's violations fell quickly and then stalled::

    [INFO DRT-0199]   Number of violations = 75883.
    [INFO DRT-0199]   Number of violations = 18152.
    [INFO DRT-0199]   Number of violations = 16141.
    ...
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0195] Start 14th stubborn tiles iteration.
        Completing 50% with 60 violations.
        elapsed time = 00:05:47, memory = 40042.23 (MB).

In the 14th iteration the router's memory rose from 20 GB to over 40 GB
within six minutes, and the process ended without writing a database, so
there is no routed design, GDS or sign-off run yet. The 60 remaining
markers were not read. The run took about two hours to that point.

Next: read the remaining markers on a saved intermediate result (a lower
``-droute_end_iter`` writes the database after fewer iterations), run the
router alone on the machine, and route the current RTL of run 005, whose
clock tree also needs the shorter gated branches named in run 004.
