Run 033: the clock-split stage on run 032's build
=================================================

A clone of main (c305695, then 0eefc7b from the split stage on) took run
032's build folder and ran ``make repair`` from 15:03 UTC and ``make
signoff`` from 19:22 UTC. No input of the stages up to the route changed
between a7c2578 and 0eefc7b, so those stages did not run again.

Repair stage (15:03 to 19:21, 4 hours 18 minutes, beside the split probe
and a CI run): no router marker left after the rail stacks; port skew
70.8 ps before and 24.7 ps after three rounds of clock-net windows, 49
endpoints below 3 ps of hold at FF, 2 clock pins over 57 ps at TT
(``5_2_repair_skew.rpt``).

Clock-split stage (19:22 to about 20:10): 2 flip-flop clock pins over 57 ps
at TT before (``first_half[115]_reg`` 61.206 ps, ``first_half[103]_reg``
61.147 ps, on the stage's own extraction); the same 5 splits as in the
probe on run 032's routed database. The window at the 3 um pad (45.0,
118.0 to 132.8, 172.7 um) had 50 markers before and 53 after, 3 of them
new: V5 cut spacing at (74.69, 147.55) and (90.19, 147.55) um on
``clknet_2_3_0_gen_input[1].u_ingress.gen_slot[5].first_clock`` and V3 cut
spacing at (121.93, 144.94) um on slot 4's. At the 8 um pad the router
stopped on ``gen_input[1].u_ingress.flit_data[104]_reg/SE`` without an
access point (DRT-1231). The stage therefore kept the repair stage's
database (``5_2_split.rpt``: "result: the repair stage's database,
unchanged").

The swap stage (to 21:06) and the final stage (to 21:12) then ran on that
database. The GDS stage stopped: the build folder's KLayout technology file,
written by the platform stage of the clone that made run 032's build, names
the reduced-stack LEF under that clone's path, which this clone did not
have. Sign-off did not run. Run 034 took the same build in a clone at the
first clone's path.
