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
  input  logic         line_arrival,
  input  logic [1:0]   line_epoch,      // tensor count of the line, modulo 4
  input  logic         line_last,       // last line of its tensor
  output logic         line_taken,      // a requested line left the buffer or the read port
  output logic [1:0]   window_epoch,    // tensor count of the open tensor, modulo 4
  output logic [1:0]   window_count,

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
  // The window holds the open tensor's lines, then lines of the next
  // tensor, then zero pads. A close drops the open tensor's lines and the
  // pads, so the next tensor starts on lines already in the window.
  logic                    start;           // no stored group of the open tensor taken yet
  logic                    sealed;          // the open tensor's last line has entered
  logic                    next_sealed;     // the next tensor's last line has entered
  logic [1:0]              own_lines;       // window lines of the open tensor
  logic [1:0]              real_lines;      // window lines that are not pads
  logic [127:0]            newest_ones;     // byte counts of the last real line to enter
  logic [255:0]            window [3];
  logic [191:0]            current_table;   // next offsets in window lines 0 and 1
  logic [191:0]            following_table; // next offsets in window lines 1 and 2
  logic [4:0]              offset;          // loop copy
  logic [4:0]              select_offset;   // payload copy
  logic [4:0]              mask_offset;     // mask copy, ahead of the counter tree
  logic [255:0]            buffer [BUFFER_LINES];
  logic [2:0]              buffer_tag [BUFFER_LINES];
  logic [POINTER_BITS-1:0] buffer_read;
  logic [POINTER_BITS-1:0] buffer_write;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    gap;             // lanes busy with a second pass

  // INCOMING LINE
  logic         buffer_filled;
  logic         incoming_valid;
  logic [255:0] incoming;
  logic [2:0]   incoming_tag;               // epoch and last flag
  logic         incoming_stale;             // left over from a tensor that ended early
  logic         incoming_next;              // belongs to the tensor after the open one
  logic         incoming_last;

  assign buffer_filled = buffer_count != '0;
  assign incoming_valid = buffer_filled | line_arrival;

  always_comb begin
    incoming = rd_data;
    incoming_tag = {line_epoch, line_last};
    if (buffer_filled) begin
      for (int entry = 0; entry < BUFFER_LINES; entry++) begin
        if (buffer_read == POINTER_BITS'(entry)) begin
          incoming = buffer[entry];
          incoming_tag = buffer_tag[entry];
        end
      end
    end
  end

  assign incoming_stale = incoming_tag[2:1] == window_epoch - 2'd1;
  assign incoming_next = incoming_tag[2:1] == window_epoch + 2'd1;
  assign incoming_last = incoming_tag[0];

  // GROUP HANDSHAKE
  // Everything here comes from registers, so the pop reaches ingress early.
  // Two real lines are enough for a group, because a line advance with two
  // lines takes the incoming line straight into the second place. Waiting
  // for a third line cost the second group of every tensor a cycle.
  // Groups of a free tag pop with start set and never close the window.
  // The wide selects of a close use closing, which leaves out the stall,
  // so the stall flop in egress keeps a small load and stays near sum_pop.
  // While closing waits on a stall, nothing enters the window.
  logic group_ready;
  logic go;
  logic pop;
  logic step;
  logic closing;
  logic close;
  logic hold;

  assign group_ready = (window_count == 2'd3) | (real_lines == 2'd2) | (start & (window_count != 2'd0));
  assign go = ~stall & dec_fifo_valid & ~gap;
  assign pop = go & (dec_fifo_zero | group_ready);
  assign step = pop & ~dec_fifo_zero;
  assign closing = ~gap & dec_fifo_valid & dec_fifo_last & (dec_fifo_zero | group_ready)
                   & (~dec_fifo_zero | ~start);
  assign close = closing & ~stall;
  assign hold = closing & stall;

  assign dec_fifo_pop = pop;

  // OFFSET LOOP
  // A next offset of 32 or more moves the window by one line.
  logic [5:0] next_offset;
  logic       advance_window;

  assign next_offset = current_table[6*offset +: 6];
  assign advance_window = step & next_offset[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
      select_offset <= 5'd0;
      mask_offset <= 5'd0;
    end else if (close) begin
      offset <= 5'd0;
      select_offset <= 5'd0;
      mask_offset <= 5'd0;
    end else if (step) begin
      offset <= next_offset[4:0];
      select_offset <= next_offset[4:0];
      mask_offset <= next_offset[4:0];
    end
  end

  // WINDOW MOVES
  // Lines leave the front on an advance, or all of the open tensor's lines
  // and every pad on a close. Once the open tensor's last line is in, pads
  // fill the window so that its last groups see three lines. Pad contents
  // are never used, so a line may take the place of the first pad, and a
  // close that keeps a tensor whose last line is in counts its pads at once.
  logic [1:0]   close_kept;                 // next tensor's lines at a close
  logic [1:0]   shift;
  logic [1:0]   kept;
  logic [1:0]   kept_real;
  logic         padded;
  logic         usable;
  logic         fill_line;
  logic         fill_pad;
  logic         fill_own;
  logic         extend;
  logic         discard;
  logic         close_padded;
  logic [255:0] fill_data;

  assign close_kept = real_lines - own_lines;

  always_comb begin
    if (close) begin
      shift = own_lines;
      kept = close_kept;
      kept_real = close_kept;
    end else begin
      shift = {1'b0, advance_window};
      kept = window_count - {1'b0, advance_window};
      kept_real = real_lines - {1'b0, advance_window};
    end
  end

  // A line does not replace a pad during an advance, which keeps the data
  // selects below on registers. The open tensor's lines are dropped as soon
  // as it is closing, because while the close waits on a stall the window
  // takes no line and a tensor that ends early could overrun the buffer.
  assign padded = ~close & (window_count != real_lines);
  assign usable = incoming_valid & ~incoming_stale & (~closing | incoming_next);
  assign fill_line = usable & ~hold & (padded ? ~advance_window : (kept != 2'd3));
  assign fill_pad = ~closing & sealed & (kept != 2'd3) & ~fill_line;
  assign fill_own = fill_line & ~incoming_next;
  assign extend = fill_pad | (fill_line & ~padded);
  assign discard = incoming_valid & (incoming_stale | (closing & ~incoming_next));
  assign close_padded = close & next_sealed & (close_kept != 2'd0);
  assign fill_data = usable ? incoming : '0;

  assign line_taken = fill_line | discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b1;
      sealed <= 1'b0;
      next_sealed <= 1'b0;
      own_lines <= 2'd0;
      real_lines <= 2'd0;
      window_count <= 2'd0;
      window_epoch <= 2'd0;
    end else begin
      window_count <= close_padded ? 2'd3 : kept + 2'(extend);
      real_lines <= kept_real + 2'(fill_line);
      if (close) begin
        start <= 1'b1;
        sealed <= next_sealed | (fill_line & incoming_last);
        next_sealed <= 1'b0;
        own_lines <= close_kept + 2'(fill_line);
        window_epoch <= window_epoch + 2'd1;
      end else begin
        if (step) begin
          start <= 1'b0;
        end
        sealed <= sealed | (fill_own & incoming_last);
        next_sealed <= next_sealed | (fill_line & incoming_next & incoming_last);
        own_lines <= own_lines - 2'(advance_window) + 2'(fill_own);
      end
    end
  end

  // WINDOW
  // A line goes to the first place after the real lines and a pad to the
  // first place after the window. An advance only happens with a full
  // window or with two real lines, and never with a line fill into a pad
  // place, so the data selects come from registers and closing alone.
  // With two real lines the second place takes the incoming line, which
  // it only loads on an advance. Where the selects pick the wrong source,
  // the place holds a pad.
  logic [2:0] window_clk;
  logic [2:0] window_load;
  logic [1:0] line_place;
  logic [1:0] pad_place;
  logic       front_fill;
  logic       front_third;
  logic       second_fill;

  assign line_place = kept_real;
  assign pad_place = kept;

  assign window_load[0] = (fill_line & (line_place == 2'd0)) | (fill_pad & (pad_place == 2'd0))
                          | ((shift != 2'd0) & (kept != 2'd0));
  assign window_load[1] = (fill_line & (line_place == 2'd1)) | (fill_pad & (pad_place == 2'd1))
                          | ((shift == 2'd1) & (kept == 2'd2));
  assign window_load[2] = (fill_line & (line_place == 2'd2)) | (fill_pad & (pad_place == 2'd2));

  assign front_fill = closing ? (close_kept == 2'd0) : (real_lines == 2'd0);
  assign front_third = closing & (own_lines == 2'd2);
  assign second_fill = closing ? (close_kept == 2'd1) : (real_lines == 2'd1) | (real_lines == 2'd2);

  logic [255:0] window_next [3];

  always_comb begin
    if (front_fill) begin
      window_next[0] = fill_data;
    end else if (front_third) begin
      window_next[0] = window[2];
    end else begin
      window_next[0] = window[1];
    end
    window_next[1] = second_fill ? fill_data : window[2];
    window_next[2] = fill_data;
  end

  for (genvar line = 0; line < 3; line++) begin : g_window
    logic [255:0] stored;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_load[line]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (window_clk[line])
    );

    always_ff @(posedge window_clk[line]) begin
      stored <= window_next[line];
    end

    assign window[line] = stored;
  end

  // NEXT OFFSET TABLES
  // The table of the line pair behind the current one is built from
  // registers while the current one is in use. On a line advance it
  // becomes the current table, so the loop never waits for a table. A new
  // table is always for the newest real line, whose byte counts are kept
  // from when it entered, so no line select or byte count lies in front of
  // the table adders. The first line of a tensor only needs the entry for
  // offset 0, which comes from the incoming line's first two bytes. An
  // advance with two real lines takes the new table of the incoming line,
  // because the table behind is built in the same cycle.
  logic [127:0] incoming_ones;
  logic [191:0] table_entries;
  logic [5:0]   start_offset;
  logic [191:0] current_next;
  logic         current_clk;
  logic         following_clk;
  logic         newest_clk;

  offset_table u_offset_table (
    .incoming      (incoming),
    .incoming_ones (incoming_ones),
    .line_ones     (newest_ones),
    .next_offset   (table_entries),
    .start_offset  (start_offset)
  );

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (fill_line),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_ones <= incoming_ones;
  end

  always_comb begin
    if (closing ? close_kept[1] : (real_lines == 2'd3)) begin
      current_next = following_table;
    end else begin
      current_next = table_entries;
    end
    if (front_fill) begin
      current_next[5:0] = start_offset;
    end
  end

  // A next tensor's first line can take the place of a pad in front of a
  // full window, while extra zero groups keep the open tensor from closing.
  // Only its offset 0 entry is right then and no pad fill follows, so a
  // close that keeps exactly one line reloads the table from that line.
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((shift != 2'd0) | (close & (close_kept == 2'd1)) | (fill_line & ~line_place[1])
                  | (fill_pad & ~pad_place[1])),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_table <= current_next;
  end

  clock_gate u_following_gate (
    .clk         (clk),
    .enable      (window_load[2] | (close_padded & (close_kept == 2'd2))),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (following_clk)
  );

  always_ff @(posedge following_clk) begin
    following_table <= table_entries;
  end

  // LINE BUFFER
  logic                    consume;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic [BUFFER_LINES-1:0] buffer_clk;

  assign consume = fill_line | discard;
  assign buffer_push = line_arrival & (buffer_filled | ~consume);
  assign buffer_pop = buffer_filled & consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    logic [2:0]   stored_tag;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (buffer_clk[entry])
    );

    always_ff @(posedge buffer_clk[entry]) begin
      stored <= rd_data;
      stored_tag <= {line_epoch, line_last};
    end

    assign buffer[entry] = stored;
    assign buffer_tag[entry] = stored_tag;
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
  logic [127:0] payload_bytes;
  logic [15:0]  mask_bytes;

  assign payload_bytes = 128'({window[1], window[0][255:16]} >> {select_offset, 3'b000});
  assign mask_bytes = 16'({window[1], window[0]} >> {mask_offset, 3'b000});
  assign select_mask = dec_fifo_zero ? 16'd0 : mask_bytes;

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
    group_payload <= payload_bytes;
    group_activation <= dec_fifo_data;
    group_scale <= dec_fifo_scale;
    group_shift <= dec_fifo_shift;
    group_last <= dec_fifo_last;
  end

  // CHECKS
  function automatic logic [127:0] byte_counts(input logic [255:0] line);
    logic [127:0] counts;

    counts = '0;
    for (int index = 0; index < 32; index++) begin
      for (int position = 0; position < 8; position++) begin
        counts[4*index +: 4] = counts[4*index +: 4] + 4'(line[8*index + position]);
      end
    end
    return counts;
  endfunction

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

  newest_counts: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    real_lines != 2'd0 |-> newest_ones == byte_counts(window[real_lines - 2'd1]));

  two_line_advance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    advance_window |-> window_count == 2'd3 || real_lines == 2'd2);

  buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    buffer_push |-> (buffer_count != COUNT_BITS'(BUFFER_LINES)) || buffer_pop);

  window_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    own_lines <= real_lines && real_lines <= window_count);

  step_on_own_line: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    step |-> own_lines != 2'd0);

  held_while_closing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    hold |-> !fill_line && !fill_pad && window_load == 3'b000);

  nothing_after_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fill_line && !close && !incoming_next |-> !sealed);

  one_tensor_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    incoming_valid |-> incoming_tag[2:1] != window_epoch + 2'd2);
`endif

endmodule
