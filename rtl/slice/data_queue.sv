// First-in first-out queue whose head entry is a register.
module data_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;

  // RING CONTROL
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   ring_count;
  logic                    ring_empty;
  logic                    head_load;
  logic                    head_from_ring;
  logic                    head_from_input;
  logic                    ring_write;

  assign ring_empty = (ring_count == '0);
  assign head_load = !head_valid || pop;
  assign head_from_ring = head_load && !ring_empty;
  assign head_from_input = head_load && ring_empty && push;
  assign ring_write = push && !head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      head_valid <= 1'b0;
      count <= '0;
    end else begin
      if (ring_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_ring) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + COUNT_BITS'(ring_write) - COUNT_BITS'(head_from_ring);
      if (head_load) begin
        head_valid <= head_from_ring || push;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop && head_valid);
    end
  end

  // STORAGE
  logic [WIDTH-1:0] ring [RING];

  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic             entry_write;
    logic [WIDTH-1:0] stored;

    assign entry_write = ring_write && (write_pointer == POINTER_BITS'(entry));

    if (WIDTH >= 8) begin : g_gated
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (entry_write) begin
          stored <= push_data;
        end
      end
    end

    assign ring[entry] = stored;
  end

  // HEAD REGISTER
  logic             head_write;
  logic [WIDTH-1:0] ring_out;
  logic [WIDTH-1:0] head_next;

  always_comb begin
    ring_out = '0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_out = ring_out | (ring[entry] & {WIDTH{read_pointer == POINTER_BITS'(entry)}});
    end
  end

  assign head_write = head_from_ring || head_from_input;
  assign head_next = head_from_ring ? ring_out : push_data;

  if (WIDTH >= 8) begin : g_head_gated
    logic head_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (head_write),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= head_next;
    end
  end else begin : g_head_plain
    always_ff @(posedge clk) begin
      if (head_write) begin
        head_data <= head_next;
      end
    end
  end

  // CHECKS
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

  overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && (count == COUNT_BITS'(DEPTH)) && !pop));
`endif

endmodule
