// Read half of the slice, from segment hand-over to the sum buffer.
module read_path #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // segments to read
  input  logic         rseg_valid,
  input  logic [5:0]   rseg_id,
  input  logic [2:0]   rseg_last_line,
  input  logic         rseg_end,
  output logic         rfree_valid,
  output logic [5:0]   rfree_id,

  // sums
  output logic         sum_valid,
  output logic [127:0] sum_data,
  output logic         sum_last,
  input  logic         sum_pop,

  // line read port of bank_control
  output logic         rd_req_valid,
  output logic [8:0]   rd_req_line,
  input  logic [255:0] rd_data,
  input  logic         rd_data_valid,

  // decoder groups from ingress
  input  logic         dec_fifo_valid,
  input  logic [127:0] dec_fifo_data,
  input  logic         dec_fifo_last,
  input  logic [7:0]   dec_fifo_scale,
  input  logic [3:0]   dec_fifo_shift,
  input  logic         dec_fifo_zero,
  output logic         dec_fifo_pop
);

  localparam int BUFFER_LINES = 3;

  logic stall;

  // SEQUENCER
  logic       line_arrival;
  logic [1:0] line_epoch;
  logic       line_last;
  logic       line_taken;
  logic [1:0] window_epoch;
  logic [1:0] window_count;

  read_sequencer #(
    .WINDOW_LINES (3),
    .BUFFER_LINES (BUFFER_LINES)
  ) u_read_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rseg_valid     (rseg_valid),
    .rseg_id        (rseg_id),
    .rseg_last_line (rseg_last_line),
    .rseg_end       (rseg_end),
    .rfree_valid    (rfree_valid),
    .rfree_id       (rfree_id),
    .rd_req_valid   (rd_req_valid),
    .rd_req_line    (rd_req_line),
    .rd_data_valid  (rd_data_valid),
    .window_epoch   (window_epoch),
    .window_count   (window_count),
    .line_taken     (line_taken),
    .line_arrival   (line_arrival),
    .line_epoch     (line_epoch),
    .line_last      (line_last)
  );

  // UNPACKER
  logic [15:0]  select_mask;
  logic         group_valid;
  logic [15:0]  group_mask;
  logic [127:0] group_payload;
  logic [127:0] group_activation;
  logic [7:0]   group_scale;
  logic [3:0]   group_shift;
  logic         group_last;

  line_unpacker #(
    .LANES        (LANES),
    .BUFFER_LINES (BUFFER_LINES)
  ) u_line_unpacker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .dec_fifo_valid   (dec_fifo_valid),
    .dec_fifo_data    (dec_fifo_data),
    .dec_fifo_last    (dec_fifo_last),
    .dec_fifo_scale   (dec_fifo_scale),
    .dec_fifo_shift   (dec_fifo_shift),
    .dec_fifo_zero    (dec_fifo_zero),
    .dec_fifo_pop     (dec_fifo_pop),
    .stall            (stall),
    .rd_data          (rd_data),
    .line_arrival     (line_arrival),
    .line_epoch       (line_epoch),
    .line_last        (line_last),
    .line_taken       (line_taken),
    .window_epoch     (window_epoch),
    .window_count     (window_count),
    .select_mask      (select_mask),
    .group_valid      (group_valid),
    .group_mask       (group_mask),
    .group_payload    (group_payload),
    .group_activation (group_activation),
    .group_scale      (group_scale),
    .group_shift      (group_shift),
    .group_last       (group_last)
  );

  // EXPANDER
  logic         expanded_valid;
  logic [127:0] expanded_skip;
  logic [127:0] expanded_activation;
  logic [7:0]   expanded_scale;
  logic [3:0]   expanded_shift;
  logic         expanded_last;

  expander u_expander (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .advance             (~stall),
    .select_mask         (select_mask),
    .group_valid         (group_valid),
    .group_mask          (group_mask),
    .group_payload       (group_payload),
    .group_activation    (group_activation),
    .group_scale         (group_scale),
    .group_shift         (group_shift),
    .group_last          (group_last),
    .expanded_valid      (expanded_valid),
    .expanded_skip       (expanded_skip),
    .expanded_activation (expanded_activation),
    .expanded_scale      (expanded_scale),
    .expanded_shift      (expanded_shift),
    .expanded_last       (expanded_last)
  );

  // LANES
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_last;

  requant_lanes #(
    .LANES (LANES)
  ) u_requant_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (~stall),
    .group_valid  (expanded_valid),
    .skip         (expanded_skip),
    .activation   (expanded_activation),
    .scale        (expanded_scale),
    .shift        (expanded_shift),
    .last         (expanded_last),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  // EGRESS
  egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .stall        (stall),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_last     (sum_last),
    .sum_pop      (sum_pop)
  );

endmodule
