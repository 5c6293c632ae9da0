// Segment table: chain entries of the 256 segments, free bitmaps, grants and frees.
module segment_table #(
  parameter int USERS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // ENTRY PORT
  // Requests are held until granted, lowest index first. An entry is
  // {21'b0, lines[3:0], end, link[5:0]}.
  input  logic [USERS-1:0]    request,
  input  logic [USERS-1:0]    request_write,
  input  logic [8*USERS-1:0]  request_address,  // {slice, segment}
  input  logic [11*USERS-1:0] request_data,
  output logic [USERS-1:0]    grant,
  output logic [10:0]         read_data,        // the cycle after a read grant

  // ALLOCATION, ONE A SLICE A CYCLE
  output logic [3:0]          alloc_ready,      // slice k has a free segment
  output logic [23:0]         alloc_id,
  input  logic [3:0]          alloc_take,

  // FREES
  input  logic [3:0]          rfree_valid,
  input  logic [23:0]         rfree_id,
  input  logic                spill_free_valid,
  input  logic [1:0]          spill_free_slice,
  input  logic [5:0]          spill_free_id,

  output logic [27:0]         free_count        // slice k in [7k+6:7k]
);

  // ARBITER
  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [10:0] write_data;
  logic [31:0] macro_read;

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
        address = request_address[8*u +: 8];
        write_data = request_data[11*u +: 11];
      end
    end
  end

  assign enable = rst_n & (|request);

  sram_256x32 u_sram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   ({21'd0, write_data}),
    .read_data    (macro_read)
  );

  assign read_data = macro_read[10:0];

  // FREE BITMAPS
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [63:0] free_map;
    logic [5:0]  lowest;
    logic [63:0] taken;
    logic [63:0] returned;
    logic [6:0]  count;

    always_comb begin
      lowest = '0;
      for (int s = 63; s >= 0; s--) begin
        if (free_map[s]) begin
          lowest = 6'(s);
        end
      end
    end

    // Every taker waits for a nonzero count, so the bitmap then has a free bit
    assign taken = alloc_take[k] ? (64'd1 << lowest) : 64'd0;
    assign returned = (rfree_valid[k] ? (64'd1 << rfree_id[6*k +: 6]) : 64'd0)
                    | ((spill_free_valid && spill_free_slice == 2'(k)) ? (64'd1 << spill_free_id) : 64'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map <= '1;
        count <= 7'd64;
      end else begin
        free_map <= (free_map & ~taken) | returned;
        count <= count - 7'(taken != '0) + 7'(rfree_valid[k])
               + 7'(spill_free_valid && spill_free_slice == 2'(k));
      end
    end

    // The count is the bitmap's population, and far quicker to test
    assign alloc_ready[k] = count != 7'd0;
    assign alloc_id[6*k +: 6] = lowest;
    assign free_count[7*k +: 7] = count;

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

    // A segment is freed only while it is held
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert ((returned & free_map) == '0);
        assert ((count != 7'd0) == (free_map != '0));
        take_ready: assert (!alloc_take[k] || count != 7'd0);
        assert (!(rfree_valid[k] && spill_free_valid && spill_free_slice == 2'(k)
                  && rfree_id[6*k +: 6] == spill_free_id));
      end
    end
`endif
  end

endmodule
