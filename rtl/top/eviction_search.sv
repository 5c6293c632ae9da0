// Two-stage search for the resident tag with the farthest consumer layer.
module eviction_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  states,
  input  logic [255:0] layers,
  input  logic         flush,
  output logic         victim_valid,
  output logic [4:0]   victim_tag
);

  localparam logic [2:0] RESIDENT = 3'd2;

  // GROUPS OF EIGHT
  logic       group_valid [4];
  logic [2:0] group_index [4];
  logic [7:0] group_layer [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic       best_valid;
    logic [2:0] best_index;
    logic [7:0] best_layer;

    // Strictly larger replaces, so a tie keeps the lower tag
    always_comb begin
      best_valid = 1'b0;
      best_index = '0;
      best_layer = '0;
      for (int i = 0; i < 8; i++) begin
        if (states[3*(8*g+i) +: 3] == RESIDENT
            && (!best_valid || layers[8*(8*g+i) +: 8] > best_layer)) begin
          best_valid = 1'b1;
          best_index = 3'(i);
          best_layer = layers[8*(8*g+i) +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= best_valid;
      end
    end

    always_ff @(posedge clk) begin
      group_index[g] <= best_index;
      group_layer[g] <= best_layer;
    end
  end

  // FINAL STAGE
  logic       final_valid;
  logic [4:0] final_tag;
  logic [7:0] final_layer;

  always_comb begin
    final_valid = 1'b0;
    final_tag = '0;
    final_layer = '0;
    for (int g = 0; g < 4; g++) begin
      if (group_valid[g] && (!final_valid || group_layer[g] > final_layer)) begin
        final_valid = 1'b1;
        final_tag = {2'(g), group_index[g]};
        final_layer = group_layer[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    victim_tag <= final_tag;
  end

endmodule
