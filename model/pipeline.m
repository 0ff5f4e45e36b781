const
  VERTICES: 5;
  BANKS: 2;
  FWD_DEPTH: 2;
  FIND_QUEUE: 4;
  STAGING: 2;         -- push staging register, handles
  REQUESTS: 3;        -- union request queue
  WALK_REQUESTS: 2;   -- most requests of one walk step
  MAX_WRITES: 4;      -- most writes issued in one cycle
  MAX_SEQUENCE: 7;

  -- 0 for the design; a deliberate fault otherwise
  --   1: no late compare, 2: compression writes the whole record, 3: no next-list flag
  FAULT: 0;

type
  handle_t: 0..VERTICES-1;
  optional_t: 0..VERTICES;     -- VERTICES stands for none, or the boundary
  size_t: 1..VERTICES;
  growth_t: 0..2;
  bank_t: 0..BANKS-1;
  group_t: enum { P, S, G };
  mask_t: array [group_t] of boolean;
  sequence_t: 0..MAX_SEQUENCE;

  record_t: record
    parent: handle_t;
    size: size_t;
    parity: boolean;
    boundary: boolean;
    growth: growth_t;          -- half edges on the owned edge
    fusion: boolean;
  end;

  entry_t: record
    valid: boolean;
    handle: handle_t;
    mask: mask_t;
    data: record_t;
  end;

  write_t: record
    handle: handle_t;
    mask: mask_t;
    data: record_t;
  end;

  read_t: record
    valid: boolean;
    handle: handle_t;
    data: record_t;            -- SRAM value with the early compare applied, then the final value
  end;

  -- expansion or walk step
  step_t: record
    valid: boolean;
    position: 0..VERTICES-1;   -- list position of a walk step, for the replay
    vertex: handle_t;
    active: boolean;           -- root status (growth only)
    reads: array [0..1] of read_t;   -- 0 the vertex, 1 its owner
  end;

  side_t: record
    resolved: boolean;
    handle: handle_t;          -- the root once resolved, else the record to read
    size: size_t;
    parity: boolean;
    boundary: boolean;
    read: read_t;
  end;

  union_t: record
    valid: boolean;
    x: handle_t;
    y: handle_t;
    to_boundary: boolean;
    sequence: sequence_t;
    from_result: boolean;      -- x's root comes from the result register
    xs: side_t;
    ys: side_t;
  end;

  request_t: record
    x: handle_t;
    y: handle_t;
    to_boundary: boolean;
    sequence: sequence_t;
  end;

  phase_t: enum { GROWTH, MERGE, FINISHED };
  find_mode_t: enum { FIND_IDLE, FIND_WAIT, FIND_WALK };

var
  phase: phase_t;
  round: 0..15;

  -- memory
  sram: array [handle_t] of record_t;
  window: array [0..FWD_DEPTH-1] of entry_t;
  golden: array [handle_t] of record_t;   -- every write applied when issued

  -- lists
  current_list: array [0..VERTICES-1] of handle_t;
  current_length: 0..VERTICES;
  next_list: array [0..VERTICES-1] of handle_t;
  next_length: 0..VERTICES;
  next_flag: array [handle_t] of boolean;
  staging: array [0..STAGING-1] of handle_t;
  staging_count: 0..STAGING;

  -- find
  list_position: 0..VERTICES;
  find_mode: find_mode_t;
  find_vertex: handle_t;
  find_target: handle_t;
  find_missed: handle_t;
  find_walked: boolean;
  find_read: read_t;
  cache_valid: array [handle_t] of boolean;
  cache_active: array [handle_t] of boolean;
  compression_valid: boolean;
  compression_vertex: handle_t;
  compression_root: handle_t;
  compression_record: record_t;   -- only for fault 2

  -- find queue and expansion
  queue_vertex: array [0..FIND_QUEUE-1] of handle_t;
  queue_active: array [0..FIND_QUEUE-1] of boolean;
  queue_count: 0..FIND_QUEUE;
  queue_issued: 0..FIND_QUEUE;
  s1: step_t;
  s2: step_t;

  -- merge walk and union
  walk_position: 0..VERTICES;
  requests: array [0..REQUESTS-1] of request_t;
  request_count: 0..REQUESTS;
  request_issued: 0..REQUESTS;
  next_sequence: sequence_t;
  commit_sequence: sequence_t;
  u1: union_t;
  u2: union_t;
  retry: union_t;
  result_valid: boolean;
  result_handle: handle_t;
  result_size: size_t;
  result_parity: boolean;
  result_boundary: boolean;
  last_x_valid: boolean;
  last_x: handle_t;
  active_clusters: 0..VERTICES;

  -- reference for the round
  expected_growth: array [handle_t] of growth_t;
  expected_fusion: array [handle_t] of boolean;
  expected_class: array [handle_t] of handle_t;
  expected_parity: array [handle_t] of boolean;
  expected_boundary: array [handle_t] of boolean;

-- GRAPH

-- vertex v owns the edge to v + 1, and the last vertex owns a boundary edge
function far_end(v: handle_t): optional_t;
begin
  return v + 1;
end;

function owner(v: handle_t): optional_t;
begin
  if v = 0 then
    return VERTICES;
  end;
  return v - 1;
end;

function bank(h: handle_t): bank_t;
begin
  return h % BANKS;
end;

-- RECORDS

procedure overlay(var r: record_t; m: mask_t; d: record_t);
begin
  if m[P] then
    r.parent := d.parent;
  end;
  if m[S] then
    r.size := d.size;
    r.parity := d.parity;
    r.boundary := d.boundary;
  end;
  if m[G] then
    r.growth := d.growth;
    r.fusion := d.fusion;
  end;
end;

procedure trim(var r: record_t; m: mask_t);
begin
  if !m[P] then
    undefine r.parent;
  end;
  if !m[S] then
    undefine r.size;
    undefine r.parity;
    undefine r.boundary;
  end;
  if !m[G] then
    undefine r.growth;
    undefine r.fusion;
  end;
end;

function initial_record(h: handle_t): record_t;
var r: record_t;
begin
  r.parent := h;
  r.size := 1;
  r.parity := false;
  r.boundary := false;
  r.growth := 0;
  r.fusion := false;
  return r;
end;

function root_of(h: handle_t): handle_t;
var r: handle_t;
begin
  r := h;
  for i: 1..VERTICES do
    r := golden[r].parent;
  end;
  return r;
end;

function cluster_active(h: handle_t): boolean;
var r: handle_t;
begin
  r := root_of(h);
  return golden[r].parity & !golden[r].boundary;
end;

function full_edges(v: handle_t): boolean;
begin
  -- every incident edge of v is full
  if golden[v].growth < 2 then
    return false;
  end;
  if owner(v) < VERTICES then
    if golden[owner(v)].growth < 2 then
      return false;
    end;
  end;
  return true;
end;

function untouched(r: record_t; v: handle_t): boolean;
begin
  return r.parent = v & r.size = 1 & !r.parity;
end;

-- WINDOW

function entry_for(h: handle_t): 0..FWD_DEPTH;
begin
  for i: 0..FWD_DEPTH-1 do
    if window[i].valid then
      if window[i].handle = h then
        return i;
      end;
    end;
  end;
  return FWD_DEPTH;
end;

-- early compare at issue: SRAM value as sampled, then the entries present this cycle
function early_read(h: handle_t): read_t;
var r: read_t;
    i: 0..FWD_DEPTH;
begin
  r.valid := true;
  r.handle := h;
  r.data := sram[h];
  i := entry_for(h);
  if i < FWD_DEPTH then
    overlay(r.data, window[i].mask, window[i].data);
  end;
  return r;
end;

-- REGISTERS

procedure clear_step(var s: step_t);
begin
  s.valid := false;
  undefine s.position;
  undefine s.vertex;
  undefine s.active;
  undefine s.reads;
end;

procedure clear_union(var u: union_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_find();
begin
  find_mode := FIND_IDLE;
  undefine find_vertex;
  undefine find_target;
  undefine find_missed;
  undefine find_walked;
  undefine find_read;
end;

-- reference round and list completeness, from the golden records at the start of a growth phase
procedure start_growth();
var grown: 0..4;
    a: boolean;
    b: boolean;
    old: handle_t;
    on_list: boolean;
begin
  -- every vertex of an active cluster with a growable edge is listed once
  for v: handle_t do
    on_list := false;
    for i: 0..VERTICES-1 do
      if i < current_length then
        if current_list[i] = v then
          assert !on_list "vertex listed twice";
          on_list := true;
        end;
      end;
    end;
    if cluster_active(v) & !full_edges(v) then
      assert on_list "vertex of an active cluster missing from the list";
    end;
  end;

  for v: handle_t do
    a := cluster_active(v);
    if far_end(v) < VERTICES then
      b := cluster_active(far_end(v));
    else
      b := false;
    end;
    grown := golden[v].growth;
    if a then
      grown := grown + 1;
    end;
    if b then
      grown := grown + 1;
    end;
    if grown > 2 then
      grown := 2;
    end;
    expected_growth[v] := grown;
    expected_fusion[v] := golden[v].growth < 2 & expected_growth[v] = 2;
  end;

  -- clusters after the merge
  for v: handle_t do
    expected_class[v] := root_of(v);
  end;
  for v: handle_t do
    if expected_fusion[v] & far_end(v) < VERTICES then
      old := expected_class[far_end(v)];
      for w: handle_t do
        if expected_class[w] = old then
          expected_class[w] := expected_class[v];
        end;
      end;
    end;
  end;
  for v: handle_t do
    expected_parity[v] := false;
    expected_boundary[v] := false;
  end;
  for v: handle_t do
    for w: handle_t do
      if expected_class[w] = expected_class[v] then
        if root_of(w) = w then
          expected_parity[v] := expected_parity[v] != golden[w].parity;
          expected_boundary[v] := expected_boundary[v] | golden[w].boundary;
        end;
        if expected_fusion[w] & far_end(w) = VERTICES then
          expected_boundary[v] := true;
        end;
      end;
    end;
  end;

  phase := GROWTH;
  round := round + 1;
  list_position := 0;
  clear_find();
  for h: handle_t do
    cache_valid[h] := false;
    next_flag[h] := false;
  end;
  undefine cache_active;
  undefine next_list;
  next_length := 0;
end;

procedure check_growth_end();
begin
  for v: handle_t do
    assert golden[v].growth = expected_growth[v] "growth lost or added in a growth phase";
    assert golden[v].fusion = expected_fusion[v] "fusion bit differs from the edges that became full";
  end;
end;

procedure check_merge_end();
var r: handle_t;
    count: 0..VERTICES;
    active: 0..VERTICES;
begin
  active := 0;
  for v: handle_t do
    assert !golden[v].fusion "fusion bit left after the merge walk";
    r := root_of(v);
    for w: handle_t do
      assert (root_of(w) = r) = (expected_class[w] = expected_class[v]) "clusters differ from the decoding rule";
    end;
    if r = v then
      count := 0;
      for w: handle_t do
        if root_of(w) = v then
          count := count + 1;
        end;
      end;
      assert golden[v].size = count "root size differs from the cluster";
      assert golden[v].parity = expected_parity[v] "root parity differs from the decoding rule";
      assert golden[v].boundary = expected_boundary[v] "root boundary flag differs from the decoding rule";
      if golden[v].parity & !golden[v].boundary then
        active := active + 1;
      end;
    end;
  end;
  assert active_clusters = active "active-cluster counter differs from the roots";
end;

-- CYCLE CONTEXT

type
  cycle_t: record
    draining: array [0..FWD_DEPTH-1] of boolean;
    allocated: array [0..FWD_DEPTH-1] of boolean;
    allocated_handle: array [0..FWD_DEPTH-1] of handle_t;
    writes: array [0..MAX_WRITES-1] of write_t;
    write_count: 0..MAX_WRITES;
    port: array [bank_t] of boolean;
  end;

procedure begin_cycle(var c: cycle_t);
var seen: array [bank_t] of boolean;
begin
  -- every bank with entries drains its lowest-numbered one
  for b: bank_t do
    seen[b] := false;
    c.port[b] := false;
  end;
  for i: 0..FWD_DEPTH-1 do
    c.draining[i] := false;
    c.allocated[i] := false;
    if window[i].valid then
      if !seen[bank(window[i].handle)] then
        seen[bank(window[i].handle)] := true;
        c.draining[i] := true;
      end;
    end;
  end;
  undefine c.allocated_handle;
  undefine c.writes;
  c.write_count := 0;
end;

-- handle needs an entry that is free at the start of the cycle
function needs_entry(c: cycle_t; h: handle_t): boolean;
begin
  for i: 0..FWD_DEPTH-1 do
    if window[i].valid then
      if window[i].handle = h & !c.draining[i] then
        return false;
      end;
    end;
    if c.allocated[i] then
      if c.allocated_handle[i] = h then
        return false;
      end;
    end;
  end;
  return true;
end;

function free_entries(c: cycle_t): 0..FWD_DEPTH;
var n: 0..FWD_DEPTH;
begin
  n := 0;
  for i: 0..FWD_DEPTH-1 do
    if !window[i].valid & !c.allocated[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- room for writes to up to two handles (the second ignored when equal to VERTICES)
function room(c: cycle_t; first: optional_t; second: optional_t): boolean;
var n: 0..2;
begin
  n := 0;
  if first < VERTICES then
    if needs_entry(c, first) then
      n := n + 1;
    end;
  end;
  if second < VERTICES & second != first then
    if needs_entry(c, second) then
      n := n + 1;
    end;
  end;
  return n <= free_entries(c);
end;

procedure issue_write(var c: cycle_t; h: handle_t; m: mask_t; d: record_t);
var taken: boolean;
begin
  -- one writer per group and record in a cycle
  for i: 0..MAX_WRITES-1 do
    if i < c.write_count then
      if c.writes[i].handle = h then
        for g: group_t do
          assert !(m[g] & c.writes[i].mask[g]) "two writes to one group of a record in one cycle";
        end;
      end;
    end;
  end;

  for i: 0..FWD_DEPTH-1 do
    if window[i].valid then
      if window[i].handle = h then
        if c.draining[i] then
          cover "write to a record whose entry drains in that cycle" true;
        else
          cover "write merges into a waiting entry" true;
        end;
      end;
    end;
  end;
  for i: 0..MAX_WRITES-1 do
    if i < c.write_count then
      if c.writes[i].handle = h then
        cover "two writers of one record in one cycle" true;
      end;
    end;
  end;

  if needs_entry(c, h) then
    taken := false;
    for i: 0..FWD_DEPTH-1 do
      if !taken & !window[i].valid & !c.allocated[i] then
        c.allocated[i] := true;
        c.allocated_handle[i] := h;
        taken := true;
      end;
    end;
    assert taken "write issued without a free window entry";
  end;

  c.writes[c.write_count].handle := h;
  c.writes[c.write_count].mask := m;
  c.writes[c.write_count].data := d;
  trim(c.writes[c.write_count].data, m);
  c.write_count := c.write_count + 1;
  overlay(golden[h], m, d);
end;

-- late compare in the SRAM cycle: entries present now, then the writes issued now
procedure finish_read(c: cycle_t; var r: read_t);
var i: 0..FWD_DEPTH;
begin
  if FAULT != 1 then
    i := entry_for(r.handle);
    if i < FWD_DEPTH then
      if r.data != golden[r.handle] then
        cover "late compare finds an entry" true;
      end;
      overlay(r.data, window[i].mask, window[i].data);
    end;
    for k: 0..MAX_WRITES-1 do
      if k < c.write_count then
        if c.writes[k].handle = r.handle then
          cover "late compare takes a write straight from the writer" true;
          overlay(r.data, c.writes[k].mask, c.writes[k].data);
        end;
      end;
    end;
  end;
  assert r.data = golden[r.handle] "read misses the youngest write issued up to its SRAM cycle";
end;

function take_port(var c: cycle_t; h: handle_t): boolean;
begin
  if c.port[bank(h)] then
    return false;
  end;
  c.port[bank(h)] := true;
  return true;
end;

procedure end_cycle(c: cycle_t);
var target: 0..FWD_DEPTH;
    h: handle_t;
begin
  -- drain
  for i: 0..FWD_DEPTH-1 do
    if c.draining[i] then
      overlay(sram[window[i].handle], window[i].mask, window[i].data);
      window[i].valid := false;
      undefine window[i].handle;
      undefine window[i].mask;
      undefine window[i].data;
    end;
  end;

  -- insert or merge
  for k: 0..MAX_WRITES-1 do
    if k < c.write_count then
      h := c.writes[k].handle;
      target := FWD_DEPTH;
      for i: 0..FWD_DEPTH-1 do
        if c.allocated[i] then
          if c.allocated_handle[i] = h then
            target := i;
          end;
        elsif window[i].valid & !c.draining[i] then
          if window[i].handle = h then
            target := i;
          end;
        end;
      end;
      assert target < FWD_DEPTH "write has no window entry";
      if window[target].valid then
        overlay(window[target].data, c.writes[k].mask, c.writes[k].data);
        for g: group_t do
          window[target].mask[g] := window[target].mask[g] | c.writes[k].mask[g];
        end;
      else
        window[target].valid := true;
        window[target].handle := h;
        window[target].mask := c.writes[k].mask;
        window[target].data := c.writes[k].data;
      end;
    end;
  end;
end;

function written(changed: boolean; h: optional_t): optional_t;
begin
  if changed then
    return h;
  end;
  return VERTICES;
end;

function group_mask(p: boolean; s: boolean; g: boolean): mask_t;
var m: mask_t;
begin
  m[P] := p;
  m[S] := s;
  m[G] := g;
  return m;
end;

-- GROWTH PHASE

procedure growth_cycle(feed: boolean);
var c: cycle_t;
    v: handle_t;
    m: optional_t;
    rv: record_t;
    rm: record_t;
    changed_v: boolean;
    changed_m: boolean;
    candidate: array [0..2] of optional_t;
    pushes: array [0..1] of handle_t;
    push_count: 0..2;
    fresh: boolean;
    stall: boolean;
    staged_at_start: 0..STAGING;
    d: record_t;
    value: read_t;
    resolved: boolean;
    active: boolean;
    issued: boolean;
    walk_ready: boolean;
begin
  begin_cycle(c);
  staged_at_start := staging_count;
  walk_ready := find_mode = FIND_WALK;
  stall := false;

  -- S2 of the expansion
  if s2.valid then
    v := s2.vertex;
    m := owner(v);
    rv := s2.reads[0].data;
    if m < VERTICES then
      rm := s2.reads[1].data;
    end;
    changed_v := false;
    changed_m := false;
    for i: 0..2 do
      candidate[i] := VERTICES;
    end;
    if s2.active then
      if rv.growth < 2 then
        rv.growth := rv.growth + 1;
        changed_v := true;
        if rv.growth = 2 then
          rv.fusion := true;
          candidate[0] := far_end(v);
        end;
      end;
      if m < VERTICES then
        if rm.growth < 2 then
          rm.growth := rm.growth + 1;
          changed_m := true;
          if rm.growth = 2 then
            rm.fusion := true;
            candidate[1] := m;
          end;
        end;
      end;
    end;
    if (rv.growth < 2 | (m < VERTICES & rm.growth < 2)) & !untouched(rv, v) then
      candidate[2] := v;
    end;

    -- next-list flags drop a second push
    push_count := 0;
    undefine pushes;
    for i: 0..2 do
      if candidate[i] < VERTICES then
        fresh := FAULT = 3 | !next_flag[candidate[i]];
        if !fresh then
          cover "next-list flag drops a second push" true;
        end;
        for j: 0..1 do
          if j < push_count then
            if pushes[j] = candidate[i] then
              fresh := false;
            end;
          end;
        end;
        if fresh then
          assert push_count < 2 "expansion pushes more than two vertices";
          pushes[push_count] := candidate[i];
          push_count := push_count + 1;
        end;
      end;
    end;

    if staged_at_start + push_count > STAGING then
      cover "expansion waits for the staging register" true;
      stall := true;
    elsif !room(c, written(changed_v, v), written(changed_m, m)) then
      cover "expansion waits for the window" true;
      stall := true;
    end;
    if stall & s1.valid then
      cover "expansion replayed behind a stall" true;
    end;

    if !stall then
      if find_mode != FIND_IDLE then
        if find_walked & (find_vertex = v & changed_v | find_vertex = m & changed_m) then
          cover "expansion writes a record whose find walks the chain" true;
        end;
      end;
      if changed_v then
        issue_write(c, v, group_mask(false, false, true), rv);
      end;
      if changed_m then
        issue_write(c, m, group_mask(false, false, true), rm);
      end;
      for j: 0..1 do
        if j < push_count then
          next_flag[pushes[j]] := true;
          staging[staging_count] := pushes[j];
          staging_count := staging_count + 1;
        end;
      end;
      -- the vertex leaves the find queue
      for i: 0..FIND_QUEUE-2 do
        if i + 1 < queue_count then
          queue_vertex[i] := queue_vertex[i + 1];
          queue_active[i] := queue_active[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue_vertex[queue_count];
      undefine queue_active[queue_count];
      queue_issued := queue_issued - 1;
      clear_step(s2);
    end;
  end;

  -- compression, dropped without room
  if compression_valid then
    if room(c, compression_vertex, VERTICES) then
      if FAULT = 2 then
        d := compression_record;
        d.parent := compression_root;
        issue_write(c, compression_vertex, group_mask(true, true, true), d);
      else
        undefine d;
        d.parent := compression_root;
        issue_write(c, compression_vertex, group_mask(true, false, false), d);
      end;
    end;
    compression_valid := false;
    undefine compression_vertex;
    undefine compression_root;
    undefine compression_record;
  end;

  -- S1 to S2, or squash behind a stall
  if s1.valid then
    for i: 0..1 do
      if s1.reads[i].valid then
        finish_read(c, s1.reads[i]);
      end;
    end;
    if stall then
      clear_step(s1);
      queue_issued := 1;
    else
      s2 := s1;
      clear_step(s1);
    end;
  end;

  -- S0 issue from the find queue
  if !stall & queue_issued < queue_count then
    v := queue_vertex[queue_issued];
    s1.valid := true;
    s1.vertex := v;
    undefine s1.position;
    s1.active := queue_active[queue_issued];
    issued := take_port(c, v);
    assert issued "expansion read port not granted";
    s1.reads[0] := early_read(v);
    if owner(v) < VERTICES then
      issued := take_port(c, owner(v));
      assert issued "expansion read port not granted";
      s1.reads[1] := early_read(owner(v));
    else
      s1.reads[1].valid := false;
      undefine s1.reads[1].handle;
      undefine s1.reads[1].data;
    end;
    queue_issued := queue_issued + 1;
  end;

  -- find: the read of the last cycle returns
  if find_mode = FIND_WAIT then
    value := find_read;
    finish_read(c, value);
    resolved := false;
    if !find_walked then
      if FAULT = 2 then
        compression_record := value.data;
      end;
      if value.data.parent = find_vertex then
        resolved := true;
        active := value.data.parity & !value.data.boundary;
      elsif cache_valid[value.data.parent] then
        cover "find hits the root status cache" true;
        resolved := true;
        active := cache_active[value.data.parent];
      else
        find_missed := value.data.parent;
        find_target := value.data.parent;
        find_walked := true;
        find_mode := FIND_WALK;
      end;
    else
      if value.data.parent = find_target then
        resolved := true;
        active := value.data.parity & !value.data.boundary;
        cache_valid[find_target] := true;
        cache_active[find_target] := active;
        cache_valid[find_missed] := true;
        cache_active[find_missed] := active;
        if find_target != find_missed then
          cover "find walks two or more steps" true;
          compression_valid := true;
          compression_vertex := find_vertex;
          compression_root := find_target;
        elsif FAULT = 2 then
          undefine compression_record;
        end;
      else
        find_target := value.data.parent;
        find_mode := FIND_WALK;
      end;
    end;
    if resolved then
      assert queue_count < FIND_QUEUE "find queue overflow";
      queue_vertex[queue_count] := find_vertex;
      queue_active[queue_count] := active;
      queue_count := queue_count + 1;
      clear_find();
    end;
  end;

  -- find issue: a walk step, or the next listed vertex
  if walk_ready then
    if take_port(c, find_target) then
      find_read := early_read(find_target);
      find_mode := FIND_WAIT;
    end;
  elsif find_mode = FIND_IDLE & feed & list_position < current_length & queue_count < FIND_QUEUE then
    if take_port(c, current_list[list_position]) then
      find_vertex := current_list[list_position];
      find_target := find_vertex;
      find_walked := false;
      find_read := early_read(find_vertex);
      find_mode := FIND_WAIT;
      list_position := list_position + 1;
    end;
  end;

  -- the staging register writes one handle a cycle into the next list
  if staged_at_start > 0 then
    for i: 0..VERTICES-1 do
      if i < next_length then
        assert next_list[i] != staging[0] "vertex listed twice";
      end;
    end;
    next_list[next_length] := staging[0];
    next_length := next_length + 1;
    for i: 0..STAGING-2 do
      if i + 1 < staging_count then
        staging[i] := staging[i + 1];
      end;
    end;
    staging_count := staging_count - 1;
    undefine staging[staging_count];
  end;

  end_cycle(c);

  -- end of the growth phase
  if list_position = current_length & find_mode = FIND_IDLE & !compression_valid & queue_count = 0
     & !s1.valid & !s2.valid & staging_count = 0 then
    check_growth_end();
    phase := MERGE;
    walk_position := 0;
    next_sequence := 0;
    commit_sequence := 0;
    result_valid := false;
    undefine result_handle;
    undefine result_size;
    undefine result_parity;
    undefine result_boundary;
    last_x_valid := false;
    undefine last_x;
    list_position := 0;
    undefine find_read;
    for h: handle_t do
      cache_valid[h] := false;
    end;
    undefine cache_active;
  end;
end;

-- MERGE PHASE

procedure resolve(var side: side_t);
begin
  if !side.resolved then
    if side.read.data.parent = side.handle then
      side.resolved := true;
      side.size := side.read.data.size;
      side.parity := side.read.data.parity;
      side.boundary := side.read.data.boundary;
    else
      side.handle := side.read.data.parent;
    end;
  end;
  side.read.valid := false;
  undefine side.read.handle;
  undefine side.read.data;
end;

procedure merge_cycle(feed: boolean);
var c: cycle_t;
    v: handle_t;
    m: optional_t;
    rv: record_t;
    rm: record_t;
    changed_v: boolean;
    changed_m: boolean;
    squash: boolean;
    walk_stall: boolean;
    requests_at_start: 0..REQUESTS;
    requests_ready: 0..REQUESTS;
    retry_now: boolean;
    winner: handle_t;
    loser: handle_t;
    d: record_t;
    before: 0..2;
    after: 0..1;
    candidate: union_t;
    need_x: boolean;
    need_y: boolean;
    granted: boolean;
    previous_valid: boolean;
    previous: handle_t;
begin
  begin_cycle(c);
  requests_at_start := request_count;
  squash := false;
  retry_now := false;

  -- U2: commit, read a parent, or wait for room
  if u2.valid then
    if u2.from_result & !u2.xs.resolved then
      cover "union takes the root from the result register" true;
      assert result_valid "result register empty";
      u2.xs.resolved := true;
      u2.xs.handle := result_handle;
      u2.xs.size := result_size;
      u2.xs.parity := result_parity;
      u2.xs.boundary := result_boundary;
    elsif u2.xs.read.valid then
      resolve(u2.xs);
    end;
    if !u2.to_boundary & u2.ys.read.valid then
      resolve(u2.ys);
    end;

    if u2.xs.resolved & (u2.to_boundary | u2.ys.resolved) then
      -- roots as read must be the current roots and fields
      assert golden[u2.xs.handle].parent = u2.xs.handle "union commits on a vertex that is not a root";
      assert golden[u2.xs.handle].size = u2.xs.size & golden[u2.xs.handle].parity = u2.xs.parity
             & golden[u2.xs.handle].boundary = u2.xs.boundary "union commits with stale root fields";
      if !u2.to_boundary then
        assert golden[u2.ys.handle].parent = u2.ys.handle "union commits on a vertex that is not a root";
        assert golden[u2.ys.handle].size = u2.ys.size & golden[u2.ys.handle].parity = u2.ys.parity
               & golden[u2.ys.handle].boundary = u2.ys.boundary "union commits with stale root fields";
      end;

      if u2.to_boundary then
        if room(c, u2.xs.handle, VERTICES) then
          before := 0;
          if u2.xs.parity & !u2.xs.boundary then
            before := 1;
          end;
          undefine d;
          d.size := u2.xs.size;
          d.parity := u2.xs.parity;
          d.boundary := true;
          issue_write(c, u2.xs.handle, group_mask(false, true, false), d);
          active_clusters := active_clusters - before;
          result_handle := u2.xs.handle;
          result_size := d.size;
          result_parity := d.parity;
          result_boundary := true;
        else
          squash := true;
        end;
      elsif u2.xs.handle = u2.ys.handle then
        cover "union of one cluster" true;
        result_handle := u2.xs.handle;
        result_size := u2.xs.size;
        result_parity := u2.xs.parity;
        result_boundary := u2.xs.boundary;
      else
        if u2.xs.size > u2.ys.size | (u2.xs.size = u2.ys.size & u2.xs.handle < u2.ys.handle) then
          winner := u2.xs.handle;
          loser := u2.ys.handle;
        else
          winner := u2.ys.handle;
          loser := u2.xs.handle;
        end;
        if room(c, winner, loser) then
          before := 0;
          if u2.xs.parity & !u2.xs.boundary then
            before := before + 1;
          end;
          if u2.ys.parity & !u2.ys.boundary then
            before := before + 1;
          end;
          undefine d;
          d.parent := winner;
          issue_write(c, loser, group_mask(true, false, false), d);
          undefine d;
          d.size := u2.xs.size + u2.ys.size;
          d.parity := u2.xs.parity != u2.ys.parity;
          d.boundary := u2.xs.boundary | u2.ys.boundary;
          issue_write(c, winner, group_mask(false, true, false), d);
          after := 0;
          if d.parity & !d.boundary then
            after := 1;
          end;
          active_clusters := active_clusters + after - before;
          result_handle := winner;
          result_size := d.size;
          result_parity := d.parity;
          result_boundary := d.boundary;
        else
          squash := true;
        end;
      end;

      if squash then
        cover "union waits for the window" true;
      end;
      if !squash then
        cover "union commits" true;
        if u2.to_boundary then
          cover "boundary request commits" true;
        end;
        assert u2.sequence = commit_sequence "unions commit out of issue order";
        commit_sequence := commit_sequence + 1;
        result_valid := true;
        last_x_valid := true;
        last_x := u2.x;
        for i: 0..REQUESTS-2 do
          if i + 1 < request_count then
            requests[i] := requests[i + 1];
          end;
        end;
        request_count := request_count - 1;
        undefine requests[request_count];
        request_issued := request_issued - 1;
        clear_union(u2);
      end;
    else
      -- a record read is not a root: read its parent in another pass
      cover "union reads a parent" true;
      if u1.valid then
        cover "younger union squashed" true;
      end;
      retry := u2;
      clear_union(u2);
      retry_now := true;
      squash := true;
    end;
  end;

  requests_ready := request_count;

  -- S2 of the walk
  walk_stall := false;
  if s2.valid then
    v := s2.vertex;
    m := owner(v);
    rv := s2.reads[0].data;
    if m < VERTICES then
      rm := s2.reads[1].data;
    end;
    changed_v := rv.fusion;
    changed_m := m < VERTICES & rm.fusion;
    if REQUESTS - requests_at_start < WALK_REQUESTS then
      cover "walk waits for the request queue" true;
      walk_stall := true;
    elsif !room(c, written(changed_v, v), written(changed_m, m)) then
      cover "walk waits for the window" true;
      walk_stall := true;
    end;
    if !walk_stall then
      if changed_v then
        rv.fusion := false;
        issue_write(c, v, group_mask(false, false, true), rv);
        requests[request_count].x := v;
        if far_end(v) < VERTICES then
          requests[request_count].y := far_end(v);
          requests[request_count].to_boundary := false;
        else
          undefine requests[request_count].y;
          requests[request_count].to_boundary := true;
        end;
        requests[request_count].sequence := next_sequence;
        next_sequence := next_sequence + 1;
        request_count := request_count + 1;
      end;
      if changed_m then
        rm.fusion := false;
        issue_write(c, m, group_mask(false, false, true), rm);
        requests[request_count].x := v;
        requests[request_count].y := m;
        requests[request_count].to_boundary := false;
        requests[request_count].sequence := next_sequence;
        next_sequence := next_sequence + 1;
        request_count := request_count + 1;
      end;
      clear_step(s2);
    end;
  end;

  -- walk S1 to S2, or squash behind a stall
  if s1.valid then
    for i: 0..1 do
      if s1.reads[i].valid then
        finish_read(c, s1.reads[i]);
      end;
    end;
    if walk_stall then
      walk_position := s2.position + 1;
      clear_step(s1);
    else
      s2 := s1;
      clear_step(s1);
    end;
  end;

  -- U1 to U2, or squash behind the oldest union
  if u1.valid then
    if u1.xs.read.valid then
      finish_read(c, u1.xs.read);
    end;
    if u1.ys.read.valid then
      finish_read(c, u1.ys.read);
    end;
    if squash then
      clear_union(u1);
      request_issued := 1;
    else
      assert !u2.valid "union stage U2 occupied";
      u2 := u1;
      clear_union(u1);
    end;
  end;
  if squash then
    request_issued := 1;
  end;

  -- walk S0
  if !walk_stall & feed & walk_position < current_length then
    v := current_list[walk_position];
    s1.valid := true;
    s1.vertex := v;
    s1.position := walk_position;
    undefine s1.active;
    granted := take_port(c, v);
    assert granted "walk read port not granted";
    s1.reads[0] := early_read(v);
    if owner(v) < VERTICES then
      granted := take_port(c, owner(v));
      assert granted "walk read port not granted";
      s1.reads[1] := early_read(owner(v));
    else
      s1.reads[1].valid := false;
      undefine s1.reads[1].handle;
      undefine s1.reads[1].data;
    end;
    walk_position := walk_position + 1;
  end;

  -- U0: the retried union first, else the next request
  if !squash then
    clear_union(candidate);
    if retry.valid & !retry_now then
      candidate := retry;
    elsif request_issued < requests_ready then
      candidate.valid := true;
      candidate.x := requests[request_issued].x;
      candidate.to_boundary := requests[request_issued].to_boundary;
      if !candidate.to_boundary then
        candidate.y := requests[request_issued].y;
      end;
      candidate.sequence := requests[request_issued].sequence;
      if request_issued > 0 then
        previous_valid := true;
        previous := requests[request_issued - 1].x;
      else
        previous_valid := last_x_valid;
        if last_x_valid then
          previous := last_x;
        end;
      end;
      candidate.from_result := previous_valid & previous = candidate.x;
      candidate.xs.resolved := false;
      candidate.xs.handle := candidate.x;
      candidate.ys.resolved := false;
      if !candidate.to_boundary then
        candidate.ys.handle := candidate.y;
      end;
    end;

    if candidate.valid then
      need_x := !candidate.from_result & !candidate.xs.resolved;
      need_y := !candidate.to_boundary & !candidate.ys.resolved;
      if need_x & need_y then
        if bank(candidate.xs.handle) = bank(candidate.ys.handle) then
          cover "union reads of one bank split" true;
          need_y := false;
        end;
      end;
      granted := true;
      if need_x then
        granted := !c.port[bank(candidate.xs.handle)];
      end;
      if need_y then
        granted := granted & !c.port[bank(candidate.ys.handle)];
      end;
      if !granted then
        cover "union read waits for the walk" true;
      end;
      if granted then
        candidate.xs.read.valid := false;
        undefine candidate.xs.read.handle;
        undefine candidate.xs.read.data;
        candidate.ys.read.valid := false;
        undefine candidate.ys.read.handle;
        undefine candidate.ys.read.data;
        if need_x then
          granted := take_port(c, candidate.xs.handle);
          candidate.xs.read := early_read(candidate.xs.handle);
        end;
        if need_y then
          granted := take_port(c, candidate.ys.handle);
          candidate.ys.read := early_read(candidate.ys.handle);
        end;
        u1 := candidate;
        if retry.valid & !retry_now then
          clear_union(retry);
        else
          request_issued := request_issued + 1;
        end;
      end;
    end;
  end;

  end_cycle(c);

  -- end of the merge phase
  if walk_position = current_length & !s1.valid & !s2.valid & request_count = 0
     & !u1.valid & !u2.valid & !retry.valid then
    check_merge_end();
    undefine requests;
    request_issued := 0;
    next_sequence := 0;
    commit_sequence := 0;
    walk_position := 0;
    if active_clusters > 0 then
      current_list := next_list;
      current_length := next_length;
      start_growth();
    else
      phase := FINISHED;
      for h: handle_t do
        next_flag[h] := false;
      end;
      undefine next_list;
      next_length := 0;
      undefine expected_growth;
      undefine expected_fusion;
      undefine expected_class;
      undefine expected_parity;
      undefine expected_boundary;
      result_valid := false;
      undefine result_handle;
      undefine result_size;
      undefine result_parity;
      undefine result_boundary;
      last_x_valid := false;
      undefine last_x;
    end;
  end;
end;

-- START

-- preset 0 to 255: a parent chain over vertices 0 to 3 (0 -> 1 -> 2 -> 3, or 3 -> 2 -> 1 -> 0) and vertex
-- 4 alone, with the parities of both clusters and the growth of all five edges chosen; preset 256 to 287:
-- five single vertices with fresh edges and any defects. The first list is in a rotated vertex order,
-- forwards or backwards.
ruleset preset: 0..287; order: 0..9 do
  startstate "preset"
  var count: 0..VERTICES;
      bits: 0..127;
      v: handle_t;
  begin
    phase := GROWTH;
    round := 0;
    for h: handle_t do
      golden[h] := initial_record(h);
    end;
    if preset < 256 then
      bits := preset % 128;
      if preset < 128 then
        for h: 0..2 do
          golden[h].parent := h + 1;
        end;
        golden[3].size := 4;
        golden[3].parity := (bits & 1) = 1;
      else
        for h: 1..3 do
          golden[h].parent := h - 1;
        end;
        golden[0].size := 4;
        golden[0].parity := (bits & 1) = 1;
      end;
      golden[4].parity := (bits & 2) = 2;
      for h: handle_t do
        golden[h].growth := (bits >> (h + 2)) & 1;
      end;
    else
      bits := preset - 256;
      for h: handle_t do
        golden[h].parity := ((bits >> h) & 1) = 1;
      end;
    end;
    sram := golden;
    for i: 0..FWD_DEPTH-1 do
      window[i].valid := false;
      undefine window[i].handle;
      undefine window[i].mask;
      undefine window[i].data;
    end;

    count := 0;
    undefine current_list;
    for k: handle_t do
      if order < VERTICES then
        v := (order + k) % VERTICES;
      else
        v := (order + VERTICES - 1 - k) % VERTICES;
      end;
      if !untouched(golden[v], v) & !full_edges(v) then
        current_list[count] := v;
        count := count + 1;
      end;
    end;
    current_length := count;

    active_clusters := 0;
    for v: handle_t do
      if root_of(v) = v & golden[v].parity & !golden[v].boundary then
        active_clusters := active_clusters + 1;
      end;
    end;

    undefine staging;
    staging_count := 0;
    compression_valid := false;
    undefine compression_vertex;
    undefine compression_root;
    undefine compression_record;
    undefine queue_vertex;
    undefine queue_active;
    queue_count := 0;
    queue_issued := 0;
    clear_step(s1);
    clear_step(s2);
    walk_position := 0;
    undefine requests;
    request_count := 0;
    request_issued := 0;
    next_sequence := 0;
    commit_sequence := 0;
    clear_union(u1);
    clear_union(u2);
    clear_union(retry);
    result_valid := false;
    undefine result_handle;
    undefine result_size;
    undefine result_parity;
    undefine result_boundary;
    last_x_valid := false;
    undefine last_x;
    undefine next_list;
    next_length := 0;
    list_position := 0;
    clear_find();
    for h: handle_t do
      next_flag[h] := false;
      cache_valid[h] := false;
    end;
    undefine cache_active;
    undefine expected_growth;
    undefine expected_fusion;
    undefine expected_class;
    undefine expected_parity;
    undefine expected_boundary;

    if active_clusters = 0 then
      phase := FINISHED;
    else
      start_growth();
    end;
  end;
end;

-- RULES

function stored_is_golden(h: handle_t): boolean;
var r: record_t;
    i: 0..FWD_DEPTH;
begin
  r := sram[h];
  i := entry_for(h);
  if i < FWD_DEPTH then
    overlay(r, window[i].mask, window[i].data);
  end;
  return r = golden[h];
end;

-- feed: the list read delivers the next vertex this cycle
ruleset feed: boolean do
  rule "cycle"
    phase != FINISHED
  ==>
  begin
    if phase = GROWTH then
      growth_cycle(feed);
    else
      merge_cycle(feed);
    end;
  end;
end;

rule "finished"
  phase = FINISHED
==>
begin
end;

-- PROPERTIES

invariant "at most one window entry per record"
  forall i: 0..FWD_DEPTH-1 do
    forall j: 0..FWD_DEPTH-1 do
      (i != j & window[i].valid & window[j].valid) -> window[i].handle != window[j].handle
    end
  end;

invariant "bank and window together hold every write issued"
  forall h: handle_t do
    stored_is_golden(h)
  end;

invariant "no active cluster is left when finished"
  phase = FINISHED -> active_clusters = 0;

liveness "every window finishes"
  phase = FINISHED;
