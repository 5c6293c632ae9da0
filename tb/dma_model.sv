`timescale 1ns/1ps

module dma_model
  import skb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         link_up,
  input  logic         tx_valid,
  input  logic [1:0]   tx_kind,
  input  logic [4:0]   tx_tag,
  input  logic [1:0]   tx_slice,
  input  logic [13:0]  tx_line,
  input  logic [255:0] tx_data,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [1:0]   rx_kind,
  output logic [4:0]   rx_tag,
  output logic [1:0]   rx_slice,
  output logic [13:0]  rx_line,
  output logic [255:0] rx_data,
  input  logic         rx_credit,
  input  logic         reset_done      // the block's outputs have been reset
);

  // SETTINGS
  int buffer_depth = 4;                 // credits granted to the block
  bit split_channels = 0;               // reads may overtake writes
  int write_delay_min = 2;
  int write_delay_max = 6;
  int read_delay_min = 2;
  int read_delay_max = 6;
  int take_stall_percent = 0;
  int send_gap_percent = 0;
  bit stale_after_reset = 0;
  bit trace = 0;                            // print every flit, from the plusarg trace_dma

  // LINK STATE
  bit link_seen = 0;
  int link_age = 0;
  int granted_depth = 0;
  int credits_owed = 0;
  int block_credits = 0;
  int dma_credits = 0;
  flit_t inbox[$];
  flit_t write_queue[$];
  flit_t read_queue[$];
  flit_t outbox[$];
  int last_write_ready = 0;
  int last_read_ready = 0;
  bit stale_pending = 0;
  bit unsolicited_pending = 0;
  bit reserved_pending = 0;
  bit header_pending = 0;
  bit done_bogus_pending = 0;
  bit early_done_armed = 0;                 // answer the next spill's first line with a WRITE_DONE
  bit early_done_pending = 0;
  logic [4:0] early_done_tag;
  bit early_done_sent = 0;
  int early_done_before = 0;                // WRITE_DONE of that tag sent before it
  flit_t stale_lines[$];                    // answers to FETCH_LINE outstanding when the link went down
  flit_t stale_held;
  bit stale_held_valid = 0;

  // MEMORY
  line_t memory[int];
  line_t header_memory[32];
  bit header_written[32] = '{default: 0};

  // SPILL AND FETCH TRACKING
  bit spill_open[32] = '{default: 0};
  int spill_next[32][4] = '{default: '{default: 0}};
  bit done_pending[32] = '{default: 0};
  bit spilled[32] = '{default: 0};
  bit header_sent[32] = '{default: 0};
  line_t spill_header[32];
  int fetch_next[32][4] = '{default: '{default: 0}};

  // COUNTS
  int spill_lines = 0;
  int spill_ends = 0;
  int fetch_headers = 0;
  int fetch_lines = 0;
  int write_dones = 0;
  int line_answers = 0;
  int bad_flits_sent = 0;                   // stale, unsolicited or reserved flits sent
  int prefetches = 0;                       // header fetches before the decoder asked for the tensor
  int prefetch_order[$];
  int spills_started[32] = '{default: 0};
  int first_spill_cycle[32] = '{default: 0};
  int write_done_count[32] = '{default: 0};
  int lines_fetched[32] = '{default: 0};
  int last_activity_cycle = 0;
  int link_rises = 0;
  int lines_outstanding_at_reset = 0;
  int stale_during_refetch = 0;             // stale lines sent while the block fetched lines of that tag
  int reads_before_done = 0;                // decoder reads that began before their tag's WRITE_DONE

  function automatic int key(logic [4:0] tag, logic [1:0] slice, logic [13:0] line);
    return (int'(tag) << 16) | (int'(slice) << 14) | int'(line);
  endfunction

  function automatic line_t junk_line(int seed);
    line_t line;
    for (int i = 0; i < 8; i++)
      line[32*i +: 32] = 32'hDEAD_0000 ^ (seed * 32'h0101_0101) ^ i;
    return line;
  endfunction

  // SCENARIO HOOKS
  function automatic void forget(logic [4:0] tag);
    spilled[tag] = 0;
    header_sent[tag] = 0;
  endfunction

  function automatic bit idle();
    return inbox.size() == 0 && write_queue.size() == 0 && read_queue.size() == 0 && outbox.size() == 0
           && credits_owed == 0 && !stale_pending && !unsolicited_pending && !reserved_pending
           && !header_pending && !done_bogus_pending && !early_done_pending;
  endfunction

  function automatic bit credits_home();
    return dma_credits == RECEIVE_DEPTH && block_credits == granted_depth;
  endfunction

  function automatic void send_unsolicited();
    unsolicited_pending = 1;
  endfunction

  function automatic void send_reserved();
    reserved_pending = 1;
  endfunction

  function automatic void send_unexpected_header();
    header_pending = 1;
  endfunction

  function automatic void send_unexpected_done();
    done_bogus_pending = 1;
  endfunction

  function automatic void send_early_done();
    early_done_armed = 1;
  endfunction

  // The tag's spill has not been acknowledged by WRITE_DONE yet.
  function automatic bit unacknowledged(logic [4:0] tag);
    return spill_open[tag] || done_pending[tag];
  endfunction

  function automatic void clear_counts();
    spill_lines = 0;
    spill_ends = 0;
    fetch_headers = 0;
    fetch_lines = 0;
    write_dones = 0;
    line_answers = 0;
    foreach (spills_started[t]) begin
      spills_started[t] = 0;
      first_spill_cycle[t] = -1;
      write_done_count[t] = 0;
      lines_fetched[t] = 0;
    end
  endfunction

  initial begin
    trace = $test$plusargs("trace_dma");
    clear_counts();
    tx_credit = 0;
    rx_valid = 0;
    rx_kind = 0;
    rx_tag = 0;
    rx_slice = 0;
    rx_line = 0;
    rx_data = '0;
  end

  // CHECKS ON ARRIVAL
  function automatic void check_arrival(flit_t flit);
    Tensor tensor;
    string name;
    name = $sformatf("tag %0d slice %0d line %0d", flit.tag, flit.slice, flit.line);
    if (trace)
      $display("cycle %0d: block sends kind %0d, %s, data %h", bench_cycle, flit.kind, name, flit.data);
    tensor = live[flit.tag];
    case (flit.kind)
      SPILL_LINE: begin
        spill_lines++;
        if (tensor == null) begin
          bench_error($sformatf("SPILL_LINE of %s, a tag that holds no tensor", name));
          return;
        end
        if (!spill_open[flit.tag]) begin
          if (done_pending[flit.tag])
            bench_error($sformatf("new spill of tag %0d before its WRITE_DONE", flit.tag));
          if (tensor.sums_started)
            bench_error($sformatf("spill of tag %0d after its first sum was taken", flit.tag));
          spill_open[flit.tag] = 1;
          spilled[flit.tag] = 0;
          header_sent[flit.tag] = 0;
          for (int s = 0; s < 4; s++)
            spill_next[flit.tag][s] = 0;
          spills_started[flit.tag]++;
          if (early_done_armed) begin
            early_done_armed = 0;
            early_done_pending = 1;
            early_done_tag = flit.tag;
            early_done_before = write_done_count[flit.tag];
          end
          if (first_spill_cycle[flit.tag] < 0)
            first_spill_cycle[flit.tag] = bench_cycle;
        end
        if (int'(flit.line) != spill_next[flit.tag][flit.slice])
          bench_error($sformatf("SPILL_LINE of %s, expected line %0d of that slice next", name,
                                spill_next[flit.tag][flit.slice]));
        else if (int'(flit.line) >= tensor.line_count[flit.slice])
          bench_error($sformatf("SPILL_LINE of %s beyond the %0d lines of the tensor", name,
                                tensor.line_count[flit.slice]));
        else if (flit.data !== tensor.lines[flit.slice][flit.line])
          bench_error($sformatf("SPILL_LINE of %s carries %h, expected %h", name, flit.data,
                                tensor.lines[flit.slice][flit.line]));
        spill_next[flit.tag][flit.slice] = int'(flit.line) + 1;
      end
      SPILL_END: begin
        spill_ends++;
        if (!spill_open[flit.tag]) begin
          bench_error($sformatf("SPILL_END of tag %0d with no SPILL_LINE before it", flit.tag));
          return;
        end
        spill_open[flit.tag] = 0;
        done_pending[flit.tag] = 1;
        spill_header[flit.tag] = flit.data;
        if (tensor == null)
          return;
        for (int s = 0; s < 4; s++)
          if (spill_next[flit.tag][s] != tensor.line_count[s])
            bench_error($sformatf("SPILL_END of tag %0d after %0d lines of slice %0d, the tensor has %0d",
                                  flit.tag, spill_next[flit.tag][s], s, tensor.line_count[s]));
        if (flit.data !== tensor.header)
          bench_error($sformatf("SPILL_END header of tag %0d is %h, expected %h", flit.tag, flit.data,
                                tensor.header));
      end
      FETCH_HDR: begin
        fetch_headers++;
        for (int k = 0; k < 4; k++)
          fetch_next[flit.tag][k] = 0;
        if (tensor != null && !tensor.read_offered) begin
          prefetches++;
          prefetch_order.push_back(int'(flit.tag));
        end
        if (!spilled[flit.tag])
          bench_error($sformatf("FETCH_HDR of tag %0d, which has no spill acknowledged by WRITE_DONE",
                                flit.tag));
      end
      FETCH_LINE: begin
        fetch_lines++;
        lines_fetched[flit.tag]++;
        if (!spilled[flit.tag])
          bench_error($sformatf("FETCH_LINE of %s, a tag with no spill acknowledged by WRITE_DONE", name));
        else if (!header_sent[flit.tag])
          bench_error($sformatf("FETCH_LINE of %s before its HDR_DATA", name));
        else if (flit.line >= spill_header[flit.tag][14*flit.slice +: 14])
          bench_error($sformatf("FETCH_LINE of %s, a line that was not spilled", name));
        else if (int'(flit.line) != fetch_next[flit.tag][flit.slice])
          bench_error($sformatf("FETCH_LINE of %s, expected line %0d of that slice next", name,
                                fetch_next[flit.tag][flit.slice]));
        fetch_next[flit.tag][flit.slice] = int'(flit.line) + 1;
      end
    endcase
  endfunction

  // STALE LINES
  // The answers that a DMA which ignored the link going down would still return.
  function automatic void keep_stale_lines();
    flit_t answer;
    stale_lines.delete();
    foreach (outbox[i])
      if (outbox[i].kind == LINE_DATA)
        stale_lines.push_back(outbox[i]);
    foreach (read_queue[i])
      if (read_queue[i].kind == FETCH_LINE)
        stale_lines.push_back(read_queue[i]);
    foreach (write_queue[i])
      if (write_queue[i].kind == FETCH_LINE)
        stale_lines.push_back(write_queue[i]);
    foreach (inbox[i])
      if (inbox[i].kind == FETCH_LINE)
        stale_lines.push_back(inbox[i]);
    lines_outstanding_at_reset = stale_lines.size();
    foreach (stale_lines[i]) begin
      answer = stale_lines[i];
      if (answer.kind == FETCH_LINE) begin
        answer.kind = LINE_DATA;
        answer.data = memory.exists(key(answer.tag, answer.slice, answer.line))
                      ? memory[key(answer.tag, answer.slice, answer.line)] : junk_line(3);
      end
      stale_lines[i] = answer;
    end
    stale_held_valid = 0;
    if (stale_lines.size() >= 2) begin
      stale_held = stale_lines[stale_lines.size()-1];
      stale_held_valid = 1;
    end
  endfunction

  // The second stale line goes out while the block fetches the same slice of the same tag again, just
  // ahead of the answer to the oldest request. Its line differs from that request's, so the block must
  // drop it.
  function automatic void send_stale_before(flit_t request);
    if (!stale_held_valid || request.tag != stale_held.tag || request.slice != stale_held.slice
        || request.line == stale_held.line)
      return;
    outbox.push_back(stale_held);
    stale_held_valid = 0;
    stale_during_refetch++;
    bad_flits_sent++;
  endfunction

  // TAKE ONE FLIT
  function automatic void take(flit_t flit);
    int delay;
    credits_owed++;
    if (flit.kind == SPILL_LINE || flit.kind == SPILL_END || !split_channels) begin
      delay = random_range(write_delay_min, write_delay_max);
      flit.ready = bench_cycle + delay;
      if (flit.ready < last_write_ready)
        flit.ready = last_write_ready;
      last_write_ready = flit.ready;
      write_queue.push_back(flit);
    end else begin
      delay = random_range(read_delay_min, read_delay_max);
      flit.ready = bench_cycle + delay;
      if (flit.ready < last_read_ready)
        flit.ready = last_read_ready;
      last_read_ready = flit.ready;
      read_queue.push_back(flit);
    end
  endfunction

  // MEMORY ACCESS
  function automatic void complete(flit_t flit);
    flit_t answer;
    answer = flit;
    case (flit.kind)
      SPILL_LINE:
        memory[key(flit.tag, flit.slice, flit.line)] = flit.data;
      SPILL_END: begin
        header_memory[flit.tag] = flit.data;
        header_written[flit.tag] = 1;
        answer.kind = WRITE_DONE;
        answer.slice = 0;
        answer.line = 0;
        answer.data = '0;
        outbox.push_back(answer);
      end
      FETCH_HDR: begin
        answer.kind = HDR_DATA;
        answer.slice = 0;
        answer.line = 0;
        answer.data = header_written[flit.tag] ? header_memory[flit.tag] : junk_line(int'(flit.tag));
        outbox.push_back(answer);
      end
      FETCH_LINE: begin
        send_stale_before(flit);
        answer.kind = LINE_DATA;
        if (memory.exists(key(flit.tag, flit.slice, flit.line)))
          answer.data = memory[key(flit.tag, flit.slice, flit.line)];
        else
          answer.data = junk_line(key(flit.tag, flit.slice, flit.line));
        outbox.push_back(answer);
      end
    endcase
  endfunction

  // A stored line of a tag that holds no tensor now, so that no FETCH_LINE can be waiting for it.
  function automatic flit_t made_up_line();
    flit_t flit;
    int index;
    flit.kind = LINE_DATA;
    flit.tag = 0;
    flit.slice = 0;
    flit.line = 0;
    flit.data = junk_line(7);
    for (int t = 31; t >= 0; t--)
      if (live[t] == null)
        flit.tag = 5'(t);
    if (memory.first(index) != 0)
      do
        if (live[index[20:16]] == null) begin
          flit.tag = index[20:16];
          flit.slice = index[15:14];
          flit.line = index[13:0];
          flit.data = memory[index];
          break;
        end
      while (memory.next(index) != 0);
    return flit;
  endfunction

  function automatic void drive(flit_t flit);
    if (trace)
      $display("cycle %0d: DMA sends kind %0d, tag %0d slice %0d line %0d", bench_cycle, flit.kind, flit.tag,
               flit.slice, flit.line);
    rx_valid = 1;
    rx_kind = flit.kind;
    rx_tag = flit.tag;
    rx_slice = flit.slice;
    rx_line = flit.line;
    rx_data = flit.data;
    dma_credits--;
    last_activity_cycle = bench_cycle;
  endfunction

  // ONE CYCLE
  always @(negedge clk) begin
    flit_t flit;
    rx_valid = 0;
    tx_credit = 0;

    // link down, or not yet reset
    if (link_up !== 1'b1 || !reset_done) begin
      if (reset_done && tx_valid === 1'b1)
        bench_error("dma_tx_valid while dma_link_up is low");
      if (reset_done && rx_credit === 1'b1)
        bench_error("dma_rx_credit while dma_link_up is low");
      if (link_seen && stale_after_reset) begin
        keep_stale_lines();
        stale_pending = 1;
      end
      link_seen = 0;
      link_age = 0;
      inbox.delete();
      write_queue.delete();
      read_queue.delete();
      outbox.delete();
      credits_owed = 0;
      block_credits = 0;
      dma_credits = 0;
      unsolicited_pending = 0;
      reserved_pending = 0;
      header_pending = 0;
      done_bogus_pending = 0;
      early_done_pending = 0;
      foreach (spill_open[t]) begin
        spill_open[t] = 0;
        done_pending[t] = 0;
        spilled[t] = 0;
        header_sent[t] = 0;
      end
    end else begin
      if (!link_seen) begin
        granted_depth = buffer_depth;
        credits_owed = buffer_depth;
        link_rises++;
      end
      link_seen = 1;

      // credit grant start-up
      if (link_age == 0 && rx_credit)
        bench_error("dma_rx_credit in the cycle in which dma_link_up rose");
      if (link_age >= 1 && link_age <= RECEIVE_DEPTH && !rx_credit)
        bench_error($sformatf("no dma_rx_credit %0d cycles after dma_link_up rose", link_age));

      // arrivals
      if (tx_valid) begin
        flit.kind = tx_kind;
        flit.tag = tx_tag;
        flit.slice = tx_slice;
        flit.line = tx_line;
        flit.data = tx_data;
        last_activity_cycle = bench_cycle;
        if (block_credits <= 0) begin
          bench_error($sformatf("outbound flit of kind %0d with no credit", tx_kind));
        end else begin
          block_credits--;
          check_arrival(flit);
          inbox.push_back(flit);
        end
      end

      // take one flit and return its credit
      if (inbox.size() > 0 && !chance(take_stall_percent))
        take(inbox.pop_front());
      if (credits_owed > 0) begin
        tx_credit = 1;
        credits_owed--;
        block_credits++;
      end

      // memory
      while (write_queue.size() > 0 && write_queue[0].ready <= bench_cycle)
        complete(write_queue.pop_front());
      while (read_queue.size() > 0 && read_queue[0].ready <= bench_cycle)
        complete(read_queue.pop_front());

      // answers
      if (dma_credits > 0) begin
        if (stale_pending) begin
          drive(stale_lines.size() > 0 ? stale_lines[0] : made_up_line());
          stale_pending = 0;
          bad_flits_sent++;
        end else if (unsolicited_pending) begin
          drive(made_up_line());
          unsolicited_pending = 0;
          bad_flits_sent++;
        end else if (reserved_pending) begin
          flit = made_up_line();
          flit.kind = RESERVED_KIND;
          drive(flit);
          reserved_pending = 0;
          bad_flits_sent++;
        end else if (header_pending) begin
          flit = made_up_line();
          flit.kind = HDR_DATA;
          drive(flit);
          header_pending = 0;
          bad_flits_sent++;
        end else if (early_done_pending) begin
          flit = made_up_line();
          flit.kind = WRITE_DONE;
          flit.tag = early_done_tag;
          flit.data = '0;
          drive(flit);
          early_done_pending = 0;
          early_done_sent = 1;
          bad_flits_sent++;
        end else if (done_bogus_pending) begin
          flit = made_up_line();
          flit.kind = WRITE_DONE;
          flit.data = '0;
          drive(flit);
          done_bogus_pending = 0;
          bad_flits_sent++;
        end else if (outbox.size() > 0 && !chance(send_gap_percent)) begin
          flit = outbox.pop_front();
          drive(flit);
          case (flit.kind)
            WRITE_DONE: begin
              write_dones++;
              done_pending[flit.tag] = 0;
              spilled[flit.tag] = 1;
              header_sent[flit.tag] = 0;
              write_done_count[flit.tag]++;
            end
            HDR_DATA:
              header_sent[flit.tag] = 1;
            LINE_DATA:
              line_answers++;
            default: ;
          endcase
        end
      end

      // credits from the block
      if (rx_credit) begin
        dma_credits++;
        if (dma_credits > RECEIVE_DEPTH)
          bench_error($sformatf("the DMA holds %0d credits for a receive depth of %0d", dma_credits,
                                RECEIVE_DEPTH));
      end
      link_age++;
    end
  end

endmodule
