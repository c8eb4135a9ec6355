Run 019: probes on run 018's layout
===================================

Four questions of run 018 were judged on its databases, each in a build
folder of its own: why the timing models missed their tolerance, whether
the router can finish its work on the routed database, what makes the one
clock pin over its slew limit, and whether relieving the dense channel of
the west cluster by placement removes the router's last markers.

Timing models
-------------

``scripts/check_liberty`` failed on run 018's layout by 1.2 ps: the SS model
read up to 11.2 ps more setup slack than flat timing at the ingress flits
(``in3_data[57]``) and 10.8 ps at the downstream credits
(``out0_credit[7]``). The paths of four ingress ports were read at SS with
``report_checks -from`` in flat timing, in the session that writes the
model, and in the model's wrapper, and each difference was split into four
terms by switching the drivers on one at a time (positive where the model
is optimistic, SS setup, in ps):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Ingress flits
     - Downstream credits
   * - Data pins from an ideal edge: the cell behind the pin saw no slew
       (``input532`` 27.4 ps against 35.2 ps at ``in3_data[57]``)
     - +4.0 to +12.6
     - +4.1 to +11.9
   * - Data pins, the driver's delay into the lumped pin load counted on
       top of the port net's wire
     - -13.8 to 0.0
     - -2.5 to 0.0
   * - Clock pin from an ideal edge: the tree root saw 62 to 66 ps of slew
       instead of 112 to 119 ps
     - -11.1 to -6.6
     - -11.1
   * - Clock pin, 35.9 ps into the lumped 19.8 fF and 19.5 ps of wire from
       an ideal source, against 48.1 ps in flat timing
     - +9.7 to +11.7
     - +11.7

The four terms add up to the measured difference within 0.3 ps (the
derates' spread). At ``in3_data[57]`` they read +10.4, -2.5, -6.6 and +9.7
ps. The clock terms grew because the ``clk`` pin now drives a 15.1 fF wire
to the root of the register tree beside the delay chain of the macro
clocks. The models were then written with the constraints' driving cells in
place, and each arc was moved by the arrivals at its pins in the model's
wrapper (``flow/views.tcl``). Behind ``BUFx4_ASAP7_75t_R`` the models then
agree with flat timing within 0.002 ps by construction, so the check also
compares behind ``BUFx2_ASAP7_75t_R`` and ``BUFx12f_ASAP7_75t_R`` (SS and
FF, 12 sessions, 2.5 minutes with three at a time):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Driving cell
     - SS, every group
     - FF, every group
   * - ``BUFx4_ASAP7_75t_R``, the constraints'
     - -0.0 to +0.0 ps
     - -0.0 to +0.0 ps
   * - ``BUFx2_ASAP7_75t_R``
     - -2.8 to +5.2 ps
     - -2.9 to +3.6 ps
   * - ``BUFx12f_ASAP7_75t_R``
     - -6.5 to +4.7 ps
     - -3.8 to +3.4 ps

The old models fail this check behind ``BUFx4`` (+11.2 ps) and ``BUFx2``
(+15.0 ps at ``in3_data[49]``) and pass behind ``BUFx12f``. The bad-input
test now also lowers every ingress setup value of the SS model and every
ingress hold value of the FF model for min analysis by 30 ps, and the check
reads +23.5 to +34.4 ps and +27.1 to +32.9 ps there. The views build takes
about 20 s longer per corner (SS 126 s, FF 120 s, TT 118 s at three
threads).

Router in a fresh session
-------------------------

``detailed_route -droute_end_iter 3`` in a fresh session on run 018's routed
database before filling (8 threads) made pin access, track assignment and
routing data again and stopped in its first iteration after 7 minutes and
18.0 GB::

    [ERROR DRT-1231] Pin gen_input\[1\].u_ingress.gen_slot\[3\].first_half\[121\]_reg/D does not have access point

That is the stop of run 013 on run 012's database, on another pin. The
pin's net has its wire. A continuation of the router must therefore stay in
the session of the first call.

Second router call in the same session
--------------------------------------

Run 018's route stage was run again on its global route (12 threads), which
gave run 018's counts exactly (74,204 ... 72, 72, 66) and took out the same
53 rail stacks. The wires of the 55 signal nets named in the 66 markers were
then taken out (``odb::dbWire_destroy``), and ``detailed_route
-no_pin_access -droute_end_iter 8`` was called again in the session at 6
threads, so that it kept its pin access. Its first three iterations route
only the nets without wires, because the design holds routing, and the
later ones repair markers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - End of the first call
     - End of the second call
   * - Markers in the router's view
     - 66
     - 96 (1,003, 235, 216, 118, 106, 99, 97, 96, 96)
   * - Against VDD or VSS on M3
     - 53 (all taken out after the call)
     - 80, of which 1 stack still stood
   * - Between signal nets, shorts among them
     - 13, 1
     - 16, 3
   * - Time, peak memory
     - 59 minutes, 20.4 GB
     - 32 minutes, 27.6 GB

The router keeps the rail stacks that were taken out in its own data, since
it is told of changes to cells and signal nets but not to special wires, so
79 of its 80 supply markers lie against stacks that the database no longer
holds. The M2 short of ``_070075_`` to ``net18611`` at 45.094, 59.247 um
and the V4 cut spacing on ingress 2's slot 1 clock at 64.020, 61.068 um came
back at the same places, and two new M3 shorts appeared at 62.86, 62.51 um
and 63.18, 62.20 um beside the southern west macro. The second call is not
part of the flow.

Clock slew of ingress 2's slot 4 leaf
-------------------------------------

The pin over the limit in run 018, ``gen_input[2].u_ingress.gen_slot[4].
second_half[3]_reg/CLK``, was read at TT on the final database and SPEF:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Slew at the leaf buffer's output (``BUFx16f_ASAP7_75t_SL``)
     - 10.7 ps
   * - Slew at the five flops beside the buffer and the dummy load
     - 11.2 to 16.4 ps
   * - Slew at ``second_half[3]_reg/CLK``, rise and fall
     - 60.343 ps and 59.889 ps
   * - Net capacitance, pins and wire
     - 2.33 to 3.03 fF and 17.69 fF
   * - Wire of the leaf net
     - 86.5 um: M2 12.3, M3 20.8, M4 37.1, M5 11.5, M6 4.8 um

The flop lies at 104.6, 74.3 um, east of the west cluster's southern east
macro, and its five siblings and the buffer lie at 57.7 to 60.9 um in the
channel west of it, since the tree builder clusters sinks by distance and
ignores the macro between them. The wire runs south of the macro at 62.9 um
and back north on M5. The slew is the wire's, so no threshold swap or
smaller load on the net can clear it, and the fix belongs to the clustering
of the tree's leaves. It would change the layout from the clock tree on and
was not tried in this run.

Placement relief in the channel
-------------------------------

The channel between the west cluster's southern macros (x 42 to 66 um, y 48
to 110 um) held 54.0% cell area at placement in run 018 against 42.8% in
the core, 10.8 pins and 1.00 clock sinks per um2 against 10.3 and 0.64, and
the router's last markers lay at its southern mouth. A placement with a
partial blockage of 50% over that region (``create_blockage -max_density
50`` before both global placements, taken out before the legalizer, which
stopped on 20 cells with the blockage in place) was run from run 018's
floorplan through the global route in a build folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 018
     - Relief
   * - Channel at placement: cell area, pins, clock sinks per um2
     - 54.0%, 10.77, 1.002
     - 26.5%, 5.43, 0.456
   * - Clock tree stage, worst setup slack (estimate)
     - -0.41 ps
     - +4.82 ps
   * - Global route before its repair: setup, hold
     - -89.77 ps, -29.29 ps
     - -449.63 ps, -57.35 ps
   * - Global route after two repair rounds: setup, hold
     - +11.11 ps, +3.10 ps
     - +11.78 ps, +4.88 ps
   * - Wire length of the global route, M3 usage
     - 1,253,522 um, 36.52%
     - 1,271,003 um, 38.26%
   * - Overflow
     - 0
     - 0

The cells that left the channel lengthened 797 nets, which the first repair
round buffered (1,805 buffers), and both repair rounds then closed with a
little more margin than run 018's. The detailed route of this placement
(6 threads, beside the sign-off of run 020) is reported below.

The project's router script then ran on this global route at 6 threads
(the flow uses 12), from 16:33 to 18:30 beside run 020's sign-off and
release runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 018 (12 threads)
     - Relief (6 threads)
   * - Router markers by iteration
     - 74,204 ... 92, 73, 72, 72, 66
     - 72,244, 20,979, 19,371, 1,973, 287, 102, 50, 34, 34, 10, 8
   * - Markers left between signal nets
     - 13 (2 in sign-off's check)
     - 0
   * - Markers against VDD or VSS, stacks taken out, kept
     - 53, 53, 0
     - 8, 8, 0
   * - Wire length, on M3
     - 1,049,167 um, 281,012 um
     - 1,058,214 um, 287,496 um
   * - Peak memory
     - 20.4 GB
     - 36.7 GB

With the channel at half density the router's count fell to 8 within its
ten iterations, every one of them against the grid, and no stack had to
stay. Its peak memory, 36.7 GB at 6 threads, is a risk on this 48 GB
machine and was not explained in this run.
The threshold-swap, final and GDS stages of the flow then ran on it (43
swaps; setup +15.17 ps at SS and hold +3.02 ps at FF by the flow's
extraction, TNS 0), and ``signoff run signoff/xpb_slice.toml --only
routing,lvs,drc -j 12`` on that build found 0 routing violations and 0
opens of 115,265 signal nets, 0 shorts and 0 opens in LVS, and no marker of
the kit deck in its windows. Each of the three checks failed only on the
pending row of the probe's branch, which still named run 018's misses.
``--only ir,clocks,slack`` on the same build then read setup +15.17 ps at
SS and hold +3.02 ps at FF (+8.75 ps at TT, +15.27 ps at SS), clock slew
41.6 ps at TT on every pin (the slot 4 leaf of run 018 no longer spans the
macro), port skew 39.7 ps at SS (at most 47.05), and static drop VDD 2.54%
and VSS 2.96% (at most 3%, both at a tree buffer of the core clock at
102.8, 111.0 um, beside the west cluster's northern east macro), each
passing; clocks failed only on the branch's stale pending row. VSS is left
0.04% below its limit. The rest of sign-off was not run on this layout, and
its router ran at 6 threads where the flow's runs at 12, so the relief
still needs a closure run of its own.
