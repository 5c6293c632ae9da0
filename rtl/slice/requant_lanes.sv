// Requantizing lanes that add the scaled skip group to the decoder group.
module requant_lanes #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,       // the read pipeline moves

  // expanded group and its decoder group
  input  logic         group_valid,
  input  logic [127:0] skip,
  input  logic [127:0] activation,
  input  logic [7:0]   scale,
  input  logic [3:0]   shift,
  input  logic         last,

  // to egress
  output logic         result_valid,
  output logic [127:0] result_data,
  output logic         result_last
);

  localparam int PASSES = 16 / LANES;

  // LANE INPUTS
  // With eight lanes the low half of a group goes through in its first
  // cycle and the high half, held here, in the next.
  logic                   lane_valid;
  logic                   lane_last;
  logic                   lane_high;
  logic [8*LANES-1:0]     lane_skip;
  logic [8*LANES-1:0]     lane_activation;
  logic [7:0]             lane_scale;
  logic [3:0]             lane_shift;

  if (PASSES == 1) begin : g_single
    assign lane_valid = group_valid;
    assign lane_last = last;
    assign lane_high = 1'b1;
    assign lane_skip = skip;
    assign lane_activation = activation;
    assign lane_scale = scale;
    assign lane_shift = shift;
  end else begin : g_double
    logic        pass_flag;
    logic        hold_clk;
    logic [63:0] held_skip;
    logic [63:0] held_activation;
    logic [7:0]  held_scale;
    logic [3:0]  held_shift;
    logic        held_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_flag <= 1'b0;
      end else if (advance) begin
        pass_flag <= group_valid & ~pass_flag;
      end
    end

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (advance & group_valid & ~pass_flag),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_skip <= skip[127:64];
      held_activation <= activation[127:64];
      held_scale <= scale;
      held_shift <= shift;
      held_last <= last;
    end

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

    // The unpacker leaves a free cycle after every group.
    group_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      advance && group_valid |-> !pass_flag);
`endif

    assign lane_valid = pass_flag | group_valid;
    assign lane_last = pass_flag & held_last;
    assign lane_high = pass_flag;
    assign lane_skip = pass_flag ? held_skip : skip[63:0];
    assign lane_activation = pass_flag ? held_activation : activation[63:0];
    assign lane_scale = pass_flag ? held_scale : scale;
    assign lane_shift = pass_flag ? held_shift : shift;
  end

  // STAGE CONTROL
  logic [2:0] stage_valid;
  logic [2:0] stage_last;
  logic [2:0] stage_high;
  logic [3:0] shift_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_last <= 3'd0;
      stage_high <= 3'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], lane_valid};
      stage_last <= {stage_last[1:0], lane_last};
      stage_high <= {stage_high[1:0], lane_high};
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane_valid) begin
      shift_second <= lane_shift;
    end
  end

  logic [2:0] load;

  assign load = {advance & stage_valid[1], advance & stage_valid[0], advance & lane_valid};

  // LANES
  logic [8*LANES-1:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    requant_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load         (load),
      .skip         (lane_skip[8*lane +: 8]),
      .activation   (lane_activation[8*lane +: 8]),
      .scale        (lane_scale),
      .shift        (lane_shift),
      .shift_second (shift_second),
      .sum          (lane_sum[8*lane +: 8])
    );
  end

  // RESULT
  if (PASSES == 1) begin : g_result_single
    assign result_valid = stage_valid[2];
    assign result_data = lane_sum;
    assign result_last = stage_last[2];
  end else begin : g_result_double
    logic        low_clk;
    logic [63:0] low_sum;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (advance & stage_valid[2] & ~stage_high[2]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_sum <= lane_sum;
    end

    assign result_valid = stage_valid[2] & stage_high[2];
    assign result_data = {lane_sum, low_sum};
    assign result_last = stage_last[2];
  end

endmodule
