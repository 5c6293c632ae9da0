// Refetch engine: header, line requests, inbound lines and the segments they fill.
module refetch_engine (
  input  logic          clk,
  input  logic          rst_n,

  // START AND END
  input  logic          start,
  input  logic [4:0]    start_tag,
  input  logic          start_demand,
  output logic          busy,
  output logic [4:0]    tag,
  output logic          finish,              // prefetch ended, held until finish_taken
  output logic          finish_abort,        // no room, the tag stays SPILLED
  input  logic          finish_taken,
  input  logic          writer_busy,

  // FLITS OUT
  output logic          flit_valid,
  output logic          flit_header,         // FETCH_HDR, else FETCH_LINE
  output logic [1:0]    flit_slice,
  output logic [13:0]   flit_line,
  input  logic          flit_taken,

  // FLITS IN
  input  logic          rx_flit_valid,
  input  logic [1:0]    rx_flit_kind,
  input  logic [4:0]    rx_flit_tag,
  input  logic [1:0]    rx_flit_slice,
  input  logic [13:0]   rx_flit_line,
  input  logic [55:0]   rx_flit_header,
  output logic          take_line,           // LINE_DATA written to a slice
  output logic          drop_flit,           // LINE_DATA or HDR_DATA that nobody waits for
  output logic          take_header,

  // SLICE WRITES
  output logic [3:0]    rx_valid,
  output logic [8:0]    rx_line,
  input  logic [3:0]    rx_done,

  // FREE SEGMENTS
  input  logic [3:0]    alloc_ready,
  input  logic [23:0]   alloc_id,
  input  logic [27:0]   free_count,
  output logic [3:0]    alloc_take,
  output logic [3:0]    wants,               // a demand refetch needs a segment
  output logic [27:0]   reserved,

  // SEGMENTS FOR THE READER
  output logic [3:0]    stream_valid,
  output logic [23:0]   stream_id,
  output logic [11:0]   stream_last_line,
  output logic [3:0]    stream_end,
  input  logic [3:0]    stream_take,

  // TABLES
  output logic          entry_request,
  output logic [7:0]    entry_address,
  output logic [10:0]   entry_data,
  input  logic          entry_grant,
  output logic          descriptor_request,
  output logic          descriptor_write,
  output logic [37:0]   descriptor_data,
  input  logic          descriptor_grant,
  input  logic [37:0]   descriptor_read
);

  localparam logic [1:0] KIND_LINE_DATA = 2'd0;
  localparam logic [1:0] KIND_HDR_DATA = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    HEADER_SEND,
    HEADER_WAIT,
    ROOM,
    LINES,
    STORE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic        demand;
  logic [13:0] beats;
  logic [55:0] counts;
  logic        beats_waiting;
  logic [1:0]  issue_slice;

  // PER SLICE STATE
  logic [13:0] count [4];
  logic [13:0] issued [4];
  logic [13:0] done_lines [4];
  logic [3:0]  open_lines [4];          // lines of the newest segment not yet requested
  logic [2:0]  writes [4];
  logic        first_valid [4];         // oldest segment being filled
  logic [5:0]  first_id [4];
  logic [13:0] first_line [4];
  logic        second_valid [4];
  logic [5:0]  second_id [4];
  logic [5:0]  head_id [4];
  logic        head_set [4];
  logic [6:0]  reserve [4];

  logic [3:0]  need_segment;
  logic [3:0]  allocate;
  logic [3:0]  first_complete;
  logic [3:0]  first_last;
  logic [3:0]  store_first;
  logic [3:0]  pop;
  logic [3:0]  room_ok;
  logic [3:0]  slice_idle;
  logic [13:0] first_end [4];
  logic [10:0] need [4];

  assign busy = phase != IDLE;

  // OUTSTANDING FETCH_LINE
  // The DMA answers in order, so a LINE_DATA must match the oldest entry.
  logic [24:0] fifo [8];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic [1:0]  head_slice;
  logic [13:0] head_line;
  logic [8:0]  head_address;
  logic        line_match;
  logic        push;

  assign {head_slice, head_line, head_address} = fifo[fifo_read];
  assign line_match = phase == LINES && fifo_count != 4'd0 && rx_flit_tag == tag
                      && rx_flit_slice == head_slice && rx_flit_line == head_line;
  assign take_line = rx_flit_valid && rx_flit_kind == KIND_LINE_DATA && line_match
                     && writes[head_slice] != 3'd4;
  assign take_header = rx_flit_valid && rx_flit_kind == KIND_HDR_DATA
                       && phase == HEADER_WAIT && rx_flit_tag == tag;
  assign drop_flit = rx_flit_valid
                     && ((rx_flit_kind == KIND_LINE_DATA && !line_match)
                         || (rx_flit_kind == KIND_HDR_DATA && !take_header));
  assign push = flit_taken && !flit_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (take_line) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(take_line);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= {flit_slice, flit_line, tail_id(flit_slice), flit_line[2:0]};
    end
  end

  function automatic logic [5:0] tail_id(input logic [1:0] k);
    return second_valid[k] ? second_id[k] : first_id[k];
  endfunction

  // SEGMENTS
  // A segment is taken at every eighth line, and at most two are open.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      need_segment[k] = phase == LINES && open_lines[k] == 4'd0 && issued[k] != count[k]
                        && !(first_valid[k] && second_valid[k]);
      allocate[k] = need_segment[k] && alloc_ready[k] && issue_slice == 2'(k);
      first_end[k] = (count[k] - first_line[k] > 14'd8) ? first_line[k] + 14'd8 : count[k];
      first_last[k] = first_end[k] == count[k];
      first_complete[k] = first_valid[k] && done_lines[k] >= first_end[k];
      store_first[k] = first_complete[k] && !demand && (second_valid[k] || first_last[k]);
      need[k] = 11'((count[k] + 14'd7) >> 3);
      room_ok[k] = {4'd0, free_count[7*k +: 7]} >= need[k] + (writer_busy ? 11'd2 : 11'd0);
      slice_idle[k] = issued[k] == count[k] && !first_valid[k] && !stream_valid[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pop[k] = first_complete[k]
               && (demand ? !stream_valid[k]
                          : entry_grant && entry_address == {2'(k), first_id[k]});
    end
  end

  assign alloc_take = allocate;
  assign wants = demand ? need_segment : 4'd0;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic issue_here;

    assign issue_here = push && flit_slice == 2'(k);

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        issued[k] <= '0;
        done_lines[k] <= '0;
        open_lines[k] <= '0;
        first_valid[k] <= 1'b0;
        second_valid[k] <= 1'b0;
        head_set[k] <= 1'b0;
        stream_valid[k] <= 1'b0;
      end else begin
        if (issue_here) begin
          issued[k] <= issued[k] + 14'd1;
        end
        if (allocate[k]) begin
          open_lines[k] <= (count[k] - issued[k] > 14'd8) ? 4'd8 : 4'(count[k] - issued[k]);
        end else if (issue_here) begin
          open_lines[k] <= open_lines[k] - 4'd1;
        end
        if (rx_done[k]) begin
          done_lines[k] <= done_lines[k] + 14'd1;
        end

        // Queue of segments being filled, oldest first
        if (pop[k]) begin
          first_valid[k] <= second_valid[k] || allocate[k];
          second_valid[k] <= second_valid[k] && allocate[k];
        end else if (allocate[k]) begin
          if (first_valid[k]) begin
            second_valid[k] <= 1'b1;
          end else begin
            first_valid[k] <= 1'b1;
          end
        end
        if (allocate[k]) begin
          head_set[k] <= 1'b1;
        end

        if (pop[k] && demand) begin
          stream_valid[k] <= 1'b1;
        end else if (stream_take[k]) begin
          stream_valid[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop[k]) begin
        first_id[k] <= second_valid[k] ? second_id[k] : alloc_id[6*k +: 6];
        first_line[k] <= second_valid[k] ? first_line[k] + 14'd8 : issued[k];
        if (second_valid[k] && allocate[k]) begin
          second_id[k] <= alloc_id[6*k +: 6];
        end
      end else if (allocate[k]) begin
        if (first_valid[k]) begin
          second_id[k] <= alloc_id[6*k +: 6];
        end else begin
          first_id[k] <= alloc_id[6*k +: 6];
          first_line[k] <= issued[k];
        end
      end
      if (allocate[k] && !head_set[k]) begin
        head_id[k] <= alloc_id[6*k +: 6];
      end
      if (pop[k] && demand) begin
        stream_id[6*k +: 6] <= first_id[k];
        stream_last_line[3*k +: 3] <= 3'(first_end[k] - first_line[k] - 14'd1);
        stream_end[k] <= first_last[k];
      end
    end

    // Refetch writes in flight in the slice, at most four
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writes[k] <= '0;
        rx_valid[k] <= 1'b0;
      end else begin
        writes[k] <= writes[k] + 3'(take_line && head_slice == 2'(k)) - 3'(rx_done[k]);
        rx_valid[k] <= take_line && head_slice == 2'(k);
      end
    end

    // Segments held back from the writer for a prefetch
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        reserve[k] <= '0;
      end else if (phase == ROOM && !demand && (&room_ok)) begin
        reserve[k] <= need[k][6:0];
      end else if (allocate[k] && reserve[k] != 7'd0) begin
        reserve[k] <= reserve[k] - 7'd1;
      end
    end

    assign count[k] = counts[14*k +: 14];
    assign reserved[7*k +: 7] = reserve[k];
  end


  // ENTRY WRITES OF A PREFETCH
  always_comb begin
    entry_request = 1'b0;
    entry_address = '0;
    entry_data = '0;
    for (int k = 3; k >= 0; k--) begin
      if (store_first[k]) begin
        entry_request = 1'b1;
        entry_address = {2'(k), first_id[k]};
        entry_data = {4'(first_end[k] - first_line[k]), first_last[k],
                      first_last[k] ? 6'd0 : second_id[k]};
      end
    end
  end

  // LINE REQUESTS
  // The slices take turns a segment at a time, so that all four fill at
  // the pace the decoder reads them.
  assign flit_valid = phase == HEADER_SEND
                      || (phase == LINES && open_lines[issue_slice] != 4'd0 && fifo_count != 4'd8);
  assign flit_header = phase == HEADER_SEND;
  assign flit_slice = issue_slice;
  assign flit_line = issued[issue_slice];

  always_ff @(posedge clk) begin
    if (take_line) begin
      rx_line <= head_address;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      finish <= 1'b0;
      finish_abort <= 1'b0;
      descriptor_request <= 1'b0;
      descriptor_write <= 1'b0;
      beats_waiting <= 1'b0;
      issue_slice <= '0;
    end else begin
      if (descriptor_grant) begin
        descriptor_request <= 1'b0;
        beats_waiting <= !descriptor_write;
      end
      if (beats_waiting) begin
        beats_waiting <= 1'b0;
        beats <= descriptor_read[37:24];
      end
      if (phase == LINES && open_lines[issue_slice] == 4'd0 && !allocate[issue_slice]) begin
        issue_slice <= issue_slice + 2'd1;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            tag <= start_tag;
            demand <= start_demand;
            phase <= HEADER_SEND;
            descriptor_request <= !start_demand;
            descriptor_write <= 1'b0;
          end
        end

        HEADER_SEND: begin
          if (flit_taken) begin
            phase <= HEADER_WAIT;
          end
        end

        HEADER_WAIT: begin
          if (take_header) begin
            counts <= rx_flit_header;
            phase <= demand ? LINES : ROOM;
          end
        end

        // A prefetch without room for its whole part gives up at once.
        ROOM: begin
          if (demand || (&room_ok)) begin
            phase <= LINES;
          end else if (!descriptor_request && !beats_waiting) begin
            phase <= FINISH;
            finish <= 1'b1;
            finish_abort <= 1'b1;
          end
        end

        LINES: begin
          if ((&slice_idle) && fifo_count == 4'd0) begin
            if (demand) begin
              phase <= IDLE;
            end else if (!descriptor_request && !beats_waiting) begin
              phase <= STORE;
              descriptor_request <= 1'b1;
              descriptor_write <= 1'b1;
            end
          end
        end

        STORE: begin
          if (descriptor_grant) begin
            phase <= FINISH;
            finish <= 1'b1;
            finish_abort <= 1'b0;
          end
        end

        FINISH: begin
          if (finish_taken) begin
            finish <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign descriptor_data = {beats, head_id[3], head_id[2], head_id[1], head_id[0]};

endmodule
