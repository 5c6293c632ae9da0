// Behavioural model of the fakeram_32x46 macro for simulation.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [32];
  logic [63:0] noise;

  // Read data after a write or an idle cycle is not defined, so a
  // random word is driven instead to expose any use of it.
  always_ff @(posedge clk) begin
    noise <= {$urandom(), $urandom()};
  end

  // WRITE AND READ
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= noise[45:0];
    end
  end

endmodule
