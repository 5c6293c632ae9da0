// Segment table under the rules its users keep: a segment is taken only while the slice counts a free
// one, and freed only while it is held. The claim is that the bitmap then has a free bit whenever a
// segment is taken, so the test of any in the take adds nothing. The slices are copies of one
// generate block, so slice 0 is checked.
module free_map_check (
  input logic        clk,
  input logic [3:0]  request,
  input logic [3:0]  request_write,
  input logic [31:0] request_address,
  input logic [67:0] request_data,
  input logic [3:0]  alloc_take,
  input logic [3:0]  rfree_valid,
  input logic [23:0] rfree_id,
  input logic        spill_free_valid,
  input logic [1:0]  spill_free_slice,
  input logic [5:0]  spill_free_id
);

  logic rst_n = 1'b0;
  always_ff @(posedge clk) rst_n <= 1'b1;

  logic [3:0]  grant;
  logic [16:0] read_data;
  logic [3:0]  alloc_ready;
  logic [23:0] alloc_id;
  logic [27:0] free_count;

  segment_table #(
    .USERS (4)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .grant            (grant),
    .read_data        (read_data),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .alloc_take       (alloc_take),
    .rfree_valid      (rfree_valid),
    .rfree_id         (rfree_id),
    .spill_free_valid (spill_free_valid),
    .spill_free_slice (spill_free_slice),
    .spill_free_id    (spill_free_id),
    .free_count       (free_count)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_comb begin
      if (rst_n) begin
        assume (!alloc_take[k] || alloc_ready[k]);
        assume ((dut.g_slice[k].returned & dut.g_slice[k].free_map) == '0);
        assume (!(rfree_valid[k] && spill_free_valid && spill_free_slice == 2'(k)
                  && rfree_id[6*k +: 6] == spill_free_id));
        if (k == 0) begin
          assert (dut.g_slice[k].count == 7'($countones(dut.g_slice[k].free_map)));
          assert (!alloc_take[k] || dut.g_slice[k].any);
        end
      end
    end
  end

endmodule
