-- Message model of the shader resource table: command processor, top and one slice

-- The slice handles each message in one step, so this model checks the
-- protocol between the units and leaves the slice pipeline to srt_pipeline.m.
-- A message that arrives in a state that does not expect it is an error.

const
  NSLOT : 2;
  NENTRY : 3;
  NEPOCH : 4;
  NTAG : 2;
  NHANDLE : 2;
  DEPTH : 2;
  BIND_FIFO : 1;

type
  slot_t : scalarset(NSLOT);
  entry_t : scalarset(NENTRY);
  tag_t : scalarset(NTAG);
  handle_t : scalarset(NHANDLE);
  epoch_t : 0..NEPOCH-1;
  depth_t : 0..DEPTH;
  bind_index_t : 0..BIND_FIFO-1;

  -- Lane word from the command unit
  word_t : record
    mask : boolean;
    last : boolean;
    epoch : epoch_t;
    row : slot_t;
    handle : handle_t;
  end;

  version_t : record
    valid : boolean;
    start : epoch_t;
    entry : entry_t;
  end;

  chain_t : array [0..DEPTH-1] of version_t;

  entry_state_t : enum { FREE, FETCHING, FILLED };

  entry_rec : record
    state : entry_state_t;
    release : boolean;
    start : epoch_t;
    settled : boolean;
    retire : epoch_t;
    retired : boolean;
    data : handle_t;
    -- ghost: the handle that the bind which allocated it asked for
    handle : handle_t;
  end;

  slot_rec : record
    valid : boolean;
    handle : handle_t;
    chain : chain_t;
  end;

  -- Top view of one epoch
  epoch_rec : record
    live : boolean;
    last_beat : boolean;
    bound : boolean;
    -- ghost: handle in force for each slot at this epoch, undefined when unbound
    binding : array [slot_t] of handle_t;
  end;

  tag_state_t : enum { IDLE, ISSUED, WAIT_FILL };

  tag_rec : record
    state : tag_state_t;
    slot : slot_t;
    epoch : epoch_t;
  end;

var
  -- Command processor ghost
  in_draw : boolean;
  current_binding : array [slot_t] of handle_t;

  -- Top
  epoch : epoch_t;
  oldest : epoch_t;
  epochs : array [epoch_t] of epoch_rec;
  fetching : array [entry_t] of boolean;
  tags : array [tag_t] of tag_rec;

  -- Top to slice
  bind_fifo : array [bind_index_t] of word_t;
  bind_count : 0..BIND_FIFO;
  drain_pending : boolean;
  drain_epoch : epoch_t;
  drain_behind : boolean;

  -- Slice
  slots : array [slot_t] of slot_rec;
  entries : array [entry_t] of entry_rec;
  written : array [epoch_t] of boolean;
  slice_oldest : epoch_t;

  -- Once set, no new draw or lookup starts
  stopped : boolean;
  done : boolean;

-- Epoch arithmetic

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % NEPOCH;
end;

function prev_epoch(e : epoch_t) : epoch_t;
begin
  return (e + NEPOCH - 1) % NEPOCH;
end;

-- Position of an epoch in the live window of the slice
function age(e : epoch_t) : epoch_t;
begin
  return (e + NEPOCH - slice_oldest) % NEPOCH;
end;

-- Versions of slot s that some live epoch can still see. A version is the
-- last of these when every epoch before its start has drained.
function live_versions(s : slot_t) : depth_t;
begin
  for i := 0 to DEPTH-1 do
    if !slots[s].chain[i].valid then
      return i;
    end;
    if entries[slots[s].chain[i].entry].settled | slots[s].chain[i].start = slice_oldest then
      return i + 1;
    end;
  end;
  return DEPTH;
end;

-- Version of slot s that a lookup at epoch e picks, DEPTH when none
function pick(s : slot_t; e : epoch_t) : depth_t;
begin
  for i := 0 to DEPTH-1 do
    if !slots[s].chain[i].valid then
      return DEPTH;
    end;
    if entries[slots[s].chain[i].entry].settled | age(slots[s].chain[i].start) <= age(e) then
      return i;
    end;
  end;
  return DEPTH;
end;

function any_free() : boolean;
begin
  return exists x : entry_t do entries[x].state = FREE end;
end;

function matches(w : word_t) : boolean;
begin
  return slots[w.row].valid & slots[w.row].handle = w.handle;
end;

-- True when the word at the head of B0 would be rebound in place
function same_draw(w : word_t) : boolean;
var v : version_t;
begin
  v := slots[w.row].chain[0];
  return v.valid & !entries[v.entry].settled & v.start = w.epoch;
end;

-- Versions after pushing one for w, dead ones dropped
function pushed_versions(w : word_t) : 0..DEPTH+1;
begin
  if same_draw(w) then
    return live_versions(w.row);
  end;
  if !slots[w.row].chain[0].valid | w.epoch = slice_oldest then
    return 1;
  end;
  return live_versions(w.row) + 1;
end;

function can_bind(w : word_t) : boolean;
begin
  if !w.mask then
    return true;
  end;
  if matches(w) then
    return true;
  end;
  return any_free() & pushed_versions(w) <= DEPTH;
end;

-- Entry bookkeeping

procedure clear_entry(x : entry_t);
begin
  entries[x].state := FREE;
  entries[x].release := false;
  undefine entries[x].start;
  entries[x].settled := false;
  undefine entries[x].retire;
  entries[x].retired := false;
  undefine entries[x].data;
  undefine entries[x].handle;
end;

-- An entry goes back to the free list only once its fetch has returned
procedure release_entry(x : entry_t);
begin
  assert entries[x].state != FREE "release of a free entry";
  if entries[x].state = FETCHING then
    entries[x].release := true;
    entries[x].retired := false;
    undefine entries[x].retire;
    undefine entries[x].start;
    entries[x].settled := false;
    undefine entries[x].handle;
  else
    clear_entry(x);
  end;
end;

procedure clear_version(var v : version_t);
begin
  v.valid := false;
  undefine v.start;
  undefine v.entry;
end;

-- Fill-written pulse seen by the replay logic of the top
procedure fill_done();
begin
  for t : tag_t do
    if tags[t].state = WAIT_FILL then
      tags[t].state := ISSUED;
    end;
  end;
end;

procedure free_tag(t : tag_t);
begin
  tags[t].state := IDLE;
  undefine tags[t].slot;
  undefine tags[t].epoch;
end;

procedure pop_bind();
begin
  drain_behind := false;
  for i : bind_index_t do
    if i < BIND_FIFO-1 then
      bind_fifo[i] := bind_fifo[i+1];
    end;
  end;
  undefine bind_fifo[BIND_FIFO-1];
  bind_count := bind_count - 1;
end;

-- Rebind a slot: allocate x for w and push or replace the newest version
procedure bind_mismatch(w : word_t; x : entry_t);
var c : chain_t;
var n : depth_t;
begin
  assert epochs[w.epoch].live "allocation at an epoch that has drained";
  c := slots[w.row].chain;
  n := live_versions(w.row);

  if same_draw(w) then
    release_entry(c[0].entry);
    c[0].entry := x;
  elsif c[0].valid & w.epoch = slice_oldest then
    -- no live epoch is older than w, so the whole chain is dead
    release_entry(c[0].entry);
    for i := 1 to DEPTH-1 do
      clear_version(c[i]);
    end;
    c[0].entry := x;
    c[0].start := w.epoch;
  else
    if c[0].valid then
      entries[c[0].entry].retire := prev_epoch(w.epoch);
      entries[c[0].entry].retired := true;
    end;
    for i := DEPTH-1 to 1 by -1 do
      if i <= n then
        c[i] := c[i-1];
      else
        clear_version(c[i]);
      end;
    end;
    c[0].valid := true;
    c[0].start := w.epoch;
    c[0].entry := x;
  end;

  entries[x].state := FETCHING;
  entries[x].release := false;
  entries[x].start := w.epoch;
  entries[x].settled := false;
  entries[x].retired := false;
  undefine entries[x].retire;
  entries[x].handle := w.handle;

  slots[w.row].valid := true;
  slots[w.row].handle := w.handle;
  slots[w.row].chain := c;

  fetching[x] := true;
end;

procedure end_of_draw(w : word_t);
begin
  written[w.epoch] := true;
  assert epochs[w.epoch].live & epochs[w.epoch].last_beat & !epochs[w.epoch].bound
    "bound report for an epoch that does not expect it";
  epochs[w.epoch].bound := true;
end;

startstate
begin
  in_draw := false;
  epoch := 0;
  oldest := 0;
  for s : slot_t do
    undefine current_binding[s];
  end;
  for e : epoch_t do
    epochs[e].live := false;
    epochs[e].last_beat := false;
    epochs[e].bound := false;
    for s : slot_t do
      undefine epochs[e].binding[s];
    end;
    written[e] := false;
  end;
  for x : entry_t do
    fetching[x] := false;
    clear_entry(x);
  end;
  for t : tag_t do
    free_tag(t);
  end;
  for i := 0 to BIND_FIFO-1 do
    undefine bind_fifo[i];
  end;
  bind_count := 0;
  drain_pending := false;
  undefine drain_epoch;
  drain_behind := false;
  for s : slot_t do
    slots[s].valid := false;
    undefine slots[s].handle;
    for i := 0 to DEPTH-1 do
      clear_version(slots[s].chain[i]);
    end;
  end;
  slice_oldest := 0;
  stopped := false;
  done := false;
end;

-- Command link

function link_ready() : boolean;
begin
  return bind_count < BIND_FIFO & (in_draw | !epochs[epoch].live);
end;

procedure accept_beat(mask : boolean; row : slot_t; handle : handle_t; last : boolean);
begin
  if !in_draw then
    in_draw := true;
    epochs[epoch].live := true;
    epochs[epoch].last_beat := false;
    epochs[epoch].bound := false;
    epochs[epoch].binding := current_binding;
  end;
  if mask then
    current_binding[row] := handle;
    epochs[epoch].binding[row] := handle;
  end;
  if mask | last then
    bind_fifo[bind_count].mask := mask;
    bind_fifo[bind_count].last := last;
    bind_fifo[bind_count].epoch := epoch;
    if mask then
      bind_fifo[bind_count].row := row;
      bind_fifo[bind_count].handle := handle;
    end;
    bind_count := bind_count + 1;
  end;
  if last then
    epochs[epoch].last_beat := true;
    in_draw := false;
    epoch := next_epoch(epoch);
  end;
end;

ruleset s : slot_t; h : handle_t; last : boolean do
  rule "beat binds a slot"
    link_ready() & !stopped
  ==>
  begin
    accept_beat(true, s, h, last);
  end;
end;

-- A draw with no lane word for this slice ends with a word that only marks
-- the end. A draw of that word alone does what a draw of matching handles
-- does, so the model leaves it out.
rule "empty last beat"
  link_ready() & in_draw
==>
var s : slot_t;
var h : handle_t;
begin
  undefine s;
  undefine h;
  accept_beat(false, s, h, true);
end;

-- Tile events

-- Each tile makes one lookup and retires when it is answered, so a tag
-- stands for a tile in flight. The draw's last launch comes when no tile of
-- its epoch is left, which the drain rule below can wait for.

-- Drain of the oldest epoch

-- The drain reaches the slice in fewer cycles than a lane word or a lookup
-- sent after it, and the model keeps that order: once the top has drained
-- an epoch, its number may start a new draw, and the slice must not take a
-- word or answer a lookup of the new draw before it has taken the drain.
-- Words already in the lane FIFO may go either side of it.

rule "drain"
  epochs[oldest].live & !(exists t : tag_t do tags[t].state != IDLE & tags[t].epoch = oldest end)
  & epochs[oldest].last_beat & epochs[oldest].bound & !drain_pending
==>
begin
  drain_pending := true;
  drain_epoch := oldest;
  drain_behind := bind_count > 0;
  epochs[oldest].live := false;
  epochs[oldest].last_beat := false;
  epochs[oldest].bound := false;
  for s : slot_t do
    undefine epochs[oldest].binding[s];
  end;
  oldest := next_epoch(oldest);
end;

-- The slice and the top only compare epochs modulo NEPOCH, so the model
-- renumbers every epoch after each drain to keep the slice's oldest at 0.
-- This folds away the four rotations of one state.
function down(e : epoch_t) : epoch_t;
begin
  return prev_epoch(e);
end;

procedure renumber();
var old_epochs : array [epoch_t] of epoch_rec;
var old_written : array [epoch_t] of boolean;
begin
  old_epochs := epochs;
  old_written := written;
  for e : epoch_t do
    epochs[down(e)] := old_epochs[e];
    written[down(e)] := old_written[e];
  end;
  epoch := down(epoch);
  oldest := down(oldest);
  slice_oldest := down(slice_oldest);
  if !isundefined(drain_epoch) then
    drain_epoch := down(drain_epoch);
  end;
  for i : bind_index_t do
    if !isundefined(bind_fifo[i].epoch) then
      bind_fifo[i].epoch := down(bind_fifo[i].epoch);
    end;
  end;
  for t : tag_t do
    if !isundefined(tags[t].epoch) then
      tags[t].epoch := down(tags[t].epoch);
    end;
  end;
  for s : slot_t do
    for i := 0 to DEPTH-1 do
      if !isundefined(slots[s].chain[i].start) then
        slots[s].chain[i].start := down(slots[s].chain[i].start);
      end;
    end;
  end;
  for x : entry_t do
    if !isundefined(entries[x].start) then
      entries[x].start := down(entries[x].start);
    end;
    if !isundefined(entries[x].retire) then
      entries[x].retire := down(entries[x].retire);
    end;
  end;
end;

rule "slice takes drain"
  drain_pending
==>
var e : epoch_t;
var live : depth_t;
begin
  e := drain_epoch;
  assert e = slice_oldest & written[e] "drain that the slice does not expect";
  for x : entry_t do
    if entries[x].state != FREE & !entries[x].release then
      if entries[x].retired & entries[x].retire = e then
        release_entry(x);
      elsif !entries[x].settled & entries[x].start = e then
        entries[x].settled := true;
        undefine entries[x].start;
      end;
    end;
  end;
  written[e] := false;
  slice_oldest := next_epoch(e);
  drain_pending := false;
  undefine drain_epoch;
  drain_behind := false;

  -- The slice keeps dead versions and stale start epochs until the next
  -- rebind, and never reads them. The model clears them here to keep
  -- the state count down.
  for s : slot_t do
    live := live_versions(s);
    for i := 0 to DEPTH-1 do
      if i >= live then
        clear_version(slots[s].chain[i]);
      elsif entries[slots[s].chain[i].entry].settled then
        undefine slots[s].chain[i].start;
      end;
    end;
  end;

  renumber();
end;

-- Bind in the slice

function word_ready() : boolean;
begin
  return bind_count > 0 & (!drain_pending | drain_behind);
end;

rule "slice passes a word"
  word_ready() & (!bind_fifo[0].mask | matches(bind_fifo[0]))
==>
var w : word_t;
begin
  w := bind_fifo[0];
  pop_bind();
  if w.last then
    end_of_draw(w);
  end;
end;

ruleset x : entry_t do
  rule "slice rebinds a slot"
    word_ready() & entries[x].state = FREE
    & bind_fifo[0].mask & !matches(bind_fifo[0]) & can_bind(bind_fifo[0])
  ==>
  var w : word_t;
  begin
    w := bind_fifo[0];
    pop_bind();
    bind_mismatch(w, x);
    if w.last then
      end_of_draw(w);
    end;
  end;
end;

-- Range builder and read channel

-- Read errors are left to srt_pipeline.m
ruleset x : entry_t do
  rule "fill"
    fetching[x]
  ==>
  begin
    assert entries[x].state = FETCHING "fill for an entry that is not fetching";
    if entries[x].release then
      clear_entry(x);
    else
      entries[x].state := FILLED;
      entries[x].data := entries[x].handle;
    end;
    fetching[x] := false;
    fill_done();
  end;
end;

-- Lookups

-- The request queue of the top is left out, so a lookup goes to the slice
-- at once. The slice answers it whole, so a fill can only come before the
-- answer, where the slice sees it, or after it, where it wakes the waiting
-- tag. Nothing reads the slot of a new lookup before the slice answers it,
-- so the model picks the slot then, which gives the same behaviour with
-- fewer states.
ruleset t : tag_t; e : epoch_t do
  rule "tile launch and lookup"
    tags[t].state = IDLE & epochs[e].live & !stopped
  ==>
  begin
    tags[t].state := ISSUED;
    undefine tags[t].slot;
    tags[t].epoch := e;
  end;
end;

ruleset t : tag_t; s : slot_t do
  rule "slice answers lookup"
    tags[t].state = ISSUED & (isundefined(tags[t].slot) | tags[t].slot = s)
    & !(drain_pending & drain_epoch = tags[t].epoch)
    & (written[tags[t].epoch] | !stopped)
  ==>
  var e : epoch_t;
  var i : depth_t;
  var x : entry_t;
  begin
    e := tags[t].epoch;
    assert epochs[e].live "lookup answered after its epoch drained";

    -- RETRY, and the dispatcher sends the lookup again later
    if !written[e] then
      return;
    end;

    i := pick(s, e);
    if i = DEPTH then
      assert isundefined(epochs[e].binding[s]) "lookup finds no version of a bound slot";
      free_tag(t);
      return;
    end;

    x := slots[s].chain[i].entry;
    assert !isundefined(epochs[e].binding[s]) "lookup finds a version of an unbound slot";
    assert entries[x].state != FREE & !entries[x].release "lookup reads a released entry";
    assert entries[x].handle = epochs[e].binding[s] "lookup picks the wrong version";

    switch entries[x].state
    case FETCHING:
      tags[t].slot := s;
      tags[t].state := WAIT_FILL;
    case FILLED:
      assert entries[x].data = epochs[e].binding[s] "lookup returns wrong data";
      free_tag(t);
    end;
  end;
end;

-- Ownership: a used entry has exactly one version that a live epoch can
-- see, a released one has none and is still fetching

function ownership_ok() : boolean;
var refs : array [entry_t] of 0..NSLOT*DEPTH;
var live : depth_t;
begin
  for x : entry_t do
    refs[x] := 0;
  end;
  for s : slot_t do
    live := live_versions(s);
    for i := 0 to DEPTH-1 do
      if i < live then
        refs[slots[s].chain[i].entry] := refs[slots[s].chain[i].entry] + 1;
      end;
    end;
  end;
  for x : entry_t do
    if entries[x].state = FREE then
      if refs[x] != 0 | fetching[x] then
        return false;
      end;
    elsif entries[x].release then
      if entries[x].state != FETCHING | refs[x] != 0 then
        return false;
      end;
    elsif refs[x] != 1 then
      return false;
    end;
  end;
  return true;
end;

invariant "entry owned exactly once, or free, or released while fetching"
  stopped | ownership_ok();

-- Data: every live epoch whose draw the slice has written sees its own
-- binding. An epoch number whose drain has not yet reached the slice may
-- already belong to a new draw at the top, and the check leaves it out
-- until the slice takes the drain, as the lookups do.

function visibility_ok() : boolean;
var i : depth_t;
var x : entry_t;
begin
  for e : epoch_t do
    if epochs[e].live & written[e] & !(drain_pending & drain_epoch = e) then
      for s : slot_t do
        i := pick(s, e);
        if i = DEPTH then
          if !isundefined(epochs[e].binding[s]) then
            return false;
          end;
        else
          x := slots[s].chain[i].entry;
          if isundefined(epochs[e].binding[s]) | entries[x].state = FREE then
            return false;
          end;
          if entries[x].handle != epochs[e].binding[s] then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every live bound epoch sees its own binding"
  stopped | visibility_ok();

-- Order

function live_count() : 0..NEPOCH;
var n : 0..NEPOCH;
begin
  n := 0;
  for e : epoch_t do
    if epochs[e].live then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "live epochs run from the oldest"
  stopped | forall e : epoch_t do
    epochs[e].live = ((e + NEPOCH - oldest) % NEPOCH < live_count())
  end;

invariant "slice drains one behind the top at most"
  stopped
  | (drain_pending
     ? (drain_epoch = slice_oldest & next_epoch(slice_oldest) = oldest)
     : slice_oldest = oldest);

-- Progress

-- Traffic may stop in any state. From then on the block must be able to
-- move until it is quiet: every lookup answered, every epoch drained and
-- every fetch filled. A stopped state from which no rule leads anywhere
-- else is reported as a deadlock. A RETRY is sent again only once the draw
-- has been written, since until then it changes nothing.

-- A stopped state only repeats what the same state without the stop can
-- do, so the invariants above are checked before the stop only.

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

function quiet() : boolean;
begin
  return !drain_pending & bind_count = 0 & !in_draw
    & (forall t : tag_t do tags[t].state = IDLE end)
    & (forall e : epoch_t do !epochs[e].live end)
    & (forall x : entry_t do !fetching[x] end);
end;

-- The quiet state toggles a flag, so that it is not taken for a deadlock
rule "quiet"
  stopped & quiet()
==>
begin
  done := !done;
end;
