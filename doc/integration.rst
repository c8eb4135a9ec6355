Integration notes
=================

The XPB slice is delivered as a hard macro for the 16 x 32 crossbar array.
These notes list what the array needs to place, connect, time and bring up
the slice. The ports and their rules are in the interface document
(Interface of the XPB slice).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS
     - ``make gds``, streamed from the routed database with the platform's
       layer map
   * - LEF abstract, netlist, SPEF, mode SDCs
     - ``make views``, from the final database, with the supply pins on M7
       at the north and south edges
   * - Liberty timing model
     - ``make views``, one file per corner (SS, TT, FF), each written in a
       session of its own from an SDC without driving cells
   * - Reduced-stack technology
     - ``make platform``, made from the installed ASAP7 technology LEF

Metal stack
-----------

The product drops the two top metals. The technology LEF for the slice is
made at build time from the installed ASAP7 one and leaves out the layers
M8, M9, V7 and V8, every via and via rule that uses them, and nothing else.
The kit's DRC and LVS decks apply as they stand. The slice uses M2 to M7 for
signals and M1 to M7 for its power grid, and has no shape on M8, M9, V7 or
V8.

Placement in the array
----------------------

The die is 270.432 x 194.400 um, fixed at RTL freeze, with the core 2.16 um
inside each edge.

Ingress ports and their credits and ready signals are on the west edge, in
port order with ``in0`` northmost. Egress ports and their downstream credits
and ready signals are on the south edge, ``out0`` under the west half and
``out1`` under the east half. The register port, clocks, resets and scan are
on the north edge. VDD and VSS pins are M7 straps on the north and south
edges only, so slices abutting north to south share their supply straps.

Clocks and resets
-----------------

``clk`` is 1.0625 GHz and ``cfg_clk`` 125 MHz, asynchronous to each other.
The array must time the port budgets of the specification from the mean clock
arrival at the slice's port registers, which the Liberty model carries in
its arcs. ``rst_n`` and ``cfg_rst_n`` are asynchronous and synchronized
inside the slice.

Link bring-up
-------------

Each port has a ready signal in each direction. A sender starts with no
credits and waits for ``in<i>_ready``; it raises ``in<i>_peer_ready`` once its
own credit count is clear. The downstream column sends its initial credits
after it sees ``out<o>_ready`` and raises ``out<o>_peer_ready`` once it
counts them. When a ready signal falls, the other side drops its credits, as
the interface document states, so a slice or a neighbour can be reset alone.

Test
----

Scan uses ``scan_en`` and nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``cfg_clk``, and every
chain may invert its data.
