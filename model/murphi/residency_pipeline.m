const
  TAGS: 3;
  LAYERS: 2;
  SPILL_CYCLES: 2;       -- longest spill, in model cycles
  FETCH_CYCLES: 2;       -- longest refetch

  -- Pipeline rules. The checked model has every one set.
  RECHECK: true;         -- claim checks the victim's state again
  DECODER_FIRST: true;   -- a decoder lookup wins the table port
  FLUSH: true;           -- a claim or prefetch restarts the search

  -- Tensor change rules
  FAST_FIRST: true;      -- the fast open's write goes ahead of every port user
  CLAIM_WAITS: true;     -- a claim of the look-ahead tag waits while the context is complete
  VICTIM_STOPS: true;    -- no look-ahead while a victim is needed
  LIVE_CHECK: true;      -- a look-ahead starts only for a tag RESIDENT in that cycle
  DROP_ON_PORT: true;    -- a state write of the look-ahead tag drops the context
  DROP_ON_START: true;   -- a reader start drops it, and none runs while the reader walks
  DROP_ON_NAME: true;    -- a search naming another tag or none drops it
  AHEAD_OLDER: true;     -- no look-ahead while an older tensor waits
  LOOKUP_OLDER: true;    -- a lookup open waits while the older place is taken
  OLDER_FIRST: true;     -- a closing goes to the older tensor first
  ZERO_UNCOUNTED: true;  -- a tensor of a FREE tag sends no closing

type
  tag_t: 0..TAGS-1;
  layer_t: 0..LAYERS-1;
  state_t: enum {FREE, WRITING, RESIDENT, SPILLING, SPILLED, REFETCHING, READING};
  port_t: enum {P_NONE, P_FAST_OPEN, P_DEC_OPEN, P_DEC_END, P_WRITE_DONE, P_ENC_OPEN,
                P_ENC_END, P_CLAIM, P_PREFETCH, P_FETCH_END};

  pick_t: record
    valid: boolean;
    tag: tag_t;
    layer: layer_t;
  end;

  -- A READING tag, as the reader holds it
  open_t: record
    valid: boolean;
    tag: tag_t;
    walking: boolean;    -- segments left to hand; only the newer one walks
    closed: boolean;     -- a closing has been counted to it
    ended: boolean;      -- ghost: its last beat has been taken
  end;

var
  -- LIFETIME TABLE
  state: array[tag_t] of state_t;
  layer: array[tag_t] of layer_t;

  -- EVICTION SEARCH, TWO STAGES
  search_low: pick_t;    -- tags 0 and 1
  search_high: pick_t;   -- tag 2
  victim: pick_t;

  -- PREFETCH SCHEDULER, TWO STAGES
  sched_low: pick_t;
  sched_high: pick_t;
  candidate: pick_t;

  -- LOOK-AHEAD SEARCH, THREE STAGES
  eligible: array[tag_t] of boolean;
  ahead_low: pick_t;
  ahead_high: pick_t;
  named: pick_t;
  reference: layer_t;    -- consumer layer of the tensor that the reader started last

  -- LOOK-AHEAD CONTEXT
  ahead_valid: boolean;
  ahead_tag: tag_t;
  ahead_complete: boolean;
  ahead_stale: boolean;  -- ghost: the tag's state was written after the start
  claim_waited: boolean; -- ghost: last cycle's claim waited for the context

  -- ENGINES
  writer_busy: boolean;
  writer_tag: tag_t;
  writer_needs: boolean;
  spill_busy: boolean;
  spill_tag: tag_t;
  spill_left: 0..SPILL_CYCLES;
  fetch_busy: boolean;
  fetch_tag: tag_t;
  fetch_left: 0..FETCH_CYCLES;

  -- READER
  newer: open_t;
  older: open_t;

  -- DECODER PORT
  dec_valid: boolean;    -- first beat held for the lookup path
  dec_tag: tag_t;
  fast_pending: boolean; -- open decided at the pins last cycle
  fast_tag: tag_t;
  dec_busy: boolean;     -- a tensor's beats are flowing
  dec_zero: boolean;     -- that tensor's tag was FREE
  closing: boolean;      -- last beat taken in the cycle before
  close_valid: boolean;  -- closing sent to the table port this cycle

-- SEARCH STAGES

function better_victim(a: pick_t; b: pick_t): pick_t;
begin
  if !a.valid then return b; endif;
  if !b.valid then return a; endif;
  if b.layer > a.layer then return b; endif;
  return a;
end;

function better_candidate(a: pick_t; b: pick_t): pick_t;
begin
  if !a.valid then return b; endif;
  if !b.valid then return a; endif;
  if b.layer < a.layer then return b; endif;
  return a;
end;

function nothing(): pick_t;
var p: pick_t;
begin
  p.valid := false;
  undefine p.tag;
  undefine p.layer;
  return p;
end;

function entry(t: tag_t; s: state_t): pick_t;
var p: pick_t;
begin
  if state[t] != s then return nothing(); endif;
  p.valid := true;
  p.tag := t;
  p.layer := layer[t];
  return p;
end;

-- The layer is read a stage after the eligibility, as the RTL does.
function eligible_entry(t: tag_t): pick_t;
var p: pick_t;
begin
  if !eligible[t] then return nothing(); endif;
  p.valid := true;
  p.tag := t;
  p.layer := layer[t];
  return p;
end;

function closed(): open_t;
var o: open_t;
begin
  o.valid := false;
  undefine o.tag;
  undefine o.walking;
  undefine o.closed;
  undefine o.ended;
  return o;
end;

function opened(t: tag_t): open_t;
var o: open_t;
begin
  o.valid := true;
  o.tag := t;
  o.walking := true;
  o.closed := false;
  o.ended := false;
  return o;
end;

procedure drop_ahead();
begin
  ahead_valid := false;
  undefine ahead_tag;
  undefine ahead_complete;
  undefine ahead_stale;
end;

function walking(): boolean;
begin
  return newer.valid & newer.walking;
end;

function reads(t: tag_t): boolean;
begin
  return (newer.valid & newer.tag = t) | (older.valid & older.tag = t);
end;

startstate "reset"
begin
  for t: tag_t do
    state[t] := FREE;
    undefine layer[t];
    eligible[t] := false;
  endfor;
  search_low := nothing();
  search_high := nothing();
  victim := nothing();
  sched_low := nothing();
  sched_high := nothing();
  candidate := nothing();
  ahead_low := nothing();
  ahead_high := nothing();
  named := nothing();
  reference := 0;
  drop_ahead();
  claim_waited := false;
  writer_busy := false;
  undefine writer_tag;
  writer_needs := false;
  spill_busy := false;
  undefine spill_tag;
  spill_left := 0;
  fetch_busy := false;
  undefine fetch_tag;
  fetch_left := 0;
  newer := closed();
  older := closed();
  dec_valid := false;
  undefine dec_tag;
  fast_pending := false;
  undefine fast_tag;
  dec_busy := false;
  undefine dec_zero;
  closing := false;
  close_valid := false;
end;

-- One rule is one clock cycle. The environment picks the inputs of the
-- cycle: a decoder first or last beat, an encoder event, whether the
-- writer is short of a segment, whether the spill ends, whether the
-- refetch has room, and whether the reader's walk or, when it is not
-- walking, the look-ahead's table reads end. Inputs that cannot meet share
-- one parameter, because every combination is a guard to evaluate in
-- every state.
ruleset
  dec_event: 0..TAGS+1;        -- first beat of a tag, TAGS last beat, TAGS+1 none
  enc_event: 0..TAGS*LAYERS+1; -- a tag opens at a layer, then end, then none
  need: boolean;
  spill_end: boolean;
  fetch_room: boolean;
  step: boolean
do
rule "clock"
  (dec_event < TAGS -> !dec_valid & !dec_busy)
  & (dec_event = TAGS -> dec_busy)
  & (enc_event < TAGS*LAYERS -> !writer_busy)
  & (enc_event = TAGS*LAYERS -> writer_busy)
  & (need -> writer_busy)
  & (spill_end -> spill_busy & spill_left = 0)
  & (step -> (walking() & !(fetch_busy & fetch_tag = newer.tag & fetch_left > 0))
             | (!walking() & ahead_valid & !ahead_complete))
==>
var port: port_t;
var next_state: array[tag_t] of state_t;
var flush: boolean;
var fast: boolean;
var was_fast_pending: boolean;
var was_fast_tag: tag_t;
var was_walking: boolean;
var older_waits: boolean;
var lookup: boolean;
var written: boolean;
var written_tag: tag_t;
var started: boolean;
var started_layer: layer_t;
var demand_short: boolean;
var victim_needed: boolean;
var allowed: boolean;
var claim_blocked: boolean;
var to_older: boolean;
var to_newer: boolean;
var end_tag: tag_t;
var end_ready: boolean;
var dec_new: 0..TAGS;
var dec_last: boolean;
var enc_open: boolean;
var enc_tag: tag_t;
var enc_layer: layer_t;
var handed: boolean;
var preread: boolean;
begin
  dec_new := dec_event < TAGS ? dec_event : TAGS;
  dec_last := dec_event = TAGS;
  enc_open := enc_event < TAGS*LAYERS;
  if enc_open then
    enc_tag := enc_event % TAGS;
    enc_layer := enc_event / TAGS;
  else
    undefine enc_tag;
    undefine enc_layer;
  endif;
  handed := step & walking();
  preread := step & !walking();
  was_fast_pending := fast_pending;
  if fast_pending then
    was_fast_tag := fast_tag;
  else
    undefine was_fast_tag;
  endif;
  was_walking := walking();
  older_waits := older.valid;

  next_state := state;
  flush := false;
  written := false;
  undefine written_tag;
  started := false;
  undefine started_layer;

  -- FAST OPEN, DECIDED AT THE PINS
  -- Only a new first beat qualifies, and the port write follows a cycle later.
  fast := dec_new < TAGS & ahead_valid & ahead_complete & ahead_tag = dec_new;
  if fast then
    assert state[dec_new] = RESIDENT & !ahead_stale "fast open from a stale context";
  endif;

  -- VICTIM NEED
  demand_short := fetch_busy & fetch_left > 0 & state[fetch_tag] = READING & !fetch_room;
  victim_needed := writer_needs | demand_short;
  allowed := (!VICTIM_STOPS | !victim_needed) & (!AHEAD_OLDER | !older.valid);
  claim_blocked := victim_needed & victim.valid & !spill_busy
                   & ahead_valid & ahead_complete & ahead_tag = victim.tag;
  assert !(claim_blocked & claim_waited) "claim waited two cycles for the look-ahead tag";

  -- CLOSING TARGET
  to_older := close_valid & older.valid & !older.closed & OLDER_FIRST;
  to_newer := close_valid & !to_older & newer.valid;
  if older.valid then
    end_tag := older.tag;
    end_ready := older.closed | to_older;
  elsif newer.valid then
    end_tag := newer.tag;
    end_ready := !newer.walking & (newer.closed | to_newer);
  else
    undefine end_tag;
    end_ready := false;
  endif;
  if end_ready then
    end_ready := !(fetch_busy & fetch_tag = end_tag);
  endif;

  -- TABLE PORT ARBITER
  lookup := dec_valid & !walking() & (!LOOKUP_OLDER | !older.valid)
            & (state[dec_tag] = FREE | state[dec_tag] = RESIDENT
               | (state[dec_tag] = SPILLED & !fetch_busy));
  port := P_NONE;
  if fast_pending & FAST_FIRST then
    port := P_FAST_OPEN;
  elsif lookup & DECODER_FIRST then
    port := P_DEC_OPEN;
  elsif end_ready then
    port := P_DEC_END;
  elsif spill_end then
    port := P_WRITE_DONE;
  elsif enc_open & state[enc_tag] = FREE then
    port := P_ENC_OPEN;
  elsif enc_event = TAGS*LAYERS then
    port := P_ENC_END;
  elsif victim_needed & victim.valid & !spill_busy & !(CLAIM_WAITS & claim_blocked) then
    port := P_CLAIM;
  elsif fast_pending then
    port := P_FAST_OPEN;
  elsif lookup then
    port := P_DEC_OPEN;
  elsif candidate.valid & !fetch_busy
     & !(dec_valid & state[dec_tag] = SPILLED) then
    port := P_PREFETCH;
  elsif fetch_busy & fetch_left = 0 & fetch_room then
    port := P_FETCH_END;
  endif;

  -- READER FLAGS, FROM THE START OF THE CYCLE
  if handed then
    newer.walking := false;
  endif;
  if to_older then
    older.closed := true;
  elsif to_newer then
    newer.closed := true;
  endif;

  -- READ, CHECK, WRITE
  switch port
  case P_FAST_OPEN:
    assert state[fast_tag] = RESIDENT "fast open of a tag not RESIDENT";
    next_state[fast_tag] := READING;
    written := true;
    written_tag := fast_tag;
    fast_pending := false;
    undefine fast_tag;
  case P_DEC_OPEN:
    -- A free tag is answered with zeros and needs no reader.
    if state[dec_tag] = SPILLED then
      fetch_busy := true;
      fetch_tag := dec_tag;
      fetch_left := FETCH_CYCLES;
    endif;
    if state[dec_tag] != FREE then
      next_state[dec_tag] := READING;
      written := true;
      written_tag := dec_tag;
      started := true;
      started_layer := layer[dec_tag];
      if newer.valid then
        assert !older_waits "a third tag reading";
        older := newer;
      endif;
      newer := opened(dec_tag);
    endif;
    dec_busy := true;
    dec_zero := state[dec_tag] = FREE;
    dec_valid := false;
    undefine dec_tag;
  case P_DEC_END:
    if older.valid then
      assert older.ended "closing of a tag whose last beat was not taken";
      older := closed();
    else
      assert newer.ended "closing of a tag whose last beat was not taken";
      newer := closed();
    endif;
    next_state[end_tag] := FREE;
    written := true;
    written_tag := end_tag;
    undefine layer[end_tag];
  case P_WRITE_DONE:
    assert state[spill_tag] = SPILLING "WRITE_DONE for a tag not spilling";
    next_state[spill_tag] := SPILLED;
    written := true;
    written_tag := spill_tag;
    spill_busy := false;
    undefine spill_tag;
  case P_ENC_OPEN:
    next_state[enc_tag] := WRITING;
    written := true;
    written_tag := enc_tag;
    layer[enc_tag] := enc_layer;
    writer_busy := true;
    writer_tag := enc_tag;
  case P_ENC_END:
    next_state[writer_tag] := RESIDENT;
    written := true;
    written_tag := writer_tag;
    writer_busy := false;
    undefine writer_tag;
  case P_CLAIM:
    if lookup then
      assert !(dec_tag = victim.tag & state[dec_tag] = RESIDENT)
        "claim took a tag the decoder asked for";
    endif;
    if !RECHECK | state[victim.tag] = RESIDENT then
      assert state[victim.tag] = RESIDENT "victim claimed while not resident";
      next_state[victim.tag] := SPILLING;
      written := true;
      written_tag := victim.tag;
      spill_busy := true;
      spill_tag := victim.tag;
      spill_left := SPILL_CYCLES;
      writer_needs := false;
    endif;
    flush := FLUSH;
  case P_PREFETCH:
    if state[candidate.tag] = SPILLED then
      next_state[candidate.tag] := REFETCHING;
      written := true;
      written_tag := candidate.tag;
      fetch_busy := true;
      fetch_tag := candidate.tag;
      fetch_left := FETCH_CYCLES;
    endif;
    flush := FLUSH;
  case P_FETCH_END:
    if state[fetch_tag] = REFETCHING then
      next_state[fetch_tag] := RESIDENT;
      written := true;
      written_tag := fetch_tag;
    endif;
    fetch_busy := false;
    undefine fetch_tag;
  endswitch;

  -- A prefetch without room gives up at once.
  if port != P_FETCH_END & port != P_PREFETCH & fetch_busy & fetch_left = 0
     & !fetch_room & state[fetch_tag] = REFETCHING & port != P_DEC_OPEN then
    next_state[fetch_tag] := SPILLED;
    written := true;
    written_tag := fetch_tag;
    fetch_busy := false;
    undefine fetch_tag;
  endif;

  -- READER SWITCHES TO THE FAST TAG AT THE SAME EDGE
  if fast then
    if newer.valid then
      assert !older_waits "a third tag reading";
      older := newer;
    endif;
    newer := opened(dec_new);
    fast_pending := true;
    fast_tag := dec_new;
    dec_busy := true;
    dec_zero := false;
  endif;

  -- LOOK-AHEAD CONTEXT
  if ahead_valid then
    if written & written_tag = ahead_tag then
      ahead_stale := true;
    endif;
    if fast | !allowed
       | (DROP_ON_PORT & written & written_tag = ahead_tag)
       | (DROP_ON_START & (started | was_walking))
       | (DROP_ON_NAME & (!named.valid | named.tag != ahead_tag)) then
      drop_ahead();
    elsif preread then
      ahead_complete := true;
    endif;
  elsif allowed & !was_walking & !started & named.valid
        & (!LIVE_CHECK | state[named.tag] = RESIDENT) then
    -- The RTL compares port writes with the context's tag only from the
    -- next cycle, so no write of the tag may meet its start.
    assert !(written & written_tag = named.tag) "port write of a tag in its look-ahead start cycle";
    ahead_valid := true;
    ahead_tag := named.tag;
    ahead_complete := false;
    ahead_stale := false;
  endif;
  claim_waited := claim_blocked;

  -- SEARCH PIPELINES, FROM THE STATE AT THE START OF THE CYCLE
  if flush then
    victim := nothing();
    candidate := nothing();
    search_low := nothing();
    search_high := nothing();
    sched_low := nothing();
    sched_high := nothing();
  else
    victim := better_victim(search_low, search_high);
    candidate := better_candidate(sched_low, sched_high);
    search_low := better_victim(entry(0, RESIDENT), entry(1, RESIDENT));
    search_high := entry(2, RESIDENT);
    sched_low := better_candidate(entry(0, SPILLED), entry(1, SPILLED));
    sched_high := entry(2, SPILLED);
  endif;

  -- The look-ahead search restarts at every reader start.
  if started | was_fast_pending then
    for t: tag_t do
      eligible[t] := false;
    endfor;
    ahead_low := nothing();
    ahead_high := nothing();
    named := nothing();
  else
    named := better_candidate(ahead_low, ahead_high);
    if named.valid then
      undefine named.layer;
    endif;
    ahead_low := better_candidate(eligible_entry(0), eligible_entry(1));
    ahead_high := eligible_entry(2);
    for t: tag_t do
      eligible[t] := state[t] = RESIDENT & layer[t] >= reference;
    endfor;
  endif;
  if started then
    reference := started_layer;
  elsif was_fast_pending then
    reference := layer[was_fast_tag];
  endif;

  -- ENGINE TIMERS AND INPUTS
  if spill_busy & spill_left > 0 then
    spill_left := spill_left - 1;
  endif;
  if fetch_busy & fetch_left > 0 & !demand_short then
    fetch_left := fetch_left - 1;
  endif;
  if need & !spill_busy then
    writer_needs := true;
  endif;
  if !writer_busy then
    writer_needs := false;
  endif;

  -- DECODER BEATS
  -- The closing reaches the port two cycles after the last beat, a cycle
  -- after the next tensor's first beat may have been opened fast.
  close_valid := closing;
  closing := false;
  if dec_last then
    if !dec_zero then
      assert newer.valid & !newer.ended "last beat of a tensor the reader does not hold";
      newer.ended := true;
    endif;
    closing := !dec_zero | !ZERO_UNCOUNTED;
    dec_busy := false;
    undefine dec_zero;
  endif;
  if dec_new < TAGS & !fast then
    dec_valid := true;
    dec_tag := dec_new;
  endif;

  state := next_state;
endrule;
endruleset;

-- PROPERTIES

invariant "spill engine owns a spilling tag"
  spill_busy -> (state[spill_tag] = SPILLING
                 | (writer_busy & spill_tag = writer_tag));

invariant "reader owns its reading tags"
  (newer.valid -> (state[newer.tag] = READING
                   | (fast_pending & fast_tag = newer.tag & state[newer.tag] = RESIDENT)))
  & (older.valid -> state[older.tag] = READING & newer.valid & older.tag != newer.tag);

invariant "at most two tags are reading"
  forall t: tag_t do state[t] = READING -> reads(t) endforall;

invariant "only the newer reading tag walks"
  older.valid -> !older.walking;

invariant "closings are counted only after the last beat"
  (newer.valid & newer.closed -> newer.ended)
  & (older.valid & older.closed -> older.ended);

invariant "refetch owns a refetching or reading tag"
  fetch_busy -> (state[fetch_tag] = REFETCHING
                 | (state[fetch_tag] = READING & reads(fetch_tag)));

invariant "no tag has two owners"
  !(spill_busy & reads(spill_tag))
  & !(spill_busy & fetch_busy & spill_tag = fetch_tag);

invariant "look-ahead tag is resident"
  ahead_valid -> (state[ahead_tag] = RESIDENT & !ahead_stale);

liveness "decoder first beats are taken and every reading tag is closed"
  !dec_valid & !fast_pending & !newer.valid & !older.valid;

liveness "a writer short of a segment is served"
  !writer_needs;

cover "fast open" fast_pending;
cover "fast open while the older tensor waits" fast_pending & older.valid;
cover "closing counted to the older tensor" close_valid & older.valid & !older.closed;
cover "tensor of a free tag while the reader holds one" dec_busy & dec_zero & newer.valid;
cover "claim waits for the look-ahead tag" claim_waited;
cover "look-ahead tag also the victim" ahead_valid & victim.valid & ahead_tag = victim.tag;
cover "demand refetch short of a segment" fetch_busy & fetch_left > 0 & state[fetch_tag] = READING;
