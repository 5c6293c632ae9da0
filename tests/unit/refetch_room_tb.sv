`timescale 1ns/1ps

module refetch_room_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int STEP_LIMIT = 60000;
  localparam int ENC_STALL_LIMIT = 20000;
  localparam int REFETCH_TAG = 9;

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

  function automatic void fail(string message);
    failures++;
    $display("refetch room: %s: %s", run_name, message);
  endfunction

  // ENCODER STREAM
  Tensor writer;
  int enc_index = 0;
  int enc_stall = 0;
  int overlap_beats = 0;                  // beats of tags 10 to 15 taken while the refetch streamed
  int overlap_tensors = 0;                // of which first beats
  int first_overlap_cycle = -1;

  function automatic void step_encoder();
    enc_valid = writer != null && enc_index < writer.beat_count();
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
    if (writer.tag >= 10 && writer.tag <= 15 && streaming()) begin
      overlap_beats++;
      if (enc_index == 0)
        overlap_tensors++;
      if (first_overlap_cycle < 0)
        first_overlap_cycle = cycle;
    end
    writer.accepted++;
    enc_index++;
  endfunction

  // DECODER STREAM
  ReadJob dec_jobs[$];
  ReadJob dec_job;
  int dec_index = 0;
  int sum_percent = 100;                  // chance of sum_ready in a cycle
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
    dec_valid = dec_job != null;
    if (dec_job == null)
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

  // REFETCH MONITOR
  // The demand refetch of tag 9 as seen on the DMA link: its FETCH_HDR after the decoder's offer,
  // its HDR_DATA and its LINE_DATA flits.
  Tensor refetched;
  int header_cycle = -1;
  int header_data_cycle = -1;
  int lines_in = 0;
  int last_line_cycle = -1;

  function automatic int total_lines(Tensor tensor);
    return tensor.line_count[0] + tensor.line_count[1] + tensor.line_count[2] + tensor.line_count[3];
  endfunction

  function automatic bit streaming();
    return refetched != null && header_cycle >= 0 && lines_in < total_lines(refetched);
  endfunction

  // Sampled a quarter period after the falling edge, once both sides have driven the link.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (rst_n === 1'b1 && refetched != null && refetched.read_offered) begin
      if (dma_tx_valid === 1'b1 && dma_tx_kind === FETCH_HDR && dma_tx_tag === 5'(REFETCH_TAG)
          && header_cycle < 0)
        header_cycle = cycle;
      if (dma_rx_valid === 1'b1 && dma_rx_tag === 5'(REFETCH_TAG) && header_cycle >= 0) begin
        if (dma_rx_kind === HDR_DATA && header_data_cycle < 0)
          header_data_cycle = cycle;
        if (dma_rx_kind === LINE_DATA) begin
          lines_in++;
          last_line_cycle = cycle;
        end
      end
    end
  end

  // SPILL_LINE MONITOR
  // While the watch is on, every SPILL_LINE is an eviction. The DMA model checks the data of each.
  bit watch_spills = 0;
  int spill_lines = 0;
  int first_spill_cycle = -1;
  string first_spill = "";
  bit evicted[32];
  int evicted_tags[$];

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (rst_n === 1'b1 && watch_spills && dma_tx_valid === 1'b1 && dma_tx_kind === SPILL_LINE) begin
      spill_lines++;
      if (first_spill_cycle < 0) begin
        first_spill_cycle = cycle;
        first_spill = $sformatf("tag %0d slice %0d line %0d", dma_tx_tag, dma_tx_slice, dma_tx_line);
      end
      if (!evicted[dma_tx_tag]) begin
        evicted[dma_tx_tag] = 1;
        evicted_tags.push_back(int'(dma_tx_tag));
      end
    end
  end

  function automatic string tag_list(int tags[$]);
    string text;
    text = "";
    foreach (tags[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", tags[i])};
    return text;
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

  task automatic expect_state(int tag, int state, string what);
    logic [31:0] value;
    reg_read(REG_TSTAT + 12'(4 * tag), value);
    if (int'(value[2:0]) != state)
      fail($sformatf("%s: tag %0d is in state %0d, expected %0d", what, tag, value[2:0], state));
  endtask

  function automatic string free_text(logic [31:0] value);
    return $sformatf("0x%08h (%0d %0d %0d %0d free segments in slices 0 to 3)", value, value[6:0], value[14:8],
                     value[22:16], value[30:24]);
  endfunction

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
      evicted[t] = 0;
    end
    dma.clear_counts();
    refetched = null;
    header_cycle = -1;
    header_data_cycle = -1;
    lines_in = 0;
    last_line_cycle = -1;
    overlap_beats = 0;
    overlap_tensors = 0;
    first_overlap_cycle = -1;
    watch_spills = 0;
    spill_lines = 0;
    first_spill_cycle = -1;
    evicted_tags.delete();
    sum_errors = 0;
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
    return tensor;
  endfunction

  function automatic Tensor mixed_tensor(int tag, int beats);
    Tensor tensor;
    tensor = new(5'(tag), serial++);
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(mixed_beat(40));
    tensor.compress();
    return tensor;
  endfunction

  function automatic ReadJob read_job(Tensor tensor, int scale, int shift);
    ReadJob job;
    job = new(tensor.tag, tensor, tensor.beat_count(), serial++);
    job.scale = 8'(scale);
    job.shift = 4'(shift);
    return job;
  endfunction

  task automatic write_tensor(Tensor tensor);
    int waited;
    writer = tensor;
    enc_index = 0;
    enc_stall = 0;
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

  // THE CASE
  // Tag 9 is evicted by a large tensor that is then read, so the store is empty but for the short
  // RESIDENT tags 1 to 4. LAYER 200 with distance 0 makes no prefetch due. The decoder then reads
  // tag 9, whose demand refetch streams while tags 10 to 15 are written. Every tensor of the case
  // fits the store at once with room to spare, so any SPILL_LINE meanwhile is a needless eviction.
  task automatic run_case();
    Tensor spilled;
    Tensor filler;
    Tensor early[4];
    Tensor late[6];
    ReadJob refetch_read;
    logic [31:0] value;
    logic [31:0] free_after_spill;
    int fewest[4];
    int most_held[4];
    int offset;
    int waited;
    int prefetches_before;
    int poll_start;
    bit writes_done;
    bit spill_read_done;

    configure(REFETCH_TAG, 15, 70, 3);
    configure(20, 12, 60, 2);
    for (int i = 0; i < 4; i++)
      configure(1 + i, 20 + i, 40 + i, 1);
    for (int i = 0; i < 6; i++)
      configure(10 + i, 20 + i, 50 + i, 2);
    filler = dense_tensor(20, 880);
    offset = random_range(0, 80);
    sum_percent = random_range(50, 100);
    spilled = dense_tensor(REFETCH_TAG, random_range(200, 260));
    $display("refetch room: %s: tag 9 has %0d lines a slice, writes %0d cycles after its FETCH_HDR, sum_ready %0d%%, %s",
             run_name, spilled.line_count[0], offset, sum_percent, dma_text());

    // tag 9 evicted, store emptied
    write_tensor(spilled);
    write_tensor(filler);
    wait_write_done(REFETCH_TAG);
    dec_jobs.push_back(read_job(filler, 60, 2));
    finish_reads();
    expect_state(REFETCH_TAG, STATE_SPILLED, "before the refetch");
    expect_state(20, STATE_FREE, "before the refetch");

    // small resident tags, no prefetch due
    reg_write(REG_LAYER, 32'h0000_00C8);
    for (int k = 0; k < 4; k++)
      most_held[k] = 2 + 1 + (spilled.line_count[k] + LINES_PER_SEGMENT - 1) / LINES_PER_SEGMENT;
    for (int i = 0; i < 4; i++) begin
      early[i] = mixed_tensor(1 + i, random_range(3, 40));
      write_tensor(early[i]);
    end
    wait_cycles(40);
    for (int i = 0; i < 4; i++)
      expect_state(1 + i, STATE_RESIDENT, "before the refetch");
    for (int i = 0; i < 6; i++)
      late[i] = mixed_tensor(10 + i, random_range(3, 60));

    // The writer's two grants, the refetch's one want and every tensor whole still leave free segments.
    for (int k = 0; k < 4; k++) begin
      foreach (early[i])
        most_held[k] += (early[i].line_count[k] + LINES_PER_SEGMENT - 1) / LINES_PER_SEGMENT;
      foreach (late[i])
        most_held[k] += (late[i].line_count[k] + LINES_PER_SEGMENT - 1) / LINES_PER_SEGMENT;
      if (most_held[k] >= SEGMENTS_PER_SLICE)
        fail($sformatf("case not set up: its tensors may hold %0d segments of slice %0d", most_held[k], k));
    end
    reg_read(REG_FREE, value);
    $display("refetch room: %s: at most %0d %0d %0d %0d segments held, FREE reads %s before the refetch",
             run_name, most_held[0], most_held[1], most_held[2], most_held[3], free_text(value));

    // demand refetch
    refetch_read = read_job(spilled, 70, 3);
    refetched = spilled;
    prefetches_before = dma.prefetches;
    watch_spills = 1;
    dec_jobs.push_back(refetch_read);
    waited = 0;
    while (header_cycle < 0 && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (header_cycle < 0) begin
      fail("case not set up: no FETCH_HDR of tag 9 after the decoder offered it");
      return;
    end
    wait_cycles(offset);

    // writes while it streams, FREE read meanwhile
    foreach (fewest[k])
      fewest[k] = SEGMENTS_PER_SLICE;
    spill_read_done = 0;
    free_after_spill = 'x;
    writes_done = 0;
    poll_start = cycle;
    fork
      begin
        foreach (late[i])
          write_tensor(late[i]);
        writes_done = 1;
      end
      begin
        while ((!writes_done || streaming()) && cycle - poll_start < STEP_LIMIT) begin
          reg_read(REG_FREE, value);
          for (int k = 0; k < 4; k++)
            if (int'(value[8*k +: 7]) < fewest[k])
              fewest[k] = int'(value[8*k +: 7]);
          if (first_spill_cycle >= 0 && !spill_read_done) begin
            free_after_spill = value;
            spill_read_done = 1;
          end
        end
      end
    join
    finish_reads();
    watch_spills = 0;

    $display("refetch room: %s: FETCH_HDR of tag 9 at cycle %0d, HDR_DATA at %0d, last of %0d LINE_DATA at %0d",
             run_name, header_cycle, header_data_cycle, lines_in, last_line_cycle);
    $display("refetch room: %s: %0d beats of %0d tensors of tags 10 to 15 taken while it streamed, the first at cycle %0d",
             run_name, overlap_beats, overlap_tensors, first_overlap_cycle);
    $display("refetch room: %s: FREE read at least %0d %0d %0d %0d in slices 0 to 3 while it ran", run_name,
             fewest[0], fewest[1], fewest[2], fewest[3]);
    if (dma.prefetches != prefetches_before)
      fail("case not set up: a prefetch ran where a demand refetch was meant");
    if (lines_in != total_lines(refetched))
      fail($sformatf("case not set up: %0d LINE_DATA of tag 9, its %0d lines expected", lines_in,
                     total_lines(refetched)));
    if (overlap_tensors == 0)
      fail("case not set up: no tensor of tags 10 to 15 started while the refetch streamed");
    if (refetch_read.sums_taken != refetch_read.beat_count())
      fail($sformatf("%0d sums of tag 9 taken, %0d expected", refetch_read.sums_taken, refetch_read.beat_count()));
    if (spill_lines > 0)
      fail($sformatf("%0d SPILL_LINE flits of %0d tags (%s) while the demand refetch ran with segments free, the first (%s) at cycle %0d, FREE reads %s after it",
                     spill_lines, evicted_tags.size(), tag_list(evicted_tags), first_spill, first_spill_cycle,
                     spill_read_done ? free_text(free_after_spill) : "not read"));

    // every tensor read back
    for (int i = 0; i < 4; i++)
      expect_state(1 + i, STATE_RESIDENT, "after the writes");
    for (int i = 0; i < 6; i++)
      expect_state(10 + i, STATE_RESIDENT, "after the writes");
    foreach (early[i])
      dec_jobs.push_back(read_job(early[i], 40 + i, 1));
    foreach (late[i])
      dec_jobs.push_back(read_job(late[i], 50 + i, 2));
    finish_reads();
    foreach (early[i])
      expect_state(1 + i, STATE_FREE, "after its read");
    foreach (late[i])
      expect_state(10 + i, STATE_FREE, "after its read");
    expect_state(REFETCH_TAG, STATE_FREE, "after its read");
    check_clean("after the reads");
  endtask

  // The DMA model ends the simulation after 20 errors.
  bit verdict = 0;

  final
    if (!verdict)
      $display("refetch room FAILED: %s, the simulation ended before the verdict", run_name);

  // WATCHDOG
  initial begin
    #(2_000_000.0 * period_ns);
    fail("watchdog: the run did not end");
    verdict = 1;
    $display("refetch room FAILED: watchdog");
    $fatal(1);
  end

  // SCENARIO
  initial begin
    int runs;
    int first_seed;
    int failed_runs;
    int evicting_runs;
    int failures_before;
    logic [31:0] value;

    runs = 8;
    first_seed = 1;
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("seed=%d", first_seed));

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
    $display("refetch room: %0d lanes, %0d runs from seed %0d", lanes, runs, first_seed);

    failed_runs = 0;
    evicting_runs = 0;
    for (int seed = first_seed; seed < first_seed + runs; seed++) begin
      seed_random(seed);
      run_name = $sformatf("seed %0d", seed);
      failures_before = failures;
      draw_dma();
      reset_block();
      run_case();
      if (spill_lines > 0)
        evicting_runs++;
      if (failures != failures_before)
        failed_runs++;
      $display("refetch room: %s: %s", run_name, failures == failures_before ? "passed" : "FAILED");
      // The DMA model ends the simulation after 20 errors, so a failing run is the last.
      if (error_count != 0)
        break;
    end

    verdict = 1;
    if (failures == 0)
      $display("refetch room PASSED: %0d lanes, %0d runs", lanes, runs);
    else begin
      $display("refetch room FAILED: %0d lanes, %0d failed runs, %0d with evictions, %0d failures", lanes,
               failed_runs, evicting_runs, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
