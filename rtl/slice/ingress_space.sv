// Space flag of an ingress FIFO, counting the groups that may still arrive.
module ingress_space #(
  parameter int DEPTH = 8,
  parameter int LOOP_GROUPS = 6,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [COUNT_BITS-1:0] level,
  output logic                  space
);

  // A group taken while the top saw space lands in the FIFO a fixed
  // number of cycles later. Space is offered only when the level, every
  // group that the last LOOP_GROUPS flags may still bring and the one
  // this flag allows fit together.
  localparam int SUM_BITS = $clog2(DEPTH + LOOP_GROUPS + 2);

  logic [LOOP_GROUPS-1:0] offered;        // offered[0] drives the port
  logic [SUM_BITS-1:0]    pending;

  always_comb begin
    pending = SUM_BITS'(level) + SUM_BITS'(1);
    for (int cycle = 0; cycle < LOOP_GROUPS; cycle++) begin
      pending = pending + SUM_BITS'(offered[cycle]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      offered <= {offered[LOOP_GROUPS-2:0], pending <= SUM_BITS'(DEPTH)};
    end
  end

  assign space = offered[0];

endmodule
