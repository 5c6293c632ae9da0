// Three-line window that cuts the stored stream into compressed groups.
module line_unpacker #(
  parameter int LANES = 16,
  parameter int BUFFER_LINES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // decoder groups from ingress
  input  logic         dec_fifo_valid,
  input  logic [127:0] dec_fifo_data,
  input  logic         dec_fifo_last,
  input  logic [7:0]   dec_fifo_scale,
  input  logic [3:0]   dec_fifo_shift,
  input  logic         dec_fifo_zero,
  output logic         dec_fifo_pop,

  input  logic         stall,

  // lines from the sequencer
  input  logic [255:0] rd_data,
  input  logic         line_arrival,    // rd_data is the tensor's next line
  input  logic         fetch_done,      // every line of the tensor is requested
  input  logic         lines_pending,   // requested lines not yet arrived
  output logic         tensor_open,
  output logic         tensor_close,
  output logic         line_release,

  // selected group
  output logic [15:0]  select_mask,     // not registered, for the counter tree
  output logic         group_valid,
  output logic [15:0]  group_mask,
  output logic [127:0] group_payload,
  output logic [127:0] group_activation,
  output logic [7:0]   group_scale,
  output logic [3:0]   group_shift,
  output logic         group_last
);

  localparam int POINTER_BITS = $clog2(BUFFER_LINES);
  localparam int COUNT_BITS = $clog2(BUFFER_LINES + 1);

  // STATE
  logic                    active;          // a stored tensor is open
  logic                    start;           // no group of the tensor taken yet
  logic [1:0]              window_count;    // lines held in the window
  logic [255:0]            window [3];
  logic [191:0]            current_table;   // next offsets in window lines 0 and 1
  logic [191:0]            following_table; // next offsets in window lines 1 and 2
  logic [4:0]              offset;          // loop copy
  logic [4:0]              select_offset;   // datapath copy
  logic [255:0]            buffer [BUFFER_LINES];
  logic [POINTER_BITS-1:0] buffer_read;
  logic [POINTER_BITS-1:0] buffer_write;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    gap;             // lanes busy with a second pass

  // INCOMING LINE
  // Past the tensor's last line the window is filled with zero lines, so
  // the last groups need no special case.
  logic         buffer_filled;
  logic         pad_ready;
  logic         incoming_valid;
  logic [255:0] incoming;

  assign buffer_filled = buffer_count != '0;
  assign pad_ready = fetch_done & ~lines_pending & ~buffer_filled;
  assign incoming_valid = active & (buffer_filled | line_arrival | pad_ready);

  always_comb begin
    incoming = '0;
    if (buffer_filled) begin
      for (int entry = 0; entry < BUFFER_LINES; entry++) begin
        if (buffer_read == POINTER_BITS'(entry)) begin
          incoming = buffer[entry];
        end
      end
    end else if (line_arrival) begin
      incoming = rd_data;
    end
  end

  // GROUP HANDSHAKE
  // Everything here comes from registers, so the pop reaches ingress early.
  logic group_ready;
  logic go;
  logic pop;
  logic step;
  logic open;
  logic close;

  assign group_ready = active & ((window_count == 2'd3) | (start & (window_count != 2'd0)));
  assign go = ~stall & dec_fifo_valid & ~gap;
  assign pop = go & (dec_fifo_zero | group_ready);
  assign step = pop & ~dec_fifo_zero;
  assign open = ~active & dec_fifo_valid & ~dec_fifo_zero;
  assign close = pop & dec_fifo_last;

  assign dec_fifo_pop = pop;

  // OFFSET LOOP
  // A next offset of 32 or more moves the window by one line.
  logic [5:0] next_offset;
  logic       advance_window;
  logic       fill;
  logic       take_incoming;

  assign next_offset = current_table[6*offset +: 6];
  assign advance_window = step & next_offset[5];
  assign fill = incoming_valid & (window_count != 2'd3);
  assign take_incoming = fill | (advance_window & incoming_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
      select_offset <= 5'd0;
    end else if (close) begin
      offset <= 5'd0;
      select_offset <= 5'd0;
    end else if (step) begin
      offset <= next_offset[4:0];
      select_offset <= next_offset[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      start <= 1'b0;
      window_count <= 2'd0;
    end else if (close) begin
      active <= 1'b0;
      start <= 1'b0;
      window_count <= 2'd0;
    end else begin
      if (open) begin
        active <= 1'b1;
        start <= 1'b1;
      end else if (step) begin
        start <= 1'b0;
      end
      if (advance_window) begin
        window_count <= incoming_valid ? 2'd3 : 2'd2;
      end else if (fill) begin
        window_count <= window_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tensor_open <= 1'b0;
      tensor_close <= 1'b0;
    end else begin
      tensor_open <= open;
      tensor_close <= close;
    end
  end

  assign line_release = advance_window;

  // WINDOW
  logic [2:0] window_clk;
  logic [2:0] window_load;

  assign window_load[0] = advance_window | (fill & (window_count == 2'd0));
  assign window_load[1] = advance_window | (fill & (window_count == 2'd1));
  assign window_load[2] = (advance_window & incoming_valid) | (fill & (window_count == 2'd2));

  for (genvar line = 0; line < 3; line++) begin : g_window
    logic [255:0] stored;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_load[line]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (window_clk[line])
    );

    if (line < 2) begin : g_shift
      always_ff @(posedge window_clk[line]) begin
        stored <= (window_count == 2'(line)) ? incoming : window[line+1];
      end
    end else begin : g_last
      always_ff @(posedge window_clk[line]) begin
        stored <= incoming;
      end
    end

    assign window[line] = stored;
  end

  // NEXT OFFSET TABLES
  // The table of the line pair behind the current one is built from
  // registers while the current one is in use. On a line advance it
  // becomes the current table, so the loop never waits for a table. The
  // first line of a tensor only needs the entry for offset 0, which comes
  // from its first two bytes to keep the incoming line out of the table.
  logic [255:0] table_line;
  logic [191:0] table_entries;
  logic [5:0]   start_offset;
  logic [191:0] current_next;
  logic         current_clk;
  logic         following_clk;

  always_comb begin
    case (window_count)
      2'd2:    table_line = window[1];
      2'd3:    table_line = window[2];
      default: table_line = window[0];
    endcase
  end

  offset_table u_offset_table (
    .line         (table_line),
    .next_start   (incoming[15:0]),
    .next_offset  (table_entries),
    .start_offset (start_offset)
  );

  always_comb begin
    if (window_count == 2'd3) begin
      current_next = following_table;
    end else begin
      current_next = table_entries;
    end
    if (window_count == 2'd0) begin
      current_next[5:0] = start_offset;
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (advance_window | (fill & ~window_count[1])),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_table <= current_next;
  end

  clock_gate u_following_gate (
    .clk         (clk),
    .enable      (window_load[2]),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (following_clk)
  );

  always_ff @(posedge following_clk) begin
    following_table <= table_entries;
  end

  // LINE BUFFER
  logic                    buffer_push;
  logic                    buffer_pop;
  logic [BUFFER_LINES-1:0] buffer_clk;

  assign buffer_push = active & line_arrival & (buffer_filled | ~take_incoming);
  assign buffer_pop = buffer_filled & take_incoming;

  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == POINTER_BITS'(BUFFER_LINES - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == POINTER_BITS'(BUFFER_LINES - 1)) ? '0 : buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  for (genvar entry = 0; entry < BUFFER_LINES; entry++) begin : g_buffer
    logic [255:0] stored;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (buffer_clk[entry])
    );

    always_ff @(posedge buffer_clk[entry]) begin
      stored <= rd_data;
    end

    assign buffer[entry] = stored;
  end

  // LANE PACING
  if (LANES == 16) begin : g_full_rate
    assign gap = 1'b0;
  end else begin : g_half_rate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else if (!stall) begin
        gap <= pop;
      end
    end
  end

  // GROUP SELECT
  logic [143:0] group_bytes;

  assign group_bytes = 144'({window[1], window[0]} >> {select_offset, 3'b000});
  assign select_mask = dec_fifo_zero ? 16'd0 : group_bytes[15:0];

  // SELECTED GROUP REGISTER
  logic group_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (!stall) begin
      group_valid <= pop;
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_mask <= select_mask;
    group_payload <= group_bytes[143:16];
    group_activation <= dec_fifo_data;
    group_scale <= dec_fifo_scale;
    group_shift <= dec_fifo_shift;
    group_last <= dec_fifo_last;
  end

  // CHECKS
  full_window_advance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance_window |-> window_count == 2'd3);

  buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    buffer_push |-> (buffer_count != COUNT_BITS'(BUFFER_LINES)) || buffer_pop);

endmodule
