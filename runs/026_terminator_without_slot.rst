Run 026: clean checkout of the terminator that takes no slot
============================================================

A fresh clone of commit ac4603e in ``/work/runM``, with an empty build
folder and HOME, built the slice through GDS and the views from 21:50 to
01:32 UTC. The commit carries the ingress change of 0e376b1 and ac4603e: a
terminator is queued at the cut without a slot or a credit, and waits in a
front register of its priority's queue (design review, terminator wait). It
also fixes the outline in the flow's settings, after a first start of 0e376b1
derived a core of 267.840 x 192.240 um from its larger netlist and was
stopped in placement. The clone then took commit 3288c9e (bench, models,
scripts and documents, no flow input changed, so no stage ran again) and
ran ``signoff run signoff/xpb_slice.toml -j 12 --record`` from 01:32 to
02:25. The project's own scripts of ``make signoff`` ran on the same build
beside the sign-off step, from 01:36 to 01:59, and the second pass of them
that ``make signoff`` starts after sign-off was stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Run 026
     - Run 024 (RTL before the change, corridor rows kept)
   * - Synthesis
     - 100,827 standard cells
     - 101,267
   * - Floorplan
     - frozen core 266.112 x 190.080 um, 56.1% (own script 56.08%)
     - same core, 56.16%
   * - Placement
     - 20 minutes; legalized HPWL 757,581 um
     - 18 minutes; 770,906 um
   * - Clock tree
     - 41 moves of port register branches, 4 taken back; port skew
       16.3 ps at ``u_core_reset_sync.stage_reg`` (926 port registers)
     - 10 moves; 13.5 ps
   * - Tree repair
     - 3,842 hold buffers; 16.3 ps
     - 3,392; 13.5 ps
   * - Global route, two repair rounds
     - estimate setup +10.64 ps, hold +4.31 ps after round 2
     - +10.94 and +5.00 ps
   * - Detailed route
     - 112 minutes at 12 threads, peak 19.6 GB; markers 73,807, 21,909,
       19,841, 2,139, 340, 115, 64, then 45, 44, 44, 42 in four
       guide-tile iterations; 40 rail stacks out, none kept
     - 123 minutes, 19.2 GB; 33 markers, 31 stacks out, 1 kept
   * - Swaps
     - 0 for setup, 65 for hold and slew; flow's port skew 27.3 ps
     - 20.7 ps
   * - Sign-off
     - SIGNOFF FAIL, 27 passed; failed: routing (2 markers)
     - SIGNOFF FAIL, 26 passed; failed: routing, lvs (2 shorts)

Sign-off
--------

.. code-block:: text

   FAIL  routing      6 of 8 items passed, 3040 s
           fail rules/Lef58CutSpacingTable/V3: 1 in .../routing/violations.txt: net21428 at 43.317 30.468 um
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:gen_input[3].gen_output[0].u_cell_ram.u_macro and net15621 at 70.389 63.858 um
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  slack        36 of 36 items passed, 1187 s
   PASS  clocks       16 of 16 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2791 s
   SIGNOFF FAIL xpb_slice (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The corridor floorplan of 4923c8d did what it was for: the router's 40
markers against the supply rails each had a stack that could go, and no
short to a rail is left. The router's last iteration also left two markers
of signal wiring, and sign-off reads exactly those two. One is a pair of V3
cuts of ``net21428``, the scan enable of ingress 2 and 3 flops, 48 nm apart
at (43.317, 30.468) um; the other is the M3 landing of ``net15621`` on pin
``wd_in[194]`` of the macro of X(3,0), too close to the macro's own M3
shapes. The flow has no scripted repair of single markers on the routed
database, and both stand in ``signoff/pending``. Earlier attempts to route
marked nets again, in the router's own session or in a new one (runs 013
and 019), did not converge, so a repair has to edit the two wires
themselves.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 026
     - Run 024
   * - Setup at SS, TT, FF
     - +13.57, +173.2, +222.9 ps
     - +14.40, +130.3, +185.4 ps
   * - Hold at FF, TT, SS
     - +2.55, +7.47, +13.87 ps
     - +0.66, +8.06, +16.54 ps
   * - Port skew at SS (limit 47.05 ps)
     - 23.8 ps (TT 22.7, FF 22.8)
     - 20.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 42.0 ps
     - 41.5 ps
   * - Data slew, worst
     - 0.243 ns at SS
     - 0.255 ns
   * - Static IR drop, VDD and VSS (limit 3%)
     - 2.54% (17.8 mV), 2.94% (20.6 mV)
     - 2.54%, 2.85%
   * - DRC, LVS
     - 0 markers (112 of 560 windows); clean
     - 0; 1 short
   * - Cells after repair, utilization
     - 114,205; 60.3%
     - 113,804; 60.3%
   * - SLVT share (own script)
     - 14.8% (16,872 of 114,205)
     - 14.5%
   * - Power at TT, workload (macros)
     - 60.5 mW (24.0 mW, estimate)
     - 60.5 mW
   * - Bench, coverage, mutants
     - 16 of 16; 100% and 100%; 100% (30 of 30) and 95% (19 of 20)
     - the same

The own scripts passed except the timing models: scan shift through 9
chains, four-state simulation of the final netlist, targets (56.08% at the
floorplan, straps 19.6% of M7 and 9.2% of M6, 1,307,615 signal shapes on M2
to M7 and none outside), views, and the bad-input test of the port-skew
stage check (16.3 ps as built, 81.6 ps and a stop once a gate is moved).
The timing models differ from flat timing by -10.8 ps at ``in1_data[69]``
rise at SS behind ``BUFx12f_ASAP7_75t_R``, over the 10 ps tolerance (run
021: -6.9 ps at worst); behind ``BUFx4_ASAP7_75t_R`` they agree to 0.0 ps
and behind ``BUFx2`` they lie within -5.3 to +8.5 ps. The models hold the
slew of ``BUFx4`` at every input, and the miss stands in
``signoff/pending``.

The flow's own extraction in the final stage read hold -1.68 ps at FF at
``gen_egress[0].u_scheduler.credit_pulse[5]_reg`` and two more input
registers, where sign-off reads +2.55 ps with its own extraction; the hold
swaps had left 13 endpoints below their 3 ps aim. The release bars were not
run, because the layout does not sign off.
