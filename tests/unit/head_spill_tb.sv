`timescale 1ns/1ps

module head_spill_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int RESUME_CYCLES = 10;      // last SPILL_LINE of the freed segment to enc_ready high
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
  logic dma_tx_credit;                    // as the block sees it
  logic model_credit;                     // as the DMA model returns it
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
    .tx_credit  (model_credit),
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

  // CREDIT RETURN
  // With +credit_delay=N each credit reaches the block N cycles after the model gives it, which breaks
  // the condition of the resume rule.
  int credit_delay = 0;
  logic [31:0] credit_line = '0;

  always @(posedge clk)
    credit_line <= {credit_line[30:0], model_credit};

  assign dma_tx_credit = credit_delay == 0 ? model_credit : credit_line[credit_delay-1];

  // STREAMS
  Tensor writer;
  int enc_index = 0;
  bit enc_offering = 0;
  Tensor reader;
  int dec_index = 0;
  bit dec_offering = 0;
  bit sum_pause = 0;
  int sums_taken = 0;

  function automatic void step_encoder();
    if (!enc_offering && writer != null && enc_index < writer.beat_count())
      enc_offering = 1;
    enc_valid = enc_offering;
    if (enc_offering) begin
      enc_data = writer.beats[enc_index];
      enc_tag = writer.tag;
      enc_last = enc_index == writer.beat_count() - 1;
    end
    if (enc_offering && enc_ready === 1'b1) begin
      if (enc_index == 0) begin
        live[writer.tag] = writer;
        dma.forget(writer.tag);
      end
      writer.accepted++;
      enc_index++;
      enc_offering = 0;
    end
  endfunction

  function automatic void step_decoder();
    if (!dec_offering && reader != null && dec_index < reader.beat_count())
      dec_offering = 1;
    dec_valid = dec_offering;
    if (dec_offering) begin
      dec_tag = reader.tag;
      dec_last = dec_index == reader.beat_count() - 1;
    end
    if (dec_offering && dec_ready === 1'b1) begin
      reader.read_started = 1;
      dec_index++;
      dec_offering = 0;
    end
    sum_ready = !sum_pause;
    if (sum_valid === 1'b1 && sum_ready) begin
      sums_taken++;
      if (reader != null)
        reader.sums_started = 1;
    end
  endfunction

  always @(negedge clk) begin
    bench_cycle++;
    if (rst_n === 1'b1) begin
      step_encoder();
      step_decoder();
    end
  end

  // RESUME CHECK
  // Works from the ports alone. A wait is a run of cycles in mid-tensor with the beat offered and
  // enc_ready low. A SPILL_LINE of the tensor being written with line mod 8 = 7 carries the last line of
  // a head segment. A wait whose run, or the RESUME_CYCLES before it, holds such flits is a wait for
  // freed segments, and enc_ready must rise exactly RESUME_CYCLES after the latest of them.
  typedef struct {
    int cycle;
    int slice;
    int line;
  } segment_end_t;

  int cycle = 0;
  bit writing = 0;
  logic [4:0] writing_tag;
  bit waiting = 0;
  int wait_start = 0;
  segment_end_t segment_ends[$];
  int checked_waits = 0;
  int wrong_waits = 0;
  int other_waits = 0;
  int other_wait_cycles = 0;
  int resume_counts[int];
  int head_segments = 0;
  bit trace = 0;                          // print every wait, from the plusarg trace_waits

  // credit condition
  bit link_seen = 0;
  int grant_left = 0;
  int flits = 0;
  int late_flits = 0;                     // flits without a credit in their own cycle
  int stray_credits = 0;                  // credits in a cycle without a flit, after the grant

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("head spill: %s", message);
  endfunction

  function automatic void clear_monitor();
    writing = 0;
    waiting = 0;
    segment_ends.delete();
    link_seen = 0;
  endfunction

  function automatic void end_wait(int rise);
    segment_end_t latest;
    bit found;
    found = 0;
    while (segment_ends.size() > 0 && segment_ends[0].cycle < rise) begin
      if (segment_ends[0].cycle + RESUME_CYCLES > wait_start) begin
        latest = segment_ends[0];
        found = 1;
      end
      void'(segment_ends.pop_front());
    end
    if (trace)
      $display("wait from cycle %0d to %0d, %s", wait_start, rise,
               found ? $sformatf("last line of slice %0d line %0d at cycle %0d", latest.slice, latest.line, latest.cycle)
                     : "no head segment");
    if (!found) begin
      other_waits++;
      other_wait_cycles += rise - wait_start;
      return;
    end
    checked_waits++;
    if (resume_counts.exists(rise - latest.cycle))
      resume_counts[rise - latest.cycle]++;
    else
      resume_counts[rise - latest.cycle] = 1;
    if (rise != latest.cycle + RESUME_CYCLES) begin
      wrong_waits++;
      fail($sformatf("enc_ready rose at cycle %0d, %0d cycles after the SPILL_LINE of tag %0d slice %0d line %0d (cycle %0d), not %0d; low from cycle %0d",
                     rise, rise - latest.cycle, writing_tag, latest.slice, latest.line, latest.cycle, RESUME_CYCLES,
                     wait_start));
    end
  endfunction

  function automatic void sample();
    segment_end_t segment_end;

    // credits
    if (!link_seen) begin
      link_seen = 1;
      grant_left = dma.buffer_depth;
    end
    if (dma_tx_valid === 1'b1) begin
      flits++;
      if (dma_tx_credit !== 1'b1)
        late_flits++;
    end else if (dma_tx_credit === 1'b1) begin
      if (grant_left > 0)
        grant_left--;
      else
        stray_credits++;
    end

    // waits in mid-tensor
    if (writing) begin
      if (dma_tx_valid === 1'b1 && dma_tx_kind === SPILL_LINE && dma_tx_tag === writing_tag
          && dma_tx_line[2:0] === 3'd7) begin
        segment_end.cycle = cycle;
        segment_end.slice = int'(dma_tx_slice);
        segment_end.line = int'(dma_tx_line);
        segment_ends.push_back(segment_end);
        head_segments++;
      end
      if (enc_valid !== 1'b1)
        fail($sformatf("the bench offered no beat in mid-tensor at cycle %0d", cycle));
      else if (enc_ready !== 1'b1) begin
        if (!waiting) begin
          waiting = 1;
          wait_start = cycle;
        end
      end else if (waiting) begin
        end_wait(cycle);
        waiting = 0;
      end
    end

    // tensor boundaries
    if (enc_valid === 1'b1 && enc_ready === 1'b1) begin
      if (!writing) begin
        writing = 1;
        writing_tag = enc_tag;
        segment_ends.delete();
      end
      if (enc_last === 1'b1) begin
        writing = 0;
        segment_ends.delete();
      end
    end
  endfunction

  // Sampled a quarter period after the falling edge, once the bench and the DMA model have driven
  // their inputs for the cycle.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    cycle++;
    if (rst_n !== 1'b1 || dma_link_up !== 1'b1)
      clear_monitor();
    else
      sample();
  end

  // SCENARIO HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_block();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(6);
    reset_done = 1;
    writer = null;
    enc_offering = 0;
    enc_valid = 0;
    reader = null;
    dec_offering = 0;
    dec_valid = 0;
    sum_pause = 0;
    foreach (live[t])
      live[t] = null;
    dma.clear_counts();
    #(period_ns * 0.3);
    rst_n = 1;
    wait (dma_link_up === 1'b1);
    wait_cycles(20);
  endtask

  function automatic Tensor dense_tensor(int tag, int beats, int dense_slice = -1);
    Tensor tensor;
    int zero_percent[4];
    tensor = new(5'(tag), tag);
    foreach (zero_percent[k])
      zero_percent[k] = dense_slice < 0 || dense_slice == k ? 0 : 100;
    for (int i = 0; i < beats; i++)
      tensor.beats.push_back(sliced_beat(zero_percent));
    tensor.compress();
    return tensor;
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
        return;
      end
    end
    @(posedge clk);
    writer = null;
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

  // A tensor on its own, larger than the store in one slice or in all four
  task automatic run_alone(string name, int beats, int dense_slice);
    Tensor tensor;
    tensor = dense_tensor(5, beats, dense_slice);
    $display("case %s: tag 5 has %0d, %0d, %0d and %0d lines", name, tensor.line_count[0], tensor.line_count[1],
             tensor.line_count[2], tensor.line_count[3]);
    write_tensor(tensor);
    wait_write_done(5);
  endtask

  // The store is held by a read paused after 10 sums, so the writer finds no victim and spills its own
  // head. Once paused, the read frees no segment, so the head spill is the writer's only source of them.
  task automatic run_beside_read(string name, int held_beats, int beats, int dense_slice);
    Tensor held;
    Tensor tensor;
    int waited;
    held = dense_tensor(7, held_beats, dense_slice);
    tensor = dense_tensor(8, beats, dense_slice);
    $display("case %s: tag 7 held with %0d lines, tag 8 has %0d, %0d, %0d and %0d lines", name,
             held.line_count[dense_slice < 0 ? 0 : dense_slice], tensor.line_count[0], tensor.line_count[1],
             tensor.line_count[2], tensor.line_count[3]);
    write_tensor(held);
    reader = held;
    dec_index = 0;
    waited = 0;
    while (sums_taken < 10) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("%0d sums of tag 7 taken after %0d cycles", sums_taken, STEP_LIMIT));
        return;
      end
    end
    sum_pause = 1;
    wait_cycles(40);
    write_tensor(tensor);
    wait_write_done(8);
  endtask

  task automatic run_case(string name);
    int checked_before;
    int wrong_before;
    int other_before;
    int other_cycles_before;
    int segments_before;
    string counts;

    checked_before = checked_waits;
    wrong_before = wrong_waits;
    other_before = other_waits;
    other_cycles_before = other_wait_cycles;
    segments_before = head_segments;
    resume_counts.delete();
    reset_block();
    sums_taken = 0;

    case (name)
      "store": run_alone(name, 1800, -1);
      "slice0": run_alone(name, 1000, 0);
      "slice1": run_alone(name, 1000, 1);
      "slice2": run_alone(name, 1000, 2);
      "slice3": run_alone(name, 1000, 3);
      "held": run_beside_read(name, 905, 200, -1);
      "held_slice0": run_beside_read(name, 670, 400, 0);
      default: fail($sformatf("no case named %s", name));
    endcase

    counts = "";
    foreach (resume_counts[delay])
      counts = {counts, $sformatf(" %0d:%0d", delay, resume_counts[delay])};
    $display("case %s: %0d head segments sent in mid-tensor, %0d waits for them, %0d off %0d cycles, %0d other waits of %0d cycles",
             name, head_segments - segments_before, checked_waits - checked_before, wrong_waits - wrong_before,
             RESUME_CYCLES, other_waits - other_before, other_wait_cycles - other_cycles_before);
    $display("case %s: cycles from the last line to enc_ready (cycles:waits)%s", name, counts);
    if (checked_waits == checked_before)
      fail($sformatf("case %s: the writer never waited for a head segment", name));
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0 * period_ns);
    fail("watchdog: the run did not end");
    $display("head spill FAILED");
    $fatal(1);
  end

  // SCENARIO
  initial begin
    string only;
    string cases[$];
    logic [31:0] value;
    bit done;

    void'($value$plusargs("credit_delay=%d", credit_delay));
    trace = $test$plusargs("trace_waits");
    if (credit_delay < 0 || credit_delay > 32) begin
      $display("head spill FAILED: credit_delay must be 0 to 32");
      $fatal(1);
    end
    seed_random(1);
    cases = '{"store", "slice0", "slice1", "slice2", "slice3", "held", "held_slice0"};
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
    host.access(0, REG_PARAM, 'x, value, done);
    $display("head spill: %0d lanes, credits returned %0d cycles after the flit's cycle", value[4:0], credit_delay);

    foreach (cases[i])
      run_case(cases[i]);

    $display("head spill: %0d cycles", cycle);
    $display("head spill: %0d flits, %0d without a credit in their own cycle, %0d credits without a flit",
             flits, late_flits, stray_credits);
    if (credit_delay == 0 && (late_flits != 0 || stray_credits != 0))
      fail("the DMA did not return each credit in the cycle of its flit");
    if (credit_delay > 0 && late_flits == 0)
      fail("the delayed credits still came in the cycle of their flit");
    if (error_count != 0)
      fail($sformatf("%0d errors from the DMA model or the register host", error_count));

    if (failures == 0)
      $display("head spill PASSED: %0d waits, each resumed %0d cycles after the last line", checked_waits,
               RESUME_CYCLES);
    else begin
      $display("head spill FAILED: %0d waits off %0d cycles, %0d failures", wrong_waits, RESUME_CYCLES, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
