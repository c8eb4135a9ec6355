Run 028: clean clone of the mended queue assertion
==================================================

A fresh clone of commit 3a6d716 in ``/work/runN``, with an empty build
folder and HOME, built the slice through detailed routing from 03:48 to
08:04 UTC. The commit mends an assertion of the ingress queue (design
review W3). Only the assertion and a wire that it reads changed, and
synthesis removes assertions (``chformal -remove``), yet it gave another
netlist than run 026's (100,767 standard cells against 100,827, sha256
8ecd1b6c against d8ecef2c); the cause was not traced. Every stage therefore
ran again. The clone then took
main at 1187e41 (the repair stage, the swaps and final stage reading its
database, the views as tables, bench, scripts and documents; no input of
the stages up to the route changed, so none ran again) and ran the repair
stage and then the swap stage, which stopped on the flow's port-skew check
after the route, so there is no final database and no sign-off run of this
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Run 028
     - Run 026
   * - Synthesis
     - 100,767 standard cells
     - 100,827
   * - Floorplan
     - frozen core 266.112 x 190.080 um, 56.1%
     - same
   * - Placement
     - 24 minutes; legalized HPWL 758,971 um
     - 20 minutes; 757,581 um
   * - Clock tree and its repair
     - 6 moves of port register branches; 3,644 hold buffers; port skew
       11.4 ps (928 port registers)
     - 41 moves; 3,842; 16.3 ps
   * - Global route
     - 50 minutes; two repair rounds, no overflow; setup +7.74 ps, hold
       +4.48 ps (flow's estimate)
     - 47 minutes
   * - Detailed route
     - 172 minutes beside the probes of run 027 and a CI run; markers
       73,441, 20,860, 19,675, 2,226, 363, 125, 63, 51, 44, then the
       stubborn-tile iteration 13 and a guide-tile iteration 11, all 11
       against the supply rails on M3, 11 stacks out, none kept; peak
       39.6 GB
     - 112 minutes; 73,807 ... 42 markers, 40 stacks out, none kept;
       peak 19.6 GB
   * - Repair stage
     - no marker left after the stacks, so no window was routed; 2 minutes
     - not in the flow then

The router reached its stubborn-tile iteration, which runs 024 and 026 did
not: the markers stood at 51 and 44 after the 7th and 8th iterations (45
and 44 in run 026, which went on with guide-tile iterations to 42). In that iteration
the router grew from 18 to 39.6 GB, with 7 GB of the 48 GB machine left
at the lowest. A swap file of 24 GB was added to the machine by hand
during that iteration, outside the flow, and taken off after the route;
no page was swapped. The flow still has no bound on the router's memory.

The swap stage's port-skew check on the routed layout's extraction read
70.8 ps at SS against the flow's target of 30 ps (sign-off's limit is
47.05 ps): ``gen_input[1].u_ingress.flit_data[96]_reg`` takes its clock at
406.2 ps against a mean of 335.3 ps over the 928 port registers. The leaf
net ``clknet_4_6__leaf_gen_input[1].u_ingress.flit_clock`` has its driver
at 102.6, 148.8 um, four sinks beside it and two port registers at 61.0 and
63.1 um, and its global-route guides already reach north to y = 180.1 um
(those of its parent ``clknet_2_1_0_...`` to 174.4 um), where the
detailed route follows them. The detour is the global router's. The flow
checks the port skew after the tree, where it read 11.4 ps on placement
estimates, and after the route, not after the global route, so the miss
showed only after the 172 minutes of detailed routing. No repair of it was
made in this run.

A probe after the run took that leaf net's wire out of run 028's routed
database and routed it again alone, with the die and the gcell grid cut to
its pins' box and 3 um (98 by 16 gcells) and a guide over the whole window
on M2 to M6. The new wire stays between y = 146.3 and 148.8 um, but the
router ended its 12 iterations with 25 metal-spacing markers between other
nets in the window, none naming the clock net, which were not examined;
the port skew of that database was not measured.
