// Unit bench of the read path with a behavioural line store.
module read_path_tb;

  parameter int LANES = 16;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         rseg_valid;
  logic [5:0]   rseg_id;
  logic [2:0]   rseg_last_line;
  logic         rseg_end;
  logic         rfree_valid;
  logic [5:0]   rfree_id;
  logic         sum_valid;
  logic [127:0] sum_data;
  logic         sum_last;
  logic         sum_pop;
  logic         rd_req_valid;
  logic [8:0]   rd_req_line;
  logic [255:0] rd_data;
  logic         rd_data_valid;
  logic         dec_fifo_valid;
  logic [127:0] dec_fifo_data;
  logic         dec_fifo_last;
  logic [7:0]   dec_fifo_scale;
  logic [3:0]   dec_fifo_shift;
  logic         dec_fifo_zero;
  logic         dec_fifo_pop;

  read_path #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rseg_valid     (rseg_valid),
    .rseg_id        (rseg_id),
    .rseg_last_line (rseg_last_line),
    .rseg_end       (rseg_end),
    .rfree_valid    (rfree_valid),
    .rfree_id       (rfree_id),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_last       (sum_last),
    .sum_pop        (sum_pop),
    .rd_req_valid   (rd_req_valid),
    .rd_req_line    (rd_req_line),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .dec_fifo_valid (dec_fifo_valid),
    .dec_fifo_data  (dec_fifo_data),
    .dec_fifo_last  (dec_fifo_last),
    .dec_fifo_scale (dec_fifo_scale),
    .dec_fifo_shift (dec_fifo_shift),
    .dec_fifo_zero  (dec_fifo_zero),
    .dec_fifo_pop   (dec_fifo_pop)
  );

  always #1 clk = ~clk;

  // SETTINGS
  int latency_limit = 7;
  int run_shortest = 6;        // groups of a tensor in the back-to-back run
  int run_longest = 24;
  int errors = 0;
  int cycle = 0;
  int ready_percent = 100;     // chance that the NPU takes a sum
  int bubble_percent = 0;      // chance of an empty decoder FIFO
  int handover_percent = 100;  // chance that a free segment slot is used
  int held_tensor = -1;        // its later segments wait for the hand-over
  int blocked_tensor = -1;     // none of its segments is handed over
  int gated_group = -1;        // decoder group kept out of the FIFO
  bit npu_paused = 1'b0;       // the NPU takes no sum
  bit unit_scale = 1'b0;       // scale 1 and shift 0, so that every skip byte shows

  // RECORDS
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic [7:0]   scale;
    logic [3:0]   shift;
    logic         zero;
  } decoder_group_t;

  typedef struct {
    int           tensor;
    int           lines;
    logic         last_segment;
    logic [255:0] line [8];
  } segment_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } sum_t;

  typedef struct {
    int  first_group;      // index of its first decoder group
    int  groups;           // decoder groups
    bit  stored;
    bit  from_idle;        // started with the read path empty and the NPU always ready
    bit  measure_rate;
    int  run;              // back-to-back run it belongs to, or -1
    int  first_segment;    // id of its first segment, -1 before hand-over
    int  request_cycle;
    int  expand_cycle;
    int  first_pop_cycle;
    int  second_pop_cycle;
    int  last_pop_cycle;
    int  first_sum_cycle;
    int  last_sum_cycle;
    string name;
  } tensor_t;

  decoder_group_t decoder_queue [$];
  segment_t       segment_queue [$];
  sum_t           expected_sums [$];
  tensor_t        tensors [$];
  int             handed_ids [$];
  int             pool [$];
  int             total_groups = 0;
  int             current_run = -1;
  int             segments_freed = 0;
  int             sums_checked = 0;
  int             wrong_sums = 0;

  // REFERENCE
  function automatic logic [7:0] requantize(logic [7:0] skip, logic [7:0] activation,
                                             logic [7:0] scale, logic [3:0] shift);
    int product;
    int rounded;
    int total;

    product = $signed(skip) * int'(scale);
    rounded = (shift == 0) ? product : ((product + (1 << (shift - 1))) >>> shift);
    total = int'($signed(activation)) + rounded;
    if (total > 127) total = 127;
    if (total < -128) total = -128;
    return 8'(total);
  endfunction

  function automatic logic [7:0] random_byte(int kind);
    int chance;

    case (kind)
      0: return 8'($urandom_range(1, 255));
      1: return 8'd0;
      2: return ($urandom_range(0, 1) == 1) ? 8'($urandom_range(1, 255)) : 8'd0;
      default: begin
        chance = $urandom_range(0, 99);
        return (chance < 15) ? 8'($urandom_range(1, 255)) : 8'd0;
      end
    endcase
  endfunction

  // Compress, pack and queue one tensor. A decoder count below the stored
  // count ends the tensor early, one above it adds zero groups.
  task automatic add_tensor(string name, int kind, int stored_groups, int decoder_groups,
                            bit from_idle, bit measure_rate);
    logic [7:0]   stream [$];
    logic [127:0] skip [$];
    logic [7:0]   scale;
    logic [3:0]   shift;
    tensor_t      tensor;
    int           line_count;
    int           segment_count;
    int           group_kind;

    scale = 8'($urandom_range(0, 255));
    shift = 4'($urandom_range(0, 15));
    if (unit_scale) begin
      scale = 8'd1;
      shift = 4'd0;
    end

    for (int group = 0; group < stored_groups; group++) begin
      logic [127:0] bytes;
      logic [15:0]  mask;

      group_kind = (kind == 4) ? $urandom_range(0, 3) : kind;
      for (int position = 0; position < 16; position++) begin
        bytes[8*position +: 8] = random_byte(group_kind);
        mask[position] = bytes[8*position +: 8] != 8'd0;
      end
      skip.push_back(bytes);
      stream.push_back(mask[7:0]);
      stream.push_back(mask[15:8]);
      for (int position = 0; position < 16; position++) begin
        if (mask[position]) stream.push_back(bytes[8*position +: 8]);
      end
    end

    while (stream.size() % 32 != 0) stream.push_back(8'd0);
    line_count = stream.size() / 32;
    segment_count = (line_count + 7) / 8;

    for (int segment = 0; segment < segment_count; segment++) begin
      segment_t record;

      record.tensor = tensors.size();
      record.lines = (segment == segment_count - 1) ? line_count - 8 * segment : 8;
      record.last_segment = segment == segment_count - 1;
      for (int line = 0; line < record.lines; line++) begin
        for (int position = 0; position < 32; position++) begin
          record.line[line][8*position +: 8] = stream[256 * segment + 32 * line + position];
        end
      end
      segment_queue.push_back(record);
    end

    for (int group = 0; group < decoder_groups; group++) begin
      decoder_group_t entry;
      sum_t           result;
      logic [127:0]   skip_bytes;

      entry.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      entry.last = group == decoder_groups - 1;
      entry.scale = scale;
      entry.shift = shift;
      entry.zero = group >= stored_groups;
      decoder_queue.push_back(entry);

      skip_bytes = entry.zero ? 128'd0 : skip[group];
      for (int position = 0; position < 16; position++) begin
        result.data[8*position +: 8] = requantize(skip_bytes[8*position +: 8],
                                                  entry.data[8*position +: 8], scale, shift);
      end
      result.last = entry.last;
      expected_sums.push_back(result);
    end

    tensor.name = name;
    tensor.first_group = total_groups;
    tensor.groups = decoder_groups;
    tensor.stored = stored_groups > 0;
    tensor.from_idle = from_idle;
    tensor.measure_rate = measure_rate;
    tensor.run = current_run;
    tensor.first_segment = -1;
    tensor.request_cycle = -1;
    tensor.expand_cycle = -1;
    tensor.first_pop_cycle = -1;
    tensor.second_pop_cycle = -1;
    tensor.last_pop_cycle = -1;
    tensor.first_sum_cycle = -1;
    tensor.last_sum_cycle = -1;
    tensors.push_back(tensor);
    total_groups += decoder_groups;
  endtask

  // LINE STORE
  logic [255:0] memory [512];
  logic         store_valid;
  logic [8:0]   store_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      store_valid <= rd_req_valid;
      store_line <= rd_req_line;
      rd_data_valid <= store_valid;
      rd_data <= store_valid ? memory[store_line]
                             : {8{$urandom()}};
    end
  end

  // SEGMENT HAND-OVER
  always @(posedge clk) begin
    if (!rst_n) begin
      rseg_valid <= 1'b0;
    end else begin
      // A read and the free of its segment may show in the same cycle.
      if (rd_req_valid) begin
        bit found;

        found = 0;
        foreach (handed_ids[index]) begin
          if (handed_ids[index] == int'(rd_req_line[8:3])) found = 1;
        end
        if (!found) begin
          $error("line %0d read outside a handed segment", rd_req_line);
          errors++;
        end
      end

      if (rfree_valid) begin
        if (handed_ids.size() == 0 || handed_ids[0] != int'(rfree_id)) begin
          $error("segment %0d freed out of order", rfree_id);
          errors++;
        end else begin
          void'(handed_ids.pop_front());
        end
        pool.push_back(int'(rfree_id));
        segments_freed++;
      end

      rseg_valid <= 1'b0;
      if (segment_queue.size() != 0
          && handed_ids.size() < 2
          && !(segment_queue[0].tensor == held_tensor && tensors[held_tensor].first_segment >= 0)
          && segment_queue[0].tensor != blocked_tensor
          && $urandom_range(0, 99) < handover_percent) begin
        segment_t record;
        int       id;

        record = segment_queue.pop_front();
        id = pool.pop_front();
        for (int line = 0; line < record.lines; line++) begin
          memory[8 * id + line] = record.line[line];
        end
        if (tensors[record.tensor].first_segment < 0) begin
          tensors[record.tensor].first_segment = id;
        end
        handed_ids.push_back(id);
        rseg_valid <= 1'b1;
        rseg_id <= 6'(id);
        rseg_last_line <= 3'(record.lines - 1);
        rseg_end <= record.last_segment;
      end
    end
  end

  // DECODER FIFO
  int popped = 0;
  int offered = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_fifo_valid <= 1'b0;
    end else begin
      if (dec_fifo_pop && !dec_fifo_valid) begin
        $error("pop of an empty decoder FIFO");
        errors++;
      end
      if (dec_fifo_pop) begin
        foreach (tensors[index]) begin
          if (popped == tensors[index].first_group) tensors[index].first_pop_cycle = cycle;
          if (popped == tensors[index].first_group + 1) tensors[index].second_pop_cycle = cycle;
          if (popped == tensors[index].first_group + tensors[index].groups - 1) tensors[index].last_pop_cycle = cycle;
        end
        popped++;
      end
      if (!dec_fifo_valid || dec_fifo_pop) begin
        if (decoder_queue.size() != 0 && $urandom_range(0, 99) >= bubble_percent && offered != gated_group) begin
          decoder_group_t entry;

          entry = decoder_queue.pop_front();
          offered++;
          dec_fifo_valid <= 1'b1;
          dec_fifo_data <= entry.data;
          dec_fifo_last <= entry.last;
          dec_fifo_scale <= entry.scale;
          dec_fifo_shift <= entry.shift;
          dec_fifo_zero <= entry.zero;
        end else begin
          dec_fifo_valid <= 1'b0;
        end
      end
    end
  end

  // SUM CHECK
  logic ready;

  assign sum_pop = sum_valid & ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= $urandom_range(0, 99) < ready_percent && !npu_paused;
      if (sum_pop) begin
        sum_t expected;

        if (expected_sums.size() == 0) begin
          $error("sum without a decoder group");
          errors++;
        end else begin
          expected = expected_sums.pop_front();
          foreach (tensors[index]) begin
            if (sums_checked == tensors[index].first_group) tensors[index].first_sum_cycle = cycle;
            if (sums_checked == tensors[index].first_group + tensors[index].groups - 1) begin
              tensors[index].last_sum_cycle = cycle;
            end
          end
          if (sum_data !== expected.data || sum_last !== expected.last) begin
            $error("sum %0d: got %h last %b, expected %h last %b", sums_checked,
                   sum_data, sum_last, expected.data, expected.last);
            errors++;
            wrong_sums++;
          end
          sums_checked++;
        end
      end
    end
  end

  // LATENCY PROBES
  // A group is counted when it first shows in the expanded register.
  int expanded_count = 0;
  bit expanded_fresh = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      expanded_fresh <= !dut.stall;
      if (dut.expanded_valid && expanded_fresh) begin
        foreach (tensors[index]) begin
          if (tensors[index].stored && expanded_count == tensors[index].first_group) begin
            tensors[index].expand_cycle = cycle;
          end
        end
        expanded_count++;
      end
      if (rd_req_valid) begin
        foreach (tensors[index]) begin
          if (tensors[index].request_cycle < 0 && tensors[index].first_segment >= 0
              && int'(rd_req_line) == 8 * tensors[index].first_segment) begin
            tensors[index].request_cycle = cycle;
          end
        end
      end
    end
  end

  // LOW-HALF CLOCK GATE
  // With eight lanes the register of a group's low half is clocked once a group, in its first pass,
  // and never while the lanes are idle or carry the high half.
  int low_half_edges = 0;

  if (LANES == 8) begin : g_low_half
    always @(posedge dut.u_requant_lanes.g_result_double.low_clk) begin
      if (rst_n) low_half_edges++;
    end
  end

  // RUN
  task automatic run_until_drained(int limit);
    int start;

    start = cycle;

    while ((expected_sums.size() != 0 || segment_queue.size() != 0 || handed_ids.size() != 0)
           && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      $error("no progress after %0d cycles: %0d sums and %0d segments left", limit,
             expected_sums.size(), segment_queue.size() + handed_ids.size());
      errors++;
    end
  endtask

  // The NPU stops taking sums, and the next tensor is handed over once the
  // read pipeline stalls. The front tensor has either closed before the
  // stall, so the window is empty, or its last group is kept back until
  // the stall, so that its close waits on it. Only the sums show whether
  // the next tensor's lines entered the window when they should.
  task automatic stalled_handover(bit close_waits);
    string name;
    int    front;
    int    front_popped;
    int    wrong_before;

    name = close_waits ? "close waiting" : "window empty";
    wrong_before = wrong_sums;
    npu_paused = 1'b1;
    unit_scale = 1'b1;
    front = tensors.size();
    if (close_waits) begin
      add_tensor("stall_close_front", 1, 4, 4, 0, 0);
      gated_group = tensors[front].first_group + 3;
    end else begin
      add_tensor("stall_empty_front", 0, 2, 2, 0, 0);
    end
    add_tensor("stall_next", 0, 40, 40, 0, 0);
    unit_scale = 1'b0;
    blocked_tensor = front + 1;

    // stall behind the front tensor
    repeat (40) @(posedge clk);
    front_popped = popped - tensors[front].first_group;
    if (!dut.stall || front_popped != tensors[front].groups - int'(close_waits)) begin
      $error("hand-over in a stall, %s: no stall set up, %0d front groups taken", name, front_popped);
      errors++;
    end
    if (close_waits) begin
      gated_group = -1;
      repeat (10) @(posedge clk);
      if (popped != tensors[front + 1].first_group - 1) begin
        $error("hand-over in a stall, %s: the front tensor's last group was taken", name);
        errors++;
      end
    end

    // hand-over during the stall
    blocked_tensor = -1;
    repeat (40) @(posedge clk);
    if (!dut.stall) begin
      $error("hand-over in a stall, %s: the stall ended early", name);
      errors++;
    end
    npu_paused = 1'b0;
    run_until_drained(2000);
    if (wrong_sums != wrong_before || expected_sums.size() != 0) begin
      $error("hand-over in a stall, %s: %0d wrong sums, %0d missing", name, wrong_sums - wrong_before,
             expected_sums.size());
      errors++;
    end
  endtask

  initial begin
    int  worst_latency;
    int  worst_turnaround;
    real worst_rate;
    int  run_first;
    int  run_last;
    int  run_groups;
    real run_rate;
    int  window_loss;
    int  held_start;
    int  held_taken;
    int  held_expected;

    worst_latency = 0;
    worst_turnaround = 0;
    worst_rate = 1.0;
    run_first = -1;
    run_last = -1;
    run_groups = 0;
    window_loss = 0;

    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("run_shortest=%d", run_shortest));
    void'($value$plusargs("run_longest=%d", run_longest));
    for (int id = 0; id < 64; id++) pool.push_back(id);

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // tensors started from idle, with the NPU always ready
    add_tensor("dense", 0, 240, 240, 1, 1);
    run_until_drained(2000);
    add_tensor("zero", 1, 240, 240, 1, 1);
    run_until_drained(2000);
    add_tensor("mixed", 4, 400, 400, 1, 1);
    run_until_drained(2000);
    add_tensor("half", 2, 300, 300, 1, 1);
    run_until_drained(2000);
    add_tensor("single", 0, 1, 1, 1, 0);
    run_until_drained(2000);
    add_tensor("sparse_start", 3, 20, 20, 1, 0);
    run_until_drained(2000);

    // short tensors back to back, with the NPU always ready
    current_run = 0;
    for (int index = 0; index < 40; index++) begin
      int groups;

      groups = $urandom_range(run_shortest, run_longest);
      add_tensor($sformatf("run_%0d", index), index % 5, groups, groups, 0, 0);
    end
    current_run = -1;
    run_until_drained(20000);

    // early ends, free tags and extra beats back to back
    add_tensor("early_end", 4, 150, 7, 0, 0);
    add_tensor("after_early_end", 0, 12, 12, 0, 0);
    add_tensor("free_tag", 4, 0, 5, 0, 0);
    add_tensor("after_free_tag", 4, 30, 30, 0, 0);
    add_tensor("extra_beats", 3, 20, 26, 0, 0);
    add_tensor("early_end_fetched", 4, 30, 29, 0, 0);
    add_tensor("early_end_first", 0, 40, 1, 0, 0);
    add_tensor("free_tag_single", 0, 0, 1, 0, 0);
    add_tensor("single_after", 2, 1, 1, 0, 0);
    add_tensor("early_end_last", 1, 60, 59, 0, 0);
    add_tensor("line_exact", 0, 16, 16, 0, 0);
    run_until_drained(20000);

    // next tensor handed over in a stall
    stalled_handover(0);
    stalled_handover(1);

    // ends, empty tags and back-pressure
    ready_percent = 55;
    bubble_percent = 10;
    handover_percent = 60;
    add_tensor("early_end", 4, 150, 37, 0, 0);
    add_tensor("free_tag", 4, 0, 21, 0, 0);
    add_tensor("extra_beats", 4, 30, 36, 0, 0);
    add_tensor("single", 0, 1, 1, 0, 0);
    add_tensor("early_end_dense", 0, 120, 3, 0, 0);
    add_tensor("sparse", 3, 200, 200, 0, 0);
    add_tensor("dense_after", 0, 64, 64, 0, 0);
    add_tensor("early_end_fetched", 4, 30, 29, 0, 0);
    add_tensor("single_zero", 1, 1, 1, 0, 0);
    add_tensor("line_exact", 0, 16, 16, 0, 0);
    for (int index = 0; index < 20; index++) begin
      int groups;
      int decoder_groups;

      groups = $urandom_range(1, 30);
      decoder_groups = groups + $urandom_range(0, 2) - 1;
      if (decoder_groups < 1) decoder_groups = 1;
      add_tensor($sformatf("short_%0d", index), index % 5, groups, decoder_groups, 0, 0);
    end
    run_until_drained(40000);

    // SECOND SEGMENT HELD BACK
    // Two real lines are enough for a group, so every dense group that
    // starts ahead of the last of the eight lines on hand is taken before
    // the rest of the tensor is handed over.
    ready_percent = 100;
    bubble_percent = 0;
    handover_percent = 100;
    held_tensor = tensors.size();
    add_tensor("held_back", 0, 30, 30, 0, 0);
    held_start = cycle;
    while (cycle - held_start < 100) @(posedge clk);
    held_taken = popped - tensors[held_tensor].first_group;
    held_expected = 0;
    for (int first_byte = 0; first_byte < 7 * 32; first_byte += 18) held_expected++;
    $display("FIGURE groups_taken_held_back %0d", held_taken);
    if (held_taken != held_expected) begin
      $error("held hand-over: %0d groups taken on the first segment's 8 lines, expected %0d", held_taken,
             held_expected);
      errors++;
    end
    held_tensor = -1;
    run_until_drained(2000);

    foreach (tensors[index]) begin
      // Stalls from back-pressure lengthen the refetch, and a tensor read
      // ahead of its decoder groups waits for them, so the latency is
      // measured on tensors started from idle.
      if (tensors[index].stored && tensors[index].from_idle) begin
        int latency;

        latency = tensors[index].expand_cycle - tensors[index].request_cycle + 1;

        if (tensors[index].request_cycle < 0 || tensors[index].expand_cycle < 0) begin
          $error("%s: no refetch measured", tensors[index].name);
          errors++;
        end else if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
      if (tensors[index].measure_rate) begin
        real rate;

        rate = real'(tensors[index].groups - 2)
               / real'(tensors[index].last_pop_cycle - tensors[index].second_pop_cycle);

        $display("FIGURE group_rate_%s %0.3f", tensors[index].name, rate);
        if (rate < worst_rate) worst_rate = rate;
      end

      // Sum window of a tensor started from idle, from its first sum to its
      // last, against one sum every 16/LANES cycles
      if (tensors[index].measure_rate) begin
        int window;
        int loss;

        window = tensors[index].last_sum_cycle - tensors[index].first_sum_cycle + 1;
        loss = window - ((tensors[index].groups - 1) * 16 / LANES + 1);
        $display("FIGURE sum_window_%s %0d sums in %0d cycles", tensors[index].name,
                 tensors[index].groups, window);
        if (loss > window_loss) window_loss = loss;
      end
    end

    // Across the run, from the last group of its first tensor, which
    // starts from idle, to the last group of its last
    foreach (tensors[index]) begin
      if (tensors[index].run == 0) begin
        if (run_first < 0) begin
          run_first = tensors[index].last_pop_cycle;
        end else begin
          run_groups += tensors[index].groups;
        end
        run_last = tensors[index].last_pop_cycle;
        if (index > 0 && tensors[index - 1].run == 0) begin
          int turnaround;

          turnaround = tensors[index].first_pop_cycle - tensors[index - 1].last_pop_cycle;
          if (turnaround > worst_turnaround) worst_turnaround = turnaround;
        end
      end
    end
    run_rate = real'(run_groups) / real'(run_last - run_first);

    $display("FIGURE refetch_cycles %0d", worst_latency);
    $display("FIGURE tensor_turnaround_cycles %0d", worst_turnaround);
    $display("FIGURE group_rate %0.3f", worst_rate);
    $display("FIGURE group_rate_back_to_back %0.3f", run_rate);
    $display("FIGURE sum_window_loss_cycles %0d", window_loss);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE sums_checked %0d", sums_checked);
    $display("FIGURE segments_freed %0d", segments_freed);

    if (worst_latency > latency_limit) begin
      $error("refetch latency %0d cycles is over the limit of %0d", worst_latency, latency_limit);
      errors++;
    end
    if (worst_rate < real'(LANES) / 16.0) begin
      $error("sustained rate %0.3f groups a cycle is below %0.3f", worst_rate, real'(LANES) / 16.0);
      errors++;
    end
    if (window_loss != 0) begin
      $error("a tensor lost %0d cycles between its first and last sum", window_loss);
      errors++;
    end
    if (run_rate < real'(LANES) / 16.0) begin
      $error("rate across tensor boundaries %0.3f groups a cycle is below %0.3f", run_rate, real'(LANES) / 16.0);
      errors++;
    end
    if (LANES == 8) begin
      $display("FIGURE low_half_edges %0d", low_half_edges);
      if (low_half_edges != sums_checked) begin
        $error("the low-half result register was clocked %0d times for %0d groups", low_half_edges,
               sums_checked);
        errors++;
      end
    end
    if (sums_checked != total_groups) begin
      $error("%0d sums checked of %0d", sums_checked, total_groups);
      errors++;
    end

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
