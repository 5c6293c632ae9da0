// Compression slice: one 16-byte channel group of the skip buffer.
module skb_slice #(
  parameter int LANES = skb_sizes::LANES,
  parameter int SCAN_CHAINS = skb_sizes::SLICE_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // SOUTH EDGE
  input  logic                   enc_valid,
  input  logic [127:0]           enc_data,
  input  logic                   enc_last,
  output logic                   enc_space,
  input  logic                   dec_valid,
  input  logic [127:0]           dec_data,
  input  logic                   dec_last,
  input  logic [7:0]             dec_scale,
  input  logic [3:0]             dec_shift,
  input  logic                   dec_zero,
  output logic                   dec_space,
  output logic                   sum_valid,
  output logic [127:0]           sum_data,
  output logic                   sum_last,
  input  logic                   sum_pop,

  // NORTH EDGE
  input  logic                   wseg_valid,
  input  logic [5:0]             wseg_id,
  output logic                   wclose_valid,
  output logic [5:0]             wclose_id,
  output logic [3:0]             wclose_lines,
  output logic                   wclose_end,
  input  logic                   rseg_valid,
  input  logic [5:0]             rseg_id,
  input  logic [2:0]             rseg_last_line,
  input  logic                   rseg_end,
  output logic                   rfree_valid,
  output logic [5:0]             rfree_id,
  input  logic                   sp_req_valid,
  input  logic [8:0]             sp_req_line,
  output logic                   sp_rd_valid,
  output logic [255:0]           sp_rd_data,
  input  logic                   rx_valid,
  input  logic [8:0]             rx_line,
  input  logic [255:0]           rx_data,
  output logic                   rx_done
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // CONTROL
  logic         reset_n;
  logic         line_valid;
  logic [255:0] line_data;
  logic [2:0]   line_index;
  logic         line_close;
  logic [3:0]   line_count;
  logic         line_end;
  logic         pack_valid;
  logic [8:0]   pack_line;
  logic         pack_accept;
  logic         spill_valid;
  logic [8:0]   spill_line;
  logic         spill_accept;
  logic         spill_data_valid;
  logic [255:0] spill_data;
  logic         refetch_valid;
  logic [8:0]   refetch_line;
  logic [255:0] refetch_data;
  logic         refetch_accept;

  slice_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .wseg_valid       (wseg_valid),
    .wseg_id          (wseg_id),
    .wclose_valid     (wclose_valid),
    .wclose_id        (wclose_id),
    .wclose_lines     (wclose_lines),
    .wclose_end       (wclose_end),
    .line_valid       (line_valid),
    .line_index       (line_index),
    .line_close       (line_close),
    .line_count       (line_count),
    .line_end         (line_end),
    .pack_valid       (pack_valid),
    .pack_line        (pack_line),
    .pack_accept      (pack_accept),
    .sp_req_valid     (sp_req_valid),
    .sp_req_line      (sp_req_line),
    .sp_rd_valid      (sp_rd_valid),
    .sp_rd_data       (sp_rd_data),
    .spill_valid      (spill_valid),
    .spill_line       (spill_line),
    .spill_accept     (spill_accept),
    .spill_data_valid (spill_data_valid),
    .spill_data       (spill_data),
    .rx_valid         (rx_valid),
    .rx_line          (rx_line),
    .rx_data          (rx_data),
    .rx_done          (rx_done),
    .refetch_valid    (refetch_valid),
    .refetch_line     (refetch_line),
    .refetch_data     (refetch_data),
    .refetch_accept   (refetch_accept)
  );

  // INGRESS
  logic         enc_fifo_pop;
  logic         enc_fifo_valid;
  logic [127:0] enc_fifo_data;
  logic         enc_fifo_last;
  logic         dec_fifo_pop;
  logic         dec_fifo_valid;
  logic [127:0] dec_fifo_data;
  logic         dec_fifo_last;
  logic [7:0]   dec_fifo_scale;
  logic [3:0]   dec_fifo_shift;
  logic         dec_fifo_zero;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .enc_valid      (enc_valid),
    .enc_data       (enc_data),
    .enc_last       (enc_last),
    .enc_space      (enc_space),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_scale      (dec_scale),
    .dec_shift      (dec_shift),
    .dec_zero       (dec_zero),
    .dec_space      (dec_space),
    .enc_fifo_pop   (enc_fifo_pop),
    .enc_fifo_valid (enc_fifo_valid),
    .enc_fifo_data  (enc_fifo_data),
    .enc_fifo_last  (enc_fifo_last),
    .dec_fifo_pop   (dec_fifo_pop),
    .dec_fifo_valid (dec_fifo_valid),
    .dec_fifo_data  (dec_fifo_data),
    .dec_fifo_last  (dec_fifo_last),
    .dec_fifo_scale (dec_fifo_scale),
    .dec_fifo_shift (dec_fifo_shift),
    .dec_fifo_zero  (dec_fifo_zero)
  );

  // WRITE PATH
  logic         advance;
  logic         group_valid;
  logic [143:0] group_bytes;
  logic [4:0]   group_length;
  logic         group_last;

  compressor u_compressor (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (enc_fifo_valid),
    .in_data      (enc_fifo_data),
    .in_last      (enc_fifo_last),
    .in_pop       (enc_fifo_pop),
    .group_valid  (group_valid),
    .group_bytes  (group_bytes),
    .group_length (group_length),
    .group_last   (group_last)
  );

  line_packer u_packer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .group_valid  (group_valid),
    .group_bytes  (group_bytes),
    .group_length (group_length),
    .group_last   (group_last),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_index   (line_index),
    .line_close   (line_close),
    .line_count   (line_count),
    .line_end     (line_end),
    .line_pop     (pack_accept)
  );

  // BANKS
  logic         rd_req_valid;
  logic [8:0]   rd_req_line;
  logic         rd_data_valid;
  logic [255:0] rd_data;

  bank_control u_banks (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .rd_req_valid     (rd_req_valid),
    .rd_req_line      (rd_req_line),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .pack_valid       (pack_valid),
    .pack_line        (pack_line),
    .pack_data        (line_data),
    .pack_accept      (pack_accept),
    .refetch_valid    (refetch_valid),
    .refetch_line     (refetch_line),
    .refetch_data     (refetch_data),
    .refetch_accept   (refetch_accept),
    .spill_valid      (spill_valid),
    .spill_line       (spill_line),
    .spill_accept     (spill_accept),
    .spill_data_valid (spill_data_valid),
    .spill_data       (spill_data)
  );

  // READ PATH
  read_path #(
    .LANES (LANES)
  ) u_read (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .rseg_valid     (rseg_valid),
    .rseg_id        (rseg_id),
    .rseg_last_line (rseg_last_line),
    .rseg_end       (rseg_end),
    .rfree_valid    (rfree_valid),
    .rfree_id       (rfree_id),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_last       (sum_last),
    .sum_pop        (sum_pop),
    .rd_req_valid   (rd_req_valid),
    .rd_req_line    (rd_req_line),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .dec_fifo_valid (dec_fifo_valid),
    .dec_fifo_data  (dec_fifo_data),
    .dec_fifo_last  (dec_fifo_last),
    .dec_fifo_scale (dec_fifo_scale),
    .dec_fifo_shift (dec_fifo_shift),
    .dec_fifo_zero  (dec_fifo_zero),
    .dec_fifo_pop   (dec_fifo_pop)
  );

endmodule
