Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan and the
requirements. Each row below is a failing case that was worked through the
plan, with the fix that the specification carries and the test or run that
covers it. Testbench runs are named as in the bench's run list, and protocol model
runs by their ``make model`` names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Thresholds 6 and 7 never admitted: with at most 64 free cells,
       ``free >> 7`` is 0, so such a class never entered its crosspoint and
       its priority stayed paused.
     - serious
     - Admit while ``(occupancy << threshold) < free`` at full width, so an
       empty class is admitted whenever a cell is free.
     - ``regs`` (thresholds 6 and 7 in traffic); the reference model's
       admission rule; ``pipeline``
   * - R2
     - Admission checked at grant but charged at write: with one free cell
       and the output paused, two grants a cycle apart both saw it, and the
       second wrote over a queued cell.
     - serious
     - Grants only in odd cycles; the grant pops the free cell and charges
       occupancy and free count at once.
     - ``pipeline`` and ``pipeline_charge_at_write`` (the old rule fails);
       ``pause`` fills a crosspoint across classes; RTL assertion that
       no grant finds the free map empty
   * - R3
     - Credit limits could not change safely: with limits 4 and 4 issued,
       writing 2 then 6 left 10 credits out for 8 slots, or never took
       effect.
     - serious
     - Outstanding credits counted per priority; one private slot per
       priority plus four shared slots under ``SHARED_LIMIT``, changed
       without a reset.
     - ``regs`` (limits rewritten in traffic, at most 12 outstanding);
       ``message_reset_two_classes``
   * - R4
     - An egress packet lock by priority deadlocked when two priorities
       shared a class and two inputs interleaved them.
     - serious
     - Flits carry their input number; a started packet holds only its class
       on that port; with shared classes a crosspoint keeps one open packet
       per class.
     - ``message_shared_class`` and ``message_no_open_packet_rule``;
       ``interleave``
   * - R5
     - A packet lock tied the whole port to the arrival rate of one slowly
       arriving packet.
     - serious
     - The hold covers one class of one port, so other classes use the port
       meanwhile. The remaining limit, a slow packet limiting its own class,
       is stated in the specification.
     - ``workload`` (``egress_flits_per_cycle``); ``interleave``
       (a slow packet with other classes backlogged)
   * - R6
     - The IR budget did not close, counting the macro power twice and
       leaving the straps short.
     - serious
     - Macro power from its Liberty only; M7 at its 20% cap and M5 straps
       sized by the drop.
     - The sign-off ``ir`` check; ``check-targets`` for the strap shares
   * - R7
     - The centre column could not hold the ingress pools and the
       crosspoint managers.
     - serious
     - Managers of the top-row crosspoints in the north strip and of the
       bottom row in the south strip.
     - The placement run record with the utilization of each region
   * - R8
     - The early macro clock missed the macros' 50 ps hold at FF.
     - minor
     - Offset set from FF hold at the macro pins, with hold buffers
       budgeted in the spines.
     - The sign-off hold check at FF
   * - R9
     - Scan ports left untimed in ``func`` would be unconstrained
       endpoints.
     - minor
     - Scan ports timed in ``func`` at 470 ps in and 425 ps out with
       ``scan_en`` at 0.
     - ``signoff run --early`` on the placed design in CI
   * - R10
     - The macro pin map was wrong: control and clock pins lie at the far
       end of the 46.8 um pin edge.
     - minor
     - Pin map corrected; managers and the macro clock branch at the outer
       ends of each band.
     - ``check-floorplan`` (macro orientation and pin sides)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With credit limits that sum to eight, traffic of one priority had one
       credit per port against an 8-cycle credit loop, so each output sent
       0.5 flit per cycle.
     - serious
     - One private slot per priority and four shared slots; a shared credit
       goes only to a priority in use, so one priority gets up to five
       credits.
     - ``workload`` (one-priority window); still short at 0.998 flit per
       cycle, because idle priorities keep one shared credit each after
       mixed traffic and each priority queues its cells for both outputs in
       one queue
   * - S2
     - Cells of several inputs interleaved in one class could fill the
       downstream column with parts of packets that it can never finish.
     - serious
     - A started packet holds its class on that port until its last cell.
     - ``message_two_classes`` and ``message_no_egress_hold``;
       ``interleave``
   * - S3
     - Credits were lost when the slice and a neighbour left reset at
       different times, and a slice reset alone left the column's credit
       count wrong.
     - serious
     - Ready signals in each direction at each port; credits only while both
       are up; counts rebuilt from the slots when a sender falls; packets
       cut short closed by a terminator cell.
     - ``peer``; ``message_reset_shared_class``
   * - S4
     - A legal sequence of limit changes left a priority with no credit and
       all eight slots taken by others.
     - serious
     - The private slot of each priority is never reassigned.
     - ``regs`` (the sequence from the case)
   * - S5
     - At threshold 0, seven classes paused one after another took all 64
       cells and locked out the eighth.
     - serious
     - One free cell kept for each empty class.
     - ``threshold0``
   * - M1
     - A terminator took a free slot while its priority already held all its
       slots, so 13 cells met 12 slots.
     - serious
     - A terminator takes no slot and no credit. It is queued at the cut
       behind its packet's last complete cell, or alone at the head of its
       priority's queue when that cell has left (W1).
     - ``message_terminator_any_slot`` and ``message_terminator_slot``
       (the old rules fail); ``peer``
   * - M2
     - In a linked free list, a grant that takes the last free cell in the
       cycle in which a read releases one leaves the list head stale, and a
       later grant overwrites a queued cell.
     - serious
     - The free cells are a 64-bit map with a lowest-index encoder, so a
       release and a grant never share a list pointer.
     - ``pipeline_no_bypass`` (the free map without the mask of the pending
       grant's cell fails);
       ``threshold0`` (the release swept around the grant of the last free
       cell)

Third throughput design
-----------------------

The workload run reaches 0.998 flit per cycle on the frozen RTL. A directed
run after mixed traffic showed the cause: the idle priorities keep one
shared credit each, so priority 3 alone had two credits on inputs 0 and 1,
which delivered about 0.47 flit per cycle, and every read slot lost in the
one-priority window had class 3 held by a packet of input 0 whose next cell
had not arrived while other inputs held 5 to 22 cells of the class.

The third design starts a packet of a class that is not held from a ready
input, one whose crosspoint holds the last cell of its oldest packet of the
class or refuses the class, and from any input with a cell only when none is
ready. Each class of each crosspoint counts its queued last cells, exactly
below seven. The head of each priority's queue is offered to the input
arbiter in the cycle in which it is queued, one cycle earlier. A reviewer who
had no part in it worked the cases below through its versions on copies of
the RTL with directed benches of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Shown by
   * - T1
     - With one flag for a whole oldest packet in place of the count, a
       whole packet behind a one-cell packet and ahead of a packet whose
       sender pauses was never ready while other inputs were, and left at
       cycle 3129 against 441.
     - serious
     - Fixed by the count of last cells.
     - directed case, class 3 of ``out0`` paused to cycle 400, ``in0``
       pausing its third packet to cycle 3100
   * - T2
     - The interface and the specification stated plain round robin within
       a class, which the new order breaks.
     - serious
     - Both rewritten with the change.
     - reading of both documents
   * - T3
     - The goal is read at seed 1. The mixed window misses 1.0 at seeds 2,
       3, 7 and 20 with and without the change (random destinations), so
       the requirement holds at the goal's seed, not at every seed.
     - serious
     - A miss of the requirement, from head-of-line blocking in the
       ingress queues (below): 0.8283 flit per cycle at worst by the
       throughput script. Listed as a miss in ``signoff/pending``.
     - ``workload`` at seeds 1 to 30 with the idle causes of the mixed
       window
   * - T4
     - No bench run checked the start order: a mutant without the refused
       term passed every run yet never delivered a packet longer than its
       crosspoint's share while other inputs were backlogged.
     - serious
     - Two start-order cases were added to the bench's ``interleave``
       run, one for the whole packet and one for the refused class.
     - directed case, one 64-cell packet on ``in0`` against three
       backlogged inputs
   * - T5
     - A cap of three pass-overs started a paused partial packet, which then
       held its class until its sender resumed.
     - serious
     - Cap removed.
     - the case of T1
   * - T6
     - The rewritten interface called a late flag harmless.
     - minor
     - Text states the count's rule.
     - reading of the interface
   * - T7
     - The earlier offer shortened the latency to 8 or 9 cycles (7 for a
       lone last flit), against the bench's stated 9 or 10, so
       ``zero_load`` failed.
     - serious
     - The bench's stated latency was changed with the design.
     - ``zero_load``
   * - T8
     - The earlier offer compared the queue count in front of the input
       arbiter, on the path from the ingress queue through the grant to the
       crosspoint's write flags: placed setup at SS went from -8.1 ps on 5
       endpoints (frozen RTL) to -55.4 ps on 3.
     - serious
     - The offer is registered from the next count, so it equals the
       compare without delaying the grant.
     - ``make place``, timing report of the placement

The design was landed as the change after RTL freeze (RTL freeze in the
specification). It gives 1.0000 flit per cycle in the workload run at the
goal's seed, 12 of 12 bench runs, a zero-load latency of 9 cycles and
101,275 cells at synthesis against 99,699 (with the macros). The outline
derived at RTL freeze is kept, at 56.2% utilization at the floorplan. With
the offer registered from the next count (T8) the placed design meets setup
at SS with ideal clocks, worst slack +11.1 ps, where the frozen RTL's
placement of run 016 read -8.1 ps on 5 ingress endpoints.

Idle read slots of the mixed window
-----------------------------------

The bench puts every idle egress cycle of the mixed window down to its
cause, as it does in the one-priority windows. In the mixed window every
input is backlogged with even-length packets of random priority and output,
and no idle cycle at any seed from 1 to 30 lacked a downstream credit, so
the condition of the throughput requirement holds there. 25 of the 30 seeds
give 1.0000 flit per cycle. The others are listed below (``workload`` with
``+seed=N``, the RTL of this change).

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 60

   * - Seed
     - Flits per cycle
     - Idle cycles
     - Causes
   * - 2
     - 0.9793
     - 62 on ``out0``
     - 58 behind an older cell for ``out1``, 3 buffered but not sent, 1
       class held by a packet with no cell ready
   * - 3
     - 0.9640
     - 108 on ``out0``
     - 80 behind an older cell for ``out1``, 21 buffered but not sent, 5
       still arriving, 2 held
   * - 7
     - 0.9800
     - 60 on ``out0``
     - 58 behind an older cell for ``out1``, 2 buffered but not sent
   * - 20
     - 0.9293
     - 212 on ``out1``
     - 212 behind an older cell for ``out0``
   * - 28
     - 0.9273
     - 218 on ``out1``
     - 218 behind an older cell for ``out0``

At seed 2 the 58 idle cycles of ``out0`` are cycles in which every cell for
``out0`` that had arrived whole stood behind an older cell of the same input
and priority for ``out1``. Each ingress port keeps one queue of cells for
each priority, shared by both outputs, and offers only its head, so a head
whose crosspoint for ``out1`` refuses it holds back the cells for ``out0``
behind it. This is head-of-line blocking in the design, not in the bench.
Removing it takes a queue per priority and output at each ingress port,
which changes the slot pool and the credit loop, and it is not done. The
cycles counted as buffered but not sent had a whole cell with a credit and a
free class, and are not explained further.

The throughput script (``scripts/throughput_sim``, ``make check_throughput``)
loads every input with back-to-back even-length packets of 2 to 16 flits to
random outputs, from senders that answer a credit in the next cycle, with
downstream credits never short, and reads the worse output's rate over
15,000 cycles after 3,000 of warm-up (12,000 after 2,000 with
``SHARED_LIMIT`` = 0), at seeds 1 to 40.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Pattern
     - ``CLASSES``
     - Runs below 1.0
     - Worst
     - Median
     - Seed of the worst
   * - One priority per input
     - 8
     - 40 of 40
     - 0.8283
     - 0.9535
     - 20
   * - One priority per input
     - 6
     - 40 of 40
     - 0.8283
     - 0.9548
     - 20
   * - All priorities, two packets queued per priority
     - 8
     - 22 of 40
     - 0.9216
     - 0.9968
     - 35
   * - As above, ``SHARED_LIMIT`` = 0
     - 8
     - 18 of 40
     - 0.9498
     - 1.0000
     - 17
   * - Control: each input to one output, two inputs per output
     - 8
     - 0 of 40
     - 1.0000
     - 1.0000
     -

At seed 20 of the first pattern ``out1`` was idle in 2,576 of the 15,000
cycles. In 2,039 of them its next cell stood in the slice behind an older
cell of the same input and priority for ``out0``, and in 231 it was still at
the sender, behind such cells. The second part comes from the port's
credits, one pool per priority for both outputs as the requirements define
the ingress port, so a queue per priority and output would not remove it.
The other 306 cycles had the cell on its way with nothing ahead of it. No
idle cycle had a cell for ``out1`` that was ready.

Bench runs at other seeds
-------------------------

The bench's runs were repeated at seeds 1 to 50 on the RTL of the start
order, outside sign-off, which runs each at one seed. Two causes were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Shown by
   * - B1
     - A register write cut by ``cfg_rst_n`` returned before ``rst_n``
       fell, so the bench did not count the core reset, and the re-read
       found the register's reset value, which the resets require.
     - minor
     - Bench fixed: the overlap is read again after the re-read.
     - ``reset_both`` at seeds 7, 9, 11, 14, 21, 30, 41 and 42
   * - B2
     - When ``in<i>_peer_ready`` falls, or a flit with ``sop`` breaks the
       packet order, while the second flit of a later cell is due, the
       ingress turns
       that partly received cell into the terminator in its own slot, in
       that cycle and ahead of the other terminators. The interface
       discards the partial cell and lets one terminator take a slot in a
       cycle, the highest priority first, so the credit that the port
       issues next can be shared where a private one is due (seed 13: two
       shared credits in one cycle; seed 29: five shared credits in use).
     - serious
     - Fixed with W1: every partly received cell of a cut packet is
       discarded, and no terminator takes a slot.
     - ``random`` at seeds 13 and 29, traced; seeds 5 and 45 fail after
       such a drop too, not traced

Terminator wait
---------------

Two cases at the ports showed that a terminator that waits for a slot can
wait for ever, and stop its class on its output for every input.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Shown by
   * - W1
     - With ``CLASSES`` = 6 and priority 1 limited to its private credit,
       a packet of priority 1 holds class 0 of ``out0`` for input 0, and
       five cells of priority 0 for ``out0`` fill the private and shared
       slots, since they may not enter X(0,0) while that packet is open.
       A credit violation cuts the packet while the sender keeps its
       credit. The terminator waited for a slot that only the end of its
       own packet could free, and class 0 of ``out0`` served no input
       again.
     - serious
     - A terminator takes no slot and no credit, so it is queued at the
       cut and never waits for a slot.
     - terminator run ``classes_6``; ``message_terminator_slot`` (the old
       rule deadlocks)
   * - W2
     - With eight classes, the shared slots held cells of class a whose
       column returned no credit, and a cut packet of class b on the other
       output waited with its terminator until class a resumed, so class b
       served no other input meanwhile.
     - serious
     - As W1.
     - terminator run ``classes_8``
   * - W3
     - Two packets of one priority were cut one after the other, the
       second in the cycle in which the input arbiter granted the first
       one's marked cell. The queue's assertion on the mark read the entry
       before the shift at the index that the mark takes after it, which
       is the first packet's marked cell, so it failed on legal traffic and
       stopped the simulation. The port behaviour was as the interface
       gives it.
     - minor
     - The assertion reads the last queued entry before the shift, which
       is the entry that the mark goes to. No logic changed.
     - terminator runs ``cut_twice_6`` and ``cut_twice_8``, which fail on
       the old assertion (``tests/cases/mark_index.patch``)
