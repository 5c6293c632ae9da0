// Appends compressed groups to 256-bit lines and queues the lines for writing.
module line_packer #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         advance,            // write pipeline moves this cycle

  // COMPRESSED GROUPS
  input  logic         group_valid,
  input  logic [143:0] group_bytes,
  input  logic [4:0]   group_length,
  input  logic         group_last,

  // LINE QUEUE HEAD
  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [2:0]   line_index,
  output logic         line_close,
  output logic [3:0]   line_count,
  output logic         line_end,
  input  logic         line_pop
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 265;

  // PACKING STATE
  logic [4:0]   offset;
  logic [2:0]   fill_index;                // line of the segment being filled
  logic         flush_pending;             // tensor's last line still to queue
  logic [247:0] partial;                   // bytes below offset, zeros above

  // OFFSET ADD
  logic       take;
  logic [5:0] sum;
  logic       complete;
  logic       spills_over;

  assign take = advance && group_valid;
  assign sum = {1'b0, offset} + {1'b0, group_length};
  assign complete = sum[5];
  assign spills_over = complete && (sum[4:0] != 5'd0);

  // FUNNEL SHIFT
  logic [391:0] shifted;
  logic [391:0] merged;

  assign shifted = {248'd0, group_bytes} << {offset, 3'b000};
  assign merged = shifted | {144'd0, partial};

  // LINE PUSH
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_room;
  logic                  flush_push;
  logic                  group_push;
  logic                  push;
  logic                  push_final;
  logic                  push_close;
  logic [255:0]          push_data;

  assign queue_room = (queue_count < COUNT_BITS'(QUEUE_DEPTH));
  assign flush_push = flush_pending && queue_room;
  assign group_push = take && (complete || group_last);
  assign push = flush_push || group_push;

  assign push_final = flush_push || (group_last && !spills_over);
  assign push_close = push_final || (fill_index == 3'd7);
  assign push_data = flush_push ? {8'd0, partial} : merged[255:0];

  // LINE QUEUE
  logic [ENTRY_WIDTH-1:0] head_entry;

  data_queue #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({push_final, {1'b0, fill_index} + 4'd1, push_close, fill_index, push_data}),
    .pop        (line_pop),
    .head_valid (line_valid),
    .head_data  (head_entry),
    .count      (queue_count)
  );

  assign line_data = head_entry[255:0];
  assign line_index = head_entry[258:256];
  assign line_close = head_entry[259];
  assign line_count = head_entry[263:260];
  assign line_end = head_entry[264];

  // STATE UPDATE
  logic                  flush_next;
  logic [COUNT_BITS-1:0] count_next;

  assign flush_next = (flush_pending && !flush_push) || (take && group_last && spills_over);
  assign count_next = queue_count + COUNT_BITS'(push) - COUNT_BITS'(line_pop && line_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      fill_index <= '0;
      flush_pending <= 1'b0;
      advance <= 1'b0;
    end else begin
      if (flush_push || (take && group_last && !spills_over)) begin
        offset <= '0;
      end else if (take) begin
        offset <= sum[4:0];
      end
      if (push) begin
        fill_index <= push_final ? 3'd0 : fill_index + 3'd1;
      end
      flush_pending <= flush_next;
      advance <= !flush_next && (count_next < COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  // PARTIAL LINE
  logic         partial_clk;
  logic [247:0] partial_next;

  always_comb begin
    if (flush_push || (group_last && !spills_over)) begin
      partial_next = '0;
    end else if (complete) begin
      partial_next = {112'd0, merged[391:256]};
    end else begin
      partial_next = merged[247:0];
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (take || flush_push),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= partial_next;
    end
  end

endmodule
