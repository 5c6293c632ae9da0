// Slice reset register, write segment grants, and the spill and refetch ports.
module slice_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         reset_n,

  // WRITE SEGMENTS
  input  logic         wseg_valid,
  input  logic [5:0]   wseg_id,
  output logic         wclose_valid,
  output logic [5:0]   wclose_id,
  output logic [3:0]   wclose_lines,
  output logic         wclose_end,

  // PACKED LINES
  input  logic         line_valid,
  input  logic [2:0]   line_index,
  input  logic         line_close,
  input  logic [3:0]   line_count,
  input  logic         line_end,
  output logic         pack_valid,
  output logic [8:0]   pack_line,
  input  logic         pack_accept,

  // SPILL PORT
  input  logic         sp_req_valid,
  input  logic [8:0]   sp_req_line,
  output logic         sp_rd_valid,
  output logic [255:0] sp_rd_data,
  output logic         spill_valid,
  output logic [8:0]   spill_line,
  input  logic         spill_accept,
  input  logic         spill_data_valid,
  input  logic [255:0] spill_data,

  // REFETCH PORT
  input  logic         rx_valid,
  input  logic [8:0]   rx_line,
  input  logic [255:0] rx_data,
  output logic         rx_done,
  output logic         refetch_valid,
  output logic [8:0]   refetch_line,
  output logic [255:0] refetch_data,
  input  logic         refetch_accept
);

  // RESET REGISTER
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTERS
  logic         wseg_valid_q;
  logic [5:0]   wseg_id_q;
  logic         sp_req_valid_q;
  logic [8:0]   sp_req_line_q;
  logic         rx_valid_q;
  logic [264:0] rx_word_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wseg_valid_q <= 1'b0;
      sp_req_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
    end else begin
      wseg_valid_q <= wseg_valid;
      sp_req_valid_q <= sp_req_valid;
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    wseg_id_q <= wseg_id;
    sp_req_line_q <= sp_req_line;
    rx_word_q <= {rx_line, rx_data};
  end

  // WRITE GRANTS
  logic       grant_valid;
  logic [5:0] grant_id;
  logic       segment_closed;

  assign segment_closed = pack_accept && line_close;

  data_queue #(
    .WIDTH (6),
    .DEPTH (2)
  ) u_grants (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (wseg_valid_q),
    .push_data  (wseg_id_q),
    .pop        (segment_closed),
    .head_valid (grant_valid),
    .head_data  (grant_id),
    .count      ()
  );

  assign pack_valid = line_valid && grant_valid;
  assign pack_line = {grant_id, line_index};

  // SEGMENT CLOSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wclose_valid <= 1'b0;
    end else begin
      wclose_valid <= segment_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_closed) begin
      wclose_id <= grant_id;
      wclose_lines <= line_count;
      wclose_end <= line_end;
    end
  end

  // SPILL READS
  data_queue #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_spill_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (sp_req_valid_q),
    .push_data  (sp_req_line_q),
    .pop        (spill_accept),
    .head_valid (spill_valid),
    .head_data  (spill_line),
    .count      ()
  );

  logic spill_clk;

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_data_valid),
    .test_enable (scan_en),
    .rst_n       (reset_n),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    sp_rd_data <= spill_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sp_rd_valid <= 1'b0;
    end else begin
      sp_rd_valid <= spill_data_valid;
    end
  end

  // REFETCH WRITES
  logic [264:0] refetch_word;

  data_queue #(
    .WIDTH (265),
    .DEPTH (4)
  ) u_refetch_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (rx_valid_q),
    .push_data  (rx_word_q),
    .pop        (refetch_accept),
    .head_valid (refetch_valid),
    .head_data  (refetch_word),
    .count      ()
  );

  assign refetch_line = refetch_word[264:256];
  assign refetch_data = refetch_word[255:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_done <= 1'b0;
    end else begin
      rx_done <= refetch_accept;
    end
  end

endmodule
