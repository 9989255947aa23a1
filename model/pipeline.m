const
  sb_depth: 2;
  beats: 2;
  slots: 4;
  refill_limit: 3;

  -- fixes, set false to check the plan without them
  bypass_l3: true;
  reserved_way_misses: true;
  age_at_l3: true;
  hold_parked_lines: true;
  repeat_tag_parity: true;
  charge_waiting_loads: true;

  -- false lets any waiting load allocate, with one fill buffer a line and one parked replay in flight,
  -- and the fill merges the stores in the and of the age masks of its loads
  oldest_allocates: true;

  -- one stuck parity bit at most
  rare_events: 1;

type
  LineId: scalarset(2);
  WayId: scalarset(2);
  BufferId: scalarset(2);
  LoadId: 0..1;
  StoreId: 0..1;
  Value: 0..2;
  OpCount: 0..2;
  BeatCount: 0..beats;
  SlotCount: 0..slots;
  SlotIndex: 0..slots - 1;
  QueueIndex: 0..1;
  QueueCount: 0..2;

  LoadPhase: enum { load_idle, load_pipe, load_wait, load_parked, load_replay, load_planned, load_done };
  StorePhase: enum { store_idle, store_pipe, store_entry, store_done };
  FillPhase: enum { fill_free, fill_read, fill_ready, fill_writeback, fill_replay };
  StageKind: enum { stage_empty, stage_load, stage_store, stage_writeback, stage_drain };
  Fault: enum { fault_none, fault_tag, fault_data };
  Decision: enum { decide_hit, decide_error, decide_wait, decide_park, decide_allocate };

  LoadEntry: record
    phase: LoadPhase;
    line: LineId;
    started: boolean;
    age: array [StoreId] of boolean;
    expect: array [Value] of boolean;
    buffer: BufferId;
    parity_events: 0..2;
    refills: 0..refill_limit - 1;
  end;

  StoreEntry: record
    phase: StorePhase;
    line: LineId;
    has_way: boolean;
    way: WayId;
    hold: boolean;
    sent: boolean;
    older_loads: array [LoadId] of boolean;
  end;

  FillEntry: record
    phase: FillPhase;
    line: LineId;
    way: WayId;
    beats_in: BeatCount;
    read_data: Value;
    owner_age: array [StoreId] of boolean;
    store_mask: boolean;
    store_data: Value;
    planned: SlotCount;
    written: SlotCount;
  end;

  WayEntry: record
    valid: boolean;
    tag: LineId;
    data: Value;
    tag_bad: boolean;
    data_bad: boolean;
    stuck: Fault;
  end;

  ReadEntry: record
    issued: boolean;
    line: LineId;
    data: Value;
    sent: BeatCount;
  end;

  WriteMessage: record
    line: LineId;
    data: Value;
  end;

  -- stage register, lookup fields captured in l1 (macros) and l2 (valid flops)
  Stage: record
    kind: StageKind;
    id: 0..1;
    fill: BufferId;
    slot: SlotIndex;
    match: array [WayId] of boolean;
    tag_bad: array [WayId] of boolean;
    data: Value;
    data_bad: boolean;
    valid: array [WayId] of boolean;
  end;

  Lookup: record
    hit: boolean;
    way: WayId;
    data: Value;
    data_bad: boolean;
    tag_error: boolean;
    error_way: WayId;
  end;

var
  loads: array [LoadId] of LoadEntry;
  stores: array [StoreId] of StoreEntry;
  fills: array [BufferId] of FillEntry;
  ways: array [WayId] of WayEntry;
  reads: array [BufferId] of ReadEntry;
  writes: array [QueueIndex] of WriteMessage;
  write_count: QueueCount;
  memory: array [LineId] of Value;
  golden: array [LineId] of Value;
  l1: Stage;
  l2: Stage;
  l3: Stage;
  plan: Stage;
  ready: boolean;
  loads_issued: OpCount;
  stores_issued: OpCount;
  events_left: 0..rare_events;

function store_value(s: StoreId): Value;
begin
  return s + 1;
end;

function fill_open(f: BufferId): boolean;
begin
  return fills[f].phase = fill_read | fills[f].phase = fill_ready | fills[f].phase = fill_writeback;
end;

function reserved(w: WayId): boolean;
begin
  return exists f: BufferId do fill_open(f) & fills[f].way = w endexists;
end;

function load_parked_on(l: LoadId; x: LineId): boolean;
begin
  return (loads[l].phase = load_wait | loads[l].phase = load_parked | loads[l].phase = load_replay
          | loads[l].phase = load_planned | (loads[l].phase = load_pipe & loads[l].started))
         & loads[l].line = x;
end;

function line_waiting(x: LineId): boolean;
begin
  return (exists l: LoadId do load_parked_on(l, x) endexists)
         | (exists f: BufferId do fills[f].phase != fill_free & fills[f].line = x endexists);
end;

function free_fill(): boolean;
begin
  return exists f: BufferId do fills[f].phase = fill_free endexists;
end;

function stage_lookup(st: Stage): Lookup;
var r: Lookup;
begin
  r.hit := false;
  r.tag_error := false;
  for w: WayId do
    if st.valid[w] & st.tag_bad[w] then
      r.error_way := w;
      r.tag_error := true;
    elsif st.valid[w] & st.match[w] & !(reserved_way_misses & reserved(w)) then
      r.hit := true;
      r.way := w;
      if st.kind = stage_load then
        r.data := st.data;
        r.data_bad := st.data_bad;
      endif;
    endif;
  endfor;
  return r;
end;

function counted_event(r: Lookup): boolean;
begin
  return r.hit | (repeat_tag_parity & r.tag_error);
end;

function decide(l: LoadId; r: Lookup): Decision;
var x: LineId; events: 0..3;
begin
  x := loads[l].line;
  if r.hit & !r.data_bad then
    return decide_hit;
  endif;
  events := loads[l].parity_events;
  if counted_event(r) then
    events := events + 1;
  endif;
  if events >= 2 then
    return decide_error;
  endif;
  if exists f: BufferId do fill_open(f) & fills[f].line = x endexists then
    return decide_wait;
  endif;
  if hold_parked_lines & oldest_allocates & exists k: LoadId do k < l & load_parked_on(k, x) endexists then
    return decide_park;
  endif;
  if !oldest_allocates & exists f: BufferId do fills[f].phase != fill_free & fills[f].line = x endexists then
    return decide_park;
  endif;
  if !free_fill() then
    return decide_park;
  endif;
  return decide_allocate;
end;

-- the way last written back stands for the most recently used one
function protected(w: WayId): boolean;
begin
  return exists f: BufferId do
    fills[f].phase = fill_replay & fills[f].way = w & ways[w].valid & ways[w].tag = fills[f].line
  endexists;
end;

function victim_allowed(r: Lookup; v: WayId): boolean;
begin
  if r.hit then
    return v = r.way;
  endif;
  if r.tag_error & !reserved(r.error_way) then
    return v = r.error_way;
  endif;
  return !reserved(v)
         & (!protected(v) | !exists u: WayId do u != v & !reserved(u) & !protected(u) endexists);
end;

function l3_allocates(): boolean;
begin
  return l3.kind = stage_load & decide(l3.id, stage_lookup(l3)) = decide_allocate;
end;

function forward(l: LoadId; x: LineId; first: boolean; array_data: Value): Value;
var data: Value;
begin
  data := array_data;
  for s: StoreId do
    if stores[s].phase = store_entry & stores[s].line = x & (first | loads[l].age[s]) then
      data := store_value(s);
    endif;
  endfor;
  return data;
end;

procedure strip_way(w: WayId);
begin
  for s: StoreId do
    if stores[s].phase = store_entry & stores[s].has_way then
      if stores[s].way = w then
        stores[s].has_way := false;
        undefine stores[s].way;
      endif;
    endif;
  endfor;
end;

procedure invalidate_way(w: WayId);
var stuck: Fault;
begin
  ways[w].valid := false;
  strip_way(w);
  if !reserved(w) then
    stuck := ways[w].stuck;
    undefine ways[w];
    ways[w].valid := false;
    ways[w].stuck := stuck;
  endif;
end;

-- a parity clear also counts for the loads still to replay from the fill that wrote the way
procedure parity_clear(w: WayId; self: LoadId; by_load: boolean);
begin
  if charge_waiting_loads then
    for k: LoadId do
      if (loads[k].phase = load_replay | loads[k].phase = load_planned
          | (loads[k].phase = load_pipe & loads[k].started))
         & !(by_load & k = self) & !isundefined(loads[k].buffer) then
        if fills[loads[k].buffer].way = w & ways[w].tag = fills[loads[k].buffer].line
           & loads[k].parity_events < 2 then
          loads[k].parity_events := loads[k].parity_events + 1;
        endif;
      endif;
    endfor;
  endif;
  invalidate_way(w);
end;

procedure respond(l: LoadId; data: Value; failed: boolean);
begin
  if loads[l].phase = load_idle | loads[l].phase = load_done then
    error "response for a load id that is not outstanding";
  endif;
  if !failed then
    assert loads[l].expect[data] "load returns data other than l2 merged with its older stores";
  else
    assert exists w: WayId do ways[w].stuck != fault_none endexists "error response without a hard fault";
  endif;
  undefine loads[l];
  loads[l].phase := load_done;
end;

procedure release_fill(f: BufferId);
begin
  if !exists k: LoadId do
       (loads[k].phase = load_wait | loads[k].phase = load_replay | loads[k].phase = load_planned
        | (loads[k].phase = load_pipe & loads[k].started))
       & !isundefined(loads[k].buffer) & loads[k].buffer = f
     endexists then
    undefine fills[f];
    fills[f].phase := fill_free;
  endif;
end;

procedure fault_bits(w: WayId);
begin
  ways[w].tag_bad := ways[w].stuck = fault_tag;
  ways[w].data_bad := ways[w].stuck = fault_data;
end;

-- l3

procedure store_l3(s: StoreId);
var x: LineId; r: Lookup;
begin
  x := stores[s].line;
  r := stage_lookup(l3);

  for w: WayId do
    if l3.valid[w] & l3.tag_bad[w] & ways[w].valid then
      parity_clear(w, 0, false);
    endif;
  endfor;

  stores[s].phase := store_entry;
  stores[s].sent := false;
  stores[s].has_way := r.hit;
  if r.hit then
    stores[s].way := r.way;
  endif;
  if hold_parked_lines then
    stores[s].hold := line_waiting(x);
  else
    stores[s].hold := exists f: BufferId do fills[f].phase != fill_free & fills[f].line = x endexists;
  endif;
  for f: BufferId do
    if fill_open(f) & fills[f].line = x then
      stores[s].has_way := true;
      stores[s].way := fills[f].way;
      stores[s].hold := true;
    endif;
  endfor;
end;

procedure load_l3(l: LoadId; v: WayId);
var x: LineId; r: Lookup; d: Decision; first: boolean; f: BufferId; old: BufferId; replaying: boolean;
begin
  x := loads[l].line;
  r := stage_lookup(l3);
  d := decide(l, r);
  first := !loads[l].started;
  replaying := !first & !isundefined(loads[l].buffer);
  if replaying then
    old := loads[l].buffer;
  endif;
  if first then
    loads[l].started := true;
    if age_at_l3 then
      for s: StoreId do
        loads[l].age[s] := stores[s].phase = store_entry;
      endfor;
    endif;
  endif;

  for w: WayId do
    if l3.valid[w] & l3.tag_bad[w] & ways[w].valid then
      parity_clear(w, l, true);
    endif;
  endfor;

  if d = decide_hit then
    respond(l, forward(l, x, first, r.data), false);
  else
    if r.hit then
      parity_clear(r.way, l, true);
    endif;
    if counted_event(r) & loads[l].parity_events < 2 then
      loads[l].parity_events := loads[l].parity_events + 1;
    endif;

    switch d
    case decide_error:
      respond(l, 0, true);
    case decide_wait:
      for g: BufferId do
        if fill_open(g) & fills[g].line = x then
          f := g;
        endif;
      endfor;
      loads[l].phase := load_wait;
      loads[l].buffer := f;
      if !oldest_allocates then
        for s: StoreId do
          fills[f].owner_age[s] := fills[f].owner_age[s] & loads[l].age[s];
        endfor;
      endif;
    case decide_park:
      loads[l].phase := load_parked;
      undefine loads[l].buffer;
    case decide_allocate:
      for g: BufferId do
        if fills[g].phase = fill_free then
          f := g;
        endif;
      endfor;
      invalidate_way(v);
      fills[f].phase := fill_read;
      fills[f].line := x;
      fills[f].way := v;
      fills[f].beats_in := 0;
      fills[f].owner_age := loads[l].age;
      fills[f].store_mask := false;
      fills[f].planned := 0;
      fills[f].written := 0;
      for s: StoreId do
        if stores[s].phase = store_entry & stores[s].line = x then
          stores[s].has_way := true;
          stores[s].way := v;
          stores[s].hold := true;
        endif;
      endfor;

      -- ar
      if reads[f].issued then
        error "ar issued with an id that is still in use";
      endif;
      reads[f].issued := true;
      reads[f].line := x;
      reads[f].sent := 0;

      loads[l].phase := load_wait;
      loads[l].buffer := f;
      if hold_parked_lines then
        for k: LoadId do
          if (loads[k].phase = load_parked | (loads[k].phase = load_planned & isundefined(loads[k].buffer)))
             & loads[k].line = x then
            loads[k].phase := load_wait;
            loads[k].buffer := f;
            if !oldest_allocates then
              for s: StoreId do
                fills[f].owner_age[s] := fills[f].owner_age[s] & loads[k].age[s];
              endfor;
            endif;
          endif;
        endfor;
      endif;
    endswitch;
  endif;

  if replaying then
    release_fill(old);
  endif;
end;

-- l1 macro access

procedure l1_access();
var f: BufferId; w: WayId; data: Value; x: LineId; s: StoreId;
begin
  switch l1.kind
  case stage_load, stage_store:
    if l1.kind = stage_load then
      x := loads[l1.id].line;
    else
      x := stores[l1.id].line;
    endif;
    for u: WayId do
      l1.match[u] := ways[u].valid & ways[u].tag = x;
      l1.tag_bad[u] := ways[u].valid & ways[u].tag_bad;
      if l1.kind = stage_load & l1.match[u] then
        l1.data := ways[u].data;
        l1.data_bad := ways[u].data_bad;
      endif;
    endfor;

  case stage_writeback:
    f := l1.fill;
    w := fills[f].way;
    if l1.slot = 0 then
      if fills[f].store_mask then
        data := fills[f].store_data;
      else
        data := fills[f].read_data;
      endif;
      for t: StoreId do
        if fills[f].owner_age[t] & stores[t].line = fills[f].line then
          data := store_value(t);
        endif;
      endfor;
      ways[w].data := data;
      ways[w].data_bad := ways[w].stuck = fault_data;
    endif;
    fills[f].written := fills[f].written + 1;
    if l1.slot = slots - 1 then
      ways[w].tag := fills[f].line;
      ways[w].tag_bad := ways[w].stuck = fault_tag;
      ways[w].valid := true;
      fills[f].phase := fill_replay;
      for k: LoadId do
        if loads[k].phase = load_wait & loads[k].buffer = f then
          loads[k].phase := load_replay;
        endif;
      endfor;
    endif;

  case stage_drain:
    s := l1.id;
    x := stores[s].line;
    for k: LoadId do
      if stores[s].older_loads[k] & loads[k].phase != load_done & loads[k].line = x then
        error "younger store sent before an older load of its line has read";
      endif;
    endfor;
    if stores[s].has_way then
      if !ways[stores[s].way].valid | ways[stores[s].way].tag != x then
        error "drain writes a way that does not hold its line";
      endif;
      ways[stores[s].way].data := store_value(s);
      ways[stores[s].way].data_bad := ways[stores[s].way].stuck = fault_data;
    endif;
    writes[write_count].line := x;
    writes[write_count].data := store_value(s);
    write_count := write_count + 1;
    stores[s].sent := true;
    stores[s].hold := false;
  else
  endswitch;
end;

-- axi

procedure r_beat(f: BufferId);
begin
  if fills[f].phase != fill_read then
    error "r beat for a fill buffer that does not expect it";
  endif;
  if fills[f].line != reads[f].line | fills[f].beats_in >= beats then
    error "r beat for a fill buffer that does not expect it";
  endif;
  if reads[f].sent = 0 then
    reads[f].data := memory[reads[f].line];
    fills[f].read_data := reads[f].data;
  endif;
  reads[f].sent := reads[f].sent + 1;
  fills[f].beats_in := fills[f].beats_in + 1;
  if reads[f].sent = beats then
    undefine reads[f];
    reads[f].issued := false;
    fills[f].phase := fill_ready;
  endif;
end;

procedure b_response();
var s: StoreId; found: boolean; x: LineId; v: Value;
begin
  found := false;
  for t: StoreId do
    if !found & stores[t].phase = store_entry then
      if stores[t].sent then
        s := t;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "b response with no store in flight";
  endif;
  x := stores[s].line;
  v := store_value(s);
  memory[writes[0].line] := writes[0].data;
  writes[0] := writes[1];
  undefine writes[1];
  write_count := write_count - 1;

  for k: LoadId do
    if loads[k].phase != load_idle & loads[k].phase != load_done & !isundefined(loads[k].age[s]) then
      loads[k].age[s] := false;
    endif;
  endfor;
  for f: BufferId do
    if fills[f].phase != fill_free then
      fills[f].owner_age[s] := false;
      if fill_open(f) & fills[f].line = x & fills[f].written = 0 then
        fills[f].store_mask := true;
        fills[f].store_data := v;
      endif;
    endif;
  endfor;
  undefine stores[s];
  stores[s].phase := store_done;
end;

-- arbiter

function oldest_unsent(): 0..2;
var found: 0..2;
begin
  found := 2;
  for s: StoreId do
    if found = 2 & stores[s].phase = store_entry then
      if !stores[s].sent then
        found := s;
      endif;
    endif;
  endfor;
  return found;
end;

function can_drain(s: StoreId): boolean;
begin
  return stores[s].phase = store_entry & !stores[s].sent & write_count < 2
         & !(stores[s].hold & line_waiting(stores[s].line));
end;

function replay_candidate(l: LoadId): boolean;
begin
  return loads[l].phase = load_replay
         | (loads[l].phase = load_parked & free_fill()
            & !(hold_parked_lines & oldest_allocates & exists k: LoadId do k < l & load_parked_on(k, loads[l].line) endexists)
            & !(!oldest_allocates & exists k: LoadId do
                  (loads[k].phase = load_planned | (loads[k].phase = load_pipe & loads[k].started))
                  & isundefined(loads[k].buffer)
                endexists));
end;

function store_credits_used(): 0..2;
var count: 0..2;
begin
  count := 0;
  for s: StoreId do
    if stores[s].phase = store_pipe | stores[s].phase = store_entry then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function finished(): boolean;
begin
  return loads_issued = 2 & stores_issued = 2
         & (forall l: LoadId do loads[l].phase = load_done endforall)
         & (forall s: StoreId do stores[s].phase = store_done endforall)
         & (forall f: BufferId do fills[f].phase = fill_free endforall)
         & write_count = 0 & l1.kind = stage_empty & l2.kind = stage_empty & l3.kind = stage_empty
         & plan.kind = stage_empty;
end;

procedure clear_stage(var st: Stage);
begin
  undefine st;
  st.kind := stage_empty;
end;

-- one clock cycle

ruleset op: 0..2; x: LineId; beat: boolean; beat_fill: BufferId; bresp: boolean; pick: LoadId; v: WayId do
  rule "clock"
    !finished()
    & (op = 0 | (ready & (op = 1 -> loads_issued < 2) & (op = 2 -> stores_issued < 2)))
    & (beat -> reads[beat_fill].issued)
    & (bresp -> write_count > 0)
    & (l3_allocates() -> victim_allowed(stage_lookup(l3), v))
  ==>
  var valid_before: array [WayId] of boolean; valid_mid: array [WayId] of boolean; next: Stage; s: 0..2;
  begin
    -- l1 goes first, so that a drain writes the hit way that its entry had at the start of the cycle
    for w: WayId do
      valid_before[w] := ways[w].valid;
    endfor;
    l1_access();
    for w: WayId do
      valid_mid[w] := ways[w].valid;
    endfor;

    -- l3 decides
    if l3.kind = stage_load then
      load_l3(l3.id, v);
    elsif l3.kind = stage_store then
      store_l3(l3.id);
    endif;

    -- l2 samples the valid flops, with the l3 clears of this cycle when bypassed
    if l2.kind = stage_load | l2.kind = stage_store then
      for w: WayId do
        l2.valid[w] := valid_before[w];
        if bypass_l3 & valid_mid[w] & !ways[w].valid then
          l2.valid[w] := false;
        endif;
      endfor;
    endif;

    -- axi inputs
    if beat then
      r_beat(beat_fill);
    endif;
    if bresp then
      b_response();
    endif;

    -- next slot of l1
    clear_stage(next);
    if op != 0 then
      if plan.kind != stage_empty then
        error "a planned slot meets an accepted request";
      endif;
      if op = 1 then
        next.kind := stage_load;
        next.id := loads_issued;
        loads[loads_issued].phase := load_pipe;
        loads[loads_issued].line := x;
        loads[loads_issued].started := false;
        loads[loads_issued].parity_events := 0;
        loads[loads_issued].refills := 0;
        for value: Value do
          loads[loads_issued].expect[value] := value = golden[x];
        endfor;
        if !age_at_l3 then
          for t: StoreId do
            loads[loads_issued].age[t] := stores[t].phase = store_entry;
          endfor;
        endif;
        loads_issued := loads_issued + 1;
      else
        next.kind := stage_store;
        next.id := stores_issued;
        stores[stores_issued].phase := store_pipe;
        stores[stores_issued].line := x;
        for k: LoadId do
          stores[stores_issued].older_loads[k] := loads[k].phase != load_idle;
        endfor;
        golden[x] := store_value(stores_issued);
        stores_issued := stores_issued + 1;
      endif;
    elsif plan.kind = stage_writeback then
      next := plan;
    elsif plan.kind = stage_load then
      -- a planned replay is dropped when its load was bound to a fill meanwhile
      if loads[plan.id].phase = load_planned then
        next := plan;
        loads[plan.id].phase := load_pipe;
        if !isundefined(loads[plan.id].buffer) then
          if loads[plan.id].refills = refill_limit - 1 then
            error "load waits for a third fill";
          endif;
          loads[plan.id].refills := loads[plan.id].refills + 1;
        endif;
      endif;
    elsif plan.kind = stage_drain then
      if can_drain(plan.id) & oldest_unsent() = plan.id then
        next := plan;
      endif;
    else
      s := oldest_unsent();
      if s != 2 then
        if can_drain(s) then
          next.kind := stage_drain;
          next.id := s;
        endif;
      endif;
    endif;

    l3 := l2;
    l2 := l1;
    l1 := next;

    -- plan the slot after next, and ready for the next cycle
    clear_stage(plan);
    for f: BufferId do
      if plan.kind = stage_empty & fills[f].phase = fill_writeback & fills[f].planned < slots then
        plan.kind := stage_writeback;
        plan.fill := f;
        plan.slot := fills[f].planned;
        fills[f].planned := fills[f].planned + 1;
      endif;
    endfor;
    for f: BufferId do
      if plan.kind = stage_empty & fills[f].phase = fill_ready then
        fills[f].phase := fill_writeback;
        plan.kind := stage_writeback;
        plan.fill := f;
        plan.slot := 0;
        fills[f].planned := 1;
      endif;
    endfor;
    for k: LoadId do
      if plan.kind = stage_empty & replay_candidate(k) & (k = pick | !replay_candidate(pick)) then
        plan.kind := stage_load;
        plan.id := k;
        loads[k].phase := load_planned;
      endif;
    endfor;
    if plan.kind = stage_empty & store_credits_used() = sb_depth then
      s := oldest_unsent();
      if s != 2 then
        if can_drain(s) then
          plan.kind := stage_drain;
          plan.id := s;
        endif;
      endif;
    endif;
    ready := plan.kind = stage_empty & store_credits_used() < sb_depth;
  endrule;
endruleset;

rule "restart"
  finished()
==>
begin
  loads_issued := 0;
  stores_issued := 0;
  for l: LoadId do
    undefine loads[l];
    loads[l].phase := load_idle;
  endfor;
  for s: StoreId do
    undefine stores[s];
    stores[s].phase := store_idle;
  endfor;
  for w: WayId do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].stuck := fault_none;
  endfor;
  for y: LineId do
    golden[y] := 0;
    memory[y] := 0;
  endfor;
  ready := true;
  events_left := rare_events;
endrule;

-- faults and array contents before the first request

ruleset w: WayId; tag_error: boolean do
  rule "stuck parity bit"
    events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    if tag_error then
      ways[w].stuck := fault_tag;
    else
      ways[w].stuck := fault_data;
    endif;
    if ways[w].valid then
      fault_bits(w);
    endif;
  endrule;
endruleset;

ruleset w: WayId; x: LineId do
  rule "preload"
    loads_issued = 0 & stores_issued = 0 & !ways[w].valid
    & !exists u: WayId do ways[u].valid & ways[u].tag = x endexists
  ==>
  begin
    ways[w].valid := true;
    ways[w].tag := x;
    ways[w].data := 0;
    fault_bits(w);
  endrule;
endruleset;

startstate "reset"
begin
  undefine loads;
  undefine stores;
  undefine fills;
  undefine ways;
  undefine reads;
  undefine writes;
  for l: LoadId do
    loads[l].phase := load_idle;
  endfor;
  for s: StoreId do
    stores[s].phase := store_idle;
  endfor;
  for f: BufferId do
    fills[f].phase := fill_free;
    reads[f].issued := false;
  endfor;
  for w: WayId do
    ways[w].valid := false;
    ways[w].stuck := fault_none;
  endfor;
  for x: LineId do
    golden[x] := 0;
    memory[x] := 0;
  endfor;
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  clear_stage(plan);
  ready := true;
  write_count := 0;
  loads_issued := 0;
  stores_issued := 0;
  events_left := rare_events;
endstartstate;

-- properties

invariant "a line is valid in one way at most"
  forall w: WayId do forall u: WayId do
    (w != u & ways[w].valid & ways[u].valid) -> ways[w].tag != ways[u].tag
  endforall endforall;

invariant "one open fill per line and per way"
  forall f: BufferId do forall g: BufferId do
    (f != g & fill_open(f) & fill_open(g)) -> (fills[f].line != fills[g].line & fills[f].way != fills[g].way)
  endforall endforall;

invariant "a store hit way holds its line or its line's fill"
  forall s: StoreId do
    (stores[s].phase = store_entry & stores[s].has_way)
    -> ((ways[stores[s].way].valid & ways[stores[s].way].tag = stores[s].line & !reserved(stores[s].way))
        | exists f: BufferId do fill_open(f) & fills[f].way = stores[s].way & fills[f].line = stores[s].line endexists)
  endforall;

invariant "quiet cache matches l2"
  ((forall s: StoreId do stores[s].phase = store_idle | stores[s].phase = store_done endforall)
   & (forall f: BufferId do fills[f].phase = fill_free endforall)
   & write_count = 0)
  -> ((forall y: LineId do memory[y] = golden[y] endforall)
      & forall w: WayId do ways[w].valid -> ways[w].data = memory[ways[w].tag] endforall);

-- reached at least once

cover "store in l2 whose matching way was just reserved"
  l2.kind = stage_store & exists f: BufferId do fill_open(f) & l2.match[fills[f].way] endexists;

cover "write-back slot planned behind requests in flight"
  plan.kind = stage_writeback & l2.kind = stage_load & l3.kind = stage_store;

cover "replay planned"
  plan.kind = stage_load;

cover "forced drain planned"
  plan.kind = stage_drain;

cover "ready low for store credits alone"
  !ready & plan.kind = stage_empty;

cover "two loads wait to replay from one fill"
  forall l: LoadId do loads[l].phase = load_replay | loads[l].phase = load_planned endforall;

cover "held store"
  exists s: StoreId do stores[s].phase = store_entry & stores[s].hold & !stores[s].sent endexists;

cover "tag parity error in the l3 of a store"
  l3.kind = stage_store & exists w: WayId do l3.valid[w] & l3.tag_bad[w] endexists;

cover "store merged into an open fill"
  exists f: BufferId do fill_open(f) & fills[f].store_mask endexists;
