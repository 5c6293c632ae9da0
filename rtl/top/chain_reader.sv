// Hands the segments of the tag being read to the slices, from its chains or from its refetch.
module chain_reader (
  input  logic          clk,
  input  logic          rst_n,

  // TENSOR
  input  logic          start,
  input  logic [4:0]    start_tag,
  input  logic          start_stream,        // segments come from the refetch
  input  logic          release_tag,         // the tag has been freed
  output logic          busy,
  output logic [4:0]    tag,
  output logic          opened,              // pulse, descriptor read
  output logic [13:0]   opened_beats,
  output logic          done,                // every slice has its last segment

  // TABLES
  output logic          descriptor_request,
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
  logic        waiting;
  logic [23:0] current;
  logic [3:0]  slice_done;
  logic [3:0]  room;
  logic [3:0]  empty;
  logic [1:0]  reading_slice;
  logic        entry_waiting;
  logic [1:0]  waiting_slice;
  logic [3:0]  in_flight;
  logic [3:0]  hand_chain;

  assign done = busy && heads_known && (&slice_done);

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

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      descriptor_request <= 1'b0;
      waiting <= 1'b0;
      heads_known <= 1'b0;
      opened <= 1'b0;
    end else begin
      opened <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        descriptor_request <= 1'b1;
        heads_known <= 1'b0;
      end
      if (descriptor_grant) begin
        descriptor_request <= 1'b0;
        waiting <= 1'b1;
      end
      if (waiting) begin
        waiting <= 1'b0;
        heads_known <= 1'b1;
        opened <= 1'b1;
      end
      if (release_tag) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tag <= start_tag;
      stream <= start_stream;
    end
    if (waiting) begin
      opened_beats <= descriptor_data[37:24];
    end
  end

  // CHAIN WALK
  // Entry reads are pipelined, one a cycle, each for a slice with no read
  // in flight. A slice that holds no segment goes before one that holds
  // one, so that at a tensor start all four head segments are handed
  // before any second one.
  logic [1:0] pick;
  logic       pick_valid;
  logic [3:0] eligible;
  logic [3:0] preferred;
  logic       walking;

  for (genvar k = 0; k < 4; k++) begin : g_flight
    assign in_flight[k] = (entry_request && reading_slice == 2'(k))
                          || (entry_waiting && waiting_slice == 2'(k));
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

  // The first read is requested with the descriptor data, whose heads
  // reach current at the same edge.
  assign walking = busy && !stream && (heads_known || waiting);

  assign entry_address = {reading_slice, current[6*reading_slice +: 6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_request <= 1'b0;
      entry_waiting <= 1'b0;
    end else begin
      entry_waiting <= entry_grant;
      if (walking && pick_valid && (!entry_request || entry_grant)) begin
        entry_request <= 1'b1;
      end else if (entry_grant) begin
        entry_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_request || entry_grant) begin
      reading_slice <= pick;
    end
    if (entry_grant) begin
      waiting_slice <= reading_slice;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hand
    assign hand_chain[k] = entry_waiting && waiting_slice == 2'(k);
    assign stream_take[k] = busy && heads_known && stream && stream_valid[k] && room[k] && !slice_done[k];
  end

  // HAND OVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rseg_valid <= '0;
      slice_done <= '0;
    end else begin
      rseg_valid <= hand_chain | stream_take;
      if (start) begin
        slice_done <= '0;
      end else begin
        slice_done <= slice_done | (hand_chain & {4{entry_data[6]}}) | (stream_take & stream_end);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_output
    always_ff @(posedge clk) begin
      if (waiting) begin
        current[6*k +: 6] <= descriptor_data[6*k +: 6];
      end else if (hand_chain[k]) begin
        current[6*k +: 6] <= entry_data[5:0];
      end
      if (hand_chain[k]) begin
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
