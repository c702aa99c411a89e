-- The table is the command queue: every request that does not fold takes an
-- entry until the frame builder takes its command, and only a fetch-and-add
-- entry is open to folds. Sizes: two table entries, two addresses, 2-bit
-- values that wrap, and three tags. The device executes commands in the order the frame builder takes
-- them. Its answer is written into the reorder buffer in the same step,
-- because only the retirement reads it and retirement may wait any number of
-- cycles. Results are computed at retirement and compared with the results of
-- the same requests executed one by one in request order.

const
  ENTRIES: 2;
  ADDRESSES: 2;
  VALUES: 4;
  TAGS: 3;

  -- Offered operands: fetch-and-add adds 1 to FAA_MAX; compare-and-swap
  -- compares with CAS_COMPARE and writes CAS_SWAP. Folded sums and both
  -- outcomes of the compare stay reachable.
  FAA_MAX: 1;
  CAS_COMPARE: 1;
  CAS_SWAP: 3;

  -- The frame builder takes an atomic's operand after the fold of the same
  -- cycle. Set to false to take it before that fold.
  BUILDER_TAKES_AFTER_FOLD: true;

  -- A request other than a fetch-and-add closes the open entry of its
  -- address. Set to false to let folds pass it.
  OTHER_REQUEST_CLOSES: true;

type
  Opcode: enum { NONE, READ, FAA, CAS };
  Address: scalarset(ADDRESSES);
  Value: 0..VALUES-1;
  Entry: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;

  Request: record
    valid: boolean;
    opcode: Opcode;
    address: Address;
    operand: Value;
    swap: Value;
  end;

  -- Tag-store record; amount is the request's own operand, kept for the
  -- reference, while operand is the sum ahead of a folded request.
  TagRecord: record
    opcode: Opcode;
    address: Address;
    operand: Value;
    amount: Value;
    swap: Value;
    folded: boolean;
    head: boolean;
    entry: Entry;
  end;

  TableEntry: record
    valid: boolean;
    open: boolean;
    address: Address;
    sum: Value;
  end;


var
  -- REQUEST PATH
  input: Request;
  tag_store: array [Tag] of TagRecord;
  alloc_ptr: Tag;
  retire_ptr: Tag;
  allocated: TagCount;
  table: array [Entry] of TableEntry;
  command_queue: array [0..TAGS-1] of Tag;
  command_count: TagCount;

  -- DEVICE
  memory: array [Address] of Value;

  -- RESPONSE PATH
  reorder: array [Tag] of Value;
  kept: array [Entry] of Value;

  -- REFERENCE
  shadow: array [Address] of Value;

-- FUNCTIONS

function TableFull(): boolean;
begin
  return forall e: Entry do table[e].valid end;
end;

function FreeEntry(): Entry;
begin
  for e: Entry do
    if !table[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function OpenMatch(address: Address): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].open & table[e].address = address end;
end;

function MatchedEntry(address: Address): Entry;
begin
  for e: Entry do
    if table[e].valid & table[e].open & table[e].address = address then
      return e;
    end;
  end;
  error "no open entry for the address";
end;

function Add(a: Value; b: Value): Value;
begin
  return (a + b) % VALUES;
end;

-- Sequential semantics in request order, applied as requests retire,
-- because retirement follows request order.
procedure Reference(request: TagRecord; var expected: Value);
begin
  expected := shadow[request.address];
  switch request.opcode
    case FAA:
      shadow[request.address] := Add(shadow[request.address], request.amount);
    case CAS:
      if shadow[request.address] = request.amount then
        shadow[request.address] := request.swap;
      end;
    else
  end;
end;

-- The device executes one command and answers it.
procedure Execute(tag: Tag; operand: Value);
var
  address: Address;
begin
  address := tag_store[tag].address;
  assert isundefined(reorder[tag]) "reorder buffer entry written twice";
  reorder[tag] := memory[address];
  switch tag_store[tag].opcode
    case FAA:
      memory[address] := Add(memory[address], operand);
    case CAS:
      if memory[address] = operand then
        memory[address] := tag_store[tag].swap;
      end;
    else
  end;
end;

procedure PopCommand();
begin
  for i: 0..TAGS-2 do
    if i + 1 < command_count then
      command_queue[i] := command_queue[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command_queue[command_count];
end;

-- INITIAL STATE

startstate "reset"
  undefine input;
  input.valid := false;
  undefine tag_store;
  alloc_ptr := 0;
  retire_ptr := 0;
  allocated := 0;
  for e: Entry do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine command_queue;
  command_count := 0;
  undefine reorder;
  undefine kept;
  for a: Address do
    memory[a] := 0;
    shadow[a] := 0;
  end;
end;

-- ONE CORE CYCLE OF THE REQUEST PATH

-- The arguments are this cycle's offered request and whether the frame
-- builder may take a command (it may not during a replay or a full window).
-- Every decision reads the state at the start of the cycle; the only
-- same-cycle path is the fold into an entry that the builder selects.
ruleset opcode: Opcode; address: Address; operand: Value; swap: Value; build: boolean do
  rule "cycle"
    (opcode != NONE | (operand = 0 & swap = 0))
    & (opcode != READ | (operand = 0 & swap = 0))
    & (opcode != FAA | (operand >= 1 & operand <= FAA_MAX & swap = 0))
    & (opcode != CAS | (operand = CAS_COMPARE & swap = CAS_SWAP))
  ==>
  var
    accept: boolean;
    fold: boolean;
    fold_entry: Entry;
    sum_before: Value;
    new_record: TagRecord;
    selected: boolean;
    selected_tag: Tag;
    selected_entry: Entry;
    command_operand: Value;
  begin
    -- Match stage: stall on a full tag space, and on a full table unless the request folds
    accept := false;
    fold := false;
    if input.valid & allocated < TAGS then
      fold := input.opcode = FAA & OpenMatch(input.address);
      accept := fold | !TableFull();
    end;

    -- Frame builder selects the command at the head of the queue
    selected := build & command_count > 0;
    if selected then
      selected_tag := command_queue[0];
    end;

    if accept then
      undefine new_record;
      new_record.opcode := input.opcode;
      new_record.address := input.address;
      new_record.operand := input.operand;
      new_record.amount := input.operand;
      new_record.swap := input.swap;
      new_record.folded := false;
      new_record.head := false;

      if fold then
        fold_entry := MatchedEntry(input.address);
        sum_before := table[fold_entry].sum;
        new_record.folded := true;
        new_record.entry := fold_entry;
        new_record.operand := sum_before;
        table[fold_entry].sum := Add(sum_before, input.operand);
      else
        if OTHER_REQUEST_CLOSES & input.opcode != FAA then
          for e: Entry do
            if table[e].valid & table[e].address = input.address then
              table[e].open := false;
            end;
          end;
        end;
        new_record.entry := FreeEntry();
        new_record.head := input.opcode = FAA;
        table[new_record.entry].valid := true;
        table[new_record.entry].open := input.opcode = FAA;
        table[new_record.entry].address := input.address;
        table[new_record.entry].sum := input.operand;
        command_queue[command_count] := alloc_ptr;
        command_count := command_count + 1;
      end;

      tag_store[alloc_ptr] := new_record;
      alloc_ptr := (alloc_ptr + 1) % TAGS;
      allocated := allocated + 1;
    end;

    -- Frame builder takes the operand and frees the entry
    if selected then
      command_operand := tag_store[selected_tag].operand;
      if tag_store[selected_tag].opcode = FAA then
        selected_entry := tag_store[selected_tag].entry;
        command_operand := table[selected_entry].sum;
        if !BUILDER_TAKES_AFTER_FOLD & fold & fold_entry = selected_entry then
          command_operand := sum_before;
        end;
      end;
      undefine table[tag_store[selected_tag].entry];
      table[tag_store[selected_tag].entry].valid := false;
      PopCommand();
      Execute(selected_tag, command_operand);
    end;

    -- Input register loads when it is empty or moves on
    if !input.valid | accept then
      undefine input;
      input.valid := false;
      if opcode != NONE then
        input.valid := true;
        input.opcode := opcode;
        input.address := address;
        input.operand := operand;
        input.swap := swap;
      end;
    end;
  end;
end;

-- RESPONSE PATH

-- Retirement in tag order; a folded request needs no response of its own.
rule "retire"
  allocated > 0
  & (tag_store[retire_ptr].folded | !isundefined(reorder[retire_ptr]))
==>
var
  result: Value;
  expected: Value;
  entry: Entry;
begin
  entry := tag_store[retire_ptr].entry;
  if tag_store[retire_ptr].folded then
    result := Add(kept[entry], tag_store[retire_ptr].operand);
  else
    result := reorder[retire_ptr];
    if tag_store[retire_ptr].head then
      kept[entry] := result;
    end;
  end;
  Reference(tag_store[retire_ptr], expected);
  assert result = expected "result differs from request-order execution";

  undefine tag_store[retire_ptr];
  undefine reorder[retire_ptr];
  retire_ptr := (retire_ptr + 1) % TAGS;
  allocated := allocated - 1;

  -- Drop a kept value that no folded request still needs
  for e: Entry do
    if !(exists t: Tag do !isundefined(tag_store[t].folded) & tag_store[t].folded & tag_store[t].entry = e end) then
      undefine kept[e];
    end;
  end;
end;

-- PROPERTIES

invariant "memory equals request-order execution when idle"
  allocated = 0
  -> forall a: Address do memory[a] = shadow[a] end;

invariant "a queued command holds a table entry"
  forall i: 0..TAGS-1 do
    i < command_count
    -> table[tag_store[command_queue[i]].entry].valid
  end;

invariant "queued commands hold different entries"
  forall i: 0..TAGS-1 do
    forall j: 0..TAGS-1 do
      i < j & j < command_count
      -> tag_store[command_queue[i]].entry != tag_store[command_queue[j]].entry
    end
  end;

liveness "every request retires"
  allocated = 0 & !input.valid;
