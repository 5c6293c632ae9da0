// Skip buffer top: four compression slices under the shared control.
module skb_top #(
  localparam int TOP_CHAINS = skb_sizes::TOP_SCAN_CHAINS,
  localparam int SLICE_CHAINS = skb_sizes::SLICE_SCAN_CHAINS
) (
  // SOUTH EDGE
  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [511:0] enc_data,
  input  logic [4:0]   enc_tag,
  input  logic         enc_last,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [511:0] dec_data,
  input  logic [4:0]   dec_tag,
  input  logic         dec_last,
  output logic         sum_valid,
  input  logic         sum_ready,
  output logic [511:0] sum_data,
  output logic         sum_last,

  // NORTH EDGE
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [TOP_CHAINS+4*SLICE_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS+4*SLICE_CHAINS-1:0] scan_out,
  output logic         dma_link_up,
  output logic         dma_tx_valid,
  output logic [1:0]   dma_tx_kind,
  output logic [4:0]   dma_tx_tag,
  output logic [1:0]   dma_tx_slice,
  output logic [13:0]  dma_tx_line,
  output logic [255:0] dma_tx_data,
  input  logic         dma_tx_credit,
  input  logic         dma_rx_valid,
  input  logic [1:0]   dma_rx_kind,
  input  logic [4:0]   dma_rx_tag,
  input  logic [1:0]   dma_rx_slice,
  input  logic [13:0]  dma_rx_line,
  input  logic [255:0] dma_rx_data,
  output logic         dma_rx_credit,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // WEST AND EAST EDGES
  input  logic [511:0] wb_in_data,
  input  logic [15:0]  wb_in_side,
  output logic [511:0] wb_out_data,
  output logic [15:0]  wb_out_side
);

  // CORE RESET
  logic       reset_n;
  logic [3:0] slice_reset_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_n)
  );

  always_ff @(posedge clk) begin
    slice_reset_n <= {4{reset_n}};
  end

  // SLICE SIGNALS
  logic [3:0]    slice_enc_valid;
  logic [511:0]  slice_enc_data;
  logic [3:0]    slice_enc_last;
  logic [3:0]    slice_enc_space;
  logic [3:0]    slice_dec_valid;
  logic [511:0]  slice_dec_data;
  logic [3:0]    slice_dec_last;
  logic [31:0]   slice_dec_scale;
  logic [15:0]   slice_dec_shift;
  logic [3:0]    slice_dec_zero;
  logic [3:0]    slice_dec_space;
  logic [3:0]    slice_sum_valid;
  logic [511:0]  slice_sum_data;
  logic [3:0]    slice_sum_last;
  logic          slice_sum_pop;
  logic [3:0]    wseg_valid;
  logic [23:0]   wseg_id;
  logic [3:0]    wclose_valid;
  logic [23:0]   wclose_id;
  logic [15:0]   wclose_lines;
  logic [3:0]    wclose_end;
  logic [3:0]    rseg_valid;
  logic [23:0]   rseg_id;
  logic [11:0]   rseg_last_line;
  logic [3:0]    rseg_end;
  logic [3:0]    rfree_valid;
  logic [23:0]   rfree_id;
  logic [3:0]    sp_req_valid;
  logic [35:0]   sp_req_line;
  logic [3:0]    sp_rd_valid;
  logic [3:0]    rx_valid;
  logic [8:0]    rx_line;
  logic [255:0]  rx_data;
  logic [3:0]    rx_done;
  logic [3:0]    slice_wclose_valid;
  logic [23:0]   slice_wclose_id;
  logic [15:0]   slice_wclose_lines;
  logic [3:0]    slice_wclose_end;
  logic [3:0]    slice_rfree_valid;
  logic [23:0]   slice_rfree_id;
  logic [3:0]    slice_sp_rd_valid;
  logic [1023:0] slice_sp_rd_data;
  logic [3:0]    slice_rx_done;

  // SLICES
  for (genvar k = 0; k < 4; k++) begin : g_slice
    skb_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_reset_n[k]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TOP_CHAINS + SLICE_CHAINS * k +: SLICE_CHAINS]),
      .scan_out       (scan_out[TOP_CHAINS + SLICE_CHAINS * k +: SLICE_CHAINS]),
      .enc_valid      (slice_enc_valid[k]),
      .enc_data       (slice_enc_data[128*k +: 128]),
      .enc_last       (slice_enc_last[k]),
      .enc_space      (slice_enc_space[k]),
      .dec_valid      (slice_dec_valid[k]),
      .dec_data       (slice_dec_data[128*k +: 128]),
      .dec_last       (slice_dec_last[k]),
      .dec_scale      (slice_dec_scale[8*k +: 8]),
      .dec_shift      (slice_dec_shift[4*k +: 4]),
      .dec_zero       (slice_dec_zero[k]),
      .dec_space      (slice_dec_space[k]),
      .sum_valid      (slice_sum_valid[k]),
      .sum_data       (slice_sum_data[128*k +: 128]),
      .sum_last       (slice_sum_last[k]),
      .sum_pop        (slice_sum_pop),
      .wseg_valid     (wseg_valid[k]),
      .wseg_id        (wseg_id[6*k +: 6]),
      .wclose_valid   (slice_wclose_valid[k]),
      .wclose_id      (slice_wclose_id[6*k +: 6]),
      .wclose_lines   (slice_wclose_lines[4*k +: 4]),
      .wclose_end     (slice_wclose_end[k]),
      .rseg_valid     (rseg_valid[k]),
      .rseg_id        (rseg_id[6*k +: 6]),
      .rseg_last_line (rseg_last_line[3*k +: 3]),
      .rseg_end       (rseg_end[k]),
      .rfree_valid    (slice_rfree_valid[k]),
      .rfree_id       (slice_rfree_id[6*k +: 6]),
      .sp_req_valid   (sp_req_valid[k]),
      .sp_req_line    (sp_req_line[9*k +: 9]),
      .sp_rd_valid    (slice_sp_rd_valid[k]),
      .sp_rd_data     (slice_sp_rd_data[256*k +: 256]),
      .rx_valid       (rx_valid[k]),
      .rx_line        (rx_line),
      .rx_data        (rx_data),
      .rx_done        (slice_rx_done[k])
    );
  end

  // SLICE OUTPUT REGISTERS
  // Every slice output but the sum group lands in a flop here with only
  // buffers before it, so these flops have no reset. A slice holds its
  // valids low from three cycles after the top's reset until three cycles
  // after its release, so they read low after any reset of four cycles.
  // The spill lines land in the DMA link, behind clock gates.
  always_ff @(posedge clk) begin
    wclose_valid <= slice_wclose_valid;
    wclose_id <= slice_wclose_id;
    wclose_lines <= slice_wclose_lines;
    wclose_end <= slice_wclose_end;
    rfree_valid <= slice_rfree_valid;
    rfree_id <= slice_rfree_id;
    sp_rd_valid <= slice_sp_rd_valid;
    rx_done <= slice_rx_done;
  end

  // The top's own chains are stitched after placement. Slice k's chain i
  // is at index TOP_CHAINS + SLICE_CHAINS * k + i.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // WEIGHT BROADCAST
  passthrough u_passthrough (
    .clk         (clk),
    .wb_in_data  (wb_in_data),
    .wb_in_side  (wb_in_side),
    .wb_out_data (wb_out_data),
    .wb_out_side (wb_out_side)
  );

  // STREAMS
  logic        enc_open_valid;
  logic [4:0]  enc_open_tag;
  logic        enc_open_ack;
  logic        enc_beat_valid;
  logic        enc_beat_last;
  logic        dec_open_valid;
  logic [4:0]  dec_open_tag;
  logic        dec_open_ack;
  logic        dec_open_zero;
  logic [7:0]  dec_open_scale;
  logic [3:0]  dec_open_shift;
  logic [13:0] dec_open_beats;
  logic        dec_fast_open;
  logic        dec_ahead_ready;
  logic [4:0]  dec_ahead_tag;
  logic [13:0] dec_ahead_beats;
  logic [7:0]  dec_ahead_scale;
  logic [3:0]  dec_ahead_shift;
  logic        dec_close_valid;
  logic        error_free_tag;
  logic        error_beats;

  stream_control u_stream_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_data        (enc_data),
    .enc_tag         (enc_tag),
    .enc_last        (enc_last),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_tag         (dec_tag),
    .dec_last        (dec_last),
    .sum_valid       (sum_valid),
    .sum_ready       (sum_ready),
    .sum_data        (sum_data),
    .sum_last        (sum_last),
    .slice_enc_valid (slice_enc_valid),
    .slice_enc_data  (slice_enc_data),
    .slice_enc_last  (slice_enc_last),
    .slice_enc_space (slice_enc_space),
    .slice_dec_valid (slice_dec_valid),
    .slice_dec_data  (slice_dec_data),
    .slice_dec_last  (slice_dec_last),
    .slice_dec_scale (slice_dec_scale),
    .slice_dec_shift (slice_dec_shift),
    .slice_dec_zero  (slice_dec_zero),
    .slice_dec_space (slice_dec_space),
    .slice_sum_valid (slice_sum_valid),
    .slice_sum_data  (slice_sum_data),
    .slice_sum_last  (slice_sum_last),
    .slice_sum_pop   (slice_sum_pop),
    .enc_open_valid  (enc_open_valid),
    .enc_open_tag    (enc_open_tag),
    .enc_open_ack    (enc_open_ack),
    .enc_beat_valid  (enc_beat_valid),
    .enc_beat_last   (enc_beat_last),
    .dec_open_valid  (dec_open_valid),
    .dec_open_tag    (dec_open_tag),
    .dec_open_ack    (dec_open_ack),
    .dec_open_zero   (dec_open_zero),
    .dec_open_scale  (dec_open_scale),
    .dec_open_shift  (dec_open_shift),
    .dec_open_beats  (dec_open_beats),
    .dec_fast_open   (dec_fast_open),
    .dec_ahead_ready (dec_ahead_ready),
    .dec_ahead_tag   (dec_ahead_tag),
    .dec_ahead_beats (dec_ahead_beats),
    .dec_ahead_scale (dec_ahead_scale),
    .dec_ahead_shift (dec_ahead_shift),
    .dec_close_valid (dec_close_valid),
    .error_free_tag  (error_free_tag),
    .error_beats     (error_beats)
  );

  // DMA LINK
  logic         tx_req_valid;
  logic [1:0]   tx_req_kind;
  logic [4:0]   tx_req_tag;
  logic [1:0]   tx_req_slice;
  logic [13:0]  tx_req_line;
  logic [55:0]  tx_req_header;
  logic         tx_req_ready;
  logic         rx_flit_valid;
  logic [1:0]   rx_flit_kind;
  logic [4:0]   rx_flit_tag;
  logic [1:0]   rx_flit_slice;
  logic [13:0]  rx_flit_line;
  logic [255:0] rx_flit_data;
  logic         rx_flit_pop;
  logic         link_error;

  dma_link u_dma_link (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .dma_link_up   (dma_link_up),
    .dma_tx_valid  (dma_tx_valid),
    .dma_tx_kind   (dma_tx_kind),
    .dma_tx_tag    (dma_tx_tag),
    .dma_tx_slice  (dma_tx_slice),
    .dma_tx_line   (dma_tx_line),
    .dma_tx_data   (dma_tx_data),
    .dma_tx_credit (dma_tx_credit),
    .dma_rx_valid  (dma_rx_valid),
    .dma_rx_kind   (dma_rx_kind),
    .dma_rx_tag    (dma_rx_tag),
    .dma_rx_slice  (dma_rx_slice),
    .dma_rx_line   (dma_rx_line),
    .dma_rx_data   (dma_rx_data),
    .dma_rx_credit (dma_rx_credit),
    .tx_req_valid  (tx_req_valid),
    .tx_req_kind   (tx_req_kind),
    .tx_req_tag    (tx_req_tag),
    .tx_req_slice  (tx_req_slice),
    .tx_req_line   (tx_req_line),
    .tx_req_header (tx_req_header),
    .tx_req_ready  (tx_req_ready),
    .sp_rd_valid   (sp_rd_valid),
    .sp_rd_data    (slice_sp_rd_data),
    .rx_flit_valid (rx_flit_valid),
    .rx_flit_kind  (rx_flit_kind),
    .rx_flit_tag   (rx_flit_tag),
    .rx_flit_slice (rx_flit_slice),
    .rx_flit_line  (rx_flit_line),
    .rx_flit_data  (rx_flit_data),
    .rx_flit_pop   (rx_flit_pop),
    .error_dma     (link_error)
  );

  // REGISTERS
  logic        table_req;
  logic        table_we;
  logic [9:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_ack;
  logic [31:0] table_rdata;
  logic [27:0] free_count;
  logic        spill_active;
  logic        refetch_active;
  logic        write_active;
  logic        read_active;
  logic        residency_error;
  logic [7:0]  layer_current;
  logic [7:0]  layer_distance;

  register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (reset_n),
    .table_req         (table_req),
    .table_we          (table_we),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_ack         (table_ack),
    .table_rdata       (table_rdata),
    .link_up           (dma_link_up),
    .spill_active      (spill_active),
    .refetch_active    (refetch_active),
    .writing           (write_active),
    .reading           (read_active),
    .free_segments     (free_count),
    .error_free_tag    (error_free_tag),
    .error_beats       (error_beats),
    .error_dma         (link_error | residency_error),
    .current_layer     (layer_current),
    .prefetch_distance (layer_distance)
  );

  // RESIDENCY
  residency_control u_residency_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enc_open_valid  (enc_open_valid),
    .enc_open_tag    (enc_open_tag),
    .enc_open_ack    (enc_open_ack),
    .enc_beat_valid  (enc_beat_valid),
    .enc_beat_last   (enc_beat_last),
    .dec_open_valid  (dec_open_valid),
    .dec_open_tag    (dec_open_tag),
    .dec_open_ack    (dec_open_ack),
    .dec_open_zero   (dec_open_zero),
    .dec_open_scale  (dec_open_scale),
    .dec_open_shift  (dec_open_shift),
    .dec_open_beats  (dec_open_beats),
    .dec_fast_open   (dec_fast_open),
    .dec_ahead_ready (dec_ahead_ready),
    .dec_ahead_tag   (dec_ahead_tag),
    .dec_ahead_beats (dec_ahead_beats),
    .dec_ahead_scale (dec_ahead_scale),
    .dec_ahead_shift (dec_ahead_shift),
    .dec_close_valid (dec_close_valid),
    .wseg_valid      (wseg_valid),
    .wseg_id         (wseg_id),
    .wclose_valid    (wclose_valid),
    .wclose_id       (wclose_id),
    .wclose_lines    (wclose_lines),
    .wclose_end      (wclose_end),
    .rseg_valid      (rseg_valid),
    .rseg_id         (rseg_id),
    .rseg_last_line  (rseg_last_line),
    .rseg_end        (rseg_end),
    .rfree_valid     (rfree_valid),
    .rfree_id        (rfree_id),
    .sp_req_valid    (sp_req_valid),
    .sp_req_line     (sp_req_line),
    .sp_rd_valid     (sp_rd_valid),
    .rx_valid        (rx_valid),
    .rx_line         (rx_line),
    .rx_data         (rx_data),
    .rx_done         (rx_done),
    .tx_req_valid    (tx_req_valid),
    .tx_req_kind     (tx_req_kind),
    .tx_req_tag      (tx_req_tag),
    .tx_req_slice    (tx_req_slice),
    .tx_req_line     (tx_req_line),
    .tx_req_header   (tx_req_header),
    .tx_req_ready    (tx_req_ready),
    .rx_flit_valid   (rx_flit_valid),
    .rx_flit_kind    (rx_flit_kind),
    .rx_flit_tag     (rx_flit_tag),
    .rx_flit_slice   (rx_flit_slice),
    .rx_flit_line    (rx_flit_line),
    .rx_flit_data    (rx_flit_data),
    .rx_flit_pop     (rx_flit_pop),
    .err_dma         (residency_error),
    .layer_current   (layer_current),
    .layer_distance  (layer_distance),
    .table_req       (table_req),
    .table_we        (table_we),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata),
    .free_count      (free_count),
    .spill_active    (spill_active),
    .refetch_active  (refetch_active),
    .write_active    (write_active),
    .read_active     (read_active)
  );

endmodule
