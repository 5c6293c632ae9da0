// Two-stage reset synchronizer with synchronous assertion and release.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // The scan flops have no reset pin, so both stages sample the raw
  // reset and the output must only be used synchronously.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
