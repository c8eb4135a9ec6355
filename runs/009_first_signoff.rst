First routed design and whole sign-off run
==========================================

The third route of the global route of run 007 (commit 0095702, 12
threads, 12 iterations) ended with the 58 markers of run 008 and wrote its
database: 54 metal spacing, 2 end-of-line keep-out, 1 end-of-line spacing
and 1 corner spacing marker, all on M3. ``make signoff`` then ran the final
stage, GDS streaming, the views and ``signoff run signoff/xpb_slice.toml -j
12 --record`` on it, and the project's own scripts. The router took 1 hour
4 minutes alone on the machine, and the sign-off command 54 minutes
at 12 cores, most of it in its routing check (3,236 s).

Verdict
-------

::

    SIGNOFF FAIL xpb_slice (not signed off): 22 passed; failed: routing, ir,
    slack, clocks, electrical; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The misses that the run found beyond the throughput goal were added to
``signoff/pending`` after it, so the next run reads them as open. The run's
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure
     - pass
     -
   * - bench, coverage, mutants
     - pass
     - 16 of 16 bench items
   * - gatesim
     - pass
     - 24 of 24, synthesized and final netlist
   * - equiv, rtl, crossings
     - pass
     - compared with scan_en = 0
   * - placement, macros, grid
     - pass
     - cell area 18,036 um2, die 52,572 um2
   * - routing
     - fail
     - 57 markers on M3, each between a signal wire and a supply shape
   * - drc, lvs
     - pass
     - DRC on 112 of 560 windows; LVS traced to cell pins, macros as black boxes
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -45.4 ps (SS, 2 endpoints); hold -43.1 ps (FF, 946 endpoints), -35.6 ps (TT), -19.9 ps (SS)
   * - clocks
     - fail
     - clock slew 204.9 ps at TT on 253 of 23,929 pins (at most 60 ps)
   * - electrical
     - fail
     - data slew over 0.32 ns on 129 pins at SS, 65 at FF, 4 at TT
   * - power
     - pass
     - 59.7 mW at TT on the bench workload
   * - ir
     - fail
     - 3.66% on VDD, 3.08% on VSS (at most 3%)
   * - goals
     - open
     - egress_flits_per_cycle 0.998 (at least 1.0); zero_load_latency_cycles 10

Causes
------

Setup misses at SS by 45.4 ps on two endpoints, the enables of ingress
slot clock gates, launched by ``flit_sop`` and ``in_ready`` through eleven
gates. The final stage's own report on extracted parasitics read the same
path (-45.4 ps, TNS -59 ps). The ECO round has not run on this database.

Hold misses at FF on 946 endpoints, nearly all scan inputs between ingress
slots. The worst capture flop sits on a leaf net below the ingress 2 slot 4
gate whose routed wire adds 68 ps and gives a 205 ps slew at the flop::

     7   39.9337    0.0124    0.0246    0.2770 ^ clkbuf_4_4__f_gen_input[2].u_ingress.gen_slot[4].first_clock/Y
                    0.2049    0.0682    0.3452 ^ gen_input[2].u_ingress.gen_slot[4].first_half[86]_reg/CLK

That leaf also fails the clock slew limit of 60 ps, with 252 other clock
pins. Why that leaf's wire is so long has not been traced yet.

Data slew misses 0.32 ns on 129 pins at SS, the worst at the enables of
clock gates, since no repair runs after detailed routing.

The static drop reaches 3.66% on VDD and 3.08% on VSS against 3%, worst in
the east spine at mid-height, the farthest point from the north and south
M7 supply pins, where the read multiplexers and write drivers stand
densest.

DRC and LVS pass. DRC ran the kit's deck on 112 of the die's 560 windows
(the command's sample); LVS traced the GDS's metal to the cells' pins, since
ASAP7 has no LVS deck, with the macros as black boxes.

The project's own scripts
-------------------------

All three passed on the final layout and netlist::

    SCAN SHIFT PASS: 9 chains            (8 on clk of 2,986 to 2,987 flops, 1 on cfg_clk of 37)
    XSTATE PASS: every output known for 512 ns after both resets of 40 ns
    SLVT share of cells    13.9 % (16645 of 119706)   at most 35 %
    M7 tracks under straps 19.6 %, M6 8.2 %
    signal wire layers     1282683 on M2-M7, 0 outside
    GDS without M8, M9, V7, V8: no shapes
    TARGETS PASS

The constraints set no ``set_max_transition -clock_path``, so no clock
slew script runs; the command's clock slew check above is the only one.
The ECO round (``make eco``) did not run, so the final database is the
router's.
