// Unit bench of the whole slice under concurrent read, write, refetch and spill traffic.
module slice_traffic_tb;

  localparam int LANES = skb_sizes::LANES;
  localparam int SEGMENTS = 64;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         enc_valid;
  logic [127:0] enc_data;
  logic         enc_last;
  logic         enc_space;
  logic         dec_valid;
  logic [127:0] dec_data;
  logic         dec_last;
  logic [7:0]   dec_scale;
  logic [3:0]   dec_shift;
  logic         dec_space;
  logic         sum_valid;
  logic [127:0] sum_data;
  logic         sum_last;
  logic         sum_pop;
  logic         wseg_valid;
  logic [5:0]   wseg_id;
  logic         wclose_valid;
  logic [5:0]   wclose_id;
  logic [3:0]   wclose_lines;
  logic         wclose_end;
  logic         rseg_valid;
  logic [5:0]   rseg_id;
  logic [2:0]   rseg_last_line;
  logic         rseg_end;
  logic         rfree_valid;
  logic [5:0]   rfree_id;
  logic         sp_req_valid;
  logic [8:0]   sp_req_line;
  logic         sp_rd_valid;
  logic [255:0] sp_rd_data;
  logic         rx_valid;
  logic [8:0]   rx_line;
  logic [255:0] rx_data;
  logic         rx_done;

  skb_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .enc_valid      (enc_valid),
    .enc_data       (enc_data),
    .enc_last       (enc_last),
    .enc_space      (enc_space),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_scale      (dec_scale),
    .dec_shift      (dec_shift),
    .dec_zero       (1'b0),
    .dec_space      (dec_space),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_last       (sum_last),
    .sum_pop        (sum_pop),
    .wseg_valid     (wseg_valid),
    .wseg_id        (wseg_id),
    .wclose_valid   (wclose_valid),
    .wclose_id      (wclose_id),
    .wclose_lines   (wclose_lines),
    .wclose_end     (wclose_end),
    .rseg_valid     (rseg_valid),
    .rseg_id        (rseg_id),
    .rseg_last_line (rseg_last_line),
    .rseg_end       (rseg_end),
    .rfree_valid    (rfree_valid),
    .rfree_id       (rfree_id),
    .sp_req_valid   (sp_req_valid),
    .sp_req_line    (sp_req_line),
    .sp_rd_valid    (sp_rd_valid),
    .sp_rd_data     (sp_rd_data),
    .rx_valid       (rx_valid),
    .rx_line        (rx_line),
    .rx_data        (rx_data),
    .rx_done        (rx_done)
  );

  always #1 clk = ~clk;

  // SETTINGS
  int latency_limit = 7;
  int tensor_groups = 128;
  int window_cycles = 4096;
  int warmup_cycles = 400;
  int window_ready_percent = 100;  // chance that the NPU takes a sum in the window
  int grant_delay = 0;             // least cycles between two write grants
  int dma_percent = 100;           // chance that a refetched line arrives in a cycle
  int spill_percent = 100;         // chance that a spill read is asked for in a cycle
  int writer_reserve = 4;          // free segments that a refetch leaves to the writer
  bit corrupt_refetch = 1'b0;      // flip the payload of the first refetched group
  bit all_dense = 1'b0;            // no zero byte in any tensor

  // The top's loop from a slice's space flag to its group port holds four
  // registers: its copy of the flag, the ready register, the input register
  // and the spine register.
  int space_loop = 4;

  // TENSORS
  class tensor_record;
    int           number;
    string        origin;
    int           groups;
    logic [127:0] skip [$];
    logic [255:0] lines [$];
    int           segments [$];
    int           lines_done;
    int           fate;
    logic [7:0]   scale;
    logic [3:0]   shift;
    bit           from_idle;
    int           hand_after;
    int           handed;
    int           hand_cycle;
    int           request_cycle;
    int           expand_cycle;
    int           sum_cycle;
    bit           loaded;
  endclass

  localparam int SPILL = 0;
  localparam int READ = 1;
  localparam int HOLD = 2;
  localparam int HOLD_ONE = 3;

  int cycle = 0;
  int errors = 0;
  int tensor_count = 0;
  int pool [$];

  tensor_record writing [$];       // in encoder order, closed in that order
  tensor_record read_order [$];    // front is being handed to the slice
  tensor_record spill_queue [$];
  tensor_record held [$];          // on chip, kept back for a read from idle
  tensor_record refetching;
  tensor_record latency_watch [$];
  tensor_record measured [$];

  // COMPRESSION AND PACKING
  function automatic logic [7:0] random_byte(int kind);
    case (kind)
      0: return 8'($urandom_range(1, 255));
      1: return 8'd0;
      2: return ($urandom_range(0, 1) == 1) ? 8'($urandom_range(1, 255)) : 8'd0;
      default: return ($urandom_range(0, 99) < 15) ? 8'($urandom_range(1, 255)) : 8'd0;
    endcase
  endfunction

  // kind 0 dense, 1 zero, 2 half, 3 sparse, 4 a random kind for each group
  function automatic tensor_record make_tensor(string origin, int kind, int groups);
    tensor_record tensor;
    logic [7:0]   stream [$];

    tensor = new();
    tensor.number = tensor_count;
    tensor.origin = origin;
    tensor.groups = groups;
    tensor.lines_done = 0;
    tensor.fate = SPILL;
    tensor.from_idle = 1'b0;
    tensor.hand_after = 0;
    tensor.handed = 0;
    tensor.hand_cycle = -1;
    tensor.request_cycle = -1;
    tensor.expand_cycle = -1;
    tensor.sum_cycle = -1;
    tensor.loaded = 1'b0;
    tensor_count++;

    for (int group = 0; group < groups; group++) begin
      logic [127:0] bytes;
      logic [15:0]  mask;
      int           group_kind;

      group_kind = (kind == 4) ? $urandom_range(0, 3) : kind;
      for (int position = 0; position < 16; position++) begin
        bytes[8*position +: 8] = random_byte(group_kind);
        mask[position] = bytes[8*position +: 8] != 8'd0;
      end
      tensor.skip.push_back(bytes);
      stream.push_back(mask[7:0]);
      stream.push_back(mask[15:8]);
      for (int position = 0; position < 16; position++) begin
        if (mask[position]) stream.push_back(bytes[8*position +: 8]);
      end
    end

    while (stream.size() % 32 != 0) stream.push_back(8'd0);
    for (int line = 0; line < stream.size() / 32; line++) begin
      logic [255:0] word;

      for (int position = 0; position < 32; position++) begin
        word[8*position +: 8] = stream[32 * line + position];
      end
      tensor.lines.push_back(word);
    end
    return tensor;
  endfunction

  function automatic int random_size();
    return $urandom_range(tensor_groups / 2, tensor_groups * 3 / 2);
  endfunction

  function automatic int segment_count(tensor_record tensor);
    return (tensor.lines.size() + 7) / 8;
  endfunction

  function automatic int lines_in_segment(tensor_record tensor, int segment);
    int left;

    left = tensor.lines.size() - 8 * segment;
    return (left > 8) ? 8 : left;
  endfunction

  // REFERENCE
  function automatic logic [7:0] requantize(logic [7:0] skip, logic [7:0] activation,
                                             logic [7:0] scale, logic [3:0] shift);
    int product;
    int rounded;
    int total;

    product = int'($signed(skip)) * int'(scale);
    if (shift == 0) begin
      rounded = product;
    end else begin
      rounded = (product + (1 << (shift - 1))) >>> shift;
    end
    total = int'($signed(activation)) + rounded;
    if (total > 127) total = 127;
    if (total < -128) total = -128;
    return 8'(total);
  endfunction

  // DECODER AND SUM QUEUES
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic [7:0]   scale;
    logic [3:0]   shift;
  } decoder_group_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } sum_t;

  decoder_group_t decoder_queue [$];
  sum_t           expected_sums [$];
  tensor_record   expansion_tensor [$];
  int             expansion_group [$];
  tensor_record   sum_tensor [$];
  int             sums_queued = 0;

  function automatic void queue_for_reading(tensor_record tensor, bit from_idle);
    tensor.scale = 8'($urandom_range(0, 255));
    tensor.shift = 4'($urandom_range(0, 15));
    tensor.from_idle = from_idle;
    tensor.hand_after = from_idle ? cycle + 16 : 0;

    for (int group = 0; group < tensor.groups; group++) begin
      decoder_group_t entry;
      sum_t           result;

      entry.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      entry.last = group == tensor.groups - 1;
      entry.scale = tensor.scale;
      entry.shift = tensor.shift;
      decoder_queue.push_back(entry);

      for (int position = 0; position < 16; position++) begin
        result.data[8*position +: 8] = requantize(tensor.skip[group][8*position +: 8],
                                                  entry.data[8*position +: 8], tensor.scale, tensor.shift);
      end
      result.last = entry.last;
      expected_sums.push_back(result);
      sum_tensor.push_back(tensor);
      expansion_tensor.push_back(tensor);
      expansion_group.push_back(group);
    end
    sums_queued += tensor.groups;
    read_order.push_back(tensor);
    if (from_idle) latency_watch.push_back(tensor);
  endfunction

  // MEASUREMENT WINDOW
  int  window_start = 1 << 30;
  int  window_end = 1 << 30;
  bit  in_window;

  assign in_window = cycle >= window_start && cycle < window_end;

  int window_sums = 0;
  int window_encoder_groups = 0;
  int window_space_low = 0;
  int window_space_low_at_ends = 0;
  int window_sums_lost = 0;
  int window_sums_lost_at_ends = 0;
  int last_encoder_end = -1000;
  int last_sum_end = -1000;
  int window_packed_lines = 0;
  int window_refetch_lines = 0;
  int window_spill_lines = 0;
  int window_unpacker_reads = 0;
  int window_longest_sum_gap = 0;
  int grant_starved_cycles = 0;
  int reader_starved_cycles = 0;
  int decoder_dry_cycles = 0;

  // ENCODER
  // Tensors of the encoder stream are made as the queue empties, while the
  // budget lasts, and each is routed by write_mode once it is closed.
  typedef struct {
    logic [127:0] data;
    logic         last;
  } encoder_group_t;

  encoder_group_t encoder_queue [$];
  int             encoder_budget = 0;
  int             encoder_kind = 0;
  int             write_mode = HOLD;
  int             written_count = 0;
  int             alone_first = -1;
  int             alone_last = -1;
  int             alone_groups = 0;
  bit             alone_measuring = 1'b0;
  logic [7:0]     enc_space_seen;
  int             encoder_kinds [6] = '{0, 4, 0, 2, 0, 3};

  always @(posedge clk) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
      enc_space_seen <= '0;
    end else begin
      enc_space_seen <= {enc_space_seen[6:0], enc_space};

      if (encoder_queue.size() == 0 && encoder_budget > 0) begin
        tensor_record tensor;

        tensor = make_tensor("write", all_dense ? 0 : encoder_kinds[encoder_kind % 6], random_size());
        encoder_kind++;
        for (int group = 0; group < tensor.groups; group++) begin
          encoder_group_t entry;

          entry.data = tensor.skip[group];
          entry.last = group == tensor.groups - 1;
          encoder_queue.push_back(entry);
        end
        writing.push_back(tensor);
        encoder_budget--;
      end

      enc_valid <= 1'b0;
      if (enc_space_seen[space_loop - 2] && encoder_queue.size() != 0) begin
        encoder_group_t entry;

        entry = encoder_queue.pop_front();
        enc_valid <= 1'b1;
        enc_data <= entry.data;
        enc_last <= entry.last;
      end

      if (enc_valid && enc_last) last_encoder_end = cycle;
      if (in_window) begin
        if (enc_valid) window_encoder_groups++;
        if (!enc_space) begin
          window_space_low++;
          if (cycle - last_encoder_end <= 12) window_space_low_at_ends++;
        end
      end
      if (alone_measuring && enc_valid) begin
        if (alone_first < 0) alone_first = cycle;
        alone_last = cycle;
        alone_groups++;
      end
    end
  end

  function automatic int held_count(string origin);
    int count;

    count = 0;
    foreach (held[index]) begin
      if (held[index].origin == origin) count++;
    end
    return count;
  endfunction

  // WRITE GRANTS AND CLOSES
  int grants [$];
  int last_grant_cycle = -1000;

  function automatic int written_fate();
    case (write_mode)
      READ: begin
        // Spill reads have the lowest priority in the banks, so a spill
        // backlog sends the next tensor to the reader instead
        if (spill_queue.size() >= 2 && waiting_tensors() < 3) return READ;
        return ((written_count % (32 / LANES)) == 0) ? READ : SPILL;
      end
      HOLD: return HOLD;
      HOLD_ONE: return (held_count("write") == 0) ? HOLD : SPILL;
      default: return SPILL;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      wseg_valid <= 1'b0;
    end else begin
      wseg_valid <= 1'b0;

      if (wclose_valid) begin
        tensor_record tensor;
        int           segment;

        if (grants.size() == 0 || grants[0] != int'(wclose_id)) begin
          $error("segment %0d closed out of grant order", wclose_id);
          errors++;
        end
        if (grants.size() != 0) void'(grants.pop_front());
        if (in_window) window_packed_lines += int'(wclose_lines);

        if (writing.size() == 0) begin
          $error("segment %0d closed with no tensor written", wclose_id);
          errors++;
        end else begin
          tensor = writing[0];
          segment = tensor.segments.size();
          tensor.segments.push_back(int'(wclose_id));
          if (segment >= segment_count(tensor)) begin
            $error("tensor %0d: segment %0d closed past its %0d lines", tensor.number, segment,
                   tensor.lines.size());
            errors++;
          end else if (int'(wclose_lines) != lines_in_segment(tensor, segment)
                       || wclose_end != (segment == segment_count(tensor) - 1)) begin
            $error("tensor %0d segment %0d: closed with %0d lines end %b, expected %0d lines end %b",
                   tensor.number, segment, wclose_lines, wclose_end, lines_in_segment(tensor, segment),
                   segment == segment_count(tensor) - 1);
            errors++;
          end
          if (wclose_end) begin
            void'(writing.pop_front());
            tensor.fate = written_fate();
            written_count++;
            case (tensor.fate)
              READ: queue_for_reading(tensor, 1'b0);
              HOLD: held.push_back(tensor);
              default: spill_queue.push_back(tensor);
            endcase
          end
        end
      end

      if (grants.size() < 2 && cycle - last_grant_cycle >= grant_delay) begin
        if (pool.size() != 0) begin
          int id;

          id = pool.pop_front();
          grants.push_back(id);
          wseg_valid <= 1'b1;
          wseg_id <= 6'(id);
          last_grant_cycle = cycle;
        end else if (in_window) begin
          grant_starved_cycles++;
        end
      end
    end
  end

  // SPILL READS
  tensor_record spill_tensor [$];
  int           spill_index [$];
  int           spill_next = 0;
  int           spill_lines = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sp_req_valid <= 1'b0;
    end else begin
      sp_req_valid <= 1'b0;

      if (sp_rd_valid) begin
        if (spill_tensor.size() == 0) begin
          $error("spill data with no read asked for");
          errors++;
        end else begin
          tensor_record tensor;
          int           line;

          tensor = spill_tensor.pop_front();
          line = spill_index.pop_front();
          if (sp_rd_data !== tensor.lines[line]) begin
            $error("tensor %0d spill line %0d: got %h, expected %h", tensor.number, line, sp_rd_data,
                   tensor.lines[line]);
            errors++;
          end
          if (line % 8 == 7 || line == tensor.lines.size() - 1) pool.push_back(tensor.segments[line / 8]);
          spill_lines++;
          if (in_window) window_spill_lines++;
        end
      end

      if (spill_queue.size() != 0 && spill_tensor.size() < 4 && $urandom_range(0, 99) < spill_percent) begin
        tensor_record tensor;

        tensor = spill_queue[0];
        sp_req_valid <= 1'b1;
        sp_req_line <= {6'(tensor.segments[spill_next / 8]), 3'(spill_next % 8)};
        spill_tensor.push_back(tensor);
        spill_index.push_back(spill_next);
        spill_next++;
        if (spill_next == tensor.lines.size()) begin
          void'(spill_queue.pop_front());
          spill_next = 0;
        end
      end
    end
  end

  // REFETCHED LINES
  // A refetch reserves each segment before its first line goes out, and
  // leaves writer_reserve segments in the pool for the writer.
  tensor_record refetch_tensor [$];
  int           refetch_next = 0;
  int           refetch_budget = 0;
  int           refetch_backlog = 3;
  bit           refetch_to_hold = 1'b1;
  int           refetch_kind = 0;
  int           refetch_lines = 0;
  int           refetch_open = 0;
  bit           corrupted = 1'b0;
  int           refetch_kinds [4] = '{0, 0, 4, 2};

  function automatic int waiting_tensors();
    int count;

    count = held.size() + refetch_open;
    foreach (read_order[index]) begin
      if (read_order[index].handed == 0) count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= 1'b0;

      if (rx_done) begin
        if (refetch_tensor.size() == 0) begin
          $error("refetch write done with none outstanding");
          errors++;
        end else begin
          tensor_record tensor;

          tensor = refetch_tensor.pop_front();
          tensor.lines_done++;
          refetch_lines++;
          if (in_window) window_refetch_lines++;
          if (tensor.lines_done == tensor.lines.size()) begin
            refetch_open--;
            if (refetch_to_hold) begin
              held.push_back(tensor);
            end else begin
              queue_for_reading(tensor, 1'b0);
            end
          end
        end
      end

      if (refetching == null && refetch_budget > 0 && waiting_tensors() < refetch_backlog) begin
        refetching = make_tensor("refetch", all_dense ? 0 : refetch_kinds[refetch_kind % 4], random_size());
        refetch_kind++;
        refetch_budget--;
        refetch_open++;
        refetch_next = 0;
      end

      if (refetching != null && refetch_tensor.size() < 4 && $urandom_range(0, 99) < dma_percent) begin
        bit room;

        room = 1'b1;
        if (refetch_next % 8 == 0) begin
          if (pool.size() > writer_reserve) begin
            refetching.segments.push_back(pool.pop_front());
          end else begin
            room = 1'b0;
          end
        end
        if (room) begin
          logic [255:0] line;

          line = refetching.lines[refetch_next];
          if (corrupt_refetch && !corrupted && refetch_next == 0) begin
            // Flip the sign of every payload byte of the first group
            for (int position = 2; position < 2 + $countones(line[15:0]); position++) begin
              line[8*position + 7] = ~line[8*position + 7];
            end
            corrupted = 1'b1;
          end
          rx_valid <= 1'b1;
          rx_line <= {6'(refetching.segments[refetch_next / 8]), 3'(refetch_next % 8)};
          rx_data <= line;
          refetch_tensor.push_back(refetching);
          refetch_next++;
          if (refetch_next == refetching.lines.size()) refetching = null;
        end
      end
    end
  end

  // SEGMENT HAND-OVER
  int handed_ids [$];
  int segments_freed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rseg_valid <= 1'b0;
    end else begin
      rseg_valid <= 1'b0;

      if (rfree_valid) begin
        if (handed_ids.size() == 0 || handed_ids[0] != int'(rfree_id)) begin
          $error("segment %0d freed out of order", rfree_id);
          errors++;
        end
        if (handed_ids.size() != 0) void'(handed_ids.pop_front());
        pool.push_back(int'(rfree_id));
        segments_freed++;
      end

      if (in_window && handed_ids.size() < 2 && read_order.size() == 0) reader_starved_cycles++;

      if (handed_ids.size() < 2 && read_order.size() != 0 && cycle >= read_order[0].hand_after) begin
        tensor_record tensor;
        int           segment;

        tensor = read_order[0];
        segment = tensor.handed;
        rseg_valid <= 1'b1;
        rseg_id <= 6'(tensor.segments[segment]);
        rseg_last_line <= 3'(lines_in_segment(tensor, segment) - 1);
        rseg_end <= segment == segment_count(tensor) - 1;
        handed_ids.push_back(tensor.segments[segment]);
        if (segment == 0) tensor.hand_cycle = cycle;
        tensor.handed++;
        if (tensor.handed == segment_count(tensor)) void'(read_order.pop_front());
      end
    end
  end

  // DECODER
  logic [7:0] dec_space_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_space_seen <= '0;
    end else begin
      dec_space_seen <= {dec_space_seen[6:0], dec_space};

      if (in_window && decoder_queue.size() == 0) decoder_dry_cycles++;

      dec_valid <= 1'b0;
      if (dec_space_seen[space_loop - 2] && decoder_queue.size() != 0) begin
        decoder_group_t entry;

        entry = decoder_queue.pop_front();
        dec_valid <= 1'b1;
        dec_data <= entry.data;
        dec_last <= entry.last;
        dec_scale <= entry.scale;
        dec_shift <= entry.shift;
      end
    end
  end

  // SUM CHECK
  // The top pops every slice in the cycle that the NPU takes the sum.
  logic ready;
  int   ready_percent = 100;
  int   sums_checked = 0;
  int   last_pop_cycle = -1;

  assign sum_pop = sum_valid & ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= $urandom_range(0, 99) < ready_percent;

      if (sum_pop) begin
        int gap;

        if (expected_sums.size() == 0) begin
          $error("sum with no decoder group");
          errors++;
        end else begin
          sum_t         expected;
          tensor_record tensor;

          expected = expected_sums.pop_front();
          tensor = sum_tensor.pop_front();
          if (tensor.sum_cycle < 0) tensor.sum_cycle = cycle;
          if (sum_data !== expected.data || sum_last !== expected.last) begin
            $error("sum %0d: got %h last %b, expected %h last %b", sums_checked, sum_data, sum_last,
                   expected.data, expected.last);
            errors++;
          end
          sums_checked++;
        end
        if (in_window) begin
          window_sums++;
          if (last_pop_cycle >= window_start) begin
            gap = cycle - last_pop_cycle;
            if (gap > window_longest_sum_gap) window_longest_sum_gap = gap;
            if (gap > 16 / LANES) begin
              window_sums_lost += gap - 16 / LANES;
              if (last_pop_cycle - last_sum_end <= 12) window_sums_lost_at_ends += gap - 16 / LANES;
            end
          end
        end
        if (sum_last) last_sum_end = cycle;
        last_pop_cycle = cycle;
      end
    end
  end

  // LATENCY PROBES
  // The refetch latency runs from the line-read request at the port of
  // bank_control to the output register of the expander, both inside the
  // read path. Both end cycles count, so seven stages give 7. A vector is
  // new in the cycle after the expander advanced.
  bit advanced = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      advanced <= dut.u_read.u_expander.advance;

      if (dut.rd_req_valid) begin
        if (in_window) window_unpacker_reads++;
        foreach (latency_watch[index]) begin
          tensor_record tensor;

          tensor = latency_watch[index];
          if (tensor.request_cycle < 0 && tensor.hand_cycle >= 0 && cycle > tensor.hand_cycle
              && dut.rd_req_line == {6'(tensor.segments[0]), 3'd0}) begin
            tensor.request_cycle = cycle;
          end
        end
      end

      if (dut.u_read.u_expander.expanded_valid && advanced) begin
        if (expansion_tensor.size() == 0) begin
          $error("expanded vector with no group to read");
          errors++;
        end else begin
          tensor_record tensor;
          int           group;

          tensor = expansion_tensor.pop_front();
          group = expansion_group.pop_front();
          if (dut.u_read.u_expander.expanded_skip !== tensor.skip[group]) begin
            $error("tensor %0d group %0d: expanded %h, expected %h", tensor.number, group,
                   dut.u_read.u_expander.expanded_skip, tensor.skip[group]);
            errors++;
          end
          if (group == 0 && tensor.from_idle) tensor.expand_cycle = cycle;
        end
      end
    end
  end

  // READ REGISTER CLOCKS
  // The ports cannot show an extra edge on a bank's read registers, which
  // hold zero outside a read, so the edges are counted here. Each bank's
  // registers are clocked in the two cycles after a read of the bank, once
  // to take the data and once to clear it, and in no other cycle.
  int         read_clock_edges [2] = '{0, 0};
  int         read_clock_expected [2] = '{0, 0};
  logic [1:0] bank_read_before [2];     // the bank was read one and two cycles ago

  always @(posedge dut.u_banks.g_bank[0].read_clk) begin
    if (dut.u_banks.rst_n) read_clock_edges[0]++;
  end

  always @(posedge dut.u_banks.g_bank[1].read_clk) begin
    if (dut.u_banks.rst_n) read_clock_edges[1]++;
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bit read_now;

      read_now = (dut.u_banks.rd_req_valid && dut.u_banks.rd_req_line[0] == bank[0])
                 || (dut.u_banks.spill_accept && dut.u_banks.spill_line[0] == bank[0]);
      if (!dut.u_banks.rst_n) begin
        bank_read_before[bank] = 2'b00;
      end else begin
        if (bank_read_before[bank] != 2'b00) read_clock_expected[bank]++;
        bank_read_before[bank] = {bank_read_before[bank][0], read_now};
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // RUN
  function automatic bit reader_idle();
    return read_order.size() == 0 && handed_ids.size() == 0 && expected_sums.size() == 0;
  endfunction

  function automatic bit all_drained();
    return reader_idle() && encoder_queue.size() == 0 && writing.size() == 0 && refetching == null
           && refetch_open == 0 && spill_queue.size() == 0 && spill_tensor.size() == 0
           && held.size() == 0 && decoder_queue.size() == 0;
  endfunction

  task automatic wait_reader_idle(string phase, int limit);
    int start;

    start = cycle;
    while (!reader_idle() && cycle - start < limit) @(posedge clk);
    if (!reader_idle()) begin
      $error("%s: the reader did not finish in %0d cycles, %0d sums left", phase, limit, expected_sums.size());
      errors++;
    end
  endtask

  task automatic read_from_idle(string phase, string origin, bit loaded);
    tensor_record tensor;
    int           start;
    int           found;

    start = cycle;
    while (held_count(origin) == 0 && cycle - start < 20000) @(posedge clk);
    if (held_count(origin) == 0) begin
      $error("%s: no %s tensor on chip to read", phase, origin);
      errors++;
      return;
    end
    wait_reader_idle(phase, 20000);
    found = -1;
    foreach (held[index]) begin
      if (found < 0 && held[index].origin == origin) found = index;
    end
    tensor = held[found];
    held.delete(found);
    tensor.loaded = loaded;
    queue_for_reading(tensor, 1'b1);
    measured.push_back(tensor);
    wait_reader_idle(phase, 20000);
  endtask

  initial begin
    int  worst_quiet;
    int  worst_loaded;
    real sum_rate;
    real encoder_rate;
    real alone_rate;
    real sum_goal;
    int  start;
    int  spill_waiting;

    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("tensor_groups=%d", tensor_groups));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("window_ready_percent=%d", window_ready_percent));
    void'($value$plusargs("grant_delay=%d", grant_delay));
    void'($value$plusargs("dma_percent=%d", dma_percent));
    void'($value$plusargs("spill_percent=%d", spill_percent));
    void'($value$plusargs("space_loop=%d", space_loop));
    void'($value$plusargs("refetch_backlog=%d", refetch_backlog));
    corrupt_refetch = $test$plusargs("corrupt_refetch");
    all_dense = $test$plusargs("all_dense");

    for (int id = 0; id < SEGMENTS; id++) pool.push_back(id);
    pool.shuffle();

    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // QUIET READS FROM IDLE
    refetch_to_hold = 1'b1;
    refetch_budget = 1;
    read_from_idle("quiet", "refetch", 1'b0);

    // ENCODER ALONE
    // Three tensors written with no other traffic, kept for the window
    write_mode = HOLD;
    alone_measuring = 1'b1;
    encoder_budget = 3;
    start = cycle;
    while ((encoder_budget != 0 || encoder_queue.size() != 0 || writing.size() != 0) && cycle - start < 20000) begin
      @(posedge clk);
    end
    alone_measuring = 1'b0;
    read_from_idle("quiet", "write", 1'b0);

    // CONCURRENT TRAFFIC
    // Reads at full rate from a backlog of on-chip tensors, the encoder
    // stream through the packer, refetched lines and spill reads.
    while (held.size() != 0) queue_for_reading(held.pop_front(), 1'b0);
    refetch_to_hold = 1'b0;
    refetch_budget = 1 << 20;
    write_mode = READ;
    encoder_budget = 1 << 20;
    ready_percent = window_ready_percent;
    window_start = cycle + warmup_cycles;
    window_end = window_start + window_cycles;
    while (cycle < window_end) @(posedge clk);
    ready_percent = 100;
    spill_waiting = -spill_next;
    foreach (spill_queue[index]) spill_waiting += spill_queue[index].lines.size();

    // READS FROM IDLE UNDER TRAFFIC
    // The reader drains while the writer, refetch and spill go on; then a
    // written and a refetched tensor are each read from idle, twice.
    write_mode = HOLD_ONE;
    refetch_to_hold = 1'b1;
    wait_reader_idle("drain before the loaded reads", 40000);
    for (int round = 0; round < 4; round++) begin
      read_from_idle($sformatf("loaded read %0d", round), (round % 2 == 0) ? "write" : "refetch", 1'b1);
    end

    // BACK-PRESSURE
    while (held.size() != 0) queue_for_reading(held.pop_front(), 1'b0);
    refetch_to_hold = 1'b0;
    write_mode = READ;
    ready_percent = 60;
    repeat (1500) @(posedge clk);
    ready_percent = 100;

    // DRAIN
    encoder_budget = 0;
    refetch_budget = 0;
    start = cycle;
    while (!all_drained() && cycle - start < 40000) begin
      while (held.size() != 0) queue_for_reading(held.pop_front(), 1'b0);
      @(posedge clk);
    end
    if (!all_drained()) begin
      $error("traffic did not drain: %0d sums, %0d tensors written, %0d to spill, %0d refetches open",
             expected_sums.size(), writing.size(), spill_queue.size(), refetch_open);
      errors++;
    end
    repeat (20) @(posedge clk);

    // FIGURES
    worst_quiet = 0;
    worst_loaded = 0;
    foreach (measured[index]) begin
      int    latency;
      string traffic;

      traffic = measured[index].loaded ? "loaded" : "quiet";
      latency = measured[index].expand_cycle - measured[index].request_cycle + 1;
      if (measured[index].request_cycle < 0 || measured[index].expand_cycle < 0) begin
        $error("tensor %0d: no refetch latency measured", measured[index].number);
        errors++;
      end else begin
        $display("FIGURE refetch_cycles_%s_%s_%0d %0d", traffic, measured[index].origin,
                 measured[index].number, latency);
        $display("FIGURE handover_to_sum_cycles_%s_%s_%0d %0d", traffic, measured[index].origin,
                 measured[index].number, measured[index].sum_cycle - measured[index].hand_cycle);
        if (measured[index].loaded && latency > worst_loaded) worst_loaded = latency;
        if (!measured[index].loaded && latency > worst_quiet) worst_quiet = latency;
      end
    end

    sum_goal = real'(LANES) / 16.0;
    sum_rate = real'(window_sums) / real'(window_cycles);
    encoder_rate = real'(window_encoder_groups) / real'(window_cycles);
    alone_rate = real'(alone_groups) / real'(alone_last - alone_first + 1);

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE sum_rate %0.4f", sum_rate);
    $display("FIGURE longest_sum_gap %0d", window_longest_sum_gap);
    $display("FIGURE sum_cycles_lost %0d", window_sums_lost);
    $display("FIGURE sum_cycles_lost_after_tensor_ends %0d", window_sums_lost_at_ends);
    $display("FIGURE encoder_rate %0.4f", encoder_rate);
    $display("FIGURE encoder_rate_alone %0.4f", alone_rate);
    $display("FIGURE enc_space_low_cycles %0d", window_space_low);
    $display("FIGURE enc_space_low_cycles_after_tensor_ends %0d", window_space_low_at_ends);
    $display("FIGURE packed_lines_per_cycle %0.3f", real'(window_packed_lines) / real'(window_cycles));
    $display("FIGURE unpacker_reads_per_cycle %0.3f", real'(window_unpacker_reads) / real'(window_cycles));
    $display("FIGURE refetch_lines_per_cycle %0.3f", real'(window_refetch_lines) / real'(window_cycles));
    $display("FIGURE spill_lines_per_cycle %0.3f", real'(window_spill_lines) / real'(window_cycles));
    $display("FIGURE spill_lines_waiting_at_window_end %0d", spill_waiting);
    $display("FIGURE bank_busy %0.3f", real'(window_packed_lines + window_unpacker_reads + window_refetch_lines
                                             + window_spill_lines) / real'(2 * window_cycles));
    $display("FIGURE refetch_cycles_quiet %0d", worst_quiet);
    $display("FIGURE refetch_cycles_loaded %0d", worst_loaded);
    $display("FIGURE sums_checked %0d", sums_checked);
    $display("FIGURE tensors_written %0d", written_count);
    $display("FIGURE lines_refetched %0d", refetch_lines);
    $display("FIGURE lines_spilled %0d", spill_lines);
    $display("FIGURE segments_freed %0d", segments_freed);
    $display("FIGURE read_clock_edges %0d %0d", read_clock_edges[0], read_clock_edges[1]);

    // CHECKS
    if (sum_rate < 0.99 * sum_goal) begin
      $error("sum rate %0.4f a cycle under concurrent traffic is below 0.99 of %0.3f", sum_rate, sum_goal);
      errors++;
    end
    if (encoder_rate < 0.99) begin
      $error("encoder rate %0.4f groups a cycle under full-rate reads is below 0.99", encoder_rate);
      errors++;
    end
    if (worst_quiet > latency_limit || worst_loaded > latency_limit) begin
      $error("refetch latency %0d cycles quiet, %0d under traffic, is over the limit of %0d", worst_quiet,
             worst_loaded, latency_limit);
      errors++;
    end

    // A starved port would make the rates the bench's own, not the slice's
    if (grant_starved_cycles != 0 || reader_starved_cycles != 0 || decoder_dry_cycles != 0) begin
      $error("the bench starved the slice in the window: %0d cycles without a grant, %0d without a segment, %0d without a decoder group",
             grant_starved_cycles, reader_starved_cycles, decoder_dry_cycles);
      errors++;
    end
    if (window_refetch_lines == 0 || window_spill_lines == 0 || window_packed_lines == 0) begin
      $error("the window lacked a kind of traffic: %0d packed, %0d refetched, %0d spilled lines",
             window_packed_lines, window_refetch_lines, window_spill_lines);
      errors++;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (read_clock_edges[bank] != read_clock_expected[bank]) begin
        $error("bank %0d read registers clocked %0d times, expected %0d in the two cycles after each read", bank,
               read_clock_edges[bank], read_clock_expected[bank]);
        errors++;
      end
    end
    if (expansion_tensor.size() != 0) begin
      $error("%0d groups never seen expanded", expansion_tensor.size());
      errors++;
    end
    if (sums_checked != sums_queued) begin
      $error("%0d sums checked of %0d", sums_checked, sums_queued);
      errors++;
    end
    if (pool.size() + grants.size() != SEGMENTS) begin
      $error("%0d segments free and %0d granted, of %0d", pool.size(), grants.size(), SEGMENTS);
      errors++;
    end

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
