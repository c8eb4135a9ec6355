Protocol models
===============

The credit and buffer-management protocol of the slice is checked by two
Murphi models with the explicit-state checker Rumur. The message model covers
the credits, slots, crosspoint queues, egress packet hold and downstream
column of one egress port, with every step as one atomic message taken in any
order. The pipeline model covers the tables of one crosspoint buffer manager
cycle by cycle. Both are cut to the smallest sizes at which requests meet on
a slot, a cell, a class or a cycle.

``make model`` writes the sizes of each run as constants ahead of the model,
generates the checker, compiles it (``cc -O2 -mcx16``) and runs it with two
threads in ``build/model/``. A run passes when every reachable state has been
explored with no error. It fails when the checker reports an error, runs past
five minutes or cannot be built. Runs that remove one rule must end in that
rule's counterexample, which shows that the checks can fail.

Message model
-------------

Each sender holds per-priority credits and sends packets of one or two cells,
never interleaving packets of one priority. The ingress port issues credits
under the rule of the Credits section of the interface specification, with
one private slot per priority and one shared slot, and a ``SHARED_LIMIT`` of 0
or 1 per priority that may be rewritten at any time. A shared credit goes
only to a priority with a cell in its slots. The input arbiter grants
the oldest cell of a priority when its crosspoint admits the class by the
threshold compare and the reservation of one free cell for each empty class.
When priorities share a class, a first cell is held back while a packet of
another priority is open in that class of the crosspoint. The egress port
reads the head cell of any class that holds a downstream credit, and a
started packet holds its class for its input until its last cell. A class
that is not held starts its next packet from an input that is ready, whose
crosspoint holds the last cell of its oldest packet of the class or does not
admit the class, and from any input only when none is ready. The
downstream column keeps a buffer of two cells for each class, returns a
credit for each cell it forwards, and forwards only whole packets.

A sender reset drops the sender's credits and its packets in progress, and
the port sets each outstanding count to the cells held in its slots. A sender
may also break a started packet with a cell that breaks the packet order or
has no credit, and the rest of that packet is dropped. That cell spends a
credit if the sender held one, and in the same step the port may issue a
credit of that priority, which the sender then keeps. Either event cuts the
packet. The port queues a terminator cell behind the packet's last cell in
the queue of its priority, as a flag on that cell, which becomes the
terminator at the head of the queue when the cell is granted. With no cell of
the packet left in the queue the terminator is queued alone. It takes no slot
and no credit. The time during which the port is down is not modelled,
because no message crosses the port then.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Slice
     - Model
   * - Ingress ports
     - 4
     - 2, or 1 in the reset runs
   * - Egress ports
     - 2
     - 1
   * - Priorities
     - 8
     - 2
   * - Classes
     - 8
     - 1 (both priorities in one class) or 2
   * - Slots per ingress port
     - 8 private, 4 shared
     - 2 private, 1 shared
   * - Queue per priority
     - 5 cells and a terminator at the head
     - 2 cells and a terminator at the head
   * - Cells per crosspoint
     - 64
     - 3, or 2 with two classes in the traffic run
   * - ``THRESHOLD``
     - 0 to 7
     - 0
   * - Packet length
     - any
     - 1 or 2 cells
   * - Downstream buffer per class
     - not specified
     - 2 cells

The checks are these:

* The outstanding credits of a port never exceed its slots, a cell never
  arrives at a full port or without a credit, and each outstanding count
  equals the cells held in slots plus the credits held by the sender.
* A terminator stands only at the head of its queue, and a cut finds the
  last entry of its queue a cell that carries no flag yet, so a queue needs
  room for one terminator besides the cells that its priority can hold.
* Each cell carries a sequence number for its input and priority. The egress
  port must read the oldest cell of that stream, and the number of cells of
  each stream held in the slice must equal the number the sender has sent and
  the egress has not read, so no cell is lost, duplicated or reordered.
* The column accepts a cell only as the first cell of a packet while no
  packet of its class is open, or as the next cell of the open packet.
* Downstream credits plus the cells in the column equal the column's buffer.
* A held packet leaves the egress port waiting for its next cell only if it
  started when no input was ready, or when its crosspoint did not admit its
  class. A packet that started whole never leaves the port waiting.
* Deadlock is checked by letting the senders stop starting packets at any
  point. From then on every step makes progress, so a state in which nothing
  can move while a cell, a started packet or a terminator is still in the
  slice is reported as a deadlock.

.. list-table:: Message model runs
   :header-rows: 1
   :widths: 28 42 15 15

   * - Run
     - Configuration
     - States
     - Time (s)
   * - ``message_shared_class``
     - 2 inputs, 2 priorities in 1 class, 3 cells
     - 1,078,272
     - 40
   * - ``message_two_classes``
     - 2 inputs, 2 priorities in 2 classes, 2 cells
     - 1,116,864
     - 49
   * - ``message_reset_shared_class``
     - 1 input, 1 class, 3 cells, sender resets, broken packets,
       ``SHARED_LIMIT`` writes
     - 163,080
     - 3
   * - ``message_reset_two_classes``
     - 1 input, 2 classes, 3 cells, sender resets, broken packets,
       ``SHARED_LIMIT`` writes
     - 2,951,840
     - 68

In the two traffic runs the port issues a credit and the sender spends it in
one step, so a sender never holds an unspent credit. This cuts the states by
a factor of about 4.5. The reset runs keep credits held by the sender,
because a reset discards them and a broken packet leaves them with the
sender. In the shared-class reset run, sender resets alone and broken packets
alone each reach the same 163,080 states. Run by hand with held credits, the
shared-class traffic run has 4,771,170 states and passes in 172 s, and the
two-class traffic run has 5,043,616 states and passes in 227 s, too close to
the five minutes for ``make model``. A run with two inputs, sender resets,
broken packets and ``SHARED_LIMIT`` writes did not finish in five minutes
(about 16 million states explored), so a terminator that closes a packet
holding the egress port while another input waits for that class is checked
only with one input.

Pipeline model
--------------

The pipeline model holds the tables of one crosspoint manager as it keeps
them in flops: the free-cell map and the free count, the registered address
of the next free cell, the next-pointer array of the class lists with the
flags carried by each link, and for each class its head, tail, head flags,
occupancy, the listed, waiting and ready flags and the count of queued
last cells. It also holds the registered
admit flags, the grant registers, the scheduler's read request, the release
registers and the contents of the macro. A cell is its class, its place in that class and whether it is the last
cell of its packet, which stand for its flags, so a flag register that holds
the flags of another cell is found. Each grant may carry a last cell or not.

Each step of the model is one clock cycle, from the even cycle that follows
the core reset. In an odd cycle the input arbiter may grant one class whose
admit flag is set, which only loads the grant registers with the registered
free cell, and the scheduler may pick one class whose waiting flag is set.
The cell whose read was registered in the even cycle before is read from
the macro in the same odd cycle, leaves the head of its list and returns to
the map. In an even cycle the granted cell is written to the macro, taken
out of the map, linked behind the tail of its class and charged to the
counters. The read of the head of the picked class is registered, the count
of last cells takes the written cell and the picked one, and the admit,
waiting and ready flags and the next free cell are registered with the
pending grant counted. The next free cell is the lowest free address, as
in the encoder. ``THRESHOLD`` of a class can be rewritten between any two
cycles. No other stall or bypass is modelled. The admit flags, waiting flags
and free cell that the slice registers in an odd cycle are never used, so
the model leaves them undefined, which also checks that nothing reads them.

The run ``pipeline`` has 4 cells, 3 classes and thresholds of 0 to 2. It has
679,482 states and passes in 36 s (78,948 states before cells carried their
last flag). The third class lets the reservation rule
change decisions, and four cells let a class at threshold 0 hold two. Runs
with 4 cells and 4 classes (239,274 states, 16 s), with 5 cells and 3
classes (491,886 states, 33 s) and with 6 cells and 3 classes (2,912,814
states, 272 s) also passed without the last flags, and are not part of
``make model``. A run with 5 cells and 4 classes did not finish in five
minutes. With 4 cells a class that holds two cells is never admitted, so a
count that falls only at the release instead of at the pick differs from
the slice's only in cycles where the admission term makes the class ready
anyway. That fault is not visible at this size and is left to the RTL
assertion that a ready class is waiting and to the testbench.

The checks are these:

* A grant always finds a free cell at the registered address, and a cell is
  never written to a slot in use.
* Every cell is free in the map or on exactly one class list, a pending
  grant holds a free cell, and a pending release holds the head of its
  class.
* The free count equals the number of free cells in the map, and the free
  count plus the occupancies equals the capacity. The listed flag of each
  class follows its occupancy.
* Each class list holds its unread cells in the order of their grants and
  ends at its tail, and the flags of each link and of each head are those of
  the cell pointed to. The data read is the cell whose flags the scheduler
  was given, and the cells of a class are read in order.
* The read of a picked class never finds the class empty.
* A class whose ready flag is used holds an unpicked last cell, or is not
  admitted, and is waiting.
* No table entry that holds no live value is ever read. Such entries are left
  undefined in the model, and reading one stands for the stale pointer or
  flags that the hardware would follow.

Runs that remove a rule
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Run
     - Rule removed
     - Reported
   * - ``message_no_open_packet_rule``
     - One open packet per class in a crosspoint, with two priorities in one
       class
     - ``interleaved packets in one class``
   * - ``message_no_egress_hold``
     - The per-class packet hold at the egress port
     - ``interleaved packets in one class``
   * - ``message_short_column``
     - A downstream buffer as large as a packet (1 cell for packets of 2)
     - ``deadlock``
   * - ``message_terminator_slot``
     - The terminator queued without a slot. It waits instead for the private
       slot of its priority or a shared slot, whatever ``SHARED_LIMIT`` is,
       counts as an outstanding credit, and no credit of its priority is
       issued while it waits.
     - ``deadlock``
   * - ``message_terminator_any_slot``
     - The terminator queued without a slot. It takes any free slot instead
       and counts as an outstanding credit.
     - ``invariant "slots within the port" failed``
   * - ``pipeline_no_bypass``
     - The pending grant's cell masked out of the map when the next free
       cell is registered
     - ``grant of a cell in use``
   * - ``pipeline_charge_at_write``
     - The pending grant in the admit flags, so that admission sees only
       the counters, which are charged at the write, as in design review
       finding R2
     - ``grant with no free cell``
   * - ``pipeline_picked_still_waiting``
     - The picked cell left out of the waiting flags
     - ``pick of an empty class``
   * - ``message_no_start_rule``
     - The start of a new packet from a ready input when there is one
     - ``port waits on a packet that was passed over``
   * - ``pipeline_pick_not_counted``
     - The pick of a last cell lowering the count of last cells
     - ``ready flag on a class whose oldest packet is not whole``

Each of these fails within 130,000 states and three seconds. With two threads
the checker may report a different trace from one run to the next.

Findings
--------

Terminator that waits for a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A terminator that waits for its priority's private slot or a shared slot can
wait for ever (``message_terminator_slot``). With both priorities in one
class the model finds a deadlock in 9 steps, for example:

#. The port issues the private credit of priority 0, and the sender sends
   the first cell of a two-cell packet of priority 0.
#. The sender breaks that packet in the step in which the port issues the
   shared credit of priority 0. The terminator is due, and the sender keeps
   the credit.
#. The port issues the private credit of priority 1, and the sender sends a
   one-cell packet of priority 1.
#. The input arbiter grants the first cell of priority 0, which opens its
   packet in the crosspoint. Outstanding[0] is 1, the credit that the sender
   keeps, so the private slot of priority 0 stays taken.
#. The port issues the shared credit of priority 1, which takes the one
   shared slot. The cell of priority 1 is a first cell, and the open-packet
   rule keeps it out of the crosspoint until the packet of priority 0 ends.
#. The egress port reads the first cell of priority 0, which then holds the
   class, and the senders stop.

The terminator finds no slot, the packet of priority 0 never ends, and the
cell of priority 1 never enters the crosspoint. A sender that spends its
credit of priority 0 frees the private slot, but the port drops that cell.
Two runs by hand, which are not part of ``make model``, bound the case. The
same rule passes with two classes (1,933,824 states, 42 s), because a cell of
another class is not held back by the open packet and gives its shared slot
back when it is granted. It also passes with sender resets alone and one
class (104,760 states, 2 s), because a reset leaves the sender no credit,
and a priority whose cut packet has a cell in the crosspoint then holds
nothing in its slots.

With the terminator queued at the cut without a slot, the reset runs pass.
The terminator waits only for the cells ahead of it in its queue and for its
crosspoint to admit it.

For the testbench at full size, on ingress port 0, where a class paused
downstream holds the shared slots:

#. Write ``THRESHOLD`` = 0x7777_7777 and return no credits of class 3 on
   ``out0_credit``.
#. Send one-cell packets of priority 3 to output 0 until no credit of
   priority 3 arrives. One cell enters X(0,0), and five stay in the slots,
   which hold the private slot of priority 3 and all four shared slots.
#. Send the first cell of a four-flit packet of priority 5 to output 1.
   After it is granted, drive a flit of priority 5 with ``sop`` set in the
   cycle before the next credit of priority 5 pulses, so that the packet is
   cut by a violation and the sender keeps that credit.
#. Keep the credit unspent. The terminator must leave output 1 behind the
   first cell, ``STATUS.violation`` and ``STATUS.terminated`` of port 0 must
   be set, and no further credit of priority 5 may pulse.
#. Return credits of class 3 until it drains. Every cell that was sent with
   a credit must leave in order.

Terminator in a slot of its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A terminator that takes any free slot and counts as an outstanding credit
raises its priority's count above 1 + ``SHARED_LIMIT``, the shared credits
in use above 4, and the total above the 12 slots once every other priority
has taken its private credit (``message_terminator_any_slot``). The model
finds this in 5 steps, for example:

#. The port issues the private credit of priority 0, and the sender sends
   the first cell of a two-cell packet of priority 0.
#. The sender breaks that packet in the step in which the port issues the
   shared credit of priority 0, and keeps the credit. Outstanding[0] is 2.
#. The terminator takes a slot while credits hold 2 of the 3, so
   outstanding[0] is 3.
#. The port issues the private credit of priority 1, and 4 credits are
   outstanding for 3 slots.

A terminator queued without a slot leaves the counts as they are, so the
passing runs hold the slots within the port by construction.

For the testbench at full size, on ingress port 0 with output 0:

#. Write ``THRESHOLD`` = 0x7777_7777 and return no credits on
   ``out0_credit``.
#. Send a one-cell packet on each of the eight priorities to output 0. Each
   enters its empty class in X(0,0) and stays there.
#. Send four one-cell packets of priority 3 and then the first two flits of a
   six-flit packet of priority 3, all to output 0. All five cells stay in the
   slots, with outstanding[3] at 5.
#. Drop ``in0_peer_ready`` for one cycle or more, then raise it.
#. Send a one-cell packet to output 0 on each priority for which a credit
   arrives. Seven private credits arrive, and the 12 slots hold the 12
   cells, since the terminator of priority 3 holds none.
#. Return credits on ``out0_credit`` until every class drains. Every cell that
   was sent with a credit and the terminator must leave output 0 in order,
   and ``STATUS.violation`` must stay 0.

Free-list push and pop in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan kept the free cells on a linked list in the next-pointer array, with
a grant that popped the list and a read that pushed the released cell in the
same odd cycle. When the list held one cell, the pop took the next pointer of
that cell, which was the tail and held no link, while the push linked the
released cell behind it. The free list then started at a stale address, and a
later grant overwrote a cell that was still queued. A first version of the
pipeline model, which held the linked list, found this with 4 cells and 3
classes:

#. Class 0 is granted twice and holds 2 cells (free 2).
#. The scheduler picks the head of class 0, and in the same cycle class 1 is
   granted its first cell (free 1, class 2 empty).
#. Two cycles later the picked cell is read and released, and in the same
   cycle class 2, being empty, is granted the last free cell.

The slice keeps its free cells in a map with a lowest-index encoder instead,
so a grant and a release never share a list pointer, and they are now also
charged in different cycles. The model holds the map, so the linked list is
no longer checked. The case remains a testbench case, because it is where
the grant of the last free cell meets a release.

For the testbench at full size, on X(0,0):

#. Keep ``THRESHOLD`` at 0 and return no credits of classes 0 to 6 on
   ``out0_credit``.
#. Send packets of priorities 0 to 6 from port 0 to output 0 until ``FREE``
   of X(0,0) reads 1. Class 7 is then the only empty class.
#. Send a one-cell packet of priority 7 to output 0 and pulse one credit of
   class 0 on ``out0_credit``. Repeat from a full crosspoint with the credit
   pulse from 4 cycles before to 4 cycles after the packet's first flit, so
   that in one of the runs the read of the class 0 cell and the grant of the
   class 7 cell fall in the same cycle.
#. Return all credits. Every cell must leave with its data and in order, and
   ``FREE`` must return to 64.

Grant and read taken one cycle late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant and the read select reach a crosspoint late in their cycles, so
the slice charges a grant in the write cycle after it and a release in the
odd cycle after the read request. Three rules keep this cycle-identical to
charging at once, and the model shows a failure for each when it is removed.
Cycle 0 below is the first even cycle after the core reset.

* The pending grant's cell must be masked out of the map when the next free
  cell is registered (``pipeline_no_bypass``). Class 0 is granted cell 0 in
  cycle 1. In cycle 2 the grant is charged, but the map still shows cell 0
  free to the encoder, so the grant of cycle 3 is given cell 0 again. Every testbench run
  with two grants to one crosspoint two cycles apart meets this, and an RTL
  assertion requires the cell of every grant to be free in the map.
* The admit flags must count the pending grant
  (``pipeline_charge_at_write``). Without it each admit flag misses the
  grant just made, so classes take more than their share. With class 0 at threshold 1,
  class 0 is granted in cycles 1, 3 and 5 and class 1 takes the last free
  cell in cycle 7, while the scheduler picks class 0. In cycle 9 class 1 is
  granted again and finds no free cell, in the cycle in which the read of
  the class 0 cell frees one. This is design review finding R2, and the
  testbench runs ``pause`` and ``threshold0`` fill a crosspoint to its last
  free cell.
* The waiting flag must leave out the picked cell
  (``pipeline_picked_still_waiting``). Class 0 holds one cell, picked in
  cycle 3. Its read request is registered in cycle 4 and the cell is read
  and freed in cycle 5, but the waiting flag still shows it, so the
  scheduler picks class 0 again in cycle 5. The read request of cycle 6
  finds the class empty. Every testbench run reads classes that hold one
  cell, and an RTL assertion requires every read request to name a waiting
  class.

Start of a packet behind one still arriving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the start rule the message model finds a port that waits on a held
packet while a whole packet of another input is queued, in 7 steps:

#. Input 1 sends one-cell packets of priorities 0 and 1 (three steps), and
   the input arbiter grants one of priority 0, so its crosspoint holds a
   whole packet.
#. Input 0 sends the first cell of a two-cell packet of the same class, and
   the input arbiter grants it.
#. The egress port reads input 0's first cell, which holds the class for
   input 0, whose crosspoint is now empty.

With the rule the read in the last step is not enabled, because input 1 is
ready and input 0 is not. The model decides readiness from the queue itself,
which is what the slice's count of last cells gives below seven. A first
form of the slice kept one flag that was cleared when a last cell was picked
ahead of a packet still arriving. In the model that form passed the traffic
runs, because the waiting whole packet leaves no port idle and the models
check no bound on a wait, but a directed testbench case with three packets on
one input showed a whole packet waiting until the partial one behind it
completed. The count replaced it.

Other results
~~~~~~~~~~~~~

* With two priorities in one class, the first cell of a packet of one
  priority admitted behind the open packet of another is read within the
  held packet, since the hold names the input and not the packet
  (``message_no_open_packet_rule``). The rule of one open packet per class
  in a crosspoint removes this, which the shared-class run confirms. A hold
  by input and priority would stop the class for good instead, as in design
  review finding R4.
* Without the egress packet hold, two inputs interleave their packets of one
  class at the column (``message_no_egress_hold``).
* With two classes the reservation of one free cell for each empty class
  never changes a decision. A class that is not empty is admitted only while
  its occupancy, at least 1, is below the free count, so at least 2 cells are
  then free for at most one empty class. A run of ``message_two_classes``
  without the reservation explores the same 1,116,864 states and passes. The
  reservation matters only while two classes are empty, so from three
  classes, which the message model does not reach.
* A downstream buffer smaller than a packet deadlocks under the packet hold
  (``message_short_column``). The column must hold the longest packet of a
  class, which the specification leaves to the column.

Decisions
~~~~~~~~~

* The terminator is the last cell of the cut packet. It is not a first cell,
  so the open-packet rule never holds it back, and it ends the egress hold of
  its class.
* The terminator is queued at the cut behind the packet's last cell and
  takes no slot and no credit, so it never waits for one and no credit is
  withheld for it.
* A picked cell stays at the head of its list until the macro reads it, two
  cycles after the pick, and the occupancy counts it until then. The waiting
  flag, and not the list, keeps the scheduler from picking it twice.
* The admit flags are registered in the even cycle with the pending grant
  counted. No grant happens in the odd cycle between, so they hold every
  earlier grant and every release up to the odd cycle before.
* A ``SHARED_LIMIT`` write that lowers a limit below the outstanding count
  leaves the count as it is and only withholds credits, as specified.

What the models leave out
-------------------------

* The saturation of the count of last cells at seven, which no model reaches
  with at most 4 cells, and the round robin order among ready inputs.

* Strict priority and weighted round robin at the egress, and the priority
  order of the input arbiter. Both models choose among all eligible
  requests, which covers every order but not starvation.
* Flits. A cell arrives whole, so a partly received cell discarded at a cut
  is not modelled. It behaves as a cell that was never sent.
* Credit violations other than the break of a started packet, such as a
  first cell without a credit, which drops its packet whole and cuts
  nothing.
* The reset of the slice, a reset of the downstream column, the register
  port and its clock crossing, and the credit counters' limit of 255.
* Thresholds other than 0 in the message model, and more than one egress
  port, so credits of one priority held for both outputs are not modelled.
* Three or more classes in the message model, and so the reservation rule.
* Cycle timing in the message model. The latency and the one-grant-per-cycle
  limits are left to the testbench and to the pipeline model.
* The stale head that the slice loads when the last cell of a class leaves,
  which the next grant to the class overwrites. The model leaves the head
  undefined instead.
* The ``FREE`` register, which adds a pending release to the free count and
  takes a pending grant off it. Its reads are checked by the testbench.
