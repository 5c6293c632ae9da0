`timescale 1ns/1ps

module skb_top_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int RESET_LATENCY = 3;       // cycles from rst_n falling to the outputs held low
  localparam int STALL_LIMIT = 20000;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  real period_ns = 0.943;
  real reg_period_ns = 5.0;
  int clk_high_ps = 0;
  int clk_low_ps = 0;
  int reg_high_ps = 0;
  int reg_low_ps = 0;

  // DUT PORTS
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic enc_valid = 0;
  logic enc_ready;
  logic [511:0] enc_data = '0;
  logic [4:0] enc_tag = '0;
  logic enc_last = 0;
  logic dec_valid = 0;
  logic dec_ready;
  logic [511:0] dec_data = '0;
  logic [4:0] dec_tag = '0;
  logic dec_last = 0;
  logic sum_valid;
  logic sum_ready = 0;
  logic [511:0] sum_data;
  logic sum_last;
  logic dma_link_up;
  logic dma_tx_valid;
  logic [1:0] dma_tx_kind;
  logic [4:0] dma_tx_tag;
  logic [1:0] dma_tx_slice;
  logic [13:0] dma_tx_line;
  logic [255:0] dma_tx_data;
  logic dma_tx_credit;
  logic dma_rx_valid;
  logic [1:0] dma_rx_kind;
  logic [4:0] dma_rx_tag;
  logic [1:0] dma_rx_slice;
  logic [13:0] dma_rx_line;
  logic [255:0] dma_rx_data;
  logic dma_rx_credit;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [511:0] wb_in_data = '0;
  logic [15:0] wb_in_side = '0;
  logic [511:0] wb_out_data;
  logic [15:0] wb_out_side;
  logic core_reset_recent;
  bit core_reset_done = 0;                      // rst_n has held the outputs low once

  skb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
    .wb_out_data   (wb_out_data),
    .wb_out_side   (wb_out_side)
  );

  dma_model dma (
    .clk       (clk),
    .link_up   (dma_link_up),
    .tx_valid  (dma_tx_valid),
    .tx_kind   (dma_tx_kind),
    .tx_tag    (dma_tx_tag),
    .tx_slice  (dma_tx_slice),
    .tx_line   (dma_tx_line),
    .tx_data   (dma_tx_data),
    .tx_credit (dma_tx_credit),
    .rx_valid  (dma_rx_valid),
    .rx_kind   (dma_rx_kind),
    .rx_tag    (dma_rx_tag),
    .rx_slice  (dma_rx_slice),
    .rx_line   (dma_rx_line),
    .rx_data   (dma_rx_data),
    .rx_credit (dma_rx_credit),
    .reset_done (core_reset_done)
  );

  register_host host (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .core_reset_recent (core_reset_recent),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    reg_high_ps = $rtoi(reg_period_ns * 1000.0 + 0.5) / 2;
    reg_low_ps = $rtoi(reg_period_ns * 1000.0 + 0.5) - reg_high_ps;
    forever begin
      #(clk_low_ps * 0.001) clk = 1;
      #(clk_high_ps * 0.001) clk = 0;
    end
  end

  // The register clock starts at an odd offset so that its edges drift across the core clock.
  initial begin
    #1.337;
    forever begin
      #(reg_low_ps * 0.001) reg_clk = 1;
      #(reg_high_ps * 0.001) reg_clk = 0;
    end
  end

  // BENCH STATE
  int cycle = 0;
  int serial = 0;
  bit started = 0;                              // first reset done, outputs are judged
  int core_reset_age = 0;
  int core_release_age = 0;
  bit freeze = 0;                               // offer nothing while a reset takes effect
  logic [31:0] tcfg[32] = '{default: '0};
  logic [31:0] err_expected = '0;
  int bad_flits_counted = 0;
  int last_progress = 0;
  int lanes = 0;

  // encoder
  Tensor enc_queue[$];
  Tensor enc_current;
  int enc_index = 0;
  bit enc_offering = 0;
  int enc_gap_percent = 0;
  bit enc_pause = 0;
  int enc_beats_taken = 0;

  // decoder
  ReadJob dec_queue[$];
  ReadJob dec_current;
  int dec_index = 0;
  bit dec_offering = 0;
  int dec_gap_percent = 0;
  bit dec_pause = 0;
  int dec_beats_taken = 0;

  // sums
  beat_t expected_data[$];
  bit expected_last[$];
  ReadJob expected_job[$];
  int expected_index[$];
  int sum_ready_percent = 100;
  int sum_stall_percent = 0;
  int sum_stall_max = 30;
  int sum_stall_left = 0;
  bit sum_pause = 0;
  bit sum_waiting = 0;
  logic [511:0] sum_held_data;
  logic sum_held_last;
  int sums_taken = 0;
  bit junk_when_idle = 0;

  // pass-through
  logic [527:0] wb_history[2];
  int wb_cycles = 0;
  int wb_change_percent = 50;

  int register_cycles_in_reset = 0;
  logic register_ack_before;

  assign core_reset_recent = (rst_n !== 1'b1) || core_release_age < 40;

  // OUTPUT CHECKS
  function automatic void check_outputs();
    if (rst_n !== 1'b1) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      core_reset_age = 0;
      core_release_age++;
    end

    if (rst_n !== 1'b1 && core_reset_age > RESET_LATENCY) begin
      core_reset_done = 1;
      if (enc_ready !== 1'b0)
        bench_error("enc_ready not low during rst_n");
      if (dec_ready !== 1'b0)
        bench_error("dec_ready not low during rst_n");
      if (sum_valid !== 1'b0)
        bench_error("sum_valid not low during rst_n");
      if (dma_tx_valid !== 1'b0)
        bench_error("dma_tx_valid not low during rst_n");
      if (dma_link_up !== 1'b0)
        bench_error("dma_link_up not low during rst_n");
      if (dma_rx_credit !== 1'b0)
        bench_error("dma_rx_credit not low during rst_n");
    end

    if (rst_n === 1'b1 && cycle > 1) begin
      if (core_release_age <= 3 && dma_link_up !== 1'b0)
        bench_error($sformatf("dma_link_up high %0d cycles after rst_n rose", core_release_age));
      if (core_release_age == 40 && dma_link_up !== 1'b1)
        bench_error("dma_link_up still low 40 cycles after rst_n rose");
      if (core_release_age > RESET_LATENCY
          && $isunknown({enc_ready, dec_ready, sum_valid, dma_tx_valid, dma_link_up, dma_rx_credit}))
        bench_error("a control output is unknown after reset");
      if (sum_valid === 1'b1 && $isunknown(sum_last))
        bench_error("sum_last is unknown with sum_valid high");
      if (dma_tx_valid === 1'b1 && $isunknown({dma_tx_kind, dma_tx_tag, dma_tx_slice, dma_tx_line}))
        bench_error("an outbound flit field is unknown with dma_tx_valid high");
    end
  endfunction

  // A request must stay unacknowledged while the core is held in reset. The acknowledge takes
  // up to three register cycles to fall after the core reset takes effect.
  always @(negedge reg_clk) begin
    if (rst_n !== 1'b1 && core_reset_age > RESET_LATENCY)
      register_cycles_in_reset++;
    else
      register_cycles_in_reset = 0;
    if (register_cycles_in_reset > 3 && reg_ack === 1'b1 && register_ack_before !== 1'b1)
      bench_error("reg_ack rose while rst_n was asserted");
    register_ack_before = reg_ack;
  end

  // PASS-THROUGH
  function automatic void step_passthrough();
    logic [527:0] next;
    if (wb_cycles >= 2 && {wb_out_side, wb_out_data} !== wb_history[1])
      bench_error($sformatf("wb_out is %h, wb_in two cycles earlier was %h", {wb_out_side, wb_out_data},
                            wb_history[1]));
    next = {wb_in_side, wb_in_data};
    if (chance(wb_change_percent))
      for (int i = 0; i < 17; i++)
        next[32*i +: 32] = random_word();
    {wb_in_side, wb_in_data} = next;
    wb_history[1] = wb_history[0];
    wb_history[0] = next;
    wb_cycles++;
  endfunction

  // ENCODER
  function automatic void step_encoder();
    if (!enc_offering && !freeze && !enc_pause) begin
      if (enc_current == null && enc_queue.size() > 0 && cycle >= enc_queue[0].start_cycle
          && !(enc_queue[0].wait_free && live[enc_queue[0].tag] != null)) begin
        enc_current = enc_queue.pop_front();
        enc_index = 0;
      end
      if (enc_current != null && !(enc_index > 0 && chance(enc_gap_percent)))
        enc_offering = 1;
    end

    enc_valid = enc_offering;
    if (enc_offering) begin
      enc_data = enc_current.beats[enc_index];
      enc_tag = enc_current.tag;
      enc_last = enc_index == enc_current.beat_count() - 1;
    end else if (junk_when_idle) begin
      enc_data = random_beat(50);
      enc_tag = 5'(random_word());
      enc_last = chance(50);
    end

    if (enc_offering && enc_ready === 1'b1) begin
      if (enc_index == 0) begin
        if (live[enc_current.tag] != null && !live[enc_current.tag].read_ended)
          bench_error($sformatf("first beat of tag %0d taken while its previous tensor was in use",
                                enc_current.tag));
        live[enc_current.tag] = enc_current;
        enc_current.first_cycle = cycle;
        dma.forget(enc_current.tag);
      end
      enc_current.accepted++;
      enc_beats_taken++;
      last_progress = cycle;
      enc_index++;
      enc_offering = 0;
      if (enc_index == enc_current.beat_count()) begin
        enc_current.last_cycle = cycle;
        enc_current = null;
      end
    end
  endfunction

  // DECODER
  function automatic bit may_start(ReadJob job);
    if (cycle < job.start_cycle)
      return 0;
    if (job.wait_for != null && job.wait_for.accepted < job.wait_for.beat_count())
      return 0;
    if (job.source == null)
      return 1;
    if (job.after_write)
      return job.source.accepted == job.source.beat_count();
    return job.source.accepted > 0;
  endfunction

  function automatic void step_decoder();
    beat_t skip;
    if (!dec_offering && !freeze && !dec_pause) begin
      if (dec_current == null && dec_queue.size() > 0 && may_start(dec_queue[0])) begin
        dec_current = dec_queue.pop_front();
        dec_index = 0;
      end
      if (dec_current != null && !(dec_index > 0 && chance(dec_gap_percent)))
        dec_offering = 1;
    end

    dec_valid = dec_offering;
    if (dec_offering) begin
      dec_data = dec_current.dec_beats[dec_index];
      dec_tag = dec_current.tag;
      dec_last = dec_index == dec_current.beat_count() - 1;
      if (dec_current.first_offer_cycle < 0) begin
        dec_current.first_offer_cycle = cycle;
        if (dec_current.source != null && dma.unacknowledged(dec_current.tag))
          dma.reads_before_done++;
      end
      if (dec_current.source != null)
        dec_current.source.read_offered = 1;
    end else if (junk_when_idle) begin
      dec_data = random_beat(50);
      dec_tag = 5'(random_word());
      dec_last = chance(50);
    end

    if (dec_offering && dec_ready === 1'b1) begin
      if (dec_index == 0) begin
        dec_current.scale = tcfg[dec_current.tag][23:16];
        dec_current.shift = tcfg[dec_current.tag][27:24];
        if (dec_current.source == null)
          err_expected |= ERR_FREE_TAG;
        else begin
          dec_current.source.read_started = 1;
          if (dec_current.beat_count() != dec_current.source.beat_count())
            err_expected |= ERR_BEATS;
        end
      end
      skip = dec_current.skip_of(dec_index);
      expected_data.push_back(sum_beat(skip, dec_current.dec_beats[dec_index], dec_current.scale,
                                       dec_current.shift));
      expected_last.push_back(dec_index == dec_current.beat_count() - 1);
      expected_job.push_back(dec_current);
      expected_index.push_back(dec_index);
      if (dec_index == dec_current.beat_count() - 1 && dec_current.source != null)
        dec_current.source.read_ended = 1;
      dec_beats_taken++;
      last_progress = cycle;
      dec_index++;
      dec_offering = 0;
      if (dec_index == dec_current.beat_count())
        dec_current = null;
    end
  endfunction

  // SUMS
  function automatic string first_difference(beat_t actual, beat_t expected);
    for (int c = 0; c < 64; c++)
      if (actual[8*c +: 8] !== expected[8*c +: 8])
        return $sformatf("channel %0d is %h, expected %h", c, actual[8*c +: 8], expected[8*c +: 8]);
    return "no byte differs";
  endfunction

  function automatic void step_sums();
    ReadJob job;
    int index;
    bit ready;

    if (sum_pause)
      ready = 0;
    else if (sum_stall_left > 0) begin
      sum_stall_left--;
      ready = 0;
    end else if (chance(sum_stall_percent)) begin
      sum_stall_left = random_range(1, sum_stall_max);
      ready = 0;
    end else
      ready = chance(sum_ready_percent);
    sum_ready = ready;

    if (sum_waiting && rst_n === 1'b1 && core_release_age > 1) begin
      if (sum_valid !== 1'b1)
        bench_error("sum_valid fell before the sum was taken");
      else if (sum_data !== sum_held_data || sum_last !== sum_held_last)
        bench_error("sum_data changed before the sum was taken");
    end

    if (sum_valid === 1'b1 && ready && core_reset_done) begin
      last_progress = cycle;
      if (expected_data.size() == 0) begin
        bench_error("sum offered with no decoder beat to match it");
      end else begin
        job = expected_job.pop_front();
        index = expected_index.pop_front();
        if (sum_data !== expected_data[0])
          bench_error($sformatf("sum %0d of decoder read %0d (tag %0d): %s", index, job.serial, job.tag,
                                first_difference(sum_data, expected_data[0])));
        if (sum_last !== expected_last[0])
          bench_error($sformatf("sum %0d of decoder read %0d (tag %0d): sum_last is %b, expected %b", index,
                                job.serial, job.tag, sum_last, expected_last[0]));
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        if (job.first_sum_cycle < 0)
          job.first_sum_cycle = cycle;
        job.last_sum_cycle = cycle;
        job.sums_taken++;
        if (job.source != null)
          job.source.sums_started = 1;
        if (index == job.beat_count() - 1 && job.source != null && live[job.tag] == job.source)
          live[job.tag] = null;
        sums_taken++;
      end
    end
    sum_waiting = sum_valid === 1'b1 && !ready;
    sum_held_data = sum_data;
    sum_held_last = sum_last;
  endfunction

  // ONE CYCLE
  always @(negedge clk) begin
    cycle++;
    bench_cycle = cycle;
    check_outputs();
    step_passthrough();
    step_encoder();
    step_decoder();
    step_sums();
    if (dma.bad_flits_sent != bad_flits_counted) begin
      bad_flits_counted = dma.bad_flits_sent;
      err_expected |= ERR_DMA;
    end
    if (dma.last_activity_cycle > last_progress)
      last_progress = dma.last_activity_cycle;
    if (started && !busy())
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT)
      bench_error($sformatf("no transfer for %0d cycles with work pending", STALL_LIMIT));
  end

  // SCENARIO HELPERS
  function automatic bit busy();
    return enc_current != null || enc_queue.size() > 0 || dec_current != null || dec_queue.size() > 0
           || expected_data.size() > 0 || !dma.idle();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (busy() || dma_tx_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s not finished after %0d cycles (encoder %0d queued, decoder %0d queued, %0d sums due)",
                              what, limit, enc_queue.size() + (enc_current != null),
                              dec_queue.size() + (dec_current != null), expected_data.size()));
        return;
      end
    end
  endtask

  task automatic wait_idle_dma(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      @(posedge clk);
      quiet = dma.idle() && dma_tx_valid !== 1'b1 ? quiet + 1 : 0;
      waited++;
    end
    if (quiet < 40)
      bench_error($sformatf("the DMA link still busy after %0d cycles", limit));
  endtask

  task automatic wait_written(Tensor tensor, int limit);
    int waited;
    waited = 0;
    while (tensor.accepted < tensor.beat_count()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("tensor %0d (tag %0d) has %0d of %0d beats taken after %0d cycles", tensor.serial,
                              tensor.tag, tensor.accepted, tensor.beat_count(), limit));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit done;
    host.access(1, address, value, ignored, done);
    if (!done)
      bench_error($sformatf("register write to 0x%03h was not completed", address));
    if (done && address >= REG_TCFG && address < REG_TCFG + 128)
      tcfg[address[6:2]] = value & 32'h0FFF_FFFF;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit done;
    host.access(0, address, 'x, value, done);
    if (!done)
      bench_error($sformatf("register read of 0x%03h was not completed", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_error($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, address, value,
                            expected, mask));
  endtask

  task automatic configure(int tag, int producer, int consumer, int scale, int shift);
    reg_write(REG_TCFG + 12'(4 * tag), {4'h0, 4'(shift), 8'(scale), 8'(consumer), 8'(producer)});
  endtask

  function automatic Tensor make_tensor(int tag, int beats, int zero_percent);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(mixed_beat(zero_percent));
    tensor.compress();
    return tensor;
  endfunction

  function automatic Tensor make_plain_tensor(int tag, int beats, int zero_percent);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(random_beat(zero_percent));
    tensor.compress();
    return tensor;
  endfunction

  function automatic Tensor make_sliced_tensor(int tag, int beats, int zero_percent[4]);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(sliced_beat(zero_percent));
    tensor.compress();
    return tensor;
  endfunction

  function automatic void write_tensor(Tensor tensor, int start_cycle = 0);
    tensor.start_cycle = start_cycle;
    enc_queue.push_back(tensor);
  endfunction

  function automatic ReadJob read_tensor(Tensor tensor, int beats = -1, bit after_write = 1, int start_cycle = 0);
    ReadJob job;
    job = new(tensor.tag, tensor, beats < 0 ? tensor.beat_count() : beats, serial++);
    job.after_write = after_write;
    job.start_cycle = start_cycle;
    dec_queue.push_back(job);
    return job;
  endfunction

  function automatic ReadJob read_free_tag(int tag, int beats);
    ReadJob job;
    job = new(5'(tag), null, beats, serial++);
    dec_queue.push_back(job);
    return job;
  endfunction

  task automatic read_lanes();
    logic [31:0] value;
    reg_read(REG_PARAM, value);
    lanes = int'(value[4:0]);
    if (lanes != 8 && lanes != 16)
      bench_error($sformatf("PARAM gives %0d lanes, expected 8 or 16", lanes));
    if (value[31:5] != 0)
      bench_error($sformatf("PARAM reads %h, bits 31:5 should be zero", value));
  endtask

  // Every tag free again: all segments back, only the link up in STATUS, errors as expected, credits home.
  task automatic check_quiet(string what);
    reg_expect(REG_FREE, 32'h4040_4040, 32'h7F7F_7F7F, {what, ", free segments"});
    reg_expect(REG_STATUS, 32'h1, 32'h1F, {what, ", status"});
    reg_expect(REG_ERR, err_expected, 32'h7, {what, ", errors"});
    if (err_expected != 0) begin
      reg_write(REG_ERR, err_expected);
      err_expected = 0;
      reg_expect(REG_ERR, 0, 32'h7, {what, ", errors after clearing"});
    end
    if (!dma.credits_home())
      bench_error($sformatf("%s: the DMA holds %0d of %0d receive credits and the block %0d of %0d", what,
                            dma.dma_credits, RECEIVE_DEPTH, dma.block_credits, dma.granted_depth));
  endtask

  function automatic void clear_streams();
    enc_queue.delete();
    enc_current = null;
    enc_offering = 0;
    dec_queue.delete();
    dec_current = null;
    dec_offering = 0;
    expected_data.delete();
    expected_last.delete();
    expected_job.delete();
    expected_index.delete();
    sum_waiting = 0;
    foreach (live[t])
      live[t] = null;
    foreach (tcfg[t])
      tcfg[t] = 0;
    err_expected = 0;
  endfunction

  // The reset is asserted mid-cycle, as an asynchronous source would be, and the bench offers
  // nothing until the outputs must be low, so that no beat is lost to the reset.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    freeze = 1;
    wait_cycles(RESET_LATENCY + 1);
    clear_streams();
    freeze = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1;
  endtask

  function automatic void print_rate(string what, int beats, int first, int last);
    int window;
    window = last - first + 1;
    $display("rate %s: %0d beats in %0d cycles, %0.3f of the goal", what, beats, window,
             real'(beats) * 16.0 / (real'(window) * real'(lanes)));
  endfunction

  function automatic void check_rate(string what, ReadJob job);
    int window;
    real rate;
    window = job.last_sum_cycle - job.first_sum_cycle + 1;
    rate = real'(job.sums_taken) * 16.0 / (real'(window) * real'(lanes));
    print_rate(what, job.sums_taken, job.first_sum_cycle, job.last_sum_cycle);
    if (job.sums_taken != job.beat_count() || rate < 0.99)
      bench_error($sformatf("%s: %0d sums in %0d cycles with %0d lanes, below 0.99 of the goal", what,
                            job.sums_taken, window, lanes));
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    Tensor tensors[4];
    ReadJob jobs[4];
    int zero_percent[4] = '{30, 40, 45, 50};
    int beats;
    int first;
    int last;
    int sums_before;
    int zero_bytes;
    int all_bytes;

    read_lanes();
    for (int t = 0; t < 4; t++)
      configure(t, t + 1, 20 - t, random_range(1, 255), random_range(0, 9));

    all_bytes = 0;
    zero_bytes = 0;
    for (int t = 0; t < 4; t++) begin
      tensors[t] = make_tensor(t, 256, zero_percent[t]);
      foreach (tensors[t].beats[i])
        for (int c = 0; c < 64; c++) begin
          all_bytes++;
          zero_bytes += tensors[t].beats[i][8*c +: 8] == 0;
        end
      write_tensor(tensors[t]);
    end
    $display("workload: %0d%% zero bytes", zero_bytes * 100 / all_bytes);
    wait_written(tensors[3], 20000);

    // read back, last written first
    sums_before = sums_taken;
    for (int t = 3; t >= 0; t--)
      jobs[t] = read_tensor(tensors[t]);
    wait_idle(20000, "workload read");

    for (int t = 3; t >= 0; t--)
      $display("workload: tag %0d offered from cycle %0d, sums from %0d to %0d", t, jobs[t].first_offer_cycle,
               jobs[t].first_sum_cycle, jobs[t].last_sum_cycle);
    first = jobs[3].first_sum_cycle;
    last = jobs[0].last_sum_cycle;
    beats = sums_taken - sums_before;
    print_rate("workload", beats, first, last);
    $display("FIGURE sum_beats %0d", beats);
    $display("FIGURE window_cycles %0d", last - first + 1);
    $display("FIGURE lanes %0d", lanes);
    check_quiet("workload");
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure(bit with_spills);
    logic [31:0] value;
    Tensor tensors[$];
    Tensor tensor;
    ReadJob job;
    int tag;
    int beats;
    int pattern;
    int count;

    read_lanes();
    sum_ready_percent = 50;
    sum_stall_percent = 2;
    junk_when_idle = 1;
    if (with_spills) begin
      dma.split_channels = 1;
      dma.take_stall_percent = 30;
      dma.send_gap_percent = 30;
      dma.write_delay_max = 40;
      dma.read_delay_max = 20;
    end

    count = with_spills ? 20 : 28;
    for (int i = 0; i < count; i++) begin
      tag = (7 * i + 3) % 32;
      configure(tag, i, i + 1, random_range(0, 255), random_range(0, 15));
    end
    for (int i = 0; i < count; i++) begin
      tag = (7 * i + 3) % 32;
      beats = with_spills ? random_range(200, 400) : random_range(1, 160);
      if (i % 9 == 0)
        beats = 1;
      pattern = random_range(0, 3);
      if (with_spills)
        tensor = make_tensor(tag, beats, random_range(0, 30));
      else if (pattern == 0)
        tensor = make_plain_tensor(tag, beats, 0);
      else if (pattern == 1)
        tensor = make_plain_tensor(tag, beats, 100);
      else
        tensor = make_tensor(tag, beats, random_range(10, 90));
      tensors.push_back(tensor);
    end

    for (int i = 0; i < count; i++) begin
      // the first half runs both streams at full rate against random sum_ready alone
      if (i == count / 2) begin
        wait_idle(100000, "back-pressure at full rate");
        sum_ready_percent = 65;
        sum_stall_percent = 3;
        enc_gap_percent = 25;
        dec_gap_percent = 25;
      end
      write_tensor(tensors[i]);
      // some reads begin while the tensor is still being written
      job = read_tensor(tensors[i], -1, chance(60));
      // with spills, each read waits until two more tensors are written, which overfills the store
      if (with_spills && i + 2 < count && (i + 2 < count / 2 || i >= count / 2))
        job.wait_for = tensors[i+2];
    end
    if (with_spills) begin
      while (dma.line_answers < 200 && busy())
        @(posedge clk);
      dma.send_unsolicited();

      // a WRITE_DONE ahead of the spill's own SPILL_END is dropped, and the tag waits for the real one
      dma.send_early_done();
      while (!dma.early_done_sent && busy())
        @(posedge clk);
      if (dma.early_done_sent) begin
        reg_read(REG_TSTAT + 12'(4 * dma.early_done_tag), value);
        if (value[2:0] == 3'(STATE_SPILLED)
            && dma.write_done_count[dma.early_done_tag] == dma.early_done_before)
          bench_error($sformatf("tag %0d became SPILLED on a WRITE_DONE sent before its SPILL_END",
                                dma.early_done_tag));
      end
    end
    wait_idle(200000, "back-pressure traffic");
    sum_ready_percent = 100;
    sum_stall_percent = 0;
    enc_gap_percent = 0;
    dec_gap_percent = 0;
    check_quiet("back-pressure");
    $display("back-pressure: %0d sums, %0d spill lines, %0d fetched lines", sums_taken, dma.spill_lines,
             dma.fetch_lines);
    if (with_spills && (dma.spill_lines == 0 || dma.fetch_lines == 0))
      bench_error("back-pressure with spills moved no line through the DMA");
    if (with_spills) begin
      $display("back-pressure: %0d reads began before their tag's WRITE_DONE", dma.reads_before_done);
      if (dma.reads_before_done == 0)
        bench_error("no decoder read began while its tag waited for WRITE_DONE");
      if (dma.early_done_armed)
        bench_error("no spill started after the early WRITE_DONE was armed");
    end
  endtask

  // TEST: GROUP RATES
  task automatic test_rates();
    Tensor tensors[3];
    ReadJob jobs[3];
    string names[3] = '{"dense", "all-zero", "mixed"};
    int window;

    read_lanes();
    for (int t = 0; t < 3; t++)
      configure(t, 1, 10 + t, random_range(1, 255), random_range(1, 8));
    tensors[0] = make_plain_tensor(0, 192, 0);
    tensors[1] = make_plain_tensor(1, 192, 100);
    tensors[2] = make_tensor(2, 192, 50);
    for (int t = 0; t < 3; t++)
      write_tensor(tensors[t]);
    wait_written(tensors[2], 20000);
    // the encoder side runs at one group a cycle whatever the lane count
    for (int t = 0; t < 3; t++) begin
      window = tensors[t].last_cycle - tensors[t].first_cycle + 1;
      $display("rate write %s: %0d beats in %0d cycles", names[t], tensors[t].beat_count(), window);
      if (real'(tensors[t].beat_count()) < 0.99 * real'(window))
        bench_error($sformatf("write %s: %0d beats taken in %0d cycles, below one group a cycle", names[t],
                              tensors[t].beat_count(), window));
    end

    for (int t = 0; t < 3; t++)
      jobs[t] = read_tensor(tensors[t]);
    wait_idle(20000, "group rate reads");
    for (int t = 0; t < 3; t++)
      check_rate({"read ", names[t]}, jobs[t]);
    check_quiet("group rates");
  endtask

  // The store is held by a read of a tensor dense in one slice, so that the writer of a second such
  // tensor runs out of segments there and spills its own head. Gives enc_ready from the writer's first
  // beat to its last.
  task automatic write_beside_held_read(int slice, int held_beats, int writer_beats, output string trace);
    Tensor held;
    Tensor tensor;
    ReadJob job;
    int zero_percent[4] = '{100, 100, 100, 100};
    int spills_before;

    zero_percent[slice] = 0;
    held = make_sliced_tensor(7, held_beats, zero_percent);
    tensor = make_sliced_tensor(8, writer_beats, zero_percent);
    write_tensor(held);
    job = read_tensor(held);
    while (job.sums_taken < 10)
      @(posedge clk);
    sum_pause = 1;
    wait_cycles(40);

    spills_before = dma.spills_started[8];
    write_tensor(tensor);
    while (tensor.accepted == 0)
      @(posedge clk);
    trace = "";
    while (tensor.accepted < tensor.beat_count()) begin
      @(negedge clk);
      #(period_ns * 0.1);
      trace = {trace, enc_ready === 1'b1 ? "1" : "0"};
    end
    wait_idle_dma(20000);
    if (dma.spills_started[8] == spills_before)
      bench_error($sformatf("the writer short of segments in slice %0d did not spill its own head", slice));

    sum_pause = 0;
    void'(read_tensor(tensor));
    wait_idle(60000, $sformatf("read after head spills in slice %0d", slice));
    check_quiet($sformatf("head spills in slice %0d", slice));
  endtask

  // TEST: TENSORS LARGER THAN THE STORE
  task automatic test_oversize();
    Tensor tensor;
    Tensor first;
    Tensor held;
    ReadJob job;
    int spills_before;
    int zero_percent[4] = '{0, 100, 100, 100};
    int held_beats[2] = '{800, 905};
    string traces[4];
    logic [31:0] value;

    read_lanes();
    configure(5, 3, 9, 77, 5);
    configure(6, 4, 8, 200, 7);

    tensor = make_plain_tensor(5, 1800, 0);
    $display("oversize: tag 5 has %0d lines a slice", tensor.line_count[0]);
    write_tensor(tensor);
    while (tensor.accepted < 1200)
      @(posedge clk);
    reg_expect(REG_STATUS, 32'hB, 32'h1F, "STATUS while the oversized tensor is written and spilled");
    wait_written(tensor, 60000);
    wait_idle(60000, "spill of the oversized tensor");
    reg_expect(REG_TSTAT + 4 * 5, {2'b00, 14'd1800, 13'd0, 3'(STATE_SPILLED)}, 32'h3FFF_0007,
               "oversized tensor after its write");
    // its head goes while it is written, the rest at enc_last, as one spill with one header
    if (dma.spills_started[5] == 0)
      bench_error("the oversized tensor was never spilled");
    else if (dma.first_spill_cycle[5] >= tensor.last_cycle)
      bench_error("the oversized tensor was first spilled after its enc_last");
    if (dma.spills_started[5] > 1 || dma.write_done_count[5] != 1)
      bench_error($sformatf("the oversized tensor went out as %0d spills with %0d WRITE_DONE", dma.spills_started[5],
                            dma.write_done_count[5]));
    job = read_tensor(tensor);
    while (job.sums_taken < 600)
      @(posedge clk);
    reg_expect(REG_STATUS, 32'h5, 32'h7, "STATUS while the oversized tensor is refetched");
    wait_idle(60000, "read of the oversized tensor");
    // the DMA model checks that each slice is fetched from line 0 up
    if (dma.lines_fetched[5] != 4 * tensor.line_count[0])
      bench_error($sformatf("%0d lines of the oversized tensor fetched, it has %0d", dma.lines_fetched[5],
                            4 * tensor.line_count[0]));

    tensor = make_sliced_tensor(6, 1000, zero_percent);
    $display("oversize: tag 6 has %0d, %0d, %0d and %0d lines", tensor.line_count[0], tensor.line_count[1],
             tensor.line_count[2], tensor.line_count[3]);
    write_tensor(tensor);
    void'(read_tensor(tensor));
    wait_idle(60000, "tensor with one dense slice");
    check_quiet("oversize");

    // A tensor dense in slice 0 alone (450 lines there, 50 in the others) is evicted by one that needs
    // the whole store, which rewrites every segment entry that described it. Its refetch must take the
    // line counts from the spill header, and it must evict the tensor of the earlier layer to start.
    configure(10, 2, 9, 61, 3);
    configure(11, 3, 5, 140, 6);
    first = make_sliced_tensor(10, 800, zero_percent);
    tensor = make_plain_tensor(11, 910, 0);
    write_tensor(first);
    wait_written(first, 20000);
    wait_idle(20000, "write of the tensor with one dense slice");
    write_tensor(tensor);
    wait_written(tensor, 60000);
    wait_idle(60000, "write of the tensor that fills the store");
    reg_expect(REG_TSTAT + 4 * 10, STATE_SPILLED, 32'h7, "tensor with one dense slice after its eviction");
    reg_expect(REG_TSTAT + 4 * 11, STATE_RESIDENT, 32'h7, "tensor that fills the store");
    reg_expect(REG_FREE, 0, 32'h7F7F_7F7F, "FREE with the store full");
    void'(read_tensor(first));
    wait_idle(60000, "demand refetch into a full store");
    if (dma.spills_started[11] == 0)
      bench_error("the demand refetch did not evict the tensor of the earlier layer");
    reg_expect(REG_TSTAT + 4 * 11, STATE_SPILLED, 32'h7, "tensor of the earlier layer after the refetch");
    void'(read_tensor(tensor));
    wait_idle(60000, "read of the evicted tensor");
    check_quiet("refetch with line counts from the header");

    // With the store held by a tensor under read there is no victim, so the writer spills its own head.
    // 905 dense beats take all 64 segments a slice, and the read frees one, so each head spill finds a
    // single closed segment.
    configure(7, 5, 6, 13, 2);
    configure(8, 6, 7, 150, 4);
    foreach (held_beats[round]) begin
      held = make_plain_tensor(7, held_beats[round], 0);
      tensor = make_plain_tensor(8, 200, 0);
      write_tensor(held);
      job = read_tensor(held);
      while (job.sums_taken < 10)
        @(posedge clk);
      sum_pause = 1;
      wait_cycles(40);
      reg_read(REG_FREE, value);
      $display("oversize: %0d, %0d, %0d and %0d segments free beside a read of %0d beats", value[6:0], value[14:8],
               value[22:16], value[30:24], held_beats[round]);
      spills_before = dma.spills_started[8];
      write_tensor(tensor);
      wait_written(tensor, 20000);
      wait_idle_dma(20000);
      if (dma.spills_started[8] == spills_before)
        bench_error("the writer found no victim but did not spill its own head");
      reg_expect(REG_TSTAT + 4 * 8, {2'b00, 14'd200, 13'd0, 3'(STATE_SPILLED)}, 32'h3FFF_0007,
                 "tensor written while the store was held by a read");
      sum_pause = 0;
      void'(read_tensor(tensor));
      wait_idle(60000, "read after the writer spilled its head");
      check_quiet("writer with no victim");
    end

    // The same with one slice short at a time. 670 dense groups take 48 of its 64 segments and the read
    // frees one, so the writer holds 17 closed segments there at each head spill and the head's link
    // comes from its entry. The slices are identical and the top treats them alike, so enc_ready must
    // give the same sequence whichever slice stalls the writer.
    foreach (traces[slice]) begin
      write_beside_held_read(slice, 670, 400, traces[slice]);
      if (slice > 0 && traces[slice] != traces[0]) begin
        for (int i = 0; i < traces[0].len() || i < traces[slice].len(); i++)
          if (i >= traces[0].len() || i >= traces[slice].len() || traces[slice][i] != traces[0][i]) begin
            bench_error($sformatf("writing stalled by slice %0d: enc_ready differs from slice 0 at cycle %0d of %0d and %0d",
                                  slice, i, traces[slice].len(), traces[0].len()));
            break;
          end
      end
    end
    $display("oversize: %0d cycles with enc_ready low in a write of 400 beats stalled by one slice",
             traces[0].len() - 400);
    if (traces[0].len() == 400)
      bench_error("the writer short of segments in one slice never saw enc_ready low");
    $display("oversize: %0d spill lines, %0d fetched lines", dma.spill_lines, dma.fetch_lines);
  endtask

  // TEST: EVICTION RACE
  task automatic test_eviction();
    Tensor fillers[14];
    Tensor victim;
    Tensor writer;
    ReadJob job;
    logic [31:0] value;
    int free_segments;
    int first_free;
    int lines;
    int beats;
    int base;
    int spill_offset;
    int sweep;
    int victim_spilled;
    int other_spilled;
    int spills_before[32];
    int offset;

    read_lanes();
    dma.split_channels = 1;
    dma.write_delay_min = 20;
    dma.write_delay_max = 60;
    dma.read_delay_min = 2;
    dma.read_delay_max = 6;
    sweep = 32;
    void'($value$plusargs("sweep=%d", sweep));

    // fillers and victim share the consumer layer; ties go to the lowest tag
    reg_write(REG_LAYER, {16'h0, 8'd2, 8'd50});
    configure(0, 10, 50, 33, 4);
    for (int t = 1; t <= 14; t++)
      configure(t, 10, 50, random_range(1, 255), random_range(0, 8));
    for (int t = 16; t < 32; t++)
      configure(t, 11, 51, random_range(1, 255), random_range(0, 8));
    for (int t = 0; t < 14; t++) begin
      fillers[t] = make_plain_tensor(t + 1, 50, 0);
      write_tensor(fillers[t]);
    end
    wait_written(fillers[13], 20000);

    spill_offset = -1;
    victim_spilled = 0;
    other_spilled = 0;
    for (int i = 0; i <= sweep; i++) begin
      victim = make_plain_tensor(0, 50, 0);
      write_tensor(victim);
      wait_written(victim, 20000);
      wait_cycles(20);

      // the writer needs three segments a slice more than are free
      reg_read(REG_FREE, value);
      free_segments = int'(value[6:0]);
      for (int s = 1; s < 4; s++)
        if (int'(value[8*s +: 7]) < free_segments)
          free_segments = int'(value[8*s +: 7]);
      lines = (free_segments + 3) * 8 - 4;
      beats = lines * 32 / 18;
      writer = make_plain_tensor(16 + i % 16, beats, 0);
      foreach (spills_before[t])
        spills_before[t] = dma.spills_started[t];
      dma.first_spill_cycle[0] = -1;

      base = cycle + 4;
      write_tensor(writer, base);
      // The writer runs out of segments after filling the free ones, 256 / 18 dense beats a segment.
      // The claim comes some cycles before the first SPILL_LINE, so the sweep ends just after that.
      if (i == 0) begin
        offset = 1000;
        first_free = free_segments;
      end else
        offset = spill_offset + (free_segments - first_free) * 256 / 18 - sweep + 2 + i;
      if (offset < 0)
        offset = 0;
      job = read_tensor(victim, -1, 1, base + offset);
      void'(read_tensor(writer));
      wait_idle(40000, $sformatf("eviction step %0d", i));

      if (dma.spills_started[0] != spills_before[0]) begin
        victim_spilled++;
        if (i == 0)
          spill_offset = dma.first_spill_cycle[0] - base;
      end else begin
        other_spilled++;
      end
      $display("eviction step %0d: %0d segments free, decoder start at +%0d, victim %s, first sum at +%0d", i,
               free_segments, offset,
               dma.spills_started[0] != spills_before[0] ? "spilled" : "kept", job.first_sum_cycle - base);
      if (i == 0 && spill_offset < 0) begin
        bench_error("the writer did not evict the victim, so the sweep has no eviction to meet");
        return;
      end

      // a filler that was spilled instead is read and written again, to keep the store as full
      for (int t = 0; t < 14; t++)
        if (dma.spills_started[t+1] != spills_before[t+1]) begin
          void'(read_tensor(fillers[t]));
          fillers[t] = make_plain_tensor(t + 1, 50, 0);
          write_tensor(fillers[t]);
        end
      wait_idle(20000, $sformatf("filler refill %0d", i));
    end
    $display("eviction: victim spilled after %0d of %0d starts, kept in %0d, %0d prefetches", victim_spilled - 1,
             sweep, other_spilled, dma.prefetches);
    if (victim_spilled < 2 || other_spilled == 0)
      bench_error("the decoder starts did not straddle the eviction claim");
    // a filler spilled in place of the victim lies within the prefetch distance once the writer is read
    if (other_spilled > 0 && dma.prefetches == 0)
      bench_error("no spilled filler was prefetched, though LAYER put them within the prefetch distance");

    // fillers read last, some of them spilled and prefetched on the way
    for (int t = 0; t < 14; t++)
      void'(read_tensor(fillers[t]));
    wait_idle(60000, "filler reads");
    check_quiet("eviction");
    $display("eviction: %0d spill lines, %0d fetch headers, %0d fetched lines", dma.spill_lines,
             dma.fetch_headers, dma.fetch_lines);
    // Writes take 20 to 60 cycles and reads 2 to 6, so a read sent before WRITE_DONE returns the
    // previous victim's lines from the DMA memory.
    $display("eviction: %0d reads began before their tag's WRITE_DONE", dma.reads_before_done);
    if (dma.reads_before_done == 0)
      bench_error("no decoder read began while its tag waited for WRITE_DONE");
  endtask

  // TEST: PREFETCH
  task automatic test_prefetch();
    Tensor spilled[5];
    Tensor filler;
    int tags[5] = '{5, 20, 22, 12, 28};
    int layers[5] = '{101, 107, 102, 103, 106};
    int expected[3] = '{5, 22, 12};
    int order[5] = '{0, 2, 3, 4, 1};
    int first;

    read_lanes();
    // spill five tensors by a writer that needs nearly the whole store, with no prefetch allowed yet
    for (int i = 0; i < 5; i++)
      configure(tags[i], 90, layers[i], random_range(1, 255), random_range(0, 8));
    configure(1, 90, 99, 60, 2);
    for (int i = 0; i < 5; i++) begin
      spilled[i] = make_plain_tensor(tags[i], 100, 0);
      write_tensor(spilled[i]);
    end
    filler = make_plain_tensor(1, 850, 0);
    write_tensor(filler);
    wait_written(filler, 30000);
    wait_idle(30000, "spills for the prefetch test");
    for (int i = 0; i < 5; i++)
      if (dma.write_done_count[tags[i]] == 0)
        bench_error($sformatf("tag %0d was not spilled before the prefetch test", tags[i]));
    void'(read_tensor(filler));
    wait_idle(30000, "read of the filler");

    // Layers 101 to 103 lie within a distance of 4 from layer 100, and 106 and 107 do not. The
    // candidates sit on both halves of the tag range with the smallest layer at the lowest tag,
    // so that a search that favours high tags is seen.
    first = dma.prefetch_order.size();
    reg_write(REG_LAYER, {16'h0, 8'd4, 8'd100});
    wait_cycles(2000);
    wait_idle(30000, "prefetches");
    if (dma.prefetch_order.size() - first != 3)
      bench_error($sformatf("%0d prefetches after LAYER moved three spilled tensors within the distance",
                            dma.prefetch_order.size() - first));
    else
      foreach (expected[i])
        if (dma.prefetch_order[first+i] != expected[i])
          bench_error($sformatf("prefetch %0d fetched tag %0d, expected tag %0d", i, dma.prefetch_order[first+i],
                                expected[i]));
    foreach (expected[i])
      reg_expect(REG_TSTAT + 12'(4 * expected[i]), STATE_RESIDENT, 32'h7, "prefetched tag");
    reg_expect(REG_TSTAT + 4 * 20, STATE_SPILLED, 32'h7, "tag 20 beyond the prefetch distance");
    reg_expect(REG_TSTAT + 4 * 28, STATE_SPILLED, 32'h7, "tag 28 beyond the prefetch distance");

    // read in layer order, the last two by demand refetch
    foreach (order[i])
      void'(read_tensor(spilled[order[i]]));
    wait_idle(30000, "reads after prefetch");
    reg_write(REG_LAYER, 0);
    check_quiet("prefetch");
    $display("prefetch: %0d prefetches, %0d fetched lines", dma.prefetch_order.size(), dma.fetch_lines);
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    Tensor tensors[3];
    Tensor after;
    ReadJob job;
    int waited;

    read_lanes();
    dma.stale_after_reset = 1;
    dma.write_delay_max = 20;
    dma.read_delay_max = 30;
    for (int t = 0; t < 3; t++)
      configure(t, t, 30 - 10 * t, random_range(1, 255), random_range(0, 8));
    for (int t = 0; t < 3; t++) begin
      tensors[t] = make_plain_tensor(t, 400, 0);
      write_tensor(tensors[t]);
    end
    for (int t = 2; t >= 0; t--)
      void'(read_tensor(tensors[t]));

    // stall the sums, then reset while lines are fetched and credits are held both ways
    waited = 0;
    while (!(dma.fetch_lines > 40 && dma.dma_credits > 0 && dma.block_credits > 0)) begin
      @(posedge clk);
      waited++;
      if (waited > 60000) begin
        bench_error("no refetch under way to reset into");
        return;
      end
    end
    sum_pause = 1;
    wait_cycles(30);
    $display("reset: rst_n asserted with %0d credits held by the DMA, %0d by the block, %0d sums due",
             dma.dma_credits, dma.block_credits, expected_data.size());
    core_reset_assert();
    sum_pause = 0;

    // offered during reset, taken in the first cycle after it
    after = make_plain_tensor(7, 40, 30);
    write_tensor(after);
    job = read_free_tag(9, 3);
    fork
      reg_write(REG_LAYER, 32'h0000_0305);
    join_none
    wait_cycles(20);
    core_reset_release();
    wait (rst_n === 1'b1);
    wait_cycles(200);
    reg_expect(REG_LAYER, 32'h0000_0305, 32'hFFFF_FFFF, "LAYER written during rst_n");
    reg_expect(REG_TCFG + 4 * 0, 0, 32'hFFFF_FFFF, "TCFG 0 after rst_n");
    reg_expect(REG_TSTAT + 4 * 1, STATE_FREE, 32'h7, "TSTAT 1 after rst_n");
    configure(7, 2, 3, 91, 3);
    void'(read_tensor(after));
    wait_idle(20000, "traffic after rst_n");
    $display("reset: %0d FETCH_LINE outstanding at rst_n", dma.lines_outstanding_at_reset);
    if (dma.lines_outstanding_at_reset < 2)
      bench_error("fewer than two FETCH_LINE were outstanding at rst_n");
    if (dma.bad_flits_sent == 0)
      bench_error("the stale LINE_DATA was not sent");
    if (job.first_offer_cycle < 0 || job.sums_taken != 3)
      bench_error("the decoder beats offered during rst_n were not all summed");
    check_quiet("after rst_n");

    // the store still spills and refetches correctly
    dma.stale_after_reset = 0;
    for (int t = 0; t < 3; t++)
      configure(t, t, 30 - 10 * t, random_range(1, 255), random_range(0, 8));
    for (int t = 0; t < 3; t++) begin
      tensors[t] = make_plain_tensor(t, 400, 0);
      write_tensor(tensors[t]);
    end
    for (int t = 2; t >= 0; t--)
      void'(read_tensor(tensors[t]));
    wait_idle(60000, "spill traffic after rst_n");
    if (dma.stale_during_refetch == 0)
      bench_error("the second stale LINE_DATA met no refetch of its tag");
    check_quiet("spill traffic after rst_n");
  endtask

  // TEST: REGISTER CLOCK RESET
  task automatic test_reset_register();
    Tensor tensor;
    logic [31:0] value;
    logic [31:0] layer;
    logic [31:0] old_config;
    logic [31:0] new_config;
    bit done;
    int delay;

    read_lanes();
    sum_ready_percent = 80;
    for (int t = 0; t < 8; t++)
      configure(t, t, 20 + t, random_range(1, 255), random_range(0, 8));
    for (int i = 0; i < 12; i++) begin
      tensor = make_tensor(i % 8, random_range(60, 150), 40);
      write_tensor(tensor);
      void'(read_tensor(tensor, -1, chance(50)));
    end

    layer = 32'h0000_0A11;
    reg_write(REG_LAYER, layer);
    for (int i = 0; i < 6; i++) begin
      old_config = tcfg[10];
      new_config = {4'h0, 28'(random_word())};
      delay = i * 3;
      fork
        host.access(1, REG_TCFG + 4 * 10, new_config, value, done);
      join_none
      // in flight: request up, acknowledge up, or request down
      repeat (delay) @(negedge reg_clk);
      #(reg_period_ns * 0.2);
      reg_rst_n = 0;
      repeat (5) @(negedge reg_clk);
      #(reg_period_ns * 0.3);
      reg_rst_n = 1;
      reg_read(REG_LAYER, value);
      if (value !== layer)
        bench_error($sformatf("LAYER reads %h after reg_rst_n, it was %h", value, layer));
      reg_read(REG_TCFG + 4 * 10, value);
      if (value !== old_config && value !== new_config)
        bench_error($sformatf("TCFG 10 reads %h after an interrupted write of %h over %h", value, new_config,
                              old_config));
      reg_write(REG_TCFG + 4 * 10, new_config);
      reg_expect(REG_TCFG + 4 * 10, new_config, 32'hFFFF_FFFF, "TCFG 10 rewritten after reg_rst_n");
    end
    $display("register reset: %0d accesses given up", host.aborted);
    wait_idle(60000, "traffic during reg_rst_n");
    sum_ready_percent = 100;
    check_quiet("register reset");
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    Tensor tensor;
    ReadJob job;
    logic [31:0] value;
    logic [31:0] pattern[32];
    logic [11:0] unmapped[12] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC,
                                  12'h300, 12'h400, 12'h800, 12'hFFC};

    // identity and sizes
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_ID + 3, ID_VALUE, 32'hFFFF_FFFF, "ID at a byte address");
    read_lanes();
    reg_expect(REG_LAYER, 0, 32'hFFFF_FFFF, "LAYER after reset");
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS when idle");
    reg_expect(REG_ERR, 0, 32'hFFFF_FFFF, "ERR after reset");
    reg_expect(REG_FREE, 32'h4040_4040, 32'hFFFF_FFFF, "FREE after reset");

    // read-write fields
    reg_write(REG_LAYER, 32'hFFFF_FFFF);
    reg_expect(REG_LAYER, 32'h0000_FFFF, 32'hFFFF_FFFF, "LAYER written with ones");
    reg_write(REG_LAYER + 2, 32'h0000_1234);
    reg_expect(REG_LAYER, 32'h0000_1234, 32'hFFFF_FFFF, "LAYER written at a byte address");
    for (int t = 0; t < 32; t++)
      reg_expect(REG_TCFG + 12'(4 * t), 0, 32'hFFFF_FFFF, $sformatf("TCFG %0d after reset", t));
    for (int t = 0; t < 32; t++)
      reg_expect(REG_TSTAT + 12'(4 * t), STATE_FREE, 32'h7, $sformatf("TSTAT %0d after reset", t));
    for (int t = 0; t < 32; t++) begin
      pattern[t] = random_word();
      reg_write(REG_TCFG + 12'(4 * t), pattern[t]);
    end
    for (int t = 0; t < 32; t++)
      reg_expect(REG_TCFG + 12'(4 * t), pattern[t] & 32'h0FFF_FFFF, 32'hFFFF_FFFF, $sformatf("TCFG %0d", t));

    // read-only registers ignore writes
    reg_write(REG_ID, 0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FREE, 0);
    reg_write(REG_PARAM, 0);
    reg_write(REG_TSTAT + 4 * 3, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
    reg_expect(REG_FREE, 32'h4040_4040, 32'hFFFF_FFFF, "FREE after a write");
    reg_expect(REG_PARAM, lanes, 32'hFFFF_FFFF, "PARAM after a write");
    reg_expect(REG_TSTAT + 4 * 3, STATE_FREE, 32'h7, "TSTAT 3 after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_expect(REG_LAYER, 32'h0000_1234, 32'hFFFF_FFFF, "LAYER after unmapped writes");
    reg_expect(REG_TCFG, pattern[0] & 32'h0FFF_FFFF, 32'hFFFF_FFFF, "TCFG 0 after unmapped writes");
    reg_write(REG_LAYER, 0);

    // tensor states seen through TSTAT and STATUS
    configure(4, 1, 5, 120, 6);
    tensor = make_tensor(4, 100, 40);
    write_tensor(tensor);
    while (tensor.accepted < 50)
      @(posedge clk);
    enc_pause = 1;
    wait_cycles(10);
    reg_expect(REG_TSTAT + 4 * 4, STATE_WRITING, 32'h7, "TSTAT while writing");
    reg_expect(REG_STATUS, 32'h9, 32'h1F, "STATUS while writing");
    enc_pause = 0;
    wait_written(tensor, 2000);
    wait_cycles(30);
    reg_expect(REG_TSTAT + 4 * 4, {2'b00, 14'd100, 13'd0, 3'(STATE_RESIDENT)}, 32'h3FFF_0007,
               "TSTAT when resident");
    value = 0;
    for (int s = 0; s < 4; s++)
      value[8*s +: 8] = 8'(SEGMENTS_PER_SLICE - tensor.segments(s));
    reg_expect(REG_FREE, value, 32'h7F7F_7F7F, "FREE with one tensor resident");

    job = read_tensor(tensor);
    while (job.sums_taken < 30)
      @(posedge clk);
    dec_pause = 1;
    wait_cycles(30);
    reg_expect(REG_TSTAT + 4 * 4, STATE_READING, 32'h7, "TSTAT while reading");
    reg_expect(REG_STATUS, 32'h11, 32'h1F, "STATUS while reading");
    // the scale of a tensor under read is the one taken with its first beat
    configure(4, 1, 5, 3, 1);
    dec_pause = 0;
    wait_idle(4000, "read of tag 4");
    reg_expect(REG_TSTAT + 4 * 4, STATE_FREE, 32'h7, "TSTAT after the read");
    check_quiet("tensor states");

    // decoder read of a free tag
    configure(12, 0, 0, 255, 0);
    void'(read_free_tag(12, 5));
    wait_idle(2000, "read of a free tag");
    reg_expect(REG_ERR, ERR_FREE_TAG, 32'hFFFF_FFFF, "ERR after a free tag read");
    reg_write(REG_ERR, ERR_BEATS | ERR_DMA);
    reg_expect(REG_ERR, ERR_FREE_TAG, 32'hFFFF_FFFF, "ERR after clearing other bits");
    reg_write(REG_ERR, ERR_FREE_TAG);
    reg_expect(REG_ERR, 0, 32'hFFFF_FFFF, "ERR after clearing free_tag");
    err_expected = 0;

    // decoder beat counts that differ from the stored ones
    configure(5, 1, 2, 99, 2);
    tensor = make_tensor(5, 20, 30);
    write_tensor(tensor);
    void'(read_tensor(tensor, 24));
    wait_idle(2000, "read with extra beats");
    reg_expect(REG_ERR, ERR_BEATS, 32'hFFFF_FFFF, "ERR after extra decoder beats");
    reg_expect(REG_TSTAT + 4 * 5, STATE_FREE, 32'h7, "TSTAT after extra beats");
    reg_write(REG_ERR, ERR_BEATS);
    err_expected = 0;
    configure(6, 1, 2, 17, 0);
    tensor = make_plain_tensor(6, 40, 0);
    write_tensor(tensor);
    void'(read_tensor(tensor, 12));
    wait_idle(2000, "read that ends early");
    reg_expect(REG_ERR, ERR_BEATS, 32'hFFFF_FFFF, "ERR after a read that ends early");
    reg_expect(REG_TSTAT + 4 * 6, STATE_FREE, 32'h7, "TSTAT after a read that ends early");
    reg_write(REG_ERR, ERR_BEATS);
    err_expected = 0;
    tensor = make_tensor(6, 30, 30);
    write_tensor(tensor);
    void'(read_tensor(tensor));
    wait_idle(2000, "tag 6 reused");
    check_quiet("beat counts");

    // a first beat on a tag under read waits until the read ends
    configure(8, 1, 2, 45, 3);
    tensor = make_tensor(8, 60, 40);
    write_tensor(tensor);
    job = read_tensor(tensor);
    while (job.sums_taken < 20)
      @(posedge clk);
    dec_pause = 1;
    tensor = make_tensor(8, 30, 40);
    tensor.wait_free = 0;
    write_tensor(tensor);
    wait_cycles(80);
    if (tensor.accepted != 0)
      bench_error("the first beat of a tag under read was taken");
    reg_expect(REG_TSTAT + 4 * 8, STATE_READING, 32'h7, "TSTAT of a tag under read with its next tensor waiting");
    dec_pause = 0;
    wait_written(tensor, 2000);
    void'(read_tensor(tensor));
    wait_idle(2000, "tag 8 reused");
    check_quiet("first beat on a busy tag");

    // inbound flits that the block must drop
    dma.send_reserved();
    wait_idle(200, "reserved flit");
    reg_expect(REG_ERR, ERR_DMA, 32'hFFFF_FFFF, "ERR after a reserved inbound kind");
    reg_write(REG_ERR, ERR_DMA);
    err_expected = 0;
    dma.send_unsolicited();
    wait_idle(200, "unsolicited line");
    check_quiet("dropped flits");
    dma.send_unexpected_header();
    wait_idle(200, "HDR_DATA that no refetch waits for");
    check_quiet("unexpected HDR_DATA");
    dma.send_unexpected_done();
    wait_idle(200, "WRITE_DONE that no spill waits for");
    check_quiet("unexpected WRITE_DONE");
    $display("registers: %0d accesses, longest wait for an acknowledge %0d register cycles", host.accesses,
             host.ack_cycles_max);
  endtask

  // TEST: TENSOR SIZES
  task automatic test_sizes();
    Tensor tensors[$];
    Tensor held;
    ReadJob job;
    int spill_lines_before;
    int sizes[5] = '{1, 16, 17, 128, 129};
    int boundary[6] = '{14, 15, 28, 29, 43, 57};
    int full[4] = '{0, 50, 100, 30};
    int over[4] = '{0, 100, 100, 100};

    read_lanes();
    for (int t = 0; t < 8; t++)
      configure(t, 1, 2 + t, random_range(1, 255), random_range(0, 12));
    // all-zero groups take two bytes, so 16 beats fill exactly one line and 128 one segment
    foreach (sizes[i])
      tensors.push_back(make_plain_tensor(i, sizes[i], 100));
    tensors.push_back(make_plain_tensor(5, 1, 0));
    foreach (tensors[i]) begin
      write_tensor(tensors[i]);
      void'(read_tensor(tensors[i]));
    end
    wait_idle(10000, "small tensors");
    check_quiet("small tensors");

    // Dense tensors that end one line past a segment close two segments in consecutive cycles,
    // in all four slices at once, so the segment table port is contended.
    tensors.delete();
    for (int i = 0; i < 12; i++)
      tensors.push_back(make_plain_tensor(i % 8, boundary[i % 6], 0));
    foreach (tensors[i])
      write_tensor(tensors[i]);
    foreach (tensors[i])
      void'(read_tensor(tensors[i]));
    wait_idle(10000, "tensors at segment boundaries");
    check_quiet("tensors at segment boundaries");

    // the same with the store held by a read, so that grants are scarce and closes wait for them
    configure(9, 1, 1, 77, 3);
    held = make_plain_tensor(9, 800, 0);
    write_tensor(held);
    job = read_tensor(held);
    while (job.sums_taken < 10)
      @(posedge clk);
    sum_pause = 1;
    tensors.delete();
    for (int i = 0; i < 12; i++)
      tensors.push_back(make_plain_tensor(i % 8, boundary[(i + 3) % 6], 0));
    foreach (tensors[i])
      write_tensor(tensors[i]);
    foreach (tensors[i])
      void'(read_tensor(tensors[i]));
    wait_cycles(3000);
    sum_pause = 0;
    wait_idle(40000, "tensors at segment boundaries with the store held");
    check_quiet("tensors at segment boundaries with the store held");

    // 910 dense groups fill the 512 lines of slice 0 exactly, one more group overflows it
    tensors.delete();
    tensors.push_back(make_sliced_tensor(6, 910, full));
    tensors.push_back(make_sliced_tensor(7, 911, over));
    foreach (tensors[i])
      $display("sizes: tag %0d has %0d, %0d, %0d and %0d lines", tensors[i].tag, tensors[i].line_count[0],
               tensors[i].line_count[1], tensors[i].line_count[2], tensors[i].line_count[3]);
    spill_lines_before = dma.spill_lines;
    write_tensor(tensors[0]);
    void'(read_tensor(tensors[0]));
    wait_idle(20000, "tensor of 512 lines");
    if (dma.spill_lines != spill_lines_before)
      bench_error("a tensor that fits the store exactly was spilled");
    write_tensor(tensors[1]);
    void'(read_tensor(tensors[1]));
    wait_idle(40000, "tensor of 513 lines");
    check_quiet("large tensors");
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_error($sformatf("watchdog: the run did not end within %0.1f us", limit_us));
    $finish;
  end

  // SCENARIO
  initial begin
    string test;
    int seed;

    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);

    // the DMA grants its buffer depth when the link comes up
    if (test == "spills")
      dma.buffer_depth = 3;
    if (test == "eviction")
      dma.buffer_depth = 6;
    $display("test %s, seed %0d, clk %0d ps, reg_clk %0d ps", test, seed, clk_low_ps + clk_high_ps,
             reg_low_ps + reg_high_ps);

    rst_n = 0;
    reg_rst_n = 0;
    repeat (4) @(posedge reg_clk);
    #(reg_period_ns * 0.4);
    reg_rst_n = 1;
    wait_cycles(10);
    #(period_ns * 0.4);
    rst_n = 1;
    wait (dma_link_up === 1'b1);
    wait_cycles(20);
    started = 1;

    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure(0);
      "spills": test_backpressure(1);
      "rates": test_rates();
      "oversize": test_oversize();
      "eviction": test_eviction();
      "prefetch": test_prefetch();
      "reset_core": test_reset_core();
      "reset_register": test_reset_register();
      "registers": test_registers();
      "sizes": test_sizes();
      default: bench_error($sformatf("no test named %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
