-- Miss slots of the lookup path: parking, joining, fills, replay, fences, invalidation and core reset

const
  SLOTS: 2;
  STAGS: 2;
  CONNS: 2;
  LINES: 2;
  SEGS: 3;
  HQ_DEPTH: 2;
  FQ_DEPTH: 1;
  OQ_DEPTH: 2;
  POOL: 6;
  RC_WAYS: 2;
  PL_WAYS: 2;
  MAX_VER: 1;
  CHANGES: 1;
  RESETS: 1;
  EVICTIONS: 1;

  -- Protocol rules under test (the model target also runs each one turned off)
  HOLD_QUEUE: true;
  RESET_EPOCH: true;
  KEEP_SLOT: true;
  MARK_FETCHES: true;
  TAG_CHECK: true;
  SLOT_ORDER: true;
  USE_MARKED_LINE: true;
  DRAIN_STREAM: true;
  FENCE_QUEUE: true;

type
  slot_t: scalarset(SLOTS);
  stag_t: scalarset(STAGS);
  conn_t: scalarset(CONNS);
  pool_t: scalarset(POOL);
  rc_way_t: scalarset(RC_WAYS);
  pl_way_t: scalarset(PL_WAYS);
  line_t: 0..LINES-1;
  seg_t: 0..SEGS-1;
  seg_count_t: 0..SEGS;
  ver_t: 0..MAX_VER;
  epoch_t: 0..RESETS;
  hq_index_t: 0..HQ_DEPTH-1;
  hq_count_t: 0..HQ_DEPTH;
  fq_index_t: 0..FQ_DEPTH-1;
  fq_count_t: 0..FQ_DEPTH;
  oq_index_t: 0..OQ_DEPTH-1;
  oq_count_t: 0..OQ_DEPTH;

  entry_t: record
    valid: boolean;
    ver: ver_t;
  end;

  -- a line holds page-list entries of every STag, each of some registration
  line_data_t: array[stag_t] of ver_t;

  seg_state_t: enum { G_UNBORN, G_LIVE, G_DONE, G_LOST };

  seg_rec_t: record
    state: seg_state_t;
    conn: conn_t;
    tagged: boolean;
    stag: stag_t;
    last: boolean;
    straddle: boolean;
    killed: boolean;
    parked: boolean;
    doomed: boolean;
    line_fetched: array[line_t] of boolean;
  end;

  cmd_t: record
    seg: seg_t;
    discard: boolean;
    killed: boolean;
    region: entry_t;
    lines: array[line_t] of line_data_t;
  end;

  stage_t: record
    full: boolean;
    replay: boolean;
    slot: slot_t;
    seg: seg_t;
    have_region: boolean;
    region: entry_t;
  end;

  phase_t: enum { S_FREE, S_WAIT, S_REPLAY, S_PIPE, S_CMD, S_DRAIN };

  slot_rec_t: record
    phase: phase_t;
    seg: seg_t;
    have_region: boolean;
    region: entry_t;
    have_line: array[line_t] of boolean;
    lines: array[line_t] of line_data_t;
    out_region: boolean;
    marked_region: boolean;
    install_region: boolean;
    out_line: array[line_t] of boolean;
    marked_line: array[line_t] of boolean;
    install_line: array[line_t] of boolean;
    join_region: boolean;
    join_line: array[line_t] of boolean;
    cmd: cmd_t;
  end;

  kind_t: enum { K_REGION, K_LINE };

  pool_rec_t: record
    state: enum { P_IDLE, P_REQ, P_RSP };
    slot: slot_t;
    epoch: epoch_t;
    kind: kind_t;
    stag: stag_t;
    line: line_t;
    region: entry_t;
    lines: line_data_t;
  end;

  rc_rec_t: record
    valid: boolean;
    tag: stag_t;
    data: entry_t;
  end;

  pl_rec_t: record
    valid: boolean;
    tag: line_t;
    data: line_data_t;
  end;

var
  segs: array[seg_t] of seg_rec_t;
  born: seg_count_t;
  hq: array[hq_index_t] of seg_t;
  hq_count: hq_count_t;
  hq_issued: hq_count_t;
  stream_full: boolean;
  stream_seg: seg_t;
  stream_old: boolean;
  fq: array[fq_index_t] of seg_t;
  fq_count: fq_count_t;
  stage_r: stage_t;
  stage_p: stage_t;
  oq: array[oq_index_t] of cmd_t;
  oq_count: oq_count_t;
  slots: array[slot_t] of slot_rec_t;
  pool: array[pool_t] of pool_rec_t;
  rc: array[rc_way_t] of rc_rec_t;
  pl: array[pl_way_t] of pl_rec_t;
  mem_valid: array[stag_t] of boolean;
  mem_ver: array[stag_t] of ver_t;
  inval_pending: boolean;
  inval_armed: boolean;
  inval_stag: stag_t;
  old_valid: boolean;
  old_ver: ver_t;
  changes_left: 0..CHANGES;
  resets_left: 0..RESETS;
  evictions_left: 0..EVICTIONS;
  epoch: epoch_t;
  quiet: boolean;

-- Idle records

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.full := false;
end;

procedure clear_slot(var sl: slot_rec_t);
begin
  undefine sl;
  sl.phase := S_FREE;
end;

procedure clear_pool(var p: pool_rec_t);
begin
  undefine p;
  p.state := P_IDLE;
end;

procedure set_region_state(var sl: slot_rec_t);
begin
  sl.have_region := false;
  sl.out_region := false;
  sl.marked_region := false;
  sl.install_region := false;
  sl.join_region := false;
  for l: line_t do
    sl.have_line[l] := false;
    sl.out_line[l] := false;
    sl.marked_line[l] := false;
    sl.install_line[l] := false;
    sl.join_line[l] := false;
  end;
end;

-- Queries

function busy(s: slot_t): boolean;
begin
  return slots[s].phase != S_FREE;
end;

function holds_live(s: slot_t): boolean;
begin
  return slots[s].phase != S_FREE & slots[s].phase != S_DRAIN;
end;

function needs_line(g: seg_t; l: line_t): boolean;
begin
  return l = 0 | segs[g].straddle;
end;

function any_out(s: slot_t): boolean;
begin
  if slots[s].out_region then
    return true;
  end;
  for l: line_t do
    if slots[s].out_line[l] then
      return true;
    end;
  end;
  return false;
end;

-- An unmarked fetch of a key that has not yet been installed can take joiners
function region_in_flight(st: stag_t): boolean;
begin
  for s: slot_t do
    if busy(s) then
      if (slots[s].out_region & !slots[s].marked_region) | slots[s].install_region then
        if segs[slots[s].seg].stag = st then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function line_in_flight(l: line_t): boolean;
begin
  for s: slot_t do
    if busy(s) then
      if (slots[s].out_line[l] & !slots[s].marked_line[l]) | slots[s].install_line[l] then
        return true;
      end;
    end;
  end;
  return false;
end;

function rc_hit(st: stag_t; var e: entry_t): boolean;
begin
  for w: rc_way_t do
    if rc[w].valid then
      if rc[w].tag = st then
        e := rc[w].data;
        return true;
      end;
    end;
  end;
  return false;
end;

function pl_hit(l: line_t; var d: line_data_t): boolean;
begin
  for w: pl_way_t do
    if pl[w].valid then
      if pl[w].tag = l then
        d := pl[w].data;
        return true;
      end;
    end;
  end;
  return false;
end;

-- an earlier segment of the connection still owns a slot
function conn_parked(g: seg_t): boolean;
begin
  for s: slot_t do
    if holds_live(s) then
      if slots[s].seg != g & slots[s].seg < g & segs[slots[s].seg].conn = segs[g].conn then
        return true;
      end;
    end;
  end;
  return false;
end;

function conn_fenced(g: seg_t): boolean;
begin
  for i: fq_index_t do
    if i < fq_count then
      if segs[fq[i]].conn = segs[g].conn then
        return true;
      end;
    end;
  end;
  return false;
end;

function conn_queued(g: seg_t): boolean;
begin
  for i: oq_index_t do
    if i < oq_count then
      if oq[i].seg < g & segs[oq[i].seg].conn = segs[g].conn then
        return true;
      end;
    end;
  end;
  return false;
end;

function places(g: seg_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for i: fq_index_t do
    if i < fq_count then
      if fq[i] = g then
        n := n + 1;
      end;
    end;
  end;
  if stream_full then
    if stream_seg = g then
      n := n + 1;
    end;
  end;
  for i: hq_index_t do
    if i < hq_count then
      if hq[i] = g then
        n := n + 1;
      end;
    end;
  end;
  for s: slot_t do
    if holds_live(s) then
      if slots[s].seg = g then
        n := n + 1;
      end;
    end;
  end;
  for i: oq_index_t do
    if i < oq_count then
      if oq[i].seg = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Context port

procedure request(s: slot_t; k: kind_t; st: stag_t; l: line_t);
var
  done: boolean;
begin
  done := false;
  for p: pool_t do
    if !done & pool[p].state = P_IDLE then
      pool[p].state := P_REQ;
      pool[p].slot := s;
      pool[p].epoch := epoch;
      pool[p].kind := k;
      if k = K_REGION then
        pool[p].stag := st;
      else
        pool[p].line := l;
      end;
      done := true;
    end;
  end;
  assert done "request pool overflow";
end;

-- Park a region miss, fetching or joining
procedure miss_region(s: slot_t);
var
  st: stag_t;
  dummy: line_t;
begin
  st := segs[slots[s].seg].stag;
  dummy := 0;
  if region_in_flight(st) then
    slots[s].join_region := true;
  else
    slots[s].out_region := true;
    slots[s].marked_region := false;
    request(s, K_REGION, st, dummy);
  end;
  slots[s].phase := S_WAIT;
end;

procedure miss_lines(s: slot_t; missing: array[line_t] of boolean);
var
  st: stag_t;
begin
  st := segs[slots[s].seg].stag;
  for l: line_t do
    if missing[l] then
      if line_in_flight(l) then
        slots[s].join_line[l] := true;
      else
        -- every line fetch of a segment completes it: an invalidation of another STag
        -- must not send it round again
        assert !segs[slots[s].seg].line_fetched[l] "a segment fetched a page-list line twice";
        segs[slots[s].seg].line_fetched[l] := true;
        slots[s].out_line[l] := true;
        slots[s].marked_line[l] := false;
        request(s, K_LINE, st, l);
      end;
    end;
  end;
  slots[s].phase := S_WAIT;
end;

procedure read_memory(var q: pool_rec_t);
begin
  q.state := P_RSP;
  if q.kind = K_REGION then
    q.region.valid := mem_valid[q.stag];
    q.region.ver := mem_ver[q.stag];
  else
    for st: stag_t do
      q.lines[st] := mem_ver[st];
    end;
  end;
end;

-- Placement command port

procedure place(c: cmd_t);
var
  g: seg_t;
  st: stag_t;
begin
  g := c.seg;
  assert segs[g].state = G_LIVE "second final command for a segment";

  -- order
  for h: seg_t do
    if h < g & segs[h].state = G_LIVE & segs[h].conn = segs[g].conn then
      assert !segs[g].last "message end passed an earlier command of its connection";
      assert segs[h].parked "command passed an earlier segment that is not parked";
    end;
  end;

  -- data
  if c.discard then
    if c.killed then
      assert segs[g].doomed "discard for a segment that no invalidation ended";
    else
      st := segs[g].stag;
      assert !c.region.valid "discard without a cause";
      assert (c.region.valid = mem_valid[st] & c.region.ver = mem_ver[st])
           | (inval_pending & inval_stag = st & c.region.valid = old_valid & c.region.ver = old_ver)
             "STag discard from a stale entry";
    end;
  else
    assert !segs[g].doomed "command for an invalidated STag after its acknowledge";
    if segs[g].tagged then
      st := segs[g].stag;
      assert c.region.valid "placement from an invalid entry";
      assert (c.region.valid = mem_valid[st] & c.region.ver = mem_ver[st])
           | (inval_pending & inval_stag = st & c.region.valid = old_valid & c.region.ver = old_ver)
             "placement from a stale region entry";
      for l: line_t do
        if needs_line(g, l) then
          assert c.lines[l][st] = mem_ver[st]
               | (inval_pending & inval_stag = st & c.lines[l][st] = old_ver)
                 "placement from a stale page-list line";
        end;
      end;
    end;
  end;

  segs[g].state := G_DONE;
end;

-- Outcome of a lookup at the end of the page-list stage
procedure finish_lookup();
var
  g: seg_t;
  c: cmd_t;
  ready: boolean;
  region_miss: boolean;
  missing: array[line_t] of boolean;
  any_missing: boolean;
  d: line_data_t;
  s: slot_t;
  found: boolean;
  fence: boolean;
begin
  g := stage_p.seg;
  undefine c;
  c.seg := g;
  c.discard := false;
  c.killed := false;
  ready := false;
  region_miss := false;
  any_missing := false;
  for l: line_t do
    missing[l] := false;
  end;

  if segs[g].killed then
    c.discard := true;
    c.killed := true;
    ready := true;
  elsif !segs[g].tagged then
    ready := true;
  elsif !stage_p.have_region then
    region_miss := true;
  elsif !stage_p.region.valid then
    c.discard := true;
    c.region := stage_p.region;
    ready := true;
  else
    c.region := stage_p.region;
    for l: line_t do
      if needs_line(g, l) then
        if stage_p.replay & slots[stage_p.slot].have_line[l] then
          c.lines[l] := slots[stage_p.slot].lines[l];
        elsif pl_hit(l, d) then
          c.lines[l] := d;
        else
          missing[l] := true;
          any_missing := true;
        end;
      end;
    end;
    ready := !any_missing;
  end;

  if stage_p.replay then
    -- replays own their slot already
    s := stage_p.slot;
    if ready then
      slots[s].cmd := c;
      slots[s].phase := S_CMD;
    elsif region_miss then
      miss_region(s);
    else
      miss_lines(s, missing);
    end;
    clear_stage(stage_p);
    return;
  end;

  assert hq_issued > 0 & hq[0] = g "lookup left the holding queue out of order";
  -- a message end of a connection with a queued fence queues too, also on a miss, because a
  -- slot does not wait for queued fences
  fence := segs[g].last & ((ready & conn_parked(g)) | conn_fenced(g));
  found := false;
  for t: slot_t do
    if !found & slots[t].phase = S_FREE then
      s := t;
      found := true;
    end;
  end;

  if FENCE_QUEUE & fence & (!found | fq_count > 0) & fq_count < FQ_DEPTH then
    -- the message end waits for a slot in the fence queue, behind older fences
    fq[fq_count] := g;
    fq_count := fq_count + 1;
    segs[g].parked := true;
  elsif ready & !fence then
    if oq_count = OQ_DEPTH then
      return;
    end;
    oq[oq_count] := c;
    oq_count := oq_count + 1;
  else
    if !found | (FENCE_QUEUE & fence & fq_count > 0) then
      -- only a full fence queue lets a message end that waits for order stop the lookups
      if fence then
        for i: hq_index_t do
          if i < hq_count then
            assert segs[hq[i]].conn = segs[g].conn
              "a message end waiting for order stopped another connection's lookup";
          end;
        end;
      end;
      if HOLD_QUEUE then
        -- no slot: return the lookups in flight to the holding queue
        clear_stage(stage_p);
        if stage_r.full & !stage_r.replay then
          clear_stage(stage_r);
        end;
        hq_issued := 0;
      end;
      return;
    end;
    clear_slot(slots[s]);
    set_region_state(slots[s]);
    slots[s].seg := g;
    segs[g].parked := true;
    if stage_p.have_region then
      slots[s].have_region := true;
      slots[s].region := stage_p.region;
    end;
    if ready then
      slots[s].cmd := c;
      slots[s].phase := S_CMD;
    elsif region_miss then
      miss_region(s);
    else
      miss_lines(s, missing);
    end;
  end;

  -- retire the head of the holding queue
  for i: hq_index_t do
    if i + 1 < hq_count then
      hq[i] := hq[i + 1];
    end;
  end;
  hq_count := hq_count - 1;
  undefine hq[hq_count];
  hq_issued := hq_issued - 1;
  clear_stage(stage_p);
end;

startstate
begin
  for g: seg_t do
    undefine segs[g];
    segs[g].state := G_UNBORN;
  end;
  born := 0;
  undefine hq;
  hq_count := 0;
  hq_issued := 0;
  stream_full := false;
  undefine stream_seg;
  stream_old := false;
  undefine fq;
  fq_count := 0;
  clear_stage(stage_r);
  clear_stage(stage_p);
  undefine oq;
  oq_count := 0;
  for s: slot_t do
    clear_slot(slots[s]);
  end;
  for p: pool_t do
    clear_pool(pool[p]);
  end;
  for w: rc_way_t do
    undefine rc[w];
    rc[w].valid := false;
  end;
  for w: pl_way_t do
    undefine pl[w];
    pl[w].valid := false;
  end;
  for st: stag_t do
    mem_valid[st] := true;
    mem_ver[st] := 0;
  end;
  inval_pending := false;
  inval_armed := false;
  undefine inval_stag;
  undefine old_valid;
  undefine old_ver;
  changes_left := CHANGES;
  resets_left := RESETS;
  evictions_left := EVICTIONS;
  epoch := 0;
  quiet := false;
end;

-- DDP headers, taken on rx_ into the framing's header register
ruleset c: conn_t; t: boolean; st: stag_t; l: boolean; x: boolean do
  rule "header"
    born < SEGS & !stream_full & (t | !x)
  ==>
  begin
    alias g: segs[born] do
      g.state := G_LIVE;
      g.conn := c;
      g.tagged := t;
      g.last := l;
      if t then
        g.stag := st;
      else
        undefine g.stag;
      end;
      g.straddle := x;
      g.killed := false;
      g.parked := false;
      g.doomed := false;
      for k: line_t do
        g.line_fetched[k] := false;
      end;
    end;
    stream_full := true;
    stream_seg := born;
    stream_old := false;
    born := born + 1;
  end;
end;

-- The header enters the holding queue, and meets the compare of an invalidation that is
-- still in progress
rule "header into holding queue"
  stream_full & hq_count < HQ_DEPTH
==>
begin
  alias g: segs[stream_seg] do
    if inval_armed & g.tagged then
      if g.stag = inval_stag then
        g.killed := true;
        g.doomed := true;
      end;
    end;
  end;
  hq[hq_count] := stream_seg;
  hq_count := hq_count + 1;
  stream_full := false;
  undefine stream_seg;
  stream_old := false;
end;

-- Region read: replays first
ruleset s: slot_t do
  rule "replay into region read"
    !stage_r.full & slots[s].phase = S_REPLAY
  ==>
  var
    e: entry_t;
  begin
    stage_r.full := true;
    stage_r.replay := true;
    stage_r.slot := s;
    stage_r.seg := slots[s].seg;
    stage_r.have_region := false;
    if slots[s].have_region then
      stage_r.have_region := true;
      stage_r.region := slots[s].region;
    elsif segs[slots[s].seg].tagged then
      if rc_hit(segs[slots[s].seg].stag, e) then
        stage_r.have_region := true;
        stage_r.region := e;
      end;
    end;
    slots[s].phase := S_PIPE;
  end;
end;

rule "lookup into region read"
  !stage_r.full & hq_issued < hq_count & !exists s: slot_t do slots[s].phase = S_REPLAY end
==>
var
  e: entry_t;
  g: seg_t;
begin
  g := hq[hq_issued];
  hq_issued := hq_issued + 1;
  stage_r.full := true;
  stage_r.replay := false;
  stage_r.seg := g;
  stage_r.have_region := false;
  if segs[g].tagged then
    if rc_hit(segs[g].stag, e) then
      stage_r.have_region := true;
      stage_r.region := e;
    end;
  end;
end;

rule "page-list read"
  stage_r.full
==>
begin
  stage_p := stage_r;
  clear_stage(stage_r);
  finish_lookup();
  if stage_p.full then
    -- stalled: the lookup stays in the region stage
    stage_r := stage_p;
    clear_stage(stage_p);
  end;
end;

-- The oldest fence takes a free slot and replays, or becomes its discard when an
-- invalidation ended it while it waited
ruleset s: slot_t do
  rule "fence queue to slot"
    fq_count > 0 & slots[s].phase = S_FREE
  ==>
  var
    g: seg_t;
  begin
    g := fq[0];
    clear_slot(slots[s]);
    set_region_state(slots[s]);
    slots[s].seg := g;
    if segs[g].killed then
      slots[s].cmd.seg := g;
      slots[s].cmd.discard := true;
      slots[s].cmd.killed := true;
      slots[s].phase := S_CMD;
    else
      slots[s].phase := S_REPLAY;
    end;
    for i: fq_index_t do
      if i + 1 < fq_count then
        fq[i] := fq[i + 1];
      end;
    end;
    fq_count := fq_count - 1;
    undefine fq[fq_count];
  end;
end;

-- Slot wake-up after its own fills and the fetches it joined
ruleset s: slot_t do
  rule "slot wakes for replay"
    slots[s].phase = S_WAIT & !any_out(s)
    & (!slots[s].join_region | !region_in_flight(segs[slots[s].seg].stag))
    & forall l: line_t do !slots[s].join_line[l] | !line_in_flight(l) end
  ==>
  begin
    slots[s].join_region := false;
    for l: line_t do
      slots[s].join_line[l] := false;
    end;
    slots[s].phase := S_REPLAY;
  end;
end;

-- Slot entry to the placement port
ruleset s: slot_t do
  rule "slot command"
    slots[s].phase = S_CMD
    & !(segs[slots[s].seg].last & conn_parked(slots[s].seg))
    & !(SLOT_ORDER & conn_queued(slots[s].seg))
  ==>
  begin
    place(slots[s].cmd);
    undefine slots[s].cmd;
    if any_out(s) & KEEP_SLOT then
      slots[s].phase := S_DRAIN;
      slots[s].install_region := false;
      for l: line_t do
        slots[s].install_line[l] := false;
      end;
    else
      clear_slot(slots[s]);
    end;
  end;
end;

rule "queue command"
  oq_count > 0
==>
begin
  place(oq[0]);
  for i: oq_index_t do
    if i + 1 < oq_count then
      oq[i] := oq[i + 1];
    end;
  end;
  oq_count := oq_count - 1;
  undefine oq[oq_count];
end;

-- Context memory
ruleset p: pool_t do
  -- the read is a step of its own only while memory can still change
  rule "context memory reads"
    pool[p].state = P_REQ & changes_left > 0
  ==>
  begin
    read_memory(pool[p]);
  end;

  rule "context response"
    pool[p].state = P_RSP | (pool[p].state = P_REQ & changes_left = 0)
  ==>
  var
    s: slot_t;
    accept: boolean;
    l: line_t;
  begin
    if pool[p].state = P_REQ then
      read_memory(pool[p]);
    end;
    s := pool[p].slot;
    accept := busy(s) & (!RESET_EPOCH | pool[p].epoch = epoch);
    if accept then
      if pool[p].kind = K_REGION then
        accept := slots[s].out_region & segs[slots[s].seg].stag = pool[p].stag;
      else
        accept := slots[s].out_line[pool[p].line];
      end;
    end;

    if accept then
      if slots[s].phase != S_WAIT & slots[s].phase != S_CMD & slots[s].phase != S_DRAIN then
        error "response in a slot state that expects none";
      end;
      if pool[p].kind = K_REGION then
        slots[s].out_region := false;
        if !slots[s].marked_region & slots[s].phase = S_WAIT then
          slots[s].have_region := true;
          slots[s].region := pool[p].region;
          -- entries that are not registered are never installed
          slots[s].install_region := pool[p].region.valid;
        end;
      else
        l := pool[p].line;
        slots[s].out_line[l] := false;
        -- a marked line serves its own slot's replay but is never installed
        if (USE_MARKED_LINE | !slots[s].marked_line[l]) & slots[s].phase = S_WAIT then
          slots[s].have_line[l] := true;
          slots[s].lines[l] := pool[p].lines;
          slots[s].install_line[l] := !slots[s].marked_line[l];
        end;
      end;
      if slots[s].phase = S_DRAIN & !any_out(s) then
        clear_slot(slots[s]);
      end;
    end;
    -- anything else is dropped and counted
    clear_pool(pool[p]);
  end;
end;

-- Cache fills in free macro cycles, with a tag check first
ruleset s: slot_t; w: rc_way_t do
  rule "region fill"
    busy(s) & slots[s].install_region
  ==>
  var
    e: entry_t;
    st: stag_t;
  begin
    st := segs[slots[s].seg].stag;
    if !(TAG_CHECK & rc_hit(st, e)) then
      rc[w].valid := true;
      rc[w].tag := st;
      rc[w].data := slots[s].region;
    end;
    slots[s].install_region := false;
  end;
end;

ruleset s: slot_t; l: line_t; w: pl_way_t do
  rule "page-list fill"
    busy(s) & slots[s].install_line[l]
  ==>
  var
    d: line_data_t;
  begin
    if !(TAG_CHECK & pl_hit(l, d)) then
      pl[w].valid := true;
      pl[w].tag := l;
      pl[w].data := slots[s].lines[l];
    end;
    slots[s].install_line[l] := false;
  end;
end;

-- Evictions by other sets' traffic
ruleset w: rc_way_t do
  rule "region eviction"
    rc[w].valid & evictions_left > 0
  ==>
  begin
    undefine rc[w];
    rc[w].valid := false;
    evictions_left := evictions_left - 1;
  end;
end;

ruleset w: pl_way_t do
  rule "page-list eviction"
    pl[w].valid & evictions_left > 0
  ==>
  begin
    undefine pl[w];
    pl[w].valid := false;
    evictions_left := evictions_left - 1;
  end;
end;

-- Host: rewrite an STag in context memory, then write INVAL
ruleset st: stag_t; rereg: boolean do
  rule "host changes an STag"
    changes_left > 0 & !inval_pending & (rereg -> mem_ver[st] < MAX_VER) & (!rereg -> mem_valid[st])
  ==>
  begin
    old_valid := mem_valid[st];
    old_ver := mem_ver[st];
    if rereg then
      mem_ver[st] := mem_ver[st] + 1;
      mem_valid[st] := true;
    else
      mem_valid[st] := false;
    end;
    inval_pending := true;
    inval_stag := st;
    changes_left := changes_left - 1;
  end;
end;

-- Core: compare, clear, mark, then acknowledge
rule "invalidation"
  inval_pending & !inval_armed
==>
var
  st: stag_t;
begin
  st := inval_stag;

  for g: seg_t do
    if segs[g].state = G_LIVE & segs[g].tagged then
      if segs[g].stag = st then
        segs[g].doomed := true;
      end;
    end;
  end;

  -- compare: fence queue, holding queue, stages, slots, output queue
  for i: fq_index_t do
    if i < fq_count then
      if segs[fq[i]].tagged then
        if segs[fq[i]].stag = st then
          segs[fq[i]].killed := true;
        end;
      end;
    end;
  end;
  for i: hq_index_t do
    if i < hq_count then
      if segs[hq[i]].tagged then
        if segs[hq[i]].stag = st then
          segs[hq[i]].killed := true;
        end;
      end;
    end;
  end;
  if stage_r.full then
    if segs[stage_r.seg].tagged then
      if segs[stage_r.seg].stag = st then
        segs[stage_r.seg].killed := true;
      end;
    end;
  end;
  if stage_p.full then
    if segs[stage_p.seg].tagged then
      if segs[stage_p.seg].stag = st then
        segs[stage_p.seg].killed := true;
      end;
    end;
  end;
  for s: slot_t do
    if holds_live(s) then
      if segs[slots[s].seg].tagged then
        if segs[slots[s].seg].stag = st then
          segs[slots[s].seg].killed := true;
          if slots[s].phase = S_WAIT | slots[s].phase = S_REPLAY | slots[s].phase = S_CMD then
            undefine slots[s].cmd;
            slots[s].cmd.seg := slots[s].seg;
            slots[s].cmd.discard := true;
            slots[s].cmd.killed := true;
            slots[s].join_region := false;
            for l: line_t do
              slots[s].join_line[l] := false;
            end;
            slots[s].phase := S_CMD;
          end;
        end;
      end;
    end;
  end;
  for i: oq_index_t do
    if i < oq_count then
      if segs[oq[i].seg].tagged then
        if segs[oq[i].seg].stag = st then
          oq[i].discard := true;
          oq[i].killed := true;
          undefine oq[i].region;
          undefine oq[i].lines;
        end;
      end;
    end;
  end;

  -- clear the region entry and the page-list range
  for w: rc_way_t do
    if rc[w].valid then
      if rc[w].tag = st then
        undefine rc[w];
        rc[w].valid := false;
      end;
    end;
  end;
  for w: pl_way_t do
    undefine pl[w];
    pl[w].valid := false;
  end;

  -- fetches in flight and fills waiting to install
  if MARK_FETCHES then
    for s: slot_t do
      if busy(s) then
        if segs[slots[s].seg].tagged then
          if segs[slots[s].seg].stag = st then
            slots[s].marked_region := true;
            slots[s].install_region := false;
          end;
        end;
        for l: line_t do
          slots[s].marked_line[l] := true;
          slots[s].install_line[l] := false;
        end;
      end;
    end;
  end;

  -- a header still in the framing must reach the compare before the acknowledge
  if DRAIN_STREAM then
    inval_armed := true;
    stream_old := stream_full;
  else
    inval_pending := false;
    undefine inval_stag;
    undefine old_valid;
    undefine old_ver;
  end;
end;

rule "invalidation acknowledge"
  inval_armed & !stream_old
==>
begin
  inval_pending := false;
  inval_armed := false;
  undefine inval_stag;
  undefine old_valid;
  undefine old_ver;
end;

-- Core reset in mid-traffic
rule "core reset"
  resets_left > 0
==>
begin
  for g: seg_t do
    if segs[g].state = G_LIVE then
      segs[g].state := G_LOST;
    end;
  end;
  undefine hq;
  hq_count := 0;
  hq_issued := 0;
  stream_full := false;
  undefine stream_seg;
  stream_old := false;
  -- an invalidation in progress starts again once the core is ready
  inval_armed := false;
  undefine fq;
  fq_count := 0;
  clear_stage(stage_r);
  clear_stage(stage_p);
  undefine oq;
  oq_count := 0;
  for s: slot_t do
    clear_slot(slots[s]);
  end;
  for w: rc_way_t do
    undefine rc[w];
    rc[w].valid := false;
  end;
  for w: pl_way_t do
    undefine pl[w];
    pl[w].valid := false;
  end;
  if RESET_EPOCH then
    epoch := epoch + 1;
  end;
  resets_left := resets_left - 1;
end;

-- Ownership
invariant "a slot is owned by one segment"
  forall a: slot_t do forall b: slot_t do
    (a != b & holds_live(a) & holds_live(b)) -> slots[a].seg != slots[b].seg
  end end;

invariant "a region entry is held in one way"
  forall a: rc_way_t do forall b: rc_way_t do
    (a != b & rc[a].valid & rc[b].valid) -> rc[a].tag != rc[b].tag
  end end;

invariant "a page-list line is held in one way"
  forall a: pl_way_t do forall b: pl_way_t do
    (a != b & pl[a].valid & pl[b].valid) -> pl[a].tag != pl[b].tag
  end end;

invariant "a live segment is in exactly one place"
  forall g: seg_t do
    segs[g].state = G_LIVE -> places(g) = 1
  end;

-- Deadlock: a state that cannot move is an error unless every segment has its final
-- command and every slot is free, where this rule keeps the checker moving.
rule "quiescent"
  (forall g: seg_t do segs[g].state != G_LIVE end)
  & (forall s: slot_t do slots[s].phase = S_FREE end)
==>
begin
  quiet := !quiet;
end;
