Verification of mutant survivors
================================

Sign-off's mutant check draws its mutants from the text of the RTL, so a
change to ``rtl/`` renumbers them. Before the start-order design, the check
of run 010 left three survivors, 8, 29 and 104, and an earlier draw one
more, the reserve compare. The start-order design added a ``startable`` flag
for each class of each crosspoint, which the output scheduler takes ahead of
its round robin when a class starts a packet, and the count of last cells
behind it. The mutant check on the sources of commit 1423653 caught 29 of
the 30 mutants drawn over all modules and 16 of the 20 control mutants. Its
five survivors are 19, 91, 97 and 110, in that new logic of the crosspoint,
and 108, which is the edit that was 104 before. Survivor 108 and the
reserve compare are checked here on the RTL of commit 1423653. Survivors 19,
91, 97 and 110 change only the order in which packets start, and the
start-order check of the reference model (Start order, below) kills them.

Each survivor in the table below is answered by a testbench run that kills
it, by a SymbiYosys check that compares the unit holding the mutant with a
copy that carries it, or by the reason that neither can. The copy is made
from the unit's source by ``tests/formal/mutate.py``, which applies one
exact edit and stops when the edit no longer matches the source.

Every check starts with all flops and memories at zero, as the sign-off
mutant proofs do, asserts reset in the first cycle and leaves every input free
after it, reset included. The RTL's own assertions are not read. A start from
another power-up state of the flops without reset is not covered. Each
harness is flattened and passed through Yosys's ``check -assert`` before the
proof, so a port of the RTL that a harness leaves unconnected stops the run.
The harnesses written for the frozen RTL (commit fd529c5) left the
scheduler's ``startable`` input unconnected, and the solver would have driven
it freely and separately in the original and the mutant.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - Mutant
     - Change
     - Check
     - Result
   * - 8
     - Macro clock inverted at ``gen_input[2].gen_output[1].u_cell_ram``
     - The macro model (``views/fakeram7_64x256.v``) samples its command
       (enable, write, address) a quarter and three quarters of a period
       after each rise of its clock, and reports a change between the two
       samples as an error. Its commands come from registers on the rising
       edge, so they hold over that span; on the falling edge they change
       half a period after the macro's rise. An earlier check of the time of
       each command change never fired under Verilator, whose combinational
       blocks take the time of each evaluation
     - Killed by ``zero_load`` in ``signoff run --only mutants`` of the
       sources of this change (2 of 2 items passed). A copy of the RTL with
       every macro clock inverted fails all 12 bench runs on the check, and
       the sources as they are pass all 16 bench items
   * - 29
     - Bit 1 of the empty-class count of
       ``gen_input[3].gen_output[1].u_crosspoint`` inverted
     - ``threshold0``, which now also fills output 1
     - Killed in the mutant check of the current bench (run 011)
   * - 108 (104 before the start-order design)
     - ``xpb_output_scheduler.v`` line 206 (201 at fd529c5) in
       ``gen_egress[0].u_scheduler``: the hold input of ``cell_sop``
       inverted, so that
       ``cell_sop <= |read_valid ? cell_sop_next : !cell_sop``
     - Miter of the output scheduler with its egress, abc pdr
     - Proved at 1423653 (503 s, and 245 s in a second run), as at
       fd529c5 (68 s)
   * - 14
     - See below: in the run's list, ``write_linked`` stuck at 0; the reserve
       compare of an earlier draw is checked here
     - Miter of the crosspoint with its input arbiter and output scheduler
     - At 1423653 bounded to step 59 (67 s), and to step 117 in the long
       run; a two-stage induction is undecided

In the mutant lists of the whole sign-off run at fd529c5 and of the check at
1423653, mutant 14 is ``write_linked`` stuck at 0 in
``gen_input[1].gen_output[1]``, ``xpb_crosspoint.v`` line 151 (150 at
fd529c5), and the ``zero_load`` run kills it. The reserve compare described
as mutant 14 comes from an earlier draw on earlier RTL text:
``empty_classes[2]`` stuck at 0 in ``free_seen > {3'd0, empty_classes}`` of
``gen_class[0].reserve_ok`` in ``gen_input[3].gen_output[1]``, line 272 at
1423653. That mutant is the one checked below, and the killed mutant 14
serves as the bad input of its harness.

Start order
-----------

The reference model judges every packet start on every egress port, class
and input against the start order (Interface of the XPB slice, Scheduling).
For each cell it keeps the earliest and the latest cycle in which the cell
can have been granted. The earliest follows from the arrival of the cell's
last flit and is raised while no grant sequence that the specification
allows has granted the cell. The latest is the grant cycle by which every
such sequence has granted it, or two cycles before its pick. A cell that
starts on the egress pins in cycle E was picked in cycle E-4, so each input
is taken as ready, not ready or unknown at that decision from the grants up
to E-6, the picks before E-4, and the admission compare with the releases of
picks up to E-8. An input whose class may have counted seven last cells since
it last emptied is unknown unless its oldest packet is whole, because the
count then stays at seven.

A start fails when the started input was not ready while another input was.
Where every input and the input served last are known, it also fails unless
it comes from the first ready input after the one served last, or from the
first input with a cell when none is ready. Any other start is skipped, and
each run prints how many starts were judged, how many of these with the
round robin, and how many were skipped.

The ``interleave`` run ends with a sweep over both egress ports, every class
and every input. In each step one input queues eight one-cell packets of a
class, another holds the first cell of a three-flit packet whose last flit
follows 200 cycles later, and the second input is due first in the round
robin, so the whole packets must start first. Every crosspoint and class
takes both sides once, and the eight last cells take its count past seven.

The counts below are those of ``signoff run signoff/xpb_slice.toml --only
design,bench,coverage`` on the bench of commit d88d863, which passed 12 of
12 runs with the figures unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Starts judged
     - With the round robin
     - Skipped
   * - ``workload``
     - 885
     - 660
     - 489
   * - ``zero_load``
     - 48
     - 32
     - 0
   * - ``reset_alone``
     - 488
     - 292
     - 389
   * - ``reset_both``
     - 462
     - 241
     - 181
   * - ``pause``
     - 206
     - 159
     - 116
   * - ``odd``
     - 1,779
     - 1,661
     - 69
   * - ``regs``
     - 5,066
     - 1,164
     - 1
   * - ``violation``
     - 846
     - 829
     - 64
   * - ``interleave``
     - 2,133
     - 2,050
     - 169
   * - ``peer``
     - 392
     - 323
     - 104
   * - ``threshold0``
     - 694
     - 606
     - 174
   * - ``random``
     - 688
     - 614
     - 116

Most skipped starts fall where the grant order of an ingress port is not
tracked, in heavy mixed traffic and around resets.

The sign-off mutant check of the start-order RTL left four mutants that
degrade the start order of one crosspoint and class without corrupting
data. With the check, ``signoff run signoff/xpb_slice.toml --only mutants``
on the bench of commit d88d863 caught 30 of 30 mutants of the draw and 19 of
20 control mutants, with 108 of the output scheduler left, and the same
check on ce0086d, which adds the ``reset_both`` fix, gave the same.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - Mutant
     - Change
     - Caught by
     - Failure
   * - 19
     - ``!class_admit[c]`` inverted in the ready flag of
       ``gen_input[2].gen_output[1]``, class 0
     - ``random``
     - in2 started while in0 was ready, cycle 3173
   * - 91
     - Bit 0 of the increment of the last-cell count inverted in
       ``gen_input[3].gen_output[1]``, class 7
     - ``random``
     - in2 started where in3 was due, cycle 2203
   * - 97
     - ``saturated`` stuck at 0 in ``gen_input[1].gen_output[0]``, class 6
     - ``interleave``
     - in0 started while in1 was ready, cycle 12877, in the sweep
   * - 110
     - Bit 1 of the incremented last-cell count stuck at 0 in
       ``gen_input[2].gen_output[0]``, class 0
     - ``random``
     - in0 started where in2 was due, cycle 4721

Copies of the RTL with each of the four applied to its one instance fail
``interleave`` as well, and a copy of the bench that runs the sweep first in
``interleave`` fails on each in the sweep, by a start from an input that was
not ready while another was.

The refused side of the rule, an input whose packet is longer than the
class's share, is driven only in X(0,0) class 3 (``interleave``) and where
random traffic fills a share. A mutant that drops the refusal from another
crosspoint's ready flag may therefore survive.

Mutant 108
----------

In the mutated netlist of the check at 1423653, the next value of
``cell_sop`` is ``cell_sop_next`` while ``|read_valid`` is 1, and otherwise
``cell_sop`` inverted when mutant 108 is selected. This is the edit that
``mutate.py`` makes as ``mutant_108``, and the one that it made as
``mutant_104`` on fd529c5.

At the scheduler's own ports the mutant is not equivalent. With the
scheduler alone (``tests/formal/scheduler_miter.sv``), ``cell_sop`` differs
in step 1, in the first cycle without a read, while ``cell_valid`` is 0.

The check is therefore made on the scheduler and its egress as
``xpb_slice`` wires them (``tests/formal/egress_pair_miter.sv``). Every
input of the pair is free, including ``odd``, ``scan_en``, ``read_data`` and
``startable``, so no assumption is made about the rest of the slice, and
``cell_*`` reach nothing else. The original and the mutated pair take the
same inputs. The egress clock gate is the behavioural model of
``tests/cases/icg_model.v``, so the clock is a signal that toggles in every
solver step (``multiclock on``). The statement proved is: from the zero state
with reset at the first rising edge, in every step after it the outputs
``out_ready``, ``read_valid``, ``read_class``, ``credit_overflow``,
``out_valid``, ``out_sop``, ``out_eop``, ``out_prio``, ``out_src`` and
``out_data`` of the original pair equal those of the mutated pair.

abc pdr proved it without a bound on the RTL of 1423653, in 503 s and in
245 s in two runs, and in 68 s on fd529c5, whose scheduler had no
``startable`` input. k-induction by smtbmc with no added invariants did not
close at a depth of 16 steps (8 cycles) on fd529c5 (task
``induction_108``), and was not run on 1423653.

Reserve compare
---------------

The harness (``tests/formal/crosspoint_miter.sv``) holds crosspoint X(3,1),
a copy of the slice's phase register, the input arbiter of ingress port 3
and the output scheduler of egress port 1, wired as in ``xpb_slice``. The
crosspoint's ``nonempty`` and ``startable`` flags drive input 3's bits of
the scheduler, as in the slice. What the ingress, the register file,
crosspoint X(3,0), the other three crosspoints of egress port 1 (their
``nonempty``, ``startable`` and head flags) and the downstream column drive
is left free, so the harness allows every input sequence that the slice can
give X(3,1), and more. No assumption is made.

The mutated crosspoint runs beside the original on the same inputs, and only
the original drives the arbiter and the scheduler. While the two have equal
outputs, the neighbours in a slice built with the mutant see the same values
and drive the same inputs, so equal outputs in every reachable state of the
harness mean equal outputs in the slice. The statement checked is: in every
cycle after the first, ``admit``, ``nonempty``, ``startable``,
``read_prio``, ``read_sop``, ``read_eop``, ``read_two``, ``ram_enable``,
``ram_write``, ``ram_address`` and ``free_count`` of the mutant equal those
of the original.

.. list-table::
   :header-rows: 1
   :widths: 18 36 23 23

   * - Task
     - What it covers
     - Result at 1423653
     - Result at fd529c5
   * - ``bmc_reserve``
     - abc bmc3 to a depth of 60 steps: reset and 59 cycles, so at most 30
       grants, one every second cycle
     - No counterexample in steps 0 to 59, 67 s
     - No counterexample in steps 0 to 59, 147 s
   * - ``bmc_reserve_long``
     - abc bmc3 to a depth of 140 steps, which would cover 64 grants from
       reset, with a limit of 50 minutes
     - Frames 0 to 117 without a counterexample, then stopped by the limit
       in frame 118
     - Frames 0 to 98 without a counterexample, then stopped after 50
       minutes in frame 99
   * - ``pdr_reserve``
     - abc pdr on the same miter, with a limit of 30 minutes
     - Undecided, stopped by the limit in frame 12
     - Undecided, stopped after 28 minutes in frame 12
   * - ``invariants_reserve``
     - 1-induction of the invariants below, with the miter's assertion
       left out
     - Base case passes, induction step undecided (TIMEOUT at the 300 s
       limit)
     - The same, and undecided after 20 minutes in an earlier run
   * - ``invariants_bmc``
     - abc bmc3 of the same invariants to a depth of 40 steps
     - No counterexample in steps 0 to 39, 147 s
     - No counterexample in steps 0 to 39, 145 s
   * - ``follow_reserve``
     - 1-induction of the statement, and of equal state in the two
       crosspoints (``last_cells`` and ``ready`` of each class included at
       1423653), with the invariants assumed in every cycle after the first
       (``tests/formal/crosspoint_induction.sv``)
     - Proved, 24 s
     - Proved, 20 s

The invariants, on the original crosspoint and its neighbours, are:

* the arbiter's phase equals the slice's, a pending grant lies in an even
  cycle, a pending release in an odd cycle, and a read request in an even
  cycle;
* a pending grant and a pending release each name one class, a release names
  a listed class, and a read request of this crosspoint names one class that
  it shows as waiting;
* a class is listed exactly when its occupancy is not 0, it shows as
  waiting exactly when its occupancy differs from its pending release, and
  it shows as startable only while it shows as waiting;
* the free count is at most 64, the free count and the occupancies sum to
  64, and the free count is at least the number of empty classes;
* the occupancies of any k classes sum to at most 64 - 64/2^k, for k from 1
  to 3 (32, 48 and 56);
* the class of a pending grant, and in an odd cycle every class whose admit
  flag is set, has an occupancy below the free count and is either empty or
  has more free cells than there are empty classes.

The reserve compare is therefore not proved. The follow stage shows that the
mutant changes no output wherever these invariants hold, and the invariants
themselves are checked only by the base case and to a depth of 40 steps. The reason
the mutant was expected to be harmless follows from them, and was worked by
hand, not by a tool. Counted with a pending grant, the mutant differs only
when class 0 is occupied and within its share, between 4 and 7 classes are
empty and the free count lies between the empty count less 3 and the empty
count. With the free count at least the empty count,
the free count must equal it. With 4 classes empty, the other three listed
classes must then hold at least 64 - 4 - 3 = 57 cells, against at most 56.
With 5, 6 or 7 classes empty the same count fails by more. Reaching even the
first case needs at least 57 grants, about 114 cycles from reset. The long
run's 117 steps allow at most 59 grants, so it reaches only the first of
these states, and the other bounded runs reach none.
The mutant reaches the new ``startable`` flag only through the admission
compare of class 0, whose result also sets ``admit``, so the same argument
covers it.

Counterexamples from bad inputs
-------------------------------

Each harness must fail on a mutant that the testbench kills, and its guards
must stop on an input that breaks them:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Task
     - Bad input
     - Result at 1423653
   * - ``egress_pair`` ``bad_3``
     - Mutant 3, ``|read_valid`` stuck at 0 in the load of ``cell_eop``
       (mutant 3 in both draws), same engine as the proof of 108
     - Counterexample in step 11 (step 13 in the first of three runs)
   * - ``crosspoint`` ``bad_14``
     - Mutant 14, ``write_linked`` stuck at 0, same engine as the bounded
       runs
     - Counterexample in step 7
   * - ``crosspoint`` ``bad_14_follow``
     - Mutant 14 in the follow stage, base case to 12 steps
     - Counterexample in step 6
   * - ``scheduler`` ``mutant_108``
     - Mutant 108 at the scheduler's own ports
     - Counterexample in step 1
   * - ``scheduler`` ``mutant_108``, ports removed
     - The scheduler harness with both ``startable`` connections removed
     - Stopped by ``check -assert`` (64 problems)
   * - ``mutate.py`` ``mutant_108``
     - A copy of the scheduler's source whose ``cell_two`` load no longer
       matches the edit's text
     - Stopped (text found 0 times)

Running the checks
------------------

The targets are in ``formal.mk`` (``make -f formal.mk TARGET``). Each writes
its log to ``build/formal/``. A proof target passes only on a PASS from
sby, so an undecided run fails it, and a bad-input target passes only on a
FAIL with a counterexample trace, or on the stop that it provokes. The times
are those of the runs on 1423653, one engine at a time at low priority on a
machine shared with a layout run.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Target
     - Runs
     - Time
   * - ``formal_108``
     - ``egress_pair`` ``prove_108``
     - 503 s, and 245 s within ``formal``
   * - ``formal_reserve_bmc``
     - ``crosspoint`` ``bmc_reserve``
     - 67 s
   * - ``formal_reserve_follow``
     - ``crosspoint`` ``follow_reserve``
     - 24 s
   * - ``formal_reserve_invariants``
     - ``crosspoint`` ``invariants_reserve``, fails while undecided
     - 300 s limit
   * - ``formal_reserve_invariants_bmc``
     - ``crosspoint`` ``invariants_bmc``
     - 147 s
   * - ``formal``
     - The five above, fails while the invariants are undecided, and then
       stops after ``formal_108``
     - 547 s to the stop
   * - ``formal_bad``
     - ``bad_3``, ``bad_14``, ``bad_14_follow``, ``mutant_108`` of the
       scheduler alone, ``formal_bad_ports`` and ``formal_bad_text``
     - 27 s
   * - ``formal_reserve_bmc_long``, ``formal_reserve_pdr``
     - The long runs, outside ``formal``, which fail at their limits while
       undecided
     - 50 and 30 minutes
