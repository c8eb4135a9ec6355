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
  end;

  command_t : record
    valid : boolean;
    address : address_t;
    cell : cell_t;
  end;

  list_t : record
    head : address_t;
    tail : address_t;
    count : count_t;
  end;

var
  odd : boolean;
  threshold : array [class_t] of 0 .. 2;

  next : array [address_t] of address_t;
  free_list : list_t;
  class_list : array [class_t] of list_t;
  occupancy : array [class_t] of count_t;
  free : count_t;
  admit : array [class_t] of boolean;

  write_command : command_t;
  read_command : command_t;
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
  return (occupancy[c] << threshold[c]) < free
    & (occupancy[c] = 0 | free > empty_classes());
end;

-- free list

-- Without the bypass a grant of the last free cell reads the next pointer
-- of the list tail, which is stale, in the cycle in which a read pushes the
-- released cell behind it.
procedure pop(releasing : boolean; released : address_t; var address : address_t);
begin
  assert free_list.count > 0 "free list pops empty";
  address := free_list.head;
  if free_list.count > 1 then
    free_list.head := next[address];
  elsif releasing & FREE_BYPASS then
    free_list.head := released;
  elsif releasing then
    free_list.head := next[address];
  else
    undefine free_list.head;
    undefine free_list.tail;
  end;
  free_list.count := free_list.count - 1;
  undefine next[address];
end;

procedure push(address : address_t);
begin
  if free_list.count = 0 then
    free_list.head := address;
  else
    next[free_list.tail] := address;
  end;
  free_list.tail := address;
  free_list.count := free_list.count + 1;
end;

-- class lists

procedure append(c : class_t; address : address_t);
begin
  if class_list[c].count = 0 then
    class_list[c].head := address;
  else
    next[class_list[c].tail] := address;
  end;
  class_list[c].tail := address;
  class_list[c].count := class_list[c].count + 1;
end;

function unlink(c : class_t) : address_t;
var address : address_t;
begin
  address := class_list[c].head;
  if class_list[c].count > 1 then
    class_list[c].head := next[address];
  else
    undefine class_list[c].head;
    undefine class_list[c].tail;
  end;
  class_list[c].count := class_list[c].count - 1;
  undefine next[address];
  return address;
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
  end;
  if write_command.valid & !CHARGE_AT_WRITE then
    if write_command.cell.class = c then
      write_command.cell.sequence := write_command.cell.sequence - 1;
    end;
  end;
end;

startstate
begin
  odd := true;
  undefine next;
  free_list.head := 0;
  free_list.tail := CAPACITY - 1;
  free_list.count := CAPACITY;
  for a : address_t do
    if a < CAPACITY - 1 then
      next[a] := a + 1;
    end;
  end;
  for c : class_t do
    threshold[c] := 0;
    undefine class_list[c].head;
    undefine class_list[c].tail;
    class_list[c].count := 0;
    occupancy[c] := 0;
    admit[c] := true;
  end;
  free := CAPACITY;
  write_command.valid := false;
  undefine write_command.address;
  undefine write_command.cell;
  read_command.valid := false;
  undefine read_command.address;
  undefine read_command.cell;
  undefine memory;
end;

-- a THRESHOLD write reaches the flags at the next even cycle
ruleset c : class_t; value : 0 .. 2 do
  rule "THRESHOLD write"
    threshold[c] != value
  ==>
  begin
    threshold[c] := value;
  end;
end;

-- Odd cycle: the input arbiter may grant one class whose admit flag is set,
-- the scheduler may pick the head of one class, and the macro reads the cell
-- picked two cycles before.
ruleset grant : choice_t; pick : choice_t do
  rule "odd cycle"
    odd
    & (grant = NONE | admit[grant])
    & (pick = NONE | class_list[pick].count > 0)
  ==>
  var releasing : boolean;
      released : address_t;
      cell : cell_t;
      address : address_t;
  begin
    releasing := read_command.valid;

    -- read and release
    if releasing then
      released := read_command.address;
      cell := memory[released];
      assert cell = read_command.cell "read data differs from the cell picked";
      assert cell.sequence = 0 "cell read out of order";
      undefine memory[released];
      renumber(cell.class);
      occupancy[cell.class] := occupancy[cell.class] - 1;
      free := free + 1;
      read_command.valid := false;
      undefine read_command.address;
      undefine read_command.cell;
    else
      released := 0;
    end;

    -- grant
    if grant != NONE then
      assert !write_command.valid "grant while a write is pending";
      write_command.valid := true;
      write_command.cell.class := grant;
      if CHARGE_AT_WRITE then
        undefine write_command.address;
        undefine write_command.cell.sequence;
      else
        write_command.cell.sequence := occupancy[grant];
        pop(releasing, released, address);
        write_command.address := address;
        occupancy[grant] := occupancy[grant] + 1;
        free := free - 1;
      end;
    end;

    -- pick
    if pick != NONE then
      address := unlink(pick);
      read_command.valid := true;
      read_command.address := address;
      read_command.cell := memory[address];
      assert read_command.cell.class = pick "cell on the wrong class list";
    end;

    if releasing then
      push(released);
    end;

    odd := false;
  end;
end;

-- Even cycle: the macro writes the granted cell, which joins its class list
-- at the end of the cycle, and the admit flags are registered.
rule "even cycle"
  !odd
==>
var c : class_t;
    address : address_t;
begin
  for k : class_t do
    admit[k] := admits(k);
  end;

  if write_command.valid then
    c := write_command.cell.class;
    if CHARGE_AT_WRITE then
      write_command.cell.sequence := occupancy[c];
      pop(false, 0, address);
      write_command.address := address;
      occupancy[c] := occupancy[c] + 1;
      free := free - 1;
    end;
    address := write_command.address;
    assert isundefined(memory[address].class) "cell written to a slot in use";
    memory[address] := write_command.cell;
    append(c, address);
    write_command.valid := false;
    undefine write_command.address;
    undefine write_command.cell;
  end;

  odd := true;
end;

-- properties

function owners(a : address_t) : 0 .. CLASSES + 3;
var n : 0 .. CLASSES + 3;
    walk : address_t;
begin
  n := 0;
  if free_list.count > 0 then
    walk := free_list.head;
    for k : 1 .. CAPACITY do
      if k <= free_list.count then
        if walk = a then
          n := n + 1;
        end;
        if k < free_list.count then
          walk := next[walk];
        end;
      end;
    end;
  end;
  for c : class_t do
    if class_list[c].count > 0 then
      walk := class_list[c].head;
      for k : 1 .. CAPACITY do
        if k <= class_list[c].count then
          if walk = a then
            n := n + 1;
          end;
          if k < class_list[c].count then
            walk := next[walk];
          end;
        end;
      end;
    end;
  end;
  if write_command.valid & !CHARGE_AT_WRITE then
    if write_command.address = a then
      n := n + 1;
    end;
  end;
  if read_command.valid then
    if read_command.address = a then
      n := n + 1;
    end;
  end;
  return n;
end;

-- cells of class c on its list carry sequences in order after the one being read
function in_order(c : class_t) : boolean;
var walk : address_t;
    expected : count_t;
begin
  expected := 0;
  if read_command.valid then
    if read_command.cell.class = c then
      expected := 1;
    end;
  end;
  if class_list[c].count > 0 then
    walk := class_list[c].head;
    for k : 1 .. CAPACITY do
      if k <= class_list[c].count then
        if memory[walk].class != c | memory[walk].sequence != expected then
          return false;
        end;
        expected := expected + 1;
        if k < class_list[c].count then
          walk := next[walk];
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every cell is free or owned exactly once"
  forall a : address_t do owners(a) = 1 end;

function occupied() : 0 .. CLASSES * CAPACITY;
var n : 0 .. CLASSES * CAPACITY;
begin
  n := 0;
  for c : class_t do
    n := n + occupancy[c];
  end;
  return n;
end;

invariant "free and occupancies add up to the capacity"
  free + occupied() = CAPACITY;

invariant "free count is the free list length"
  free = free_list.count;

invariant "occupancy counts listed, pending and picked cells"
  forall c : class_t do
    occupancy[c] = class_list[c].count
      + (write_command.valid & write_command.cell.class = c & !CHARGE_AT_WRITE ? 1 : 0)
      + (read_command.valid & read_command.cell.class = c ? 1 : 0)
  end;

invariant "lists hold the admitted unread cells in order"
  forall c : class_t do in_order(c) end;
