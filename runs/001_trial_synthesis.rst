Trial synthesis and the choice of CLASSES
=========================================

The first synthesis of the full slice (``make synth``, Yosys at the SS
corner, scan flops not yet swapped in) was run at ``CLASSES`` = 8. The RTL
was also mapped to generic gates at 7 and 6 to see how the count moves.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 16 12 12

   * - Unit
     - Count
     - ASAP7 cells each
     - ASAP7 um2 each
     - Generic cells, 7
     - Generic cells, 6
   * - ``xpb_ingress``
     - 4
     - 13,617
     - 1,956
     - 12,995
     - 13,054
   * - ``xpb_crosspoint``
     - 8
     - 5,548
     - 648
     - 4,746
     - 4,535
   * - ``xpb_egress``
     - 2
     - 1,595
     - 246
     - 2,361
     - 2,361
   * - ``xpb_output_scheduler``
     - 2
     - 1,452
     - 163
     - 1,080
     - 888
   * - ``xpb_input_arbiter``
     - 4
     - 152
     - 15
     - 146
     - 146
   * - ``xpb_regs``
     - 1
     - 771
     - 89
     - 420
     - 420
   * - ``xpb_cfg_bridge``
     - 1
     - 510
     - 66
     - 113
     - 113
   * - Slice, with 8 macros
     -
     - 106,862
     - 26,186
     -
     -

At ``CLASSES`` = 8 the generic count was 93,543 against 98,074 at 7 and
96,237 at 6. Fewer classes do not make the slice smaller, because each cell
must then store its priority and each crosspoint keeps the open-packet rule
for shared classes. ``CLASSES`` therefore stays at 8, the plan's value.

The slice is about twice the 50,000 cells that the plan estimated. The
ingress units hold half of it: each has twelve slots of 256 bits (3,072
flops) and a 12:1 multiplexer of 256 bits onto its write bus, where the plan
counted eight slots. The crosspoint managers come to 44,000 cells against an
estimate of 22,000, mostly the 64 next-cell pointers, the cell flags and the
64-bit free map with its encoder. No function was cut to reach the
estimate. The specification's planned size is 100,000 cells, and sign-off
allows 1.5 times that.

The standard cells take 15,772 um2 with scan flops, against 9,000 in the
plan, so the outline grows to a core of 266.1 x 190.1 um at 56%, and the
centre column to 70 um.
