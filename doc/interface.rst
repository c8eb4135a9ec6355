Interface of the XPB slice
==========================

The XPB slice (``xpb_slice``) has four ingress ports, two egress ports, a
register port, two clocks with their resets, and scan. This document states
what is seen at these ports and in the registers, fully enough to verify the
slice from it. Timing figures are in cycles of ``clk`` unless they name
``cfg_clk``.

The build parameter ``CLASSES`` is the number of queued classes in each
crosspoint. It is 8, so priority and class are the same number. Rules that
only apply when ``CLASSES`` is below 8 are marked as such.

Ports
-----

Every input is sampled at the rising edge of its clock and every output
changes only after a rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     -
     - Register port clock, 125 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Register port reset, active low
   * - ``in<i>_valid``
     - in
     - ``clk``
     - A flit is on ingress port i (i = 0 to 3)
   * - ``in<i>_sop``, ``in<i>_eop``
     - in
     - ``clk``
     - First and last flit of a packet; both set for a one-flit packet
   * - ``in<i>_prio[2:0]``
     - in
     - ``clk``
     - Priority of the packet, 7 highest
   * - ``in<i>_dest``
     - in
     - ``clk``
     - Egress port of the packet (0 or 1)
   * - ``in<i>_data[127:0]``
     - in
     - ``clk``
     - Flit payload
   * - ``in<i>_credit[7:0]``
     - out
     - ``clk``
     - One-cycle pulse on bit p returns one cell credit of priority p
   * - ``in<i>_ready``
     - out
     - ``clk``
     - The slice's ingress port i is out of reset and counting credits
   * - ``in<i>_peer_ready``
     - in
     - ``clk``
     - The sender on port i is out of reset and counting credits
   * - ``out<o>_valid``
     - out
     - ``clk``
     - A flit is on egress port o (o = 0 or 1)
   * - ``out<o>_sop``, ``out<o>_eop``
     - out
     - ``clk``
     - First and last flit of a packet
   * - ``out<o>_prio[2:0]``
     - out
     - ``clk``
     - Priority of the packet
   * - ``out<o>_src[1:0]``
     - out
     - ``clk``
     - Ingress port that the flit came from
   * - ``out<o>_data[127:0]``
     - out
     - ``clk``
     - Flit payload
   * - ``out<o>_credit[CLASSES-1:0]``
     - in
     - ``clk``
     - One-cycle pulse on bit c returns one cell credit of class c
   * - ``out<o>_ready``
     - out
     - ``clk``
     - The slice's egress port o is out of reset and counting credits
   * - ``out<o>_peer_ready``
     - in
     - ``clk``
     - The downstream column on port o is out of reset and counting credits
   * - ``cfg_req``
     - in
     - ``cfg_clk``
     - Register request, four-phase handshake
   * - ``cfg_we``
     - in
     - ``cfg_clk``
     - Write when 1, read when 0
   * - ``cfg_addr[7:0]``
     - in
     - ``cfg_clk``
     - Register index (one index for each 32-bit register)
   * - ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - ``cfg_clk``
     - Register acknowledge
   * - ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - Scan chains, 0 to 7 on ``clk`` and 8 on ``cfg_clk``

Flits, cells and packets
------------------------

A packet is one or more flits of 128 bits that share a priority, a
destination and an ingress port. Its first flit has ``sop`` set and its last
has ``eop`` set. Every flit carries its packet's priority, which is how
interleaved packets are told apart. The destination of the first flit holds
for the whole packet, and that field of later flits is ignored.

A cell is the unit of storage and of credit. The flits of a packet are taken
two at a time from the first: flits 1 and 2 form the first cell, flits 3 and
4 the second, and so on. The last cell of an odd-length packet holds one
flit. A packet of n flits therefore takes ceil(n/2) cells and ceil(n/2)
credits of its priority.

Ingress port
------------

A sender may start a cell of priority p only while it holds a credit of
priority p, and spends one credit on the first flit of each cell. It may send
one flit in each cycle. Flits of different priorities may interleave on a
port in any pattern, but the packets of one priority follow each other whole:
after the ``sop`` flit of a priority, the next flit of that priority with
``sop`` set comes only after its ``eop`` flit.

Credits
~~~~~~~

The slice holds twelve cell slots for each ingress port. Eight are private,
one for each priority, and four are shared. For each priority p the slice
counts the outstanding credits, which are the credits that it has issued to
the sender and whose cells have not yet left the slots for a crosspoint.
In each cycle it pulses ``in<i>_credit[p]`` when the port is up (below) and
either of these holds:

* outstanding[p] is 0 (the private slot), or
* outstanding[p] is below 1 + ``SHARED_LIMIT[p]`` and the shared credits in
  use, the sum over all priorities of max(0, outstanding[p] - 1), are below 4.

A shared credit goes only to a priority in use, which has a cell in its
slots or one arriving, and only while the sender holds at most one other
unspent credit of that priority. An idle priority therefore holds only its
private credit, and one that falls idle keeps at most one shared credit.
A credit is held by the sender from the cycle in which its pulse is on
``in<i>_credit[p]``. A flit that the sender drove in an earlier cycle is
never covered by it, even when the flit reaches the slice after the pulse.

At most one credit of each priority is issued in a cycle, and several
priorities may get a private credit in the same cycle. At most one shared
credit is issued in a cycle, to the highest priority that may take one.

A cell leaves its slot when the input arbiter grants it to its crosspoint,
which lowers outstanding[p] in the next cycle. With a sender that answers in
one cycle, a credit pulsed in cycle k brings a cell that is granted in cycle
k+4 or k+5, by the parity of the grant, and the next credit of that slot can
pulse in cycle k+6 or k+7. A single priority with four credits can therefore
fill the port at one flit each cycle.
Credits that the sender holds for an idle priority keep their slots. After
traffic of several priorities each idle priority can keep one shared
credit, so a priority that then runs alone may be left with fewer than the
four credits that one flit each cycle needs, down to its private credit
alone. The sender gives such credits back by lowering ``in<i>_peer_ready``
(Port up and down).
Because every priority keeps its private slot, a change of ``SHARED_LIMIT``
never leaves a priority without credits. A lower limit withholds credits of
that priority until its count falls below the new limit.

Credit violations
~~~~~~~~~~~~~~~~~

A flit that starts a cell of priority p while the sender holds no credit of
priority p (Credits), or that breaks the packet order above, is a violation. The slice
drops it and every later flit of that packet, and sets the port's bit in
``STATUS.violation``. If cells of the packet were already complete, the slice
closes the packet with a terminator cell (below). A flit with ``sop`` set
that arrives while a cell of its priority is partly received also breaks the
packet order. A second flit without ``sop`` is never a violation. Every flit
that starts a cell, dropped or not, spends one of the sender's credits of its
priority when it holds one.

Terminator cell
~~~~~~~~~~~~~~~

A packet is cut short at ingress by a credit violation, a break of the
packet order or the port going down. When at least one of its cells is
complete, the slice queues a terminator cell in the cycle of the cut, behind
the packet's last complete cell in the queue of its priority. The cut takes
place in the cycle after the flit that breaks the rules, or the fall of
``in<i>_peer_ready``, is at the pins. The terminator is one flit with ``eop``
set, ``sop`` clear and all data bits 0, of the packet's priority and
destination. The downstream column sees a packet that ends early with a zero
flit, which fails the packet's own check sequence, and drops it. A partly
received cell of a cut packet is discarded and its slot freed, whether it is
the first cell of the packet or a later one.

The terminator takes no slot and no credit. Outstanding[p], the shared
credits in use and the credits issued are not affected by it, no credit is
held back because of it, and later packets of its priority are accepted as
usual (only the rest of the cut packet is dropped). The input arbiter grants
the terminator like a cell once the cells ahead of it in the queue of its
priority have left. It waits for nothing else than those cells and the
admission of its class in crosspoint X(i,o) of its packet. If the packet's
last complete cell has already left for its crosspoint, the terminator is at
the head of the queue at once. A terminator behind a queued cell is held
with that cell, and only the head of a queue can be a terminator of its
own, so the queue of a priority holds at most 5 cells and one terminator at
its head.
Several priorities of a port can be cut in one cycle (the port going down
cuts every open packet), and each cut queues its terminator in that cycle.

Port up and down
~~~~~~~~~~~~~~~~

``in<i>_ready`` is 1 while the slice's core is out of reset. The sender must
hold no credits and send no flits while it is 0. ``in<i>_peer_ready`` is 1
while the sender is out of reset and holds its credit count. The port is up
while both are 1, and the slice issues credits only then. A flit that arrives
while the port is down is ignored.

When ``in<i>_peer_ready`` falls, the sender's unspent credits are gone. The
slice sets each outstanding[p] to the number of complete cells of priority p
in its slots, discards partly received cells, and queues a terminator cell
for each packet in progress that has a complete cell (Terminator cell).
Complete cells and terminators stay and are delivered. When the port comes
up again, credits are issued from these counts.
``in<i>_peer_ready`` is registered, so a credit can still pulse in the cycle
after it falls, and the sender ignores it.

Egress port
-----------

Every odd cycle each egress port may read one cell from one of its four
crosspoints. A cell leaves as one flit or two flits on consecutive cycles,
so a port sends one flit each cycle when packets have even length. Each flit
carries its priority and the number of the ingress port that it came from on
``out<o>_src``. ``out<o>_valid`` is 0 in every cycle with no flit, and the
other egress outputs are then 0.

Scheduling
~~~~~~~~~~

A class c of output o is eligible when the slice holds at least one
downstream credit of class c for output o and a crosspoint of output o holds
an unpicked cell of class c (while a packet holds the class, the crosspoint
of its input). Among eligible classes the slice serves the top two classes,
``CLASSES``-1 and ``CLASSES``-2 (7 and 6), by strict priority, the higher
first, and the others by weighted round robin. A class of the round robin
keeps its turn for ``WEIGHT[c]`` + 1 cells, or until it is no longer
eligible, and the turn then passes to the next eligible class below it,
wrapping from 0 to ``CLASSES``-3 (5). A class that is the only eligible one
of the round robin goes on with its turn spent, and gives way to the next
class that becomes eligible.

Within a class the inputs are served round robin, and a packet once started
holds its class on that output. After the first cell of a packet that does
not end in that cell, class c of output o serves only that packet's input
until the packet's last cell has been read. The downstream column therefore
receives the packets of each class whole, one at a time, and other classes
may interleave with them.

When class c of output o is not held, its next cell comes from the first
input after the one served last, in the order 0, 1, 2, 3, among the inputs
that are ready for it. Only when no input is ready is the choice made among
all inputs that hold a cell of class c. Input i is ready when X(i,o) holds a
cell of class c that has not been picked and either of these holds:

* the last cell of the oldest such packet is in X(i,o), or
* X(i,o) does not admit class c (Crosspoint buffers and admission), as a
  grant in the same cycle would see it.

A decision in odd cycle T sees the cells granted in cycle T-2 or earlier and
leaves out the cells picked before T. The slice counts the last cells of
each class in each crosspoint up to seven. Once seven are counted, every
input with cells of that class in that crosspoint counts as ready until the
class there is empty, so only after seven whole packets in a row can a
packet that is still arriving be taken for a whole one. A whole packet is
never reported late.

A packet that starts while other inputs are ready thus has all its cells at
hand, or fills its share of the crosspoint. When no input is ready, a packet
that arrives slowly limits its own class on that output to its arrival rate,
as does one that fills its share and then waits for the rest.

When ``CLASSES`` is below 8, priorities share classes. Priority 7 takes
class ``CLASSES``-1, priority 6 class ``CLASSES``-2, and priority p from 0
to 5 class p(``CLASSES``-2)/6, rounded down.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Priority
     - ``CLASSES`` = 8
     - ``CLASSES`` = 7
     - ``CLASSES`` = 6
   * - 7
     - 7
     - 6
     - 5
   * - 6
     - 6
     - 5
     - 4
   * - 5
     - 5
     - 4
     - 3
   * - 4
     - 4
     - 3
     - 2
   * - 3
     - 3
     - 2
     - 2
   * - 2
     - 2
     - 1
     - 1
   * - 1
     - 1
     - 0
     - 0
   * - 0
     - 0
     - 0
     - 0

A crosspoint then admits the first cell of a packet into a class only while
no packet of another priority is open in that class of that crosspoint, so
the packets of a class stay whole in its queue.

Order
~~~~~

Cells of one ingress port and one priority for one egress port leave it in
the order in which they arrived. Nothing is promised about the order of
cells of different ingress ports or different priorities.

Downstream credits
~~~~~~~~~~~~~~~~~~

The slice counts the credits of each class of each output, up to 255, and
spends one when it schedules a cell of that class. A credit on
``out<o>_credit`` in cycle k can be spent by a decision in cycle k+2 or
later. The count is 0 after the core reset. ``out<o>_ready`` is 1 while the
slice's core is out of reset, and the column must send no credits while it
is 0. While ``out<o>_peer_ready``
is 0 the slice clears the counts of output o, ignores its credit inputs and
schedules no cell on it, and a packet in progress on it resumes when the port
comes up. A cell that was scheduled before the slice saw the fall still
leaves, so flits can follow for up to 5 cycles after ``out<o>_peer_ready``
falls. A credit on ``out<o>_credit`` in cycle k that would take the count
above 255, after the cell of that class scheduled in cycle k+1, is dropped
and sets ``STATUS.credit_overflow``.

Because a started packet holds its class, a column that returns the credits
of a class only as it forwards whole packets must buffer at least the
longest packet of that class, or the class stops for good.

Crosspoint buffers and admission
--------------------------------

Crosspoint X(i,o) holds up to 64 cells from ingress port i for egress port o.
Its free count starts at 64 after the core reset. A cell of class c is
admitted while both of these hold:

* ``(occupancy[c] << THRESHOLD[c]) < free``, compared at full width, and
* occupancy[c] is 0, or free is larger than the number of empty classes of
  that crosspoint.

The second rule keeps one free cell for each empty class, so an empty class
is always admitted whenever it has a cell waiting. In particular an empty
class with threshold 6 or 7 is admitted, and a class that was paused
downstream cannot lock the others out at threshold 0.

The input arbiter of port i grants one cell in each odd cycle, among the
oldest complete cell of each priority whose crosspoint admits its class. It
serves priority 7, then 6, and the others round robin downward from the
priority granted last (5, 4, ..., 0, then 5). The grant is
counted in the crosspoint's occupancy and free count before the next grant,
so the admission of the next grant includes it. A cell chosen by the output
scheduler in odd cycle T is released in odd cycle T+2, and the first grant
whose admission includes the release is the one in cycle T+4.

Latency
-------

With no contention a flit that is in the ingress register in cycle 0 is on
the egress pins in cycle 8, or 9 when it missed a write slot by parity. The
last flit of an odd-length packet, which fills a cell alone, can leave one
cycle earlier. The limit is 11 cycles.

Registers
---------

The registers lie in the core domain and are reached through the register
port. An index that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5850_0C08
     - 0x5850 in bits 31:16, slots per port (12) in bits 15:8, ``CLASSES`` in bits 7:0
   * - 0x01
     - ``STATUS``
     - RW1C
     - 0
     - Bits 3:0 ``violation`` per ingress port, bits 7:4 ``terminated`` per ingress port (set at the clock edge after each cut that queues a terminator cell), bits 9:8 ``credit_overflow`` per egress port
   * - 0x02
     - ``THRESHOLD``
     - RW
     - 0x1111_1111
     - Bits 4c+2:4c threshold of class c (0 to 7); bits 4c+3 read 0
   * - 0x03
     - ``WEIGHT``
     - RW
     - 0
     - Bits 4c+3:4c weight of class c; a round-robin class keeps its turn for weight + 1 cells; the fields of the top two classes, ``CLASSES``-1 and ``CLASSES``-2 (7 and 6), are stored and unused
   * - 0x04
     - ``SHARED_LIMIT``
     - RW
     - 0x4444_4444
     - Bits 4p+2:4p shared credits that priority p may hold beyond its private one (0 to 4; 5 to 7 act as 4); bits 4p+3 read 0
   * - 0x08 + 2i + o
     - ``FREE``
     - RO
     - 64
     - Bits 6:0 free cells of crosspoint X(i,o)

A field of a class that does not exist (``CLASSES`` below 8) is stored and
unused.

A write to ``THRESHOLD``, ``WEIGHT`` or ``SHARED_LIMIT`` takes effect within
two cycles after it is acknowledged, at the next decision that reads it, and
needs no reset. When a hardware event sets a ``STATUS`` bit in the cycle in
which a write clears it, the bit stays set, so no event is lost.

Register handshake
~~~~~~~~~~~~~~~~~~

The requester drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at least one
``cfg_clk`` cycle before it raises ``cfg_req``, and holds them and
``cfg_req`` stable until ``cfg_ack`` is 1. The slice performs the access
once, then raises ``cfg_ack`` with ``cfg_rdata`` valid after a read. The
requester then drops ``cfg_req``, and the slice drops ``cfg_ack``. A new
request may start once ``cfg_ack`` is 0. An access takes about 4 cycles of
``cfg_clk`` and 4 of ``clk``. ``cfg_rdata`` is 0 whenever ``cfg_ack`` is 0.
After a write it shows the register's value from before the write.

Only one request is ever outstanding, so register accesses never meet each
other. A register access and the hardware meet only on ``STATUS``, which is
settled above, and on the settings, where the decision in the cycle of the
write uses the old value or the new one.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and are
synchronized inside the slice. Each may be asserted alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 5 cycles of ``cfg_clk`` (40 ns)
     - Clears the slots, crosspoints, schedulers, egress, downstream credit
       counts, registers and the core side of the register bridge.
       ``in<i>_ready`` and ``out<o>_ready`` fall within three ``clk`` cycles
       after ``rst_n`` falls, stay 0 until the reset ends, and rise within
       three ``clk`` cycles after ``rst_n`` rises. No credits are issued,
       egress is idle, and a register request stays unanswered until the
       reset ends and is then performed.
   * - ``cfg_rst_n``
     - 5 cycles of ``cfg_clk`` (40 ns)
     - Clears the register port side of the bridge. ``cfg_ack`` falls within
       three ``cfg_clk`` cycles after ``cfg_rst_n`` falls. The requester must
       hold ``cfg_req`` at 0 during the reset. An access that the core had
       already performed is not repeated, and a write that the core had not
       yet seen is lost. Traffic is not affected.

Both minimum lengths cover the synchronizers of both clocks, so the two
resets may be asserted together or overlap in any way. After either reset
ends, a request may start in the first ``cfg_clk`` cycle, and after
``rst_n`` ends the ports come up in the first cycle in which the peer's
ready is 1.

Note that the sender and the downstream column keep credits across a reset
of the slice only by the ready signals. When ``in<i>_ready`` falls the
sender drops its credits, and when ``out<o>_ready`` falls the column treats
the slice as holding no credits and discards any packet that the slice had
not finished.

Scan
----

In functional operation ``scan_en`` is 0. With ``scan_en`` at 1 every flop of
the slice shifts along one of nine chains, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``cfg_clk``. The scan flops have an inverted output, so a chain may invert the
data that it shifts.
