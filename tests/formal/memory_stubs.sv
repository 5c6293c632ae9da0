// Free-running read data for the table wrappers; the script turns their undriven outputs into free inputs.
module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule

module sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);
endmodule
