// One requantizing lane: skip times scale, rounding shift and saturating add.
module requant_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       load,          // stage register enables, first stage in bit 0

  // first stage inputs
  input  logic signed [7:0] skip,
  input  logic signed [7:0] activation,
  input  logic [7:0]       scale,
  input  logic [3:0]       shift,

  // shift as held by the parent for the second stage
  input  logic [3:0]       shift_second,

  output logic signed [7:0] sum
);

  // PARTIAL PRODUCTS
  // Each row keeps the skip's sign bit inverted in place of a sign
  // extension. The ninth row adds back the constant this costs
  // (0x38080, which is 2^18 - 2^15 + 2^7) together with the rounding half.
  logic [8:0][17:0] rows;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
    logic [7:0] partial;

    assign partial = {~(skip[7] & scale[bit_index]), skip[6:0] & {7{scale[bit_index]}}};
    assign rows[bit_index] = 18'(partial) << bit_index;
  end

  assign rows[8] = 18'h38080 + ((shift == 4'd0) ? 18'd0 : (18'd1 << (shift - 4'd1)));

  // CARRY-SAVE TREE
  logic [17:0] level_one_sum [3];
  logic [17:0] level_one_carry [3];
  logic [17:0] level_two_sum [2];
  logic [17:0] level_two_carry [2];
  logic [17:0] level_three_sum;
  logic [17:0] level_three_carry;
  logic [17:0] level_four_sum;
  logic [17:0] level_four_carry;

  for (genvar group = 0; group < 3; group++) begin : g_level_one
    logic [17:0] x;
    logic [17:0] y;
    logic [17:0] z;

    assign x = rows[3*group];
    assign y = rows[3*group+1];
    assign z = rows[3*group+2];
    assign level_one_sum[group] = x ^ y ^ z;
    assign level_one_carry[group] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  // nine rows to six, then four, three and two
  assign level_two_sum[0] = level_one_sum[0] ^ level_one_carry[0] ^ level_one_sum[1];
  assign level_two_carry[0] = ((level_one_sum[0] & level_one_carry[0])
                             | (level_one_sum[0] & level_one_sum[1])
                             | (level_one_carry[0] & level_one_sum[1])) << 1;
  assign level_two_sum[1] = level_one_carry[1] ^ level_one_sum[2] ^ level_one_carry[2];
  assign level_two_carry[1] = ((level_one_carry[1] & level_one_sum[2])
                             | (level_one_carry[1] & level_one_carry[2])
                             | (level_one_sum[2] & level_one_carry[2])) << 1;

  assign level_three_sum = level_two_sum[0] ^ level_two_carry[0] ^ level_two_sum[1];
  assign level_three_carry = ((level_two_sum[0] & level_two_carry[0])
                            | (level_two_sum[0] & level_two_sum[1])
                            | (level_two_carry[0] & level_two_sum[1])) << 1;

  assign level_four_sum = level_three_sum ^ level_three_carry ^ level_two_carry[1];
  assign level_four_carry = ((level_three_sum & level_three_carry)
                           | (level_three_sum & level_two_carry[1])
                           | (level_three_carry & level_two_carry[1])) << 1;

  // FIRST STAGE REGISTER
  logic        first_clk;
  logic [17:0] sum_row;
  logic [17:0] carry_row;
  logic [7:0]  activation_first;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    sum_row <= level_four_sum;
    carry_row <= level_four_carry;
    activation_first <= activation;
  end

  // FINAL ADD AND ROUNDING SHIFT
  logic signed [17:0] product;
  logic signed [17:0] rounded;

  assign product = sum_row + carry_row;
  assign rounded = product >>> shift_second;

  // SECOND STAGE REGISTER
  logic               second_clk;
  logic signed [17:0] rounded_q;
  logic signed [7:0]  activation_second;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    rounded_q <= rounded;
    activation_second <= activation_first;
  end

  // SATURATING ADD
  logic signed [18:0] total;
  logic signed [7:0]  clamped;

  assign total = 19'(rounded_q) + 19'(activation_second);

  always_comb begin
    if (total > 19'sd127) begin
      clamped = 8'sd127;
    end else if (total < -19'sd128) begin
      clamped = -8'sd128;
    end else begin
      clamped = total[7:0];
    end
  end

  // THIRD STAGE REGISTER
  logic third_clk;

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    sum <= clamped;
  end

endmodule
