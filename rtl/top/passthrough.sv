// Weight broadcast bus delayed by two register stages.
module passthrough (
  input  logic         clk,
  input  logic [511:0] wb_in_data,
  input  logic [15:0]  wb_in_side,
  output logic [511:0] wb_out_data,
  output logic [15:0]  wb_out_side
);

  // No enable and no reset, so the delay is always exactly two cycles.
  logic [511:0] west_data;  // west column
  logic [15:0]  west_side;
  logic [511:0] east_data;  // east column
  logic [15:0]  east_side;

  always_ff @(posedge clk) begin
    west_data <= wb_in_data;
    west_side <= wb_in_side;
    east_data <= west_data;
    east_side <= west_side;
  end

  assign wb_out_data = east_data;
  assign wb_out_side = east_side;

endmodule
