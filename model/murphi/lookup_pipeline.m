-- Lookup pipeline, one rule firing per core clock cycle

const
  SLOTS: 2;
  CONNS: 2;
  SEGS: 3;
  HQ_DEPTH: 3;
  OQ_DEPTH: 4;
  FQ_DEPTH: 1;
  INVALS: 1;

  -- Protocol rules under test (the model target also runs each one turned off)
  CADENCE: true;
  COMPARE_READ: true;
  CREDIT: true;
  HOLD_QUEUE: true;
  FENCE_QUEUE: true;

type
  slot_t: 0..SLOTS-1;
  conn_t: scalarset(CONNS);
  seg_t: 0..SEGS-1;
  seg_count_t: 0..SEGS;
  ver_t: 0..INVALS;
  hq_index_t: 0..HQ_DEPTH-1;
  hq_count_t: 0..HQ_DEPTH;
  oq_index_t: 0..OQ_DEPTH-1;
  oq_count_t: 0..OQ_DEPTH;
  fq_index_t: 0..FQ_DEPTH-1;
  fq_count_t: 0..FQ_DEPTH;
  line_t: 0..1;
  pages_t: 1..2;
  credit_t: 0..12;

  seg_rec_t: record
    state: enum { G_UNBORN, G_LIVE, G_DONE };
    conn: conn_t;
    pages: pages_t;
    straddle: boolean;
    last: boolean;
    killed: boolean;
    parked: boolean;
    doomed: boolean;
    sent: 0..2;
  end;

  -- a lookup in one stage register
  look_t: record
    full: boolean;
    replay: boolean;
    slot: slot_t;
    seg: seg_t;
    region_known: boolean;
    region_ver: ver_t;
    line_known: array[line_t] of boolean;
    line_ver: array[line_t] of ver_t;
  end;

  cmd_t: record
    seg: seg_t;
    final: boolean;
    discard: boolean;
    ver: ver_t;
  end;

  -- commands waiting in the two command stages after the slot decision
  out_t: record
    full: boolean;
    seg: seg_t;
    discard: boolean;
    ver: ver_t;
    left: 0..2;
  end;

  phase_t: enum { S_FREE, S_WAIT, S_REPLAY, S_PIPE, S_CMD };

  slot_rec_t: record
    phase: phase_t;
    seg: seg_t;
    region_known: boolean;
    region_ver: ver_t;
    line_known: array[line_t] of boolean;
    line_ver: array[line_t] of ver_t;
    fetch: boolean;
    fetch_region: boolean;
    fetch_lines: array[line_t] of boolean;
    fetch_ver: ver_t;
    marked: boolean;
    joined: boolean;
    install_region: boolean;
    install_lines: array[line_t] of boolean;
    discard: boolean;
    left: 0..2;
  end;

var
  cycle_toggle: boolean;
  segs: array[seg_t] of seg_rec_t;
  born: seg_count_t;
  hq: array[hq_index_t] of seg_t;
  hq_count: hq_count_t;
  hq_issued: hq_count_t;
  fq: array[fq_index_t] of seg_t;
  fq_count: fq_count_t;
  st_region: look_t;
  st_protect: look_t;
  st_line0: look_t;
  st_line1: look_t;
  st_cmd: out_t;
  oq: array[oq_index_t] of cmd_t;
  oq_count: oq_count_t;
  slots: array[slot_t] of slot_rec_t;
  rc_valid: boolean;
  rc_ver: ver_t;
  pl_valid: array[line_t] of boolean;
  pl_ver: array[line_t] of ver_t;
  mem_ver: ver_t;
  invals_left: 0..INVALS;
  issue_wait: 0..1;
  last_issue_replay: boolean;
  plc_slot_first: boolean;

-- Idle records

procedure clear_look(var l: look_t);
begin
  undefine l;
  l.full := false;
end;

procedure clear_slot(var s: slot_rec_t);
begin
  undefine s;
  s.phase := S_FREE;
end;

procedure clear_out(var o: out_t);
begin
  undefine o;
  o.full := false;
end;

-- Queries

function holds(s: slot_t): boolean;
begin
  return slots[s].phase != S_FREE;
end;

function conn_parked(g: seg_t): boolean;
begin
  for s: slot_t do
    if holds(s) then
      if slots[s].seg < g & segs[slots[s].seg].conn = segs[g].conn then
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
  if st_cmd.full then
    if st_cmd.seg < g & segs[st_cmd.seg].conn = segs[g].conn then
      return true;
    end;
  end;
  return false;
end;

-- Output-queue entries promised to new lookups in the stages
function reserved(): credit_t;
var
  n: credit_t;
begin
  n := 0;
  if st_region.full & !st_region.replay then n := n + 2; end;
  if st_protect.full & !st_protect.replay then n := n + 2; end;
  if st_line0.full & !st_line0.replay then n := n + 2; end;
  if st_line1.full & !st_line1.replay then n := n + 2; end;
  if st_cmd.full then n := n + st_cmd.left; end;
  return n;
end;

function region_in_flight(except: slot_t): boolean;
begin
  for s: slot_t do
    if s != except & holds(s) then
      if (slots[s].fetch & slots[s].fetch_region & !slots[s].marked) | slots[s].install_region then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_in_flight(except: slot_t; l: line_t): boolean;
begin
  for s: slot_t do
    if s != except & holds(s) then
      if (slots[s].fetch & slots[s].fetch_lines[l] & !slots[s].marked) | slots[s].install_lines[l] then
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

function needs_line(g: seg_t; l: line_t): boolean;
begin
  return l = 0 | segs[g].straddle;
end;

-- Placement command port

procedure place(c: cmd_t);
var
  g: seg_t;
begin
  g := c.seg;
  assert segs[g].state = G_LIVE "command for an ended segment";
  for h: seg_t do
    if h < g & segs[h].state = G_LIVE & segs[h].conn = segs[g].conn then
      assert !(segs[g].last & c.final) "message end passed an earlier command of its connection";
      assert segs[h].parked "command passed an earlier segment that is not parked";
    end;
  end;
  if c.discard then
    assert c.final "discard that is not the final command";
    assert segs[g].doomed "discard for a segment that no invalidation ended";
  else
    assert !segs[g].doomed "command for an invalidated STag after its acknowledge";
    assert c.ver = mem_ver "command from a stale entry";
  end;
  segs[g].sent := segs[g].sent + 1;
  if c.final then
    assert c.discard | segs[g].sent = segs[g].pages "final command before the first";
    segs[g].state := G_DONE;
  end;
end;

-- Slot requests: fetch what is missing, or join a fetch in flight
procedure park(s: slot_t; l: look_t);
var
  g: seg_t;
begin
  g := l.seg;
  slots[s].phase := S_WAIT;
  slots[s].fetch := false;
  slots[s].joined := false;
  slots[s].marked := false;
  slots[s].fetch_region := false;
  for i: line_t do
    slots[s].fetch_lines[i] := false;
  end;
  if !l.region_known then
    if region_in_flight(s) then
      slots[s].joined := true;
    else
      slots[s].fetch := true;
      slots[s].fetch_region := true;
    end;
  else
    for i: line_t do
      if needs_line(g, i) & !l.line_known[i] then
        if line_in_flight(s, i) then
          slots[s].joined := true;
        else
          slots[s].fetch := true;
          slots[s].fetch_lines[i] := true;
        end;
      end;
    end;
  end;
  if slots[s].fetch then
    -- context memory is read when the request is taken
    slots[s].fetch_ver := mem_ver;
  end;
end;

-- Lookup outcome at the end of the second page-list cycle
procedure decide(l: look_t; var retire: boolean; var flush: boolean; var cmd_next: out_t);
var
  g: seg_t;
  hit: boolean;
  ver: ver_t;
  found: boolean;
  fence: boolean;
  s: slot_t;
begin
  g := l.seg;
  retire := false;
  flush := false;
  hit := false;
  if segs[g].killed then
    hit := true;
  elsif l.region_known then
    hit := true;
    ver := l.region_ver;
    for i: line_t do
      if needs_line(g, i) then
        if !l.line_known[i] then
          hit := false;
        elsif l.line_ver[i] != ver then
          -- the model keeps one registration per region, so a mixed pair is an error
          error "page-list line and region entry of different registrations";
        end;
      end;
    end;
  end;

  if l.replay then
    s := l.slot;
    slots[s].region_known := l.region_known;
    if l.region_known then
      slots[s].region_ver := l.region_ver;
    end;
    if hit then
      slots[s].phase := S_CMD;
      slots[s].discard := segs[g].killed;
      slots[s].left := segs[g].killed ? 1 : segs[g].pages;
      if !segs[g].killed then
        slots[s].region_ver := ver;
      end;
    else
      park(s, l);
    end;
    return;
  end;

  -- a message end waits behind a parked segment, or behind a queued fence also on a miss
  fence := segs[g].last & ((hit & conn_parked(g)) | conn_fenced(g));
  if hit & !fence then
    cmd_next.full := true;
    cmd_next.seg := g;
    cmd_next.discard := segs[g].killed;
    cmd_next.left := segs[g].killed ? 1 : segs[g].pages;
    if !segs[g].killed then
      cmd_next.ver := ver;
    end;
    retire := true;
    return;
  end;

  found := false;
  for t: slot_t do
    if !found & slots[t].phase = S_FREE then
      s := t;
      found := true;
    end;
  end;
  if FENCE_QUEUE & fence & (!found | fq_count > 0) & fq_count < FQ_DEPTH then
    fq[fq_count] := g;
    fq_count := fq_count + 1;
    segs[g].parked := true;
    retire := true;
    return;
  end;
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
    flush := HOLD_QUEUE;
    return;
  end;
  clear_slot(slots[s]);
  slots[s].seg := g;
  slots[s].fetch := false;
  slots[s].fetch_region := false;
  slots[s].fetch_lines[0] := false;
  slots[s].fetch_lines[1] := false;
  slots[s].marked := false;
  slots[s].joined := false;
  slots[s].install_region := false;
  slots[s].install_lines[0] := false;
  slots[s].install_lines[1] := false;
  slots[s].region_known := l.region_known;
  if l.region_known then
    slots[s].region_ver := l.region_ver;
  end;
  slots[s].line_known := l.line_known;
  slots[s].line_ver := l.line_ver;
  segs[g].parked := true;
  if hit then
    slots[s].phase := S_CMD;
    slots[s].discard := segs[g].killed;
    slots[s].left := segs[g].killed ? 1 : segs[g].pages;
    if !segs[g].killed then
      slots[s].region_ver := ver;
    end;
  else
    park(s, l);
  end;
  retire := true;
end;

startstate
begin
  cycle_toggle := false;
  for g: seg_t do
    undefine segs[g];
    segs[g].state := G_UNBORN;
  end;
  born := 0;
  undefine hq;
  hq_count := 0;
  hq_issued := 0;
  undefine fq;
  fq_count := 0;
  clear_look(st_region);
  clear_look(st_protect);
  clear_look(st_line0);
  clear_look(st_line1);
  clear_out(st_cmd);
  undefine oq;
  oq_count := 0;
  for s: slot_t do
    clear_slot(slots[s]);
  end;
  rc_valid := false;
  undefine rc_ver;
  pl_valid[0] := false;
  pl_valid[1] := false;
  undefine pl_ver;
  mem_ver := 0;
  invals_left := INVALS;
  issue_wait := 0;
  last_issue_replay := false;
  plc_slot_first := false;
end;

-- One clock cycle. The inputs are a header (or none) and its connection, plc_ready,
-- which slot's response arrives (or none) and whether an invalidation is requested.
ruleset arrive: 0..6; conn: conn_t; ready: boolean; rsp: 0..SLOTS; inval: boolean do
  rule "cycle"
    (arrive = 0 | (born < SEGS & hq_count < HQ_DEPTH))
    & (rsp = SLOTS | (slots[rsp].phase = S_WAIT & slots[rsp].fetch))
    & (!inval | invals_left > 0)
  ==>
  var
    c: cmd_t;
    sent: boolean;
    from_slot: boolean;
    pick: slot_t;
    eligible: boolean;
    retire: boolean;
    flush: boolean;
    cmd_next: out_t;
    region_read: boolean;
    line_reads: 0..2;
    g: seg_t;
    s2: slot_t;
    done: boolean;
    n: look_t;
    stall: boolean;
    new_ready: boolean;
  begin
    -- placement port: output queue or slot entry, alternating when both are ready
    eligible := false;
    for s: slot_t do
      if !eligible & slots[s].phase = S_CMD then
        if !(segs[slots[s].seg].last & slots[s].left = 1 & conn_parked(slots[s].seg))
           & !conn_queued(slots[s].seg) then
          eligible := true;
          pick := s;
        end;
      end;
    end;
    if ready & (oq_count > 0 | eligible) then
      from_slot := eligible & (oq_count = 0 | plc_slot_first);
      if from_slot then
        undefine c;
        c.seg := slots[pick].seg;
        c.final := slots[pick].left = 1;
        c.discard := slots[pick].discard;
        if !c.discard then
          c.ver := slots[pick].region_ver;
        end;
        place(c);
        slots[pick].left := slots[pick].left - 1;
        if slots[pick].left = 0 then
          clear_slot(slots[pick]);
        end;
      else
        -- a queued first command of an ended segment leaves no transfer
        if !(oq[0].discard & !oq[0].final) then
          place(oq[0]);
        end;
        for i: oq_index_t do
          if i + 1 < oq_count then
            oq[i] := oq[i + 1];
          end;
        end;
        oq_count := oq_count - 1;
        undefine oq[oq_count];
      end;
      if eligible & oq_count > 0 then
        plc_slot_first := !from_slot;
      end;
    end;

    -- command stage into the output queue
    if st_cmd.full then
      assert oq_count < OQ_DEPTH "output queue overflow";
      undefine c;
      c.seg := st_cmd.seg;
      c.discard := st_cmd.discard;
      c.final := st_cmd.left = 1;
      if !c.discard then
        c.ver := st_cmd.ver;
      end;
      oq[oq_count] := c;
      oq_count := oq_count + 1;
      st_cmd.left := st_cmd.left - 1;
      if st_cmd.left = 0 then
        clear_out(st_cmd);
      end;
    end;

    -- second page-list cycle: slot decision, or else the oldest fence takes a free slot
    clear_out(cmd_next);
    retire := false;
    flush := false;
    if !st_line1.full & fq_count > 0 then
      done := false;
      for s: slot_t do
        if !done & slots[s].phase = S_FREE then
          done := true;
          g := fq[0];
          clear_slot(slots[s]);
          slots[s].seg := g;
          slots[s].fetch := false;
          slots[s].fetch_region := false;
          slots[s].fetch_lines[0] := false;
          slots[s].fetch_lines[1] := false;
          slots[s].marked := false;
          slots[s].joined := false;
          slots[s].install_region := false;
          slots[s].install_lines[0] := false;
          slots[s].install_lines[1] := false;
          slots[s].region_known := false;
          slots[s].line_known[0] := false;
          slots[s].line_known[1] := false;
          if segs[g].killed then
            slots[s].phase := S_CMD;
            slots[s].discard := true;
            slots[s].left := 1;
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
    end;
    if st_line1.full then
      if !st_line1.replay then
        assert hq_issued > 0 & hq[0] = st_line1.seg "holding queue out of order";
      end;
      decide(st_line1, retire, flush, cmd_next);
    end;
    -- without the holding queue a lookup that finds no slot stops the stages
    stall := st_line1.full & !st_line1.replay & !retire & !flush;
    if cmd_next.full then
      assert !st_cmd.full "command stage overrun";
      st_cmd := cmd_next;
    end;
    if retire then
      for i: hq_index_t do
        if i + 1 < hq_count then
          hq[i] := hq[i + 1];
        end;
      end;
      hq_count := hq_count - 1;
      undefine hq[hq_count];
      hq_issued := hq_issued - 1;
    end;

    -- advance the stages, reading the page-list macros on the way
    line_reads := 0;
    region_read := false;
    if !stall then
      clear_look(st_line1);
      if st_line0.full then
        st_line1 := st_line0;
        if st_line1.region_known & segs[st_line1.seg].straddle & !st_line1.line_known[1] then
          line_reads := line_reads + 1;
          st_line1.line_known[1] := pl_valid[1];
          if pl_valid[1] then
            st_line1.line_ver[1] := pl_ver[1];
          end;
        end;
      end;
      clear_look(st_line0);
      if st_protect.full then
        st_line0 := st_protect;
        if st_line0.region_known & !st_line0.line_known[0] then
          line_reads := line_reads + 1;
          st_line0.line_known[0] := pl_valid[0];
          if pl_valid[0] then
            st_line0.line_ver[0] := pl_ver[0];
          end;
        end;
      end;
      assert line_reads <= 1 "page-list macros read twice in one cycle";
      st_protect := st_region;
      clear_look(st_region);

      if flush then
        -- return the stalled lookup and every younger new one to the holding queue
        if st_line1.full & !st_line1.replay then clear_look(st_line1); end;
        if st_line0.full & !st_line0.replay then clear_look(st_line0); end;
        if st_protect.full & !st_protect.replay then clear_look(st_protect); end;
        hq_issued := 0;
      end;

      -- region read: replays and new lookups share one issue every 2 cycles
      eligible := false;
      for s: slot_t do
        if !eligible & slots[s].phase = S_REPLAY then
          eligible := true;
          pick := s;
        end;
      end;
      new_ready := hq_issued < hq_count & (!CREDIT | oq_count + reserved() + 2 <= OQ_DEPTH);
      if eligible & (issue_wait = 0 | !CADENCE) & !(last_issue_replay & new_ready & issue_wait = 0) then
        undefine n;
        n.full := true;
        n.replay := true;
        n.slot := pick;
        n.seg := slots[pick].seg;
        n.region_known := slots[pick].region_known | rc_valid;
        if slots[pick].region_known then
          n.region_ver := slots[pick].region_ver;
        elsif rc_valid then
          n.region_ver := rc_ver;
        end;
        for i: line_t do
          n.line_known[i] := slots[pick].line_known[i];
          if n.line_known[i] then
            n.line_ver[i] := slots[pick].line_ver[i];
          end;
        end;
        st_region := n;
        slots[pick].phase := S_PIPE;
        region_read := true;
        last_issue_replay := true;
        issue_wait := 1;
      elsif issue_wait = 0 & new_ready then
        undefine n;
        n.full := true;
        n.replay := false;
        n.seg := hq[hq_issued];
        n.region_known := rc_valid;
        if rc_valid then
          n.region_ver := rc_ver;
        end;
        n.line_known[0] := false;
        n.line_known[1] := false;
        st_region := n;
        hq_issued := hq_issued + 1;
        region_read := true;
        last_issue_replay := false;
        issue_wait := 1;
      elsif issue_wait > 0 then
        issue_wait := 0;
      end;
    end;

    -- context response for one slot; fills wait for a cycle without a read
    if rsp < SLOTS then
      slots[rsp].fetch := false;
      if !slots[rsp].marked then
        if slots[rsp].fetch_region then
          slots[rsp].region_known := true;
          slots[rsp].region_ver := slots[rsp].fetch_ver;
          slots[rsp].install_region := true;
        end;
        for i: line_t do
          if slots[rsp].fetch_lines[i] then
            slots[rsp].line_known[i] := true;
            slots[rsp].line_ver[i] := slots[rsp].fetch_ver;
            slots[rsp].install_lines[i] := true;
          end;
        end;
      end;
    end;
    for s: slot_t do
      if slots[s].phase = S_WAIT & !slots[s].fetch then
        if !slots[s].joined | (!region_in_flight(s) & !line_in_flight(s, 0) & !line_in_flight(s, 1)) then
          slots[s].phase := S_REPLAY;
          slots[s].joined := false;
        end;
      end;
    end;
    done := false;
    for s: slot_t do
      if holds(s) then
        if !done & !region_read & slots[s].install_region then
          rc_valid := true;
          rc_ver := slots[s].region_ver;
          slots[s].install_region := false;
          done := true;
        end;
      end;
    end;
    done := line_reads > 0;
    for s: slot_t do
      if holds(s) then
        for i: line_t do
          if !done & slots[s].install_lines[i] then
            pl_valid[i] := true;
            pl_ver[i] := slots[s].line_ver[i];
            slots[s].install_lines[i] := false;
            done := true;
          end;
        end;
      end;
    end;

    -- invalidation: compare, clear and mark in this cycle, then acknowledge
    if inval then
      mem_ver := mem_ver + 1;
      invals_left := invals_left - 1;
      for g2: seg_t do
        if segs[g2].state = G_LIVE then
          segs[g2].doomed := true;
        end;
      end;
      -- holding-queue entries stay there while in the stages, so this covers the region read
      if COMPARE_READ then
        for i: hq_index_t do
          if i < hq_count then
            segs[hq[i]].killed := true;
          end;
        end;
      end;
      for i: fq_index_t do
        if i < fq_count then
          segs[fq[i]].killed := true;
        end;
      end;
      if st_protect.full then segs[st_protect.seg].killed := true; end;
      if st_line0.full then segs[st_line0.seg].killed := true; end;
      if st_line1.full then segs[st_line1.seg].killed := true; end;
      if st_cmd.full then
        segs[st_cmd.seg].killed := true;
        st_cmd.discard := true;
        st_cmd.left := 1;
        undefine st_cmd.ver;
      end;
      for i: oq_index_t do
        if i < oq_count then
          segs[oq[i].seg].killed := true;
          oq[i].discard := true;
          undefine oq[i].ver;
        end;
      end;
      for s: slot_t do
        if holds(s) then
          segs[slots[s].seg].killed := true;
          slots[s].marked := true;
          slots[s].install_region := false;
          slots[s].install_lines[0] := false;
          slots[s].install_lines[1] := false;
          if slots[s].phase != S_PIPE then
            slots[s].phase := S_CMD;
            slots[s].discard := true;
            slots[s].left := 1;
          end;
        end;
      end;
      rc_valid := false;
      undefine rc_ver;
      pl_valid[0] := false;
      pl_valid[1] := false;
      undefine pl_ver;
    end;

    -- header from the stream (codes 1 to 6: pages, line straddle and L bit)
    if arrive > 0 then
      g := born;
      segs[g].state := G_LIVE;
      segs[g].conn := conn;
      segs[g].last := ((arrive - 1) % 2) = 1;
      segs[g].pages := (((arrive - 1) / 2) % 3) = 0 ? 1 : 2;
      segs[g].straddle := (((arrive - 1) / 2) % 3) = 2;
      segs[g].killed := false;
      segs[g].parked := false;
      segs[g].doomed := false;
      segs[g].sent := 0;
      hq[hq_count] := g;
      hq_count := hq_count + 1;
      born := born + 1;
    end;
  end;
end;

-- Ownership
invariant "a slot is owned by one segment"
  forall a: slot_t do forall b: slot_t do
    (a != b & holds(a) & holds(b)) -> slots[a].seg != slots[b].seg
  end end;

-- Deadlock: a state that cannot move is an error unless every segment has its final
-- command and every slot is free, where this rule keeps the checker moving.
rule "quiescent"
  (forall g: seg_t do segs[g].state != G_LIVE end)
  & (forall s: slot_t do slots[s].phase = S_FREE end)
==>
begin
  cycle_toggle := !cycle_toggle;
end;
