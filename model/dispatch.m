const
  ENGINES: 2;
  WINDOWS: 3;
  DEPTH: 2;        -- link stage entries
  MAX_BEATS: 2;    -- syndrome or map beats of one window
  MASK_WRITES: 2;

  -- 0 for the design; a deliberate fault otherwise
  --   1: the choice ignores whether an engine holds a window, 2: the collector takes any engine's map,
  --   3: the syndrome port takes a first beat with no free engine
  FAULT: 0;

type
  engine_t: 0..ENGINES-1;
  window_t: 0..WINDOWS-1;
  index_t: 0..MAX_BEATS-1;
  length_t: 1..MAX_BEATS;
  count_t: 0..DEPTH;

  beat_t: record
    window: window_t;
    index: index_t;
    last: boolean;
    map_length: length_t;   -- carried by the first beat, as R is
  end;

  stage_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of beat_t;
  end;

  engine_state_t: enum { IDLE, LOAD, DECODE, STREAM };

  engine_record_t: record
    state: engine_state_t;
    window: window_t;
    next: index_t;
    map_length: length_t;
    sent: 0..MAX_BEATS;
  end;

var
  -- source
  source_window: 0..WINDOWS;
  source_index: index_t;
  source_length: length_t;
  map_length: array [window_t] of length_t;

  -- dispatcher
  syn_port: stage_t;
  choosing: boolean;
  choice_window: window_t;                     -- ghost
  accept_mask: array [engine_t] of boolean;    -- ghost, the mask when the first beat was taken
  pending: boolean;
  pending_engine: engine_t;
  routing: boolean;
  route_engine: engine_t;
  route_fresh: boolean;
  last_chosen: engine_t;
  mask: array [engine_t] of boolean;
  mask_writes: 0..MASK_WRITES;
  held: array [engine_t] of boolean;

  -- order queue and collector
  order_count: 0..ENGINES;
  order_engine: array [0..ENGINES-1] of engine_t;
  order_window: array [0..ENGINES-1] of window_t;   -- ghost, for the data check
  edge_port: stage_t;

  -- engines
  syn_stage: array [engine_t] of stage_t;
  edge_stage: array [engine_t] of stage_t;
  engine: array [engine_t] of engine_record_t;
  busy: array [engine_t] of boolean;

  -- sink
  sink_window: 0..WINDOWS;
  sink_index: index_t;

-- STAGES

procedure push(var s: stage_t; b: beat_t);
begin
  assert s.count < DEPTH "push into a full stage";
  s.entry[s.count] := b;
  s.count := s.count + 1;
end;

procedure pop(var s: stage_t);
begin
  assert s.count > 0 "pop from an empty stage";
  for i: 0..DEPTH-2 do
    if i + 1 < s.count then
      s.entry[i] := s.entry[i + 1];
    end;
  end;
  s.count := s.count - 1;
  undefine s.entry[s.count];
end;

procedure clear_stage(var s: stage_t);
begin
  s.count := 0;
  undefine s.entry;
end;

-- ENGINE STATE

function queued(e: engine_t): boolean;
begin
  return exists i: 0..ENGINES-1 do i < order_count & order_engine[i] = e end;
end;

function has_window(e: engine_t): boolean;
begin
  return queued(e) | engine[e].state != IDLE | syn_stage[e].count > 0 | edge_stage[e].count > 0;
end;

-- SYNDROME PORT ENABLE

function free_engine_enabled(): boolean;
begin
  return exists e: engine_t do mask[e] & !held[e] & !busy[e] end;
end;

function port_takes_first_beat(): boolean;
begin
  return !choosing & !pending & (FAULT = 3 | free_engine_enabled());
end;

-- DISPATCH CHOICE

function candidate(e: engine_t): boolean;
begin
  return mask[e] & (FAULT = 1 | !held[e]) & !busy[e];
end;

function choose(): 0..ENGINES;
var e: engine_t;
begin
  for step: 1..ENGINES do
    e := (last_chosen + step) % ENGINES;
    if candidate(e) then
      return e;
    end;
  end;
  return ENGINES;
end;

-- START

startstate "reset"
begin
  source_window := 0;
  source_index := 0;
  undefine source_length;
  undefine map_length;

  clear_stage(syn_port);
  choosing := false;
  undefine choice_window;
  undefine accept_mask;
  pending := false;
  undefine pending_engine;
  routing := false;
  undefine route_engine;
  undefine route_fresh;
  last_chosen := ENGINES - 1;
  for e: engine_t do
    mask[e] := true;
    held[e] := false;
  end;
  mask_writes := 0;

  order_count := 0;
  undefine order_engine;
  undefine order_window;
  clear_stage(edge_port);

  for e: engine_t do
    clear_stage(syn_stage[e]);
    clear_stage(edge_stage[e]);
    engine[e].state := IDLE;
    undefine engine[e].window;
    undefine engine[e].next;
    undefine engine[e].map_length;
    undefine engine[e].sent;
    busy[e] := false;
  end;

  sink_window := 0;
  sink_index := 0;
end;

-- SOURCE

ruleset beats: length_t; maps: length_t do
  rule "source sends first beat"
    source_window < WINDOWS & source_index = 0 & syn_port.count < DEPTH & port_takes_first_beat()
  ==>
  var b: beat_t;
  begin
    b.window := source_window;
    b.index := 0;
    b.last := beats = 1;
    b.map_length := maps;
    push(syn_port, b);
    map_length[source_window] := maps;
    choosing := true;
    choice_window := source_window;
    accept_mask := mask;
    if beats = 1 then
      source_window := source_window + 1;
      undefine source_length;
    else
      source_length := beats;
      source_index := 1;
    end;
  end;
end;

rule "source sends next beat"
  source_window < WINDOWS & source_index > 0 & syn_port.count < DEPTH
==>
var b: beat_t;
begin
  b.window := source_window;
  b.index := source_index;
  b.last := source_index + 1 = source_length;
  b.map_length := map_length[source_window];
  push(syn_port, b);
  if b.last then
    source_window := source_window + 1;
    source_index := 0;
    undefine source_length;
  else
    source_index := source_index + 1;
  end;
end;

-- DISPATCH MASK

-- A zero mask is never the last write, because every later window would then wait for ever.
ruleset value: 0..(2^ENGINES - 1) do
  rule "ring writes DISPATCH_MASK"
    mask_writes < MASK_WRITES & (value != 0 | mask_writes + 1 < MASK_WRITES)
  ==>
  begin
    for e: engine_t do
      mask[e] := ((value >> e) & 1) = 1;
    end;
    mask_writes := mask_writes + 1;
  end;
end;

-- DISPATCHER

rule "dispatcher chooses an engine"
  choosing & choose() < ENGINES
==>
var e: engine_t;
begin
  e := choose();
  assert !has_window(e) "a free engine still has a window";
  cover "a window goes to an engine enabled after its first beat was taken" !accept_mask[e];
  assert order_count < ENGINES "order queue overflow";
  for i: 0..ENGINES-1 do
    if i < order_count then
      assert order_window[i] != choice_window "window dispatched twice";
    end;
  end;
  order_engine[order_count] := e;
  order_window[order_count] := choice_window;
  order_count := order_count + 1;
  held[e] := true;
  last_chosen := e;
  pending := true;
  pending_engine := e;
  choosing := false;
  undefine choice_window;
  undefine accept_mask;
end;

rule "dispatcher starts a route"
  pending & !routing
==>
begin
  routing := true;
  route_engine := pending_engine;
  route_fresh := true;
  pending := false;
  undefine pending_engine;
end;

rule "dispatcher forwards a beat"
  routing & syn_port.count > 0 & syn_stage[route_engine].count < DEPTH
==>
var b: beat_t;
begin
  b := syn_port.entry[0];
  if route_fresh & b.index != 0 then
    error "dispatcher starts a route on a beat that is not a first beat";
  end;
  if !route_fresh & b.index = 0 then
    error "dispatcher receives a first beat inside a window";
  end;
  push(syn_stage[route_engine], b);
  pop(syn_port);
  route_fresh := false;
  if b.last then
    routing := false;
    undefine route_engine;
    undefine route_fresh;
  end;
end;

-- holding is cleared a step after the order queue pops
ruleset e: engine_t do
  rule "dispatcher frees an engine"
    held[e] & !queued(e)
  ==>
  begin
    held[e] := false;
  end;
end;

-- ENGINES

ruleset e: engine_t do
  rule "engine takes a syndrome beat"
    syn_stage[e].count > 0
  ==>
  var b: beat_t;
  begin
    b := syn_stage[e].entry[0];
    switch engine[e].state
    case IDLE:
      if b.index != 0 then
        error "idle engine receives a beat that is not a first beat";
      end;
      engine[e].window := b.window;
      engine[e].map_length := b.map_length;
    case LOAD:
      if b.window != engine[e].window | b.index != engine[e].next then
        error "loading engine receives a beat of another window or out of order";
      end;
    else
      error "engine receives a syndrome beat while decoding or streaming";
    end;
    pop(syn_stage[e]);
    if b.last then
      engine[e].state := DECODE;
      undefine engine[e].next;
    else
      engine[e].state := LOAD;
      engine[e].next := b.index + 1;
    end;
  end;

  rule "engine finishes decoding"
    engine[e].state = DECODE
  ==>
  begin
    engine[e].state := STREAM;
    engine[e].sent := 0;
  end;

  rule "engine sends a map beat"
    engine[e].state = STREAM & edge_stage[e].count < DEPTH
  ==>
  var b: beat_t;
  begin
    b.window := engine[e].window;
    b.index := engine[e].sent;
    b.last := engine[e].sent + 1 = engine[e].map_length;
    b.map_length := engine[e].map_length;
    push(edge_stage[e], b);
    if b.last then
      engine[e].state := IDLE;
      undefine engine[e].window;
      undefine engine[e].map_length;
      undefine engine[e].sent;
    else
      engine[e].sent := engine[e].sent + 1;
    end;
  end;

  -- busy is a register and follows the engine one step late
  rule "engine busy register"
    busy[e] != (engine[e].state != IDLE)
  ==>
  begin
    busy[e] := engine[e].state != IDLE;
  end;
end;

-- COLLECTOR

function collected(): 0..ENGINES;
begin
  if order_count = 0 then
    return ENGINES;
  end;
  if edge_stage[order_engine[0]].count > 0 then
    return order_engine[0];
  end;
  if FAULT = 2 then
    for e: engine_t do
      if edge_stage[e].count > 0 then
        return e;
      end;
    end;
  end;
  return ENGINES;
end;

-- The head stays on its engine until the map's last beat leaves the edge pins.
rule "collector passes a beat of the oldest window"
  collected() < ENGINES & edge_port.count < DEPTH
==>
var e: engine_t;
    b: beat_t;
begin
  e := collected();
  b := edge_stage[e].entry[0];
  if b.window != order_window[0] then
    error "map beat from the head engine belongs to another window";
  end;
  push(edge_port, b);
  pop(edge_stage[e]);
end;

-- SINK

rule "sink takes a map beat"
  edge_port.count > 0
==>
var b: beat_t;
begin
  b := edge_port.entry[0];
  if b.window != sink_window | b.index != sink_index then
    error "map beat leaves out of window order";
  end;
  if b.last != (b.index + 1 = map_length[b.window]) then
    error "edge_last on the wrong beat";
  end;
  pop(edge_port);
  if b.last then
    assert order_count > 0 & order_window[0] = b.window "map sent for a window that is not the oldest";
    for i: 0..ENGINES-2 do
      if i + 1 < order_count then
        order_engine[i] := order_engine[i + 1];
        order_window[i] := order_window[i + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order_engine[order_count];
    undefine order_window[order_count];
    sink_window := sink_window + 1;
    sink_index := 0;
  else
    sink_index := sink_index + 1;
  end;
end;

rule "all maps returned"
  sink_window = WINDOWS
==>
begin
end;

-- PROPERTIES

invariant "no first beat is accepted while no enabled engine is free"
  choosing -> exists e: engine_t do accept_mask[e] & !held[e] & !busy[e] end;

invariant "every window in the top is waiting for its engine or queued"
  source_window + (source_index > 0 ? 1 : 0) - sink_window = order_count + (choosing ? 1 : 0);

invariant "no more windows in the top than engines"
  choosing -> order_count < ENGINES;

invariant "an engine holds at most one window and a window one engine"
  forall i: 0..ENGINES-1 do
    forall j: 0..ENGINES-1 do
      (i < order_count & j < order_count & i != j) ->
        (order_engine[i] != order_engine[j] & order_window[i] != order_window[j])
    end
  end;

invariant "an engine with a window is queued and held"
  forall e: engine_t do
    has_window(e) -> (queued(e) & held[e])
  end;

invariant "an engine decodes the window it was given"
  forall e: engine_t do
    engine[e].state != IDLE ->
      exists i: 0..ENGINES-1 do i < order_count & order_engine[i] = e & order_window[i] = engine[e].window end
  end;

invariant "order queue is in window order"
  forall i: 0..ENGINES-2 do
    i + 1 < order_count -> order_window[i] < order_window[i + 1]
  end;

cover "syn_ready low between windows with the mask at 0x1 and engine 0 holding a window"
  source_window < WINDOWS & source_index = 0 & !port_takes_first_beat() & mask[0] & !mask[1] & held[0];

cover "syn_ready low between windows with the mask at 0"
  source_window < WINDOWS & source_index = 0 & forall e: engine_t do !mask[e] end;

cover "a window waits for its engine after a mask write"
  choosing & choose() = ENGINES;

cover "a window is chosen while the beats of the one before are routed"
  pending & routing;

cover "an idle engine is held until its map leaves the edge pins"
  order_count > 0 & engine[order_engine[0]].state = IDLE & edge_stage[order_engine[0]].count = 0
  & exists i: 0..DEPTH-1 do i < edge_port.count & edge_port.entry[i].last end;

cover "a map waits for the map of an older window"
  order_count = ENGINES & edge_stage[order_engine[1]].count > 0 & engine[order_engine[0]].state != STREAM;

liveness "every map returns"
  sink_window = WINDOWS;
