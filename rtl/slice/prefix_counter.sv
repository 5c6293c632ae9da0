// Two-stage parallel-counter tree giving the running count of ones in a 16-bit mask.
module prefix_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] bits,
  output logic [79:0] counts    // counts[5j+4:5j] = ones in bits[j:0]
);

  // Full and half adders reduce each column as in "A VLSI Layout for a
  // Pipelined Dadda Multiplier", Section 3, with a register after the
  // block counters and one after the final adders.

  // BLOCK COUNTERS
  logic [3:0]      first;       // ones in bit 0 of the block
  logic [3:0][1:0] second;      // ones in bits 1:0
  logic [3:0][1:0] third;       // ones in bits 2:0
  logic [3:0][2:0] block_total; // ones in bits 3:0

  for (genvar block = 0; block < 4; block++) begin : g_block
    logic a;
    logic b;
    logic c;
    logic d;
    logic pair_carry;
    logic triple_sum;
    logic triple_carry;
    logic quad_sum;
    logic quad_carry;

    assign a = bits[4*block];
    assign b = bits[4*block+1];
    assign c = bits[4*block+2];
    assign d = bits[4*block+3];

    // half adder
    assign pair_carry = a & b;

    // full adder
    assign triple_sum = a ^ b ^ c;
    assign triple_carry = (a & b) | (a & c) | (b & c);

    // half adders for the fourth bit
    assign quad_sum = triple_sum ^ d;
    assign quad_carry = triple_sum & d;

    assign first[block] = a;
    assign second[block] = {pair_carry, a ^ b};
    assign third[block] = {triple_carry, triple_sum};
    assign block_total[block] = {triple_carry & quad_carry, triple_carry ^ quad_carry, quad_sum};
  end

  // STAGE ONE REGISTER
  logic            stage_clk;
  logic [3:0]      first_q;
  logic [3:0][1:0] second_q;
  logic [3:0][1:0] third_q;
  logic [3:0][2:0] total_q;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    first_q <= first;
    second_q <= second;
    third_q <= third;
    total_q <= block_total;
  end

  // BLOCK OFFSETS
  // Offsets of blocks 2 and 3 stay in carry-save form until the final adders.
  logic [4:0] total_a;
  logic [4:0] total_b;
  logic [4:0] total_c;
  logic [4:0] two_block_sum;
  logic [4:0] two_block_carry;
  logic [4:0] three_block_sum;
  logic [4:0] three_block_carry;

  assign total_a = 5'(total_q[0]);
  assign total_b = 5'(total_q[1]);
  assign total_c = 5'(total_q[2]);

  assign two_block_sum = total_a ^ total_b;
  assign two_block_carry = (total_a & total_b) << 1;
  assign three_block_sum = total_a ^ total_b ^ total_c;
  assign three_block_carry = ((total_a & total_b) | (total_a & total_c) | (total_b & total_c)) << 1;

  // FINAL ADDERS
  logic [15:0][4:0] running;

  for (genvar block = 0; block < 4; block++) begin : g_final
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic [4:0] local_count;
      logic [4:0] row_sum;
      logic [4:0] row_carry;

      if (position == 0) begin : g_one
        assign local_count = 5'(first_q[block]);
      end else if (position == 1) begin : g_two
        assign local_count = 5'(second_q[block]);
      end else if (position == 2) begin : g_three
        assign local_count = 5'(third_q[block]);
      end else begin : g_four
        assign local_count = 5'(total_q[block]);
      end

      if (block == 0) begin : g_none
        assign row_sum = local_count;
        assign row_carry = 5'd0;
      end else if (block == 1) begin : g_direct
        assign row_sum = total_a;
        assign row_carry = local_count;
      end else begin : g_compress
        logic [4:0] upper;
        logic [4:0] lower;

        if (block == 2) begin : g_two_blocks
          assign upper = two_block_sum;
          assign lower = two_block_carry;
        end else begin : g_three_blocks
          assign upper = three_block_sum;
          assign lower = three_block_carry;
        end

        assign row_sum = upper ^ lower ^ local_count;
        assign row_carry = ((upper & lower) | (upper & local_count) | (lower & local_count)) << 1;
      end

      assign running[4*block+position] = row_sum + row_carry;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    counts <= running;
  end

endmodule
