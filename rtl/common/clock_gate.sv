// Integrated clock gate, held open while the domain is in reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  // Open during reset so that gated flops see the reset
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
