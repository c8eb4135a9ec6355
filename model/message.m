-- sizes and switches are constants that check.sh writes ahead of this file

const
  SLOTS : PRIORITIES + SHARED;
  QUEUE : SHARED + 2;
  SEQUENCES : 8;

type
  input_t : scalarset(INPUTS);
  priority_t : 0 .. PRIORITIES - 1;
  class_t : 0 .. CLASSES - 1;
  sequence_t : 0 .. SEQUENCES - 1;

  cell_t : record
    priority : priority_t;
    sequence : sequence_t;
    first : boolean;
    last : boolean;
    terminator : boolean;
    ends : boolean;
  end;

  sender_t : record
    credits : 0 .. QUEUE;
    started : boolean;
    next_sequence : sequence_t;
  end;

  ingress_t : record
    outstanding : 0 .. QUEUE + 1;
    shared_limit : 0 .. SHARED;
    count : 0 .. QUEUE;
    slot : array [0 .. QUEUE - 1] of cell_t;
    receiving : boolean;
    terminator_pending : boolean;
  end;

  queue_t : record
    count : 0 .. CAPACITY;
    cell : array [0 .. CAPACITY - 1] of cell_t;
  end;

  start_t : enum { START_WHOLE, START_REFUSED, START_FALLBACK, START_PASSED };

  column_t : record
    count : 0 .. COLUMN;
    complete : 0 .. COLUMN;
    open : boolean;
    input : input_t;
    priority : priority_t;
  end;

var
  sender : array [input_t] of array [priority_t] of sender_t;
  ingress : array [input_t] of array [priority_t] of ingress_t;
  crosspoint : array [input_t] of array [class_t] of queue_t;
  packet_open : array [input_t] of array [priority_t] of boolean;
  held : array [class_t] of boolean;
  holder : array [class_t] of input_t;
  started : array [class_t] of start_t;
  draining : boolean;
  downstream_credits : array [class_t] of 0 .. COLUMN;
  column : array [class_t] of column_t;

-- ingress accounting

function class_of(p : priority_t) : class_t;
begin
  return p % CLASSES;
end;

-- A queued terminator holds no slot and can only be the head of its queue.
function held_cells(i : input_t; p : priority_t) : 0 .. QUEUE;
begin
  if !TERMINATOR_SLOT & ingress[i][p].count > 0 & ingress[i][p].slot[0].terminator then
    return ingress[i][p].count - 1;
  end;
  return ingress[i][p].count;
end;

function slots_used(i : input_t) : 0 .. QUEUE * PRIORITIES;
var n : 0 .. QUEUE * PRIORITIES;
begin
  n := 0;
  for p : priority_t do
    n := n + held_cells(i, p);
  end;
  return n;
end;

function outstanding_total(i : input_t) : 0 .. (QUEUE + 1) * PRIORITIES;
var n : 0 .. (QUEUE + 1) * PRIORITIES;
begin
  n := 0;
  for p : priority_t do
    n := n + ingress[i][p].outstanding;
  end;
  return n;
end;

function shared_in_use(i : input_t) : 0 .. QUEUE * PRIORITIES;
var n : 0 .. QUEUE * PRIORITIES;
begin
  n := 0;
  for p : priority_t do
    if ingress[i][p].outstanding > 1 then
      n := n + ingress[i][p].outstanding - 1;
    end;
  end;
  return n;
end;

-- A shared credit goes only to a priority with a cell in its slots, and only
-- while the sender holds at most one other credit of it. Without held credits
-- the credit comes with its cell, so the priority is in use.
function credit_allowed(i : input_t; p : priority_t) : boolean;
begin
  return ingress[i][p].outstanding = 0
    | (ingress[i][p].outstanding < 1 + ingress[i][p].shared_limit
       & shared_in_use(i) < SHARED
       & (!CREDITS_HELD | (held_cells(i, p) > 0 & sender[i][p].credits <= 1)));
end;

-- With TERMINATOR_SLOT no credit of a priority is issued while its terminator
-- waits for a slot.
function credit_due(i : input_t; p : priority_t) : boolean;
begin
  return !ingress[i][p].terminator_pending & credit_allowed(i, p);
end;

function terminator_slot_free(i : input_t; p : priority_t) : boolean;
begin
  if TERMINATOR_ANY_SLOT then
    return outstanding_total(i) < SLOTS;
  else
    return ingress[i][p].outstanding = 0 | shared_in_use(i) < SHARED;
  end;
end;

-- Without held credits the slice issues a credit and the sender spends it
-- in the same step.
function can_send(i : input_t; p : priority_t) : boolean;
begin
  if CREDITS_HELD then
    return sender[i][p].credits > 0 & !ingress[i][p].terminator_pending;
  else
    return credit_due(i, p);
  end;
end;

procedure spend_credit(i : input_t; p : priority_t);
begin
  if CREDITS_HELD then
    sender[i][p].credits := sender[i][p].credits - 1;
  else
    ingress[i][p].outstanding := ingress[i][p].outstanding + 1;
  end;
end;

procedure make_terminator(i : input_t; p : priority_t; n : 0 .. QUEUE - 1);
begin
  ingress[i][p].slot[n].priority := p;
  undefine ingress[i][p].slot[n].sequence;
  ingress[i][p].slot[n].first := false;
  ingress[i][p].slot[n].last := true;
  ingress[i][p].slot[n].terminator := true;
  ingress[i][p].slot[n].ends := false;
end;

procedure store(i : input_t; p : priority_t; first : boolean; last : boolean; terminator : boolean);
var n : 0 .. QUEUE;
begin
  assert slots_used(i) < SLOTS "slot overflow";
  n := ingress[i][p].count;
  if terminator then
    make_terminator(i, p, n);
  else
    ingress[i][p].slot[n].priority := p;
    ingress[i][p].slot[n].sequence := sender[i][p].next_sequence;
    ingress[i][p].slot[n].first := first;
    ingress[i][p].slot[n].last := last;
    ingress[i][p].slot[n].terminator := false;
    ingress[i][p].slot[n].ends := false;
    sender[i][p].next_sequence := sender[i][p].next_sequence + 1;
  end;
  ingress[i][p].count := n + 1;
end;

-- packet cut short after a complete cell
-- The terminator marks the packet's last cell, the tail of its queue, and
-- takes that cell's place at the head when it is granted. With that cell gone
-- the terminator is queued alone.
procedure cut(i : input_t; p : priority_t);
var n : 0 .. QUEUE;
begin
  ingress[i][p].receiving := false;
  if TERMINATOR_SLOT then
    ingress[i][p].terminator_pending := true;
  else
    n := ingress[i][p].count;
    if n > 0 then
      assert !ingress[i][p].slot[n - 1].terminator & !ingress[i][p].slot[n - 1].ends "terminator behind a terminator";
      ingress[i][p].slot[n - 1].ends := true;
    else
      make_terminator(i, p, 0);
      ingress[i][p].count := 1;
    end;
  end;
end;

procedure receive(i : input_t; p : priority_t; first : boolean; last : boolean);
begin
  assert held_cells(i, p) < ingress[i][p].outstanding "cell without a credit";
  if first then
    assert !ingress[i][p].receiving "packet started inside another";
  else
    assert ingress[i][p].receiving "continuation without a packet";
  end;
  store(i, p, first, last, false);
  ingress[i][p].receiving := !last;
end;

-- crosspoint admission

function free_cells(i : input_t) : 0 .. CAPACITY;
var n : 0 .. CAPACITY;
begin
  n := CAPACITY;
  for c : class_t do
    n := n - crosspoint[i][c].count;
  end;
  return n;
end;

function empty_classes(i : input_t) : 0 .. CLASSES;
var n : 0 .. CLASSES;
begin
  n := 0;
  for c : class_t do
    if crosspoint[i][c].count = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function admits(i : input_t; c : class_t) : boolean;
var occupancy : 0 .. CAPACITY;
begin
  occupancy := crosspoint[i][c].count;
  if (occupancy << THRESHOLD) >= free_cells(i) then
    return false;
  end;
  if RESERVATION & occupancy != 0 & free_cells(i) <= empty_classes(i) then
    return false;
  end;
  return true;
end;

-- start of a packet at the egress port

-- the slice counts the last cells queued, so its oldest packet is whole
-- exactly when one is queued
function whole(i : input_t; c : class_t) : boolean;
begin
  return exists k : 0 .. CAPACITY - 1 do
    k < crosspoint[i][c].count & crosspoint[i][c].cell[k].last
  end;
end;

function ready(i : input_t; c : class_t) : boolean;
begin
  return crosspoint[i][c].count > 0 & (whole(i, c) | !admits(i, c));
end;

function any_ready(c : class_t) : boolean;
begin
  return exists j : input_t do ready(j, c) end;
end;

function may_start(i : input_t; c : class_t) : boolean;
begin
  return !START_RULE | ready(i, c) | !any_ready(c);
end;

function start_kind(i : input_t; c : class_t) : start_t;
begin
  if whole(i, c) then
    return START_WHOLE;
  elsif !admits(i, c) then
    return START_REFUSED;
  elsif !any_ready(c) then
    return START_FALLBACK;
  else
    return START_PASSED;
  end;
end;

function other_packet_open(i : input_t; p : priority_t) : boolean;
begin
  for q : priority_t do
    if q != p & class_of(q) = class_of(p) & packet_open[i][q] then
      return true;
    end;
  end;
  return false;
end;

function grantable(i : input_t; p : priority_t) : boolean;
begin
  if ingress[i][p].count = 0 then
    return false;
  end;
  if OPEN_PACKET_RULE & ingress[i][p].slot[0].first & other_packet_open(i, p) then
    return false;
  end;
  return admits(i, class_of(p));
end;

-- order check renumbers the stream so that its oldest cell is always 0

procedure renumber(i : input_t; p : priority_t);
var c : class_t;
begin
  for k : 0 .. QUEUE - 1 do
    if k < ingress[i][p].count & !ingress[i][p].slot[k].terminator then
      assert ingress[i][p].slot[k].sequence > 0 "cell duplicated";
      ingress[i][p].slot[k].sequence := ingress[i][p].slot[k].sequence - 1;
    end;
  end;
  c := class_of(p);
  for k : 0 .. CAPACITY - 1 do
    if k < crosspoint[i][c].count then
      if crosspoint[i][c].cell[k].priority = p & !crosspoint[i][c].cell[k].terminator then
        assert crosspoint[i][c].cell[k].sequence > 0 "cell duplicated";
        crosspoint[i][c].cell[k].sequence := crosspoint[i][c].cell[k].sequence - 1;
      end;
    end;
  end;
  sender[i][p].next_sequence := sender[i][p].next_sequence - 1;
end;

-- downstream column

procedure arrive(i : input_t; c : class_t; cell : cell_t);
begin
  assert column[c].count < COLUMN "column overflow";
  if cell.first then
    assert !column[c].open "interleaved packets in one class";
  else
    assert column[c].open "cell outside a packet";
    assert column[c].input = i & column[c].priority = cell.priority "interleaved packets in one class";
  end;
  column[c].count := column[c].count + 1;
  if cell.last then
    column[c].open := false;
    undefine column[c].input;
    undefine column[c].priority;
    column[c].complete := column[c].count;
  else
    column[c].open := true;
    column[c].input := i;
    column[c].priority := cell.priority;
  end;
end;

function quiescent() : boolean;
begin
  return forall i : input_t do forall p : priority_t do
      ingress[i][p].count = 0
      & !ingress[i][p].receiving
      & !ingress[i][p].terminator_pending
      & !sender[i][p].started
    end end
    & forall i : input_t do forall c : class_t do
      crosspoint[i][c].count = 0
    end end
    & forall c : class_t do
      column[c].count = 0
    end;
end;

startstate
begin
  for i : input_t do
    for p : priority_t do
      sender[i][p].credits := 0;
      sender[i][p].started := false;
      sender[i][p].next_sequence := 0;
      ingress[i][p].outstanding := 0;
      ingress[i][p].shared_limit := SHARED;
      ingress[i][p].count := 0;
      undefine ingress[i][p].slot;
      ingress[i][p].receiving := false;
      ingress[i][p].terminator_pending := false;
      packet_open[i][p] := false;
    end;
    for c : class_t do
      crosspoint[i][c].count := 0;
      undefine crosspoint[i][c].cell;
    end;
  end;
  draining := false;
  for c : class_t do
    held[c] := false;
    undefine holder[c];
    undefine started[c];
    downstream_credits[c] := COLUMN;
    column[c].count := 0;
    column[c].complete := 0;
    column[c].open := false;
    undefine column[c].input;
    undefine column[c].priority;
  end;
end;

ruleset i : input_t; p : priority_t do

  rule "slice returns a credit"
    CREDITS_HELD & credit_due(i, p)
  ==>
  begin
    ingress[i][p].outstanding := ingress[i][p].outstanding + 1;
    sender[i][p].credits := sender[i][p].credits + 1;
  end;

  ruleset length : 1 .. 2 do
    rule "sender starts a packet"
      can_send(i, p) & !sender[i][p].started & !draining
    ==>
    begin
      spend_credit(i, p);
      receive(i, p, true, length = 1);
      sender[i][p].started := length = 2;
    end;
  end;

  rule "sender ends a packet"
    can_send(i, p) & sender[i][p].started
  ==>
  begin
    spend_credit(i, p);
    receive(i, p, false, true);
    sender[i][p].started := false;
  end;

  -- A flit breaks the packet order or starts a cell without a credit, also in
  -- the cycle in which a credit is issued. It spends a credit that the sender
  -- held before that one, and the rest of the packet is dropped.
  ruleset arriving : boolean do
    rule "sender breaks its packet"
      VIOLATIONS & sender[i][p].started & !draining
      & (!arriving | credit_due(i, p))
    ==>
    var held : 0 .. QUEUE;
    begin
      held := sender[i][p].credits;
      if arriving then
        ingress[i][p].outstanding := ingress[i][p].outstanding + 1;
        sender[i][p].credits := sender[i][p].credits + 1;
      end;
      if held > 0 then
        ingress[i][p].outstanding := ingress[i][p].outstanding - 1;
        sender[i][p].credits := sender[i][p].credits - 1;
      end;
      sender[i][p].started := false;
      cut(i, p);
    end;
  end;

  rule "terminator takes a slot"
    TERMINATOR_SLOT & ingress[i][p].terminator_pending & terminator_slot_free(i, p)
  ==>
  begin
    store(i, p, false, true, true);
    ingress[i][p].outstanding := ingress[i][p].outstanding + 1;
    ingress[i][p].terminator_pending := false;
  end;

  rule "slice drops a cell while a terminator waits"
    TERMINATOR_SLOT & ingress[i][p].terminator_pending & sender[i][p].credits > 0 & !draining
  ==>
  begin
    ingress[i][p].outstanding := ingress[i][p].outstanding - 1;
    sender[i][p].credits := sender[i][p].credits - 1;
  end;

  rule "input arbiter grants"
    grantable(i, p)
  ==>
  var cell : cell_t;
      c : class_t;
      n : 0 .. CAPACITY;
  begin
    cell := ingress[i][p].slot[0];
    if cell.ends then
      make_terminator(i, p, 0);
      cell.ends := false;
    else
      for k : 0 .. QUEUE - 2 do
        ingress[i][p].slot[k] := ingress[i][p].slot[k + 1];
      end;
      undefine ingress[i][p].slot[QUEUE - 1];
      ingress[i][p].count := ingress[i][p].count - 1;
    end;
    if !cell.terminator | TERMINATOR_SLOT then
      ingress[i][p].outstanding := ingress[i][p].outstanding - 1;
    end;

    assert free_cells(i) > 0 "crosspoint overflow";
    if cell.first then
      assert !packet_open[i][p] "packet opened twice in a crosspoint";
    else
      assert packet_open[i][p] "continuation of a packet that is not open";
    end;
    packet_open[i][p] := !cell.last;

    c := class_of(p);
    n := crosspoint[i][c].count;
    crosspoint[i][c].cell[n] := cell;
    crosspoint[i][c].count := n + 1;
  end;

  ruleset limit : 0 .. SHARED do
    rule "SHARED_LIMIT write"
      LIMIT_WRITES & !draining & ingress[i][p].shared_limit != limit
    ==>
    begin
      ingress[i][p].shared_limit := limit;
    end;
  end;

end;

ruleset i : input_t do

  -- the sender loses its credits, complete cells stay
  rule "sender reset"
    SENDER_RESET & !draining
  ==>
  begin
    for p : priority_t do
      sender[i][p].credits := 0;
      sender[i][p].started := false;
      ingress[i][p].outstanding := held_cells(i, p);
      if ingress[i][p].receiving then
        cut(i, p);
      end;
    end;
  end;

end;

ruleset i : input_t; c : class_t do

  rule "egress reads a cell"
    crosspoint[i][c].count > 0
    & downstream_credits[c] > 0
    & (!EGRESS_HOLD | !held[c] | holder[c] = i)
    & (!EGRESS_HOLD | held[c] | may_start(i, c))
  ==>
  var cell : cell_t;
      kind : start_t;
  begin
    kind := start_kind(i, c);
    cell := crosspoint[i][c].cell[0];
    for k : 0 .. CAPACITY - 2 do
      crosspoint[i][c].cell[k] := crosspoint[i][c].cell[k + 1];
    end;
    undefine crosspoint[i][c].cell[CAPACITY - 1];
    crosspoint[i][c].count := crosspoint[i][c].count - 1;
    downstream_credits[c] := downstream_credits[c] - 1;

    if !cell.terminator then
      assert cell.sequence = 0 "cell out of order or lost";
      renumber(i, cell.priority);
    end;

    if EGRESS_HOLD then
      if !held[c] & !cell.last then
        started[c] := kind;
      elsif cell.last then
        undefine started[c];
      end;
      held[c] := !cell.last;
      if cell.last then
        undefine holder[c];
      else
        holder[c] := i;
      end;
    end;

    arrive(i, c, cell);
  end;

end;

ruleset c : class_t do

  -- only whole packets leave the column
  rule "column forwards a cell"
    column[c].complete > 0
  ==>
  begin
    column[c].complete := column[c].complete - 1;
    column[c].count := column[c].count - 1;
    assert downstream_credits[c] < COLUMN "downstream credit overflow";
    downstream_credits[c] := downstream_credits[c] + 1;
  end;

end;

-- deadlock check

-- Senders stop starting packets, so every later step makes progress. A
-- draining state with no enabled rule that is not empty is a deadlock.
rule "senders stop"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiescent()
==>
begin
end;

-- properties

function stream_cells(i : input_t; p : priority_t) : 0 .. QUEUE + CAPACITY;
var n : 0 .. QUEUE + CAPACITY;
    c : class_t;
begin
  n := 0;
  for k : 0 .. QUEUE - 1 do
    if k < ingress[i][p].count & !ingress[i][p].slot[k].terminator then
      n := n + 1;
    end;
  end;
  c := class_of(p);
  for k : 0 .. CAPACITY - 1 do
    if k < crosspoint[i][c].count then
      if crosspoint[i][c].cell[k].priority = p & !crosspoint[i][c].cell[k].terminator then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "credits match slots"
  forall i : input_t do forall p : priority_t do
    ingress[i][p].outstanding = held_cells(i, p) + sender[i][p].credits
  end end;

invariant "slots within the port"
  forall i : input_t do
    outstanding_total(i) <= SLOTS
  end;

invariant "terminator behind the head of its queue"
  TERMINATOR_SLOT
  | forall i : input_t do forall p : priority_t do forall k : 1 .. QUEUE - 1 do
      k < ingress[i][p].count -> !ingress[i][p].slot[k].terminator
    end end end;

invariant "no cell lost or duplicated"
  forall i : input_t do forall p : priority_t do
    sender[i][p].next_sequence = stream_cells(i, p)
  end end;

invariant "downstream credits match the column"
  forall c : class_t do
    downstream_credits[c] + column[c].count = COLUMN
  end;

-- a held packet may leave the port waiting for its next cell only when it
-- started as the only choice or because its crosspoint held its share
invariant "port waits on a packet that was passed over"
  forall c : class_t do
    (held[c] & crosspoint[holder[c]][c].count = 0)
    -> (started[c] = START_REFUSED | started[c] = START_FALLBACK)
  end;
