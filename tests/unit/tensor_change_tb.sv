`timescale 1ns/1ps

module tensor_change_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int PORT_CYCLES = 1;         // offer to take of a look-ahead tag
  localparam int SUM_GAP_LIMIT = 2;       // empty sum cycles at a change, 16 lanes
  localparam int STEP_LIMIT = 40000;
  localparam int ENC_STALL_LIMIT = 20000;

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
  class ChangeJob extends ReadJob;
    string name;
    bit expect_fast = 0;                  // the look-ahead must have this tag when it is offered
    bit back_to_back = 0;                 // offered in the cycle after the previous last beat
    int first_take_cycle = -1;
    int last_take_cycle = -1;
    ChangeJob previous;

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

  function automatic void fail(string message);
    failures++;
    $display("tensor change: %s", message);
  endfunction

  // ENCODER STREAM
  Tensor writer;
  int enc_index = 0;
  int enc_stall = 0;
  int enc_stall_max = 0;

  function automatic void step_encoder();
    enc_valid = writer != null && enc_index < writer.beat_count();
    if (!enc_valid)
      return;
    enc_data = writer.beats[enc_index];
    enc_tag = writer.tag;
    enc_last = enc_index == writer.beat_count() - 1;
    if (enc_ready !== 1'b1) begin
      enc_stall++;
      if (enc_stall > enc_stall_max)
        enc_stall_max = enc_stall;
      return;
    end
    enc_stall = 0;
    if (enc_index == 0) begin
      live[writer.tag] = writer;
      dma.forget(writer.tag);
    end
    writer.accepted++;
    enc_index++;
  endfunction

  // DECODER STREAM
  // A new job starts in the cycle after the last beat of the one before, unless the scenario holds it.
  ChangeJob dec_jobs[$];
  ChangeJob dec_job;
  ChangeJob dec_previous;
  int dec_index = 0;
  int last_take_cycle = -10;

  beat_t expected_data[$];
  bit expected_last[$];
  ChangeJob expected_job[$];
  int expected_index[$];

  function automatic void step_decoder();
    if (dec_job == null && dec_jobs.size() > 0) begin
      dec_job = dec_jobs.pop_front();
      dec_index = 0;
      dec_job.first_offer_cycle = cycle;
      dec_job.back_to_back = last_take_cycle == cycle - 1;
      dec_job.previous = dec_previous;
      if (dec_job.source != null)
        dec_job.source.read_offered = 1;
    end
    dec_valid = dec_job != null;
    if (dec_job == null)
      return;
    dec_tag = dec_job.tag;
    dec_data = dec_job.dec_beats[dec_index];
    dec_last = dec_index == dec_job.beat_count() - 1;
    if (dec_ready !== 1'b1)
      return;

    if (dec_index == 0) begin
      dec_job.first_take_cycle = cycle;
      if (dec_job.source != null)
        dec_job.source.read_started = 1;
    end
    expected_data.push_back(sum_beat(dec_job.skip_of(dec_index), dec_job.dec_beats[dec_index], dec_job.scale,
                                     dec_job.shift));
    expected_last.push_back(dec_last);
    expected_job.push_back(dec_job);
    expected_index.push_back(dec_index);
    dec_index++;
    if (dec_index == dec_job.beat_count()) begin
      dec_job.last_take_cycle = cycle;
      last_take_cycle = cycle;
      if (dec_job.source != null)
        dec_job.source.read_ended = 1;
      dec_previous = dec_job;
      dec_job = null;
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
    ChangeJob job;
    int index;
    sum_ready = 1;
    if (sum_valid !== 1'b1)
      return;
    if (expected_data.size() == 0) begin
      fail($sformatf("sum offered at cycle %0d with no decoder beat to match it", cycle));
      return;
    end
    job = expected_job.pop_front();
    index = expected_index.pop_front();
    if (sum_data !== expected_data[0])
      fail($sformatf("sum %0d of %s (tag %0d): %s", index, job.name, job.tag,
                     first_difference(sum_data, expected_data[0])));
    if (sum_last !== expected_last[0])
      fail($sformatf("sum %0d of %s (tag %0d): sum_last is %b, expected %b", index, job.name, job.tag, sum_last,
                     expected_last[0]));
    void'(expected_data.pop_front());
    void'(expected_last.pop_front());
    if (job.first_sum_cycle < 0)
      job.first_sum_cycle = cycle;
    job.last_sum_cycle = cycle;
    job.sums_taken++;
    if (job.source != null)
      job.source.sums_started = 1;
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

  // STREAM CLOCK GATES
  // A spare load of an input register reaches no port, so the gated clocks of the input and spine
  // registers are counted inside the top against the loads that the ports ask for, and every edge while
  // the stream logic is in reset.
  bit enc_took = 0;
  bit dec_took = 0;
  bit stream_reset;

  assign stream_reset = dut.u_stream_control.rst_n !== 1'b1;

  always @(posedge clk) begin
    enc_took <= enc_valid === 1'b1 && enc_ready === 1'b1;
    dec_took <= dec_valid === 1'b1 && dec_ready === 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_gate_count
    int edges[4] = '{default: 0};         // encoder input, decoder input, encoder spine, decoder spine
    int loads[4] = '{default: 0};
    bit reported[4] = '{default: 0};
    string names[4] = '{"encoder input", "decoder input", "encoder spine", "decoder spine"};

    always @(posedge dut.u_stream_control.g_group[k].enc_input_clk)
      edges[0]++;

    always @(posedge dut.u_stream_control.g_group[k].dec_input_clk)
      edges[1]++;

    always @(posedge dut.u_stream_control.g_group[k].enc_spine_clk)
      edges[2]++;

    always @(posedge dut.u_stream_control.g_group[k].dec_spine_clk)
      edges[3]++;

    always @(posedge clk) begin
      loads[0] += int'(stream_reset || enc_ready === 1'b1);
      loads[1] += int'(stream_reset || dec_ready === 1'b1);
      loads[2] += int'(stream_reset || enc_took);
      loads[3] += int'(stream_reset || dec_took);
    end

    always @(negedge clk) begin
      for (int g = 0; g < 4; g++) begin
        if (edges[g] != loads[g] && !reported[g]) begin
          reported[g] = 1;
          fail($sformatf("group %0d %s register clocked %0d times by cycle %0d, for %0d loads", k, names[g],
                         edges[g], cycle, loads[g]));
        end
      end
    end
  end

  // SCENARIO HELPERS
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
    dec_previous = null;
    dec_valid = 0;
    last_take_cycle = -10;
    expected_data.delete();
    expected_last.delete();
    expected_job.delete();
    expected_index.delete();
    enc_stall = 0;
    enc_stall_max = 0;
    foreach (live[t])
      live[t] = null;
    dma.clear_counts();
    #(period_ns * 0.3);
    rst_n = 1;
    wait (dma_link_up === 1'b1);
    wait_cycles(20);
  endtask

  function automatic Tensor mixed_tensor(int tag, int beats, int zero_percent);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(mixed_beat(zero_percent));
    tensor.compress();
    return tensor;
  endfunction

  function automatic Tensor zero_tensor(int tag, int beats);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back('0);
    tensor.compress();
    return tensor;
  endfunction

  function automatic Tensor dense_tensor(int tag, int beats);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(random_beat(0));
    tensor.compress();
    return tensor;
  endfunction

  // A tensor is done once every beat is taken and the enc_ready stall has not run away.
  task automatic write_tensor(Tensor tensor);
    int waited;
    writer = tensor;
    enc_index = 0;
    waited = 0;
    while (tensor.accepted < tensor.beat_count()) begin
      @(posedge clk);
      waited++;
      if (enc_stall > ENC_STALL_LIMIT) begin
        fail($sformatf("watchdog: enc_ready low for %0d cycles with beat %0d of tag %0d offered", enc_stall,
                       enc_index, tensor.tag));
        writer = null;
        return;
      end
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

  function automatic ChangeJob read_job(string name, Tensor tensor, int tag, int scale, int shift,
                                        bit expect_fast);
    ChangeJob job;
    job = new(name, 5'(tag), tensor, tensor == null ? 4 : tensor.beat_count(), serial++, 8'(scale), 4'(shift));
    job.expect_fast = expect_fast;
    return job;
  endfunction

  task automatic read_all(ChangeJob jobs[$]);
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
  endtask

  // CHANGE REPORT
  // The port gap counts the cycles without a take between the last beat of one tensor and the first of
  // the next, the sum gap the cycles without a sum between their sums.
  int sum_gaps[$];

  task automatic report_jobs(string case_name, ChangeJob jobs[$]);
    ChangeJob job;
    int offer;
    int port_gap;
    int sum_gap;
    string line;
    foreach (jobs[i]) begin
      job = jobs[i];
      if (job.sums_taken != job.beat_count())
        fail($sformatf("case %s: %s (tag %0d) gave %0d sums for %0d beats", case_name, job.name, job.tag,
                       job.sums_taken, job.beat_count()));
      if (job.first_take_cycle < 0)
        continue;
      offer = job.first_take_cycle - job.first_offer_cycle;
      line = $sformatf("case %s: %s tag %0d (%0d beats): first beat taken %0d cycles after its offer", case_name,
                       job.name, job.tag, job.beat_count(), offer);
      if (job.previous != null && job.back_to_back) begin
        port_gap = job.first_take_cycle - job.previous.last_take_cycle - 1;
        sum_gap = job.first_sum_cycle - job.previous.last_sum_cycle - 1;
        line = {line, $sformatf(", offered after the last beat of tag %0d, %0d empty cycles at the port, %0d without a sum",
                                job.previous.tag, port_gap, sum_gap)};
        if (job.expect_fast) begin
          sum_gaps.push_back(sum_gap);
          if (lanes == 16 && sum_gap > SUM_GAP_LIMIT)
            fail($sformatf("case %s: %0d cycles without a sum between tag %0d and tag %0d, limit %0d", case_name,
                           sum_gap, job.previous.tag, job.tag, SUM_GAP_LIMIT));
        end
      end
      $display("%s", line);
      if (job.expect_fast && offer != PORT_CYCLES)
        fail($sformatf("case %s: first beat of tag %0d offered at cycle %0d was taken at cycle %0d, not %0d cycle later",
                       case_name, job.tag, job.first_offer_cycle, job.first_take_cycle, PORT_CYCLES));
    end
  endtask

  task automatic check_errors(string case_name, logic [31:0] expected);
    logic [31:0] value;
    reg_read(REG_ERR, value);
    if (value[2:0] !== expected[2:0])
      fail($sformatf("case %s: ERR reads %b, expected %b", case_name, value[2:0], expected[2:0]));
    if (value[2:0] != 0)
      reg_write(REG_ERR, {29'd0, value[2:0]});
  endtask

  // CASE 1: CONSUMER-LAYER ORDER
  // Four tensors read back to back in the order of their consumer layers. The tags are not in that
  // order, so that the search must go by layer.
  task automatic case_in_order();
    int tags[4] = '{3, 9, 1, 20};
    int beats[4] = '{256, 192, 256, 224};
    Tensor tensors[4];
    ChangeJob jobs[$];
    foreach (tags[i])
      configure(tags[i], 10 + i, 40 + 20 * i, 3 + i);
    foreach (tags[i]) begin
      tensors[i] = mixed_tensor(tags[i], beats[i], 40);
      write_tensor(tensors[i]);
    end
    wait_cycles(60);
    foreach (tags[i])
      expect_state(tags[i], STATE_RESIDENT, "in_order, before the reads");
    foreach (tags[i])
      jobs.push_back(read_job($sformatf("read %0d", i), tensors[i], tags[i], 40 + 20 * i, 3 + i, 1));
    read_all(jobs);
    foreach (jobs[i])
      if (i > 0 && !jobs[i].back_to_back)
        fail($sformatf("case in_order: tag %0d was not offered in the cycle after the last beat before it", tags[i]));
    report_jobs("in_order", jobs);
    foreach (tags[i])
      expect_state(tags[i], STATE_FREE, "in_order, after the reads");
    check_errors("in_order", 0);
  endtask

  // CASE 2: OUT OF ORDER
  // Tags 5, 6 and 7 have the layers 20, 21 and 22 and are read as 5, 7, 6. While tag 5 drains the
  // look-ahead names tag 6, so tag 7 takes the lookup path. Tag 6 is then the only RESIDENT tag, but its
  // layer lies below the reference 22 and the search names only layers at or above it, so tag 6 takes
  // the lookup path as well. Tags 8 and 9 are written afterwards
  // with the layers 26 and 24, and tag 8 is read alone while the look-ahead names tag 9.
  task automatic case_out_of_order();
    int tags[5] = '{5, 6, 7, 8, 9};
    int layers[5] = '{20, 21, 22, 26, 24};
    Tensor tensors[5];
    ChangeJob jobs[$];
    ChangeJob alone[$];
    foreach (tags[i])
      configure(tags[i], layers[i], 90 + 7 * i, i % 5);
    for (int i = 0; i < 3; i++) begin
      tensors[i] = mixed_tensor(tags[i], 160, 40);
      write_tensor(tensors[i]);
    end
    wait_cycles(60);
    jobs.push_back(read_job("first", tensors[0], 5, 90, 0, 1));
    jobs.push_back(read_job("skipped ahead", tensors[2], 7, 104, 2, 0));
    jobs.push_back(read_job("below the reference", tensors[1], 6, 97, 1, 0));
    read_all(jobs);
    report_jobs("out_of_order", jobs);
    if (jobs[1].first_take_cycle - jobs[1].first_offer_cycle == PORT_CYCLES)
      fail("case out_of_order: tag 7 was taken one cycle after its offer while the look-ahead named tag 6");

    for (int i = 3; i < 5; i++) begin
      tensors[i] = mixed_tensor(tags[i], 96, 40);
      write_tensor(tensors[i]);
    end
    wait_cycles(60);
    alone.push_back(read_job("alone", tensors[3], 8, 111, 3, 0));
    read_all(alone);
    report_jobs("out_of_order", alone);
    if (alone[0].first_take_cycle - alone[0].first_offer_cycle == PORT_CYCLES)
      fail("case out_of_order: tag 8 was taken one cycle after its offer while the look-ahead named tag 9");
    check_errors("out_of_order", 0);
  endtask

  // CASE 3: SHORT TENSORS, ZERO TENSOR, FREE TAG AND A NEW SCALE
  // Tensors of 1, 2 and 8 beats and an all-zero tensor are read back to back, then tag 17, which was
  // never written. After a pause the last read holds until tag 19 is RESIDENT and named by the
  // look-ahead, its TCFG gets a new scale and shift, and only then is its first beat offered.
  task automatic case_short();
    int tags[5] = '{10, 11, 12, 13, 18};
    int beats[5] = '{1, 2, 8, 16, 128};
    Tensor tensors[5];
    Tensor changed;
    ChangeJob jobs[$];
    ChangeJob last_jobs[$];
    foreach (tags[i])
      configure(tags[i], 30 + i, 60 + i, i % 3);
    configure(17, 35, 200, 1);
    configure(19, 36, 50, 1);
    foreach (tags[i]) begin
      tensors[i] = i == 3 ? zero_tensor(tags[i], beats[i]) : mixed_tensor(tags[i], beats[i], 40);
      write_tensor(tensors[i]);
    end
    changed = mixed_tensor(19, 96, 30);
    write_tensor(changed);
    wait_cycles(60);

    foreach (tags[i])
      jobs.push_back(read_job($sformatf("%0d beats", beats[i]), tensors[i], tags[i], 60 + i, i % 3, 0));
    jobs.insert(4, read_job("free tag", null, 17, 200, 1, 0));
    read_all(jobs);
    report_jobs("short", jobs);

    wait_cycles(60);
    configure(19, 36, 181, 5);
    wait_cycles(40);
    last_jobs.push_back(read_job("new scale", changed, 19, 181, 5, 1));
    read_all(last_jobs);
    report_jobs("short", last_jobs);
    check_errors("short", ERR_FREE_TAG);
  endtask

  // CASE 4: VICTIM WHILE THE LOOK-AHEAD HOLDS A TAG
  // Tag 4 fills two thirds of the store and is the only RESIDENT tag, so the idle reader's look-ahead
  // holds it. Tag 6 then needs more segments than are free, and its writer must find tag 4 as its victim.
  task automatic case_victim();
    Tensor held;
    Tensor tensor;
    ChangeJob jobs[$];
    int waited;
    configure(4, 40, 77, 3);
    configure(6, 41, 33, 0);
    held = dense_tensor(4, 600);
    tensor = dense_tensor(6, 420);
    $display("case victim: tag 4 has %0d lines a slice, tag 6 has %0d, the store %0d", held.line_count[0],
             tensor.line_count[0], SEGMENTS_PER_SLICE * LINES_PER_SEGMENT);
    write_tensor(held);
    wait_cycles(60);
    expect_state(4, STATE_RESIDENT, "victim, before the second write");
    write_tensor(tensor);
    $display("case victim: enc_ready low for at most %0d cycles in a row", enc_stall_max);
    waited = 0;
    while (dma.write_done_count[4] == 0 && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    if (dma.spills_started[4] != 1 || dma.spills_started[6] != 0)
      fail($sformatf("case victim: %0d spills of tag 4 and %0d of tag 6, expected one of tag 4 alone",
                     dma.spills_started[4], dma.spills_started[6]));
    if (dma.write_done_count[4] == 0)
      fail("case victim: tag 4 was never acknowledged by WRITE_DONE");
    expect_state(4, STATE_SPILLED, "victim, after the second write");
    expect_state(6, STATE_RESIDENT, "victim, after the second write");

    jobs.push_back(read_job("written second", tensor, 6, 33, 0, 0));
    jobs.push_back(read_job("victim", held, 4, 77, 3, 0));
    read_all(jobs);
    report_jobs("victim", jobs);
    $display("case victim: %0d lines spilled, %0d fetched", dma.spill_lines, dma.fetch_lines);
    expect_state(4, STATE_FREE, "victim, after the reads");
    check_errors("victim", 0);
  endtask

  task automatic run_case(string name);
    int failures_before;
    failures_before = failures;
    reset_block();
    case (name)
      "in_order": case_in_order();
      "out_of_order": case_out_of_order();
      "short": case_short();
      "victim": case_victim();
      default: fail($sformatf("no case named %s", name));
    endcase
    $display("case %s: %s", name, failures == failures_before ? "passed" : "FAILED");
  endtask

  // WATCHDOG
  initial begin
    #(1_000_000.0 * period_ns);
    fail("watchdog: the run did not end");
    $display("tensor change FAILED");
    $fatal(1);
  end

  // SCENARIO
  initial begin
    string only;
    string cases[$];
    string gaps;
    logic [31:0] value;

    seed_random(3);
    cases = '{"in_order", "out_of_order", "short", "victim"};
    if ($value$plusargs("case=%s", only))
      cases = '{only};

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
    $display("tensor change: %0d lanes", lanes);

    foreach (cases[i])
      run_case(cases[i]);

    gaps = "";
    foreach (sum_gaps[i])
      gaps = {gaps, $sformatf(" %0d", sum_gaps[i])};
    $display("tensor change: cycles without a sum at the look-ahead changes:%s%s", gaps,
             lanes == 16 ? $sformatf(" (limit %0d)", SUM_GAP_LIMIT) : " (not bounded at 8 lanes)");
    $display("tensor change: %0d edges of the 16 stream clock gates in %0d cycles",
             g_gate_count[0].edges.sum() + g_gate_count[1].edges.sum() + g_gate_count[2].edges.sum()
             + g_gate_count[3].edges.sum(), cycle);
    if (error_count != 0)
      fail($sformatf("%0d errors from the DMA model or the register host", error_count));

    if (failures == 0)
      $display("tensor change PASSED: %0d cycles", cycle);
    else begin
      $display("tensor change FAILED: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
