-- Slot and wave messages

const
  SLOTS: 2;
  CONTEXTS: 2;
  WAVES: 2;
  BANKS: 2;
  PRIMS: 2;
  GRANTS: 2;
  QUEUE: 2;
  COUNT_MAX: 7;

  -- 0 as specified, 1 flag at acceptance of the last beat, 2 hold dropped
  -- without the planes-written condition, 3 hold dropped at the second mark
  MUTANT: 0;

type
  Slot: scalarset(SLOTS);
  Context: scalarset(CONTEXTS);
  Wave: scalarset(WAVES);
  Bank: scalarset(BANKS);
  Port: 0..1;
  Prim: 1..PRIMS;
  Owner: 0..PRIMS;
  Mask: array[Bank] of boolean;

  SlotEntry: record
    count: 0..COUNT_MAX;
    free: boolean;
    held: boolean;
    mark: array[Port] of boolean;
    completing: boolean;
    complete: boolean;
    written: boolean;
    last_seen: boolean;
    owner: Owner;
  end;

  ContextState: enum { CONTEXT_FREE, CONTEXT_OPEN, CONTEXT_CLOSED };
  ContextEntry: record
    state: ContextState;
    slot: Slot;
    owner: Owner;
  end;

  QueueEntry: record
    slot: Slot;
    owner: Owner;
  end;

  MapEntry: record
    in_flight: boolean;
    slot: Slot;
    owner: Owner;
    read_done: boolean;
  end;

  SetupBeat: record
    full: boolean;
    slot: Slot;
    bank: Bank;
    last: boolean;
    owner: Owner;
  end;

  QuadBeat: record
    full: boolean;
    slot: Slot;
    quad: boolean;
    last: boolean;
    owner: Owner;
  end;

  PrimState: enum { PRIM_WAITING, PRIM_ACTIVE, PRIM_DONE };
  PrimEntry: record
    state: PrimState;
    slot: Slot;
    banks: Mask;
    sent: Mask;
    last_sent: boolean;
    port_quad: array[Port] of boolean;
    port_done: array[Port] of boolean;
    beats_pending: 0..BANKS + 1;
  end;

var
  slots: array[Slot] of SlotEntry;
  grants: array[Slot] of 0..GRANTS;
  contexts: array[Context] of ContextEntry;
  queue: array[0..QUEUE-1] of QueueEntry;
  queue_length: 0..QUEUE;
  map: array[Wave] of MapEntry;
  memory: array[Bank] of array[Slot] of Owner;

  setup_pin: SetupBeat;
  write_buffer: array[Bank] of SetupBeat;
  quad_port: array[Port] of QuadBeat;

  prims: array[Prim] of PrimEntry;
  next_prim: 1..PRIMS + 1;

-- Count references of a slot
function references(s: Slot): 0..COUNT_MAX;
var n: 0..COUNT_MAX;
begin
  n := 0;
  for c: Context do
    if contexts[c].state = CONTEXT_CLOSED & contexts[c].slot = s then
      n := n + 1;
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queue_length & queue[i].slot = s then
      n := n + 1;
    end;
  end;
  for w: Wave do
    if map[w].in_flight & map[w].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Test whether anything still names a slot
function referenced(s: Slot): boolean;
begin
  return references(s) > 0
    | exists c: Context do contexts[c].state = CONTEXT_OPEN & contexts[c].slot = s end
    | (setup_pin.full & setup_pin.slot = s)
    | exists b: Bank do write_buffer[b].full & write_buffer[b].slot = s end
    | exists p: Port do quad_port[p].full & quad_port[p].slot = s end;
end;

procedure clear_setup(var beat: SetupBeat);
begin
  beat.full := false;
  undefine beat.slot;
  undefine beat.bank;
  undefine beat.last;
  undefine beat.owner;
end;

procedure clear_quad(var beat: QuadBeat);
begin
  beat.full := false;
  undefine beat.slot;
  undefine beat.quad;
  undefine beat.last;
  undefine beat.owner;
end;

procedure free_context(c: Context);
begin
  contexts[c].state := CONTEXT_FREE;
  undefine contexts[c].slot;
  undefine contexts[c].owner;
end;

-- Forget a primitive whose slot is freed
procedure retire_primitive(p: Prim);
begin
  prims[p].state := PRIM_DONE;
  undefine prims[p].slot;
  undefine prims[p].banks;
  undefine prims[p].sent;
  undefine prims[p].last_sent;
  undefine prims[p].port_quad;
  undefine prims[p].port_done;
end;

-- Drop one reference and free the slot at zero
procedure drop_reference(s: Slot);
begin
  if slots[s].count = 0 then
    error "count underflow";
  end;
  slots[s].count := slots[s].count - 1;
  if slots[s].count = 0 then
    retire_primitive(slots[s].owner);
    slots[s].free := true;
    undefine slots[s].held;
    undefine slots[s].mark;
    undefine slots[s].completing;
    undefine slots[s].complete;
    undefine slots[s].written;
    undefine slots[s].last_seen;
    slots[s].owner := 0;
  end;
end;

procedure add_reference(s: Slot; owner: Owner);
begin
  if slots[s].free | slots[s].owner != owner then
    error "close counted on a slot of another owner";
  end;
  if slots[s].count = COUNT_MAX then
    error "count overflow";
  end;
  slots[s].count := slots[s].count + 1;
end;

procedure close_context(c: Context);
begin
  add_reference(contexts[c].slot, contexts[c].owner);
  contexts[c].state := CONTEXT_CLOSED;
end;

function planes_in_memory(p: Prim): boolean;
begin
  return prims[p].last_sent & prims[p].beats_pending = 0;
end;

-- Take a quad beat and set its end mark
procedure take_beat(port: Port);
var s: Slot;
begin
  s := quad_port[port].slot;
  if slots[s].free | slots[s].owner != quad_port[port].owner | slots[s].mark[port] then
    error "quad beat for a slot that does not expect it";
  end;
  if quad_port[port].last then
    slots[s].mark[port] := true;
    if slots[s].mark[0] & slots[s].mark[1] then
      slots[s].completing := true;
      if MUTANT = 3 then
        slots[s].complete := true;
      end;
    end;
  end;
  clear_quad(quad_port[port]);
end;

startstate "reset"
begin
  for s: Slot do
    slots[s].count := 0;
    slots[s].free := true;
    undefine slots[s].held;
    undefine slots[s].mark;
    undefine slots[s].completing;
    undefine slots[s].complete;
    undefine slots[s].written;
    undefine slots[s].last_seen;
    slots[s].owner := 0;
    grants[s] := 0;
  end;
  for c: Context do
    free_context(c);
  end;
  for i: 0..QUEUE-1 do
    undefine queue[i];
  end;
  queue_length := 0;
  for w: Wave do
    map[w].in_flight := false;
    undefine map[w].slot;
    undefine map[w].owner;
    undefine map[w].read_done;
  end;
  for b: Bank do
    for s: Slot do
      memory[b][s] := 0;
    end;
    clear_setup(write_buffer[b]);
  end;
  clear_setup(setup_pin);
  for p: Port do
    clear_quad(quad_port[p]);
  end;
  for p: Prim do
    prims[p].state := PRIM_WAITING;
    undefine prims[p].slot;
    undefine prims[p].banks;
    undefine prims[p].sent;
    undefine prims[p].last_sent;
    undefine prims[p].port_quad;
    undefine prims[p].port_done;
    undefine prims[p].beats_pending;
  end;
  next_prim := 1;
end;

-- Allocator offers a free slot and primitive setup takes it
ruleset s: Slot; first: Bank; every: boolean do
  rule "grant"
    next_prim <= PRIMS & slots[s].free & grants[s] < GRANTS
  ==>
  var p: Prim;
  begin
    if referenced(s) then
      error "slot granted while referenced";
    end;
    p := next_prim;
    slots[s].free := false;
    slots[s].count := 1;
    slots[s].held := true;
    for q: Port do
      slots[s].mark[q] := false;
    end;
    slots[s].completing := false;
    slots[s].complete := false;
    slots[s].written := false;
    slots[s].last_seen := false;
    slots[s].owner := p;
    grants[s] := grants[s] + 1;
    prims[p].state := PRIM_ACTIVE;
    prims[p].slot := s;
    for b: Bank do
      prims[p].banks[b] := every | b = first;
      prims[p].sent[b] := false;
    end;
    prims[p].last_sent := false;
    for q: Port do
      prims[p].port_quad[q] := false;
      prims[p].port_done[q] := false;
    end;
    prims[p].beats_pending := 0;
    next_prim := next_prim + 1;
  end;
end;

-- Primitive setup sends one plane-equation beat
ruleset p: Prim; b: Bank do
  rule "setup beat"
    prims[p].state = PRIM_ACTIVE & !prims[p].last_sent & !setup_pin.full
    & prims[p].banks[b] & !prims[p].sent[b]
  ==>
  var s: Slot;
  begin
    s := prims[p].slot;
    if slots[s].free | slots[s].owner != p | slots[s].last_seen then
      error "setup beat for a slot that does not expect it";
    end;
    prims[p].sent[b] := true;
    prims[p].last_sent := forall c: Bank do prims[p].sent[c] = prims[p].banks[c] end;
    if prims[p].last_sent then
      undefine prims[p].sent;
    end;
    prims[p].beats_pending := prims[p].beats_pending + 1;
    setup_pin.full := true;
    setup_pin.slot := s;
    setup_pin.bank := b;
    setup_pin.last := prims[p].last_sent;
    setup_pin.owner := p;
    if setup_pin.last then
      slots[s].last_seen := true;
      if MUTANT = 1 then
        slots[s].written := true;
      end;
    end;
  end;
end;

-- Move the pin beat into its bank's write buffer
rule "setup to buffer"
  setup_pin.full & !write_buffer[setup_pin.bank].full
  & (!setup_pin.last
     | !exists b: Bank do write_buffer[b].full & write_buffer[b].slot = setup_pin.slot end)
==>
begin
  write_buffer[setup_pin.bank] := setup_pin;
  clear_setup(setup_pin);
end;

-- Write a buffered beat when its bank is not read
ruleset b: Bank do
  rule "bank write"
    write_buffer[b].full
  ==>
  var s: Slot;
  var p: Prim;
  begin
    s := write_buffer[b].slot;
    p := write_buffer[b].owner;
    memory[b][s] := p;
    prims[p].beats_pending := prims[p].beats_pending - 1;
    if write_buffer[b].last then
      if slots[s].free | slots[s].owner != p then
        error "planes-written event for a slot of another owner";
      end;
      slots[s].written := true;
    end;
    clear_setup(write_buffer[b]);
  end;
end;

-- Rasterizer sends a beat on one port
ruleset p: Prim; port: Port; quad: boolean; last: boolean do
  rule "quad beat"
    prims[p].state = PRIM_ACTIVE & !prims[p].port_done[port] & !quad_port[port].full
    & (quad | last) & !(quad & prims[p].port_quad[port])
  ==>
  begin
    if quad then
      prims[p].port_quad[port] := true;
    end;
    if last then
      prims[p].port_done[port] := true;
      undefine prims[p].port_quad[port];
    end;
    quad_port[port].full := true;
    quad_port[port].slot := prims[p].slot;
    quad_port[port].quad := quad;
    quad_port[port].last := last;
    quad_port[port].owner := p;
  end;
end;

-- Packer takes a beat without a quad
ruleset port: Port do
  rule "packer takes empty beat"
    quad_port[port].full & !quad_port[port].quad
  ==>
  begin
    take_beat(port);
  end;
end;

-- Packer places a quad in its slot's open context, else in a free one
ruleset port: Port; c: Context do
  rule "packer places quad"
    quad_port[port].full & quad_port[port].quad
    & ((contexts[c].state = CONTEXT_OPEN & contexts[c].slot = quad_port[port].slot)
       | (contexts[c].state = CONTEXT_FREE
          & !exists d: Context do
               contexts[d].state = CONTEXT_OPEN & contexts[d].slot = quad_port[port].slot
             end))
  ==>
  begin
    if contexts[c].state = CONTEXT_FREE then
      contexts[c].state := CONTEXT_OPEN;
      contexts[c].slot := quad_port[port].slot;
      contexts[c].owner := quad_port[port].owner;
    end;
    take_beat(port);
  end;
end;

-- Packer closes an open context, full or by eviction
ruleset c: Context do
  rule "close full or evicted"
    contexts[c].state = CONTEXT_OPEN
  ==>
  begin
    close_context(c);
  end;
end;

-- Completion closes the slot's open context a cycle after the second mark
ruleset s: Slot do
  rule "completion"
    !slots[s].free & slots[s].completing
  ==>
  begin
    for c: Context do
      if contexts[c].state = CONTEXT_OPEN then
        if contexts[c].slot = s then
          close_context(c);
        end;
      end;
    end;
    slots[s].completing := false;
    slots[s].complete := true;
  end;
end;

-- Drop the arrival hold
ruleset s: Slot do
  rule "drop arrival hold"
    !slots[s].free & slots[s].held & slots[s].complete
    & (slots[s].written | MUTANT = 2)
  ==>
  begin
    slots[s].held := false;
    drop_reference(s);
  end;
end;

-- Copy a closed context into the launch queue
ruleset c: Context do
  rule "copy to launch queue"
    contexts[c].state = CONTEXT_CLOSED & queue_length < QUEUE
  ==>
  begin
    queue[queue_length].slot := contexts[c].slot;
    queue[queue_length].owner := contexts[c].owner;
    queue_length := queue_length + 1;
    free_context(c);
  end;
end;

-- Launch the queue head to the cluster once its planes are written
ruleset w: Wave do
  rule "launch"
    queue_length > 0 & !map[w].in_flight & slots[queue[0].slot].written
  ==>
  begin
    if slots[queue[0].slot].free | slots[queue[0].slot].owner != queue[0].owner then
      error "launch of a wave whose slot has another owner";
    end;
    if !planes_in_memory(queue[0].owner) then
      error "wave launched before its planes are written";
    end;
    map[w].in_flight := true;
    map[w].slot := queue[0].slot;
    map[w].owner := queue[0].owner;
    map[w].read_done := false;
    for i: 0..QUEUE-1 do
      if i < QUEUE-1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE-1];
    queue_length := queue_length - 1;
  end;
end;

-- Cluster reads one attribute of a wave in flight
ruleset w: Wave; b: Bank do
  rule "read"
    map[w].in_flight & !map[w].read_done
  ==>
  var data: Owner;
  begin
    if !prims[map[w].owner].banks[b] then
      return;
    end;
    data := memory[b][map[w].slot];
    if data != map[w].owner then
      error "read returned planes of another owner or unwritten planes";
    end;
    map[w].read_done := true;
  end;
end;

-- Cluster retires a wave after its read has returned
ruleset w: Wave do
  rule "retire"
    map[w].in_flight
  ==>
  var s: Slot;
  begin
    s := map[w].slot;
    if slots[s].free | slots[s].owner != map[w].owner then
      error "retire counted on a slot of another owner";
    end;
    map[w].in_flight := false;
    undefine map[w].slot;
    undefine map[w].owner;
    undefine map[w].read_done;
    drop_reference(s);
  end;
end;

-- Stay at rest once every primitive is done
rule "at rest"
  next_prim > PRIMS & forall s: Slot do slots[s].free end
==>
begin
end;

-- Check ownership and counts
invariant "free slot is not referenced"
  forall s: Slot do slots[s].free -> slots[s].count = 0 & !referenced(s) end;

invariant "count matches references"
  forall s: Slot do
    !slots[s].free -> slots[s].count = references(s) + (slots[s].held ? 1 : 0)
  end;

invariant "wave map names the slot owner"
  forall w: Wave do
    map[w].in_flight -> !slots[map[w].slot].free & slots[map[w].slot].owner = map[w].owner
  end;

cover "slot reused" exists s: Slot do grants[s] = GRANTS end;
cover "hold dropped with a wave in flight"
  exists s: Slot do !slots[s].free & !slots[s].held & slots[s].count > 0 end;
