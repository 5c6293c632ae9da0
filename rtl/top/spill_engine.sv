// Spill engine: walks a tag's chains and sends its lines and header to the DMA.
module spill_engine (
  input  logic          clk,
  input  logic          rst_n,

  // START
  input  logic          start,
  input  logic [1:0]    start_mode,
  input  logic [4:0]    start_tag,
  input  logic [1:0]    start_slice,         // head spills only
  input  logic [23:0]   writer_head,
  input  logic [27:0]   writer_closed,
  input  logic [3:0]    writer_closing,      // a close not yet in writer_closed
  input  logic [55:0]   writer_lines,
  input  logic [3:0]    writer_pending,      // an entry write still to come
  output logic          busy,
  output logic [4:0]    tag,

  // TABLES
  output logic          descriptor_request,
  output logic [4:0]    descriptor_tag,
  input  logic          descriptor_grant,
  input  logic [37:0]   descriptor_data,
  output logic          entry_request,
  output logic [7:0]    entry_address,
  input  logic          entry_grant,
  input  logic [10:0]   entry_data,

  // FLITS
  output logic          flit_valid,
  output logic          flit_end,            // SPILL_END, else SPILL_LINE
  output logic [1:0]    flit_slice,
  output logic [13:0]   flit_line,
  output logic [8:0]    flit_address,
  output logic [55:0]   flit_header,
  input  logic          flit_taken,
  input  logic [3:0]    sp_rd_valid,

  // FREES AND HEAD SPILLS
  output logic          free_valid,
  output logic [1:0]    free_slice,
  output logic [5:0]    free_id,
  output logic          head_done,
  output logic [1:0]    head_done_slice,
  output logic [5:0]    head_done_link
);

  localparam logic [1:0] MODE_VICTIM = 2'd0;
  localparam logic [1:0] MODE_HEAD = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    HEADS,
    ENTRY,
    LINES,
    DRAIN,
    LINK,
    HEADER
  } phase_t;

  phase_t      phase;
  logic [1:0]  mode;
  logic [1:0]  slice;
  logic [1:0]  next_slice;
  logic [23:0] heads;
  logic [55:0] counts;
  logic [5:0]  segment;
  logic [3:0]  segment_lines;
  logic        segment_end;
  logic [5:0]  segment_link;
  logic [3:0]  line;
  logic [2:0]  reads;
  logic        waiting;
  logic [6:0]  closed_here;

  // Busy until the writer has taken a head spill's report, so that the
  // next head spill starts from the writer's new head.
  assign busy = phase != IDLE || head_done;
  assign flit_valid = (phase == LINES && line != segment_lines) || phase == HEADER;
  assign flit_end = phase == HEADER;
  assign flit_slice = slice;
  assign flit_line = counts[14*slice +: 14];
  assign flit_address = {segment, line[2:0]};
  assign flit_header = counts;
  assign descriptor_tag = tag;
  assign entry_address = {slice, segment};
  assign closed_here = writer_closed[7*slice +: 7];
  assign next_slice = slice + 2'd1;

  // Reads in flight, counted from the flit's hand-over. The DMA link
  // admits four, and a fifth waits in its request register, so that it
  // is admitted in the cycle that an answer lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= '0;
    end else begin
      reads <= reads + 3'(flit_taken && !flit_end) - 3'(|sp_rd_valid);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      descriptor_request <= 1'b0;
      entry_request <= 1'b0;
      waiting <= 1'b0;
      free_valid <= 1'b0;
      head_done <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      head_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            mode <= start_mode;
            tag <= start_tag;
            if (start_mode == MODE_VICTIM) begin
              phase <= HEADS;
              descriptor_request <= 1'b1;
              slice <= 2'd0;
              counts <= '0;
            end else if (start_mode == MODE_HEAD) begin
              phase <= LINES;
              counts <= writer_lines;
              slice <= start_slice;
              segment <= writer_head[6*start_slice +: 6];
              segment_lines <= 4'd8;
              segment_end <= 1'b0;
              line <= '0;
            end else begin
              phase <= ENTRY;
              heads <= writer_head;
              counts <= writer_lines;
              slice <= 2'd0;
              segment <= writer_head[5:0];
              entry_request <= 1'b1;
            end
          end
        end

        HEADS: begin
          if (descriptor_grant) begin
            descriptor_request <= 1'b0;
            waiting <= 1'b1;
          end
          if (waiting) begin
            waiting <= 1'b0;
            heads <= descriptor_data[23:0];
            segment <= descriptor_data[5:0];
            phase <= ENTRY;
            entry_request <= 1'b1;
          end
        end

        ENTRY: begin
          if (entry_grant) begin
            entry_request <= 1'b0;
            waiting <= 1'b1;
          end
          if (waiting) begin
            waiting <= 1'b0;
            segment_link <= entry_data[5:0];
            segment_end <= entry_data[6];
            segment_lines <= entry_data[10:7];
            line <= '0;
            phase <= LINES;
          end
        end

        LINES: begin
          if (flit_taken) begin
            line <= line + 4'd1;
            // One compare a slice, because Yosys's SystemVerilog front end,
            // with which the mutation check reads the RTL, lost the update
            // of slice 1 in the form counts[14*slice +: 14].
            for (int k = 0; k < 4; k++) begin
              if (slice == 2'(k)) begin
                counts[14*k +: 14] <= counts[14*k +: 14] + 14'd1;
              end
            end
          end
          if (line == segment_lines || (flit_taken && line + 4'd1 == segment_lines)) begin
            phase <= DRAIN;
          end
        end

        // The segment is freed once the slice has returned all its lines.
        DRAIN: begin
          if (reads == 3'd0 && !(|sp_rd_valid) && !free_valid) begin
            free_valid <= 1'b1;
            free_slice <= slice;
            free_id <= segment;
            if (mode == MODE_HEAD) begin
              phase <= LINK;
            end else if (!segment_end) begin
              segment <= segment_link;
              entry_request <= 1'b1;
              phase <= ENTRY;
            end else if (slice != 2'd3) begin
              slice <= next_slice;
              segment <= heads[6*next_slice +: 6];
              entry_request <= 1'b1;
              phase <= ENTRY;
            end else begin
              phase <= HEADER;
            end
          end
        end

        // A head segment that is the only one closed may have no entry
        // yet, and its link is not needed. Otherwise the entry is read
        // once the writer has stored it. A close in the test's cycle
        // counts, because the writer takes the report one cycle later and
        // would then make link 0 the head.
        LINK: begin
          if (closed_here == 7'd1 && !writer_closing[slice] && !entry_request && !waiting) begin
            head_done <= 1'b1;
            head_done_slice <= slice;
            head_done_link <= '0;
            phase <= IDLE;
          end else if (!entry_request && !waiting && !writer_pending[slice]) begin
            entry_request <= 1'b1;
          end
          if (entry_grant) begin
            entry_request <= 1'b0;
            waiting <= 1'b1;
          end
          if (waiting) begin
            waiting <= 1'b0;
            head_done <= 1'b1;
            head_done_slice <= slice;
            head_done_link <= entry_data[5:0];
            phase <= IDLE;
          end
        end

        HEADER: begin
          if (flit_taken) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
