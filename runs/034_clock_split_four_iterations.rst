Run 034: the clock-split stage with four router iterations on run 032's build
============================================================================

A clone of main at c3d5687 (split stage with four router iterations in its
window, pending list without the two clock-slew rows), at the path of the
clone that made run 032's build so that the build folder's KLayout
technology file finds its LEF, took run 032's build folder (repaired in run
033) and ran ``make signoff`` from 23:13 UTC. No input of the stages up to
the repair stage changed, so make ran the split stage and every stage after
it.

Probe before the run (22:19 to 22:44): the window session of run 033's
split stage, on that stage's own placed database and window, with four
router iterations instead of two. The router's own count in the window went
433, 205, 204, 201; the three cut-spacing markers of run 033 (V5 twice, V3)
were still there after the third iteration and gone after the fourth. The
window's rule check showed 50 markers, the same 50 as before the window.

Clock-split stage (23:13 to 00:03, 50 minutes): 2 flip-flop clock pins over
57 ps at TT before (``gen_slot[4].first_half[115]_reg`` 61.2 ps and
``first_half[103]_reg`` 61.1 ps); the same 5 splits as in run 033 (slot 4's
and slot 5's first-half clocks, slot 1's second-half clock, leaves 4_6 and
4_0 of the flit clock, all in ingress 1 round macro X(1,0)). The window at
the 3 um pad (45.030, 117.990 to 132.810, 172.710 um) had 50 markers before
and 50 after, none new. After: no clock pin over 57 ps at TT; the split
flip-flops read 9.4 to 15.0 ps; the inputs of the new buffers read 21.1 ps
(``clkbuf_split_2``) to 102.8 ps (``clkbuf_split_0``, slot 4), and of the
old leaf buffers on the feeding nets up to 86.6 ps
(``5_2_split.rpt``).

Swap stage: port skew after the route 22.2 ps at
``gen_input[1].u_ingress.flit_data[104]_reg/CLK`` on the flow's SS
extraction (target 30 ps); before the swaps one setup endpoint below zero
(-4.63 ps at ``gen_input[1].gen_output[1].u_crosspoint.gen_class[4].ready_reg/D``),
as in run 033. The session ran from 00:03 to 03:09 (3 hours 6 minutes;
47 minutes in run 033); sampled stacks showed the global router's
incremental start, which the resizer needs, placing pins on the grid in
one thread for most of it. The database the swap stage read was 4.9 GB
(the repair stage's 2.6 GB, the route's 0.33 GB). After the setup swaps,
the apply session (to 03:17) and the hold swaps (to 03:21), the stage's
own extraction read hold at -4.14 ps at FF at
``gen_input[1].u_ingress.gen_slot[5].first_half[103]_reg/SI``, a scan
input on the leaf of slot 5's first-half clock that the split changed
(TNS -4.14 ps, one endpoint; next worst +2.44 ps), and no setup endpoint
below zero (``5_3_swap.rpt``). The final stage (to 03:28), GDS (to 03:31)
and the views then ran, and sign-off started after them. Its verdict is
not in this record: it had not finished when the record was written, and
the hold figure above means it cannot pass. The session ended while sign-off ran,
and the build folder did not outlast the machine, so the run has no
verdict.

Cause read, not repaired (timing of ``6_final.odb`` with ``6_final.spef``
at FF, read after the record's first form): the path is launched by
``gen_slot[7].second_half[117]_reg`` (clock at 183.3 ps) through three hold
buffers to the scan input. Its capture clock reaches the register at 260.3
ps: the feeding net ``clknet_2_3_0_gen_input[1].u_ingress.gen_slot[5].first_clock``
now also runs round the macro to the new buffer ``clkbuf_split_4`` (40.2 fF,
five loads), the slew at the leaf buffer's input is 86.6 ps at TT, and that
buffer (``clkbuf_4_12__f``, BUFx16f) takes 46.1 ps. The split slowed the
other leaves of the feeding net it extended, and only the threshold swaps
repair hold after it. A split fed by a branch of its own, or a split stage
that judges hold at FF and the slew at the other leaf buffers' inputs, would
avoid it.
