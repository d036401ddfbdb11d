-- Close and reference-count pipeline

const
  SLOTS: 2;
  CONTEXTS: 2;
  WAVES: 2;
  BANKS: 2;
  PRIMS: 2;
  QUADS: 3;
  CAPACITY: 2;
  WAIT_LIMIT: 2;
  COUNT_MAX: 7;

  -- 0 as specified, 1 flag at acceptance of the last beat, 2 hold dropped
  -- without the planes-written condition, 3 hold dropped at the second mark,
  -- 4 completion close in the cycle of the second mark with a three-event
  -- update, 5 three-event update alone
  MUTANT: 0;

type
  Slot: 0..SLOTS-1;
  Context: 0..CONTEXTS-1;
  Wave: 0..WAVES-1;
  Bank: 0..BANKS-1;
  Port: 0..1;
  Prim: 1..PRIMS;
  Owner: 0..PRIMS;
  Count: 0..COUNT_MAX;

  SlotEntry: record
    count: Count;
    held: boolean;
    mark: array[Port] of boolean;
    complete: boolean;
    completion: boolean;
    written: boolean;
    last_seen: boolean;
    owner: Owner;
  end;

  ContextState: enum { CONTEXT_FREE, CONTEXT_OPEN, CONTEXT_CLOSED };
  ContextEntry: record
    state: ContextState;
    slot: Slot;
    owner: Owner;
    fill: 1..CAPACITY;
  end;

  WaveState: enum { WAVE_FREE, WAVE_MAP, WAVE_BEATS, WAVE_FLIGHT };
  MapEntry: record
    state: WaveState;
    slot: Slot;
    owner: Owner;
  end;

  QuadBeat: record
    full: boolean;
    slot: Slot;
    owner: Owner;
    quad: boolean;
    last: boolean;
  end;

  SetupBeat: record
    full: boolean;
    slot: Slot;
    owner: Owner;
    bank: Bank;
    last: boolean;
    wait: 0..WAIT_LIMIT + 2;
  end;

  ReadStage: record
    full: boolean;
    wave: Wave;
    bank: Bank;
    slot: Slot;
    owner: Owner;
  end;

  PrimState: enum { PRIM_WAITING, PRIM_ACTIVE, PRIM_DONE };
  PrimEntry: record
    state: PrimState;
    slot: Slot;
    banks: array[Bank] of boolean;
    sent: array[Bank] of boolean;
    last_sent: boolean;
    quads: 0..QUADS;
    port_done: array[Port] of boolean;
    beats_pending: 0..BANKS;
  end;

var
  slots: array[Slot] of SlotEntry;
  free_list: array[0..SLOTS-1] of Slot;
  free_count: 0..SLOTS;
  contexts: array[Context] of ContextEntry;
  queue: record full: boolean; slot: Slot; owner: Owner; end;
  map: array[Wave] of MapEntry;
  bubble: boolean;
  port: array[Port] of QuadBeat;
  pin: SetupBeat;
  buffer: array[Bank] of SetupBeat;
  memory: array[Bank] of array[Slot] of Owner;
  read: array[0..1] of ReadStage;
  prims: array[Prim] of PrimEntry;
  next_prim: 1..PRIMS + 1;
  cycle_events: 0..4;
  west: record
    chosen: boolean;
    quad0: 0..3;
    quad1: 0..3;
    setup: 0..BANKS;
    take: 0..3;
  end;

-- Count the references a slot's count stands for
function references(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for c: Context do
    if contexts[c].state = CONTEXT_CLOSED then
      if contexts[c].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if queue.full then
    if queue.slot = s then
      n := n + 1;
    end;
  end;
  for w: Wave do
    if map[w].state != WAVE_FREE then
      if map[w].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Test whether anything at all still names a slot
function referenced(s: Slot): boolean;
var found: boolean;
begin
  found := references(s) > 0;
  for c: Context do
    if contexts[c].state = CONTEXT_OPEN then
      found := found | contexts[c].slot = s;
    end;
  end;
  for p: Port do
    if port[p].full then
      found := found | port[p].slot = s;
    end;
  end;
  if pin.full then
    found := found | pin.slot = s;
  end;
  for b: Bank do
    if buffer[b].full then
      found := found | buffer[b].slot = s;
    end;
  end;
  if read[1].full then
    found := found | read[1].slot = s;
  end;
  return found;
end;

function granted(s: Slot): boolean;
begin
  return slots[s].count > 0;
end;

procedure clear_slot(s: Slot);
begin
  undefine slots[s].held;
  undefine slots[s].mark;
  undefine slots[s].complete;
  undefine slots[s].completion;
  undefine slots[s].written;
  undefine slots[s].last_seen;
  slots[s].owner := 0;
end;

procedure clear_quad(var beat: QuadBeat);
begin
  beat.full := false;
  undefine beat.slot;
  undefine beat.owner;
  undefine beat.quad;
  undefine beat.last;
end;

procedure clear_setup(var beat: SetupBeat);
begin
  beat.full := false;
  undefine beat.slot;
  undefine beat.owner;
  undefine beat.bank;
  undefine beat.last;
  undefine beat.wait;
end;

procedure clear_read(var stage: ReadStage);
begin
  stage.full := false;
  undefine stage.wave;
  undefine stage.bank;
  undefine stage.slot;
  undefine stage.owner;
end;

procedure free_context(c: Context);
begin
  contexts[c].state := CONTEXT_FREE;
  undefine contexts[c].slot;
  undefine contexts[c].owner;
  undefine contexts[c].fill;
end;

procedure close_context(c: Context; var closes: array[Slot] of 0..2);
begin
  contexts[c].state := CONTEXT_CLOSED;
  undefine contexts[c].fill;
  closes[contexts[c].slot] := closes[contexts[c].slot] + 1;
end;

-- Find the primitive a port is sending, 0 if none
function port_prim(p: Port): Owner;
var found: Owner;
begin
  found := 0;
  for i: Prim do
    if found = 0 & prims[i].state = PRIM_ACTIVE then
      if !prims[i].port_done[p] then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- Find the primitive primitive setup is writing, 0 if none
function setup_prim(): Owner;
var found: Owner;
begin
  found := 0;
  for i: Prim do
    if found = 0 & prims[i].state = PRIM_ACTIVE then
      if !prims[i].last_sent then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- Check a rasterizer choice against the primitive's budget
function quad_choice_ok(p: Port; kind: 0..3; other: 0..3): boolean;
var i: Owner;
begin
  if kind = 0 then
    return true;
  end;
  if port[p].full then
    return false;
  end;
  i := port_prim(p);
  if i = 0 then
    return false;
  end;
  if kind = 3 then
    return true;
  end;
  if p = 1 & other != 0 & other != 3 & port_prim(0) = i then
    return prims[i].quads + 2 <= QUADS;
  end;
  return prims[i].quads < QUADS;
end;

-- Handle one beat at the packer's decision cycle
procedure decide(p: Port; var closes: array[Slot] of 0..2; var marks: array[Slot] of array[Port] of boolean);
var s: Slot;
var placed: boolean;
begin
  s := port[p].slot;
  if !granted(s) | slots[s].owner != port[p].owner | slots[s].mark[p] then
    error "quad beat for a slot that does not expect it";
  end;

  -- place the quad in the open context, else open a free one
  placed := !port[p].quad;
  for c: Context do
    if !placed & contexts[c].state = CONTEXT_OPEN then
      if contexts[c].slot = s then
        contexts[c].fill := contexts[c].fill + 1;
        if contexts[c].fill = CAPACITY then
          close_context(c, closes);
        end;
        placed := true;
      end;
    end;
  end;
  for c: Context do
    if !placed & contexts[c].state = CONTEXT_FREE then
      contexts[c].state := CONTEXT_OPEN;
      contexts[c].slot := s;
      contexts[c].owner := port[p].owner;
      contexts[c].fill := 1;
      placed := true;
    end;
  end;

  -- a quad with no context waits on its port
  if placed then
    if port[p].last then
      marks[s][p] := true;
    end;
    clear_quad(port[p]);
  end;
end;

startstate "reset"
begin
  for s: Slot do
    slots[s].count := 0;
    clear_slot(s);
    free_list[s] := s;
    for b: Bank do
      memory[b][s] := 0;
    end;
  end;
  free_count := SLOTS;
  for c: Context do
    free_context(c);
  end;
  queue.full := false;
  undefine queue.slot;
  undefine queue.owner;
  for w: Wave do
    map[w].state := WAVE_FREE;
    undefine map[w].slot;
    undefine map[w].owner;
  end;
  bubble := false;
  for p: Port do
    clear_quad(port[p]);
  end;
  clear_setup(pin);
  for b: Bank do
    clear_setup(buffer[b]);
  end;
  for i: 0..1 do
    clear_read(read[i]);
  end;
  for i: Prim do
    prims[i].state := PRIM_WAITING;
    undefine prims[i].slot;
    undefine prims[i].banks;
    undefine prims[i].sent;
    undefine prims[i].last_sent;
    undefine prims[i].quads;
    undefine prims[i].port_done;
    undefine prims[i].beats_pending;
  end;
  next_prim := 1;
  cycle_events := 0;
  west.chosen := false;
  undefine west.quad0;
  undefine west.quad1;
  undefine west.setup;
  undefine west.take;
end;

-- Choose the inputs of the west edge for this cycle
ruleset quad0: 0..3; quad1: 0..3; setup: 0..BANKS; take: 0..3 do
  rule "west inputs"
    !west.chosen
    & (take = 0 | (free_count > 0 & next_prim <= PRIMS))
    & (setup = 0
       | (!pin.full & setup_prim() != 0
          & prims[setup_prim()].banks[setup - 1] & !prims[setup_prim()].sent[setup - 1]))
    & quad_choice_ok(0, quad0, 0) & quad_choice_ok(1, quad1, quad0)
  ==>
  begin
    west.chosen := true;
    west.quad0 := quad0;
    west.quad1 := quad1;
    west.setup := setup;
    west.take := take;
  end;
end;

-- Clock one cycle with the east edge's inputs
ruleset read_wave: 0..WAVES; read_bank: Bank; retire: 0..WAVES; wave_ready: boolean do
  rule "cycle"
    west.chosen
    & (read_wave = 0
       | (!bubble & map[read_wave - 1].state = WAVE_FLIGHT
          & prims[map[read_wave - 1].owner].banks[read_bank]))
    & (read_wave != 0 | read_bank = 0)
    & (retire = 0
       | (map[retire - 1].state = WAVE_FLIGHT
          & !exists i: 0..1 do read[i].full & read[i].wave = retire - 1 end
          & read_wave != retire))
    & (!wave_ready | exists w: Wave do map[w].state = WAVE_BEATS end)
  ==>
  var closes: array[Slot] of 0..2;
  var marks: array[Slot] of array[Port] of boolean;
  var hold: array[Slot] of boolean;
  var retired: array[Slot] of boolean;
  var completes: array[Slot] of boolean;
  var written_now: array[Slot] of boolean;
  var queue_room: boolean;
  var buffer_held: array[Bank] of boolean;
  var pin_moves: boolean;
  var starved: boolean;
  var map_waiting: boolean;
  var events: 0..4;
  var delta: -3..2;
  var queue_head: boolean;
  var next_count: -2..COUNT_MAX + 2;
  var i: Owner;
  var s: Slot;
  var b: Bank;
  var w: Wave;
  var quad0: 0..3;
  var quad1: 0..3;
  var setup: 0..BANKS;
  var take: 0..3;
  begin
    quad0 := west.quad0;
    quad1 := west.quad1;
    setup := west.setup;
    take := west.take;
    west.chosen := false;
    undefine west.quad0;
    undefine west.quad1;
    undefine west.setup;
    undefine west.take;

    for t: Slot do
      closes[t] := 0;
      hold[t] := false;
      retired[t] := false;
      completes[t] := false;
      written_now[t] := false;
      for p: Port do
        marks[t][p] := false;
      end;
    end;
    cycle_events := 0;

    -- copy contexts closed last cycle into the launch queue
    queue_head := queue.full;
    queue_room := !queue.full;
    for c: Context do
      if contexts[c].state = CONTEXT_CLOSED & queue_room then
        queue.full := true;
        queue.slot := contexts[c].slot;
        queue.owner := contexts[c].owner;
        queue_room := false;
        free_context(c);
      end;
    end;

    -- close the open context of a slot that completed last cycle
    for t: Slot do
      if granted(t) then
        if slots[t].completion then
          for c: Context do
            if contexts[c].state = CONTEXT_OPEN then
              if contexts[c].slot = t then
                close_context(c, closes);
              end;
            end;
          end;
          slots[t].completion := false;
        end;
      end;
    end;

    -- present the rasterizer's beats
    for p: Port do
      if (p = 0 & quad0 != 0) | (p = 1 & quad1 != 0) then
        i := port_prim(p);
        port[p].full := true;
        port[p].slot := prims[i].slot;
        port[p].owner := i;
        port[p].quad := (p = 0 & quad0 != 3) | (p = 1 & quad1 != 3);
        port[p].last := (p = 0 & quad0 != 1) | (p = 1 & quad1 != 1);
        if port[p].quad then
          prims[i].quads := prims[i].quads + 1;
        end;
        if port[p].last then
          prims[i].port_done[p] := true;
        end;
      end;
    end;

    -- decide port 0's beat, then port 1's
    for p: Port do
      if port[p].full then
        decide(p, closes, marks);
      end;
    end;

    -- detect the second end mark
    for t: Slot do
      if granted(t) then
        if !slots[t].complete
           & (slots[t].mark[0] | marks[t][0]) & (slots[t].mark[1] | marks[t][1]) then
          completes[t] := true;
        end;
      end;
    end;

    -- close at once in the plan's first design
    if MUTANT = 4 then
      for t: Slot do
        if completes[t] then
          for c: Context do
            if contexts[c].state = CONTEXT_OPEN then
              if contexts[c].slot = t then
                close_context(c, closes);
              end;
            end;
          end;
        end;
      end;
    end;

    -- drop the arrival hold of a complete slot with its planes written
    for t: Slot do
      if granted(t) then
        if slots[t].held
           & (slots[t].complete
              | (completes[t] & (MUTANT = 3 | MUTANT = 4)))
           & (slots[t].written | MUTANT = 2) then
          hold[t] := true;
        end;
      end;
    end;

    -- take the retire
    if retire != 0 then
      w := retire - 1;
      retired[map[w].slot] := true;
      if map[w].owner != slots[map[w].slot].owner then
        error "retire counted on a slot of another owner";
      end;
      map[w].state := WAVE_FREE;
      undefine map[w].slot;
      undefine map[w].owner;
    end;

    -- read the banks at cycle 2 of the read pipeline
    if read[1].full then
      if memory[read[1].bank][read[1].slot] != read[1].owner then
        error "read returned planes of another owner or unwritten planes";
      end;
    end;

    -- move the pin beat on if its buffer is free and, for a last beat, no buffer holds its slot
    pin_moves := false;
    if pin.full then
      if !buffer[pin.bank].full then
        pin_moves := !pin.last
          | !exists c: Bank do buffer[c].full & buffer[c].slot = pin.slot end;
      end;
    end;

    -- write buffered beats into banks that are not read
    starved := false;
    for c: Bank do
      buffer_held[c] := false;
      if buffer[c].full then
        if read[1].full & read[1].bank = c then
          if buffer[c].wait = WAIT_LIMIT + 2 then
            error "write waited past its forced bubble";
          end;
          buffer[c].wait := buffer[c].wait + 1;
          starved := starved | buffer[c].wait = WAIT_LIMIT;
        else
          s := buffer[c].slot;
          memory[c][s] := buffer[c].owner;
          prims[buffer[c].owner].beats_pending := prims[buffer[c].owner].beats_pending - 1;
          if buffer[c].last then
            if !granted(s) | slots[s].owner != buffer[c].owner then
              error "planes-written event for a slot of another owner";
            end;
            written_now[s] := true;
          end;
          clear_setup(buffer[c]);
        end;
      end;
    end;
    if pin_moves then
      buffer[pin.bank] := pin;
      buffer[pin.bank].wait := 0;
      clear_setup(pin);
    end;

    -- accept a setup beat into the empty pin register
    if setup != 0 then
      i := setup_prim();
      b := setup - 1;
      s := prims[i].slot;
      if !granted(s) | slots[s].owner != i | slots[s].last_seen then
        error "setup beat for a slot that does not expect it";
      end;
      prims[i].sent[b] := true;
      prims[i].last_sent := forall c: Bank do prims[i].sent[c] = prims[i].banks[c] end;
      prims[i].beats_pending := prims[i].beats_pending + 1;
      pin.full := true;
      pin.slot := s;
      pin.owner := i;
      pin.bank := b;
      pin.last := prims[i].last_sent;
      pin.wait := 0;
      if pin.last then
        slots[s].last_seen := true;
        undefine prims[i].sent;
        if MUTANT = 1 then
          written_now[s] := true;
        end;
      end;
    end;

    -- advance the read pipeline
    read[1] := read[0];
    if read[1].full then
      read[1].slot := map[read[1].wave].slot;
      read[1].owner := map[read[1].wave].owner;
    end;
    clear_read(read[0]);
    if read_wave != 0 then
      read[0].full := true;
      read[0].wave := read_wave - 1;
      read[0].bank := read_bank;
    end;

    -- launch: beats, map write in a bubble cycle, then a new wave ID
    for v: Wave do
      if map[v].state = WAVE_BEATS & wave_ready then
        map[v].state := WAVE_FLIGHT;
      end;
    end;
    map_waiting := false;
    for v: Wave do
      if map[v].state = WAVE_MAP then
        if bubble then
          map[v].state := WAVE_BEATS;
        else
          map_waiting := true;
        end;
      end;
    end;
    if queue_head & !map_waiting & !exists v: Wave do map[v].state = WAVE_BEATS end then
      if slots[queue.slot].written then
        if !prims[queue.owner].last_sent | prims[queue.owner].beats_pending != 0 then
          error "wave launched before its planes are written";
        end;
        if !granted(queue.slot) | slots[queue.slot].owner != queue.owner then
          error "launch of a wave whose slot has another owner";
        end;
        w := 0;
        for v: Wave do
          if map[v].state = WAVE_FREE & (retire = 0 | retire - 1 != v) then
            w := v;
          end;
        end;
        if map[w].state = WAVE_FREE & (retire = 0 | retire - 1 != w) then
          map[w].state := WAVE_MAP;
          map[w].slot := queue.slot;
          map[w].owner := queue.owner;
          map_waiting := true;
          queue.full := false;
          undefine queue.slot;
          undefine queue.owner;
        end;
      end;
    end;

    -- hold rdreq_ready low for a map write or a starved write, never twice in a row
    bubble := !bubble & (map_waiting | starved);

    -- grant the slot at the head of the free list
    if take != 0 then
      s := free_list[0];
      if referenced(s) then
        error "slot granted while referenced";
      end;
      for j: 0..SLOTS-1 do
        if j + 1 < free_count then
          free_list[j] := free_list[j + 1];
        end;
      end;
      undefine free_list[free_count - 1];
      free_count := free_count - 1;
      i := next_prim;
      next_prim := next_prim + 1;
      slots[s].count := 1;
      slots[s].held := true;
      for p: Port do
        slots[s].mark[p] := false;
      end;
      slots[s].complete := false;
      slots[s].completion := false;
      slots[s].written := false;
      slots[s].last_seen := false;
      slots[s].owner := i;
      prims[i].state := PRIM_ACTIVE;
      prims[i].slot := s;
      for c: Bank do
        prims[i].banks[c] := take = 3 | take - 1 = c;
        prims[i].sent[c] := false;
      end;
      prims[i].last_sent := false;
      prims[i].quads := 0;
      for p: Port do
        prims[i].port_done[p] := false;
      end;
      prims[i].beats_pending := 0;
    end;

    -- update every count once, with all of this cycle's events
    for t: Slot do
      if granted(t) then
        for p: Port do
          if marks[t][p] then
            slots[t].mark[p] := true;
          end;
        end;
        if completes[t] then
          slots[t].complete := true;
          slots[t].completion := MUTANT != 4;
        end;
        if written_now[t] then
          slots[t].written := true;
        end;
        if hold[t] then
          slots[t].held := false;
        end;
        events := closes[t] + (hold[t] ? 1 : 0) + (retired[t] ? 1 : 0);
        if events > cycle_events then
          cycle_events := events;
        end;
        delta := closes[t] - (hold[t] ? 1 : 0) - (retired[t] ? 1 : 0);
        if (MUTANT = 4 | MUTANT = 5) & events = 4 then
          delta := delta - 1;
        end;
        next_count := slots[t].count + delta;
        if next_count < 0 then
          error "count underflow";
        end;
        if next_count > COUNT_MAX then
          error "count overflow";
        end;
        slots[t].count := next_count;
        if next_count = 0 then
          prims[slots[t].owner].state := PRIM_DONE;
          undefine prims[slots[t].owner].slot;
          undefine prims[slots[t].owner].banks;
          undefine prims[slots[t].owner].last_sent;
          undefine prims[slots[t].owner].quads;
          undefine prims[slots[t].owner].port_done;
          clear_slot(t);
          free_list[free_count] := t;
          free_count := free_count + 1;
        end;
      else
        if closes[t] != 0 | retired[t] then
          error "count update on a free slot";
        end;
      end;
    end;
  end;
end;

-- Check ownership and counts
invariant "free slot is not referenced"
  forall s: Slot do granted(s) | !referenced(s) end;

invariant "count matches references"
  forall s: Slot do
    granted(s) -> slots[s].count = references(s) + (slots[s].held ? 1 : 0)
  end;

cover "slot reused" next_prim > PRIMS & free_count = SLOTS;
cover "close, hold drop and retire on one slot in one cycle" cycle_events = 3;
