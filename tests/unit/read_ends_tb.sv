`timescale 1ns/1ps

module read_ends_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int STEP_LIMIT = 40000;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  real period_ns = 0.943;

  initial
    forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #1.337;
    forever #2.5 reg_clk = ~reg_clk;
  end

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
  logic sum_ready = 1;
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
  logic [511:0] wb_out_data;
  logic [15:0] wb_out_side;
  bit reset_done = 0;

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
    .wb_in_data    ('0),
    .wb_in_side    ('0),
    .wb_out_data   (wb_out_data),
    .wb_out_side   (wb_out_side)
  );

  dma_model dma (
    .clk        (clk),
    .link_up    (dma_link_up),
    .tx_valid   (dma_tx_valid),
    .tx_kind    (dma_tx_kind),
    .tx_tag     (dma_tx_tag),
    .tx_slice   (dma_tx_slice),
    .tx_line    (dma_tx_line),
    .tx_data    (dma_tx_data),
    .tx_credit  (dma_tx_credit),
    .rx_valid   (dma_rx_valid),
    .rx_kind    (dma_rx_kind),
    .rx_tag     (dma_rx_tag),
    .rx_slice   (dma_rx_slice),
    .rx_line    (dma_rx_line),
    .rx_data    (dma_rx_data),
    .rx_credit  (dma_rx_credit),
    .reset_done (reset_done)
  );

  register_host host (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .core_reset_recent (rst_n !== 1'b1),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  // DECODER READS
  class EndJob extends ReadJob;
    string name;
    int wrong_sums = 0;

    function new(string job_name, logic [4:0] read_tag, Tensor tensor, int beats, int number,
                 logic [7:0] job_scale, logic [3:0] job_shift);
      super.new(read_tag, tensor, beats, number);
      name = job_name;
      scale = job_scale;
      shift = job_shift;
    endfunction
  endclass

  int lanes = 0;
  int failures = 0;
  int cycle = 0;
  int serial = 0;
  int ready_percent = 100;
  string case_name = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("read ends: case %s: %s", case_name, message);
  endfunction

  // ENCODER STREAM
  Tensor writer;
  int enc_index = 0;

  function automatic void step_encoder();
    enc_valid = writer != null && enc_index < writer.beat_count();
    if (!enc_valid)
      return;
    enc_data = writer.beats[enc_index];
    enc_tag = writer.tag;
    enc_last = enc_index == writer.beat_count() - 1;
    if (enc_ready !== 1'b1)
      return;
    if (enc_index == 0) begin
      live[writer.tag] = writer;
      dma.forget(writer.tag);
    end
    writer.accepted++;
    enc_index++;
  endfunction

  // DECODER STREAM
  // Each read is offered in the cycle after the last beat of the one before.
  EndJob dec_jobs[$];
  EndJob dec_job;
  int dec_index = 0;

  beat_t expected_data[$];
  bit expected_last[$];
  EndJob expected_job[$];
  int expected_index[$];

  function automatic void step_decoder();
    if (dec_job == null && dec_jobs.size() > 0) begin
      dec_job = dec_jobs.pop_front();
      dec_index = 0;
    end
    dec_valid = dec_job != null;
    if (dec_job == null)
      return;
    dec_tag = dec_job.tag;
    dec_data = dec_job.dec_beats[dec_index];
    dec_last = dec_index == dec_job.beat_count() - 1;
    if (dec_ready !== 1'b1)
      return;

    expected_data.push_back(sum_beat(dec_job.skip_of(dec_index), dec_job.dec_beats[dec_index], dec_job.scale,
                                     dec_job.shift));
    expected_last.push_back(dec_last);
    expected_job.push_back(dec_job);
    expected_index.push_back(dec_index);
    dec_index++;
    if (dec_index == dec_job.beat_count())
      dec_job = null;
  endfunction

  // SUMS
  function automatic int wrong_channels(beat_t actual, beat_t expected, output int first);
    int count;
    count = 0;
    first = -1;
    for (int c = 0; c < 64; c++)
      if (actual[8*c +: 8] !== expected[8*c +: 8]) begin
        if (first < 0)
          first = c;
        count++;
      end
    return count;
  endfunction

  function automatic void step_sums();
    EndJob job;
    int index;
    int count;
    int first;
    sum_ready = chance(ready_percent);
    if (sum_ready !== 1'b1 || sum_valid !== 1'b1)
      return;
    if (expected_data.size() == 0) begin
      fail($sformatf("sum offered at cycle %0d with no decoder beat to match it", cycle));
      return;
    end
    job = expected_job.pop_front();
    index = expected_index.pop_front();
    count = wrong_channels(sum_data, expected_data[0], first);
    if (count != 0) begin
      job.wrong_sums++;
      fail($sformatf("sum %0d of %s (tag %0d): %0d channels wrong, channel %0d is %0d, expected %0d", index,
                     job.name, job.tag, count, first, $signed(sum_data[8*first +: 8]),
                     $signed(expected_data[0][8*first +: 8])));
    end
    if (sum_last !== expected_last[0])
      fail($sformatf("sum %0d of %s (tag %0d): sum_last is %b, expected %b", index, job.name, job.tag, sum_last,
                     expected_last[0]));
    void'(expected_data.pop_front());
    void'(expected_last.pop_front());
    job.sums_taken++;
  endfunction

  // The bench drives its inputs at the falling edge, where the registered outputs are settled.
  always @(negedge clk) begin
    cycle++;
    bench_cycle = cycle;
    if (rst_n === 1'b1) begin
      step_encoder();
      step_decoder();
      step_sums();
    end
  end

  // SCENARIO TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit done;
    host.access(1, address, value, ignored, done);
    if (!done)
      fail($sformatf("register write to 0x%03h was not completed", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit done;
    host.access(0, address, 'x, value, done);
    if (!done)
      fail($sformatf("register read of 0x%03h was not completed", address));
  endtask

  task automatic configure(int tag, int consumer, int scale, int shift);
    reg_write(REG_TCFG + 12'(4 * tag), {4'h0, 4'(shift), 8'(scale), 8'(consumer), 8'(consumer - 1)});
  endtask

  task automatic expect_state(int tag, int state, string what);
    logic [31:0] value;
    reg_read(REG_TSTAT + 12'(4 * tag), value);
    if (int'(value[2:0]) != state)
      fail($sformatf("%s: tag %0d is in state %0d, expected %0d", what, tag, value[2:0], state));
  endtask

  task automatic check_errors(logic [31:0] expected);
    logic [31:0] value;
    reg_read(REG_ERR, value);
    if (value[2:0] !== expected[2:0])
      fail($sformatf("ERR reads %b, expected %b", value[2:0], expected[2:0]));
    if (value[2:0] != 0)
      reg_write(REG_ERR, {29'd0, value[2:0]});
  endtask

  task automatic reset_block();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(6);
    reset_done = 1;
    writer = null;
    enc_valid = 0;
    dec_jobs.delete();
    dec_job = null;
    dec_valid = 0;
    expected_data.delete();
    expected_last.delete();
    expected_job.delete();
    expected_index.delete();
    foreach (live[t])
      live[t] = null;
    dma.clear_counts();
    #(period_ns * 0.3);
    rst_n = 1;
    wait (dma_link_up === 1'b1);
    wait_cycles(20);
  endtask

  // TENSORS
  function automatic Tensor mixed_tensor(int tag, int beats, int zero_percent);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(mixed_beat(zero_percent));
    tensor.compress();
    return tensor;
  endfunction

  // Each slice's stream holds the given number of bytes, nonzero bytes spread at random over the groups.
  function automatic Tensor packed_tensor(int tag, int beats, int bytes[4]);
    Tensor tensor;
    int nonzero[$];
    int spare;
    int pick;
    int position;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back('0);
    for (int s = 0; s < 4; s++) begin
      spare = bytes[s] - 2 * beats;
      if (spare < 0 || spare > 16 * beats)
        $fatal(1, "no tensor of %0d beats has %0d bytes", beats, bytes[s]);
      nonzero.delete();
      for (int i = 0; i < beats; i++)
        nonzero.push_back(0);
      while (spare > 0) begin
        pick = random_below(beats);
        if (nonzero[pick] < 16) begin
          nonzero[pick]++;
          spare--;
        end
      end
      for (int i = 0; i < beats; i++) begin
        while (nonzero[i] > 0) begin
          position = random_below(16);
          if (tensor.beats[i][128*s + 8*position +: 8] == 8'h00) begin
            tensor.beats[i][128*s + 8*position +: 8] = 8'(random_range(1, 255));
            nonzero[i]--;
          end
        end
      end
    end
    tensor.compress();
    return tensor;
  endfunction

  // The last group ends exactly on a line in every slice.
  function automatic Tensor line_end_tensor(int tag, int beats, int lines);
    int bytes[4];
    foreach (bytes[s])
      bytes[s] = 32 * lines;
    return packed_tensor(tag, beats, bytes);
  endfunction

  // One line in every slice, ending inside it.
  function automatic Tensor one_line_tensor(int tag, int beats);
    int bytes[4];
    foreach (bytes[s])
      bytes[s] = random_range(2 * beats + beats / 2 + 1, 31);
    return packed_tensor(tag, beats, bytes);
  endfunction

  task automatic write_tensor(Tensor tensor);
    int waited;
    writer = tensor;
    enc_index = 0;
    waited = 0;
    while (tensor.accepted < tensor.beat_count()) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("tag %0d has %0d of %0d beats taken after %0d cycles", tensor.tag, tensor.accepted,
                       tensor.beat_count(), STEP_LIMIT));
        writer = null;
        return;
      end
    end
    @(posedge clk);
    writer = null;
  endtask

  // Reads of each tag use its configured scale and shift.
  int tag_scale[32];
  int tag_shift[32];

  task automatic prepare(Tensor tensor);
    tag_scale[tensor.tag] = random_range(1, 255);
    tag_shift[tensor.tag] = random_range(0, 9);
    configure(tensor.tag, 20 + int'(tensor.tag), tag_scale[tensor.tag], tag_shift[tensor.tag]);
    write_tensor(tensor);
  endtask

  function automatic EndJob read_job(string name, Tensor tensor, int beats);
    EndJob job;
    job = new(name, tensor.tag, tensor, beats, serial++, 8'(tag_scale[tensor.tag]), 4'(tag_shift[tensor.tag]));
    return job;
  endfunction

  task automatic read_all(EndJob jobs[$]);
    int waited;
    foreach (jobs[i])
      dec_jobs.push_back(jobs[i]);
    waited = 0;
    while (dec_jobs.size() > 0 || dec_job != null || expected_data.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("reads not done after %0d cycles: %0d jobs left, %0d sums outstanding", STEP_LIMIT,
                       dec_jobs.size() + (dec_job != null), expected_data.size()));
        dec_jobs.delete();
        dec_job = null;
        return;
      end
    end
    wait_cycles(20);
    foreach (jobs[i]) begin
      if (jobs[i].sums_taken != jobs[i].beat_count())
        fail($sformatf("%s (tag %0d) gave %0d sums for %0d beats", jobs[i].name, jobs[i].tag, jobs[i].sums_taken,
                       jobs[i].beat_count()));
      $display("read ends: case %s: %s tag %0d, %0d beats read of %0d stored, %0d lines in slice 0, %0d wrong sums",
               case_name, jobs[i].name, jobs[i].tag, jobs[i].beat_count(), jobs[i].source.beat_count(),
               jobs[i].source.line_count[0], jobs[i].wrong_sums);
    end
  endtask

  task automatic expect_free(EndJob jobs[$]);
    foreach (jobs[i])
      expect_state(jobs[i].tag, STATE_FREE, "after the reads");
  endtask

  // CASE LINE_END
  // Tag 6 is all-zero beats, whole lines in every slice, and is read with extra beats. Tag 7, one line,
  // follows in the next cycle, then two more reads. The first round is 128 beats (8 lines) read with
  // 141, with the NPU always ready. Later rounds vary the length, the extra beats and sum_ready.
  task automatic case_line_end(int rounds);
    Tensor line_end;
    Tensor next;
    Tensor later[2];
    EndJob jobs[$];
    int lines;
    int extra;
    int ready_choices[3] = '{100, 60, 40};
    for (int round = 0; round < rounds; round++) begin
      jobs.delete();
      lines = round == 0 ? 8 : random_range(2, 8);
      extra = round == 0 ? 13 : random_range(1, 20);
      line_end = line_end_tensor(6, 16 * lines, lines);
      next = one_line_tensor(7, 5);
      later[0] = mixed_tensor(8, random_range(10, 60), 50);
      later[1] = one_line_tensor(9, random_range(2, 8));
      prepare(line_end);
      prepare(next);
      foreach (later[i])
        prepare(later[i]);
      wait_cycles(60);
      ready_percent = round == 0 ? 100 : ready_choices[random_below(3)];
      jobs.push_back(read_job($sformatf("round %0d, %0d extra beats", round, extra), line_end,
                              line_end.beat_count() + extra));
      jobs.push_back(read_job($sformatf("round %0d, next", round), next, 5));
      jobs.push_back(read_job($sformatf("round %0d, later", round), later[0], later[0].beat_count()));
      jobs.push_back(read_job($sformatf("round %0d, later", round), later[1], later[1].beat_count()));
      read_all(jobs);
      ready_percent = 100;
      expect_free(jobs);
      check_errors(ERR_BEATS);
    end
  endtask

  // CASE SHORT_EXTRA
  // Rounds of six tensors read back to back. Three end on a line after 1 to 3 lines in every slice and
  // are read with 1 to 12 extra beats. The others, mostly of one line, are read with their own count.
  task automatic case_short_extra(int rounds);
    Tensor tensors[6];
    EndJob jobs[$];
    int lines;
    int beats;
    int extra;
    for (int round = 0; round < rounds; round++) begin
      ready_percent = round % 2 == 0 ? 100 : 60;
      jobs.delete();
      for (int i = 0; i < 6; i++) begin
        if (i % 2 == 0) begin
          lines = random_range(1, 3);
          beats = random_range((32 * lines + 17) / 18, 16 * lines);
          tensors[i] = line_end_tensor(1 + i, beats, lines);
        end else if (chance(75)) begin
          tensors[i] = one_line_tensor(1 + i, random_range(2, 8));
        end else begin
          tensors[i] = mixed_tensor(1 + i, random_range(1, 40), random_range(20, 90));
        end
        prepare(tensors[i]);
      end
      wait_cycles(40);
      for (int i = 0; i < 6; i++) begin
        if (i % 2 == 0) begin
          extra = random_range(1, 12);
          jobs.push_back(read_job($sformatf("round %0d, %0d extra beats", round, extra), tensors[i],
                                  tensors[i].beat_count() + extra));
        end else begin
          jobs.push_back(read_job($sformatf("round %0d", round), tensors[i], tensors[i].beat_count()));
        end
      end
      read_all(jobs);
      expect_free(jobs);
      check_errors(ERR_BEATS);
    end
    ready_percent = 100;
  endtask

  // CASE EARLY_END
  // A long read, then tag 18 (17 beats, 9 lines in every slice) ended at its first beat, tag 19 in the
  // next cycle and four more reads, with sum_ready high in 40 percent of the cycles, or in later rounds
  // 25 or 15 percent, for longer stalls.
  task automatic case_early_end(int rounds);
    Tensor long_tensor;
    Tensor early;
    Tensor next;
    Tensor after[4];
    EndJob jobs[$];
    int bytes[4];
    for (int round = 0; round < rounds; round++) begin
      jobs.delete();
      foreach (bytes[s])
        bytes[s] = random_range(8 * 32 + 1, 9 * 32);
      long_tensor = mixed_tensor(17, random_range(200, 400), 40);
      early = packed_tensor(18, 17, bytes);
      next = mixed_tensor(19, 22, 40);
      foreach (after[i])
        after[i] = mixed_tensor(20 + i, random_range(3, 60), random_range(20, 80));
      prepare(long_tensor);
      prepare(early);
      prepare(next);
      foreach (after[i])
        prepare(after[i]);
      wait_cycles(40);
      ready_percent = round < 6 ? 40 : round < 11 ? 25 : 15;
      jobs.push_back(read_job($sformatf("round %0d, long", round), long_tensor, long_tensor.beat_count()));
      jobs.push_back(read_job($sformatf("round %0d, ended at beat 0", round), early, 1));
      jobs.push_back(read_job($sformatf("round %0d, next", round), next, 22));
      foreach (after[i])
        jobs.push_back(read_job($sformatf("round %0d, later", round), after[i], after[i].beat_count()));
      read_all(jobs);
      ready_percent = 100;
      expect_free(jobs);
      check_errors(ERR_BEATS);
    end
  endtask

  task automatic run_case(string name);
    int failures_before;
    failures_before = failures;
    case_name = name;
    seed_random(name == "line_end" ? 22 : name == "short_extra" ? 23 : 24);
    reset_block();
    case (name)
      "line_end": case_line_end(8);
      "short_extra": case_short_extra(8);
      "early_end": case_early_end(16);
      default: fail($sformatf("no case named %s", name));
    endcase
    $display("case %s: %s", name, failures == failures_before ? "passed" : "FAILED");
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0 * period_ns);
    fail("watchdog: the run did not end");
    $display("read ends FAILED");
    $fatal(1);
  end

  // SCENARIO
  initial begin
    string only;
    string cases[$];
    logic [31:0] value;

    cases = '{"line_end", "short_extra", "early_end"};
    if ($value$plusargs("case=%s", only))
      cases = '{only};

    seed_random(22);
    reg_rst_n = 0;
    rst_n = 0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1;
    wait_cycles(4);
    reset_done = 1;
    rst_n = 1;
    wait (dma_link_up === 1'b1);
    wait_cycles(20);
    reg_read(REG_PARAM, value);
    lanes = int'(value[4:0]);
    $display("read ends: %0d lanes", lanes);

    foreach (cases[i])
      run_case(cases[i]);

    if (error_count != 0)
      fail($sformatf("%0d errors from the DMA model or the register host", error_count));

    if (failures == 0)
      $display("read ends PASSED: %0d cycles", cycle);
    else begin
      $display("read ends FAILED: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
