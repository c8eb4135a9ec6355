-- sizes and switches are constants that check.sh writes ahead of this file

const
  NONE : CLASSES;

type
  address_t : 0 .. CAPACITY - 1;
  class_t : 0 .. CLASSES - 1;
  choice_t : 0 .. CLASSES;
  count_t : 0 .. CAPACITY;
  sequence_t : 0 .. CAPACITY - 1;

  cell_t : record
    class : class_t;
    sequence : sequence_t;
    last : boolean;
  end;

  command_t : record
    valid : boolean;
    class : class_t;
    address : address_t;
    cell : cell_t;
  end;

var
  odd : boolean;
  threshold : array [class_t] of 0 .. 2;

  free_map : array [address_t] of boolean;
  free_cells : count_t;
  allocate : address_t;
  next : array [address_t] of address_t;
  next_flags : array [address_t] of cell_t;

  occupancy : array [class_t] of count_t;
  listed : array [class_t] of boolean;
  waiting : array [class_t] of boolean;
  head : array [class_t] of address_t;
  head_flags : array [class_t] of cell_t;
  tail : array [class_t] of address_t;
  admit : array [class_t] of boolean;
  last_cells : array [class_t] of 0 .. 7;
  ready : array [class_t] of boolean;

  grant : command_t;
  pick : choice_t;
  release : command_t;
  memory : array [address_t] of cell_t;

-- admission

function empty_classes() : 0 .. CLASSES;
var n : 0 .. CLASSES;
begin
  n := 0;
  for c : class_t do
    if occupancy[c] = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function admits(c : class_t) : boolean;
begin
  return (occupancy[c] << threshold[c]) < free_cells
    & (occupancy[c] = 0 | free_cells > empty_classes());
end;

procedure register_admit();
begin
  for c : class_t do
    admit[c] := admits(c);
  end;
end;

-- lowest free cell, with one cell that may be counted as free again
procedure encode_free(extra_valid : boolean; extra : address_t);
begin
  undefine allocate;
  for a : address_t do
    if isundefined(allocate) then
      if free_map[a] | (extra_valid & a = extra) then
        allocate := a;
      end;
    end;
  end;
end;

-- order check renumbers a class so that its oldest cell is always 0

procedure renumber(c : class_t);
begin
  for a : address_t do
    if !isundefined(memory[a].class) then
      if memory[a].class = c then
        assert memory[a].sequence > 0 "cell read twice";
        memory[a].sequence := memory[a].sequence - 1;
      end;
    end;
    if !isundefined(next_flags[a].class) then
      if next_flags[a].class = c then
        next_flags[a].sequence := next_flags[a].sequence - 1;
      end;
    end;
  end;
  if !isundefined(head_flags[c].class) then
    head_flags[c].sequence := head_flags[c].sequence - 1;
  end;
end;

procedure cancel(var command : command_t);
begin
  command.valid := false;
  undefine command.class;
  undefine command.address;
  undefine command.cell;
end;

-- the core reset leaves the first cycle even
startstate
begin
  odd := false;
  for c : class_t do
    threshold[c] := 0;
    occupancy[c] := 0;
    listed[c] := false;
    undefine waiting[c];
    undefine head[c];
    undefine head_flags[c];
    undefine tail[c];
    undefine admit[c];
    last_cells[c] := 0;
    undefine ready[c];
  end;
  for a : address_t do
    free_map[a] := true;
  end;
  free_cells := CAPACITY;
  undefine allocate;
  undefine next;
  undefine next_flags;
  cancel(grant);
  pick := NONE;
  cancel(release);
  undefine memory;
end;

ruleset c : class_t; value : 0 .. 2 do
  rule "THRESHOLD write"
    threshold[c] != value
  ==>
  begin
    threshold[c] := value;
  end;
end;

-- odd cycle, grant and pick
ruleset g : choice_t; p : choice_t; l : boolean do
  rule "odd cycle"
    odd
    & (g = NONE | admit[g])
    & (p = NONE | waiting[p])
    & (g != NONE | l)
  ==>
  var c : class_t;
      address : address_t;
  begin
    if g != NONE then
      assert !isundefined(allocate) "grant with no free cell";
      assert free_map[allocate] "grant of a cell in use";
      grant.valid := true;
      grant.class := g;
      grant.address := allocate;
    end;

    -- read and release
    if release.valid then
      c := release.class;
      address := release.address;
      assert memory[address] = release.cell "read data differs from the cell picked";
      assert release.cell.sequence = 0 "cell read out of order";
      if occupancy[c] > 1 then
        head[c] := next[address];
        head_flags[c] := next_flags[address];
      else
        undefine head[c];
        undefine head_flags[c];
        undefine tail[c];
      end;
      occupancy[c] := occupancy[c] - 1;
      free_cells := free_cells + 1;
      free_map[address] := true;
      undefine next[address];
      undefine next_flags[address];
      undefine memory[address];
      renumber(c);
      cancel(release);
    end;

    if g != NONE then
      grant.cell.class := g;
      grant.cell.sequence := occupancy[g];
      grant.cell.last := l;
    end;

    pick := p;

    -- flags and the free cell registered now are never used before the even
    -- cycle registers them again, so they are left undefined
    for k : class_t do
      listed[k] := occupancy[k] != 0;
      undefine waiting[k];
      undefine admit[k];
      undefine ready[k];
    end;
    undefine allocate;

    odd := false;
  end;
end;

-- even cycle, write and read request
rule "even cycle"
  !odd
==>
var c : class_t;
    address : address_t;
    last_picked : boolean;
    remaining : boolean;
begin
  last_picked := false;
  if pick != NONE then
    assert listed[pick] "pick of an empty class";
    last_picked := head_flags[pick].last;
    release.valid := true;
    release.class := pick;
    release.address := head[pick];
    release.cell := head_flags[pick];
    assert release.cell.class = pick "cell on the wrong class list";
  end;

  if !PENDING_GRANT then
    register_admit();
  end;

  -- grant charged
  if grant.valid then
    c := grant.class;
    address := grant.address;
    assert isundefined(memory[address].class) "cell written to a slot in use";
    memory[address] := grant.cell;
    free_map[address] := false;
    free_cells := free_cells - 1;
    if listed[c] then
      next[tail[c]] := address;
      next_flags[tail[c]] := grant.cell;
    else
      head[c] := address;
      head_flags[c] := grant.cell;
    end;
    tail[c] := address;
    occupancy[c] := occupancy[c] + 1;
  end;

  -- last cells queued, the picked cell left out; a count of seven stays until
  -- the class empties, which four cells never reach
  for k : class_t do
    remaining := occupancy[k] != 0 & !(pick = k & occupancy[k] = 1);
    if !remaining then
      last_cells[k] := 0;
    elsif last_cells[k] != 7 then
      if grant.valid & grant.class = k & grant.cell.last then
        last_cells[k] := last_cells[k] + 1;
      end;
      if pick = k & last_picked & PICK_COUNTED then
        last_cells[k] := last_cells[k] - 1;
      end;
    end;
  end;

  if PENDING_GRANT then
    register_admit();
  end;

  if FREE_BYPASS | !grant.valid then
    encode_free(false, 0);
  else
    encode_free(true, grant.address);
  end;

  for k : class_t do
    listed[k] := occupancy[k] != 0;
    waiting[k] := occupancy[k] != 0 & (WAITING_LEAVES_PICK -> !(pick = k & occupancy[k] = 1));
    ready[k] := occupancy[k] != 0 & !(pick = k & occupancy[k] = 1) & (last_cells[k] != 0 | !admit[k]);
  end;

  cancel(grant);
  pick := NONE;
  odd := true;
end;

-- properties

function appearances(a : address_t) : 0 .. CLASSES + 1;
var n : 0 .. CLASSES + 1;
    walk : address_t;
begin
  n := (free_map[a] ? 1 : 0);
  for c : class_t do
    if occupancy[c] > 0 then
      walk := head[c];
      for k : 1 .. CAPACITY do
        if k <= occupancy[c] then
          if walk = a then
            n := n + 1;
          end;
          if k < occupancy[c] then
            walk := next[walk];
          end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every cell is free or on exactly one list"
  forall a : address_t do appearances(a) = 1 end;

invariant "a pending grant holds a free cell"
  grant.valid -> free_map[grant.address];

invariant "a pending release holds the head of its class"
  release.valid -> (occupancy[release.class] > 0 & head[release.class] = release.address);

function free_map_size() : count_t;
var n : count_t;
begin
  n := 0;
  for a : address_t do
    if free_map[a] then
      n := n + 1;
    end;
  end;
  return n;
end;

function occupied() : 0 .. CLASSES * CAPACITY;
var n : 0 .. CLASSES * CAPACITY;
begin
  n := 0;
  for c : class_t do
    n := n + occupancy[c];
  end;
  return n;
end;

invariant "free count is the size of the free map"
  free_cells = free_map_size();

invariant "free count and occupancies add up to the capacity"
  free_cells + occupied() = CAPACITY;

invariant "listed flags follow the occupancy"
  forall c : class_t do listed[c] = (occupancy[c] != 0) end;

-- class list walk
function in_order(c : class_t) : boolean;
var walk : address_t;
begin
  if occupancy[c] = 0 then
    return true;
  end;
  walk := head[c];
  if head_flags[c] != memory[walk] then
    return false;
  end;
  for k : 1 .. CAPACITY do
    if k <= occupancy[c] then
      if memory[walk].class != c | memory[walk].sequence != k - 1 then
        return false;
      end;
      if k < occupancy[c] then
        if next_flags[walk] != memory[next[walk]] then
          return false;
        end;
        walk := next[walk];
      end;
    end;
  end;
  return walk = tail[c];
end;

invariant "lists hold the admitted unread cells in order"
  forall c : class_t do in_order(c) end;

-- a class reported ready holds a whole packet that is not picked, or is not
-- admitted; the flags registered in an even cycle are used in the odd one
function unpicked_last(c : class_t) : boolean;
var walk : address_t;
begin
  if occupancy[c] = 0 then
    return false;
  end;
  walk := head[c];
  for k : 1 .. CAPACITY do
    if k <= occupancy[c] then
      if memory[walk].last & !(k = 1 & release.valid & release.class = c) then
        return true;
      end;
      if k < occupancy[c] then
        walk := next[walk];
      end;
    end;
  end;
  return false;
end;

invariant "ready flag on a class whose oldest packet is not whole"
  odd -> forall c : class_t do
    ready[c] -> (waiting[c] & (unpicked_last(c) | !admit[c]))
  end;
