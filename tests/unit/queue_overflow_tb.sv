// Overflow check of the data queue, before and after its first reset.
module queue_overflow_tb;

  localparam int DEPTH = 4;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       push = 1'b0;
  logic [7:0] push_data = '0;
  logic       pop = 1'b0;
  logic       head_valid;
  logic [7:0] head_data;
  logic [2:0] count;

  always #5 clk = ~clk;

  data_queue #(
    .WIDTH (8),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  // Pushes until the count reads DEPTH and then once more, with no pop. The
  // count starts at random before a reset, so it may wrap on the way.
  task automatic overfill();
    int cycles = 0;

    push = 1'b1;
    while (count != 3'(DEPTH)) begin
      @(negedge clk);
      push_data++;
      cycles++;
      if (cycles > 16) begin
        $display("queue check FAILED: the count never reached %0d", DEPTH);
        $fatal(1);
      end
    end
    @(negedge clk);
    push = 1'b0;
  endtask

  initial begin
    @(negedge clk);

    // BEFORE ANY RESET
    overfill();
    $display("queue: a full queue was pushed before any reset");

    // SHORT RESET PULSE
    // A pulse of two edges, as the random start of a reset path can give,
    // must not start the check.
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    overfill();
    $display("queue: a full queue was pushed after a reset pulse of two edges");

    // RESET
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // AFTER RESET
    if ($test$plusargs("overflow")) begin
      overfill();
      $display("queue check FAILED: a full queue was pushed after reset and not reported");
      $fatal(1);
    end

    push = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      push_data = 8'(entry);
      @(negedge clk);
    end
    push = 1'b0;
    pop = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_valid !== 1'b1 || head_data !== 8'(entry)) begin
        $display("queue check FAILED: head %b %h, expected entry %0d", head_valid, head_data, entry);
        $fatal(1);
      end
      @(negedge clk);
    end
    pop = 1'b0;

    $display("queue check PASSED");
    $finish;
  end

endmodule
