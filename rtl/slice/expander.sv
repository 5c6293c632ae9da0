// Expansion of a compressed group back to sixteen bytes.
module expander (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,        // the read pipeline moves

  // mask straight from the unpacker's select, in the cycle before group_*
  input  logic [15:0]  select_mask,

  // selected group from the unpacker
  input  logic         group_valid,
  input  logic [15:0]  group_mask,
  input  logic [127:0] group_payload,
  input  logic [127:0] group_activation,
  input  logic [7:0]   group_scale,
  input  logic [3:0]   group_shift,
  input  logic         group_last,

  // expanded group
  output logic         expanded_valid,
  output logic [127:0] expanded_skip,
  output logic [127:0] expanded_activation,
  output logic [7:0]   expanded_scale,
  output logic [3:0]   expanded_shift,
  output logic         expanded_last
);

  // COUNTER TREE
  logic [79:0] counts;

  prefix_counter u_prefix_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (advance),
    .bits    (select_mask),
    .counts  (counts)
  );

  // COUNT STAGE REGISTER
  logic         count_valid;
  logic         count_clk;
  logic [15:0]  count_mask;
  logic [127:0] count_payload;
  logic [127:0] count_activation;
  logic [7:0]   count_scale;
  logic [3:0]   count_shift;
  logic         count_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else if (advance) begin
      count_valid <= group_valid;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (advance & group_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_mask <= group_mask;
    count_payload <= group_payload;
    count_activation <= group_activation;
    count_scale <= group_scale;
    count_shift <= group_shift;
    count_last <= group_last;
  end

  // EXPAND SELECT
  // Byte j takes payload byte number counts[j-1], which is at most j.
  logic [127:0] skip;

  for (genvar position = 0; position < 16; position++) begin : g_select
    logic [3:0] source;
    logic [7:0] chosen;

    if (position == 0) begin : g_first
      assign source = 4'd0;
    end else begin : g_later
      assign source = counts[5*(position-1) +: 4];
    end

    always_comb begin
      chosen = 8'd0;
      for (int index = 0; index <= position; index++) begin
        if (count_mask[position] && source == 4'(index)) begin
          chosen = count_payload[8*index +: 8];
        end
      end
    end

    assign skip[8*position +: 8] = chosen;
  end

  // EXPANDED REGISTER
  logic expanded_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanded_valid <= 1'b0;
    end else if (advance) begin
      expanded_valid <= count_valid;
    end
  end

  clock_gate u_expanded_gate (
    .clk         (clk),
    .enable      (advance & count_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (expanded_clk)
  );

  always_ff @(posedge expanded_clk) begin
    expanded_skip <= skip;
    expanded_activation <= count_activation;
    expanded_scale <= count_scale;
    expanded_shift <= count_shift;
    expanded_last <= count_last;
  end

endmodule
