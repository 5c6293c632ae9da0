// Hands the segments of the tag being read to the slices, from its chains or from its refetch, and reads the next tag ahead.
module chain_reader (
  input  logic          clk,
  input  logic          rst_n,

  // TENSOR
  input  logic          start,
  input  logic [4:0]    start_tag,
  input  logic          start_stream,        // segments come from the refetch
  input  logic          fast_start,          // the look-ahead tag is opened
  input  logic          release_tag,         // the tag has been freed
  output logic          busy,
  output logic [4:0]    tag,
  output logic          opened,              // pulse, descriptor read
  output logic [13:0]   opened_beats,
  output logic          done,                // every slice has its last segment

  // LOOK-AHEAD
  input  logic          ahead_allowed,
  input  logic          ahead_found,         // search result
  input  logic [4:0]    ahead_found_tag,
  input  logic          ahead_found_resident,
  input  logic          ahead_drop,          // the tag changed at the table port
  output logic          ahead_active,
  output logic          ahead_ready,
  output logic [4:0]    ahead_tag,
  output logic [13:0]   ahead_beats,

  // TABLES
  output logic          descriptor_request,
  output logic [4:0]    descriptor_tag,
  input  logic          descriptor_grant,
  input  logic [37:0]   descriptor_data,
  output logic          entry_request,
  output logic [7:0]    entry_address,
  input  logic          entry_grant,
  input  logic [10:0]   entry_data,

  // REFETCHED SEGMENTS
  input  logic [3:0]    stream_valid,
  input  logic [23:0]   stream_id,
  input  logic [11:0]   stream_last_line,
  input  logic [3:0]    stream_end,
  output logic [3:0]    stream_take,

  // SLICE PORTS
  output logic [3:0]    rseg_valid,
  output logic [23:0]   rseg_id,
  output logic [11:0]   rseg_last_line,
  output logic [3:0]    rseg_end,
  input  logic [3:0]    rfree_valid
);

  logic        stream;
  logic        heads_known;
  logic        walk_request;
  logic        waiting;
  logic [23:0] current;
  logic [3:0]  slice_done;
  logic [3:0]  room;
  logic [3:0]  empty;
  logic [1:0]  reading_slice;
  logic        reading_ahead;
  logic        entry_waiting;
  logic [1:0]  waiting_slice;
  logic        waiting_ahead;
  logic [3:0]  in_flight;
  logic [3:0]  hand_chain;
  logic [3:0]  hand_head;

  // A cycle late, which keeps it off the table port's priority paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && heads_known && (&slice_done) && !start && !fast_start && !release_tag;
    end
  end

  // SEGMENTS HELD BY EACH SLICE
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [1:0] held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= held + 2'(rseg_valid[k]) - 2'(rfree_valid[k]);
      end
    end

    // A grant in this cycle or the last is not counted yet
    assign room[k] = held == 2'd0 || (held == 2'd1 && !rseg_valid[k]);
    assign empty[k] = held == 2'd0 && !rseg_valid[k];
  end

  // LOOK-AHEAD STATE
  // The next tag's descriptor and head entries are read once the tensor
  // being read has every segment handed. Nothing reaches the slices until
  // the decoder opens that tag.
  typedef enum logic [2:0] {
    AHEAD_IDLE,
    AHEAD_DESCRIPTOR,
    AHEAD_HEADS,
    AHEAD_ENTRIES,
    AHEAD_READY,
    AHEAD_DRAIN
  } ahead_phase_t;

  ahead_phase_t ahead_phase;
  logic         ahead_request;
  logic         ahead_waiting;
  logic         ahead_owns_tables;
  logic         ahead_may_start;
  logic         ahead_stop;
  logic [3:0]   ahead_filled;
  logic [3:0]   ahead_asked;
  logic [23:0]  ahead_head;
  logic [23:0]  ahead_link;
  logic [11:0]  ahead_last_line;
  logic [3:0]   ahead_end;

  assign ahead_owns_tables = ahead_request || ahead_waiting
                             || (entry_request && reading_ahead) || (entry_waiting && waiting_ahead);
  assign ahead_may_start = ahead_allowed && (!busy || done) && ahead_found && ahead_found_resident;
  assign ahead_stop = ahead_drop || start || !ahead_allowed || (busy && !done) || !ahead_found
                      || ahead_found_tag != ahead_tag;
  assign ahead_active = ahead_phase != AHEAD_IDLE && ahead_phase != AHEAD_DRAIN;
  assign ahead_ready = ahead_phase == AHEAD_READY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_phase <= AHEAD_IDLE;
    end else begin
      case (ahead_phase)
        AHEAD_IDLE: begin
          if (ahead_may_start && !start) begin
            ahead_phase <= AHEAD_DESCRIPTOR;
          end
        end
        AHEAD_DESCRIPTOR: begin
          if (ahead_stop) begin
            ahead_phase <= AHEAD_DRAIN;
          end else if (descriptor_grant && !walk_request) begin
            ahead_phase <= AHEAD_HEADS;
          end
        end
        AHEAD_HEADS: begin
          ahead_phase <= ahead_stop ? AHEAD_DRAIN : AHEAD_ENTRIES;
        end
        AHEAD_ENTRIES: begin
          if (ahead_stop) begin
            ahead_phase <= AHEAD_DRAIN;
          end else if (&ahead_filled) begin
            ahead_phase <= AHEAD_READY;
          end
        end
        AHEAD_READY: begin
          if (fast_start) begin
            ahead_phase <= AHEAD_IDLE;
          end else if (ahead_stop) begin
            ahead_phase <= AHEAD_DRAIN;
          end
        end
        default: begin
          if (!ahead_owns_tables) begin
            ahead_phase <= AHEAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_phase == AHEAD_IDLE) begin
      ahead_tag <= ahead_found_tag;
    end
    if (ahead_phase == AHEAD_HEADS) begin
      ahead_head <= descriptor_data[23:0];
      ahead_beats <= descriptor_data[37:24];
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      walk_request <= 1'b0;
      ahead_request <= 1'b0;
      waiting <= 1'b0;
      ahead_waiting <= 1'b0;
      heads_known <= 1'b0;
      opened <= 1'b0;
    end else begin
      opened <= 1'b0;
      waiting <= 1'b0;
      ahead_waiting <= 1'b0;
      if (release_tag) begin
        busy <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
        walk_request <= 1'b1;
        heads_known <= 1'b0;
      end else if (fast_start) begin
        busy <= 1'b1;
        heads_known <= 1'b1;
      end
      if (ahead_phase == AHEAD_IDLE && ahead_may_start && !start) begin
        ahead_request <= 1'b1;
      end
      // The walk's request goes first and takes the grant
      if (descriptor_grant && walk_request) begin
        walk_request <= 1'b0;
        waiting <= 1'b1;
      end else if (descriptor_grant) begin
        ahead_request <= 1'b0;
        ahead_waiting <= 1'b1;
      end else if (ahead_phase == AHEAD_DESCRIPTOR && ahead_stop) begin
        ahead_request <= 1'b0;
      end
      if (waiting) begin
        heads_known <= 1'b1;
        opened <= 1'b1;
      end
    end
  end

  assign descriptor_request = walk_request || ahead_request;
  assign descriptor_tag = walk_request ? tag : ahead_tag;

  always_ff @(posedge clk) begin
    if (start) begin
      tag <= start_tag;
      stream <= start_stream;
    end else if (fast_start) begin
      tag <= ahead_tag;
      stream <= 1'b0;
    end
    if (waiting) begin
      opened_beats <= descriptor_data[37:24];
    end
  end

  // CHAIN WALK
  // Entry reads are pipelined, one a cycle, each for a slice with no read
  // in flight. A slice that holds no segment goes before one that holds
  // one, so that at a tensor start all four head segments are handed
  // before any second one. The look-ahead reads the four head entries
  // through the same port while the walk has nothing to read.
  logic [1:0] pick;
  logic       pick_valid;
  logic [3:0] eligible;
  logic [3:0] preferred;
  logic       walking;
  logic [1:0] ahead_pick;
  logic       ahead_pick_valid;
  logic [3:0] ahead_wanted;
  logic       next_ahead;
  logic [1:0] next_slice;

  for (genvar k = 0; k < 4; k++) begin : g_flight
    assign in_flight[k] = (entry_request && !reading_ahead && reading_slice == 2'(k))
                          || (entry_waiting && !waiting_ahead && waiting_slice == 2'(k));
  end

  assign eligible = room & ~slice_done & ~in_flight;
  assign preferred = (|(eligible & empty)) ? (eligible & empty) : eligible;
  assign pick_valid = |eligible;

  always_comb begin
    pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (preferred[k]) begin
        pick = 2'(k);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ahead_want
    assign ahead_wanted[k] = !ahead_asked[k] && !(entry_request && reading_ahead && reading_slice == 2'(k));
  end
  assign ahead_pick_valid = ahead_phase == AHEAD_ENTRIES && !ahead_stop && (|ahead_wanted);

  always_comb begin
    ahead_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (ahead_wanted[k]) begin
        ahead_pick = 2'(k);
      end
    end
  end

  // The first read is requested with the descriptor data, whose heads
  // reach current at the same edge.
  assign walking = busy && !stream && (heads_known || waiting) && !(&slice_done);
  assign next_ahead = !(walking && pick_valid);
  assign next_slice = next_ahead ? ahead_pick : pick;

  assign entry_address = reading_ahead ? {reading_slice, ahead_head[6*reading_slice +: 6]}
                                       : {reading_slice, current[6*reading_slice +: 6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_request <= 1'b0;
      entry_waiting <= 1'b0;
    end else begin
      entry_waiting <= entry_grant;
      if (((walking && pick_valid) || ahead_pick_valid) && (!entry_request || entry_grant)) begin
        entry_request <= 1'b1;
      end else if (entry_grant) begin
        entry_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_request || entry_grant) begin
      reading_slice <= next_slice;
      reading_ahead <= next_ahead;
    end
    if (entry_grant) begin
      waiting_slice <= reading_slice;
      waiting_ahead <= reading_ahead;
    end
  end

  // An entry is asked for when its read is granted, and filled the cycle after
  always_ff @(posedge clk) begin
    if (ahead_phase != AHEAD_ENTRIES) begin
      ahead_asked <= '0;
      ahead_filled <= '0;
    end else begin
      if (entry_request && entry_grant && reading_ahead) begin
        ahead_asked[reading_slice] <= 1'b1;
      end
      if (entry_waiting && waiting_ahead) begin
        ahead_filled[waiting_slice] <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ahead_entry
    always_ff @(posedge clk) begin
      if (entry_waiting && waiting_ahead && waiting_slice == 2'(k)) begin
        ahead_link[6*k +: 6] <= entry_data[5:0];
        ahead_end[k] <= entry_data[6];
        ahead_last_line[3*k +: 3] <= 3'(entry_data[10:7] - 4'd1);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hand
    assign hand_chain[k] = entry_waiting && !waiting_ahead && waiting_slice == 2'(k);
    assign hand_head[k] = fast_start && room[k];
    assign stream_take[k] = busy && heads_known && stream && stream_valid[k] && room[k] && !slice_done[k];
  end

  // HAND OVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rseg_valid <= '0;
      slice_done <= '0;
    end else begin
      rseg_valid <= hand_chain | stream_take | hand_head;
      if (start) begin
        slice_done <= '0;
      end else if (fast_start) begin
        slice_done <= hand_head & ahead_end;
      end else begin
        slice_done <= slice_done | (hand_chain & {4{entry_data[6]}}) | (stream_take & stream_end);
      end
    end
  end

  // While the context is complete the walk is idle, so its registers are
  // loaded as a decoder open of the look-ahead tag would leave them. Only
  // the valid bits then depend on the decision made at the pins.
  for (genvar k = 0; k < 4; k++) begin : g_output
    always_ff @(posedge clk) begin
      if (waiting) begin
        current[6*k +: 6] <= descriptor_data[6*k +: 6];
      end else if (ahead_ready) begin
        current[6*k +: 6] <= room[k] ? ahead_link[6*k +: 6] : ahead_head[6*k +: 6];
      end else if (hand_chain[k]) begin
        current[6*k +: 6] <= entry_data[5:0];
      end
      if (ahead_ready) begin
        rseg_id[6*k +: 6] <= ahead_head[6*k +: 6];
        rseg_last_line[3*k +: 3] <= ahead_last_line[3*k +: 3];
        rseg_end[k] <= ahead_end[k];
      end else if (hand_chain[k]) begin
        rseg_id[6*k +: 6] <= current[6*k +: 6];
        rseg_last_line[3*k +: 3] <= 3'(entry_data[10:7] - 4'd1);
        rseg_end[k] <= entry_data[6];
      end else if (stream_take[k]) begin
        rseg_id[6*k +: 6] <= stream_id[6*k +: 6];
        rseg_last_line[3*k +: 3] <= stream_last_line[3*k +: 3];
        rseg_end[k] <= stream_end[k];
      end
    end
  end

endmodule
