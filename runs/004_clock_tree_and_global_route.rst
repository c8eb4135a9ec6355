Clock tree and global route
===========================

The first clock tree and global route ran on the placement of run 003
(RTL of commit 2fd35ae, before the crosspoint change of run 005), with the
stage scripts of commit bbe4704: ``flow/cts.tcl``, ``flow/cts_repair.tcl``
and ``flow/global_route.tcl`` at 6 threads, repair at the slow and fast
corners together.

Tree
----

The tree builder put the 134 clock gates on a tree of their own and the
9,868 ungated flops on another, with a tree below each gate. A first tree
hung each macro's clock pin straight on a leaf net of the register tree.
The macro clock pin is 25 fF, the load of about 25 flops, and two macros
shared some leaves, so those leaves and their flops ran about 100 ps late::

    macro clk arrival 406.5 (slow) 270.0 (fast)
    hold violators 9173: SI 7917 D 411 macro 845
    -106.2 gen_input[0].gen_output[0].u_cell_ram.u_macro/wd_in[255]

Each macro now gets a ``BUFx12f_ASAP7_75t_SL`` beside its clock pin, fed
from the ungated tree net whose arrival plus 30 ps comes closest to 50 ps
ahead of the flops' mean. The scan enable was also left free for setup in
the first tries, which gave 22,688 failing endpoints from ``scan_en`` at
941 ps; its setup paths now belong to the shift mode alone, and only its
hold is repaired in the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner unless named)
     - Tree, before repair
     - After repair
   * - Mean flop arrival, spread
     - 346.6 ps, 311 to 387 ps
     - 343.7 ps, 308 to 386 ps
   * - Macro clock pins
     - 297.5 to 314.3 ps
     - 294.9 to 312.1 ps
   * - Setup WNS, TNS
     - -139.6 ps, -115.1 ns
     - +0.9 ps, 0
   * - Hold WNS, TNS (fast)
     - -46.0 ps, -24.2 ns
     - -31.6 ps, -1.35 ns
   * - Hold buffers
     -
     - 10,535

The macro advance is 32 to 49 ps at SS. Hold at the macro inputs was met
at FF before any repair (worst +0.55 ps), so the advance stays at 50 ps.
Most hold misses are scan paths between units whose clocks differ by up to
100 ps at FF (an ingress slot flop on a gated branch at 197 ps feeding a
crosspoint flop at 260 ps). The repair ran out of moves on a few of them.

Global route
------------

Global routing on M2 to M7 found no overflow (32% of the derated tracks;
M2 40%, M3 42%, M4 36%, M5 27%, M6 29%, M7 12%). Timing against the routed
estimate then read much worse than after the tree::

    worst slack max -138.31
    worst slack min -65.70

Repair met setup against that estimate and left hold at -7.3 ps, but once
the repaired nets were routed again the figures were -128.0 ps setup
(TNS -80.8 ns) and -55.1 ps hold (TNS -18.1 ns). The cause is the clock
tree: with routed wires the flop arrivals spread from 320 to 454 ps. The
subtrees behind the ingress slot gates span much of the die, because a
slot's flops are pulled toward both macro clusters, and one branch of such
a subtree took 103 ps::

    4   43.4   19.0   27.1  317.0 ^ clkbuf_0_gen_input[2].u_ingress.gen_slot[3].second_clock/Y
    4   16.5   30.3  103.2  420.3 ^ clkbuf_2_3_0_gen_input[2].u_ingress.gen_slot[3].second_clock/Y

The worst setup path is the admit-to-grant path of run 003, now launched
100 ps late (425 ps) and captured early (325 ps).

Next: shorter clock branches below the gates, and the crosspoint change of
run 005, which removes the admit-to-grant path from the crosspoints. A try
with ``-distance_between_buffers 60`` left 128 flops of one slot with no
clock net at all (``check_setup`` stopped the run), so that option is not
used.
