-- Cycle model of one slice pipeline with the top around it

-- One rule firing is one clock cycle. Every register is read as it stood at
-- the start of the cycle (the copy in now) and written for the next one, so
-- stages see each other exactly as the flops do. The top side is kept as
-- small as its timing allows: one lookup tag, one alloc credit, and a fetch
-- issued as soon as its notice arrives. Between two clock edges the command
-- processor, the dispatcher and the read channel may each load one input
-- register of the top, which the next clock takes.

const
  NROW : 2;
  NENTRY : 3;
  NEPOCH : 4;
  NHANDLE : 2;
  DEPTH : 2;
  FILL_SLOTS : 2;
  PORT_WAIT : 4;
  -- A larger budget runs past five minutes
  WORD_BUDGET : 3;
  LOOKUP_BUDGET : 1;

type
  row_t : scalarset(NROW);
  entry_t : scalarset(NENTRY);
  handle_t : scalarset(NHANDLE);
  epoch_t : 0..NEPOCH-1;
  depth_t : 0..DEPTH;

  word_t : record
    mask : boolean;
    last : boolean;
    epoch : epoch_t;
    row : row_t;
    handle : handle_t;
  end;

  version_t : record
    valid : boolean;
    start : epoch_t;
    entry : entry_t;
  end;

  chain_t : array [0..DEPTH-1] of version_t;

  entry_state_t : enum { FREE, FETCHING, FILLED, FAILED };

  entry_rec : record
    state : entry_state_t;
    release : boolean;
    start : epoch_t;
    settled : boolean;
    retire : epoch_t;
    retired : boolean;
    data : handle_t;
    -- ghost: the bind that allocated it
    handle : handle_t;
  end;

  -- Bind stages. handle holds the handle regfile read in B2, chain the
  -- chain read in B3 and B4, entry the allocation in B5.
  bind_stage_t : record
    valid : boolean;
    word : word_t;
    mismatch : boolean;
    handle : handle_t;
    wait : 0..PORT_WAIT;
    chain : chain_t;
    entry : entry_t;
  end;

  status_t : enum { PENDING, LK_OK, LK_ERROR, REPLAY_BUSY, REPLAY_FETCH, REPLAY_UNBOUND };

  lookup_stage_t : record
    valid : boolean;
    row : row_t;
    epoch : epoch_t;
    status : status_t;
    chain : chain_t;
    settled : array [0..DEPTH-1] of boolean;
    oldest : epoch_t;
    data : handle_t;
  end;

  -- Ring word for this slice
  fill_word_t : record
    valid : boolean;
    entry : entry_t;
    row : row_t;
    failed : boolean;
  end;

  drain_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

  slice_t : record
    -- tables
    handle_rf : array [row_t] of handle_t;
    chain_rf : array [row_t] of chain_t;
    slot_valid : array [row_t] of boolean;
    refetch : array [row_t] of boolean;
    entries : array [entry_t] of entry_rec;
    written : array [epoch_t] of boolean;
    oldest : epoch_t;
    alloc_credit : boolean;
    -- bind pipeline
    b0 : bind_stage_t;
    b1 : bind_stage_t;
    b2 : bind_stage_t;
    b3 : bind_stage_t;
    b4 : bind_stage_t;
    b5 : bind_stage_t;
    -- lookup pipeline and response register
    l1 : lookup_stage_t;
    l2 : lookup_stage_t;
    l3 : lookup_stage_t;
    l4 : lookup_stage_t;
    rsp : lookup_stage_t;
    -- fills
    fill_buffer : array [0..FILL_SLOTS-1] of fill_word_t;
    fill_count : 0..FILL_SLOTS;
    fill_done : boolean;
    -- drain broadcast
    d1 : drain_t;
    d2 : drain_t;
  end;

  epoch_rec : record
    live : boolean;
    last_sent : boolean;
    bound : boolean;
    -- ghost: handle in force for each row at this epoch, undefined when unbound
    binding : array [row_t] of handle_t;
  end;

  tag_state_t : enum { IDLE, QUEUED, IN_FLIGHT, WAIT_FILL, READY, RETRY };

  top_t : record
    -- command link input register
    link_valid : boolean;
    link : word_t;
    epoch : epoch_t;
    in_draw : boolean;
    oldest : epoch_t;
    epochs : array [epoch_t] of epoch_rec;
    current_binding : array [row_t] of handle_t;
    bind_credit : boolean;
    -- range builder and read channel
    notice_valid : boolean;
    notice : entry_t;
    notice_row : row_t;
    fetching : array [entry_t] of boolean;
    fetch_row : array [entry_t] of row_t;
    ring : fill_word_t;
    -- the one lookup tag
    tag : tag_state_t;
    tag_row : row_t;
    tag_epoch : epoch_t;
    fill_seen : boolean;
    -- traffic still to come
    words_left : 0..WORD_BUDGET;
    lookups_left : 0..LOOKUP_BUDGET;
    -- set once the block has gone quiet
    done : boolean;
  end;

var
  slice : slice_t;
  top : top_t;

-- Epoch arithmetic

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % NEPOCH;
end;

function prev_epoch(e : epoch_t) : epoch_t;
begin
  return (e + NEPOCH - 1) % NEPOCH;
end;

function age(e : epoch_t; oldest : epoch_t) : epoch_t;
begin
  return (e + NEPOCH - oldest) % NEPOCH;
end;

-- Chains

procedure clear_version(var v : version_t);
begin
  v.valid := false;
  undefine v.start;
  undefine v.entry;
end;

-- True when every epoch before the start of v has drained. drain is the
-- drain being compared in this cycle, which counts as drained already.
function covers_window(s : slice_t; v : version_t; drain : drain_t) : boolean;
begin
  if s.entries[v.entry].settled | v.start = s.oldest then
    return true;
  end;
  return drain.valid & v.start = next_epoch(drain.epoch);
end;

-- Versions of c that some live epoch can still see
function live_versions(s : slice_t; c : chain_t; drain : drain_t) : depth_t;
begin
  for i := 0 to DEPTH-1 do
    if !c[i].valid then
      return i;
    end;
    if covers_window(s, c[i], drain) then
      return i + 1;
    end;
  end;
  return DEPTH;
end;

-- Version of a lookup picks from its chain and the settled flags and
-- oldest epoch registered with it, DEPTH when none
function pick(l : lookup_stage_t) : depth_t;
begin
  for i := 0 to DEPTH-1 do
    if !l.chain[i].valid then
      return DEPTH;
    end;
    if l.settled[i] | age(l.chain[i].start, l.oldest) <= age(l.epoch, l.oldest) then
      return i;
    end;
  end;
  return DEPTH;
end;

-- Pipeline helpers

procedure clear_bind_stage(var b : bind_stage_t);
begin
  b.valid := false;
  undefine b.word;
  b.mismatch := false;
  undefine b.handle;
  b.wait := 0;
  for i := 0 to DEPTH-1 do
    clear_version(b.chain[i]);
  end;
  undefine b.entry;
end;

procedure clear_lookup_stage(var l : lookup_stage_t);
begin
  l.valid := false;
  undefine l.row;
  undefine l.epoch;
  l.status := PENDING;
  for i := 0 to DEPTH-1 do
    clear_version(l.chain[i]);
    l.settled[i] := false;
  end;
  undefine l.oldest;
  undefine l.data;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.state := FREE;
  e.release := false;
  undefine e.start;
  e.settled := false;
  undefine e.retire;
  e.retired := false;
  undefine e.data;
  undefine e.handle;
end;

-- An entry goes back to the free list only once its fetch has returned
procedure release_entry(var e : entry_rec);
begin
  assert e.state != FREE "release of a free entry";
  if e.state = FETCHING then
    e.release := true;
    e.retired := false;
    undefine e.retire;
    undefine e.start;
    e.settled := false;
    undefine e.handle;
  else
    clear_entry(e);
  end;
end;

-- A bind stage that writes its row when it reaches B5
function writes_row(b : bind_stage_t; r : row_t) : boolean;
begin
  return b.valid & b.mismatch & b.word.row = r;
end;

function any_free(s : slice_t) : boolean;
begin
  return exists x : entry_t do s.entries[x].state = FREE end;
end;

-- Rebind in place when the newest version belongs to the same draw
function same_draw(s : slice_t; c : chain_t; w : word_t) : boolean;
begin
  return c[0].valid & !s.entries[c[0].entry].settled & c[0].start = w.epoch;
end;

-- Versions after the word in B4 is pushed, dead ones dropped
function pushed_versions(s : slice_t; b : bind_stage_t; drain : drain_t) : 0..DEPTH+1;
var w : word_t;
begin
  w := b.word;
  if same_draw(s, b.chain, w) then
    return live_versions(s, b.chain, drain);
  end;
  if !b.chain[0].valid | w.epoch = s.oldest | (drain.valid & w.epoch = next_epoch(drain.epoch)) then
    return 1;
  end;
  return live_versions(s, b.chain, drain) + 1;
end;

-- Renumbering: every epoch moves down by one after each drain, so that the
-- oldest epoch of the slice stays 0. Only differences of epochs are ever
-- compared, so this merges the four rotations of a state.

function down(e : epoch_t) : epoch_t;
begin
  return prev_epoch(e);
end;

procedure down_version(var v : version_t);
begin
  if !isundefined(v.start) then
    v.start := down(v.start);
  end;
end;

procedure down_bind(var b : bind_stage_t);
begin
  if !isundefined(b.word.epoch) then
    b.word.epoch := down(b.word.epoch);
  end;
  for i := 0 to DEPTH-1 do
    down_version(b.chain[i]);
  end;
end;

procedure down_lookup(var l : lookup_stage_t);
begin
  if !isundefined(l.epoch) then
    l.epoch := down(l.epoch);
  end;
  if !isundefined(l.oldest) then
    l.oldest := down(l.oldest);
  end;
  for i := 0 to DEPTH-1 do
    down_version(l.chain[i]);
  end;
end;

procedure renumber();
var epochs : array [epoch_t] of epoch_rec;
var written : array [epoch_t] of boolean;
begin
  epochs := top.epochs;
  written := slice.written;
  for e : epoch_t do
    top.epochs[down(e)] := epochs[e];
    slice.written[down(e)] := written[e];
  end;
  top.epoch := down(top.epoch);
  top.oldest := down(top.oldest);
  if !isundefined(top.tag_epoch) then
    top.tag_epoch := down(top.tag_epoch);
  end;
  slice.oldest := down(slice.oldest);
  for r : row_t do
    for i := 0 to DEPTH-1 do
      down_version(slice.chain_rf[r][i]);
    end;
  end;
  for x : entry_t do
    if !isundefined(slice.entries[x].start) then
      slice.entries[x].start := down(slice.entries[x].start);
    end;
    if !isundefined(slice.entries[x].retire) then
      slice.entries[x].retire := down(slice.entries[x].retire);
    end;
  end;
  down_bind(slice.b0);
  down_bind(slice.b1);
  down_bind(slice.b2);
  down_bind(slice.b3);
  down_bind(slice.b4);
  down_bind(slice.b5);
  down_lookup(slice.l1);
  down_lookup(slice.l2);
  down_lookup(slice.l3);
  down_lookup(slice.l4);
  down_lookup(slice.rsp);
  if !isundefined(slice.d1.epoch) then
    slice.d1.epoch := down(slice.d1.epoch);
  end;
  if !isundefined(slice.d2.epoch) then
    slice.d2.epoch := down(slice.d2.epoch);
  end;
end;

-- Top side

function drain_ready(t : top_t) : boolean;
begin
  return t.epochs[t.oldest].live & t.epochs[t.oldest].last_sent & t.epochs[t.oldest].bound
    & !(t.tag != IDLE & t.tag_epoch = t.oldest);
end;

function link_ready(t : top_t) : boolean;
begin
  return t.bind_credit & (t.in_draw | !t.epochs[t.epoch].live);
end;

-- The command processor has sent its last beat. From now on no new lookup
-- starts, and the top closes the open draw, drains and lets the read
-- channel answer as soon as it can. A RETRY is sent again once the draw is
-- written, since until then it changes nothing.
function settling() : boolean;
begin
  return top.words_left = 0;
end;

function fetch_pending() : boolean;
begin
  return exists x : entry_t do top.fetching[x] end;
end;

-- Something the top must still load before the next clock while settling
function top_owes_input() : boolean;
begin
  return settling()
    & ((top.in_draw & !top.link_valid) | (fetch_pending() & !top.ring.valid)
       | (top.tag = RETRY & slice.written[top.tag_epoch]));
end;

function quiet() : boolean;
begin
  return settling() & !top.in_draw & !top.link_valid & top.tag = IDLE & !top.notice_valid
    & !fetch_pending() & !top.ring.valid
    & (forall e : epoch_t do !top.epochs[e].live end)
    & !slice.b0.valid & !slice.b1.valid & !slice.b2.valid & !slice.b3.valid
    & !slice.b4.valid & !slice.b5.valid
    & !slice.l1.valid & !slice.l2.valid & !slice.l3.valid & !slice.l4.valid & !slice.rsp.valid
    & slice.fill_count = 0 & !slice.d1.valid & !slice.d2.valid;
end;

-- One clock cycle

procedure cycle(drain : boolean);
var now : slice_t;
var t : top_t;
var b4_moves : boolean;
var b4_free : boolean;
var b3_moves : boolean;
var b3_free : boolean;
var b2_moves : boolean;
var b2_free : boolean;
var b1_moves : boolean;
var b1_free : boolean;
var b0_moves : boolean;
var port_taken : boolean;
var new_chain : chain_t;
var chain : chain_t;
var n : depth_t;
var x : entry_t;
var i : depth_t;
var w : word_t;
var w2 : word_t;
var valid : boolean;
var handle : handle_t;
var refetch : boolean;
var fill_write : boolean;
var f : fill_word_t;
var e : epoch_t;
var renumbered : boolean;
begin
  now := slice;
  t := top;
  renumbered := false;

  ---------------------------------------------------------------- drain

  if now.d2.valid then
    e := now.d2.epoch;
    assert e = now.oldest & now.written[e] "drain that the slice does not expect";
    for y : entry_t do
      if now.entries[y].state != FREE & !now.entries[y].release then
        if now.entries[y].retired & now.entries[y].retire = e then
          release_entry(slice.entries[y]);
          cover "drain frees a retired entry" true;
        elsif !now.entries[y].settled & now.entries[y].start = e then
          slice.entries[y].settled := true;
          cover "drain settles an entry" true;
          undefine slice.entries[y].start;
        end;
      end;
    end;
    slice.written[e] := false;
    slice.oldest := next_epoch(e);
    renumbered := true;
  end;
  slice.d2 := now.d1;
  if drain then
    slice.d1.valid := true;
    slice.d1.epoch := t.oldest;
  else
    slice.d1.valid := false;
    undefine slice.d1.epoch;
  end;

  ---------------------------------------------------------------- fills

  -- The fill buffer takes the RAMs when no lookup addresses them in L3, or
  -- at once when it is full, which replays that lookup.
  fill_write := now.fill_count > 0 & (!now.l3.valid | now.fill_count = FILL_SLOTS);
  slice.fill_done := fill_write;
  if fill_write then
    f := now.fill_buffer[0];
    assert slice.entries[f.entry].state = FETCHING "fill for an entry that is not fetching";
    if slice.entries[f.entry].release then
      clear_entry(slice.entries[f.entry]);
      cover "fill frees a released entry" true;
    elsif f.failed then
      slice.entries[f.entry].state := FAILED;
      -- a rebind of the row in B5 in this cycle clears it again below
      slice.refetch[f.row] := true;
      cover "failed fill sets the refetch flag" true;
    else
      slice.entries[f.entry].state := FILLED;
      slice.entries[f.entry].data := slice.entries[f.entry].handle;
    end;
    for k := 0 to FILL_SLOTS-2 do
      slice.fill_buffer[k] := now.fill_buffer[k+1];
    end;
    undefine slice.fill_buffer[FILL_SLOTS-1];
    slice.fill_buffer[FILL_SLOTS-1].valid := false;
    slice.fill_count := now.fill_count - 1;
  end;
  if t.ring.valid then
    assert slice.fill_count < FILL_SLOTS "fill buffer overflow";
    slice.fill_buffer[slice.fill_count] := t.ring;
    slice.fill_count := slice.fill_count + 1;
  end;

  ---------------------------------------------------------------- bind moves

  b4_moves := false;
  if now.b4.valid then
    if !now.b4.mismatch then
      b4_moves := true;
    else
      b4_moves := now.alloc_credit & any_free(now) & pushed_versions(now, now.b4, now.d2) <= DEPTH;
      cover "bind held on a full chain" pushed_versions(now, now.b4, now.d2) > DEPTH;
      cover "bind held with no free entry" !any_free(now);
      cover "bind held for a notice credit" !now.alloc_credit;
    end;
  end;
  b4_free := !now.b4.valid | b4_moves;
  b3_moves := now.b3.valid & b4_free;
  b3_free := !now.b3.valid | b3_moves;

  -- B2 compare against the regfile word or the newest stage ahead that
  -- will write the same row
  valid := false;
  refetch := false;
  undefine handle;
  undefine w2;
  if now.b2.valid then
    w2 := now.b2.word;
  end;
  if now.b2.valid & w2.mask then
    if writes_row(now.b3, w2.row) then
      cover "B2 compares with the handle in B3" true;
      valid := true;
      handle := now.b3.word.handle;
    elsif writes_row(now.b4, w2.row) then
      cover "B2 compares with the handle in B4" true;
      valid := true;
      handle := now.b4.word.handle;
    elsif writes_row(now.b5, w2.row) then
      cover "B2 compares with the handle in B5" true;
      valid := true;
      handle := now.b5.word.handle;
    else
      valid := now.slot_valid[w2.row];
      refetch := now.refetch[w2.row];
      if valid then
        handle := now.b2.handle;
      end;
    end;
  end;

  port_taken := false;
  b2_moves := false;
  if now.b2.valid & b3_free then
    if !w2.mask then
      b2_moves := true;
    elsif valid & handle = w2.handle & !refetch then
      b2_moves := true;
    elsif !now.l1.valid | now.b2.wait = PORT_WAIT then
      b2_moves := true;
      port_taken := true;
      cover "bind takes the chain port from a lookup" now.l1.valid;
    end;
  end;
  b2_free := !now.b2.valid | b2_moves;
  b1_moves := now.b1.valid & b2_free;
  b1_free := !now.b1.valid | b1_moves;
  b0_moves := now.b0.valid & b1_free;

  ---------------------------------------------------------------- B5

  clear_bind_stage(slice.b5);
  if now.b5.valid then
    w := now.b5.word;
    if now.b5.mismatch then
      slice.handle_rf[w.row] := w.handle;
      slice.chain_rf[w.row] := now.b5.chain;
      slice.slot_valid[w.row] := true;
      slice.refetch[w.row] := false;
      assert !t.notice_valid "notice without a credit";
      top.notice_valid := true;
      top.notice := now.b5.entry;
      top.notice_row := w.row;
    end;
    if w.last then
      slice.written[w.epoch] := true;
      assert t.epochs[w.epoch].live & t.epochs[w.epoch].last_sent & !t.epochs[w.epoch].bound
        "bound report that the top does not expect";
      top.epochs[w.epoch].bound := true;
    end;
  end;

  ---------------------------------------------------------------- B4

  clear_bind_stage(slice.b4);
  if b4_moves then
    slice.b5 := now.b4;
    if now.b4.mismatch then
      w := now.b4.word;
      chain := now.b4.chain;
      undefine x;
      for y : entry_t do
        if isundefined(x) & now.entries[y].state = FREE then
          x := y;
        end;
      end;
      n := live_versions(now, chain, now.d2);
      for k := 0 to DEPTH-1 do
        clear_version(new_chain[k]);
      end;
      if same_draw(now, chain, w) then
        cover "rebind within one draw" true;
        release_entry(slice.entries[chain[0].entry]);
        new_chain := chain;
        new_chain[0].entry := x;
      elsif chain[0].valid & (w.epoch = now.oldest | (now.d2.valid & w.epoch = next_epoch(now.d2.epoch))) then
        -- every epoch before this one has drained, so the old chain is dead
        cover "retire meets the drain of its epoch" now.d2.valid;
        release_entry(slice.entries[chain[0].entry]);
        new_chain[0].valid := true;
        new_chain[0].start := w.epoch;
        new_chain[0].entry := x;
      else
        if chain[0].valid then
          slice.entries[chain[0].entry].retire := prev_epoch(w.epoch);
          slice.entries[chain[0].entry].retired := true;
        end;
        for k := 1 to DEPTH-1 do
          if k <= n then
            new_chain[k] := chain[k-1];
          end;
        end;
        new_chain[0].valid := true;
        new_chain[0].start := w.epoch;
        new_chain[0].entry := x;
      end;
      assert t.epochs[w.epoch].live "allocation at an epoch that has drained";
      slice.entries[x].state := FETCHING;
      slice.entries[x].release := false;
      slice.entries[x].start := w.epoch;
      slice.entries[x].settled := false;
      slice.entries[x].retired := false;
      undefine slice.entries[x].retire;
      undefine slice.entries[x].data;
      slice.entries[x].handle := w.handle;
      slice.b5.chain := new_chain;
      slice.b5.entry := x;
      slice.alloc_credit := false;
    end;
  elsif now.b4.valid then
    slice.b4 := now.b4;
  end;

  ---------------------------------------------------------------- B3

  -- The chain follows every write ahead of it: B4's new chain when B4 moves
  -- on, else B5's write, which lands on this edge.
  if now.b3.valid then
    chain := now.b3.chain;
    if now.b3.mismatch then
      if b4_moves & writes_row(now.b4, now.b3.word.row) then
        chain := slice.b5.chain;
        cover "B3 takes the chain that B4 builds" true;
      elsif writes_row(now.b5, now.b3.word.row) then
        chain := now.b5.chain;
        cover "B3 takes the chain that B5 writes" true;
      end;
    end;
    if b3_moves then
      slice.b4 := now.b3;
      slice.b4.chain := chain;
      clear_bind_stage(slice.b3);
    else
      slice.b3 := now.b3;
      slice.b3.chain := chain;
    end;
  else
    clear_bind_stage(slice.b3);
  end;

  ---------------------------------------------------------------- B2

  if b2_moves then
    slice.b3 := now.b2;
    slice.b3.mismatch := w2.mask & !(valid & handle = w2.handle & !refetch);
    slice.b3.wait := 0;
    undefine slice.b3.handle;
    if slice.b3.mismatch then
      -- chain read in this cycle, so a write by B5 lands on the read edge
      if writes_row(now.b5, w2.row) then
        slice.b3.chain := now.b5.chain;
        cover "chain read with the write on its edge" true;
      else
        slice.b3.chain := now.chain_rf[w2.row];
      end;
    end;
    clear_bind_stage(slice.b2);
  elsif now.b2.valid then
    slice.b2 := now.b2;
    if w2.mask & writes_row(now.b5, w2.row) then
      slice.b2.handle := now.b5.word.handle;
    end;
    if b3_free & now.l1.valid & now.b2.wait < PORT_WAIT then
      cover "bind yields the chain port to a lookup" true;
      slice.b2.wait := now.b2.wait + 1;
    end;
  else
    clear_bind_stage(slice.b2);
  end;

  ---------------------------------------------------------------- B1, B0

  if b1_moves then
    slice.b2 := now.b1;
    w := now.b1.word;
    if w.mask then
      -- regfile read in B1, with the write that lands on the same edge
      if writes_row(now.b5, w.row) then
        slice.b2.handle := now.b5.word.handle;
        cover "handle read with the write on its edge" true;
      elsif now.slot_valid[w.row] then
        slice.b2.handle := now.handle_rf[w.row];
      end;
    end;
  end;
  if b1_moves | !now.b1.valid then
    clear_bind_stage(slice.b1);
  end;
  if b0_moves then
    slice.b1 := now.b0;
    clear_bind_stage(slice.b0);
    top.bind_credit := true;
  end;

  ---------------------------------------------------------------- lookups

  -- response register, seen by the top in this cycle
  clear_lookup_stage(slice.rsp);
  if now.l4.valid then
    slice.rsp := now.l4;
  end;

  -- L4: RAM data was read at the end of L3, so it just moves on
  clear_lookup_stage(slice.l4);
  if now.l3.valid then
    slice.l4.valid := true;
    slice.l4.row := now.l3.row;
    slice.l4.epoch := now.l3.epoch;
    slice.l4.status := now.l3.status;
    if now.l3.status = PENDING then
      i := pick(now.l3);
      if i = DEPTH then
        assert isundefined(t.epochs[now.l3.epoch].binding[now.l3.row])
          "lookup finds no version of a bound slot";
        slice.l4.status := LK_ERROR;
      else
        x := now.l3.chain[i].entry;
        assert !isundefined(t.epochs[now.l3.epoch].binding[now.l3.row])
          "lookup finds a version of an unbound slot";
        assert now.entries[x].state != FREE & !now.entries[x].release
          "lookup reads a released entry";
        assert now.entries[x].handle = t.epochs[now.l3.epoch].binding[now.l3.row]
          "lookup picks the wrong version";
        switch now.entries[x].state
        case FETCHING:
          slice.l4.status := REPLAY_FETCH;
          cover "lookup replayed for a fetch" true;
        case FAILED:
          cover "lookup finds a failed read" true;
          slice.l4.status := LK_ERROR;
        case FILLED:
          if now.fill_count = FILL_SLOTS then
            slice.l4.status := REPLAY_BUSY;
            cover "lookup replayed for a full fill buffer" true;
          else
            slice.l4.status := LK_OK;
            slice.l4.data := now.entries[x].data;
          end;
        end;
      end;
    end;
  end;

  -- L2: settled flags and the oldest epoch registered with the chain
  clear_lookup_stage(slice.l3);
  if now.l2.valid then
    slice.l3 := now.l2;
    for k := 0 to DEPTH-1 do
      if now.l2.chain[k].valid then
        slice.l3.settled[k] := now.entries[now.l2.chain[k].entry].settled;
      end;
    end;
    slice.l3.oldest := now.oldest;
  end;

  -- L1: chain read
  clear_lookup_stage(slice.l2);
  if now.l1.valid then
    slice.l2 := now.l1;
    if writes_row(now.b5, now.l1.row) | port_taken then
      slice.l2.status := REPLAY_BUSY;
      cover "lookup replayed for a chain write or a taken port" true;
    elsif !now.written[now.l1.epoch] then
      slice.l2.status := REPLAY_UNBOUND;
      cover "lookup answered RETRY" true;
    else
      slice.l2.chain := now.chain_rf[now.l1.row];
    end;
  end;

  clear_lookup_stage(slice.l1);
  if t.tag = QUEUED | t.tag = READY then
    slice.l1.valid := true;
    slice.l1.row := t.tag_row;
    slice.l1.epoch := t.tag_epoch;
  end;

  ---------------------------------------------------------------- top

  -- range builder: a notice becomes a fetch and returns its credit
  if t.notice_valid then
    top.fetching[t.notice] := true;
    top.fetch_row[t.notice] := t.notice_row;
    top.notice_valid := false;
    undefine top.notice;
    undefine top.notice_row;
    slice.alloc_credit := true;
  end;
  top.ring.valid := false;
  undefine top.ring.entry;
  undefine top.ring.row;
  undefine top.ring.failed;

  -- lookup tag: a fill-written pulse counts from the issue cycle on
  if now.fill_done then
    if t.tag = IN_FLIGHT then
      top.fill_seen := true;
    elsif t.tag = WAIT_FILL then
      top.tag := READY;
    end;
  end;
  if now.rsp.valid then
    assert t.tag = IN_FLIGHT & now.rsp.row = t.tag_row & now.rsp.epoch = t.tag_epoch
      "response that the top does not expect";
    switch now.rsp.status
    case LK_OK:
      assert now.rsp.data = t.epochs[t.tag_epoch].binding[t.tag_row] "lookup returns wrong data";
      top.tag := IDLE;
    case LK_ERROR:
      top.tag := IDLE;
    case REPLAY_BUSY:
      top.tag := READY;
    case REPLAY_UNBOUND:
      top.tag := RETRY;
    case REPLAY_FETCH:
      top.tag := (t.fill_seen | now.fill_done) ? READY : WAIT_FILL;
      cover "fill seen before the fetch replay arrives" t.fill_seen | now.fill_done;
    else
      error "response without a status";
    end;
    if top.tag = IDLE then
      undefine top.tag_row;
      undefine top.tag_epoch;
    end;
    top.fill_seen := false;
  end;
  if t.tag = QUEUED | t.tag = READY then
    top.tag := IN_FLIGHT;
    top.fill_seen := now.fill_done;
  end;

  -- drain of the oldest epoch
  if drain then
    top.epochs[t.oldest].live := false;
    top.epochs[t.oldest].last_sent := false;
    top.epochs[t.oldest].bound := false;
    for r : row_t do
      undefine top.epochs[t.oldest].binding[r];
    end;
    top.oldest := next_epoch(t.oldest);
  end;

  -- command link: the beat in the input register goes to B0 when it can
  if t.link_valid & link_ready(t) then
    w := t.link;
    w.epoch := t.epoch;
    if !t.in_draw then
      top.in_draw := true;
      top.epochs[t.epoch].live := true;
      top.epochs[t.epoch].last_sent := false;
      top.epochs[t.epoch].bound := false;
      top.epochs[t.epoch].binding := t.current_binding;
    end;
    if w.mask then
      top.current_binding[w.row] := w.handle;
      top.epochs[t.epoch].binding[w.row] := w.handle;
    end;
    if w.last then
      top.epochs[t.epoch].last_sent := true;
      top.in_draw := false;
      top.epoch := next_epoch(t.epoch);
    end;
    slice.b0.valid := true;
    slice.b0.word := w;
    top.bind_credit := false;
    top.link_valid := false;
    undefine top.link;
  end;

  if renumbered then
    renumber();
  end;
end;

-- Start after reset

startstate
begin
  for r : row_t do
    undefine slice.handle_rf[r];
    for i := 0 to DEPTH-1 do
      clear_version(slice.chain_rf[r][i]);
    end;
    slice.slot_valid[r] := false;
    slice.refetch[r] := false;
  end;
  for x : entry_t do
    clear_entry(slice.entries[x]);
  end;
  for e : epoch_t do
    slice.written[e] := false;
  end;
  slice.oldest := 0;
  slice.alloc_credit := true;
  clear_bind_stage(slice.b0);
  clear_bind_stage(slice.b1);
  clear_bind_stage(slice.b2);
  clear_bind_stage(slice.b3);
  clear_bind_stage(slice.b4);
  clear_bind_stage(slice.b5);
  clear_lookup_stage(slice.l1);
  clear_lookup_stage(slice.l2);
  clear_lookup_stage(slice.l3);
  clear_lookup_stage(slice.l4);
  clear_lookup_stage(slice.rsp);
  for k := 0 to FILL_SLOTS-1 do
    undefine slice.fill_buffer[k];
    slice.fill_buffer[k].valid := false;
  end;
  slice.fill_count := 0;
  slice.fill_done := false;
  slice.d1.valid := false;
  undefine slice.d1.epoch;
  slice.d2.valid := false;
  undefine slice.d2.epoch;

  top.link_valid := false;
  undefine top.link;
  top.epoch := 0;
  top.in_draw := false;
  top.oldest := 0;
  for e : epoch_t do
    top.epochs[e].live := false;
    top.epochs[e].last_sent := false;
    top.epochs[e].bound := false;
    for r : row_t do
      undefine top.epochs[e].binding[r];
    end;
  end;
  for r : row_t do
    undefine top.current_binding[r];
  end;
  top.bind_credit := true;
  top.notice_valid := false;
  undefine top.notice;
  undefine top.notice_row;
  for x : entry_t do
    top.fetching[x] := false;
    undefine top.fetch_row[x];
  end;
  top.ring.valid := false;
  undefine top.ring.entry;
  undefine top.ring.row;
  undefine top.ring.failed;
  top.tag := IDLE;
  undefine top.tag_row;
  undefine top.tag_epoch;
  top.fill_seen := false;
  top.words_left := WORD_BUDGET;
  top.lookups_left := LOOKUP_BUDGET;
  top.done := false;
end;

-- Inputs loaded between two clock edges

ruleset r : row_t; h : handle_t; last : boolean do
  rule "command processor offers a beat"
    !top.link_valid & top.words_left > 0
  ==>
  begin
    top.link_valid := true;
    top.link.mask := true;
    top.link.last := last;
    top.link.row := r;
    top.link.handle := h;
    top.words_left := top.words_left - 1;
  end;
end;

-- A draw whose last beat has no lane for this slice
rule "command processor offers an end beat"
  !top.link_valid & top.in_draw
==>
begin
  top.link_valid := true;
  top.link.mask := false;
  top.link.last := true;
end;

ruleset r : row_t; e : epoch_t do
  rule "dispatcher request"
    top.tag = IDLE & top.lookups_left > 0 & top.epochs[e].live & !settling()
  ==>
  begin
    top.tag := QUEUED;
    top.tag_row := r;
    top.tag_epoch := e;
    top.lookups_left := top.lookups_left - 1;
  end;
end;

rule "dispatcher sends a RETRY again"
  top.tag = RETRY & (!settling() | slice.written[top.tag_epoch])
==>
begin
  top.tag := QUEUED;
end;

ruleset x : entry_t; failed : boolean do
  rule "read data for a fetch"
    top.fetching[x] & !top.ring.valid
  ==>
  begin
    top.ring.valid := true;
    top.ring.entry := x;
    top.ring.row := top.fetch_row[x];
    top.ring.failed := failed;
    top.fetching[x] := false;
    undefine top.fetch_row[x];
  end;
end;

-- The clock, with or without a drain of the oldest epoch

ruleset drain : boolean do
  rule "clock"
    !quiet() & !top_owes_input()
    & (drain ? drain_ready(top) : !(settling() & drain_ready(top)))
  ==>
  begin
    cycle(drain);
  end;
end;

-- A state from which every enabled rule leads back to itself is reported
-- as a deadlock. The quiet state is the one exception, so it toggles a flag.
rule "quiet"
  quiet()
==>
begin
  top.done := !top.done;
end;

-- Ownership: every used entry has exactly one version that a live epoch
-- can see, in the chain regfile or in the write that B5 is making, and a
-- released one has none and is still fetching

function ownership_ok() : boolean;
var refs : array [entry_t] of 0..NROW*DEPTH;
var chain : chain_t;
var live : depth_t;
var no_drain : drain_t;
begin
  no_drain.valid := false;
  undefine no_drain.epoch;
  for x : entry_t do
    refs[x] := 0;
  end;
  for r : row_t do
    if writes_row(slice.b5, r) then
      chain := slice.b5.chain;
    else
      chain := slice.chain_rf[r];
    end;
    live := live_versions(slice, chain, no_drain);
    for i := 0 to DEPTH-1 do
      if i < live then
        refs[chain[i].entry] := refs[chain[i].entry] + 1;
      end;
    end;
  end;
  for x : entry_t do
    if slice.entries[x].state = FREE then
      if refs[x] != 0 | top.fetching[x] then
        return false;
      end;
    elsif slice.entries[x].release then
      if slice.entries[x].state != FETCHING | refs[x] != 0 then
        return false;
      end;
    elsif refs[x] != 1 then
      return false;
    end;
  end;
  return true;
end;

invariant "entry owned exactly once, or free, or released while fetching"
  ownership_ok();

-- Data: every live epoch whose draw the slice has written sees its binding.
-- An epoch number whose drain is still on its way to the compare may already
-- belong to a new draw at the top. Its lookups cannot reach L1 before the
-- compare, so the check leaves it out until then.

function visibility_ok() : boolean;
var l : lookup_stage_t;
var i : depth_t;
var x : entry_t;
begin
  for e : epoch_t do
    if top.epochs[e].live & slice.written[e]
       & !(slice.d1.valid & slice.d1.epoch = e) & !(slice.d2.valid & slice.d2.epoch = e) then
      for r : row_t do
        clear_lookup_stage(l);
        l.epoch := e;
        l.chain := slice.chain_rf[r];
        l.oldest := slice.oldest;
        for k := 0 to DEPTH-1 do
          if l.chain[k].valid then
            l.settled[k] := slice.entries[l.chain[k].entry].settled;
          end;
        end;
        i := pick(l);
        if i = DEPTH then
          if !isundefined(top.epochs[e].binding[r]) then
            return false;
          end;
        else
          x := l.chain[i].entry;
          if isundefined(top.epochs[e].binding[r]) | slice.entries[x].state = FREE then
            return false;
          end;
          if slice.entries[x].handle != top.epochs[e].binding[r] then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every live bound epoch sees its own binding"
  visibility_ok();
