`timescale 1ps/1ps

module xcheck_tb;

  // RUN LENGTH
  localparam int POWER_UP_CYCLES = 40;
  localparam int CORE_RESET_AT = 500;
  localparam int CORE_RESET_CYCLES = 30;
  localparam int REGISTER_RESET_AT = 1000;
  localparam int REGISTER_RESET_CYCLES = 8;   // reg_clk cycles
  localparam int LAST_CYCLE = 1500;

  // FLIT KINDS
  localparam logic [1:0] SPILL_LINE = 2'd0;
  localparam logic [1:0] SPILL_END = 2'd1;
  localparam logic [1:0] FETCH_HDR = 2'd2;
  localparam logic [1:0] FETCH_LINE = 2'd3;
  localparam logic [1:0] LINE_DATA = 2'd0;
  localparam logic [1:0] HDR_DATA = 2'd1;
  localparam logic [1:0] WRITE_DONE = 2'd2;
  localparam int DMA_DEPTH = 4;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         enc_valid = 1'b0;
  logic         enc_ready;
  logic [511:0] enc_data = '0;
  logic [4:0]   enc_tag = '0;
  logic         enc_last = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [511:0] dec_data = '0;
  logic [4:0]   dec_tag = '0;
  logic         dec_last = 1'b0;
  logic         sum_valid;
  logic         sum_ready = 1'b0;
  logic [511:0] sum_data;
  logic         sum_last;
  logic         dma_link_up;
  logic         dma_tx_valid;
  logic [1:0]   dma_tx_kind;
  logic [4:0]   dma_tx_tag;
  logic [1:0]   dma_tx_slice;
  logic [13:0]  dma_tx_line;
  logic [255:0] dma_tx_data;
  logic         dma_tx_credit = 1'b0;
  logic         dma_rx_valid = 1'b0;
  logic [1:0]   dma_rx_kind = '0;
  logic [4:0]   dma_rx_tag = '0;
  logic [1:0]   dma_rx_slice = '0;
  logic [13:0]  dma_rx_line = '0;
  logic [255:0] dma_rx_data = '0;
  logic         dma_rx_credit;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [511:0] wb_in_data = '0;
  logic [15:0]  wb_in_side = '0;

  // The scan ports are tied off by width-free literals, so that a netlist
  // stitched with another chain count still connects.
  skb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_tag       (enc_tag),
    .enc_last      (enc_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_tag       (dec_tag),
    .dec_last      (dec_last),
    .sum_valid     (sum_valid),
    .sum_ready     (sum_ready),
    .sum_data      (sum_data),
    .sum_last      (sum_last),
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
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .wb_in_data    (wb_in_data),
    .wb_in_side    (wb_in_side),
    .wb_out_data   (),
    .wb_out_side   ()
  );

  // CLOCKS
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // The register clock starts at an odd offset so that its edges drift
  // across the core clock.
  initial begin
    #1337;
    forever #2500 reg_clk = ~reg_clk;
  end

  // RESETS
  int cycle;
  bit skip_reset;
  bit checking;
  string phase = "power-up reset";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // With +skip_reset neither reset is ever asserted, so the design runs from
  // its unknown start and the check must fail.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    reg_rst_n = skip_reset;
    wait (cycle == POWER_UP_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    phase = "release";

    wait (cycle == CORE_RESET_AT);
    @(negedge clk);
    rst_n = skip_reset;
    phase = "rst_n alone";
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    phase = "after rst_n";

    wait (cycle == REGISTER_RESET_AT);
    @(negedge reg_clk);
    reg_rst_n = skip_reset;
    phase = "reg_rst_n alone";
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    phase = "after reg_rst_n";

    wait (cycle == LAST_CYCLE);
    @(negedge clk);
    finish_run();
  end

  // RANDOM DATA
  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 64; i++) begin
      beat[8*i +: 8] = ($urandom_range(0, 1) == 0) ? 8'd0 : 8'($urandom());
    end
    return beat;
  endfunction

  // ENCODER
  // Tensors of 4 to 40 beats go out on tags 0 to 7 in turn. A tensor that
  // is cut by rst_n is dropped, because every tag is free after it.
  logic [4:0] written_tag[$];
  int written_beats[$];
  int enc_next_tag;
  int enc_length;
  int enc_index;
  int enc_beats;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      enc_valid <= 1'b0;
      enc_index = 0;
      enc_length = 0;
      written_tag.delete();
      written_beats.delete();
    end else begin
      if (enc_valid && enc_ready === 1'b1) begin
        enc_beats++;
        enc_index++;
        if (enc_last) begin
          written_tag.push_back(enc_tag);
          written_beats.push_back(enc_length);
          enc_length = 0;
        end
      end
      if (!enc_valid || enc_ready === 1'b1) begin
        if (enc_length == 0 && $urandom_range(0, 3) != 0) begin
          enc_length = $urandom_range(4, 40);
          enc_index = 0;
          enc_tag <= 5'(enc_next_tag);
          enc_next_tag = (enc_next_tag + 1) % 8;
        end
        enc_valid <= enc_length != 0;
        enc_data <= random_beat();
        enc_last <= enc_length != 0 && enc_index == enc_length - 1;
      end
    end
  end

  // DECODER AND SUMS
  // Written tensors are read back in order. Between them the decoder reads
  // short runs of the free tags 16 to 31, which the block adds to zero.
  int dec_length;
  int dec_index;
  int dec_beats;
  int sums;

  always @(posedge clk) begin
    sum_ready <= $urandom_range(0, 3) != 0;
    if (sum_valid === 1'b1 && sum_ready) begin
      sums++;
    end
    if (rst_n !== 1'b1) begin
      dec_valid <= 1'b0;
      dec_index = 0;
      dec_length = 0;
    end else begin
      if (dec_valid && dec_ready === 1'b1) begin
        dec_beats++;
        dec_index++;
        if (dec_last) begin
          dec_length = 0;
        end
      end
      if (!dec_valid || dec_ready === 1'b1) begin
        if (dec_length == 0 && written_tag.size() > 0) begin
          dec_tag <= written_tag.pop_front();
          dec_length = written_beats.pop_front();
          dec_index = 0;
        end else if (dec_length == 0 && $urandom_range(0, 7) == 0) begin
          dec_tag <= 5'($urandom_range(16, 31));
          dec_length = $urandom_range(2, 8);
          dec_index = 0;
        end
        dec_valid <= dec_length != 0;
        dec_data <= random_beat();
        dec_last <= dec_length != 0 && dec_index == dec_length - 1;
      end
    end
  end

  // WEIGHT BROADCAST
  always @(posedge clk) begin
    wb_in_data <= random_beat();
    wb_in_side <= 16'($urandom());
  end

  // DMA MODEL
  // Every outbound flit is taken at once and its credit returned. Spills are
  // stored and answered with WRITE_DONE, and fetches are answered in order.
  typedef struct {
    logic [1:0]   kind;
    logic [4:0]   tag;
    logic [1:0]   slice;
    logic [13:0]  line;
    logic [255:0] data;
  } flit_t;

  flit_t inbound[$];
  logic [255:0] stored_lines[int];
  logic [255:0] stored_headers[int];
  int inbound_credits;
  int outbound_owed;
  bit link_seen;
  int flits_out;
  int flits_in;

  always @(posedge clk) begin
    flit_t answer;
    dma_tx_credit <= 1'b0;
    dma_rx_valid <= 1'b0;
    if (dma_link_up !== 1'b1) begin
      inbound.delete();
      inbound_credits = 0;
      outbound_owed = 0;
      link_seen = 1'b0;
    end else begin
      if (!link_seen) begin
        outbound_owed = DMA_DEPTH;
        link_seen = 1'b1;
      end
      if (dma_rx_credit === 1'b1) begin
        inbound_credits++;
      end
      if (dma_tx_valid === 1'b1) begin
        flits_out++;
        outbound_owed++;
        answer.tag = dma_tx_tag;
        answer.slice = dma_tx_slice;
        answer.line = dma_tx_line;
        case (dma_tx_kind)
          SPILL_LINE: begin
            stored_lines[{dma_tx_tag, dma_tx_slice, dma_tx_line}] = dma_tx_data;
          end
          SPILL_END: begin
            stored_headers[dma_tx_tag] = dma_tx_data;
            answer.kind = WRITE_DONE;
            answer.data = '0;
            inbound.push_back(answer);
          end
          FETCH_HDR: begin
            answer.kind = HDR_DATA;
            answer.data = stored_headers.exists(dma_tx_tag) ? stored_headers[dma_tx_tag] : '0;
            inbound.push_back(answer);
          end
          FETCH_LINE: begin
            answer.kind = LINE_DATA;
            answer.data = stored_lines.exists({dma_tx_tag, dma_tx_slice, dma_tx_line})
                        ? stored_lines[{dma_tx_tag, dma_tx_slice, dma_tx_line}] : '0;
            inbound.push_back(answer);
          end
          default: begin
          end
        endcase
      end
      if (outbound_owed > 0) begin
        dma_tx_credit <= 1'b1;
        outbound_owed--;
      end
      if (inbound_credits > 0 && inbound.size() > 0) begin
        answer = inbound.pop_front();
        dma_rx_valid <= 1'b1;
        dma_rx_kind <= answer.kind;
        dma_rx_tag <= answer.tag;
        dma_rx_slice <= answer.slice;
        dma_rx_line <= answer.line;
        dma_rx_data <= answer.data;
        inbound_credits--;
        flits_in++;
      end
    end
  end

  // REGISTER HOST
  // A request is given up after a timeout or when reg_rst_n is asserted.
  localparam int ACK_TIMEOUT = 24;
  int accesses;
  int timeouts;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1 || reg_ack === 1'b1) begin
      return;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      if (reg_rst_n === 1'b1) begin
        timeouts++;
      end
      return;
    end
    waited = 0;
    while (reg_ack === 1'b1 && reg_rst_n === 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    accesses++;
  endtask

  initial begin
    int tag;
    wait (reg_rst_n === 1'b1 && checking);
    access(1'b1, 12'h004, 32'h0000_0400);
    forever begin
      tag = $urandom_range(0, 7);
      case ($urandom_range(0, 6))
        0: access(1'b0, 12'h000, '0);
        1: access(1'b0, 12'h008, '0);
        2: access(1'b0, 12'h010, '0);
        3: access(1'b1, 12'h00C, 32'h7);
        4: access(1'b0, 12'h200 + 12'(4 * tag), '0);
        5: access(1'b1, 12'h100 + 12'(4 * tag), {4'd0, 4'($urandom_range(0, 15)), 8'($urandom()), 8'(20 - tag), 8'(tag)});
        default: access(1'b1, 12'h004, {16'd0, 8'd4, 8'($urandom_range(0, 20))});
      endcase
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  int core_samples;
  int register_samples;
  int unknowns;
  int unknown_cycles[string];
  int first_unknown[string];
  string first_phase[string];

  function automatic void check_known(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
        first_phase[name] = phase;
        $display("xcheck: %s is unknown (%b) at clk cycle %0d, %s", name, value, cycle, phase);
      end
      unknown_cycles[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      check_known("enc_ready", enc_ready);
      check_known("dec_ready", dec_ready);
      check_known("sum_valid", sum_valid);
      check_known("sum_last", sum_last);
      check_known("dma_link_up", dma_link_up);
      check_known("dma_tx_valid", dma_tx_valid);
      check_known("dma_tx_kind", dma_tx_kind);
      check_known("dma_rx_credit", dma_rx_credit);
      if (phase == "release") begin
        phase = "traffic";
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      register_samples++;
      check_known("reg_ack", reg_ack);
    end
  end

  // RESULT
  task automatic finish_run();
    $display("xcheck: %0d clk and %0d reg_clk cycles checked%s", core_samples, register_samples,
             skip_reset ? " without reset" : "");
    $display("xcheck: traffic of %0d encoder beats, %0d decoder beats, %0d sums, %0d flits out, %0d flits in",
             enc_beats, dec_beats, sums, flits_out, flits_in);
    $display("xcheck: %0d register accesses, %0d timed out", accesses, timeouts);
    foreach (unknown_cycles[name]) begin
      $display("xcheck: %s unknown in %0d samples, first at clk cycle %0d (%s)", name, unknown_cycles[name],
               first_unknown[name], first_phase[name]);
    end
    if (unknowns > 0) begin
      $display("xcheck FAILED: %0d unknown control output samples", unknowns);
      $error("unknown control outputs");
    end else begin
      $display("xcheck PASSED: no unknown control output");
    end
    $finish;
  endtask

endmodule
