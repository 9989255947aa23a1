const
  sb_depth: 3;
  pipe_depth: 3;
  beats: 2;
  refill_limit: 3;

  -- fixes, set false to check the plan without them
  age_at_l3: true;
  hold_parked_lines: true;
  repeat_tag_parity: true;
  cancel_on_write_error: true;
  charge_waiting_loads: true;

  -- false lets any waiting load allocate, with one fill buffer a line and one parked replay in flight,
  -- and the fill merges the stores in the and of the age masks of its loads
  oldest_allocates: true;

  -- at most one rare event in a run (stuck or soft parity error, read or write error, invalidate-all)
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
  PipeIndex: 0..pipe_depth - 1;
  PipeCount: 0..pipe_depth;
  QueueIndex: 0..1;
  QueueCount: 0..2;

  LoadPhase: enum { load_idle, load_pipe, load_wait, load_parked, load_replay, load_done };
  StorePhase: enum { store_idle, store_pipe, store_entry, store_done };
  FillPhase: enum { fill_free, fill_read, fill_ready, fill_written, fill_replay, fill_failed };
  ReadPhase: enum { read_idle, read_accepted, read_served };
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
    prior: Value;
  end;

  FillEntry: record
    phase: FillPhase;
    line: LineId;
    way: WayId;
    beats_in: BeatCount;
    read_error: boolean;
    read_data: Value;
    owner_age: array [StoreId] of boolean;
    store_mask: boolean;
    store_data: Value;
    cancel: boolean;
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
    phase: ReadPhase;
    line: LineId;
    data: Value;
    sent: BeatCount;
  end;

  WriteMessage: record
    line: LineId;
    data: Value;
  end;

  PipeEntry: record
    is_store: boolean;
    id: 0..1;
  end;

  Lookup: record
    hit: boolean;
    way: WayId;
    tag_error: boolean;
    error_way: WayId;
  end;

var
  loads: array [LoadId] of LoadEntry;
  stores: array [StoreId] of StoreEntry;
  fills: array [BufferId] of FillEntry;
  ways: array [WayId] of WayEntry;
  pipe: array [PipeIndex] of PipeEntry;
  pipe_count: PipeCount;
  loads_issued: OpCount;
  stores_issued: OpCount;
  golden: array [LineId] of Value;
  memory: array [LineId] of Value;
  reads: array [BufferId] of ReadEntry;
  writes: array [QueueIndex] of WriteMessage;
  write_count: QueueCount;
  responses: array [QueueIndex] of boolean;
  response_count: QueueCount;
  invalidate_pending: boolean;
  read_failed: boolean;
  events_left: 0..rare_events;

function store_value(s: StoreId): Value;
begin
  return s + 1;
end;

function fill_open(f: BufferId): boolean;
begin
  return fills[f].phase = fill_read | fills[f].phase = fill_ready | fills[f].phase = fill_written;
end;

function reserved(w: WayId): boolean;
begin
  return exists f: BufferId do fill_open(f) & fills[f].way = w endexists;
end;

function load_parked_on(l: LoadId; x: LineId): boolean;
begin
  return (loads[l].phase = load_wait | loads[l].phase = load_parked | loads[l].phase = load_replay
          | (loads[l].phase = load_pipe & loads[l].started))
         & loads[l].line = x;
end;

function line_waiting(x: LineId): boolean;
begin
  return (exists l: LoadId do load_parked_on(l, x) endexists)
         | (exists f: BufferId do fills[f].phase != fill_free & fills[f].line = x endexists);
end;

function ready(): boolean;
var count: 0..4;
begin
  count := 0;
  for s: StoreId do
    if stores[s].phase = store_pipe | stores[s].phase = store_entry then
      count := count + 1;
    endif;
  endfor;
  return count < sb_depth & pipe_count < pipe_depth;
end;

function lookup(x: LineId): Lookup;
var r: Lookup;
begin
  r.hit := false;
  r.tag_error := false;
  for w: WayId do
    if ways[w].valid & ways[w].tag_bad then
      r.error_way := w;
      r.tag_error := true;
    elsif ways[w].valid & ways[w].tag = x then
      r.hit := true;
      r.way := w;
    endif;
  endfor;
  return r;
end;

function free_fill(): boolean;
begin
  return exists f: BufferId do fills[f].phase = fill_free endexists;
end;

function counted_event(r: Lookup): boolean;
begin
  return r.hit | (repeat_tag_parity & r.tag_error);
end;

function decide(l: LoadId): Decision;
var r: Lookup; x: LineId; events: 0..3;
begin
  x := loads[l].line;
  r := lookup(x);
  if r.hit & !ways[r.way].data_bad then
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
  if invalidate_pending | !free_fill() then
    return decide_park;
  endif;
  return decide_allocate;
end;

-- a line just written back stands for the most recently used way
function protected(w: WayId): boolean;
begin
  return exists f: BufferId do
    fills[f].phase = fill_replay & fills[f].way = w & ways[w].valid & ways[w].tag = fills[f].line
  endexists;
end;

function victim_allowed(l: LoadId; v: WayId): boolean;
var r: Lookup;
begin
  r := lookup(loads[l].line);
  if r.hit then
    return v = r.way;
  endif;
  if r.tag_error & !reserved(r.error_way) then
    return v = r.error_way;
  endif;
  return !reserved(v)
         & (!protected(v) | !exists u: WayId do u != v & !reserved(u) & !protected(u) endexists);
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

procedure push_pipe(is_store: boolean; id: 0..1);
begin
  pipe[pipe_count].is_store := is_store;
  pipe[pipe_count].id := id;
  pipe_count := pipe_count + 1;
end;

procedure pop_pipe();
begin
  for i: PipeIndex do
    if i < pipe_count - 1 then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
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
      if (loads[k].phase = load_replay | (loads[k].phase = load_pipe & loads[k].started))
         & !(by_load & k = self) & !isundefined(loads[k].buffer) then
        if fills[loads[k].buffer].way = w & ways[w].tag = fills[loads[k].buffer].line & loads[k].parity_events < 2 then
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
    assert read_failed | exists w: WayId do ways[w].stuck != fault_none endexists "error response without a hard fault";
  endif;
  undefine loads[l];
  loads[l].phase := load_done;
end;

procedure release_fill(f: BufferId);
begin
  if !exists k: LoadId do
       (loads[k].phase = load_wait | loads[k].phase = load_replay | (loads[k].phase = load_pipe & loads[k].started))
       & !isundefined(loads[k].buffer) & loads[k].buffer = f
     endexists then
    undefine fills[f];
    fills[f].phase := fill_free;
  endif;
end;

procedure hit_way_bits(w: WayId);
begin
  ways[w].tag_bad := ways[w].stuck = fault_tag;
  ways[w].data_bad := ways[w].stuck = fault_data;
end;

-- core requests

ruleset x: LineId do
  rule "accept load"
    loads_issued < 2 & ready()
  ==>
  var l: LoadId;
  begin
    l := loads_issued;
    loads[l].phase := load_pipe;
    loads[l].line := x;
    loads[l].started := false;
    loads[l].parity_events := 0;
    loads[l].refills := 0;
    for v: Value do
      loads[l].expect[v] := v = golden[x];
    endfor;
    if !age_at_l3 then
      for s: StoreId do
        loads[l].age[s] := stores[s].phase = store_entry;
      endfor;
    endif;
    push_pipe(false, l);
    loads_issued := loads_issued + 1;
  endrule;

  rule "accept store"
    stores_issued < 2 & ready()
  ==>
  var s: StoreId;
  begin
    s := stores_issued;
    stores[s].phase := store_pipe;
    stores[s].line := x;
    stores[s].prior := golden[x];
    for k: LoadId do
      stores[s].older_loads[k] := loads[k].phase != load_idle;
    endfor;
    golden[x] := store_value(s);
    push_pipe(true, s);
    stores_issued := stores_issued + 1;
  endrule;
endruleset;

-- l3 decisions

rule "store reaches l3"
  pipe_count > 0 & pipe[0].is_store
==>
var s: StoreId; x: LineId; r: Lookup;
begin
  s := pipe[0].id;
  x := stores[s].line;
  pop_pipe();
  r := lookup(x);

  for w: WayId do
    if ways[w].valid & ways[w].tag_bad then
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
endrule;

procedure load_l3(var v: WayId);
var l: LoadId; x: LineId; r: Lookup; d: Decision; first: boolean; f: BufferId; old: BufferId; replaying: boolean;
begin
  l := pipe[0].id;
  x := loads[l].line;
  d := decide(l);
  r := lookup(x);
  pop_pipe();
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
    if ways[w].valid & ways[w].tag_bad then
      parity_clear(w, l, true);
    endif;
  endfor;

  if d = decide_hit then
    respond(l, forward(l, x, first, ways[r.way].data), false);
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
      fills[f].read_error := false;
      fills[f].owner_age := loads[l].age;
      fills[f].store_mask := false;
      fills[f].cancel := false;
      for s: StoreId do
        if stores[s].phase = store_entry & stores[s].line = x then
          stores[s].has_way := true;
          stores[s].way := v;
          stores[s].hold := true;
        endif;
      endfor;

      -- ar
      if reads[f].phase != read_idle then
        error "ar issued with an id that is still in use";
      endif;
      reads[f].phase := read_accepted;
      reads[f].line := x;

      loads[l].phase := load_wait;
      loads[l].buffer := f;
      if hold_parked_lines then
        for k: LoadId do
          if loads[k].phase = load_parked & loads[k].line = x then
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

rule "load reaches l3"
  pipe_count > 0 & !pipe[0].is_store & decide(pipe[0].id) != decide_allocate
==>
var victim: WayId;
begin
  undefine victim;
  load_l3(victim);
endrule;

ruleset v: WayId do
  rule "load allocates at l3"
    pipe_count > 0 & !pipe[0].is_store & decide(pipe[0].id) = decide_allocate & victim_allowed(pipe[0].id, v)
  ==>
  var victim: WayId;
  begin
    victim := v;
    load_l3(victim);
  endrule;
endruleset;

-- replays

ruleset l: LoadId do
  rule "replay after write-back"
    loads[l].phase = load_replay & pipe_count < pipe_depth
  ==>
  begin
    if loads[l].refills = refill_limit - 1 then
      error "load waits for a third fill";
    endif;
    loads[l].refills := loads[l].refills + 1;
    loads[l].phase := load_pipe;
    push_pipe(false, l);
  endrule;

  rule "replay parked miss"
    loads[l].phase = load_parked & pipe_count < pipe_depth & free_fill() & !invalidate_pending
    & !(hold_parked_lines & oldest_allocates & exists k: LoadId do k < l & load_parked_on(k, loads[l].line) endexists)
    & !(!oldest_allocates & exists k: LoadId do loads[k].phase = load_pipe & loads[k].started & isundefined(loads[k].buffer) endexists)
  ==>
  begin
    loads[l].phase := load_pipe;
    push_pipe(false, l);
  endrule;
endruleset;

-- l2

ruleset f: BufferId do
  rule "l2 serves read"
    reads[f].phase = read_accepted
  ==>
  begin
    reads[f].phase := read_served;
    reads[f].data := memory[reads[f].line];
    reads[f].sent := 0;
  endrule;

  ruleset failed: boolean do
    rule "r beat"
      reads[f].phase = read_served & (!failed | events_left > 0)
    ==>
    var last: boolean;
    begin
      last := reads[f].sent = beats - 1;
      if fills[f].phase != fill_read then
        error "r beat for a fill buffer that does not expect it";
      endif;
      if fills[f].line != reads[f].line | fills[f].beats_in >= beats then
        error "r beat for a fill buffer that does not expect it";
      endif;
      if fills[f].beats_in = 0 then
        fills[f].read_data := reads[f].data;
      endif;
      fills[f].beats_in := fills[f].beats_in + 1;
      if failed then
        fills[f].read_error := true;
        read_failed := true;
        events_left := events_left - 1;
      endif;
      if last != (fills[f].beats_in = beats) then
        error "rlast out of step with the beat count";
      endif;

      if last then
        undefine reads[f];
        reads[f].phase := read_idle;
        if fills[f].read_error then
          fills[f].phase := fill_failed;
          strip_way(fills[f].way);
        else
          fills[f].phase := fill_ready;
        endif;
      else
        reads[f].sent := reads[f].sent + 1;
      endif;
    endrule;
  endruleset;
endruleset;

ruleset failed: boolean do
  rule "l2 takes write"
    write_count > 0 & response_count < 2 & (!failed | events_left > 0)
  ==>
  begin
    if failed then
      events_left := events_left - 1;
    else
      memory[writes[0].line] := writes[0].data;
    endif;
    writes[0] := writes[1];
    undefine writes[1];
    write_count := write_count - 1;
    responses[response_count] := failed;
    response_count := response_count + 1;
  endrule;
endruleset;

-- fill write-back

ruleset f: BufferId do
  rule "write-back data slot"
    fills[f].phase = fill_ready
  ==>
  var w: WayId; data: Value;
  begin
    w := fills[f].way;
    if fills[f].store_mask then
      data := fills[f].store_data;
    else
      data := fills[f].read_data;
    endif;
    for s: StoreId do
      if fills[f].owner_age[s] & stores[s].line = fills[f].line then
        data := store_value(s);
      endif;
    endfor;
    ways[w].data := data;
    ways[w].data_bad := ways[w].stuck = fault_data;
    fills[f].phase := fill_written;
  endrule;

  rule "write-back tag slot"
    fills[f].phase = fill_written
  ==>
  var w: WayId;
  begin
    w := fills[f].way;
    fills[f].phase := fill_replay;
    if cancel_on_write_error & fills[f].cancel then
      invalidate_way(w);
    else
      ways[w].tag := fills[f].line;
      ways[w].tag_bad := ways[w].stuck = fault_tag;
      ways[w].valid := true;
    endif;
    for k: LoadId do
      if loads[k].phase = load_wait & loads[k].buffer = f then
        loads[k].phase := load_replay;
      endif;
    endfor;
  endrule;

  ruleset l: LoadId do
    rule "failed fill answers"
      fills[f].phase = fill_failed & loads[l].phase = load_wait & loads[l].buffer = f
    ==>
    begin
      respond(l, 0, true);
      release_fill(f);
    endrule;
  endruleset;
endruleset;

-- store buffer

ruleset s: StoreId do
  rule "drain"
    stores[s].phase = store_entry & !stores[s].sent & write_count < 2
    & !(stores[s].hold & line_waiting(stores[s].line))
    & forall t: StoreId do t < s -> (stores[t].phase = store_done | stores[t].sent) endforall
  ==>
  var x: LineId;
  begin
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
  endrule;
endruleset;

rule "b response"
  response_count > 0
==>
var s: StoreId; found: boolean; failed: boolean; x: LineId; v: Value;
begin
  failed := responses[0];
  if response_count > 1 then
    responses[0] := responses[1];
  endif;
  response_count := response_count - 1;
  undefine responses[response_count];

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

  for k: LoadId do
    if loads[k].phase != load_idle & loads[k].phase != load_done & !isundefined(loads[k].age[s]) then
      loads[k].age[s] := false;
    endif;
  endfor;
  for f: BufferId do
    if fills[f].phase != fill_free then
      fills[f].owner_age[s] := false;
    endif;
  endfor;

  if !failed then
    for f: BufferId do
      if (fills[f].phase = fill_read | fills[f].phase = fill_ready) & fills[f].line = x then
        fills[f].store_mask := true;
        fills[f].store_data := v;
      endif;
    endfor;
  else
    if stores[s].has_way then
      invalidate_way(stores[s].way);
    endif;
    for f: BufferId do
      if fill_open(f) & fills[f].line = x then
        fills[f].cancel := true;
      endif;
    endfor;

    -- l2 never holds the refused bytes
    if golden[x] = v then
      golden[x] := stores[s].prior;
    endif;
    for t: StoreId do
      if t > s & stores[t].phase != store_idle & stores[t].phase != store_done then
        if stores[t].line = x & stores[t].prior = v then
          stores[t].prior := stores[s].prior;
        endif;
      endif;
    endfor;
    for k: LoadId do
      if loads[k].phase != load_idle & loads[k].phase != load_done then
        if loads[k].line = x & loads[k].expect[v] then
          loads[k].expect[stores[s].prior] := true;
        endif;
      endif;
    endfor;
  endif;

  undefine stores[s];
  stores[s].phase := store_done;
endrule;

-- invalidate-all and faults

rule "invalidate-all request"
  events_left > 0 & !invalidate_pending
==>
begin
  events_left := events_left - 1;
  invalidate_pending := true;
endrule;

rule "invalidate-all done"
  invalidate_pending
  & (forall f: BufferId do fills[f].phase = fill_free endforall)
  & forall l: LoadId do !(loads[l].phase = load_pipe & loads[l].started) endforall
==>
begin
  for w: WayId do
    invalidate_way(w);
  endfor;
  invalidate_pending := false;
endrule;

ruleset w: WayId; tag_error: boolean do
  rule "soft parity error"
    events_left > 0 & ways[w].valid
  ==>
  begin
    events_left := events_left - 1;
    if tag_error then
      ways[w].tag_bad := true;
    else
      ways[w].data_bad := true;
    endif;
  endrule;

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
      hit_way_bits(w);
    endif;
  endrule;
endruleset;

-- array contents before the first request

ruleset w: WayId; x: LineId do
  rule "preload"
    loads_issued = 0 & stores_issued = 0 & !ways[w].valid
    & !exists u: WayId do ways[u].valid & ways[u].tag = x endexists
  ==>
  begin
    ways[w].valid := true;
    ways[w].tag := x;
    ways[w].data := 0;
    hit_way_bits(w);
  endrule;
endruleset;

function finished(): boolean;
begin
  return loads_issued = 2 & stores_issued = 2
         & (forall l: LoadId do loads[l].phase = load_done endforall)
         & (forall s: StoreId do stores[s].phase = store_done endforall)
         & (forall f: BufferId do fills[f].phase = fill_free endforall)
         & write_count = 0 & response_count = 0 & !invalidate_pending;
end;

rule "finished"
  finished()
==>
begin
endrule;

startstate "reset"
begin
  undefine loads;
  undefine stores;
  undefine fills;
  undefine ways;
  undefine pipe;
  undefine reads;
  undefine writes;
  undefine responses;
  for l: LoadId do
    loads[l].phase := load_idle;
  endfor;
  for s: StoreId do
    stores[s].phase := store_idle;
  endfor;
  for f: BufferId do
    fills[f].phase := fill_free;
    reads[f].phase := read_idle;
  endfor;
  for w: WayId do
    ways[w].valid := false;
    ways[w].stuck := fault_none;
  endfor;
  for x: LineId do
    golden[x] := 0;
    memory[x] := 0;
  endfor;
  pipe_count := 0;
  loads_issued := 0;
  stores_issued := 0;
  write_count := 0;
  response_count := 0;
  invalidate_pending := false;
  read_failed := false;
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
   & write_count = 0 & response_count = 0)
  -> ((forall x: LineId do memory[x] = golden[x] endforall)
      & forall w: WayId do ways[w].valid -> ways[w].data = memory[ways[w].tag] endforall);

liveness "every load answers"
  forall l: LoadId do loads[l].phase = load_idle | loads[l].phase = load_done endforall;

liveness "every store retires"
  forall s: StoreId do stores[s].phase = store_idle | stores[s].phase = store_done endforall;

-- reached at least once

cover "beats of two fills interleave"
  forall f: BufferId do reads[f].phase = read_served & reads[f].sent = 1 endforall;

cover "store merged into an open fill"
  exists f: BufferId do fill_open(f) & fills[f].store_mask endexists;

cover "fill cancelled by a write error"
  exists f: BufferId do fill_open(f) & fills[f].cancel endexists;

cover "failed fill"
  exists f: BufferId do fills[f].phase = fill_failed endexists;

cover "store held behind a miss without a fill buffer"
  exists s: StoreId do
    stores[s].phase = store_entry & stores[s].hold
    & exists l: LoadId do loads[l].phase = load_parked & loads[l].line = stores[s].line endexists
  endexists;

cover "write to a line whose fill is open"
  write_count > 0 & exists f: BufferId do fill_open(f) & fills[f].line = writes[0].line endexists;

cover "replay pending after a parity event"
  exists l: LoadId do loads[l].phase = load_replay & loads[l].parity_events = 1 endexists;
