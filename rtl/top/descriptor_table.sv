// Descriptor table: four chain heads and the beat count of each tag, with its port arbiter.
module descriptor_table #(
  parameter int USERS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // Requests are held until granted, lowest index first.
  input  logic [USERS-1:0]    request,
  input  logic [USERS-1:0]    request_write,
  input  logic [5*USERS-1:0]  request_tag,
  input  logic [38*USERS-1:0] request_data,   // {beats, head3, head2, head1, head0}
  output logic [USERS-1:0]    grant,
  output logic [37:0]         read_data       // the cycle after a read grant
);

  logic        enable;
  logic        write_enable;
  logic [4:0]  address;
  logic [37:0] write_data;
  logic [45:0] macro_read;

  // ARBITER
  always_comb begin
    grant = '0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (request[u]) begin
        grant = '0;
        grant[u] = 1'b1;
      end
    end
  end

  always_comb begin
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
    for (int u = 0; u < USERS; u++) begin
      if (grant[u]) begin
        write_enable = request_write[u];
        address = request_tag[5*u +: 5];
        write_data = request_data[38*u +: 38];
      end
    end
  end

  assign enable = rst_n & (|request);

  // MACRO
  sram_32x46 u_sram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   ({8'd0, write_data}),
    .read_data    (macro_read)
  );

  assign read_data = macro_read[37:0];

endmodule
