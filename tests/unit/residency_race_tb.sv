`timescale 1ns/1ps

module residency_race_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int STEP_LIMIT = 60000;
  localparam int ENC_STALL_LIMIT = 20000;
  localparam int RELEASE_SPAN = 48;       // delays of the held encoder beat that the runs sweep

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

  int lanes = 0;
  int failures = 0;
  int cycle = 0;
  int serial = 0;
  string run_name = "";
  string check_name = "";                 // prefix of the failure messages of the case

  function automatic void fail(string message);
    failures++;
    $display("residency race: %s: %s: %s", check_name, run_name, message);
  endfunction

  // ENCODER STREAM
  Tensor writer;
  int enc_index = 0;
  int enc_stall = 0;
  int enc_held = -1;                      // beat not offered until released, -1 for none

  function automatic void step_encoder();
    enc_valid = writer != null && enc_index < writer.beat_count() && enc_index != enc_held;
    if (!enc_valid)
      return;
    enc_data = writer.beats[enc_index];
    enc_tag = writer.tag;
    enc_last = enc_index == writer.beat_count() - 1;
    if (enc_ready !== 1'b1) begin
      enc_stall++;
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
  ReadJob dec_jobs[$];
  ReadJob dec_job;
  int dec_index = 0;
  int sum_percent = 100;                  // chance of sum_ready in a cycle
  int dec_allowed = -1;                   // beats of the tensor that may be offered, -1 for all
  beat_t expected_data[$];
  bit expected_last[$];
  ReadJob expected_job[$];
  int expected_index[$];
  int sum_errors = 0;

  function automatic void step_decoder();
    if (dec_job == null && dec_jobs.size() > 0) begin
      dec_job = dec_jobs.pop_front();
      dec_index = 0;
      dec_job.first_offer_cycle = cycle;
      if (dec_job.source != null)
        dec_job.source.read_offered = 1;
    end
    dec_valid = dec_job != null && (dec_allowed < 0 || dec_index < dec_allowed);
    if (!dec_valid)
      return;
    dec_tag = dec_job.tag;
    dec_data = dec_job.dec_beats[dec_index];
    dec_last = dec_index == dec_job.beat_count() - 1;
    if (dec_ready !== 1'b1)
      return;
    if (dec_index == 0 && dec_job.source != null)
      dec_job.source.read_started = 1;
    expected_data.push_back(sum_beat(dec_job.skip_of(dec_index), dec_job.dec_beats[dec_index], dec_job.scale,
                                     dec_job.shift));
    expected_last.push_back(dec_last);
    expected_job.push_back(dec_job);
    expected_index.push_back(dec_index);
    dec_index++;
    if (dec_index == dec_job.beat_count()) begin
      if (dec_job.source != null)
        dec_job.source.read_ended = 1;
      dec_job = null;
    end
  endfunction

  function automatic string first_difference(beat_t actual, beat_t expected);
    for (int c = 0; c < 64; c++)
      if (actual[8*c +: 8] !== expected[8*c +: 8])
        return $sformatf("channel %0d is %h, expected %h", c, actual[8*c +: 8], expected[8*c +: 8]);
    return "no byte differs";
  endfunction

  // Only the first few wrong sums of a run are printed.
  function automatic void step_sums();
    ReadJob job;
    int index;
    sum_ready = chance(sum_percent);
    if (sum_valid === 1'b1 && sum_ready) begin
      if (expected_data.size() == 0)
        fail($sformatf("sum offered at cycle %0d with no decoder beat to match it", cycle));
      else begin
        job = expected_job.pop_front();
        index = expected_index.pop_front();
        if (sum_data !== expected_data[0] || sum_last !== expected_last[0]) begin
          sum_errors++;
          if (sum_errors <= 3)
            fail($sformatf("sum %0d of tag %0d at cycle %0d: %s, sum_last %b", index, job.tag, cycle,
                           first_difference(sum_data, expected_data[0]), sum_last));
        end
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        job.sums_taken++;
        if (job.source != null)
          job.source.sums_started = 1;
      end
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    bench_cycle = cycle;
    if (rst_n === 1'b1) begin
      step_encoder();
      step_decoder();
      step_sums();
    end
  end

  // SEGMENT OWNERS
  // Every take and free of a segment is followed inside the top, so that a segment that sits in two
  // chains shows when one of them frees it: a spill must free a segment of its own tag, and no free
  // segment is freed or taken twice.
  typedef enum {
    OWNER_NONE,
    OWNER_WRITER,
    OWNER_REFETCH
  } owner_t;

  owner_t owner[4][64];
  logic [4:0] owner_tag[4][64];

  logic [3:0]  writer_take;
  logic [3:0]  refetch_take;
  logic [23:0] take_segment;
  logic [4:0]  writer_tag;
  logic [4:0]  refetch_tag;
  logic        spill_free;
  logic [1:0]  spill_free_slice;
  logic [5:0]  spill_free_segment;
  logic [4:0]  spill_tag;
  logic [3:0]  read_free;
  logic [23:0] read_free_segment;
  logic [3:0]  slice_close;
  logic [27:0] writer_closed;
  logic        head_begin;
  logic [3:0]  writer_full;               // the writer holds two grants in the slice

  assign writer_take = dut.u_residency_control.writer_take;
  assign refetch_take = dut.u_residency_control.refetch_take;
  assign take_segment = dut.u_residency_control.alloc_id;
  assign writer_tag = dut.u_residency_control.writer_tag;
  assign refetch_tag = dut.u_residency_control.refetch_tag;
  assign spill_free = dut.u_residency_control.spill_free_valid;
  assign spill_free_slice = dut.u_residency_control.spill_free_slice;
  assign spill_free_segment = dut.u_residency_control.spill_free_id;
  assign spill_tag = dut.u_residency_control.u_spill.tag;
  assign read_free = dut.rfree_valid;
  assign read_free_segment = dut.rfree_id;
  assign slice_close = dut.u_residency_control.wclose_valid;
  assign writer_closed = dut.u_residency_control.writer_closed;
  assign head_begin = dut.u_residency_control.u_writer.head_begin;

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign writer_full[k] = dut.u_residency_control.u_writer.g_slice[k].outstanding == 2'd2;
  end

  int owner_errors = 0;
  int race_windows = 0;                   // head spill frees the slice's one closed segment as it closes another
  int lone_free_cycle = -1;               // first such free of the run, with or without a close
  int lone_free_slice = 0;
  int head_starts = 0;
  int read_frees[4];
  int close_cycles[4][$];
  int take_windows = 0;                   // refetch take in a slice while the writer waits for a grant there
  bit writing = 0;
  bit trace = 0;                          // print every spill free, from the plusarg trace_frees

  function automatic void clear_owners();
    foreach (owner[k, s])
      owner[k][s] = OWNER_NONE;
  endfunction

  function automatic void owner_error(string message);
    owner_errors++;
    if (owner_errors <= 3)
      fail(message);
  endfunction

  function automatic void free_segment(int slice, int segment, string by, bit by_spill);
    if (owner[slice][segment] == OWNER_NONE)
      owner_error($sformatf("%s freed segment %0d of slice %0d at cycle %0d, which was free", by, segment, slice, cycle));
    else if (by_spill && owner[slice][segment] == OWNER_REFETCH && owner_tag[slice][segment] != spill_tag)
      owner_error($sformatf("%s of tag %0d freed segment %0d of slice %0d at cycle %0d, which the refetch of tag %0d holds",
                            by, spill_tag, segment, slice, cycle, owner_tag[slice][segment]));
    owner[slice][segment] = OWNER_NONE;
  endfunction

  function automatic void sample();
    int segment;
    if (spill_free === 1'b1) begin
      if (trace)
        $display("cycle %0d: spill of tag %0d frees slice %0d segment %0d, %0d closed, close %b, writer full %b",
                 cycle, spill_tag, spill_free_slice, spill_free_segment, writer_closed[7*spill_free_slice +: 7],
                 slice_close[spill_free_slice], writer_full[spill_free_slice]);
      if (slice_close[spill_free_slice] === 1'b1 && writer_closed[7*spill_free_slice +: 7] == 7'd1)
        race_windows++;
      if (spill_tag == writer_tag && writer_closed[7*spill_free_slice +: 7] == 7'd1 && lone_free_cycle < 0) begin
        lone_free_cycle = cycle;
        lone_free_slice = int'(spill_free_slice);
      end
      free_segment(int'(spill_free_slice), int'(spill_free_segment), "the spill", 1);
    end
    if (head_begin === 1'b1)
      head_starts++;
    for (int k = 0; k < 4; k++) begin
      if (trace && slice_close[k] === 1'b1)
        $display("cycle %0d: slice %0d closes, %0d closed", cycle, k, writer_closed[7*k +: 7]);
      if (slice_close[k] === 1'b1)
        close_cycles[k].push_back(cycle);
      segment = int'(take_segment[6*k +: 6]);
      if (read_free[k] === 1'b1) begin
        read_frees[k]++;
        free_segment(k, int'(read_free_segment[6*k +: 6]), "the read", 0);
      end
      if (writer_take[k] === 1'b1 || refetch_take[k] === 1'b1) begin
        if (owner[k][segment] != OWNER_NONE)
          owner_error($sformatf("segment %0d of slice %0d taken at cycle %0d while it is held", segment, k, cycle));
        owner[k][segment] = writer_take[k] === 1'b1 ? OWNER_WRITER : OWNER_REFETCH;
        owner_tag[k][segment] = writer_take[k] === 1'b1 ? writer_tag : refetch_tag;
      end
      if (writing && refetch_take[k] === 1'b1 && writer_full[k] !== 1'b1)
        take_windows++;
    end
  endfunction

  // Sampled a quarter period after the falling edge, once the bench has driven its inputs.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (rst_n !== 1'b1)
      clear_owners();
    else
      sample();
  end

  // SPILL_LINE MONITOR
  Tensor expected_tensor[32];
  int spill_lines_seen[32];
  bit watch_spills = 0;                   // any SPILL_LINE is an eviction
  int needless_spills = 0;
  int first_needless_cycle = -1;
  string first_needless = "";
  int line_errors = 0;

  always @(negedge clk) begin
    Tensor tensor;
    int slice;
    int line;
    #(period_ns / 4.0);
    if (rst_n === 1'b1 && dma_tx_valid === 1'b1 && dma_tx_kind === SPILL_LINE) begin
      tensor = expected_tensor[dma_tx_tag];
      slice = int'(dma_tx_slice);
      line = int'(dma_tx_line);
      spill_lines_seen[dma_tx_tag]++;
      if (tensor == null) begin
        line_errors++;
        fail($sformatf("SPILL_LINE of tag %0d slice %0d line %0d at cycle %0d, a tag the bench did not write",
                       dma_tx_tag, slice, line, cycle));
      end else if (line >= tensor.line_count[slice]) begin
        line_errors++;
        if (line_errors <= 3)
          fail($sformatf("SPILL_LINE of tag %0d slice %0d line %0d at cycle %0d, beyond the part of %0d lines",
                         dma_tx_tag, slice, line, cycle, tensor.line_count[slice]));
      end else if (dma_tx_data !== tensor.lines[slice][line]) begin
        line_errors++;
        if (line_errors <= 3)
          fail($sformatf("SPILL_LINE of tag %0d slice %0d line %0d at cycle %0d carries data that is not its own%s",
                         dma_tx_tag, slice, line, cycle, origin_of(dma_tx_data, slice)));
      end
      if (watch_spills) begin
        needless_spills++;
        if (first_needless_cycle < 0) begin
          first_needless_cycle = cycle;
          first_needless = $sformatf("tag %0d slice %0d line %0d", dma_tx_tag, slice, line);
        end
      end
    end
  end

  // Names the tensor line that a wrong SPILL_LINE carries, if it is one the bench wrote.
  function automatic string origin_of(line_t data, int slice);
    foreach (expected_tensor[t])
      if (expected_tensor[t] != null)
        foreach (expected_tensor[t].lines[slice][n])
          if (expected_tensor[t].lines[slice][n] === data)
            return $sformatf(" (line %0d of tag %0d)", n, t);
    return "";
  endfunction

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

  task automatic tag_state(int tag, output int state);
    logic [31:0] value;
    reg_read(REG_TSTAT + 12'(4 * tag), value);
    state = int'(value[2:0]);
  endtask

  task automatic expect_state(int tag, int state, string what);
    int actual;
    tag_state(tag, actual);
    if (actual != state)
      fail($sformatf("%s: tag %0d is in state %0d, expected %0d", what, tag, actual, state));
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
    foreach (live[t]) begin
      live[t] = null;
      expected_tensor[t] = null;
      spill_lines_seen[t] = 0;
    end
    dma.clear_counts();
    enc_held = -1;
    dec_allowed = -1;
    lone_free_cycle = -1;
    head_starts = 0;
    foreach (close_cycles[k]) begin
      close_cycles[k].delete();
      read_frees[k] = 0;
    end
    watch_spills = 0;
    needless_spills = 0;
    first_needless_cycle = -1;
    sum_errors = 0;
    owner_errors = 0;
    line_errors = 0;
    #(period_ns * 0.3);
    rst_n = 1;
    wait (dma_link_up === 1'b1);
    wait_cycles(20);
  endtask

  function automatic Tensor dense_tensor(int tag, int beats);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(random_beat(0));
    tensor.compress();
    expected_tensor[tag] = tensor;
    return tensor;
  endfunction

  function automatic Tensor mixed_tensor(int tag, int beats);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(mixed_beat(40));
    tensor.compress();
    expected_tensor[tag] = tensor;
    return tensor;
  endfunction

  function automatic ReadJob read_job(Tensor tensor, int scale, int shift);
    ReadJob job;
    job = new(tensor.tag, tensor, tensor.beat_count(), serial++);
    job.scale = 8'(scale);
    job.shift = 4'(shift);
    return job;
  endfunction

  // Starts a tensor and returns at once.
  function automatic void start_write(Tensor tensor);
    writer = tensor;
    enc_index = 0;
    enc_stall = 0;
  endfunction

  task automatic finish_write(Tensor tensor);
    int waited;
    waited = 0;
    while (tensor.accepted < tensor.beat_count()) begin
      @(posedge clk);
      waited++;
      if (enc_stall > ENC_STALL_LIMIT || waited > STEP_LIMIT) begin
        fail($sformatf("tag %0d has %0d of %0d beats taken after %0d cycles", tensor.tag, tensor.accepted,
                       tensor.beat_count(), waited));
        writer = null;
        return;
      end
    end
    @(posedge clk);
    writer = null;
  endtask

  task automatic write_tensor(Tensor tensor);
    start_write(tensor);
    finish_write(tensor);
  endtask

  task automatic finish_reads();
    int waited;
    waited = 0;
    while (dec_jobs.size() > 0 || dec_job != null || expected_data.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("reads not done after %0d cycles: %0d sums outstanding", STEP_LIMIT, expected_data.size()));
        dec_jobs.delete();
        dec_job = null;
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_write_done(int tag);
    int waited;
    waited = 0;
    while (dma.write_done_count[tag] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("no WRITE_DONE for tag %0d after %0d cycles", tag, STEP_LIMIT));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_state(int tag, int state, string what);
    int actual;
    for (int i = 0; i < 200; i++) begin
      tag_state(tag, actual);
      if (actual == state)
        return;
      wait_cycles(50);
    end
    fail($sformatf("%s: tag %0d is in state %0d, not %0d, after 200 reads", what, tag, actual, state));
  endtask

  task automatic check_clean(string what);
    logic [31:0] value;
    reg_read(REG_ERR, value);
    if (value[2:0] != 0)
      fail($sformatf("%s: ERR reads %b", what, value[2:0]));
    if (error_count != 0)
      fail($sformatf("%s: %0d errors from the DMA model or the register host", what, error_count));
  endtask

  // DMA SETTINGS
  // Drawn before the reset, because the model grants its credits at link-up.
  function automatic void draw_dma();
    dma.buffer_depth = random_range(2, 8);
    dma.write_delay_min = random_range(1, 4);
    dma.write_delay_max = dma.write_delay_min + random_range(0, 6);
    dma.read_delay_min = random_range(1, 4);
    dma.read_delay_max = dma.read_delay_min + random_range(0, 8);
    dma.take_stall_percent = random_range(0, 1) * random_range(0, 30);
  endfunction

  function automatic string dma_text();
    return $sformatf("DMA with %0d credits, write delay %0d to %0d, read delay %0d to %0d, %0d%% take stalls",
                     dma.buffer_depth, dma.write_delay_min, dma.write_delay_max, dma.read_delay_min,
                     dma.read_delay_max, dma.take_stall_percent);
  endfunction

  // CASE TWO_CHAINS
  // Tag 10 evicts tag 12 from segment 0, fills the store and ends in segment 0. Its read stops just
  // short of freeing its second segment, so tag 11 starts in a full store with no victim, closes one
  // segment a slice and spills it from its head as the only closed one. As that spill starts the read
  // frees one more segment, which tag 11 fills but for the beat that completes its last line. That
  // beat is released after a delay that the runs sweep, so in one of them the close falls in the
  // cycle of the spill's LINK test. A head taken from link 0 is tag 10's last segment, still unread.
  task automatic case_two_chains(int seed);
    Tensor evicted;
    Tensor first;
    Tensor second;
    int delay;
    int waited;
    int windows_before;

    configure(10, 30, 90, 2);
    configure(11, 31, 150, 4);
    configure(12, 40, 70, 3);
    evicted = dense_tensor(12, random_range(1, 12));
    first = dense_tensor(10, random_range(897, 910));
    second = dense_tensor(11, random_range(150, 400));
    delay = seed % RELEASE_SPAN;
    $display("residency race: %s: tag 10 has %0d lines a slice, tag 11 %0d, last line of tag 11's second segment released %0d cycles after the head spill starts, %s",
             run_name, first.line_count[0], second.line_count[0], delay, dma_text());

    // store full of tag 10
    write_tensor(evicted);
    write_tensor(first);
    wait_state(10, STATE_RESIDENT, "after its write");
    expect_state(12, STATE_SPILLED, "after the write of tag 10");

    // read of tag 10 short of its second segment
    // The read frees a segment some lines ahead of the decoder, so the decoder is stepped one beat
    // at a time until the first free and then given one beat less than a segment.
    sum_percent = 100;
    dec_allowed = 0;
    dec_jobs.push_back(read_job(first, 90, 2));
    waited = 0;
    while (read_frees[0] == 0 && waited < STEP_LIMIT) begin
      dec_allowed++;
      wait_cycles(16);
      waited += 16;
    end
    dec_allowed += beats_for_lines(first, 2 * LINES_PER_SEGMENT) - beats_for_lines(first, LINES_PER_SEGMENT) - 1;
    wait_cycles(40);
    if (read_frees[0] != 1) begin
      fail($sformatf("the read of tag 10 freed %0d segments of slice 0 after %0d beats, not one", read_frees[0],
                     dec_index));
      dec_allowed = -1;
      return;
    end

    // tag 11 into the full store
    windows_before = race_windows;
    head_starts = 0;
    foreach (close_cycles[k])
      close_cycles[k].delete();
    enc_held = beats_for_lines(second, 2 * LINES_PER_SEGMENT) - 1;
    start_write(second);
    waited = 0;
    while (head_starts == 0 && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (head_starts == 0)
      fail("no head spill of tag 11 started");
    dec_allowed += 2;
    wait_cycles(delay);
    enc_held = -1;
    waited = 0;
    while (close_cycles[0].size() < 2 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    dec_allowed = -1;
    finish_write(second);
    finish_reads();
    wait_write_done(11);
    if (lone_free_cycle < 0)
      $display("residency race: %s: no head spill freed the slice's only closed segment", run_name);
    else
      $display("residency race: %s: a head spill freed the only closed segment of slice %0d at cycle %0d, the nearest close of the slice is %0d cycles later",
               run_name, lone_free_slice, lone_free_cycle, nearest_close());
    if (race_windows > windows_before)
      $display("residency race: %s: %0d head spills freed the slice's only closed segment as it closed another",
               run_name, race_windows - windows_before);
    expect_state(11, STATE_SPILLED, "after its write");
    expect_state(10, STATE_FREE, "after its read");

    sum_percent = random_range(40, 100);
    dec_jobs.push_back(read_job(second, 150, 4));
    dec_jobs.push_back(read_job(evicted, 70, 3));
    finish_reads();
    for (int t = 10; t <= 12; t++)
      expect_state(t, STATE_FREE, "after its read");
    check_clean("after the reads");
  endtask

  // Beats of a tensor after which slice 0 holds the given number of lines.
  function automatic int beats_for_lines(Tensor tensor, int lines);
    int bytes;
    bytes = 0;
    foreach (tensor.beats[i]) begin
      bytes += 2;
      for (int j = 0; j < 16; j++)
        if (tensor.beats[i][8*j +: 8] != 8'h00)
          bytes++;
      if (bytes >= 32 * lines)
        return i + 1;
    end
    return tensor.beat_count();
  endfunction

  // Signed distance from the first free of a slice's only closed segment to the nearest close there.
  function automatic int nearest_close();
    int best;
    int offset;
    best = STEP_LIMIT;
    foreach (close_cycles[lone_free_slice][i]) begin
      offset = close_cycles[lone_free_slice][i] - lone_free_cycle;
      if ((offset < 0 ? -offset : offset) < (best < 0 ? -best : best))
        best = offset;
    end
    return best;
  endfunction

  // CASE NEEDLESS_EVICTION
  // Tag 9 is evicted by a large tensor that is then read, so the store is empty but for the short
  // RESIDENT tags 1 to 4. Its prefetch then starts, and tags 10 to 15 are written while its lines
  // stream in. With about 50 free segments in every slice nothing may be spilled.
  task automatic case_needless_eviction(int seed);
    Tensor prefetched;
    Tensor filler;
    Tensor early[4];
    Tensor late[6];
    logic [31:0] value;
    int offset;
    int waited;
    int windows_before;
    string free_text;

    configure(9, 15, 70, 3);
    configure(20, 12, 60, 2);
    for (int i = 0; i < 4; i++)
      configure(1 + i, 20 + i, 40 + i, 1);
    for (int i = 0; i < 6; i++)
      configure(10 + i, 20 + i, 50 + i, 2);
    prefetched = mixed_tensor(9, random_range(150, 350));
    filler = dense_tensor(20, 880);
    offset = random_range(0, 40);
    $display("residency race: %s: tag 9 has %0d lines a slice, writes %0d cycles after the first FETCH_LINE, %s",
             run_name, prefetched.line_count[0], offset, dma_text());

    // tag 9 evicted, store emptied
    write_tensor(prefetched);
    write_tensor(filler);
    wait_write_done(9);
    dec_jobs.push_back(read_job(filler, 60, 2));
    finish_reads();
    expect_state(9, STATE_SPILLED, "before the prefetch");
    expect_state(20, STATE_FREE, "before the prefetch");

    for (int i = 0; i < 4; i++) begin
      early[i] = mixed_tensor(1 + i, random_range(3, 40));
      write_tensor(early[i]);
    end
    wait_cycles(40);
    for (int i = 0; i < 4; i++)
      expect_state(1 + i, STATE_RESIDENT, "before the prefetch");
    for (int i = 0; i < 6; i++)
      late[i] = mixed_tensor(10 + i, random_range(3, 60));

    // prefetch and writes
    watch_spills = 1;
    windows_before = take_windows;
    reg_write(REG_LAYER, 32'h0000_000F);
    waited = 0;
    while (dma.lines_fetched[9] == 0 && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (dma.lines_fetched[9] == 0) begin
      fail("the prefetch of tag 9 sent no FETCH_LINE");
      return;
    end
    wait_cycles(offset);
    writing = 1;
    fork
      begin
        foreach (late[i])
          write_tensor(late[i]);
        writing = 0;
      end
      begin
        while (first_needless_cycle < 0 && writing)
          @(posedge clk);
        if (first_needless_cycle >= 0) begin
          reg_read(REG_FREE, value);
          free_text = $sformatf("FREE reads 0x%08h after it", value);
        end
      end
    join
    if (lines_fetched_before_end(prefetched))
      $display("residency race: %s: the writes of tags 10 to 15 ended while the prefetch still streamed",
               run_name);
    $display("residency race: %s: %0d refetch takes in a slice in which the writer waited for a grant",
             run_name, take_windows - windows_before);

    wait_state(9, STATE_RESIDENT, "after the prefetch");
    watch_spills = 0;
    if (needless_spills > 0)
      fail($sformatf("%0d SPILL_LINE flits while the prefetch ran and the store was nearly empty, the first (%s) at cycle %0d, %s",
                     needless_spills, first_needless, first_needless_cycle, free_text));
    for (int i = 0; i < 4; i++)
      expect_state(1 + i, STATE_RESIDENT, "after the writes");
    for (int i = 0; i < 6; i++)
      expect_state(10 + i, STATE_RESIDENT, "after the writes");
    reg_read(REG_FREE, value);
    $display("residency race: %s: FREE reads 0x%08h after the writes", run_name, value);

    dec_jobs.push_back(read_job(prefetched, 70, 3));
    foreach (late[i])
      dec_jobs.push_back(read_job(late[i], 50 + i, 2));
    finish_reads();
    expect_state(9, STATE_FREE, "after its read");
    check_clean("after the reads");
  endtask

  function automatic bit lines_fetched_before_end(Tensor tensor);
    return dma.lines_fetched[tensor.tag] < tensor.line_count[0] + tensor.line_count[1] + tensor.line_count[2]
           + tensor.line_count[3];
  endfunction

  // The DMA model ends the simulation after 20 errors.
  bit verdict = 0;

  final
    if (!verdict)
      $display("residency race FAILED: %s, %s, the simulation ended before the verdict", check_name, run_name);

  // WATCHDOG
  initial begin
    #(3_000_000.0 * period_ns);
    fail("watchdog: the run did not end");
    verdict = 1;
    $display("residency race FAILED: watchdog");
    $fatal(1);
  end

  // SCENARIO
  initial begin
    string name;
    int runs;
    int first_seed;
    int failed_runs;
    int window_runs;
    int window_target;
    int windows_before;
    int failures_before;
    logic [31:0] value;

    name = "two_chains";
    runs = 8;
    first_seed = 1;
    window_target = 0;
    trace = $test$plusargs("trace_frees");
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("seed=%d", first_seed));
    void'($value$plusargs("windows=%d", window_target));
    if (name == "two_chains")
      check_name = "two chains";
    else if (name == "needless_eviction")
      check_name = "needless eviction";
    else begin
      verdict = 1;
      $display("residency race FAILED: no case named %s", name);
      $fatal(1);
    end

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
    $display("residency race: %0d lanes, case %s, %0d runs from seed %0d", lanes, name, runs, first_seed);

    failed_runs = 0;
    window_runs = 0;
    for (int seed = first_seed; seed < first_seed + runs; seed++) begin
      seed_random(seed);
      run_name = $sformatf("seed %0d", seed);
      failures_before = failures;
      windows_before = name == "two_chains" ? race_windows : take_windows;
      draw_dma();
      // The head spill's last line reads then wait for credits until tag 11's buffered lines are
      // written, so that the released beat alone moves the close against the LINK test.
      if (name == "two_chains") begin
        dma.buffer_depth = 3;
        dma.take_stall_percent = 0;
      end
      reset_block();
      if (name == "two_chains")
        case_two_chains(seed);
      else
        case_needless_eviction(seed);
      if ((name == "two_chains" ? race_windows : take_windows) > windows_before)
        window_runs++;
      if (failures != failures_before)
        failed_runs++;
      $display("residency race: %s: %s", run_name, failures == failures_before ? "passed" : "FAILED");
      // The DMA model ends the simulation after 20 errors, so a failing run is the last.
      if (error_count != 0)
        break;
      if (window_target > 0 && window_runs >= window_target) begin
        runs = seed - first_seed + 1;
        break;
      end
    end

    $display("residency race: %0d of %0d runs entered the race window", window_runs, runs);
    verdict = 1;
    if (failures == 0)
      $display("residency race PASSED: %s, %0d lanes, %0d runs, %0d in the race window", check_name, lanes, runs,
               window_runs);
    else begin
      $display("residency race FAILED: %s, %0d lanes, %0d failed runs, %0d failures", check_name, lanes, failed_runs,
               failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
