// Residency control of the skip buffer: tag states, segment chains, spills and refetches.
module residency_control (
  input  logic          clk,
  input  logic          rst_n,                // synchronized reset
  input  logic          scan_en,

  // ENCODER TAG LOOKUP
  input  logic          enc_open_valid,       // first beat of a tensor held at the top
  input  logic [4:0]    enc_open_tag,
  output logic          enc_open_ack,         // pulse, the tag is now WRITING
  input  logic          enc_beat_valid,       // one beat of the open tensor sent to the slices
  input  logic          enc_beat_last,

  // DECODER TAG LOOKUP
  input  logic          dec_open_valid,       // first beat of a tensor held at the top
  input  logic [4:0]    dec_open_tag,
  output logic          dec_open_ack,         // pulse, with the fields below
  output logic          dec_open_zero,        // tag was FREE, add zero
  output logic [7:0]    dec_open_scale,
  output logic [3:0]    dec_open_shift,
  output logic [13:0]   dec_open_beats,       // stored beat count
  input  logic          dec_close_valid,      // beat with dec_last taken
  input  logic          dec_fast_open,        // first beat of the look-ahead tag at the pins
  output logic          dec_ahead_ready,
  output logic [4:0]    dec_ahead_tag,
  output logic [13:0]   dec_ahead_beats,
  output logic [7:0]    dec_ahead_scale,
  output logic [3:0]    dec_ahead_shift,

  // SLICE WRITE SEGMENTS
  output logic [3:0]    wseg_valid,           // slice k in bit k
  output logic [23:0]   wseg_id,              // slice k in [6k+5:6k]
  input  logic [3:0]    wclose_valid,
  input  logic [23:0]   wclose_id,
  input  logic [15:0]   wclose_lines,         // [4k+3:4k]
  input  logic [3:0]    wclose_end,

  // SLICE READ SEGMENTS
  output logic [3:0]    rseg_valid,
  output logic [23:0]   rseg_id,
  output logic [11:0]   rseg_last_line,       // [3k+2:3k]
  output logic [3:0]    rseg_end,
  input  logic [3:0]    rfree_valid,
  input  logic [23:0]   rfree_id,

  // SLICE SPILL READS
  // Spill reads go to one slice at a time and each sp_rd_valid answers the
  // oldest SPILL_LINE request, so dma_link pairs data and flit in order.
  output logic [3:0]    sp_req_valid,         // raised the cycle after its SPILL_LINE is accepted
  output logic [35:0]   sp_req_line,          // [9k+8:9k]
  input  logic [3:0]    sp_rd_valid,

  // SLICE REFETCH WRITES
  output logic [3:0]    rx_valid,
  output logic [8:0]    rx_line,              // shared by the four slices
  output logic [255:0]  rx_data,              // shared by the four slices
  input  logic [3:0]    rx_done,

  // DMA OUTBOUND FLITS
  output logic          tx_req_valid,         // held until tx_req_ready
  output logic [1:0]    tx_req_kind,
  output logic [4:0]    tx_req_tag,
  output logic [1:0]    tx_req_slice,
  output logic [13:0]   tx_req_line,
  output logic [55:0]   tx_req_header,        // SPILL_END only
  input  logic          tx_req_ready,         // credit reserved, must not depend on tx_req_valid

  // DMA INBOUND FLITS
  input  logic          rx_flit_valid,        // head of the receive buffer
  input  logic [1:0]    rx_flit_kind,
  input  logic [4:0]    rx_flit_tag,
  input  logic [1:0]    rx_flit_slice,
  input  logic [13:0]   rx_flit_line,
  input  logic [255:0]  rx_flit_data,
  output logic          rx_flit_pop,          // same cycle, head taken or dropped
  output logic          err_dma,              // pulse, sets ERR.dma

  // REGISTER MAP
  input  logic [7:0]    layer_current,        // LAYER[7:0]
  input  logic [7:0]    layer_distance,       // LAYER[15:8]
  input  logic          table_req,            // pulse, access to 0x100 to 0x2FC
  input  logic          table_we,
  input  logic [9:0]    table_addr,           // reg_addr[11:2]
  input  logic [31:0]   table_wdata,
  output logic          table_ack,            // pulse, two or more cycles after table_req
  output logic [31:0]   table_rdata,          // valid with table_ack
  output logic [27:0]   free_count,           // FREE[8k+6:8k] in [7k+6:7k]
  output logic          spill_active,         // STATUS[1]
  output logic          refetch_active,       // STATUS[2]
  output logic          write_active,         // STATUS[3]
  output logic          read_active           // STATUS[4]
);


  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WRITING = 3'd1;
  localparam logic [2:0] RESIDENT = 3'd2;
  localparam logic [2:0] SPILLING = 3'd3;
  localparam logic [2:0] SPILLED = 3'd4;
  localparam logic [2:0] REFETCHING = 3'd5;
  localparam logic [2:0] READING = 3'd6;

  localparam logic [1:0] KIND_SPILL_LINE = 2'd0;
  localparam logic [1:0] KIND_SPILL_END = 2'd1;
  localparam logic [1:0] KIND_FETCH_HDR = 2'd2;
  localparam logic [1:0] KIND_FETCH_LINE = 2'd3;
  localparam logic [1:0] KIND_WRITE_DONE = 2'd2;

  localparam logic [1:0] SPILL_VICTIM = 2'd0;
  localparam logic [1:0] SPILL_REST = 2'd1;
  localparam logic [1:0] SPILL_HEAD = 2'd2;

  // LIFETIME TABLE
  logic [4:0]   port_tag;
  logic [2:0]   port_state;
  logic         port_write;
  logic [2:0]   port_next;
  logic         port_open;
  logic [95:0]  states;
  logic [255:0] layers;
  logic         config_write;
  logic [4:0]   register_tag;
  logic [27:0]  register_config;
  logic [2:0]   register_state;
  logic [27:0]  decoder_config;
  logic [4:0]   reader_tag;
  logic [4:0]   decoder_tag;

  lifetime_table u_lifetime (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .port_tag       (port_tag),
    .port_write     (port_write),
    .port_next      (port_next),
    .port_open      (port_open),
    .states         (states),
    .layers         (layers),
    .config_write   (config_write),
    .config_tag     (table_addr[4:0]),
    .config_data    (table_wdata[27:0]),
    .read_tag       (register_tag),
    .read_config    (register_config),
    .read_state     (register_state),
    .decoder_tag    (decoder_tag),
    .decoder_config (decoder_config)
  );

  function automatic logic [2:0] state_of(input logic [95:0] all_states, input logic [4:0] t);
    return all_states[3*t +: 3];
  endfunction

  // SEARCHES
  logic       search_flush;
  logic       victim_valid;
  logic [4:0] victim_tag;
  logic       schedule_flush;
  logic       candidate_valid;
  logic [4:0] candidate_tag;

  eviction_search u_eviction (
    .clk          (clk),
    .rst_n        (rst_n),
    .states       (states),
    .layers       (layers),
    .flush        (search_flush),
    .victim_valid (victim_valid),
    .victim_tag   (victim_tag)
  );

  prefetch_scheduler u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .states          (states),
    .layers          (layers),
    .layer_current   (layer_current),
    .layer_distance  (layer_distance),
    .flush           (schedule_flush),
    .candidate_valid (candidate_valid),
    .candidate_tag   (candidate_tag)
  );

  // The look-ahead search names the RESIDENT tag with the smallest consumer
  // layer at or above the layer of the tensor that the reader started last
  logic         ahead_flush;
  logic         ahead_found;
  logic [4:0]   ahead_found_tag;
  logic [7:0]   ahead_layer;

  prefetch_scheduler #(
    .STATE (3'd2)
  ) u_ahead_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .states          (states),
    .layers          (layers),
    .layer_current   (ahead_layer),
    .layer_distance  (8'hff),
    .flush           (ahead_flush),
    .candidate_valid (ahead_found),
    .candidate_tag   (ahead_found_tag)
  );

  // DESCRIPTOR TABLE
  // Users, first served first: writer, refetch, spill, reader, registers.
  logic [4:0]   descriptor_request;
  logic [4:0]   descriptor_write;
  logic [24:0]  descriptor_tag;
  logic [189:0] descriptor_data;
  logic [4:0]   descriptor_grant;
  logic [37:0]  descriptor_read;

  descriptor_table #(
    .USERS (5)
  ) u_descriptor (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (descriptor_request),
    .request_write (descriptor_write),
    .request_tag   (descriptor_tag),
    .request_data  (descriptor_data),
    .grant         (descriptor_grant),
    .read_data     (descriptor_read)
  );

  // SEGMENT TABLE
  // Users, first served first: writer, refetch, spill, reader. Writes
  // come first, so a read in the same cycle sees them.
  logic [3:0]  entry_request;
  logic [3:0]  entry_write;
  logic [31:0] entry_address;
  logic [43:0] entry_data;
  logic [3:0]  entry_grant;
  logic [10:0] entry_read;
  logic [3:0]  alloc_ready;
  logic [23:0] alloc_id;
  logic [3:0]  alloc_take;
  logic        spill_free_valid;
  logic [1:0]  spill_free_slice;
  logic [5:0]  spill_free_id;
  logic [27:0] segment_free;

  segment_table #(
    .USERS (4)
  ) u_segment (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (entry_request),
    .request_write    (entry_write),
    .request_address  (entry_address),
    .request_data     (entry_data),
    .grant            (entry_grant),
    .read_data        (entry_read),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .alloc_take       (alloc_take),
    .rfree_valid      (rfree_valid),
    .rfree_id         (rfree_id),
    .spill_free_valid (spill_free_valid),
    .spill_free_slice (spill_free_slice),
    .spill_free_id    (spill_free_id),
    .free_count       (segment_free)
  );

  // WRITER
  logic        spill_start;
  logic [1:0]  spill_start_mode;
  logic        writer_open;
  logic        writer_busy;
  logic [4:0]  writer_tag;
  logic        writer_finish;
  logic        writer_finish_taken;
  logic        writer_head_spilled;
  logic [3:0]  writer_allowed;
  logic [3:0]  writer_room;
  logic [3:0]  writer_take;
  logic [3:0]  writer_short;
  logic [3:0]  writer_starved;
  logic [7:0]  writer_spare;
  logic [3:0]  writer_pending;
  logic [23:0] writer_head;
  logic [27:0] writer_closed;
  logic [55:0] writer_lines;
  logic        head_done;
  logic [1:0]  head_done_slice;
  logic [5:0]  head_done_link;

  chain_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .open               (writer_open),
    .open_tag           (enc_open_tag),
    .beat_valid         (enc_beat_valid),
    .beat_last          (enc_beat_last),
    .busy               (writer_busy),
    .tag                (writer_tag),
    .finish             (writer_finish),
    .finish_taken       (writer_finish_taken),
    .head_spilled       (writer_head_spilled),
    .wseg_valid         (wseg_valid),
    .wseg_id            (wseg_id),
    .wclose_valid       (wclose_valid),
    .wclose_id          (wclose_id),
    .wclose_lines       (wclose_lines),
    .wclose_end         (wclose_end),
    .alloc_allowed      (writer_allowed),
    .alloc_room         (writer_room),
    .alloc_id           (alloc_id),
    .alloc_take         (writer_take),
    .short              (writer_short),
    .starved            (writer_starved),
    .spare              (writer_spare),
    .entry_request      (entry_request[0]),
    .entry_address      (entry_address[7:0]),
    .entry_data         (entry_data[10:0]),
    .entry_grant        (entry_grant[0]),
    .entry_pending      (writer_pending),
    .descriptor_request (descriptor_request[0]),
    .descriptor_data    (descriptor_data[37:0]),
    .descriptor_grant   (descriptor_grant[0]),
    .head               (writer_head),
    .closed             (writer_closed),
    .spilled_lines      (writer_lines),
    .head_begin         (spill_start && spill_start_mode == SPILL_HEAD),
    .head_done          (head_done),
    .head_done_slice    (head_done_slice),
    .head_done_link     (head_done_link)
  );

  assign entry_write[0] = 1'b1;
  assign descriptor_write[0] = 1'b1;
  assign descriptor_tag[4:0] = writer_tag;

  // REFETCH ENGINE
  logic        refetch_start;
  logic        refetch_demand_start;
  logic [4:0]  refetch_start_tag;
  logic        refetch_busy;
  logic [4:0]  refetch_tag;
  logic        refetch_finish;
  logic        refetch_abort;
  logic        refetch_finish_taken;
  logic        refetch_flit_valid;
  logic        refetch_flit_header;
  logic [1:0]  refetch_flit_slice;
  logic [13:0] refetch_flit_line;
  logic        refetch_flit_taken;
  logic        take_line;
  logic        take_header;
  logic        drop_flit;
  logic [3:0]  refetch_take;
  logic [3:0]  refetch_wants;
  logic [27:0] reserved;
  logic [3:0]  stream_valid;
  logic [23:0] stream_id;
  logic [11:0] stream_last_line;
  logic [3:0]  stream_end;
  logic [3:0]  stream_take;

  refetch_engine u_refetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (refetch_start),
    .start_tag          (refetch_start_tag),
    .start_demand       (refetch_demand_start),
    .busy               (refetch_busy),
    .tag                (refetch_tag),
    .finish             (refetch_finish),
    .finish_abort       (refetch_abort),
    .finish_taken       (refetch_finish_taken),
    .writer_busy        (writer_busy),
    .flit_valid         (refetch_flit_valid),
    .flit_header        (refetch_flit_header),
    .flit_slice         (refetch_flit_slice),
    .flit_line          (refetch_flit_line),
    .flit_taken         (refetch_flit_taken),
    .rx_flit_valid      (rx_flit_valid),
    .rx_flit_kind       (rx_flit_kind),
    .rx_flit_tag        (rx_flit_tag),
    .rx_flit_slice      (rx_flit_slice),
    .rx_flit_line       (rx_flit_line),
    .rx_flit_header     (rx_flit_data[55:0]),
    .take_line          (take_line),
    .drop_flit          (drop_flit),
    .take_header        (take_header),
    .rx_valid           (rx_valid),
    .rx_line            (rx_line),
    .rx_done            (rx_done),
    .alloc_ready        (alloc_ready),
    .alloc_id           (alloc_id),
    .free_count         (segment_free),
    .alloc_take         (refetch_take),
    .wants              (refetch_wants),
    .reserved           (reserved),
    .stream_valid       (stream_valid),
    .stream_id          (stream_id),
    .stream_last_line   (stream_last_line),
    .stream_end         (stream_end),
    .stream_take        (stream_take),
    .entry_request      (entry_request[1]),
    .entry_address      (entry_address[15:8]),
    .entry_data         (entry_data[21:11]),
    .entry_grant        (entry_grant[1]),
    .descriptor_request (descriptor_request[1]),
    .descriptor_write   (descriptor_write[1]),
    .descriptor_data    (descriptor_data[75:38]),
    .descriptor_grant   (descriptor_grant[1]),
    .descriptor_read    (descriptor_read)
  );

  assign entry_write[1] = 1'b1;
  assign descriptor_tag[9:5] = refetch_tag;

  // FREE SEGMENTS
  // A demand refetch comes first, then the writer, which leaves the
  // segments reserved by a prefetch. A demand refetch that wants a segment
  // in the slice keeps one more back from the writer; the writer has room,
  // and so is not short, while a segment remains beyond both. A grant that
  // the refetch takes in the same cycle only delays the writer's.
  for (genvar k = 0; k < 4; k++) begin : g_allocation
    assign writer_room[k] = alloc_ready[k]
                            && {1'b0, segment_free[7*k +: 7]}
                               > {1'b0, reserved[7*k +: 7]} + 8'(refetch_wants[k]);
    assign writer_allowed[k] = writer_room[k] && !refetch_take[k];

    // A grant that a slice holds past the end of a tensor has no data,
    // so the FREE register counts it as free.
    assign free_count[7*k +: 7] = segment_free[7*k +: 7] + 7'(writer_spare[2*k +: 2]);
  end

  assign alloc_take = refetch_take | writer_take;

  // SPILL ENGINE
  logic [4:0]  spill_start_tag;
  logic [1:0]  spill_start_slice;
  logic        spill_busy;
  logic [4:0]  spill_tag;
  logic        spill_flit_valid;
  logic        spill_flit_end;
  logic [1:0]  spill_flit_slice;
  logic [13:0] spill_flit_line;
  logic [8:0]  spill_flit_address;
  logic [55:0] spill_flit_header;
  logic        spill_flit_taken;

  spill_engine u_spill (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (spill_start),
    .start_mode         (spill_start_mode),
    .start_tag          (spill_start_tag),
    .start_slice        (spill_start_slice),
    .writer_head        (writer_head),
    .writer_closed      (writer_closed),
    .writer_closing     (wclose_valid),
    .writer_lines       (writer_lines),
    .writer_pending     (writer_pending),
    .busy               (spill_busy),
    .tag                (spill_tag),
    .descriptor_request (descriptor_request[2]),
    .descriptor_tag     (descriptor_tag[14:10]),
    .descriptor_grant   (descriptor_grant[2]),
    .descriptor_data    (descriptor_read),
    .entry_request      (entry_request[2]),
    .entry_address      (entry_address[23:16]),
    .entry_grant        (entry_grant[2]),
    .entry_data         (entry_read),
    .flit_valid         (spill_flit_valid),
    .flit_end           (spill_flit_end),
    .flit_slice         (spill_flit_slice),
    .flit_line          (spill_flit_line),
    .flit_address       (spill_flit_address),
    .flit_header        (spill_flit_header),
    .flit_taken         (spill_flit_taken),
    .sp_rd_valid        (sp_rd_valid),
    .free_valid         (spill_free_valid),
    .free_slice         (spill_free_slice),
    .free_id            (spill_free_id),
    .head_done          (head_done),
    .head_done_slice    (head_done_slice),
    .head_done_link     (head_done_link)
  );

  assign entry_write[2] = 1'b0;
  assign entry_data[32:22] = '0;
  assign descriptor_write[2] = 1'b0;
  assign descriptor_data[113:76] = '0;

  // READER
  logic        reader_start;
  logic        reader_stream;
  logic        reader_release;
  logic        reader_busy;
  logic        reader_opened;
  logic [13:0] reader_beats;
  logic        reader_done;
  logic        ahead_allowed;
  logic        ahead_drop;
  logic        ahead_active;
  logic        ahead_ready;
  logic [4:0]  ahead_tag;
  logic        older_pending;      // a READING tag with every segment handed, before its last beat
  logic [4:0]  older_tag;
  logic        older_closed;
  logic        fast_pending;       // the look-ahead tag was opened at the pins
  logic        victim_needed;

  chain_reader u_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (reader_start),
    .start_tag            (dec_open_tag),
    .start_stream         (reader_stream),
    .fast_start           (dec_fast_open),
    .release_tag          (reader_release),
    .busy                 (reader_busy),
    .tag                  (reader_tag),
    .opened               (reader_opened),
    .opened_beats         (reader_beats),
    .done                 (reader_done),
    .ahead_allowed        (ahead_allowed),
    .ahead_found          (ahead_found),
    .ahead_found_tag      (ahead_found_tag),
    .ahead_found_resident (state_of(states, ahead_found_tag) == RESIDENT),
    .ahead_drop           (ahead_drop),
    .ahead_active         (ahead_active),
    .ahead_ready          (ahead_ready),
    .ahead_tag            (ahead_tag),
    .ahead_beats          (dec_ahead_beats),
    .descriptor_request   (descriptor_request[3]),
    .descriptor_tag       (descriptor_tag[19:15]),
    .descriptor_grant     (descriptor_grant[3]),
    .descriptor_data      (descriptor_read),
    .entry_request        (entry_request[3]),
    .entry_address        (entry_address[31:24]),
    .entry_grant          (entry_grant[3]),
    .entry_data           (entry_read),
    .stream_valid         (stream_valid),
    .stream_id            (stream_id),
    .stream_last_line     (stream_last_line),
    .stream_end           (stream_end),
    .stream_take          (stream_take),
    .rseg_valid           (rseg_valid),
    .rseg_id              (rseg_id),
    .rseg_last_line       (rseg_last_line),
    .rseg_end             (rseg_end),
    .rfree_valid          (rfree_valid)
  );

  // LOOK-AHEAD
  // No look-ahead while a victim is needed, so that the search's victim is
  // never held back, nor while an older tensor still waits for its last
  // beat, so that at most two tags are READING.
  assign ahead_allowed = !victim_needed && !older_pending;
  assign ahead_drop = port_write && port_tag == ahead_tag;
  assign ahead_flush = reader_start || fast_pending;
  assign decoder_tag = ahead_ready ? ahead_tag : reader_tag;
  assign dec_ahead_ready = ahead_ready;
  assign dec_ahead_tag = ahead_tag;
  assign dec_ahead_scale = decoder_config[23:16];
  assign dec_ahead_shift = decoder_config[27:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_layer <= '0;
    end else if (reader_start) begin
      ahead_layer <= layers[8*dec_open_tag +: 8];
    end else if (fast_pending) begin
      ahead_layer <= layers[8*reader_tag +: 8];
    end
  end

  assign entry_write[3] = 1'b0;
  assign entry_data[43:33] = '0;
  assign descriptor_write[3] = 1'b0;
  assign descriptor_data[151:114] = '0;

  // TABLE PORT
  // Every change of a tag's state passes here, one a cycle, and is made
  // on the state read in the same cycle. The order below is the priority.
  typedef enum logic [3:0] {
    PORT_NONE,
    PORT_DECODER_FAST,
    PORT_DECODER_OPEN,
    PORT_DECODER_END,
    PORT_WRITE_DONE,
    PORT_ENCODER_OPEN,
    PORT_ENCODER_END,
    PORT_CLAIM,
    PORT_PREFETCH,
    PORT_REFETCH_END
  } port_user_t;

  port_user_t port_user;
  logic       reader_free;
  logic       end_valid;
  logic [4:0] end_tag;
  logic       close_seen;
  logic       rest_pending;
  logic [4:0] rest_tag;
  logic       retry_hold;
  logic [2:0] dec_state;
  logic [2:0] enc_state;
  logic       dec_eligible;
  logic       claim_valid;
  logic       done_expected;

  assign dec_state = state_of(states, dec_open_tag);
  assign enc_state = state_of(states, enc_open_tag);
  assign dec_eligible = dec_state == FREE || dec_state == RESIDENT
                        || (dec_state == SPILLED && !refetch_busy);
  assign victim_needed = (|writer_short) || (|(refetch_wants & ~alloc_ready));

  // The older of two READING tags ends first, because the decoder's
  // tensors end in order. The reader takes a new tensor once the one it
  // holds has every segment handed.
  assign reader_free = !reader_busy || (reader_done && !older_pending);
  assign end_tag = older_pending ? older_tag : reader_tag;
  assign end_valid = older_pending ? (older_closed || dec_close_valid)
                                   : (reader_done && (close_seen || dec_close_valid));

  always_comb begin
    port_user = PORT_NONE;
    if (fast_pending) begin
      port_user = PORT_DECODER_FAST;
    end else if (dec_open_valid && !dec_open_ack && reader_free && dec_eligible) begin
      port_user = PORT_DECODER_OPEN;
    end else if (end_valid && !(refetch_busy && refetch_tag == end_tag)) begin
      port_user = PORT_DECODER_END;
    end else if (rx_flit_valid && rx_flit_kind == KIND_WRITE_DONE) begin
      port_user = PORT_WRITE_DONE;
    end else if (enc_open_valid && !enc_open_ack && !writer_busy && !rest_pending && enc_state == FREE) begin
      port_user = PORT_ENCODER_OPEN;
    end else if (writer_finish && !(spill_busy && spill_tag == writer_tag)) begin
      port_user = PORT_ENCODER_END;
    end else if (victim_needed && victim_valid && !spill_busy && !rest_pending
                 && !(ahead_ready && victim_tag == ahead_tag)) begin
      port_user = PORT_CLAIM;
    end else if (candidate_valid && !refetch_busy && !retry_hold
                 && !(dec_open_valid && dec_state == SPILLED)) begin
      port_user = PORT_PREFETCH;
    end else if (refetch_finish) begin
      port_user = PORT_REFETCH_END;
    end
  end

  // Each user's tag is a register, so its state is looked up in parallel
  // with the priority and only the last step selects it.
  always_comb begin
    case (port_user)
      PORT_DECODER_FAST: port_state = state_of(states, reader_tag);
      PORT_DECODER_OPEN: port_state = dec_state;
      PORT_DECODER_END: port_state = state_of(states, end_tag);
      PORT_WRITE_DONE: port_state = state_of(states, rx_flit_tag);
      PORT_ENCODER_OPEN: port_state = enc_state;
      PORT_ENCODER_END: port_state = state_of(states, writer_tag);
      PORT_CLAIM: port_state = state_of(states, victim_tag);
      PORT_PREFETCH: port_state = state_of(states, candidate_tag);
      default: port_state = state_of(states, refetch_tag);
    endcase
  end

  always_comb begin
    case (port_user)
      PORT_DECODER_FAST: port_tag = reader_tag;
      PORT_DECODER_OPEN: port_tag = dec_open_tag;
      PORT_DECODER_END: port_tag = end_tag;
      PORT_WRITE_DONE: port_tag = rx_flit_tag;
      PORT_ENCODER_OPEN: port_tag = enc_open_tag;
      PORT_ENCODER_END: port_tag = writer_tag;
      PORT_CLAIM: port_tag = victim_tag;
      PORT_PREFETCH: port_tag = candidate_tag;
      default: port_tag = refetch_tag;
    endcase
  end

  assign done_expected = port_state == SPILLING && !(spill_busy && spill_tag == rx_flit_tag)
                         && !(rest_pending && rest_tag == rx_flit_tag);
  assign claim_valid = port_state == RESIDENT;

  always_comb begin
    port_write = 1'b0;
    port_next = port_state;
    port_open = 1'b0;
    case (port_user)
      PORT_DECODER_FAST: begin
        port_write = 1'b1;
        port_next = READING;
      end
      PORT_DECODER_OPEN: begin
        port_write = port_state != FREE;
        port_next = READING;
      end
      PORT_DECODER_END: begin
        port_write = 1'b1;
        port_next = FREE;
      end
      PORT_WRITE_DONE: begin
        port_write = done_expected;
        port_next = SPILLED;
      end
      PORT_ENCODER_OPEN: begin
        port_write = 1'b1;
        port_next = WRITING;
        port_open = 1'b1;
      end
      PORT_ENCODER_END: begin
        port_write = 1'b1;
        port_next = writer_head_spilled ? SPILLING : RESIDENT;
      end
      PORT_CLAIM: begin
        port_write = claim_valid;
        port_next = SPILLING;
      end
      PORT_PREFETCH: begin
        port_write = port_state == SPILLED;
        port_next = REFETCHING;
      end
      PORT_REFETCH_END: begin
        port_write = 1'b1;
        port_next = refetch_abort ? SPILLED : RESIDENT;
      end
      default: begin
        port_write = 1'b0;
      end
    endcase
  end

  // ACTIONS OF THE PORT
  assign writer_open = port_user == PORT_ENCODER_OPEN;
  assign writer_finish_taken = port_user == PORT_ENCODER_END;
  assign reader_start = port_user == PORT_DECODER_OPEN && port_state != FREE;
  assign reader_stream = port_state == SPILLED;
  assign reader_release = port_user == PORT_DECODER_END && !older_pending;
  assign refetch_start = (port_user == PORT_DECODER_OPEN && port_state == SPILLED)
                         || (port_user == PORT_PREFETCH && port_state == SPILLED);
  assign refetch_demand_start = port_user == PORT_DECODER_OPEN;
  assign refetch_start_tag = port_tag;
  assign refetch_finish_taken = port_user == PORT_REFETCH_END;
  assign search_flush = port_user == PORT_CLAIM;
  assign schedule_flush = port_user == PORT_PREFETCH;

  // READING TAGS
  // A tensor that the reader holds moves to the older place when the
  // reader starts the next one. Its closing may already have been seen.
  logic reader_moves;
  logic close_to_older;

  assign reader_moves = (reader_start || dec_fast_open) && reader_busy && !reader_release;
  assign close_to_older = older_pending && !older_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_pending <= 1'b0;
      older_pending <= 1'b0;
      older_closed <= 1'b0;
    end else begin
      fast_pending <= dec_fast_open;
      if (reader_moves) begin
        older_pending <= 1'b1;
        older_closed <= close_seen || dec_close_valid;
      end else if (port_user == PORT_DECODER_END && older_pending) begin
        older_pending <= 1'b0;
      end else if (dec_close_valid && close_to_older) begin
        older_closed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_moves) begin
      older_tag <= reader_tag;
    end
  end

`ifndef SYNTHESIS
  // A gate-level run starts every register at random, so the reset path
  // can show up to three low edges before the real reset. The checks
  // start once rst_n has been low at four edges.
  bit [2:0] reset_edges = '0;
  bit       reset_seen;

  assign reset_seen = reset_edges[2];

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // The look-ahead context is dropped by any change of its tag's state
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      fast_resident: assert (port_user != PORT_DECODER_FAST || port_state == RESIDENT);
      two_reading: assert (!(older_pending && reader_moves));
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_seen <= 1'b0;
      rest_pending <= 1'b0;
      retry_hold <= 1'b0;
    end else begin
      if (reader_release || reader_moves) begin
        close_seen <= 1'b0;
      end else if (dec_close_valid && reader_busy && !close_to_older) begin
        close_seen <= 1'b1;
      end
      if (port_user == PORT_ENCODER_END && writer_head_spilled) begin
        rest_pending <= 1'b1;
      end else if (spill_start && spill_start_mode == SPILL_REST) begin
        rest_pending <= 1'b0;
      end
      if (port_user == PORT_REFETCH_END && refetch_abort) begin
        retry_hold <= 1'b1;
      end else if ((|rfree_valid) || spill_free_valid) begin
        retry_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_user == PORT_ENCODER_END) begin
      rest_tag <= writer_tag;
    end
  end

  // SPILL STARTS
  // A victim is claimed as soon as a slice is down to one grant, but the
  // tensor being written spills its own head only once a slice has none,
  // so that a tensor that fits the store exactly stays whole. The search
  // needs two cycles after a flush before an empty result means that no
  // tag is resident.
  logic [1:0] settle;
  logic [3:0] head_ready;
  logic       head_start;
  logic [1:0] head_slice;

  always_ff @(posedge clk) begin
    if (!rst_n || search_flush) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_ready[k] = writer_starved[k] && writer_closed[7*k +: 7] != 7'd0 && !writer_pending[k];
  end

  always_comb begin
    head_slice = '0;
    for (int k = 3; k >= 0; k--) begin
      if (head_ready[k]) begin
        head_slice = 2'(k);
      end
    end
  end

  assign head_start = !spill_busy && !rest_pending && port_user != PORT_CLAIM
                      && settle == 2'd0 && !victim_valid && (|head_ready);

  always_comb begin
    spill_start = 1'b0;
    spill_start_mode = SPILL_VICTIM;
    spill_start_tag = victim_tag;
    spill_start_slice = head_slice;
    if (port_user == PORT_CLAIM && claim_valid) begin
      spill_start = 1'b1;
    end else if (!spill_busy && rest_pending) begin
      spill_start = 1'b1;
      spill_start_mode = SPILL_REST;
      spill_start_tag = rest_tag;
    end else if (head_start) begin
      spill_start = 1'b1;
      spill_start_mode = SPILL_HEAD;
      spill_start_tag = writer_tag;
    end
  end

  // DECODER AND ENCODER ANSWERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_open_ack <= 1'b0;
      dec_open_ack <= 1'b0;
      dec_open_zero <= 1'b0;
    end else begin
      enc_open_ack <= writer_open;
      dec_open_ack <= (port_user == PORT_DECODER_OPEN && port_state == FREE) || reader_opened;
      dec_open_zero <= port_user == PORT_DECODER_OPEN && port_state == FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_opened) begin
      dec_open_scale <= decoder_config[23:16];
      dec_open_shift <= decoder_config[27:24];
      dec_open_beats <= reader_beats;
    end else if (port_user == PORT_DECODER_OPEN) begin
      dec_open_scale <= '0;
      dec_open_shift <= '0;
      dec_open_beats <= '0;
    end
  end

  // OUTBOUND FLITS
  // The spill engine and the refetch engine take turns. A SPILL_LINE's
  // read goes to its slice the cycle after dma_link accepts the flit.
  logic       tx_load;
  logic       tx_from_spill;
  logic       spill_turn;
  logic [8:0] tx_address;

  assign tx_load = !tx_req_valid || tx_req_ready;
  assign tx_from_spill = spill_flit_valid && (spill_turn || !refetch_flit_valid);
  assign spill_flit_taken = tx_load && tx_from_spill;
  assign refetch_flit_taken = tx_load && !tx_from_spill && refetch_flit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_req_valid <= 1'b0;
      spill_turn <= 1'b0;
      sp_req_valid <= '0;
    end else begin
      if (tx_load) begin
        tx_req_valid <= spill_flit_valid || refetch_flit_valid;
      end
      if (spill_flit_taken) begin
        spill_turn <= 1'b0;
      end else if (refetch_flit_taken) begin
        spill_turn <= 1'b1;
      end
      sp_req_valid <= (tx_req_valid && tx_req_ready && tx_req_kind == KIND_SPILL_LINE)
                      ? (4'd1 << tx_req_slice) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_flit_taken) begin
      tx_req_kind <= spill_flit_end ? KIND_SPILL_END : KIND_SPILL_LINE;
      tx_req_tag <= spill_tag;
      tx_req_slice <= spill_flit_slice;
      tx_req_line <= spill_flit_line;
      tx_req_header <= spill_flit_end ? spill_flit_header : 56'd0;
      tx_address <= spill_flit_address;
    end else if (refetch_flit_taken) begin
      tx_req_kind <= refetch_flit_header ? KIND_FETCH_HDR : KIND_FETCH_LINE;
      tx_req_tag <= refetch_tag;
      tx_req_slice <= refetch_flit_slice;
      tx_req_line <= refetch_flit_header ? 14'd0 : refetch_flit_line;
      tx_req_header <= '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_spill_read
    always_ff @(posedge clk) begin
      if (tx_req_valid && tx_req_ready && tx_req_kind == KIND_SPILL_LINE && tx_req_slice == 2'(k)) begin
        sp_req_line[9*k +: 9] <= tx_address;
      end
    end
  end

  // INBOUND FLITS
  logic rx_data_clk;

  clock_gate u_rx_data_gate (
    .clk         (clk),
    .enable      (take_line),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (rx_data_clk)
  );

  always_ff @(posedge rx_data_clk) begin
    rx_data <= rx_flit_data;
  end

  assign rx_flit_pop = take_line || take_header || drop_flit || port_user == PORT_WRITE_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_dma <= 1'b0;
    end else begin
      err_dma <= drop_flit || (port_user == PORT_WRITE_DONE && !done_expected);
    end
  end

  // REGISTERS
  // TSTAT needs a descriptor read for the beat count, so an access is
  // answered two to a few cycles after its request.
  typedef enum logic [1:0] {
    REGISTER_IDLE,
    REGISTER_READ,
    REGISTER_WAIT
  } register_phase_t;

  register_phase_t register_phase;
  logic            register_write;
  logic            register_config_hit;
  logic            register_status;
  logic [2:0]      status_state;

  assign config_write = table_req && table_we && table_addr[9:5] == 5'b00010;
  assign descriptor_tag[24:20] = register_tag;
  assign descriptor_write[4] = 1'b0;
  assign descriptor_data[189:152] = '0;

  always_ff @(posedge clk) begin
    if (table_req) begin
      register_tag <= table_addr[4:0];
      register_write <= table_we;
      register_config_hit <= table_addr[9:5] == 5'b00010;
      register_status <= table_addr[9:5] == 5'b00100;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_phase <= REGISTER_IDLE;
      table_ack <= 1'b0;
      descriptor_request[4] <= 1'b0;
    end else begin
      table_ack <= 1'b0;
      case (register_phase)
        REGISTER_IDLE: begin
          if (table_req) begin
            register_phase <= REGISTER_READ;
          end
        end

        REGISTER_READ: begin
          status_state <= register_state;
          if (!register_status || register_write) begin
            table_ack <= 1'b1;
            table_rdata <= (register_config_hit && !register_write) ? {4'd0, register_config} : 32'd0;
            register_phase <= REGISTER_IDLE;
          end else if (register_state == FREE || register_state == WRITING) begin
            table_ack <= 1'b1;
            table_rdata <= {29'd0, register_state};
            register_phase <= REGISTER_IDLE;
          end else begin
            descriptor_request[4] <= 1'b1;
            register_phase <= REGISTER_WAIT;
          end
        end

        REGISTER_WAIT: begin
          if (descriptor_grant[4]) begin
            descriptor_request[4] <= 1'b0;
          end
          if (!descriptor_request[4]) begin
            table_ack <= 1'b1;
            table_rdata <= {2'd0, descriptor_read[37:24], 13'd0, status_state};
            register_phase <= REGISTER_IDLE;
          end
        end

        default: begin
          register_phase <= REGISTER_IDLE;
        end
      endcase
    end
  end

  // STATUS
  assign spill_active = spill_busy || rest_pending;
  assign refetch_active = refetch_busy;
  assign write_active = writer_busy;
  assign read_active = reader_busy || older_pending;

endmodule
