// Free count of each slice of the segment table against its bitmap, under the rules that its users keep.
module free_map_check (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  alloc_take,
  input logic [3:0]  rfree_valid,
  input logic [23:0] rfree_id,
  input logic        spill_free_valid,
  input logic [1:0]  spill_free_slice,
  input logic [5:0]  spill_free_id
);

  logic [3:0] alloc_ready;

  // The entry port holds no state and reaches no bitmap, so it is left open
  segment_table #(
    .USERS (4)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (),
    .request_write    (),
    .request_address  (),
    .request_data     (),
    .grant            (),
    .read_data        (),
    .alloc_ready      (alloc_ready),
    .alloc_id         (),
    .alloc_take       (alloc_take),
    .rfree_valid      (rfree_valid),
    .rfree_id         (rfree_id),
    .spill_free_valid (spill_free_valid),
    .spill_free_slice (spill_free_slice),
    .spill_free_id    (spill_free_id),
    .free_count       ()
  );

  // RESET FIRST
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [63:0] free_map;
    logic [63:0] taken;
    logic [6:0]  count;
    logic        rfree;
    logic        spill_free;

    assign free_map = dut.g_slice[k].free_map;
    assign taken = dut.g_slice[k].taken;
    assign count = dut.g_slice[k].count;
    assign rfree = rfree_valid[k];
    assign spill_free = spill_free_valid && spill_free_slice == 2'(k);

    // USERS' RULES
    always_comb begin
      if (rst_n) begin
        assume (!alloc_take[k] || alloc_ready[k]);
        assume ((dut.g_slice[k].returned & free_map) == '0);
        assume (!(rfree && spill_free && rfree_id[6*k +: 6] == spill_free_id));
      end
    end

    // POPULATION TREE
    // Node j of a level counts the free segments j*2^level to
    // (j+1)*2^level-1 and follows the takes and frees that land there. Each
    // node is checked against the sum of its two children, so that every
    // induction step is a small sum. Checked as one sum over the bitmap, the
    // induction step was still undecided after ten minutes.
    for (genvar level = 1; level <= 6; level++) begin : g_level
      for (genvar j = 0; j < 64 >> level; j++) begin : g_node
        logic [level:0] population;
        logic [level:0] children;
        logic           removed;
        logic           added_rfree;
        logic           added_spill;

        assign removed = |taken[j << level +: 1 << level];
        assign added_rfree = rfree && rfree_id[6*k +: 6] >> level == 6'(j);
        assign added_spill = spill_free && spill_free_id >> level == 6'(j);

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            population <= (level + 1)'(1 << level);
          end else begin
            population <= population - (level + 1)'(removed) + (level + 1)'(added_rfree)
                        + (level + 1)'(added_spill);
          end
        end

        if (level == 1) begin : g_bits
          assign children = 2'(free_map[2*j]) + 2'(free_map[2*j + 1]);
        end else begin : g_nodes
          assign children = (level + 1)'(g_level[level - 1].g_node[2*j].population)
                          + (level + 1)'(g_level[level - 1].g_node[2*j + 1].population);
        end

        always_comb begin
          if (rst_n) begin
            node_sum: assert (population == children);
          end
        end
      end
    end

    // CLAIMS
    always_comb begin
      if (rst_n) begin
        count_tree: assert (count == g_level[6].g_node[0].population);
        take_free: assert (!alloc_take[k] || free_map != '0);
      end
    end

    // The count is compared with the bitmap's population one cycle later, so
    // that the induction step finds the tree's checks in a state it assumes.
    logic population_held = 1'b1;

    always_ff @(posedge clk) begin
      population_held <= !rst_n || count == 7'($countones(free_map));
    end

    always_comb begin
      count_population: assert (population_held);
    end

    // REACHED
    always_comb begin
      if (rst_n) begin
        take_and_two_frees: cover (alloc_take[k] && rfree && spill_free);
      end
    end
  end

endmodule
