`timescale 1ns/1ps

module head_spill_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam int RESUME_CYCLES = 10;      // last SPILL_LINE of the freed segment to enc_ready high
  localparam int STEP_LIMIT = 40000;
  localparam logic [1:0] HEAD_SPILL = 2'd2;  // spill engine mode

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
  int sum_interval = 1;                   // sum_ready high one cycle in this many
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
    sum_ready = !sum_pause && bench_cycle % sum_interval == 0;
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
  // A wait is a run of cycles in mid-tensor with the beat offered and enc_ready low. The grant that
  // ended it is found inside the top, because at the ports a segment freed by the decoder's read looks
  // like one freed by the head spill. Only waits for a head spill's segment are judged, against the
  // SPILL_LINE that carried the segment's last line.
  typedef enum {
    FREED_BY_SPILL,
    FREED_BY_READ,
    FREED_OTHER
  } freed_by_t;

  typedef struct {
    freed_by_t source;
    int cycle;
    int spill_index;                      // head spill free of its slice, counted in the tensor
  } segment_free_t;

  typedef struct {
    bit valid;
    int cycle;
    int segment;
    segment_free_t free;
    int refusals;                         // cycles in which the slice's bank refused its packer
  } grant_t;

  typedef struct {
    int cycle;
    int slice;
    int line;
  } segment_end_t;

  // internal probes
  logic        spill_free;
  logic [1:0]  spill_free_slice;
  logic [5:0]  spill_free_segment;
  logic [1:0]  spill_mode;
  logic [3:0]  read_free;
  logic [23:0] read_free_segment;
  logic [3:0]  writer_take;
  logic [23:0] writer_take_segment;
  logic [3:0]  writer_holds_none;
  logic [3:0]  packer_refused;
  logic [3:0]  slice_space;
  logic        spill_linking;             // the spill engine's LINK step, phase 5
  logic [6:0]  spill_closed;              // closed segments in the spilling slice

  assign spill_free = dut.u_residency_control.spill_free_valid;
  assign spill_free_slice = dut.u_residency_control.spill_free_slice;
  assign spill_free_segment = dut.u_residency_control.spill_free_id;
  assign spill_mode = dut.u_residency_control.u_spill.mode;
  assign read_free = dut.rfree_valid;
  assign read_free_segment = dut.rfree_id;
  assign writer_take = dut.u_residency_control.writer_take;
  assign writer_take_segment = dut.u_residency_control.alloc_id;
  assign slice_space = dut.u_stream_control.enc_space;
  assign spill_linking = dut.u_residency_control.u_spill.phase == 3'd5;
  assign spill_closed = dut.u_residency_control.u_spill.closed_here;

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign writer_holds_none[k] = dut.u_residency_control.u_writer.g_slice[k].outstanding == 2'd0;
    assign packer_refused[k] = dut.g_slice[k].u_slice.u_banks.pack_valid && !dut.g_slice[k].u_slice.u_banks.pack_accept;
  end

  int cycle = 0;
  string case_name = "";
  bit writing = 0;
  logic [4:0] writing_tag;
  bit waiting = 0;
  int wait_start = 0;
  logic [3:0] blocking = '0;              // slices whose space flag was low last
  int blocking_cycle = 0;
  segment_end_t segment_ends[$];          // for the port view
  segment_end_t line_ends[4][$];          // every head segment's last line in the tensor
  segment_free_t segment_frees[4][64];
  int spill_frees[4];
  grant_t empty_grants[4];
  int tensor_read_frees = 0;
  int read_frees = 0;
  int spill_waits = 0;
  int wrong_waits = 0;
  int read_waits = 0;
  int other_waits = 0;
  int other_wait_cycles = 0;
  int resume_counts[int];
  int head_segments = 0;
  bit trace = 0;                          // print every wait, from the plusarg trace_waits
  bit allow_listed = 0;                   // from the plusarg listed_miss
  int listed_waits = 0;

  // credit condition
  bit link_seen = 0;
  int grant_left = 0;
  int flits = 0;
  int late_flits = 0;                     // flits without a credit in their own cycle
  int stray_credits = 0;                  // credits in a cycle without a flit, after the grant

  // LINK STEPS
  // The LINK step skips its entry read only when the slice holds a single closed segment. The full run
  // must also see 17 closed segments there, a count that differs from 1 in bit 4 alone.
  int link_counts[int];
  bit linking = 0;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("head spill: %s", message);
  endfunction

  function automatic void open_tensor();
    segment_ends.delete();
    foreach (line_ends[k]) begin
      line_ends[k].delete();
      spill_frees[k] = 0;
      empty_grants[k].valid = 0;
      foreach (segment_frees[k][s])
        segment_frees[k][s].source = FREED_OTHER;
    end
    tensor_read_frees = 0;
  endfunction

  function automatic void clear_monitor();
    writing = 0;
    waiting = 0;
    open_tensor();
    link_seen = 0;
  endfunction

  function automatic void record_free(int slice, int segment, freed_by_t source);
    segment_frees[slice][segment].source = source;
    segment_frees[slice][segment].cycle = cycle;
    if (source == FREED_BY_SPILL) begin
      segment_frees[slice][segment].spill_index = spill_frees[slice];
      spill_frees[slice]++;
    end
  endfunction

  // SPILL_LINE with line mod 8 = 7 in the wait or shortly before
  function automatic bit port_finds_segment(int rise);
    bit found;
    found = 0;
    while (segment_ends.size() > 0 && segment_ends[0].cycle < rise) begin
      if (segment_ends[0].cycle + RESUME_CYCLES > wait_start)
        found = 1;
      void'(segment_ends.pop_front());
    end
    return found;
  endfunction

  function automatic void end_wait(int rise);
    bit port_found;
    int slice;
    grant_t grant;
    segment_end_t line_end;
    string source_name;
    string cause;

    port_found = port_finds_segment(rise);

    // latest grant to an empty blocking slice
    // enc_ready follows the space flags by a cycle, so a flag low in the cycle before the wait counts.
    if (blocking_cycle < wait_start - 1)
      blocking = '0;
    slice = -1;
    for (int k = 0; k < 4; k++)
      if (blocking[k] && empty_grants[k].valid && empty_grants[k].cycle + RESUME_CYCLES > wait_start
          && (slice < 0 || empty_grants[k].cycle > empty_grants[slice].cycle))
        slice = k;
    if (slice >= 0)
      grant = empty_grants[slice];
    foreach (empty_grants[k])
      if (blocking[k])
        empty_grants[k].valid = 0;

    if (slice < 0)
      cause = "no grant to an empty slice";
    else begin
      case (grant.free.source)
        FREED_BY_SPILL: source_name = "the head spill";
        FREED_BY_READ: source_name = "the read";
        default: source_name = "neither";
      endcase
      cause = $sformatf("slice %0d granted segment %0d at cycle %0d, freed by %s at cycle %0d, %0d bank refusals to the packer since",
                        slice, grant.segment, grant.cycle, source_name, grant.free.cycle, grant.refusals);
    end
    if (trace)
      $display("wait from cycle %0d to %0d, %s, %0d read frees in the tensor", wait_start, rise, cause,
               tensor_read_frees);

    // port view, while the read has freed nothing
    if (tensor_read_frees == 0 && port_found && !(slice >= 0 && grant.free.source == FREED_BY_SPILL))
      fail($sformatf("case %s: the ports show a head segment for the wait from cycle %0d to %0d, but %s", case_name,
                     wait_start, rise, cause));
    if (tensor_read_frees == 0 && !port_found && slice >= 0 && grant.free.source == FREED_BY_SPILL)
      fail($sformatf("case %s: the ports show no head segment for the wait from cycle %0d to %0d, but %s", case_name,
                     wait_start, rise, cause));

    if (slice < 0 || grant.free.source == FREED_OTHER) begin
      other_waits++;
      other_wait_cycles += rise - wait_start;
      return;
    end
    if (grant.free.source == FREED_BY_READ) begin
      read_waits++;
      return;
    end

    spill_waits++;
    if (grant.free.spill_index >= line_ends[slice].size()) begin
      fail($sformatf("case %s: no SPILL_LINE carried the last line of segment %0d of slice %0d, freed at cycle %0d",
                     case_name, grant.segment, slice, grant.free.cycle));
      return;
    end
    line_end = line_ends[slice][grant.free.spill_index];
    if (line_end.line != 8 * grant.free.spill_index + 7) begin
      fail($sformatf("case %s: head spill %0d of slice %0d freed segment %0d, but its last SPILL_LINE carried line %0d",
                     case_name, grant.free.spill_index, slice, grant.segment, line_end.line));
      return;
    end
    if (resume_counts.exists(rise - line_end.cycle))
      resume_counts[rise - line_end.cycle]++;
    else
      resume_counts[rise - line_end.cycle] = 1;
    // LISTED MISS
    // With a read running, an unpacker read of the same bank can hold off the
    // slice's first write into the new segment, and enc_ready then rises one
    // cycle late. Only that form is let through, and only on request.
    if (allow_listed && case_name.substr(0, 6) == "reading" && grant.refusals > 0
        && rise == line_end.cycle + RESUME_CYCLES + 1) begin
      listed_waits++;
      $display("head spill: listed miss, case %s: enc_ready rose at cycle %0d, %0d cycles after the SPILL_LINE of slice %0d line %0d, %0d bank refusals to the packer since the grant",
               case_name, rise, rise - line_end.cycle, slice, line_end.line, grant.refusals);
      return;
    end
    if (rise != line_end.cycle + RESUME_CYCLES) begin
      wrong_waits++;
      fail($sformatf("enc_ready rose at cycle %0d, %0d cycles after the SPILL_LINE of tag %0d slice %0d line %0d (cycle %0d), not %0d; case %s, low from cycle %0d, segment %0d freed at cycle %0d and granted at cycle %0d, %0d bank refusals to the slice's packer since, %0d segments freed by the read in the tensor",
                     rise, rise - line_end.cycle, writing_tag, slice, line_end.line, line_end.cycle, RESUME_CYCLES,
                     case_name, wait_start, grant.segment, grant.free.cycle, grant.cycle, grant.refusals,
                     tensor_read_frees));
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

    // frees and grants in the top
    if (spill_free === 1'b1)
      record_free(int'(spill_free_slice), int'(spill_free_segment),
                  writing && spill_mode === HEAD_SPILL ? FREED_BY_SPILL : FREED_OTHER);
    for (int k = 0; k < 4; k++) begin
      if (read_free[k] === 1'b1) begin
        record_free(k, int'(read_free_segment[6*k +: 6]), FREED_BY_READ);
        read_frees++;
        tensor_read_frees++;
      end
      if (writing && writer_take[k] === 1'b1 && writer_holds_none[k] === 1'b1) begin
        empty_grants[k].valid = 1;
        empty_grants[k].cycle = cycle;
        empty_grants[k].segment = int'(writer_take_segment[6*k +: 6]);
        empty_grants[k].free = segment_frees[k][empty_grants[k].segment];
        empty_grants[k].refusals = 0;
      end else if (empty_grants[k].valid && packer_refused[k] === 1'b1)
        empty_grants[k].refusals++;
    end

    if (spill_linking === 1'b1 && !linking) begin
      if (link_counts.exists(int'(spill_closed)))
        link_counts[int'(spill_closed)]++;
      else
        link_counts[int'(spill_closed)] = 1;
    end
    linking = spill_linking === 1'b1;

    // waits in mid-tensor
    if (writing) begin
      if (dma_tx_valid === 1'b1 && dma_tx_kind === SPILL_LINE && dma_tx_tag === writing_tag
          && dma_tx_line[2:0] === 3'd7) begin
        segment_end.cycle = cycle;
        segment_end.slice = int'(dma_tx_slice);
        segment_end.line = int'(dma_tx_line);
        segment_ends.push_back(segment_end);
        line_ends[segment_end.slice].push_back(segment_end);
        head_segments++;
      end
      if (slice_space !== 4'hf) begin
        blocking = ~slice_space;
        blocking_cycle = cycle;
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
        open_tensor();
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
    sum_interval = 1;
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

  // The store is held by a read that goes on, one sum in every interval cycles, while the writer spills
  // its own head. A waiting slice then gets its segment from the read or from the head spill.
  task automatic run_with_read(string name, int held_beats, int beats, int dense_slice, int interval);
    Tensor held;
    Tensor tensor;
    int waited;
    int read_before;
    held = dense_tensor(7, held_beats, dense_slice);
    tensor = dense_tensor(8, beats, dense_slice);
    $display("case %s: tag 7 read with %0d lines, one sum in %0d cycles, tag 8 has %0d, %0d, %0d and %0d lines", name,
             held.line_count[dense_slice < 0 ? 0 : dense_slice], interval, tensor.line_count[0], tensor.line_count[1],
             tensor.line_count[2], tensor.line_count[3]);
    write_tensor(held);
    reader = held;
    dec_index = 0;
    sum_interval = interval;
    waited = 0;
    while (sums_taken < 10) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("%0d sums of tag 7 taken after %0d cycles", sums_taken, STEP_LIMIT));
        return;
      end
    end
    read_before = read_waits;
    write_tensor(tensor);
    if (dec_index >= held.beat_count())
      fail($sformatf("case %s: the read of tag 7 ended before tag 8 was written", name));
    if (read_waits == read_before)
      fail($sformatf("case %s: no wait ended on a segment freed by the read", name));
    wait_write_done(8);
  endtask

  task automatic run_case(string name);
    int spill_before;
    int wrong_before;
    int read_before;
    int other_before;
    int other_cycles_before;
    int segments_before;
    int read_frees_before;
    string counts;

    spill_before = spill_waits;
    wrong_before = wrong_waits;
    read_before = read_waits;
    other_before = other_waits;
    other_cycles_before = other_wait_cycles;
    segments_before = head_segments;
    resume_counts.delete();
    case_name = name;
    reset_block();
    read_frees_before = read_frees;
    sums_taken = 0;

    case (name)
      "store": run_alone(name, 1800, -1);
      "slice0": run_alone(name, 1000, 0);
      "slice1": run_alone(name, 1000, 1);
      "slice2": run_alone(name, 1000, 2);
      "slice3": run_alone(name, 1000, 3);
      "held": run_beside_read(name, 905, 200, -1);
      "held_slice0": run_beside_read(name, 670, 400, 0);
      "reading": run_with_read(name, 905, 400, -1, 3);
      "reading_slow": run_with_read(name, 905, 400, -1, 6);
      "reading_slice2": run_with_read(name, 670, 600, 2, 3);
      default: fail($sformatf("no case named %s", name));
    endcase

    counts = "";
    foreach (resume_counts[delay])
      counts = {counts, $sformatf(" %0d:%0d", delay, resume_counts[delay])};
    $display("case %s: %0d head segments sent in mid-tensor, %0d segments freed by the read", name,
             head_segments - segments_before, read_frees - read_frees_before);
    $display("case %s: %0d waits: %0d for a head spill's segment, judged, %0d off %0d cycles; %0d for a segment freed by the read, not judged; %0d other of %0d cycles",
             name, spill_waits - spill_before + read_waits - read_before + other_waits - other_before,
             spill_waits - spill_before, wrong_waits - wrong_before, RESUME_CYCLES, read_waits - read_before,
             other_waits - other_before, other_wait_cycles - other_cycles_before);
    $display("case %s: cycles from the last line to enc_ready (cycles:waits)%s", name, counts);
    if (spill_waits == spill_before)
      fail($sformatf("case %s: the writer never waited for a head spill's segment", name));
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
    string counts;
    logic [31:0] value;
    bit done;

    void'($value$plusargs("credit_delay=%d", credit_delay));
    trace = $test$plusargs("trace_waits");
    allow_listed = $test$plusargs("listed_miss");
    if (credit_delay < 0 || credit_delay > 32) begin
      $display("head spill FAILED: credit_delay must be 0 to 32");
      $fatal(1);
    end
    seed_random(1);
    cases = '{"store", "slice0", "slice1", "slice2", "slice3", "held", "held_slice0", "reading", "reading_slow",
               "reading_slice2"};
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

    counts = "";
    foreach (link_counts[closed])
      counts = {counts, $sformatf(" %0d:%0d", closed, link_counts[closed])};
    $display("head spill: closed segments in the slice at the LINK steps (segments:steps)%s", counts);
    if (only == "" && !link_counts.exists(17))
      fail("no LINK step found 17 closed segments in its slice");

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
      $display("head spill PASSED: %0d waits for a head spill's segment, %0d resumed %0d cycles after the last line and %0d listed misses at %0d; %0d waits for a segment freed by the read; %0d other waits",
               spill_waits, spill_waits - listed_waits, RESUME_CYCLES, listed_waits, RESUME_CYCLES + 1, read_waits,
               other_waits);
    else begin
      $display("head spill FAILED: %0d waits off %0d cycles, %0d failures; %0d waits for a head spill's segment judged, %0d for a segment freed by the read, %0d other",
               wrong_waits, RESUME_CYCLES, failures, spill_waits, read_waits, other_waits);
      $fatal(1);
    end
    $finish;
  end

endmodule
