// Zero-mask compression of 16-byte encoder groups.
module compressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  // ENCODER GROUPS
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_pop,

  // COMPRESSED GROUPS
  output logic         group_valid,
  output logic [143:0] group_bytes,          // mask, then nonzero bytes, zero padded
  output logic [4:0]   group_length,
  output logic         group_last
);

  assign in_pop = advance && in_valid;

  // ZERO MASK
  logic [15:0] in_mask;

  for (genvar j = 0; j < 16; j++) begin : g_mask
    assign in_mask[j] = |in_data[8*j +: 8];
  end

  // PREFIX COUNTS
  logic [79:0] counts;

  prefix_counter u_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (advance),
    .bits    (in_mask),
    .counts  (counts)
  );

  // DATA BESIDE THE COUNTER
  logic         stage_clk;
  logic [128:0] word_one;
  logic [128:0] word_two;
  logic         valid_one;
  logic         valid_two;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    word_one <= {in_last, in_data};
    word_two <= word_one;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_one <= 1'b0;
      valid_two <= 1'b0;
    end else if (advance) begin
      valid_one <= in_valid;
      valid_two <= valid_one;
    end
  end

  // SHIFT AMOUNTS
  // Each nonzero byte moves down by the number of zero bytes below it.
  // Zero bytes get no shift, so they never disturb a moving byte.
  logic [15:0]      mask;
  logic [15:0][3:0] shift;

  for (genvar j = 0; j < 16; j++) begin : g_shift
    assign mask[j] = |word_two[8*j +: 8];

    if (j == 0) begin : g_first
      assign shift[j] = 4'd0;
    end else begin : g_rest
      assign shift[j] = mask[j] ? 4'(5'(j) - counts[5*(j-1) +: 5]) : 4'd0;
    end
  end

  // COMPACTION NETWORK
  // Shifting by 1, 2, 4 and 8 in turn never sends two nonzero bytes to one position.
  logic [4:0][15:0][7:0] level_data;
  logic [3:0][15:0][3:0] level_shift;

  for (genvar j = 0; j < 16; j++) begin : g_inputs
    assign level_data[0][j] = word_two[8*j +: 8];
    assign level_shift[0][j] = shift[j];
  end

  for (genvar step = 0; step < 4; step++) begin : g_step
    for (genvar j = 0; j < 16; j++) begin : g_position
      logic stay;

      assign stay = !level_shift[step][j][step];

      if (j + (1 << step) < 16) begin : g_incoming
        logic move;

        assign move = level_shift[step][j + (1 << step)][step];
        assign level_data[step+1][j] = (stay ? level_data[step][j] : 8'd0) | (move ? level_data[step][j + (1 << step)] : 8'd0);

        if (step < 3) begin : g_carry
          assign level_shift[step+1][j] = (stay ? level_shift[step][j] : 4'd0) | (move ? level_shift[step][j + (1 << step)] : 4'd0);
        end
      end else begin : g_edge
        assign level_data[step+1][j] = stay ? level_data[step][j] : 8'd0;

        if (step < 3) begin : g_carry
          assign level_shift[step+1][j] = stay ? level_shift[step][j] : 4'd0;
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    group_bytes <= {level_data[4], mask};
    group_length <= counts[79:75] + 5'd2;
    group_last <= word_two[128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= valid_two;
    end
  end

endmodule
