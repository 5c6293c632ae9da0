// Exhaustive check of the counter tree and of one requantizing lane.
module arithmetic_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // A wrong reference can be asked for, to see the check fail.
  int reference_error = 0;
  int errors = 0;

  // COUNTER TREE
  logic [15:0] bits;
  logic [79:0] counts;

  prefix_counter u_prefix_counter (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b0),
    .enable  (1'b1),
    .bits    (bits),
    .counts  (counts)
  );

  // LANE
  logic signed [7:0] skip;
  logic signed [7:0] activation;
  logic [7:0]        scale;
  logic [3:0]        shift;
  logic [3:0]        shift_second;
  logic signed [7:0] sum;

  requant_lane u_lane (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b0),
    .load         (3'b111),
    .skip         (skip),
    .activation   (activation),
    .scale        (scale),
    .shift        (shift),
    .shift_second (shift_second),
    .sum          (sum)
  );

  always @(posedge clk) begin
    shift_second <= shift;
  end

  // REFERENCE
  function automatic int requantize(int skip_value, int activation_value, int scale_value,
                                    int shift_value);
    int product;
    int rounded;
    int total;

    product = skip_value * scale_value;
    rounded = (shift_value == 0) ? product : ((product + (1 << (shift_value - 1))) >>> shift_value);
    total = activation_value + rounded + reference_error;
    if (total > 127) total = 127;
    if (total < -128) total = -128;
    return total;
  endfunction

  function automatic int ones_below(int value, int position);
    int count;

    count = 0;
    for (int index = 0; index <= position; index++) begin
      count += (value >> index) & 1;
    end
    return count + reference_error;
  endfunction

  // RUN
  int mask_checks = 0;
  int lane_checks = 0;

  initial begin
    int expected [$];

    void'($value$plusargs("reference_error=%d", reference_error));

    // The counts of a mask show after the second edge that follows it.
    for (int value = 0; value < 65536 + 1; value++) begin
      bits = 16'(value);
      @(posedge clk);
      #1;
      if (value >= 1) begin
        for (int position = 0; position < 16; position++) begin
          if (int'(counts[5*position +: 5]) != ones_below(value - 1, position)) begin
            if (errors < 10) $display("mask %h position %0d: count %0d", 16'(value - 1), position,
                                      counts[5*position +: 5]);
            errors++;
          end
        end
        mask_checks++;
      end
    end

    // Every skip, scale and shift, with the activations swept alongside
    for (int shift_value = 0; shift_value < 16; shift_value++) begin
      for (int skip_value = -128; skip_value < 128; skip_value++) begin
        for (int scale_value = 0; scale_value < 256; scale_value++) begin
          int activation_value;

          activation_value = (((skip_value * 7 + scale_value * 13 + shift_value) % 256) + 256) % 256 - 128;
          skip = 8'(skip_value);
          activation = 8'(activation_value);
          scale = 8'(scale_value);
          shift = 4'(shift_value);
          expected.push_back(requantize(skip_value, activation_value, scale_value, shift_value));
          @(posedge clk);
          #1;
          if (expected.size() == 3) begin
            int wanted;

            wanted = expected.pop_front();
            if (int'(sum) != wanted) begin
              if (errors < 10) $display("lane: sum %0d, expected %0d", sum, wanted);
              errors++;
            end
            lane_checks++;
          end
        end
      end
    end

    $display("FIGURE mask_checks %0d", mask_checks);
    $display("FIGURE lane_checks %0d", lane_checks);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
