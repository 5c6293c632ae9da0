// South-edge stream handshakes and the spine towards the four slices.
module stream_control (
  input  logic          clk,
  input  logic          rst_n,              // synchronized
  input  logic          scan_en,

  // ENCODER PORT
  input  logic          enc_valid,
  output logic          enc_ready,
  input  logic [511:0]  enc_data,
  input  logic [4:0]    enc_tag,
  input  logic          enc_last,

  // DECODER PORT
  input  logic          dec_valid,
  output logic          dec_ready,
  input  logic [511:0]  dec_data,
  input  logic [4:0]    dec_tag,
  input  logic          dec_last,

  // SUM PORT
  output logic          sum_valid,
  input  logic          sum_ready,
  output logic [511:0]  sum_data,
  output logic          sum_last,

  // SLICES, slice k in bit k or group k
  output logic [3:0]    slice_enc_valid,
  output logic [511:0]  slice_enc_data,
  output logic [3:0]    slice_enc_last,
  input  logic [3:0]    slice_enc_space,
  output logic [3:0]    slice_dec_valid,
  output logic [511:0]  slice_dec_data,
  output logic [3:0]    slice_dec_last,
  output logic [31:0]   slice_dec_scale,
  output logic [15:0]   slice_dec_shift,
  output logic [3:0]    slice_dec_zero,
  input  logic [3:0]    slice_dec_space,
  input  logic [3:0]    slice_sum_valid,
  input  logic [511:0]  slice_sum_data,
  input  logic [3:0]    slice_sum_last,
  output logic          slice_sum_pop,

  // RESIDENCY
  output logic          enc_open_valid,
  output logic [4:0]    enc_open_tag,
  input  logic          enc_open_ack,
  output logic          enc_beat_valid,
  output logic          enc_beat_last,
  output logic          dec_open_valid,
  output logic [4:0]    dec_open_tag,
  input  logic          dec_open_ack,
  input  logic          dec_open_zero,
  input  logic [7:0]    dec_open_scale,
  input  logic [3:0]    dec_open_shift,
  input  logic [13:0]   dec_open_beats,
  output logic          dec_close_valid,
  output logic          dec_fast_open,      // first beat of the look-ahead tag, at the pins
  input  logic          dec_ahead_ready,
  input  logic [4:0]    dec_ahead_tag,
  input  logic [13:0]   dec_ahead_beats,
  input  logic [7:0]    dec_ahead_scale,
  input  logic [3:0]    dec_ahead_shift,

  // ERRORS
  output logic          error_free_tag,     // pulse
  output logic          error_beats         // pulse
);

  // SLICE SPACE
  // No reset, so that only buffers lie between the slice pins and these
  // flops. The ready registers are low until a tensor opens, by which time
  // the slices have left their own reset.
  logic [3:0] enc_space;
  logic [3:0] dec_space;

  always_ff @(posedge clk) begin
    enc_space <= slice_enc_space;
    dec_space <= slice_dec_space;
  end

  // ENCODER INPUT REGISTER
  logic       enc_offered;
  logic       enc_taken;
  logic [4:0] enc_held_tag;
  logic       enc_held_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_offered <= 1'b0;
      enc_taken <= 1'b0;
    end else begin
      enc_offered <= enc_valid;
      enc_taken <= enc_valid & enc_ready;
    end
  end

  always_ff @(posedge clk) begin
    enc_held_tag <= enc_tag;
    enc_held_last <= enc_last;
  end

  // ENCODER TENSOR
  // The last beat is seen at the pins so that enc_ready falls in the very
  // next cycle, before a first beat of the next tensor can be taken.
  logic enc_open;
  logic enc_last_now;
  logic enc_closing;

  assign enc_last_now = enc_valid & enc_ready & enc_last;
  assign enc_closing = enc_taken & enc_held_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_open <= 1'b0;
      enc_open_valid <= 1'b0;
    end else begin
      if (enc_open_ack) begin
        enc_open <= 1'b1;
      end else if (enc_last_now) begin
        enc_open <= 1'b0;
      end
      if (enc_open_valid) begin
        enc_open_valid <= ~enc_open_ack;
      end else begin
        enc_open_valid <= enc_offered & ~enc_taken & ~enc_open & ~enc_closing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!enc_open_valid) begin
      enc_open_tag <= enc_held_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_ready <= 1'b0;
    end else begin
      enc_ready <= (enc_open | enc_open_ack) & ~enc_last_now & (&enc_space);
    end
  end

  // DECODER INPUT REGISTER
  logic       dec_offered;
  logic       dec_taken;
  logic [4:0] dec_held_tag;
  logic       dec_held_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_offered <= 1'b0;
      dec_taken <= 1'b0;
    end else begin
      dec_offered <= dec_valid;
      dec_taken <= dec_valid & dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    dec_held_tag <= dec_tag;
    dec_held_last <= dec_last;
  end

  // DECODER TENSOR
  logic        dec_open;
  logic        dec_last_now;
  logic        dec_closing;
  logic        dec_free;       // tag was free, every skip is zero
  logic [7:0]  dec_scale;
  logic [3:0]  dec_shift;
  logic [13:0] dec_remaining;  // stored beats not yet taken
  logic        dec_extra;
  logic        dec_short;

  logic        dec_new_beat;

  assign dec_last_now = dec_valid & dec_ready & dec_last;
  assign dec_closing = dec_taken & dec_held_last;

  // FAST OPEN
  // A first beat with the look-ahead tag is opened in the cycle that it is
  // offered, so that dec_ready rises in the next.
  assign dec_new_beat = dec_valid & (~dec_offered | dec_taken);
  assign dec_fast_open = rst_n & dec_new_beat & ~dec_open & dec_ahead_ready & (dec_tag == dec_ahead_tag);

  // LOOKUP PATH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_open <= 1'b0;
      dec_open_valid <= 1'b0;
    end else begin
      if (dec_open_ack | dec_fast_open) begin
        dec_open <= 1'b1;
      end else if (dec_last_now) begin
        dec_open <= 1'b0;
      end
      if (dec_open_valid) begin
        dec_open_valid <= ~dec_open_ack;
      end else begin
        dec_open_valid <= dec_offered & ~dec_taken & ~dec_open & ~dec_closing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dec_open_valid) begin
      dec_open_tag <= dec_held_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= (dec_open | dec_open_ack | dec_fast_open) & ~dec_last_now & (&dec_space);
    end
  end

  always_ff @(posedge clk) begin
    if (dec_fast_open) begin
      dec_free <= 1'b0;
      dec_scale <= dec_ahead_scale;
      dec_shift <= dec_ahead_shift;
    end else if (dec_open_ack) begin
      dec_free <= dec_open_zero;
      dec_scale <= dec_open_scale;
      dec_shift <= dec_open_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_remaining <= '0;
    end else if (dec_fast_open) begin
      dec_remaining <= dec_ahead_beats;
    end else if (dec_open_ack) begin
      dec_remaining <= dec_open_beats;
    end else if (dec_taken && dec_remaining != 14'd0) begin
      dec_remaining <= dec_remaining - 14'd1;
    end
  end

  // BEAT COUNT CHECK
  assign dec_extra = dec_taken & ~dec_free & (dec_remaining == 14'd0);
  assign dec_short = dec_closing & ~dec_free & (dec_remaining > 14'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_free_tag <= 1'b0;
      error_beats <= 1'b0;
      dec_close_valid <= 1'b0;
    end else begin
      error_free_tag <= dec_open_ack & dec_open_zero;
      error_beats <= dec_extra | dec_short;
      // A tensor of a free tag holds no READING place, so its closing is not counted
      dec_close_valid <= dec_closing & ~dec_free;
    end
  end

  // ENCODER AND DECODER GROUPS
  // Group k of each bus is held below slice k, so every register of the
  // input and spine stages is built once for each slice.
  logic [3:0] enc_spine_valid;
  logic [3:0] enc_spine_last;
  logic [3:0] dec_spine_valid;
  logic [3:0] dec_spine_last;
  logic [3:0] dec_spine_zero;
  logic       dec_group_zero;

  assign dec_group_zero = dec_free | (dec_remaining == 14'd0);

  for (genvar k = 0; k < 4; k++) begin : g_group
    logic         enc_input_clk;
    logic         enc_spine_clk;
    logic         dec_input_clk;
    logic         dec_spine_clk;
    logic [127:0] enc_input;
    logic [127:0] enc_spine;
    logic [127:0] dec_input;
    logic [127:0] dec_spine;
    logic [7:0]   dec_spine_scale;
    logic [3:0]   dec_spine_shift;

    // input stage
    clock_gate u_enc_input_gate (
      .clk         (clk),
      .enable      (enc_ready),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (enc_input_clk)
    );

    clock_gate u_dec_input_gate (
      .clk         (clk),
      .enable      (dec_ready),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (dec_input_clk)
    );

    always_ff @(posedge enc_input_clk) begin
      enc_input <= enc_data[128*k +: 128];
    end

    always_ff @(posedge dec_input_clk) begin
      dec_input <= dec_data[128*k +: 128];
    end

    // spine stage
    clock_gate u_enc_spine_gate (
      .clk         (clk),
      .enable      (enc_taken),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (enc_spine_clk)
    );

    clock_gate u_dec_spine_gate (
      .clk         (clk),
      .enable      (dec_taken),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (dec_spine_clk)
    );

    always_ff @(posedge enc_spine_clk) begin
      enc_spine <= enc_input;
    end

    always_ff @(posedge dec_spine_clk) begin
      dec_spine <= dec_input;
      dec_spine_scale <= dec_scale;
      dec_spine_shift <= dec_shift;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enc_spine_valid[k] <= 1'b0;
        dec_spine_valid[k] <= 1'b0;
      end else begin
        enc_spine_valid[k] <= enc_taken;
        dec_spine_valid[k] <= dec_taken;
      end
    end

    always_ff @(posedge clk) begin
      enc_spine_last[k] <= enc_held_last;
      dec_spine_last[k] <= dec_held_last;
      dec_spine_zero[k] <= dec_group_zero;
    end

    assign slice_enc_data[128*k +: 128] = enc_spine;
    assign slice_dec_data[128*k +: 128] = dec_spine;
    assign slice_dec_scale[8*k +: 8] = dec_spine_scale;
    assign slice_dec_shift[4*k +: 4] = dec_spine_shift;
  end

  assign slice_enc_valid = enc_spine_valid;
  assign slice_enc_last = enc_spine_last;
  assign slice_dec_valid = dec_spine_valid;
  assign slice_dec_last = dec_spine_last;
  assign slice_dec_zero = dec_spine_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_beat_valid <= 1'b0;
    end else begin
      enc_beat_valid <= enc_taken;
    end
  end

  always_ff @(posedge clk) begin
    enc_beat_last <= enc_held_last;
  end

  // SUM POP
  // The one same-cycle path of the block: sum_ready reaches the egress
  // pointers of all four slices through two gates, so every slice takes
  // the same beat.
  assign sum_valid = rst_n & (&slice_sum_valid);
  assign slice_sum_pop = sum_ready & sum_valid;
  assign sum_data = slice_sum_data;
  assign sum_last = slice_sum_last[0];

endmodule
