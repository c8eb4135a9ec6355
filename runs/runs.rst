Runs
====

Each row is one run of the flow on the full-size slice. Timing is setup at
the slow corner with 5% derates and 28 ps uncertainty; hold is at the fast
corner once a clock tree exists. Records of the runs that decided something
are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 12 10 12 10 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis
     - synthesis
     - -348
     - -562,257
     - not run
     - not run
     - not run
     - 26,186
   * - First placement
     - placement
     - -540
     - -1,311,148
     - not run
     - not run
     - not run
     - 29,244
   * - Second placement
     - placement
     - -193
     - -172,204
     - not run
     - 0
     - not run
     - 29,161
   * - Write multiplexer moved
     - placement
     - -70
     - -37,926
     - not run
     - 0
     - not run
     - 28,551
   * - Clock tree (run 004)
     - clock tree
     - +0.9
     - 0
     - -31.6
     - not run
     - not run
     - not measured
   * - Global route (run 004)
     - global route
     - -128
     - -80,805
     - -55.1
     - 0
     - not run
     - not measured
   * - Crosspoint split (run 005)
     - placement
     - -8.1
     - -33
     - not run
     - 0
     - not run
     - 28,745
   * - First detailed route (run 006)
     - detailed route, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 60 after 13 iterations
     - not measured
   * - Clock tree, current RTL (run 007)
     - clock tree
     - +7.1
     - 0
     - -23.0
     - not run
     - not run
     - not measured
   * - Global route, current RTL (run 007)
     - global route
     - -36.4
     - -61
     - -27.7
     - 0
     - not run
     - not measured
   * - Detailed route at 12 threads (run 008)
     - detailed route, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 58 after 12 iterations
     - not measured
   * - First routed design and sign-off (run 009)
     - final, GDS, whole sign-off
     - -45.4
     - -59
     - -43.1
     - 0
     - 57 (routing check)
     - 18,036
   * - Clean checkout, tree by leaf, scan walk, M6 edge pairs (run 010)
     - global route
     - -7.7
     - -30
     - -21.1
     - 0
     - not run
     - not measured
   * - Clean-checkout rebuild and whole sign-off (run 010)
     - final, GDS, whole sign-off
     - -41.0
     - -453
     - -15.3
     - 0
     - 58 (routing check)
     - 17,427
   * - Threshold swaps on run 010's routed database (run 011)
     - swap stage, sign-off timing
     - +8.2
     - 0
     - -15.3
     - 0
     - 58 (run 010)
     - 17,427
   * - Clean rebuild with two repair rounds (run 011)
     - global route
     - +7.5
     - 0
     - -8.3
     - 0
     - not run
     - not measured
   * - Clean checkout, two repair rounds, narrower rail vias (run 012)
     - final, sign-off timing, power, IR, routing
     - +9.95 (flow); sign-off pass
     - 0
     - -6.6
     - 0
     - 63 (router); LVS 3 shorts
     - see run 012
   * - Hold and slew swaps on run 012's routed database (run 013)
     - swap stage, flow extraction
     - +9.95
     - 0
     - +2.96
     - 0
     - 63 (run 012)
     - see run 012
   * - Staggered rail stacks on run 012's global route (run 013)
     - detailed route, 8 threads
     - not run
     - not run
     - not run
     - 0 (run 012)
     - 34 (router)
     - see run 012
   * - Clean checkout, wider M5, staggered rail stacks, swaps for hold and slew (run 014)
     - final, whole sign-off
     - +5.65 (sign-off)
     - 0
     - -38.2
     - 0
     - 61 (router); DRC and LVS fail (wires rewritten by the extraction)
     - 17,799
   * - Run 014's routing through the corrected swap stage, release 1.0 (run 015)
     - final, whole sign-off
     - +5.65 (sign-off)
     - 0
     - -38.2
     - 0
     - 61 (router); DRC pass; LVS 2 shorts
     - 17,799
   * - Clock cells fixed in the repair rounds, kept incremental routes, end stacks; clean checkout (run 016)
     - final, whole sign-off
     - +6.62 (sign-off)
     - 0
     - +3.00
     - 0
     - 40 (router); DRC pass; LVS 2 shorts
     - 17,634
   * - Start-order design at placement; rail stacks taken out at run 016's markers (run 017)
     - placement; run 016's final layout
     - +11.1 (placement, ideal clocks)
     - 0
     - not run
     - not run
     - 0 (sign-off's routing check, 39 stacks out); 83 with split stacks
     - 16,525
   * - Start-order design, rail stacks at the markers; clean checkout (run 018)
     - final, whole sign-off
     - +12.72 (sign-off)
     - 0
     - +3.03
     - 0
     - 2 (sign-off); DRC 1 (V4); LVS 1 short
     - 17,777
   * - Probes on run 018: timing models, router called again in its session, clock slew, channel relief by placement (run 019)
     - run 018's final layout; global route with the relief
     - +11.78 (relief, global route estimate)
     - 0
     - +4.88 (relief, estimate)
     - 0
     - 96 (router, second call); relief: 8 (router, all against the grid, 8 stacks out), then 0 in sign-off's routing, DRC and LVS
     - as run 018
   * - Timing models at their driving cells; clean checkout (run 020)
     - final, whole sign-off
     - +9.40 (sign-off)
     - 0
     - +3.04
     - 0
     - 1 short to VDD (sign-off); DRC pass; LVS 1 short
     - 17,777
   * - Channel relief at placement, router at 6 threads; clean checkout (run 021)
     - final, whole sign-off
     - +14.96 (sign-off)
     - 0
     - +3.10
     - 0
     - 0 (sign-off's routing check; 7 router markers against the grid, 7 stacks out); DRC pass; LVS pass
     - 17,863
   * - Rebuild of release 1.4 from a clean clone of b168790 (run 022)
     - final, whole sign-off
     - +23.15 (sign-off)
     - 0
     - +3.09
     - 0
     - 0 (sign-off's routing check; 6 stacks out); DRC pass; LVS pass; clocks FAIL (port skew 53.7 ps at SS, limit 47.05)
     - not kept
   * - Probes on run 021: port skew traced, the flow's figure, branch balancing, mirroring, router memory (run 023)
     - run 021's databases; four tree-stage trials
     - not judged
     - not judged
     - not judged
     - not judged
     - not run (port skew 44.1 ps before balancing, 21.3 ps after, flow's figure)
     - as run 021
   * - Port registers held by the flow, mirroring on databases read from disk; clean checkout (run 024)
     - final, whole sign-off
     - +14.40 (sign-off)
     - 0
     - +0.66
     - 0
     - 2 shorts to VDD at a kept corridor stack (sign-off's routing check; 33 router markers against the grid, 31 stacks out); DRC pass; LVS 1 short
     - 17,869
   * - Corridor row pieces out of the floorplan; clean checkout through global route (run 025)
     - global route
     - +10.52 (estimate)
     - 0
     - +4.86 (estimate)
     - 0
     - not run
     - not run
   * - Terminator queued without a slot, frozen outline in the settings; clean checkout (run 026)
     - final, whole sign-off
     - +13.57 (sign-off)
     - 0
     - +2.55
     - 0
     - 2 markers (sign-off's routing check: a V3 cut spacing and an M3 spacing at a macro pin; 42 router markers, 40 stacks out, none kept); DRC pass; LVS pass
     - 17,920
   * - Probes on run 026: repair of the router's markers in windows, timing models as tables of the input transitions (run 027)
     - run 026's routed database; repair, swaps, final, GDS, views
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (sign-off's routing check after the repair stage; both markers repaired, none new); LVS pass; timing models within 3.3 ps
     - as run 026
   * - Mended queue assertion (another netlist); clean checkout (run 028)
     - detailed route; the swap stage stopped on the port-skew check
     - +7.74 (global route, flow's estimate)
     - 0
     - +4.48 (global route)
     - 0
     - 0 markers after the route and the repair stage (11 router markers, all against the grid, 11 stacks out); port skew 70.8 ps after the route, from a clock leaf net that global routing sent 31 um north; not signed off
     - not measured (no final stage)
   * - Port-skew repair in the repair stage, on run 028's routed database (run 029)
     - repair, swaps, final, GDS, views, whole sign-off
     - +24.5 (sign-off)
     - 0
     - -7.02 at FF (6 endpoints, -14.6 in all)
     - 0 (run 028's global route)
     - 0 markers (sign-off's routing check; three clock nets routed again, no new marker); DRC pass; LVS pass; port skew 24.0 ps at SS; clock slew 60.9 ps at TT, 2 pins over
     - 17,781
   * - Detoured clock nets routed again where port skew, hold or clock slew need them, on run 028's routed database (run 030)
     - repair, swaps, final, GDS, views, whole sign-off
     - +24.4 (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0 (run 028's global route)
     - routing check killed for want of memory in the whole run (run 031 beside it), then alone: 0 violations, 0 shorts, 0 opens; DRC pass; LVS pass; port skew 22.1 ps at SS; clock slew 61.2 ps at TT, 2 pins over
     - 17,781 (as run 029: no cell added, and the swaps keep footprints)
   * - Hold stage with new buffers on run 030's swap database (run 031)
     - hold stage only: 121 buffers placed, then its second window session killed for want of memory (31 GB)
     - not measured
     - not measured
     - not measured
     - not applicable
     - not measured
     - not measured
   * - Clean clone of a7c2578 (run 032)
     - repair stage, stopped by the end of the session
     - not measured
     - not measured
     - not measured
     - 0 after global route
     - 11 router markers, all against the grid, stacks out
     - not measured
   * - Clock-split stage on run 032's build (run 033)
     - split stage kept its input (3 new markers at 3 um, router stopped at 8 um); swaps and final ran; GDS stopped on the technology file's LEF path; no sign-off
     - not measured
     - not measured
     - 49 endpoints below 3 ps at FF after the repair stage
     - not applicable
     - not measured
     - not measured
   * - Clock-split stage with four router iterations on run 032's build (run 034)
     - split stood (5 splits, no new marker, no clock pin over 57 ps at TT); swaps, final, GDS, views; sign-off stopped by the end of the session, no verdict
     - 0 endpoints below zero at SS (flow's own extraction)
     - 0
     - -4.14 at FF (flow's own extraction), 1 endpoint
     - not applicable
     - not measured
     - not measured
   * - Leaves split at the macros in the tree stage, clean clone of 4e5b7f5 (run 035)
     - global route; detailed route stopped by the end of the session
     - +10.14 (global route, flow's estimate)
     - 0
     - +5.01 (global route)
     - 0
     - not measured
     - not measured
   * - Clean clone of the current RTL, route at 12 threads (run 036)
     - detailed route (3 hours 0 minutes, 8 markers, stacks out); repair stage stopped by the end of the session in its second round; before its windows no flip-flop clock pin over 60 ps at TT, one clock gate's at 60.6 ps, port skew 61.4 ps; after round 1 port skew 45.7 ps; no sign-off
     - +10.14 (global route, flow's estimate)
     - 0
     - 53 endpoints below 3 ps at FF before the repair stage's windows
     - 0
     - 8 router markers, all on M3 against VSS, stacks out
     - not measured
