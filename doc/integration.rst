Integration notes
=================

The XPB slice is delivered as a hard macro, ``xpb_slice``, for the 16 x 32
crossbar array. It is built on ASAP7 with M8, M9, V7 and V8 removed, so the
array and the slice share a stack that ends at M7. The ports and their
protocol are specified in the interface document (Interface of the XPB
slice), and the floorplan, clocking and power grid in the specification (XPB
slice specification).

Figures below come from the run 021 database (the routed layout of the
clean-checkout run, its sign-off report and the views made from it),
unless a row names another run. Each table says where its figures come from, so that
it can be refreshed from a later run.

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die (LEF ``SIZE``), origin at the lower left corner
     - 270.432 x 194.400 um
   * - Core
     - 266.112 x 190.080 um, 2.16 um inside each edge
   * - Obstructions in the LEF
     - M1 to M7 and the threshold implant layers, from x = 0 to
       268.272 um over the full height
   * - Pins
     - signal pins on the west, south and north edges, supply pins on M7 at
       the north and south edges, none on the east edge

The outline is fixed at RTL freeze. The abstract obstructs every layer up to
M7 over the slice, so the array routes nothing across it and reaches each
net only at its pin on the edge. The strip of 2.16 um along the east edge
holds no shape of the slice and is left open in the abstract.

The supply pins lie at the same x on the north and south edges, so slices
stacked in a column can continue one another's M7 straps. The north and
south edges also carry signal pins, and the west edge carries the 580
ingress pins, so the array reaches those edges through routing channels.
The east edge carries no pin.

Pins
----

Every signal pin is a rectangle of minimum width on the edge, on the layer
given below. Within its range each port's pins are placed by the pin placer
to suit the routing inside the slice, so they are not in bit order, and the
LEF gives the place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Edge
     - Layer
     - Pitch
     - Groups, in order along the edge (run 021 database)
   * - West
     - M4 and M6
     - 0.24 um on M4, 0.256 um on M6
     - ``in0`` at y = 144.97 to 179.66 um, ``in1`` 97.45 to 132.30 um,
       ``in2`` 62.16 to 96.97 um, ``in3`` 12.97 to 49.62 um, each port with
       its credits and ready signals inside its quarter of the core height
       (47.52 um), ``in0`` northmost
   * - South
     - M5
     - 0.24 um
     - ``out0`` at x = 65.29 to 100.09 um (under the west cluster), ``out1``
       at x = 170.65 to 205.45 um (under the east cluster), each with its
       downstream credits and ready signals
   * - North
     - M5
     - 0.24 um
     - register port, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n`` and
       ``scan_en`` at x = 118.81 to 170.17 um (above the centre column).
       ``scan_in[k]`` and ``scan_out[k]`` of chains 0 to 7 above the span of
       the die that each chain covers, from x = 35.05 to 267.37 um, and
       those of chain 8 beside the register port.

Clocks
------

``clk`` runs at 941 ps and ``cfg_clk`` at 8 ns, asynchronous to each other.
The port budgets of the specification count from the mean clock arrival at
the slice's registers, so the array must clock the registers that send to
and receive from the slice at the time when ``clk`` reaches the slice's
``clk`` pin plus the mean arrival below. That offset shrinks by 108 ps from
SS to FF, so the branch of the array's tree that feeds those registers must
track the slice's own tree over the corners, which is easiest with the same
buffer types (SLVT ``BUFx8``, ``BUFx12f`` and ``BUFx16f``) over a similar depth.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run 021 database)
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival at the registers
     - 316.3 ps
     - 244.4 ps
     - 208.6 ps
   * - ``clk`` insertion, earliest to latest register
     - 236.5 to 337.7 ps
     - 186.4 to 274.5 ps
     - 161.0 to 243.3 ps
   * - ``cfg_clk`` mean arrival at the registers
     - 51.2 ps
     - 38.6 ps
     - 32.3 ps
   * - ``cfg_clk`` insertion, earliest to latest register
     - 39.4 to 44.1 ps
     - 30.8 to 34.4 ps
     - 26.3 to 29.3 ps

The mean arrivals are sign-off's (``BUFx4_ASAP7_75t_R`` driving the pin,
propagated tree, midway between the early and late arrival). The insertion
ranges are the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
timing models, measured from the pin with ``BUFx4_ASAP7_75t_R`` driving it.
Sign-off's port skew, the largest distance of a port register from the
mean at any corner, is 40.2 ps (at most 47.05 ps), and its clock skew
figure is 81.7 ps. The eight macro clocks are fed ahead of the flops, 21.4
to 32.0 ps at SS (26.7 ps on average) and 8.0 to 20.6 ps at FF, and are
not gated.

Port budgets
------------

The budgets are the specification's and stand in ``constraints/`` for each
mode. Each input budget is the time from the mean clock arrival at the
slice's registers to the data at the pin, and each output budget the time
that the array needs after the pin, before the same clock edge one period
later. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 12 18 28

   * - Ports
     - Edge
     - Budget in ``func``
     - Left inside the slice
   * - ``in<i>`` flits, ``in<i>_peer_ready``
     - West
     - 470 ps in
     - 443 ps
   * - ``in<i>_credit``, ``in<i>_ready``
     - West
     - 375 ps out
     - 538 ps
   * - ``out<o>`` flits, ``out<o>_ready``
     - South
     - 425 ps out
     - 488 ps
   * - ``out<o>_credit``, ``out<o>_peer_ready``
     - South
     - 375 ps in
     - 538 ps
   * - ``cfg_*``
     - North
     - 3.2 ns on ``cfg_clk``
     - 4.8 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - North
     - 470 ps in, 425 ps out (2 ns in ``shift``), chain 8 on ``cfg_clk``
     - as the flits, 7.5 ns for chain 8

The register inputs reach the core through the bridge's synchronizer and are
bounded by one core period after their budget, and the two resets by one
period of their own clock, without a phase relation. The bound on
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` relies on the requester driving
them at least one ``cfg_clk`` cycle before it raises ``cfg_req``, and
holding them until ``cfg_ack`` is 1 (Interface, Register handshake). The
bridge takes them two core cycles after its synchronizer first samples the
request, so if they were launched on the same edge as ``cfg_req``, with
3.2 ns allowed on each, the bridge could take them about 1.9 ns after the
request arrives and before they settle. ``scan_en`` is held at 0 in
``func``. The array's constraints must carry these bounds, which no
Liberty model can hold.

Supply
------

VDD and VSS enter only at the M7 pins on the north and south edges: 37
straps of 0.544 um for each net at each edge, at a pitch of 7.168 um for
each net (VDD from x = 7.296 um, VSS from x = 3.712 um), 148 pin shapes for
each net in all. The grid inside is M1 and M2 rails, M5 and M7 straps north
to south and M6 straps east to west.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (run 021 database, TT, 0.70 V, bench workload)
     - VDD
     - VSS
   * - Power of the slice
     - 60.6 mW
     - 60.6 mW
   * - Current through the rail
     - 86.5 mA
     - 86.5 mA
   * - Static drop inside the slice, ideal supply at its pins
     - 17.75 mV (2.54%)
     - 20.66 mV (2.95%)
   * - Limit per rail
     - 21 mV (3%)
     - 21 mV (3%)
   * - Left for the array's grid up to the slice's pins
     - 3.25 mV (0.46%)
     - 0.34 mV (0.05%)

The drops of the two levels add at every cell of the slice. The 3% limit is
the only one that the specification gives, so with the slice's drop as it
stands the array's grid may drop at most 3.25 mV on VDD and 0.34 mV on VSS
between its source and the slice's pins. The array's budget therefore has
to be set with the slice's share taken out: the slice needs its own 2.54%
and 2.95% at least. The worst point of both rails lies at the second-level
buffer ``clkbuf_2_1_0_clk`` of the core clock's tree (102.8, 111.0 um for
VDD and 102.8, 111.2 um for VSS), beside the west cluster's northern east
macro. The macros draw 24.0 mW of the 60.6 mW, and their model is typical only, so the power, the
current and the drop are estimates.

Resets and link bring-up
------------------------

``rst_n`` resets the core and ``cfg_rst_n`` the register port side of the
bridge. Both are asynchronous at the pins, active low, and synchronized
inside, so both clocks must run while they are asserted. Each must be held
for at least 5 cycles of ``cfg_clk`` (40 ns). They may be asserted together
or alone, in either order, and overlap in any way.

#. Start ``clk`` and ``cfg_clk`` and assert both resets for 40 ns or more.
#. After ``cfg_rst_n`` ends a register request may start in the first
   ``cfg_clk`` cycle. A request made while the core is in reset is held
   unanswered and performed once ``rst_n`` ends.
#. After ``rst_n`` ends, ``in<i>_ready`` and ``out<o>_ready`` rise within
   three ``clk`` cycles. A port is up in the first cycle in which both of
   its ready signals are 1.
#. The sender on each ingress port holds no credits while
   ``in<i>_ready`` is 0, raises ``in<i>_peer_ready`` once it is out of
   reset and counting credits, and then receives the slice's credits.
#. The downstream column raises ``out<o>_peer_ready`` once it is out of
   reset and counting, and sends its credits only while ``out<o>_ready`` is
   1. The slice ignores credits that arrive while ``out<o>_peer_ready`` is
   0.
#. Thresholds, weights and shared credit limits may be written at any time
   and need no reset.

When a ready signal falls, the other side drops its credits, as the
interface document states, so a slice or a neighbour can be reset alone
while the rest of the array runs. ``in<i>_ready`` and ``out<o>_ready``
fall within three ``clk`` cycles after ``rst_n`` falls.

Scan
----

Every flop is a scan flop on one of nine chains, shifted with ``scan_en``
at 1 in the ``shift`` mode (both clocks at 10 ns). ``SDFHx*`` has an
inverted output, so a chain inverts its data when it holds an odd number of
flops.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Chains (run 021 database)
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0, 2, 4, 6
     - ``clk``
     - 3,018 each
     - as shifted in
   * - 1, 3, 5, 7
     - ``clk``
     - 3,019 each
     - inverted
   * - 8
     - ``cfg_clk``
     - 37
     - inverted

The chain lengths come from the scan shift simulation of the final netlist
(``scripts/scan_shift_sim``), which shifted a pattern through every chain.

Views
-----

``make views`` builds every view from the final database into
``build/xpb_slice/views/``, with the GDS in ``build/xpb_slice/``. No view is
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - What it is and what it rests on
   * - GDS
     - ``6_final.gds``
     - The routed layout with the kit's cell layouts merged in. The kit has
       no layout of ``fakeram7_64x256``, so its eight instances are empty
       cells that the array's GDS must fill. Streamed with the reduced
       stack's layer map, and checked to hold no shape on M8, M9, V7 or V8.
   * - LEF abstract
     - ``xpb_slice.lef``
     - Outline, pins and obstructions, written by OpenROAD from the final
       database, with VDD and VSS on M7 at the north and south edges
   * - Timing models
     - ``xpb_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``,
       ``xpb_slice_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - Two models for each corner, for max and min analysis, written
       together in a session of its own for each corner from the final
       netlist and the SPEF below, with the ``func`` constraints (see Timing
       model)
   * - Netlist
     - ``xpb_slice.v``
     - The final netlist without supplies and without physical cells
       (taps, fillers)
   * - Netlist with supplies
     - ``xpb_slice_power.v``
     - The final netlist with VDD and VSS on every cell, for LVS and power
   * - Parasitics
     - ``xpb_slice.spef``
     - Extracted from the final database with the kit's rules, which hold
       a single corner, so one extraction serves all three corners
   * - Constraints
     - ``xpb_slice_func.sdc``, ``xpb_slice_shift.sdc``
     - Copies of the mode constraints in ``constraints/``, for timing the
       slice flat. They find the slice's register nearest the mean clock
       arrival through the sign-off command's helper and count the budgets
       from it, so they apply to the slice alone.

The macros have only a typical timing model, which the constraints derate
by 10%, so every timing figure through a macro and every power and drop
figure is an estimate.

``make check_views`` holds the views to the layout: the same 970 ports in
the LEF, both netlists and the six models, every LEF pin where the final
database has it, on its edge, layer, band and cluster, the supply pins on
M7 at the north and south edges only, and no shape of the abstract on M8,
M9, V7 or V8. On the run 021 database it passes.

Timing model
------------

``write_timing_model`` writes every arc from nominal delays and leaves out
the derates. The models are written with the ``func`` constraints in place,
driving cells included, so each arc holds the slew and the RC-loaded delay
that ``BUFx4_ASAP7_75t_R`` gives at its port. A timer that reads the model
puts that cell on the pin with the pin capacitance as its only load and adds
its delay ahead of the arc, and the array's derates cover the delay arcs but
never the setup and hold values. The view flow therefore times each written
model in a wrapper in OpenSTA, as the array will, and moves every arc by
the arrivals at its pins there. Each setup and hold value also gets the
spread that the slice's 5% derates give its own clock and data paths, found
from the same layout with and without them, and each output delay table is
moved to the nominal arrival at its port. The setup and hold values are
tables of the transition at the data pin and at the clock pin, and each
clock-to-output delay is a table of the clock pin's transition and the
load. The view flow fills them behind a ladder of seven driving cells, set
on the data and the clock inputs apart: ``HB1xp67``, ``BUFx3``, ``BUFx4``,
``BUFx6f``, ``BUFx10``, ``BUFx16f`` and ``BUFx24``, all RVT. Transitions
within 1% of each other share one index point, so a small pin has fewer
than seven. Clock insertion stays a single value.

The kit's Liberty gives every cell input a capacitance range, and OpenSTA
loads each net with the low end of the range in min analysis and with the
high end in max analysis (0.48 and 0.99 fF for a rising edge at input ``B``
of ``NAND2x1_ASAP7_75t_SL`` at SS). The slice's clock and data paths are
therefore faster in min analysis even without derates, and the earliest
nominal arrival at an output lies before the latest by up to 53.5 ps at SS,
39.1 ps at TT and 31.5 ps at FF (``cfg_ack``), as the
view flow prints them for run 021's layout. A Liberty arc carries one delay, so each corner has
two models, which differ only in their output delay tables.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Model
     - Analysis
     - Output delay tables
   * - ``xpb_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - max (setup)
     - latest nominal arrival
   * - ``xpb_slice_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - min (hold)
     - earliest nominal arrival

The array reads both models of a corner, in OpenSTA as follows:

.. code-block:: tcl

   read_liberty -max xpb_slice_SS.lib
   read_liberty -min xpb_slice_SS_min.lib

A model read without ``-max`` or ``-min`` serves both analyses, and hold at
the slice's outputs is then up to 41.1 ps optimistic at SS and 26.3 ps at
FF, at the ingress credits (``scripts/compare_port_timing.tcl`` with the
first model of each corner given for both, run 018's layout). Note that OpenSTA keeps only the first of
two timing groups with the same pins and type, so the two arrivals cannot
share one file.

``make check_liberty`` times each pair of models in a wrapper that only
connects its ports, with the ``func`` constraints (budgets, driving cells,
loads, uncertainty and derates) and the clock at the pin, and compares the
setup and hold slack of every port and edge at SS and FF with flat timing
of the final netlist and SPEF in OpenSTA. It does so three times: with the
constraints' ``BUFx4_ASAP7_75t_R`` on every input, and with
``BUFx2_ASAP7_75t_R`` and ``BUFx12f_ASAP7_75t_R`` in its place. The model's
slack is taken with the array's registers clocked where the layout has
them, so the difference is the model's own error, positive where the model
is optimistic. ``BUFx4`` is a point of the ladder, so that comparison
finds a wrong parasitic file, corner or model. ``BUFx2`` and ``BUFx12f``
are not, so the other two find the error of the tables between their
points. The tolerance is 10 ps. It covers that interpolation, the pin loads
lumped against the port nets' parasitics and the spread of the derates.
The output delay tables are compared at the constraints' output load only,
and TT is not compared. An array that drives neighbouring inputs with
different cells is not characterised, and the ladder's slowest points at SS
(about 440 ps at the clock pins and 270 ps at the data pins behind
``HB1xp67``) lie beyond the kit cells' own tables, which are extrapolated
there.

The table gives, for each group of ports, the worst slack of flat timing
behind the constraints' driving cell and the range of the model's
difference over its ports and edges behind the two other cells, all in ps
(``scripts/check_liberty`` on run 021's layout). Behind ``BUFx4`` every
difference rounds to 0.0 ps, and the check passes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Worst slack at SS and FF, layout
     - SS, behind BUFx2 and BUFx12f
     - FF, behind BUFx2 and BUFx12f
   * - Ingress flits
     - setup
     - 60.2 and 209.6
     - -2.5 to +4.1; -6.5 to -1.9
     - +2.1 to +3.5; -4.5 to -1.8
   * - Ingress flits
     - hold
     - 15.0 and 11.2
     - -1.6 to +4.6; +0.5 to +4.8
     - -3.1 to -1.5; +1.7 to +4.3
   * - Ingress credits
     - setup
     - 151.6 and 320.4
     - +3.1 to +3.1; -0.9 to -0.9
     - -2.7 to -2.7; +3.2 to +3.2
   * - Ingress credits
     - hold
     - 165.0 and 93.6
     - -1.1 to -1.1; -0.1 to -0.1
     - +3.0 to +3.0; -3.2 to -3.2
   * - Egress flits
     - setup
     - 105.6 and 291.2
     - +3.1 to +3.1; -0.9 to -0.9
     - -2.7 to -2.7; +3.2 to +3.2
   * - Egress flits
     - hold
     - 103.4 and 49.6
     - -1.1 to -1.1; -0.1 to -0.1
     - +3.0 to +3.0; -3.2 to -3.2
   * - Downstream credits
     - setup
     - 299.0 and 416.6
     - -2.5 to +4.5; -6.9 to -1.9
     - +2.5 to +4.3; -5.2 to -3.3
   * - Downstream credits
     - hold
     - 35.7 and 11.3
     - -1.7 to +4.7; +0.5 to +4.9
     - -3.8 to -2.1; +3.3 to +4.9
   * - Register outputs
     - setup
     - 4477.8 and 4605.4
     - +2.1 to +2.1; -3.0 to -3.0
     - +0.6 to +0.6; -0.9 to -0.9
   * - Register outputs
     - hold
     - 99.2 and 47.2
     - -0.9 to -0.9; +1.8 to +1.8
     - -0.2 to -0.2; +0.5 to +0.5
   * - Scan chains
     - setup
     - 203.7 and 318.8
     - -2.4 to +3.3; -6.7 to +0.5
     - -2.1 to +3.5; -4.2 to +2.5
   * - Scan chains
     - hold
     - 28.7 and 9.5
     - -0.9 to +4.6; -1.5 to +4.9
     - -2.8 to +2.6; -2.6 to +4.1

The resets and the register inputs are bounded by
``set_max_delay -ignore_clock_latency`` and are left out of the comparison,
since a model cannot hold that bound, and ``scan_en`` is held at 0.

Reduced-stack technology
------------------------

The product drops the two top metals. ``flow/platform.tcl`` makes the
reduced stack at build time from the installed ASAP7 platform into
``build/platform/``, and every stage of the flow, the views and sign-off
read it from there. The integrator runs it with ``make platform`` (or
``tclsh flow/platform.tcl`` with ``FLOW_HOME`` pointing at the
OpenROAD-flow-scripts installation). It takes under a second, writes a file
only when its content changes, and prints what it removed.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Output
     - Made from
     - Changes
   * - ``asap7_tech_m7.lef``
     - ``lef/asap7_tech_1x_201209.lef``
     - Removes the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78,
       VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9. V9
       and Pad sit on M9 alone, so they leave with it. Adds to M1 to M7 and
       V1 to V6 the sheet and cut resistance of the kit's RC settings, for
       the drop analysis.
   * - ``set_rc.tcl``
     - ``setRC.tcl``
     - Removes the via resistances of V7 and V8 (the kit sets none for M8
       and M9)
   * - ``asap7_m7.lyt``
     - ``KLayout/asap7.lyt``
     - Points at the reduced LEF and the kit's KLayout folder, and removes
       the connections M7-V7-M8, M8-V8-M9 and M9-V9-Pad
   * - ``make_tracks.tcl``
     - ``openRoad/make_tracks.tcl``
     - Removes the tracks of M8, M9 and Pad

Everything else is left as the kit has it: the layers M1 to M7 and V0 to V6
with their widths, spacings, pitches and directions, every via and via rule
between them, the cell LEFs, Liberty and GDS, and the DRC and LVS decks,
which apply as they stand. The layer map of the KLayout technology keeps the
GDS numbers of M8 (80/0), M9 (90/0), V7 (75/0) and V8 (85/0), so that the
stream can check that no shape lands on them. The script stops if the
reduced LEF still names a removed layer.
