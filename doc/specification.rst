XPB slice specification
=======================

The XPB slice is one crosspoint of the crossbar of a 64-port lossless
data-center switch, whose crossbar is a 16 x 32 array of these slices. The
slice takes 128-bit flits from four ingress ports, stores them as two-flit
cells in eight crosspoint buffers, one for each pair of ingress and egress
port, and sends them on two egress ports. Flow control is by credits on both
sides. The slice is built flat as one level, ``xpb_slice``, on ASAP7 with M8,
M9, V7 and V8 removed, at 1.0625 GHz.

The ports, registers, credit rules and resets are specified in the interface
document (Interface of the XPB slice). This document gives the structure,
the pipeline, the clocking and the physical plan, with the sizes and margins
that follow from them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 26 8 42

   * - Unit
     - Module
     - Count
     - Function
   * - Ingress
     - ``xpb_ingress``
     - 4
     - Ingress register, twelve cell slots, credit counts, terminator cells
   * - Input arbiter
     - ``xpb_input_arbiter``
     - 4
     - One grant each odd cycle among the oldest complete cell of each
       priority whose crosspoint admits its class
   * - Crosspoint manager
     - ``xpb_crosspoint``
     - 8
     - Free-cell map and per-class lists in flops, admission, write and
       read sequencing of its macro
   * - Cell memory
     - ``xpb_cell_ram``
     - 8
     - Wrapper of ``fakeram7_64x256``
   * - Output scheduler
     - ``xpb_output_scheduler``
     - 2
     - Strict priority for the top two classes, weighted round robin below,
       round robin over ready inputs, packet hold per class, downstream
       credits
   * - Egress
     - ``xpb_egress``
     - 2
     - 4:1 read multiplexer, second-flit register, egress register
   * - Register file
     - ``xpb_regs``
     - 1
     - Settings and status in the core domain
   * - Register bridge
     - ``xpb_cfg_bridge``
     - 1
     - Four-phase handshake between ``cfg_clk`` and ``clk``
   * - Library wrappers
     - ``xpb_sync``, ``xpb_reset_sync``, ``xpb_clock_gate``
     -
     - Synchronizers, reset synchronizers, integrated clock gates

Crosspoint X(i,o) buffers cells from ingress port i for egress port o, so
each ingress port writes two crosspoints and each egress port reads four.
``CLASSES`` is 8, so each priority has its own queue in every crosspoint.

The slice synthesizes to about 100,000 cells, twice the estimate of 50,000
that the plan started from. The counts below are those of the synthesis in
run 010; runs 001 to 009 gave the same within 2%, and the RTL of run 026
gives 100,835 cells with the macros. ``CLASSES`` of 7 and 6
give more cells, not fewer, because each cell must then store its priority,
so the size is as measured and nothing was cut or padded.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Unit
     - Count
     - Cells each
     - Cells in all
   * - Ingress
     - 4
     - 11,699
     - 46,796
   * - Crosspoint manager
     - 8
     - 5,612
     - 44,896
   * - Egress
     - 2
     - 1,595
     - 3,190
   * - Output scheduler
     - 2
     - 1,419
     - 2,838
   * - Register file
     - 1
     - 775
     - 775
   * - Input arbiter
     - 4
     - 173
     - 692
   * - Register bridge
     - 1
     - 510
     - 510
   * - Slice, with synchronizers and glue
     -
     -
     - 99,691

Data path
---------

A cell is one 256-bit word of a buffer macro, with its first flit in bits
127 to 0. The macro is written in even cycles and read in odd cycles, by one
phase register for the whole slice. Each ingress port writes at most one cell
per write slot, on its own 256-bit write bus to either of its two
crosspoints, so an ingress port can take one flit each cycle. Each egress
port reads at most one cell per read slot and sends it as two flits.

Latency with no contention:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - First flit in the ingress register
   * - 1
     - First flit in its slot, second flit in the ingress register
   * - 2
     - Second flit in its slot, cell complete and offered to the input
       arbiter, which grants (odd cycle), grant, write command and slot
       select registered
   * - 3
     - Slot multiplexed onto the write bus, macro write (even cycle), free
       cell taken, cell linked to its class, occupancy and free count
       charged, admit and ready flags registered
   * - 4
     - Output scheduler picks (odd cycle), read request registered
   * - 5
     - Crosspoint registers the macro read command and the release of the
       head of the picked class
   * - 6
     - Macro read (odd cycle), cell unlinked from its class and freed
   * - 7
     - ``rd_out`` through the 4:1 multiplexer into the egress register
   * - 8
     - First flit on the egress pins

A cell that completes in an even cycle waits one cycle for the grant, which
gives 9 cycles against the limit of 11. The head of each priority's queue is
offered in the cycle in which it is queued. An earlier design registered
that offer from the queue count, which cost a cycle of latency and of the
credit loop in half of the grant parities. The offer is now a flop loaded
from the next count, so the compare does not lie in front of the input
arbiter's grant. No stage can be added between
``rd_out`` and the egress register, so the read buses must be short, which
the floorplan arranges.

Credits and slots
-----------------

The credit loop sets the number of slots. A credit that leaves the slice in
cycle k reaches a sender that answers in one cycle, whose flit is in the
ingress register in cycle k+2. The cell completes in cycle k+4, is granted
by k+5 and frees its count in k+6, and the next credit of its slot leaves in
cycle k+7. One priority therefore needs four credits to send one flit each
cycle, even with one cycle of row-bus margin, and a priority held to two
credits sends about 0.6 flit per cycle.

A pool of eight slots with limits that sum to eight gives each priority one
credit after reset, or 0.25 flit per cycle for traffic of one priority.
Moving credits between priorities by register writes can also leave a
priority with none. The slice therefore keeps one private slot for each
priority, which no setting can take away, and four shared slots that any
priority may use up to its ``SHARED_LIMIT``. After reset every limit is 4, so
traffic of one priority gets five credits and the full rate, while every
other priority keeps its private credit.

A packet that is cut short at ingress, by a credit violation, a break of the
packet order or the sender's reset, would leave cells in a crosspoint
without a last cell, and the packet hold at the egress port would then wait
for ever. The slice closes such a packet with a terminator cell of one zero
flit with ``eop`` set, which the downstream column discards through the
packet's check sequence. The terminator is queued in the cycle of the cut
behind the packet's last complete cell and takes no slot and no credit, so
it waits only for the cells ahead of it in the queue of its priority and for
its crosspoint to admit it. Each of the five entries of a priority's queue
carries a flag that a terminator follows its cell. When the input arbiter
grants a flagged cell, the terminator waits in front of the queue in a
register that holds a flag and the packet's destination, and is offered
ahead of the next cell. When no cell of the packet is left in the queue, the terminator
goes to that register at once. Only the head of a queue can be a
terminator, so the five entries hold the cells that a priority can have in
its slots and the register its one terminator. The terminator has no slot
and is written to the macro as zeros.

A terminator that waits for a free slot can wait for ever. The private slot
of its priority stays taken while the sender keeps an unspent credit, and
the shared slots can be held by cells that move only after the cut packet
ends, as those of another priority of the same class do under the
open-packet rule, or only after a class paused downstream resumes. The
message model shows this deadlock when the terminator is made to wait for a
slot (Protocol models, Runs that remove a rule).

Admission
---------

A crosspoint admits a cell of class c while
``(occupancy[c] << threshold[c]) < free``, compared at full width, and while
the class is empty or the free count exceeds the number of empty classes.
The first rule gives each class a power-of-two share of the free space. The
second keeps one cell for each empty class. Without it, seven classes paused
one after another at threshold 0 take 32, 16, 8, 4, 2, 1 and 1 cells, which
is all 64, and the eighth class is locked out although it has credits
downstream. With it, an empty class is always admitted, which is also what
lets a packet that holds its class at an egress port always complete.

The input arbiters grant only in odd cycles, the cycle before a write slot.
The grant reaches the crosspoint late in that cycle, so it only loads the
macro write command and the grant registers (class, cell address and flags).
In the following even cycle the grant takes its cell out of the free-cell
map, links it behind the tail of its class and is charged to the occupancy
and the free count at the end of the cycle. The admit flags registered in
that even cycle already count the pending grant in its class's occupancy, in
the free count and among the occupied classes, so the next grant sees every
earlier grant. The loop from the counters through the compare to the flag
closes in one cycle.

Releases are charged in odd cycles (Output scheduling), so a grant and a
release never meet in the counters. The flags registered in an odd cycle
are never used by a grant and leave out the release of that cycle. A
release is first seen by the grant four cycles after the output scheduler
picked the cell.

The cell address for a grant is encoded from the free-cell map one cycle
ahead. The map drops a granted cell only at the end of the write cycle, so
the pending grant's cell is masked out of the map for that encoding.
Without the mask the next grant two cycles later is given the same cell.
``FREE`` reads the free count with a pending grant already taken and a
pending release already returned.

Output scheduling
-----------------

Each egress port reads one cell in every odd cycle that has an eligible
class. The top two classes, ``CLASSES``-1 and ``CLASSES``-2 (7 and 6), are
served by strict priority and the others by weighted round robin, which
wraps from class 0 to class ``CLASSES``-3. Below 8 classes priorities 7 and
6 keep the top two classes and the others fold into the rest by the map of
the interface (Interface, Scheduling), and the weights of the top two
classes are unused. Within a class the inputs are served round robin, but
once a packet has started it holds its class on that port until its last
cell. The downstream column must send each packet whole on its own port, and
its credits do not tell inputs apart. If cells of several inputs interleaved
in one class, a column with 128 cells for the class could fill with parts of
three packets while the fourth still lacks cells, and no credit would ever
return. Holding the class per packet avoids that. The cost is that a slowly
arriving packet limits its own class on that port to its arrival rate, while
other classes still use the port.

To keep that cost to the cases where nothing better waits, a class that is
not held starts its next packet from an input that is ready for it, and only
when no input is ready from any input with a cell of the class. An input is
ready when its crosspoint holds the oldest packet of the class whole, or no
longer admits the class, so that a packet longer than the class's share of a
crosspoint still starts. The measured case is traffic of one priority after
mixed traffic. The idle priorities keep shared credits at the senders, so the
busy priority has two credits on some inputs and those inputs deliver about
half a flit per cycle. A packet of theirs that started while other inputs
had whole packets queued stalled the port for two cycles at a time.

Each class in each crosspoint counts its queued last cells for this, beside
the waiting flag. The count rises with the write of a last cell and falls
with the pick of one, and is cleared when no unpicked cell is left. It stops
at seven and then stays there until the class empties, which can only make a
partial packet look whole. A count of six bits would be exact, but 64 of
them take the synthesized standard cells from 15,746.5 to 16,113.6 um2 and
widen the derived core to 267.840 um, past the frozen outline, which holds
below about 16,038 um2. With three bits the cells are 15,956.3 um2 and the
outline is unchanged. An earlier form with one flag for a whole oldest packet
cleared it when a last cell was picked ahead of a packet still arriving, so
a whole packet behind it waited until that packet completed. The ready flag
is registered in the even cycle with the picked cell left out, as the
waiting flag is, and includes the admission compare of that cycle. The
scheduler takes the ready flags of the four inputs ahead of its round robin,
a 4-bit select beside the class choice.

The read select reaches the crosspoint late in the even cycle after the
pick, so there it only loads the macro read command and the release
registers. The flags of the head cell come from a register, because each
link of a class list carries the flags of the cell that it points to. The
cell stays at the head of its list until the macro reads it in the next odd
cycle, and is unlinked and returned to the free-cell map at the end of that
cycle. The waiting flags registered in the even cycle leave out the picked
cell, so the scheduler picks the class again in the next odd cycle only when
it holds another cell.

With ``CLASSES`` below 8, two priorities can share a class. A crosspoint
then admits a new packet into a class only while no packet of another
priority is open there, so the packets in each class queue stay whole and
the packet hold cannot wait on a packet stuck behind another.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 941 ps
     - The data path and the register file
   * - ``cfg_clk``
     - ``cfg_clk``
     - 8 ns, asynchronous
     - Register port and the bridge's port side

941 ps is the nearest picosecond below the 941.18 ps of 1.0625 GHz. The
uncertainty is 28 ps for setup and 8 ps for hold in every mode, and the
on-chip variation derates are 5%, with 10% on the macros, whose timing model
is typical only.

Both resets are asynchronous at the pins and synchronized by two flops into
their own domains. The ASAP7 scan flops have no asynchronous reset, so every
reset inside the slice is synchronous. The register bridge is the only path
between the domains: the request is synchronized into ``clk``, the address
and data are taken once the synchronized request is seen, and the
acknowledge level is synchronized back into ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - ``clk`` at 941 ps, ``cfg_clk`` at 8 ns
     - 0
   * - ``shift``
     - both at 10 ns
     - 1

Every flop is a scan flop. Eight chains run on ``clk`` and one on
``cfg_clk``. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``xpb_clock_gate`` with their test enable on ``scan_en``. In ``func`` the scan
ports are timed like the ingress and egress ports (470 ps in, 425 ps out)
with ``scan_en`` held at 0.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Ports
     - Edge
     - Budget in ``func``
     - Left inside the block
   * - ``in<i>_*`` flits, ``in<i>_peer_ready``
     - West
     - 470 ps in
     - 443 ps to the ingress register
   * - ``in<i>_credit``, ``in<i>_ready``
     - West
     - 375 ps out
     - 538 ps from the credit register
   * - ``out<o>_*`` flits
     - South
     - 425 ps out
     - 488 ps from the egress register
   * - ``out<o>_credit``, ``out<o>_peer_ready``
     - South
     - 375 ps in
     - 538 ps to the first register
   * - ``cfg_*``
     - North
     - 3.2 ns on ``cfg_clk``
     - 4.8 ns
   * - ``scan_*``
     - North
     - 470 ps in, 425 ps out
     - as the flits

The figure left inside is the period less the budget and the 28 ps setup
uncertainty, before derates. Every port is driven by ``BUFx4_ASAP7_75t_R``
and loaded with 4 fF. Budgets count from the mean clock arrival at the
registers, so every port register must sit near the mean of the tree.

Clock tree
----------

The core clock tree is built on the placed design from SLVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12f``, with a ``BUFx16f`` root), with sinks
clustered by up to 24 within 40 um. Its wires are estimated on M5 at
19 ohm/um, because the platform's average of 51 ohm/um would overstate the
tree's delay. The 134 clock gates are sinks of the tree, and each gate's
registers get a tree of their own.

Each macro's clock pin is 25 fF, the load of about 25 flops, so the macros
leave the tree while it is built and each then gets a ``BUFx12f`` of its own
beside its clock pin. The buffer is fed from the net of the ungated tree
whose arrival, plus 30 ps for the buffer, comes closest to 50 ps ahead of the
mean arrival at the flops at SS. This is the early macro clock of the plan.
The first tree measured an advance of 32 to 49 ps at SS, and hold at the
macro inputs was met at FF before any repair, so the advance stays at 50 ps.

In the branches below a clock gate whose registers lie on both sides of a
macro column, the tree builder moved branch points off the macro and left
leaf buffers up to 96 um from the registers they drive; in run 009 those
leaf wires gave 205 ps of clock slew below ingress 2's slot gates. After the
tree, every buffer below a clock gate that lies more than 20 um from the
centroid of the registers under it moves onto the register nearest that
centroid, with the dummy loads of its net, and long wires above it are
buffered again. The ungated tree above the gates is left as built, since
moving its buffers as well delayed every flop by 40 ps.

Where the flip-flops of one gated clock lie on both sides of a macro, the
tree builder gives some leaf buffers a few flip-flops across the macro.
Over a macro only M6 runs east to west for the clock, full of buses and of
the via stacks down to the macro's pins, so global routing takes such a
leaf round the macro, and its far flip-flops see the slew of the whole
detour (61.2 ps at TT in run 030, against the 60 ps limit). A flip-flop
counts as across a macro when both L-shaped paths from its clock driver's
output to its clock pin run through a macro's box. After the buffer moves,
the far flip-flops of each such leaf get a ``BUFx4`` SLVT leaf buffer of
their own, placed on the far flip-flop nearest their centroid and driven by
a ``BUFx12f`` SLVT beside the old leaf buffer, on that buffer's input net
(a clock gate that drives flip-flops itself feeds the new driver from its
output). The wire round the macro then has one strong driver and one load,
the old leaf buffer's input net gains only a pin beside it, and the far
flip-flops sit one level deeper, which the tree's timing repair sees. The
tree stage and its repair stop if a flip-flop is left across a macro from
its clock driver (``4_1_tree_leaves.rpt``, ``4_cts_leaves.rpt``); the
splits are listed in ``4_1_tree_leaf_split.rpt``. On the current netlist
the tree splits 5 of its 2,156 leaves with flip-flops, two flip-flops each,
all in ingress 1's gated trees round macro X(1,0) (run 035).

Port registers are held near the mean arrival by the flow, since the tree
builder balances its clusters and not them: in run 021 ingress 2's 128 flit
registers lay 23 to 40 ps after the mean at SS behind their clock gate,
whose gated tree crosses the macro column twice, and in run 022, a build of
the same code, 54 ps after it, over the 47.05 ps that the clocks check
allows. On the legal placement after the tree, each port register's branch
is its first clock gate on the way to the root, or else its leaf buffer.
Each branch with a register more than 12 ps off the mean arrival (slow
corner, placement estimate) moves its clock input to the net of the
ungated tree, within 45 um of it (80 um for a clock gate), whose arrival
and wire bring the branch's registers nearest the mean; each net takes one
branch a round, a move that leaves its branch worse is taken back, and four
rounds measure afresh (``flow/port_clock.tcl``). On run 021's placement 27
branches moved and the flow's figure went from 44.1 to 21.3 ps (run 023).
The flow's figure is the largest distance of a port register's late arrival
from the mean over all registers of ``clk``, as sign-off's check takes it;
on run 021's routed layout it read 43.0 ps against sign-off's 40.2. The
flow stops after the tree, after its repair and after the route when its
figure passes 30 ps: the 47.05 ps less the 13.5 ps by which two builds of
one commit differed and the 3.5 ps between the two figures. Before the check
after the route, the repair stage routes again the clock nets that global
routing took round a macro where the port skew, hold or clock slew needs it
(Routing and repair).

The chains are stitched by location after global placement, before the
tree exists, so a hop between neighbours often crossed two leaves of
different arrival: 11,977 of the 13,350 hold buffers of run 007 ended on
scan inputs. Once the leaves exist, each chain keeps its flops and its ends
and is walked again from its first flop, to the nearest flop of the same
leaf while one is left, else to the nearest flop of any leaf. On the current
netlist the hops that change leaf fall from 17,085 to 4,105, the length of
the hops from 83,888 to 79,565 um, and the hold buffers at the tree stage
from 11,871 (run 007) to 3,707 (run 010).

After the tree the constraints are read again with the tree built, so that
the port budgets count from the measured mean arrival, and timing is
repaired at the slow and fast corners together. The scan enable is left
free for hold repair, while its setup paths are timed only in ``shift``.

Routing and repair
------------------

Timing is repaired against the global route's estimate in rounds. Each
round repairs slew, capacitance, setup and hold, legalizes the new cells and
routes the changed nets incrementally. Where that incremental route leaves
overflow (GRT-0116) or stops with GRT-0228, every net is routed again and
the next round repairs against those routes. The rounds end when a round's
incremental routes were kept and its estimate shows no hold or slew
violation, or after four rounds. A full route builds the clock trees'
routes again too: in run 014, whose second round always ended with one, the
root net of ingress 2's slot 1 gated clock took a detour, its level-2
buffer's delay rose to 98.5 ps at FF against 36 ps on the other slots, and
hold fell from the repaired +5.0 ps to -64.7 ps (TNS -2,591 ps) on the scan
hops into that slot after the last repair. The legalization after a
repair moves cells by up to 20 um, and a moved cell's nets are routed
again: in a probe on run 014's clock tree the first round's incremental
route was kept and hold still fell from +5.0 to -63.4 ps. The 3,030 cells
that drive clock nets are therefore fixed in place for the rounds, so a
clock net is routed again only where a register moved. In run 016 both
rounds kept their routes, hold read +5.00 ps and setup +11.37 ps on the
estimate after the second, and the stage took 36 minutes (59 in run 014).
The margins come from run 010,
where the extracted parasitics of the routed design were compared with this
estimate endpoint by endpoint.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Figure
     - Repaired to
     - Reason
   * - Capacitance
     - 70% of the limit
     - Long nets of weak drivers carried up to 43% more wire capacitance
       extracted than estimated.
   * - Slew
     - 60% of the limit
     - Repaired to 70% (run 012), the worst write-data net into a macro
       read 0.345 ns extracted, at least 1.54 times its repaired figure.
   * - Setup
     - 10 ps
     - The worst extracted endpoints read 11 to 38 ps worse than estimated;
       threshold swaps after routing take the rest.
   * - Hold, every round
     - 5 ps
     - Extracted hold read at most 3.5 ps worse than estimated. A full
       route after a round took 13 to 38 ps of hold from the repaired scan
       hops, since their clocks are routed again too; a margin of 20 ps put
       17,745 endpoints under repair (431 at 5 ps), so the rounds go on
       instead until one keeps its routes. Threshold swaps after routing
       repair the rest.

The detailed router runs at a fixed thread count, 12 unless
``ROUTE_THREADS`` sets another, and stops after ten iterations. Its
stubborn-tile iteration, which follows a guide-tile iteration that changed
nothing, grew past 40 GB at 8 and 12 threads in runs 006 to 010, took the
router from 16.6 to 46.0 GB at 6 threads in run 021, and peaked at 43.5 GB
at 12 threads in run 036, on a 48 GB machine; so the stage stops at once
unless memory and swap together hold 20 GB plus 3.5 GB a thread. At 12
threads the route of the current layout took 3 hours 0 minutes (run 036),
at 6 threads 4 hours 40 minutes (run 032). On the routed design, setup, hold and slew are
repaired once more on extracted parasitics by threshold swaps alone. A swap
keeps the cell's footprint and pins, so no net is routed again. Setup swaps
are chosen by the resizer in one session and made on a fresh copy of the
routed database in another, because the resizer's session destroys the
detailed wires of every net on a swapped cell. On run 010's database seven
swaps took setup at SS from -41.0 to +8.2 ps on the sign-off extraction.

Hold and slew swaps follow in the second session (``flow/swap_hold.tcl``),
on the same extraction. Each endpoint below 3 ps of hold at FF takes a
slower flavour (SLVT to LVT, LVT to RVT) on the cell of its path with the
most setup slack, the launching flop or a gate of the data path but never a
cell of the clock network, until it meets 3 ps. A driver of a net over the
slew limit takes SLVT. A swap is undone if the cell's outputs fall below
10 ps of setup or 3 ps of hold, or the design gains a slew violation. On run
012's routed database 80 swaps, 68 of them flops, took hold at FF from
-6.60 ps (TNS -68.1 ps) to +2.96 ps, with setup unchanged at +9.95 ps. The
two slew pins of that run are driven by SLVT gates already, so no swap
reaches them.

A hold stage with new buffers can follow the swaps (``flow/hold_eco.tcl``,
``make hold``, then ``make final FINAL_FROM=5_4_hold``); it stays outside
``make signoff`` until a sign-off run has judged its result. It is there
because the repair stage's clock-net windows move clock arrivals after the
hold repair of global route, and on run 029's layout the swaps left 7
endpoints below 3 ps and sign-off read 6 below zero at FF. The resizer
repairs hold to 5 ps at FF on the swap stage's extraction at both corners,
with 10 ps of setup kept. Its buffers are legalized with every other cell
fixed, and the router's pin access is computed for them, since the window
sessions take the pin access stored in the database (a window with a new
cell and none stored stopped the router in its guide processing; computing
pin access in the window's own session took 15 minutes). The buffers are
gathered into groups whose windows touch, up to 2,500 um2 with an 8 um pad,
and each group's nets lose their wires and are routed again in a window of
their pins by the repair stage's window session, one after another. The
rule check reads every group's window before and after the pass; a window
with a new marker, or whose router stopped, is routed again at the 8 um
pad, and if any still has one, the round is taken back and the swap
stage's database goes on unchanged (``5_4_hold.rpt``). On run 029's swap
database the resizer added 126 buffers at 5 ps, in 24 groups; a trial of
the stage's windows, checks, fill and report with two of those buffers,
each in a window of its own, routed both at the 3 um pad with no new
marker. On run 030's swap database (run 031) the resizer
took 28 minutes to add 121 buffers, and the router's pin access 8 more;
the first window session then peaked at 18.4 GB, and the second grew to
31 GB beside a sign-off run and was stopped by the kernel for want of
memory, which ended the run. Windows of the repair stage and of the
stage's trial peaked at 4.3 to 4.9 GB; the cause of the growth was not
found. So the stage is not yet fit for the sign-off chain.

Floorplan
---------

The outline follows from the synthesized netlist of the frozen RTL. The
standard cells take 15,746.5 um2 with scan flops and the eight macros
12,448.8 um2, so 56% starting utilization needs a core of 50,348.7 um2. At
1.4:1 and on the row and track grids that is a core of 266.112 x 190.080 um
(1.400:1, 55.7%), inside a die of 270.432 x 194.400 um (52,572 um2) with
margins of 2.16 um. This outline was fixed at RTL freeze and is set in the
flow's settings, so a later netlist does not move it. ``flow/floorplan.tcl``
prints the netlist's utilization in it at every run (56.1% for the RTL of
run 026).

The macros form two clusters of four, one for each egress port, west for
``out0`` and east for ``out1``. In each cluster they stand in two rows of two
with a spine of 25 um between the columns. Inputs 0 and 1 take the top row
and inputs 2 and 3 the bottom row. The macro pins lie on the macro's west
edge in R0, so the left column is mirrored to face the spine (top left MY,
top right R0, bottom left R180, bottom right MX). All four read buses of an
output then end within about 13 um of the centre of its spine, where the
4:1 read multiplexer stands, and the control and clock pins lie at the outer
ends of the band.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Region
     - Size
     - Contents
   * - Centre column
     - 70.1 um wide
     - Four ingress units with their slots, four input arbiters
   * - Spines
     - 25 um wide
     - Read multiplexers at the centre, write-data drivers at the pin ends
   * - North strip
     - 34.3 um
     - Register file and bridge, managers of the top-row crosspoints
   * - South strip
     - 61.7 um
     - Managers of the bottom-row crosspoints, output schedulers, egress
   * - Macro band
     - 94.1 um
     - The two clusters

Ingress pins are grouped by port on the west edge, ``in0`` northmost.
Egress pins and the downstream credits are on the south edge, ``out0``
under the west cluster and ``out1`` under the east cluster. The register
port, clocks, resets and scan are on the north edge.

Both global placements keep the spine between the west cluster's southern
macros and its mouth south of them (x 42 to 66 um, y 48 to 110 um) at half
density with a partial blockage, which is taken
out before the legalizer, since the legalizer treats it as a full one. In
run 018 that region held 54.0% cell area, 10.8 pins and 1.00 clock sinks
per um2 against 42.8%, 10.3 and 0.64 in the core, and the router's last
signal markers lay at its southern mouth. With the blockage it holds 26.5%,
5.43 and 0.456 (run 021), the global route's repair closes with about the
same margins, and the detailed router left no marker between signal nets
in runs 019 and 021.

The tap step leaves a row piece 4.4 um wide between the core's west and
east edges and the halos of the outer macro columns on each of the 728
rows beside them. Each piece's rails joined the first M5 strap by a single
via stack, which the flow keeps since it is the last of its rail segment,
and the router's markers at such a stack in the west corridor, through
which the ingress 0 pins reach the core, left shorts to VDD in runs 020
and 024. The floorplan takes these pieces out with their 1,456 tap cells
before the power grid, so the corridors hold only wires (commit 4923c8d;
placed, not yet routed).

Cells are mirrored to shorten their nets (``optimize_mirroring``) at the
start of the stage after the placement and of the stage after the tree's
repair, on the database as read from disk. Run in the session of the
global placements and the repair, it gave 6 cells other orientations in
two clones of one commit whose netlists and floorplans were identical (run
021); on a database read from disk it repeats in any folder and at any
thread count (run 023).

Power grid
----------

VDD and VSS enter on M7 pins at the north and south edges only. M1 and M2
rails follow the rows, M5 and M7 straps run north to south and M6 straps
east to west. The M4 rails of the macros join the M5 straps that cross them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 22 24

   * - Layer
     - Width
     - Pitch per rail
     - Share of tracks
     - Limit
   * - M5
     - 0.600 um
     - 3.648 um
     - 39.5%
     -
   * - M6
     - 0.288 um
     - 10.752 um, and a pair at each edge
     - 9.2%
     - 15%
   * - M7
     - 0.544 um
     - 7.168 um
     - 19.6%
     - 20%

The straps are sized by the static drop. Fed from both ends with the load
spread evenly, the drop at mid-height of a strap layer is about
I x Rs x H / (8 W), and the macros in the middle band raise it by about a
fifth. With the block near 50 mW and M7 at its cap, M5 must carry about a
third of its tracks, half for each rail, to leave room in the 3% limit for
vias and rails. The sign-off IR check on the routed design is the measure.

With 0.504 um M5 straps run 012 read 3.05% on VDD, 21.3 mV in the east
spine at mid-height, on a broad bowl of about 18 to 19 mV across the middle
band. Since M5 carries about 60% of the north-south current, its straps are
0.600 um wide, the kit's next M5 width (0.552 um is not in its width table).
``analyze_power_grid`` on run 012's routed design at its workload power,
fed from the M7 pins, reproduced the 3.05% with the old straps and read
2.56% on VDD and 2.47% on VSS with the new ones and full-width rail stacks.
Wider M6 straps (0.544 um) gave only 2.86%, and would take M6 tracks from
the write buses. With the staggered rail stacks below, run 015 read 2.83% on
VDD and 3.22% on VSS, whose worst point is the east end of a rail segment
at the halo of the east cluster, left up to a strap pitch from its last
stack. With each segment's end stacks kept, run 016 read 2.56% on VDD and
2.81% on VSS.

Current enters only through the M7 pins, and reaches the M5 straps, which
carry most of it, only where M7 crosses an M6 strap. In run 009 the first
VDD strap on M6 lay 8 um inside the core at the south edge and 10 um at the
north, so M7 alone carried each column's current over 10 to 12 um from its
pin: the cells of the top row read 8.8 mV of drop, and VDD 3.66% at worst,
against 3.08% on VSS, whose first M6 straps lay closer to the edges. A VDD
and a VSS strap on M6 therefore run 0.6 um inside the north and the south
edge of the core, in addition to the regular pitch.

The via stacks from the M2 rails to the M5 straps leave an M3 pad across the
tracks under each strap, and the router's last markers lie beside these
pads: 58 spacing markers in run 010 with full-width stacks (486 nm pads),
37 spacing markers and 26 shorts in run 012 with stacks of at most eight
cuts (392 nm). With a stack on every rail of its net, the pads under a strap
lie 0.54 um apart. Each rail therefore joins every other strap of its net,
staggered from strap to strap (even straps on even rails, odd straps on odd
rails), so it still reaches a strap every 7.3 um while the pads under a
strap lie 1.08 um apart. The first and the last stack of each rail segment
stay whatever their parity, so a segment's ends lie no further from a stack
than with a stack at every strap, and ``flow/power_grid.tcl`` stops if a
rail segment or a strap is left without one. On run 014's floorplan this
removes 8,199 of 18,362 VDD stacks and 8,164 of 18,307 VSS stacks (9,087
and 9,062 without the end stacks). The stacks stay at eight cuts.
``analyze_power_grid`` on run 012's layout, at about twice the workload
power, read the worst VDD drop 3% higher with the stagger alone (49.4
against 47.9 mV), at rail ends beside the macro halos, and run 015 read its
worst VSS point at such an end. The same static probe on run 014's global
route (inputs at 20% activity, so the figures compare only with each
other) read VSS 56.1 mV with the stagger alone and 46.7 mV with the end
stacks, VDD 44.3 and 44.0 mV. Routed on run 012's global route, the
staggered stacks left 34 router markers (8 shorts) against 63 (26 shorts).

The pads still met signal wires at a few places in every routed run (40
markers in run 016, all on M3 and all against VDD or VSS). After the
detailed router, each rail stack whose M3 pad touches one of the router's
markers against VDD or VSS is therefore taken out whole, its V2, V3 and V4
vias at that strap crossing, unless it is the last stack of its rail
segment (``flow/rail_stacks.tcl``, listed in ``5_2_route_stacks.rpt``). The
wire beside it stays as routed. On run 016's layout this took out 39 stacks,
and sign-off's routing check then found no marker, open or short, its grid
check passed, and the static probe read the same worst drop on both rails
(44.0 mV VDD, 46.5 mV VSS). Splitting such a stack into single cuts and
taking out only the cuts at the marker, which is what the router's
``-repair_pdn_vias`` does, left separate pads whose ends broke end-of-line
and corner spacing on the same layout (83 markers). In run 018 the router
left 66 markers, 53 of them against the grid, and their 53 stacks were
taken out; sign-off found no marker against VDD or VSS, and VDD read 2.58%
and VSS 2.73% of static drop. In run 020 all 58 of the router's markers lay
against the grid; 56 stacks were taken out, and the one stack kept as the
only one of its 4.4 um rail segment, beside the north-west corner of the
northwest macro, left a short to a hold buffer's net. In run 021, with the
relieved spine, the router left 7 markers, all against the grid, and all 7
stacks were taken out; sign-off's routing, LVS and grid checks passed, and
the static drop read VDD 2.54% and VSS 2.95%.

The markers that the stacks leave are repaired on the routed database, in
a stage of its own between the route and the threshold swaps
(``flow/route_repair.tcl``, ``make repair``, listed in
``5_2_repair.rpt``). The router's rule check first finds which of the
router's markers are still there. For each one, a session of its own cuts
the die and the gcell grid down to a window of 15 by 15 gcells (8.55 um)
around the marker and gives only the marker's signal nets guides, their
own clipped to the window. The router then works in the window alone, with
every wire outside it as a fixed shape: its first iteration finds the
marker, and its later ones rip up and route again what the marker touches.
The rule check then reads the whole window before and after, and the
result stands when the marker is gone and no marker is new; otherwise the
marker gets a window of 23 gcells, then 31. A check over a box finds some
markers only when the box is large enough (on run 026's layout a corner
spacing at 41.895, 28.683 um showed in the window around its V3 marker,
and neither in a box of 2 um around it nor in sign-off's check), so the
window's markers are compared, not counted. The router's windows are
checked again on the result. The
router over the whole die, with only the marked nets left to route, took
about 17 minutes for its first iteration and stopped on pins of untouched
nets without an access point (DRT-1231), and a window routed in a session
that had already run the rule check took the whole die as its window, so
each check and each window runs in a session of its own.

The same stage then routes again the clock nets that global routing took
round a macro where a figure needs it. A gated tree whose registers lie on
both sides of a macro has nets that cross it, and over a macro only M5 to
M7 are free for the clock (its layers are M4 to M7, and the macros block M1
to M4); M6 alone runs east to west there, and it carries the write and read
buses and, at a macro's west edge, the via stacks down to its pins. In run
028 the tree of ingress 1's flit clock crossed macro X(1,0) on three
levels, from its clock gate on the east side to flit registers on the west,
global routing sent all three nets north round the macro, and the port skew
read 70.8 ps after the route against 11.4 ps on the tree's placement
estimates. With those three nets routed again (run 029), the flit
registers' clock came about 45 ps earlier, six endpoints in ingress 1's
cell slots missed hold at FF behind detours of their own capture clock
nets (up to 32.6 um), and a detoured leaf broke the clock slew limit at TT;
31 nets of the gated trees of ingress 1 and 2 had detours of 6 to 38 um.

A clock net counts as detoured when its routed wire leaves the box of its
pins and ports by more than 5 um in all. Each round measures, on one
extraction of the layout, the port skew at SS (as the swap stage does),
hold at FF and the slew at the clock pins of registers, macros and clock
gates at TT, each in a session with that corner alone loaded, as sign-off
loads it. A detoured net is routed again when it lies on the clock path of
a port register beyond the 30 ps target, on the capture clock path of an
endpoint below 3 ps of hold at FF, or drives a clock pin over 57 ps at TT
(the 60 ps limit less 3 ps). On run 029's final layout the worst hold read
-0.9 ps here and -7.0 ps at sign-off, on its own extraction with the same
derates; the 7 endpoints below 3 ps held sign-off's 6 misses, and the clock
slew read 60.9 ps at the same pin in both; a floor of 5 ps would have taken 15
detoured nets there, and 10 ps 24. Nearest the root first, each net loses
its wire and is routed anew alone, in a window of the gcells under its
pins' box and a pad of 3 um, then 8 um, with guides over the whole window
on M4 to M7 and over its pins' gcells below, and the window stands when the
rule check of the window shows no new marker. The router gets three
iterations there: in the first window of run 028 its own count stood at 48
markers after the second, all between other nets' pins and the rails on M1
and M2, which the rule check of the written database does not show, and
its later iterations ran for over 20 minutes without a change. Routed
together in one window, 26 detoured nets round macro X(1,0) left 10 new M6
shorts with the buses at the macro's west edge even after 8 iterations
(20 minutes), so each net has a window of its own. A repaired clock moves
other paths, so the figures are measured again after each round, for at
most three rounds, and the repair is taken back whole if it leaves the
port skew over the target and worse than before (``5_2_repair_skew.rpt``).

The split of such leaves on the routed database (``flow/clock_split.tcl``,
``make split`` and then ``make swap SWAP_FROM=5_2_split``) is outside the
sign-off chain, since the tree now splits them before routing. Its one run on
a full layout (run 034) routed the new buffers' feeding nets round the
macro and left hold at -4.14 ps at FF.

Each macro is taken at 3 mW. Its Liberty model gives 3.00 mW in the
workload run (2.86 mW internal, 0.13 mW leakage and 0.01 mW switching, from
the power check of run 010), so no power is added for the macros in the
sign-off configuration. These figures rest on the macros' typical-only model
and are estimates.

RTL freeze
----------

The RTL is frozen at commit fd529c5, the last commit that changed ``rtl/``.
The routed design and the first whole sign-off run (run 009) were built
from it, and the outline in Floorplan above is derived from its synthesized
netlist.
A later RTL change needs a reason from a report, a review finding or a
failing test. The workload run of the testbench reached 0.998 egress flits
per cycle against a goal of 1.0 at fd529c5. The start preference of Output
scheduling and the earlier offer of a queued cell (Data path) were made for
that reason in commit d594a3c, and the design review records the
measurement behind them (third throughput design, T1 to T8). The terminator
of Credits and slots was changed in commit ac4603e, because a terminator
that waited for a slot could stop its class for every input (design review,
terminator wait, W1 and W2), and that change also takes out the partial cell
that turned into a terminator in its own slot (B2).
