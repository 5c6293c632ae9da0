// Two-entry sum buffer at the south edge of the slice.
module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the lanes
  input  logic         result_valid,
  input  logic [127:0] result_data,
  input  logic         result_last,
  output logic         stall,        // registered, holds the whole read pipeline

  // slice ports
  output logic         sum_valid,
  output logic [127:0] sum_data,
  output logic         sum_last,
  input  logic         sum_pop
);

  // POINTER AND VALID FLOPS
  // These are the only flops that see sum_pop. The data registers are
  // written from registered state, so a freed entry is refilled a cycle
  // after the pop.
  logic read_pointer;
  logic write_pointer;
  logic occupied;    // at least one entry holds a sum
  logic full;        // both entries hold a sum
  logic take;
  logic push;

  assign take = sum_pop & occupied;
  assign push = result_valid & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      occupied <= 1'b0;
      full <= 1'b0;
    end else begin
      read_pointer <= read_pointer ^ take;
      write_pointer <= write_pointer ^ push;
      occupied <= push | (occupied & ~take) | full;
      full <= (full & ~take) | (occupied & ~take & push);
    end
  end

  assign stall = full;
  assign sum_valid = occupied;

  // DATA ENTRIES
  logic [1:0]   entry_clk;
  logic [127:0] entry_data [2];
  logic [1:0]   entry_last;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk[entry])
    );

    logic [127:0] stored_data;
    logic         stored_last;

    always_ff @(posedge entry_clk[entry]) begin
      if (!rst_n) begin
        stored_last <= 1'b0;
      end else begin
        stored_last <= result_last;
      end
      stored_data <= result_data;
    end

    assign entry_data[entry] = stored_data;
    assign entry_last[entry] = stored_last;
  end

  // OUTPUT SELECT
  // The read pointer flop selects between the two entries, so sum_data and
  // sum_last pass one 2:1 multiplexer after their registers.
  assign sum_data = read_pointer ? entry_data[1] : entry_data[0];
  assign sum_last = read_pointer ? entry_last[1] : entry_last[0];

endmodule
