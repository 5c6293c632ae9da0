// Arbitration of the two line banks and the read registers beside the macros.
module bank_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // UNPACKER READS
  input  logic         rd_req_valid,
  input  logic [8:0]   rd_req_line,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,

  // PACKER WRITES
  input  logic         pack_valid,
  input  logic [8:0]   pack_line,
  input  logic [255:0] pack_data,
  output logic         pack_accept,

  // REFETCH WRITES
  input  logic         refetch_valid,
  input  logic [8:0]   refetch_line,
  input  logic [255:0] refetch_data,
  output logic         refetch_accept,

  // SPILL READS
  input  logic         spill_valid,
  input  logic [8:0]   spill_line,
  output logic         spill_accept,
  output logic         spill_data_valid,
  output logic [255:0] spill_data
);

  // REQUESTS
  // Only the unpacker's read depends on the arbitration of this cycle, so
  // write data and the other addresses are selected from registers alone.
  // A spill read waits for a cycle without an unpacker read, which leaves
  // one read a cycle and lets the two banks share one read bus.
  logic [1:0] read_grant;
  logic [1:0] pack_target;
  logic [1:0] refetch_target;
  logic [1:0] spill_target;
  logic [1:0] pack_grant;
  logic [1:0] refetch_grant;
  logic [1:0] spill_grant;

  for (genvar bank = 0; bank < 2; bank++) begin : g_arbiter
    assign read_grant[bank] = rd_req_valid && (rd_req_line[0] == bank[0]);
    assign pack_target[bank] = pack_valid && (pack_line[0] == bank[0]);
    assign refetch_target[bank] = refetch_valid && (refetch_line[0] == bank[0]);
    assign spill_target[bank] = spill_valid && (spill_line[0] == bank[0]) && !rd_req_valid;

    assign pack_grant[bank] = pack_target[bank] && !read_grant[bank];
    assign refetch_grant[bank] = refetch_target[bank] && !pack_target[bank] && !read_grant[bank];
    assign spill_grant[bank] = spill_target[bank] && !pack_target[bank] && !refetch_target[bank];
  end

  assign pack_accept = |pack_grant;
  assign refetch_accept = |refetch_grant;
  assign spill_accept = |spill_grant;

  // READ TRACKING
  logic [1:0] bank_read_d1;                // bank was read in the last cycle
  logic [1:0] bank_read_d2;
  logic       unpack_valid_d1;
  logic       unpack_valid_d2;
  logic       spill_valid_d1;
  logic       spill_valid_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_d1 <= '0;
      bank_read_d2 <= '0;
      unpack_valid_d1 <= 1'b0;
      unpack_valid_d2 <= 1'b0;
      spill_valid_d1 <= 1'b0;
      spill_valid_d2 <= 1'b0;
    end else begin
      bank_read_d1 <= read_grant | spill_grant;
      bank_read_d2 <= bank_read_d1;
      unpack_valid_d1 <= rd_req_valid;
      unpack_valid_d2 <= unpack_valid_d1;
      spill_valid_d1 <= spill_accept;
      spill_valid_d2 <= spill_valid_d1;
    end
  end

  // BANKS
  logic [1:0][255:0] read_register;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         enable;
    logic         write_enable;
    logic [7:0]   queued_address;
    logic [7:0]   address;
    logic [255:0] write_data;
    logic [255:0] read_data;
    logic         read_clk;

    assign enable = read_grant[bank] || pack_target[bank] || refetch_target[bank] || spill_target[bank];
    assign write_enable = !read_grant[bank] && (pack_target[bank] || refetch_target[bank]);

    always_comb begin
      if (pack_target[bank]) begin
        queued_address = pack_line[8:1];
      end else if (refetch_target[bank]) begin
        queued_address = refetch_line[8:1];
      end else begin
        queued_address = spill_line[8:1];
      end
    end

    assign address = read_grant[bank] ? rd_req_line[8:1] : queued_address;
    assign write_data = pack_target[bank] ? pack_data : refetch_data;

    // Read registers hold zero except in the cycle after a read
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (bank_read_d1[bank] || bank_read_d2[bank]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (read_clk)
    );

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      logic [63:0] held;

      sram_256x64 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[64*macro +: 64]),
        .read_data    (read_data[64*macro +: 64])
      );

      always_ff @(posedge read_clk) begin
        held <= bank_read_d1[bank] ? read_data[64*macro +: 64] : 64'd0;
      end

      assign read_register[bank][64*macro +: 64] = held;
    end
  end

  // READ DATA
  logic [255:0] read_bus;

  assign read_bus = read_register[0] | read_register[1];

  assign rd_data_valid = unpack_valid_d2;
  assign rd_data = read_bus;
  assign spill_data_valid = spill_valid_d2;
  assign spill_data = read_bus;

endmodule
