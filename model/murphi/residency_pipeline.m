const
  TAGS: 3;
  LAYERS: 2;
  SPILL_CYCLES: 2;       -- longest spill, in model cycles
  FETCH_CYCLES: 2;       -- longest refetch

  -- Pipeline rules. The checked model has every one set.
  RECHECK: true;         -- claim checks the victim's state again
  DECODER_FIRST: true;   -- a decoder lookup wins the table port
  FLUSH: true;           -- a failed claim restarts the search

type
  tag_t: 0..TAGS-1;
  layer_t: 0..LAYERS-1;
  state_t: enum {FREE, WRITING, RESIDENT, SPILLING, SPILLED, REFETCHING, READING};
  port_t: enum {P_NONE, P_DEC_OPEN, P_DEC_END, P_WRITE_DONE, P_ENC_OPEN, P_ENC_END,
                P_CLAIM, P_PREFETCH, P_FETCH_END};

  pick_t: record
    valid: boolean;
    tag: tag_t;
    layer: layer_t;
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
  reader_busy: boolean;
  reader_tag: tag_t;

  -- DECODER LOOKUP, HELD UNTIL ACKNOWLEDGED
  dec_valid: boolean;
  dec_tag: tag_t;
  dec_seen: state_t;     -- state when the lookup arrived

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

function entry(t: tag_t; s: state_t): pick_t;
var p: pick_t;
begin
  p.valid := state[t] = s;
  if p.valid then
    p.tag := t;
    p.layer := layer[t];
  else
    undefine p.tag;
    undefine p.layer;
  endif;
  return p;
end;

function nothing(): pick_t;
var p: pick_t;
begin
  p.valid := false;
  undefine p.tag;
  undefine p.layer;
  return p;
end;

startstate "reset"
begin
  for t: tag_t do
    state[t] := FREE;
    undefine layer[t];
  endfor;
  search_low := nothing();
  search_high := nothing();
  victim := nothing();
  sched_low := nothing();
  sched_high := nothing();
  candidate := nothing();
  writer_busy := false;
  undefine writer_tag;
  writer_needs := false;
  spill_busy := false;
  undefine spill_tag;
  spill_left := 0;
  fetch_busy := false;
  undefine fetch_tag;
  fetch_left := 0;
  reader_busy := false;
  undefine reader_tag;
  dec_valid := false;
  undefine dec_tag;
  undefine dec_seen;
end;

-- One rule is one clock cycle. The environment picks the inputs of the
-- cycle: a new decoder lookup, an encoder event, whether the writer is
-- short of a segment and whether the engines' transfers end.
ruleset
  dec_new: 0..TAGS;           -- TAGS means none
  enc_event: 0..TAGS+1;       -- a tag opens, TAGS ends the tensor, TAGS+1 none
  enc_layer: layer_t;
  need: boolean;
  spill_end: boolean;
  fetch_room: boolean;
  reader_end: boolean
do
rule "clock"
  (dec_new < TAGS -> !dec_valid & !reader_busy)
  & (enc_event < TAGS -> !writer_busy)
  & (enc_event = TAGS -> writer_busy)
  & (enc_event > TAGS -> enc_layer = 0)
  & (need -> writer_busy)
  & (spill_end -> spill_busy & spill_left = 0)
  & (reader_end -> reader_busy & !(fetch_busy & fetch_tag = reader_tag))
==>
var port: port_t;
var next_state: array[tag_t] of state_t;
var flush: boolean;
var p: pick_t;
begin
  next_state := state;
  flush := false;

  -- TABLE PORT ARBITER
  port := P_NONE;
  if dec_valid & DECODER_FIRST
     & (state[dec_tag] = FREE | state[dec_tag] = RESIDENT
        | (state[dec_tag] = SPILLED & !fetch_busy)) then
    port := P_DEC_OPEN;
  elsif reader_end then
    port := P_DEC_END;
  elsif spill_end then
    port := P_WRITE_DONE;
  elsif enc_event < TAGS & state[enc_event] = FREE then
    port := P_ENC_OPEN;
  elsif enc_event = TAGS then
    port := P_ENC_END;
  elsif writer_needs & victim.valid & !spill_busy then
    port := P_CLAIM;
  elsif dec_valid & !DECODER_FIRST
     & (state[dec_tag] = FREE | state[dec_tag] = RESIDENT
        | (state[dec_tag] = SPILLED & !fetch_busy)) then
    port := P_DEC_OPEN;
  elsif candidate.valid & !fetch_busy
     & !(dec_valid & state[dec_tag] = SPILLED) then
    port := P_PREFETCH;
  elsif fetch_busy & fetch_left = 0 & fetch_room then
    port := P_FETCH_END;
  endif;

  -- READ, CHECK, WRITE
  switch port
  case P_DEC_OPEN:
    -- A free tag is answered with zeros and needs no reader.
    if state[dec_tag] = SPILLED then
      fetch_busy := true;
      fetch_tag := dec_tag;
      fetch_left := FETCH_CYCLES;
    endif;
    if state[dec_tag] != FREE then
      next_state[dec_tag] := READING;
      reader_busy := true;
      reader_tag := dec_tag;
    endif;
    dec_valid := false;
    undefine dec_tag;
    undefine dec_seen;
  case P_DEC_END:
    next_state[reader_tag] := FREE;
    undefine layer[reader_tag];
    reader_busy := false;
    undefine reader_tag;
  case P_WRITE_DONE:
    assert state[spill_tag] = SPILLING "WRITE_DONE for a tag not spilling";
    next_state[spill_tag] := SPILLED;
    spill_busy := false;
    undefine spill_tag;
  case P_ENC_OPEN:
    next_state[enc_event] := WRITING;
    layer[enc_event] := enc_layer;
    writer_busy := true;
    writer_tag := enc_event;
  case P_ENC_END:
    next_state[writer_tag] := RESIDENT;
    writer_busy := false;
    undefine writer_tag;
  case P_CLAIM:
    if dec_valid then
      assert !(dec_tag = victim.tag & state[dec_tag] = RESIDENT)
        "claim took a tag the decoder asked for";
    endif;
    if !RECHECK | state[victim.tag] = RESIDENT then
      assert state[victim.tag] = RESIDENT "victim claimed while not resident";
      next_state[victim.tag] := SPILLING;
      spill_busy := true;
      spill_tag := victim.tag;
      spill_left := SPILL_CYCLES;
      writer_needs := false;
    endif;
    flush := FLUSH;
  case P_PREFETCH:
    if state[candidate.tag] = SPILLED then
      next_state[candidate.tag] := REFETCHING;
      fetch_busy := true;
      fetch_tag := candidate.tag;
      fetch_left := FETCH_CYCLES;
    endif;
    flush := FLUSH;
  case P_FETCH_END:
    if state[fetch_tag] = REFETCHING then
      next_state[fetch_tag] := RESIDENT;
    endif;
    fetch_busy := false;
    undefine fetch_tag;
  endswitch;

  -- A prefetch without room gives up at once.
  if port != P_FETCH_END & port != P_PREFETCH & fetch_busy & fetch_left = 0
     & !fetch_room & state[fetch_tag] = REFETCHING & port != P_DEC_OPEN then
    next_state[fetch_tag] := SPILLED;
    fetch_busy := false;
    undefine fetch_tag;
  endif;

  -- SEARCH PIPELINE, FROM THE STATE AT THE START OF THE CYCLE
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

  -- ENGINE TIMERS AND INPUTS
  if spill_busy & spill_left > 0 then
    spill_left := spill_left - 1;
  endif;
  if fetch_busy & fetch_left > 0 then
    fetch_left := fetch_left - 1;
  endif;
  if need & !spill_busy then
    writer_needs := true;
  endif;
  if !writer_busy then
    writer_needs := false;
  endif;
  if dec_new < TAGS then
    dec_valid := true;
    dec_tag := dec_new;
    dec_seen := state[dec_new];
  endif;

  state := next_state;
endrule;
endruleset;

-- PROPERTIES

invariant "spill engine owns a spilling tag"
  spill_busy -> (state[spill_tag] = SPILLING
                 | (writer_busy & spill_tag = writer_tag));

invariant "reader owns a reading tag"
  reader_busy -> state[reader_tag] = READING;

invariant "refetch owns a refetching or reading tag"
  fetch_busy -> (state[fetch_tag] = REFETCHING
                 | (state[fetch_tag] = READING & reader_busy & reader_tag = fetch_tag));

invariant "no tag has two owners"
  !(spill_busy & reader_busy & spill_tag = reader_tag)
  & !(spill_busy & fetch_busy & spill_tag = fetch_tag);

liveness "a waiting decoder lookup is taken"
  !dec_valid;

liveness "a writer short of a segment is served"
  !writer_needs;
