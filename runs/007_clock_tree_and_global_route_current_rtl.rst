Clock tree and global route of the current RTL
==============================================

The placement of run 005 went through ``make cts`` and ``make
global_route`` at 6 threads (commit 97f8049).

Unclocked slot gate
-------------------

The first tree on this netlist left 128 registers unclocked, and
``check_setup`` stopped the repair stage::

    Warning: There are 128 unclocked register/latch pins.
      gen_input[2].u_ingress.gen_slot[5].second_half[0]_reg/CLK

The tree builder had built the subtree below the clock gate of that slot
but left the gate's own clock pin unconnected, with no message (the same
128 registers were lost in an earlier try with another buffer distance).
``flow/cts.tcl`` now lists the sinks of the clock port before the tree and
checks them after it. A clock gate left unconnected goes on the register
tree net whose arrival is closest to the mean arrival at the other gates,
near its pin; any other lost sink stops the run::

    clock gate gen_input\[2\].u_ingress.gen_slot\[5\].u_second_gate.u_cell
      reconnected to delaynet_32_clk, driver at 244.7 ps for a gate mean of 240.9 ps, 31.1 um away

Tree
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (slow corner unless named)
     - After the tree and repair
   * - Mean flop arrival
     - 353.6 ps
   * - Ingress flops
     - 298.7 to 411.6 ps
   * - Crosspoint flops
     - 341.2 to 383.6 ps
   * - Macro clock pins
     - 295.5 to 330.5 ps (23 to 58 ps early)
   * - Setup WNS, TNS
     - +7.1 ps, 0
   * - Hold WNS, TNS (fast)
     - -23.0 ps, -0.39 ns
   * - Hold buffers
     - 11,871 for 9,859 endpoints

Global route
------------

With the stock reserve of 25% of the tracks on every layer, global routing
found no overflow, but the timing against the routed estimate was far worse
than after the tree. A probe global route of the same tree without repair
read -340 ps setup (TNS -9.0 ns) and -119 ps hold (TNS -17.1 ns). The worst
path ends at a macro write data pin, and one net in it took 670 um of
route for a bounding box of 53 um::

    2   86.0  347.7  105.3  875.8 v place15667/Y (BUFx2_ASAP7_75t_L)
    1   35.3  100.4  717.3 1593.1 v place15666/Y (BUFx10_ASAP7_75t_L)
    net net15328: guides M3 200 M2 207 M4 106 M5 116 M6 43 M7 2 M1 2 (um)

The macros block M1 to M4, so the write and read buses cross the inner
macro column of each cluster on M6 alone, and with a quarter of M6 held
back they were pushed round the macro band. 1,395 nets had routes over
three times their bounding box. With 5% held back on M5 to M7 (and 25%
kept on M2 to M4), the same probe gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Probe, no repair
     - 25% on M5 to M7
     - 5% on M5 to M7
   * - Setup WNS, TNS
     - -339.9 ps, -9.0 ns
     - -57.5 ps, -1.1 ns
   * - Hold WNS, TNS
     - -119.1 ps, -17.1 ns
     - -35.6 ps, -4.5 ns
   * - Nets over 3x their box (over 20 um)
     - 1,395
     - 1,048

A third probe that kept the clock nets on M5 to M7 (against the detour of a
gated trunk seen in run 004) needed over 30 extra congestion iterations and
was stopped; the clock stays on M4 to M7. ``flow/global_route.tcl`` now
holds back 5% on M5 to M7.

The global route stage then ran with that setting and pin access: no
overflow (27.6% of the derated tracks; M2 39.6%, M3 40.4%, M4 31.4%, M5
21.0%, M6 27.3%, M7 6.3%), 1,225,916 um of wire, and the routing itself took
2 minutes 25 seconds. Against the routed estimate it read -57.5 ps setup
and -46.0 ps hold. Repair inserted 83 buffers for slew and capacitance, 14
for setup and 1,479 for hold at 1,282 endpoints; once the repaired nets
were routed again:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (slow corner unless named)
     - Global route, after repair and reroute
   * - Setup WNS, TNS
     - -36.4 ps, -61 ps
   * - Hold WNS, TNS (fast)
     - -27.7 ps, -2.78 ns
   * - Mean flop arrival
     - 371.8 ps
   * - Ingress flops
     - 316.9 to 443.1 ps
   * - Macro clock pins
     - 314.9 to 340.6 ps

The worst setup endpoint is the enable of an ingress slot's clock gate,
launched by ``in_ready`` through eleven gates. The worst hold endpoints are
scan inputs between ingress slots whose gated branches still differ by up
to 140 ps, which is the open clock tree item of run 004.

A count on the global route database traced each hold buffer's chain to
its sink: of 13,350 hold buffers, 11,977 end on a scan input, 278 on a
flop's data input, 2 on a macro and the rest on gates. The chains are
stitched by location before the tree, so neighbours in a chain often sit on
different gated branches, and nearly all the hold work is theirs. Stitching
again after the tree, with the flops of one leaf net kept together, is the
next change for hold and for the cell count.
