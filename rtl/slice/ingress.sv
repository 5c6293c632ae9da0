// South-edge registers and the encoder and decoder group FIFOs.
module ingress #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ENCODER PORT
  input  logic         enc_valid,
  input  logic [127:0] enc_data,
  input  logic         enc_last,
  output logic         enc_space,

  // DECODER PORT
  input  logic         dec_valid,
  input  logic [127:0] dec_data,
  input  logic         dec_last,
  input  logic [7:0]   dec_scale,
  input  logic [3:0]   dec_shift,
  input  logic         dec_zero,
  output logic         dec_space,

  // ENCODER GROUPS TO THE COMPRESSOR
  input  logic         enc_fifo_pop,
  output logic         enc_fifo_valid,
  output logic [127:0] enc_fifo_data,
  output logic         enc_fifo_last,

  // DECODER GROUPS TO THE UNPACKER
  input  logic         dec_fifo_pop,
  output logic         dec_fifo_valid,
  output logic [127:0] dec_fifo_data,
  output logic         dec_fifo_last,
  output logic [7:0]   dec_fifo_scale,
  output logic [3:0]   dec_fifo_shift,
  output logic         dec_fifo_zero
);

  localparam int ENC_WIDTH = 129;
  localparam int DEC_WIDTH = 142;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // The loop through the top holds seven registers, so six groups can be
  // on their way when a level is read.
  localparam int LOOP_GROUPS = 6;

  // PORT REGISTERS
  logic                 enc_valid_q;
  logic [ENC_WIDTH-1:0] enc_word_q;
  logic                 dec_valid_q;
  logic [DEC_WIDTH-1:0] dec_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
    end else begin
      enc_valid_q <= enc_valid;
      dec_valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    enc_word_q <= {enc_last, enc_data};
    dec_word_q <= {dec_zero, dec_shift, dec_scale, dec_last, dec_data};
  end

  // ENCODER FIFO
  logic [ENC_WIDTH-1:0]  enc_head;
  logic [COUNT_BITS-1:0] enc_level;

  data_queue #(
    .WIDTH (ENC_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_enc_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (enc_valid_q),
    .push_data  (enc_word_q),
    .pop        (enc_fifo_pop),
    .head_valid (enc_fifo_valid),
    .head_data  (enc_head),
    .count      (enc_level)
  );

  assign enc_fifo_data = enc_head[127:0];
  assign enc_fifo_last = enc_head[128];

  // DECODER FIFO
  logic [DEC_WIDTH-1:0]  dec_head;
  logic [COUNT_BITS-1:0] dec_level;

  data_queue #(
    .WIDTH (DEC_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_dec_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (dec_valid_q),
    .push_data  (dec_word_q),
    .pop        (dec_fifo_pop),
    .head_valid (dec_fifo_valid),
    .head_data  (dec_head),
    .count      (dec_level)
  );

  assign dec_fifo_data = dec_head[127:0];
  assign dec_fifo_last = dec_head[128];
  assign dec_fifo_scale = dec_head[136:129];
  assign dec_fifo_shift = dec_head[140:137];
  assign dec_fifo_zero = dec_head[141];

  // SPACE REGISTERS
  ingress_space #(
    .DEPTH       (FIFO_DEPTH),
    .LOOP_GROUPS (LOOP_GROUPS)
  ) u_enc_space (
    .clk   (clk),
    .rst_n (rst_n),
    .level (enc_level),
    .space (enc_space)
  );

  ingress_space #(
    .DEPTH       (FIFO_DEPTH),
    .LOOP_GROUPS (LOOP_GROUPS)
  ) u_dec_space (
    .clk   (clk),
    .rst_n (rst_n),
    .level (dec_level),
    .space (dec_space)
  );

endmodule
