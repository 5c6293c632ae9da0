// Three-stage search for the tag in one state that is due soonest within a distance of the current layer.
module prefetch_scheduler #(
  parameter logic [2:0] STATE = 3'd4     // SPILLED
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  states,
  input  logic [255:0] layers,
  input  logic [7:0]   layer_current,
  input  logic [7:0]   layer_distance,
  input  logic         flush,
  output logic         candidate_valid,
  output logic [4:0]   candidate_tag
);

  // WINDOW CHECK
  logic [31:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      eligible <= '0;
    end else begin
      for (int t = 0; t < 32; t++) begin
        eligible[t] <= states[3*t +: 3] == STATE
                       && layers[8*t +: 8] >= layer_current
                       && layers[8*t +: 8] - layer_current <= layer_distance;
      end
    end
  end

  // The higher-numbered side of a pair wins only with a strictly smaller
  // layer, so a tie keeps the lower tag at every level of the tree.
  function automatic logic upper_wins(input logic lower_valid, input logic [7:0] lower_layer,
                                      input logic upper_valid, input logic [7:0] upper_layer);
    return upper_valid && (!lower_valid || upper_layer < lower_layer);
  endfunction

  // GROUPS OF EIGHT
  logic       group_valid [4];
  logic [2:0] group_index [4];
  logic [7:0] group_layer [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic       leaf_valid [8];
    logic [7:0] leaf_layer [8];
    logic       pair_valid [4];
    logic [2:0] pair_index [4];
    logic [7:0] pair_layer [4];
    logic       half_valid [2];
    logic [2:0] half_index [2];
    logic [7:0] half_layer [2];
    logic       best_valid;
    logic [2:0] best_index;
    logic [7:0] best_layer;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        leaf_valid[i] = eligible[8*g+i];
        leaf_layer[i] = layers[8*(8*g+i) +: 8];
      end

      for (int i = 0; i < 4; i++) begin
        if (upper_wins(leaf_valid[2*i], leaf_layer[2*i], leaf_valid[2*i+1], leaf_layer[2*i+1])) begin
          pair_valid[i] = 1'b1;
          pair_index[i] = 3'(2*i+1);
          pair_layer[i] = leaf_layer[2*i+1];
        end else begin
          pair_valid[i] = leaf_valid[2*i];
          pair_index[i] = 3'(2*i);
          pair_layer[i] = leaf_layer[2*i];
        end
      end

      for (int i = 0; i < 2; i++) begin
        if (upper_wins(pair_valid[2*i], pair_layer[2*i], pair_valid[2*i+1], pair_layer[2*i+1])) begin
          half_valid[i] = 1'b1;
          half_index[i] = pair_index[2*i+1];
          half_layer[i] = pair_layer[2*i+1];
        end else begin
          half_valid[i] = pair_valid[2*i];
          half_index[i] = pair_index[2*i];
          half_layer[i] = pair_layer[2*i];
        end
      end

      if (upper_wins(half_valid[0], half_layer[0], half_valid[1], half_layer[1])) begin
        best_valid = 1'b1;
        best_index = half_index[1];
        best_layer = half_layer[1];
      end else begin
        best_valid = half_valid[0];
        best_index = half_index[0];
        best_layer = half_layer[0];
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
  logic       low_valid;
  logic [4:0] low_tag;
  logic [7:0] low_layer;
  logic       high_valid;
  logic [4:0] high_tag;
  logic [7:0] high_layer;
  logic       final_valid;
  logic [4:0] final_tag;

  always_comb begin
    if (upper_wins(group_valid[0], group_layer[0], group_valid[1], group_layer[1])) begin
      low_valid = 1'b1;
      low_tag = {2'd1, group_index[1]};
      low_layer = group_layer[1];
    end else begin
      low_valid = group_valid[0];
      low_tag = {2'd0, group_index[0]};
      low_layer = group_layer[0];
    end

    if (upper_wins(group_valid[2], group_layer[2], group_valid[3], group_layer[3])) begin
      high_valid = 1'b1;
      high_tag = {2'd3, group_index[3]};
      high_layer = group_layer[3];
    end else begin
      high_valid = group_valid[2];
      high_tag = {2'd2, group_index[2]};
      high_layer = group_layer[2];
    end

    if (upper_wins(low_valid, low_layer, high_valid, high_layer)) begin
      final_valid = 1'b1;
      final_tag = high_tag;
    end else begin
      final_valid = low_valid;
      final_tag = low_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_tag <= final_tag;
  end

endmodule
