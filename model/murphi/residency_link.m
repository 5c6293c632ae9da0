const
  TAGS: 2;
  SLICES: 2;
  SLOTS: 2;              -- segments of a slice, one line each
  LINES: 3;              -- most lines of a tensor in one slice
  LAYERS: 2;
  WRITES: 2;             -- tensors written on each tag
  RESETS: 1;
  TX_DEPTH: 1;           -- DMA input buffer, the block's transmit credits
  RX_DEPTH: 1;           -- block receive buffer
  QUEUE: 1;              -- DMA write queue and read queue
  FETCHES: 2;            -- outstanding FETCH_LINE
  SPILLS: 2;             -- spills of one tensor with no line written or read

  -- Protocol rules. The checked model has every one set. Clearing one
  -- must make the model fail, which the bad-rule runs show.
  HEAD_SPILL: true;      -- writer spills its own head when no victim
  EVICT_ANY: true;       -- demand refetch may evict an earlier layer
  PREFETCH_NO_EVICT: true;
  CREDIT_CLEAR: true;    -- DMA clears its credits while the link is down
  SPILL_REST: true;      -- a head-spilled tensor is spilled whole at its end
  HEADER_COUNTS: true;   -- header carries the line count of every slice
  WAIT_WRITE_DONE: true; -- SPILLING until WRITE_DONE
  MATCH_FETCH: true;     -- LINE_DATA must match the oldest FETCH_LINE
  PREFETCH_ALL: true;    -- prefetch reserves its whole part or gives up
  LATE_ANY: false;       -- DMA may return a stale line behind new answers

type
  tag_t: scalarset(TAGS);
  slice_t: scalarset(SLICES);
  slot_t: scalarset(SLOTS);
  line_t: 0..LINES-1;
  count_t: 0..LINES;
  layer_t: 0..LAYERS-1;
  gen_t: 0..WRITES;
  state_t: enum {FREE, WRITING, RESIDENT, SPILLING, SPILLED, REFETCHING, READING};
  kind_t: enum {SPILL_LINE, SPILL_END, FETCH_HDR, FETCH_LINE, LINE_DATA, HDR_DATA, WRITE_DONE};
  counts_t: array[slice_t] of count_t;

  data_t: record
    tag: tag_t;
    gen: gen_t;
    line: line_t;
  end;

  flit_t: record
    kind: kind_t;
    tag: tag_t;
    slice: slice_t;
    line: line_t;
    data: data_t;
    header: counts_t;
  end;

  slot_rec_t: record
    used: boolean;
    filled: boolean;
    tag: tag_t;
    line: line_t;
    data: data_t;
  end;

  fetch_t: record
    slice: slice_t;
    line: line_t;
    slot: slot_t;
  end;

  spill_mode_t: enum {S_IDLE, S_VICTIM, S_HEAD, S_REST};
  fetch_phase_t: enum {F_IDLE, F_SEND_HDR, F_HDR, F_LINES};
  reader_t: enum {D_IDLE, D_WAIT, D_READ};

  cell_t: record
    valid: boolean;
    data: data_t;
  end;

  header_cell_t: record
    valid: boolean;
    header: counts_t;
  end;

var
  -- LIFETIME TABLE
  state: array[tag_t] of state_t;
  layer: array[tag_t] of layer_t;
  lines: array[tag_t] of counts_t;
  rest: array[tag_t] of boolean;

  -- GHOST STATE
  gen: array[tag_t] of gen_t;
  written: array[tag_t] of counts_t;
  spills: array[tag_t] of 0..SPILLS;
  resets: 0..RESETS;

  -- STORE
  store: array[slice_t] of array[slot_t] of slot_rec_t;

  -- WRITER
  w_busy: boolean;
  w_tag: tag_t;
  w_head: boolean;
  w_size: counts_t;      -- lines the encoder will write in each slice

  -- SPILL ENGINE
  s_mode: spill_mode_t;
  s_tag: tag_t;
  s_slice: slice_t;

  -- REFETCH ENGINE
  f_phase: fetch_phase_t;
  f_tag: tag_t;
  f_demand: boolean;
  f_next: counts_t;
  fifo: array[0..FETCHES-1] of fetch_t;
  fifo_n: 0..FETCHES;

  -- DECODER
  d_phase: reader_t;
  d_tag: tag_t;
  d_next: counts_t;

  -- LINK, BLOCK SIDE
  link_up: boolean;
  tx_credits: 0..TX_DEPTH;
  rx_grant: 0..RX_DEPTH;
  rxq: array[0..RX_DEPTH-1] of flit_t;
  rxq_n: 0..RX_DEPTH;

  -- DMA
  dma_in: array[0..TX_DEPTH-1] of flit_t;
  dma_in_n: 0..TX_DEPTH;
  dma_credits: 0..2*RX_DEPTH;
  wq: array[0..QUEUE-1] of flit_t;
  wq_n: 0..QUEUE;
  rq: array[0..QUEUE-1] of flit_t;
  rq_n: 0..QUEUE;
  wresp: flit_t;
  wresp_valid: boolean;
  rresp: flit_t;
  rresp_valid: boolean;
  stale: flit_t;
  stale_valid: boolean;
  memory: array[tag_t] of array[slice_t] of array[line_t] of cell_t;
  headers: array[tag_t] of header_cell_t;

-- STORE QUERIES

function free_slots(s: slice_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if !store[s][k].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function holds(t: tag_t; s: slice_t; l: line_t): boolean;
begin
  return exists k: slot_t do
    store[s][k].used & store[s][k].tag = t & store[s][k].line = l
  endexists;
end;

function holds_filled(t: tag_t; s: slice_t; l: line_t): boolean;
begin
  return exists k: slot_t do
    store[s][k].used & store[s][k].filled & store[s][k].tag = t & store[s][k].line = l
  endexists;
end;

function holds_any(t: tag_t; s: slice_t): boolean;
begin
  return exists k: slot_t do
    store[s][k].used & store[s][k].filled & store[s][k].tag = t
  endexists;
end;

function complete(t: tag_t): boolean;
begin
  return forall s: slice_t do
    forall l: line_t do
      l >= lines[t][s] | holds(t, s, l)
    endforall
  endforall;
end;

-- Lowest line of t held in slice s, which spills go by.
function oldest_slot(t: tag_t; s: slice_t): slot_t;
var best: slot_t;
var found: boolean;
begin
  found := false;
  for k: slot_t do
    if store[s][k].used & store[s][k].filled & store[s][k].tag = t then
      if !found | store[s][k].line < store[s][best].line then
        best := k;
        found := true;
      endif;
    endif;
  endfor;
  assert found "no line to spill";
  return best;
end;

function first_free(s: slice_t): slot_t;
begin
  for k: slot_t do
    if !store[s][k].used then
      return k;
    endif;
  endfor;
  error "no free slot";
end;

procedure release(s: slice_t; k: slot_t);
begin
  store[s][k].used := false;
  store[s][k].filled := false;
  undefine store[s][k].tag;
  undefine store[s][k].line;
  undefine store[s][k].data;
end;

-- EVICTION SEARCH

function has_victim(): boolean;
begin
  return exists t: tag_t do state[t] = RESIDENT endexists;
end;

-- Largest consumer layer. The model leaves the choice between equal
-- layers open, which covers the lowest-tag rule.
function is_victim(v: tag_t): boolean;
begin
  return state[v] = RESIDENT
       & forall t: tag_t do state[t] = RESIDENT -> layer[t] <= layer[v] endforall;
end;

-- Spills are counted between lines written or read, to find churn.
procedure progress();
begin
  for t: tag_t do
    spills[t] := 0;
  endfor;
end;

procedure claim(t: tag_t);
begin
  assert state[t] = RESIDENT "victim not resident";
  state[t] := SPILLING;
  s_mode := S_VICTIM;
  s_tag := t;
  assert spills[t] < SPILLS "tensor spilled again and again";
  spills[t] := spills[t] + 1;
end;

-- DEMANDS ON FREE SEGMENTS

function demand_needs(s: slice_t): boolean;
begin
  return f_phase = F_LINES & f_demand & f_next[s] < lines[f_tag][s]
       & !holds(f_tag, s, f_next[s]);
end;

function writer_sized(): boolean;
begin
  return forall s: slice_t do !isundefined(w_size[s]) endforall;
end;

function writer_needs(s: slice_t): boolean;
begin
  return w_busy & writer_sized() & lines[w_tag][s] < w_size[s];
end;

-- LINK

procedure send(f: flit_t);
begin
  assert link_up "flit sent while the link is down";
  assert tx_credits > 0 "flit sent without a credit";
  assert dma_in_n < TX_DEPTH "DMA input buffer overflow";
  dma_in[dma_in_n] := f;
  dma_in_n := dma_in_n + 1;
  tx_credits := tx_credits - 1;
end;

procedure deliver(f: flit_t);
begin
  assert dma_credits > 0 "flit received without a credit";
  assert rxq_n < RX_DEPTH "receive buffer overflow";
  rxq[rxq_n] := f;
  rxq_n := rxq_n + 1;
  dma_credits := dma_credits - 1;
end;

procedure pop_rx();
begin
  for i: 0..RX_DEPTH-1 do
    if i + 1 < rxq_n then
      rxq[i] := rxq[i + 1];
    endif;
  endfor;
  undefine rxq[rxq_n - 1];
  rxq_n := rxq_n - 1;
  dma_credits := dma_credits + 1;
end;

procedure pop_fifo();
begin
  for i: 0..FETCHES-1 do
    if i + 1 < fifo_n then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_n - 1];
  fifo_n := fifo_n - 1;
end;

procedure clear_fetch();
begin
  f_phase := F_IDLE;
  undefine f_tag;
  undefine f_demand;
  undefine f_next;
end;

-- DMA MEMORY

-- Spilled data is never used after its tensor is freed, so it is cleared
-- to keep the state space small. A read of it then fails as unwritten.
procedure clear_memory(t: tag_t);
begin
  headers[t].valid := false;
  undefine headers[t].header;
  for s: slice_t do
    for l: line_t do
      memory[t][s][l].valid := false;
      undefine memory[t][s][l].data;
    endfor;
  endfor;
end;

-- RESET

procedure reset_block();
begin
  for t: tag_t do
    state[t] := FREE;
    undefine layer[t];
    undefine lines[t];
    rest[t] := false;
    spills[t] := 0;
  endfor;
  for s: slice_t do
    for k: slot_t do
      release(s, k);
    endfor;
  endfor;
  w_busy := false;
  undefine w_tag;
  w_head := false;
  undefine w_size;
  s_mode := S_IDLE;
  undefine s_tag;
  undefine s_slice;
  clear_fetch();
  undefine fifo;
  fifo_n := 0;
  d_phase := D_IDLE;
  undefine d_tag;
  undefine d_next;
  link_up := false;
  tx_credits := 0;
  rx_grant := 0;
  undefine rxq;
  rxq_n := 0;
end;

procedure reset_dma();
begin
  undefine dma_in;
  dma_in_n := 0;
  undefine wq;
  wq_n := 0;
  undefine rq;
  rq_n := 0;
  undefine wresp;
  wresp_valid := false;
  undefine rresp;
  rresp_valid := false;
  if CREDIT_CLEAR then
    dma_credits := 0;
  endif;
  for t: tag_t do
    clear_memory(t);
  endfor;
end;

startstate "reset"
begin
  for t: tag_t do
    gen[t] := 0;
    undefine written[t];
  endfor;
  resets := 0;
  reset_block();
  reset_dma();
  dma_credits := 0;
  undefine stale;
  stale_valid := false;
end;

-- ENCODER

ruleset t: tag_t; l: layer_t do
  rule "encoder opens a tensor"
    !w_busy & state[t] = FREE & gen[t] < WRITES
  ==>
  begin
    state[t] := WRITING;
    layer[t] := l;
    gen[t] := gen[t] + 1;
    spills[t] := 0;
    for s: slice_t do
      lines[t][s] := 0;
      written[t][s] := 0;
    endfor;
    w_busy := true;
    w_tag := t;
    w_head := false;
  endrule;
endruleset;

-- The length is fixed before the first line, so that a stuck writer
-- cannot escape by ending its tensor early.
ruleset s: slice_t; n: 1..LINES do
  rule "encoder sizes the tensor"
    w_busy & isundefined(w_size[s])
  ==>
  begin
    w_size[s] := n;
  endrule;
endruleset;

-- Demand refetches come first for a free segment.
ruleset s: slice_t do
  rule "encoder writes a line"
    writer_needs(s) & free_slots(s) > 0 & !demand_needs(s)
  ==>
  var k: slot_t;
  var n: line_t;
  begin
    k := first_free(s);
    n := lines[w_tag][s];
    store[s][k].used := true;
    store[s][k].filled := true;
    store[s][k].tag := w_tag;
    store[s][k].line := n;
    store[s][k].data.tag := w_tag;
    store[s][k].data.gen := gen[w_tag];
    store[s][k].data.line := n;
    lines[w_tag][s] := n + 1;
    written[w_tag][s] := n + 1;
    progress();
  endrule;
endruleset;

rule "encoder ends the tensor"
  w_busy & writer_sized()
  & forall s: slice_t do lines[w_tag][s] = w_size[s] endforall
==>
begin
  if !w_head then
    state[w_tag] := RESIDENT;
  elsif SPILL_REST then
    state[w_tag] := SPILLING;
    rest[w_tag] := true;
  else
    state[w_tag] := RESIDENT;
  endif;
  w_busy := false;
  undefine w_tag;
  w_head := false;
  undefine w_size;
endrule;

-- A writer short of a segment evicts, or spills its own oldest line.
ruleset s: slice_t do
  ruleset v: tag_t do
    rule "writer claims a victim"
      writer_needs(s) & (free_slots(s) = 0 | demand_needs(s))
      & s_mode = S_IDLE & is_victim(v)
    ==>
    begin
      claim(v);
    endrule;
  endruleset;

  rule "writer spills its head"
    HEAD_SPILL & writer_needs(s) & (free_slots(s) = 0 | demand_needs(s))
    & s_mode = S_IDLE & !has_victim() & holds_any(w_tag, s)
  ==>
  begin
    s_mode := S_HEAD;
    s_tag := w_tag;
    s_slice := s;
    w_head := true;
  endrule;
endruleset;

-- SPILL ENGINE

rule "spill engine takes a finished head-spilled tensor"
  s_mode = S_IDLE & exists t: tag_t do rest[t] endexists
==>
begin
  for t: tag_t do
    if rest[t] & s_mode = S_IDLE then
      rest[t] := false;
      s_mode := S_REST;
      s_tag := t;
    endif;
  endfor;
endrule;

ruleset s: slice_t do
  rule "spill sends a line"
    (s_mode = S_VICTIM | s_mode = S_REST | (s_mode = S_HEAD & s_slice = s))
    & holds_any(s_tag, s)
    & link_up & tx_credits > 0
  ==>
  var k: slot_t;
  var f: flit_t;
  begin
    k := oldest_slot(s_tag, s);
    f.kind := SPILL_LINE;
    f.tag := s_tag;
    f.slice := s;
    f.line := store[s][k].line;
    f.data := store[s][k].data;
    send(f);
    release(s, k);
    if s_mode = S_HEAD then
      s_mode := S_IDLE;
      undefine s_tag;
      undefine s_slice;
    endif;
  endrule;
endruleset;

-- Without the counts of every slice, one slice's count stands for all.
rule "spill sends the header"
  (s_mode = S_VICTIM | s_mode = S_REST)
  & forall s: slice_t do !holds_any(s_tag, s) endforall
  & link_up & tx_credits > 0
==>
var f: flit_t;
var one: count_t;
begin
  f.kind := SPILL_END;
  f.tag := s_tag;
  for s: slice_t do
    one := lines[s_tag][s];
  endfor;
  for s: slice_t do
    if HEADER_COUNTS then
      f.header[s] := lines[s_tag][s];
    else
      f.header[s] := one;
    endif;
  endfor;
  send(f);
  if !WAIT_WRITE_DONE then
    state[s_tag] := SPILLED;
  endif;
  s_mode := S_IDLE;
  undefine s_tag;
endrule;

-- REFETCH ENGINE

ruleset t: tag_t do
  rule "prefetch starts"
    f_phase = F_IDLE
    & !(d_phase = D_WAIT & state[d_tag] = SPILLED)
    & state[t] = SPILLED
    & forall u: tag_t do state[u] = SPILLED -> layer[u] >= layer[t] endforall
  ==>
  begin
    state[t] := REFETCHING;
    f_phase := F_SEND_HDR;
    f_tag := t;
    f_demand := false;
  endrule;
endruleset;

rule "refetch asks for the header"
  f_phase = F_SEND_HDR & link_up & tx_credits > 0
==>
var f: flit_t;
begin
  f.kind := FETCH_HDR;
  f.tag := f_tag;
  send(f);
  f_phase := F_HDR;
endrule;

-- A prefetch that could make room by eviction would undo another.
ruleset v: tag_t do
  rule "prefetch claims a victim"
    !PREFETCH_NO_EVICT & f_phase = F_LINES & !f_demand
    & exists s: slice_t do
        f_next[s] < lines[f_tag][s] & !holds(f_tag, s, f_next[s]) & free_slots(s) = 0
      endexists
    & s_mode = S_IDLE & is_victim(v)
  ==>
  begin
    claim(v);
  endrule;

  rule "demand refetch claims a victim"
    exists s: slice_t do demand_needs(s) & free_slots(s) = 0 endexists
    & s_mode = S_IDLE & is_victim(v)
    & (EVICT_ANY | layer[v] > layer[f_tag])
  ==>
  begin
    claim(v);
  endrule;
endruleset;

ruleset s: slice_t do
  rule "refetch sends a line request"
    f_phase = F_LINES & f_next[s] < lines[f_tag][s]
    & link_up & tx_credits > 0 & fifo_n < FETCHES
    & !holds_filled(f_tag, s, f_next[s])
    & (holds(f_tag, s, f_next[s]) | f_demand | !PREFETCH_ALL | !PREFETCH_NO_EVICT)
    & (holds(f_tag, s, f_next[s]) | (free_slots(s) > 0 & (f_demand | !writer_needs(s))))
  ==>
  var k: slot_t;
  var f: flit_t;
  begin
    if holds(f_tag, s, f_next[s]) then
      for j: slot_t do
        if store[s][j].used & store[s][j].tag = f_tag & store[s][j].line = f_next[s] then
          k := j;
        endif;
      endfor;
      assert !store[s][k].filled "line fetched while on chip";
    else
      k := first_free(s);
      store[s][k].used := true;
      store[s][k].filled := false;
      store[s][k].tag := f_tag;
      store[s][k].line := f_next[s];
    endif;
    f.kind := FETCH_LINE;
    f.tag := f_tag;
    f.slice := s;
    f.line := f_next[s];
    send(f);
    fifo[fifo_n].slice := s;
    fifo[fifo_n].line := f_next[s];
    fifo[fifo_n].slot := k;
    fifo_n := fifo_n + 1;
    f_next[s] := f_next[s] + 1;
  endrule;
endruleset;

-- Only a tensor kept partly on chip has lines to skip.
ruleset s: slice_t do
  rule "refetch skips a line on chip"
    f_phase = F_LINES & f_next[s] < lines[f_tag][s]
    & holds_filled(f_tag, s, f_next[s])
  ==>
  begin
    f_next[s] := f_next[s] + 1;
  endrule;
endruleset;

rule "refetch ends"
  f_phase = F_LINES & fifo_n = 0
  & forall s: slice_t do f_next[s] = lines[f_tag][s] endforall
==>
begin
  if state[f_tag] = REFETCHING then
    state[f_tag] := RESIDENT;
  endif;
  clear_fetch();
endrule;

-- INBOUND FLITS

rule "block takes LINE_DATA"
  rxq_n > 0 & rxq[0].kind = LINE_DATA
==>
var f: flit_t;
var k: slot_t;
var take: boolean;
begin
  f := rxq[0];
  take := fifo_n > 0;
  if MATCH_FETCH & take then
    take := f_phase = F_LINES & f.tag = f_tag
          & f.slice = fifo[0].slice & f.line = fifo[0].line;
  endif;
  if take then
    k := fifo[0].slot;
    assert store[fifo[0].slice][k].used & !store[fifo[0].slice][k].filled
      "refetched line has no reserved slot";
    store[fifo[0].slice][k].filled := true;
    store[fifo[0].slice][k].data := f.data;
    pop_fifo();
  endif;
  pop_rx();
endrule;

rule "block takes HDR_DATA"
  rxq_n > 0 & rxq[0].kind = HDR_DATA
==>
var f: flit_t;
var room: boolean;
var k: slot_t;
begin
  f := rxq[0];
  assert f_phase = F_HDR & f.tag = f_tag "unexpected HDR_DATA";
  lines[f_tag] := f.header;
  for s: slice_t do
    f_next[s] := 0;
  endfor;
  f_phase := F_LINES;
  if !f_demand & PREFETCH_ALL & PREFETCH_NO_EVICT then
    room := forall s: slice_t do
              free_slots(s) >= lines[f_tag][s] + (w_busy ? 1 : 0)
            endforall;
    if room then
      for s: slice_t do
        for l: line_t do
          if l < lines[f_tag][s] then
            k := first_free(s);
            store[s][k].used := true;
            store[s][k].filled := false;
            store[s][k].tag := f_tag;
            store[s][k].line := l;
          endif;
        endfor;
      endfor;
    else
      state[f_tag] := SPILLED;
      clear_fetch();
    endif;
  endif;
  pop_rx();
endrule;

rule "block takes WRITE_DONE"
  rxq_n > 0 & rxq[0].kind = WRITE_DONE
==>
var t: tag_t;
begin
  t := rxq[0].tag;
  if WAIT_WRITE_DONE then
    assert state[t] = SPILLING & !rest[t] & !(s_mode != S_IDLE & s_tag = t)
      "unexpected WRITE_DONE";
    state[t] := SPILLED;
  endif;
  pop_rx();
endrule;

rule "block grants a receive credit"
  link_up & rx_grant > 0
==>
begin
  rx_grant := rx_grant - 1;
  dma_credits := dma_credits + 1;
endrule;

-- DECODER

ruleset t: tag_t do
  rule "decoder asks for a tensor"
    d_phase = D_IDLE & state[t] != FREE
  ==>
  begin
    d_phase := D_WAIT;
    d_tag := t;
  endrule;
endruleset;

rule "decoder starts a resident tensor"
  d_phase = D_WAIT & state[d_tag] = RESIDENT
  & (complete(d_tag) | f_phase = F_IDLE)
==>
begin
  state[d_tag] := READING;
  d_phase := D_READ;
  for s: slice_t do
    d_next[s] := 0;
  endfor;
  if !complete(d_tag) then
    f_phase := F_LINES;
    f_tag := d_tag;
    f_demand := true;
    for s: slice_t do
      f_next[s] := 0;
    endfor;
  endif;
endrule;

rule "decoder starts a demand refetch"
  d_phase = D_WAIT & state[d_tag] = SPILLED & f_phase = F_IDLE
==>
begin
  state[d_tag] := READING;
  f_phase := F_SEND_HDR;
  f_tag := d_tag;
  f_demand := true;
  d_phase := D_READ;
  for s: slice_t do
    d_next[s] := 0;
  endfor;
endrule;

ruleset s: slice_t do
  rule "decoder reads a line"
    d_phase = D_READ & d_next[s] < lines[d_tag][s]
    & exists k: slot_t do
        store[s][k].used & store[s][k].filled
        & store[s][k].tag = d_tag & store[s][k].line = d_next[s]
      endexists
  ==>
  begin
    for k: slot_t do
      if store[s][k].used & store[s][k].filled
         & store[s][k].tag = d_tag & store[s][k].line = d_next[s] then
        assert store[s][k].data.tag = d_tag
             & store[s][k].data.gen = gen[d_tag]
             & store[s][k].data.line = d_next[s] "wrong data read";
        release(s, k);
      endif;
    endfor;
    d_next[s] := d_next[s] + 1;
    progress();
  endrule;
endruleset;

rule "decoder ends the tensor"
  d_phase = D_READ
  & forall s: slice_t do d_next[s] = lines[d_tag][s] endforall
  & !(f_phase != F_IDLE & f_tag = d_tag)
==>
begin
  for s: slice_t do
    assert lines[d_tag][s] = written[d_tag][s] "line count lost";
  endfor;
  state[d_tag] := FREE;
  clear_memory(d_tag);
  undefine layer[d_tag];
  undefine lines[d_tag];
  d_phase := D_IDLE;
  undefine d_tag;
  undefine d_next;
endrule;

-- DMA

rule "DMA takes a request"
  dma_in_n > 0
  & ((dma_in[0].kind = SPILL_LINE | dma_in[0].kind = SPILL_END) -> wq_n < QUEUE)
  & ((dma_in[0].kind = FETCH_HDR | dma_in[0].kind = FETCH_LINE) -> rq_n < QUEUE)
==>
begin
  if dma_in[0].kind = SPILL_LINE | dma_in[0].kind = SPILL_END then
    wq[wq_n] := dma_in[0];
    wq_n := wq_n + 1;
  else
    rq[rq_n] := dma_in[0];
    rq_n := rq_n + 1;
  endif;
  for i: 0..TX_DEPTH-1 do
    if i + 1 < dma_in_n then
      dma_in[i] := dma_in[i + 1];
    endif;
  endfor;
  undefine dma_in[dma_in_n - 1];
  dma_in_n := dma_in_n - 1;
  tx_credits := tx_credits + 1;
endrule;

-- Writes and reads go through separate queues, so a read may pass a write.
rule "DMA writes"
  wq_n > 0 & (wq[0].kind = SPILL_END -> !wresp_valid)
==>
var f: flit_t;
begin
  f := wq[0];
  if f.kind = SPILL_LINE then
    memory[f.tag][f.slice][f.line].valid := true;
    memory[f.tag][f.slice][f.line].data := f.data;
  else
    headers[f.tag].valid := true;
    headers[f.tag].header := f.header;
    wresp.kind := WRITE_DONE;
    wresp.tag := f.tag;
    wresp_valid := true;
  endif;
  for i: 0..QUEUE-1 do
    if i + 1 < wq_n then
      wq[i] := wq[i + 1];
    endif;
  endfor;
  undefine wq[wq_n - 1];
  wq_n := wq_n - 1;
endrule;

rule "DMA reads"
  rq_n > 0 & !rresp_valid
==>
var f: flit_t;
var r: flit_t;
begin
  f := rq[0];
  r.tag := f.tag;
  if f.kind = FETCH_HDR then
    assert headers[f.tag].valid "header read before it was written";
    r.kind := HDR_DATA;
    r.header := headers[f.tag].header;
  else
    assert memory[f.tag][f.slice][f.line].valid "line read before it was written";
    r.kind := LINE_DATA;
    r.slice := f.slice;
    r.line := f.line;
    r.data := memory[f.tag][f.slice][f.line].data;
  endif;
  rresp := r;
  rresp_valid := true;
  for i: 0..QUEUE-1 do
    if i + 1 < rq_n then
      rq[i] := rq[i + 1];
    endif;
  endfor;
  undefine rq[rq_n - 1];
  rq_n := rq_n - 1;
endrule;

rule "DMA sends WRITE_DONE"
  wresp_valid & link_up & dma_credits > 0
==>
begin
  deliver(wresp);
  undefine wresp;
  wresp_valid := false;
endrule;

rule "DMA sends a read answer"
  rresp_valid & link_up & dma_credits > 0 & (LATE_ANY | !stale_valid)
==>
begin
  deliver(rresp);
  undefine rresp;
  rresp_valid := false;
endrule;

-- A line from before the reset may still come back, ahead of new answers.
rule "DMA sends a stale line"
  stale_valid & link_up & dma_credits > 0
==>
begin
  deliver(stale);
  undefine stale;
  stale_valid := false;
endrule;

rule "DMA drops a stale line"
  stale_valid
==>
begin
  undefine stale;
  stale_valid := false;
endrule;

-- RESET AND LINK

ruleset keep: boolean do
  rule "rst_n"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    if keep & rresp_valid & rresp.kind = LINE_DATA then
      stale := rresp;
      stale_valid := true;
    endif;
    reset_block();
    reset_dma();
  endrule;
endruleset;

rule "link comes up"
  !link_up
==>
begin
  link_up := true;
  rx_grant := RX_DEPTH;
  tx_credits := TX_DEPTH;
endrule;

-- PROPERTIES

invariant "a slot holds a line of a live tensor"
  forall s: slice_t do
    forall k: slot_t do
      store[s][k].used -> state[store[s][k].tag] != FREE
    endforall
  endforall;

invariant "a line is held once"
  forall s: slice_t do
    forall j: slot_t do
      forall k: slot_t do
        (j != k & store[s][j].used & store[s][k].used)
        -> !(store[s][j].tag = store[s][k].tag & store[s][j].line = store[s][k].line)
      endforall
    endforall
  endforall;

invariant "receive credits add up"
  link_up -> rxq_n + dma_credits + rx_grant <= RX_DEPTH;

invariant "a resident tensor is whole"
  SPILL_REST -> forall t: tag_t do
    state[t] = RESIDENT -> complete(t)
  endforall;

liveness "every tensor can be read to the end"
  !w_busy & d_phase = D_IDLE & f_phase = F_IDLE & s_mode = S_IDLE
  & forall t: tag_t do state[t] = FREE endforall;
