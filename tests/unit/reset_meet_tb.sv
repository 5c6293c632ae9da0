`timescale 1ns/1ps

module reset_meet_tb;
  import skb_tb_pkg::*;

  localparam int SCAN_CHAINS = skb_sizes::TOP_SCAN_CHAINS + 4 * skb_sizes::SLICE_SCAN_CHAINS;
  localparam logic [31:0] IDENTITY = 32'h534B_4201;
  localparam logic [31:0] LANE_COUNT = 32'(skb_sizes::LANES);
  localparam int ACK_TIMEOUT = 400;       // register cycles
  localparam int CREDIT_WINDOW = 200;     // clk cycles counted after link-up
  localparam logic [1:0] LINE_DATA = 2'd0;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  initial
    forever #(0.943 / 2.0) clk = ~clk;

  initial begin
    #1.337;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DUT PORTS
  logic [SCAN_CHAINS-1:0] scan_out;
  logic enc_ready;
  logic dec_ready;
  logic sum_valid;
  logic [511:0] sum_data;
  logic sum_last;
  logic dma_link_up;
  logic dma_tx_valid;
  logic [1:0] dma_tx_kind;
  logic [4:0] dma_tx_tag;
  logic [1:0] dma_tx_slice;
  logic [13:0] dma_tx_line;
  logic [255:0] dma_tx_data;
  logic dma_rx_valid = 0;
  logic [1:0] dma_rx_kind = '0;
  logic [4:0] dma_rx_tag = '0;
  logic [1:0] dma_rx_slice = '0;
  logic [13:0] dma_rx_line = '0;
  logic [255:0] dma_rx_data = '0;
  logic dma_rx_credit;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [511:0] wb_out_data;
  logic [15:0] wb_out_side;

  skb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .enc_valid     (1'b0),
    .enc_ready     (enc_ready),
    .enc_data      ('0),
    .enc_tag       ('0),
    .enc_last      (1'b0),
    .dec_valid     (1'b0),
    .dec_ready     (dec_ready),
    .dec_data      ('0),
    .dec_tag       ('0),
    .dec_last      (1'b0),
    .sum_valid     (sum_valid),
    .sum_ready     (1'b1),
    .sum_data      (sum_data),
    .sum_last      (sum_last),
    .dma_link_up   (dma_link_up),
    .dma_tx_valid  (dma_tx_valid),
    .dma_tx_kind   (dma_tx_kind),
    .dma_tx_tag    (dma_tx_tag),
    .dma_tx_slice  (dma_tx_slice),
    .dma_tx_line   (dma_tx_line),
    .dma_tx_data   (dma_tx_data),
    .dma_tx_credit (1'b0),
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

  // CORE CYCLES
  int cycle = 0;
  int reset_fall = -1000;                 // clk cycles of the last rst_n pulse
  int reset_rise = -1000;

  always @(posedge clk)
    cycle++;

  // FAILURES
  int failures = 0;
  int trial_failures = 0;
  int printed = 0;

  function automatic void fail(string message);
    failures++;
    trial_failures++;
    if (printed < 40)
      $display("reset meet: cycle %0d: %s", cycle, message);
    else if (printed == 40)
      $display("reset meet: further failures not shown");
    printed++;
  endfunction

  // REGISTER HOST
  // The host lowers reg_req at the edge at which it sees reg_ack and raises
  // the next request at the first edge at which it sees reg_ack low. A
  // request that reg_rst_n cuts is dropped and raised again afterwards.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit check;
    logic [31:0] expected;
    bit timed;                            // its rise starts the reset of the trial
  } command_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int ack_cycle;
  } result_t;

  command_t commands[$];
  result_t results[$];
  command_t current;
  bit host_busy = 0;
  int waited = 0;
  int idle_edges = 0;
  int request_gap = 0;                    // edges between requests
  int timeouts = 0;
  int requests = 0;
  event timed_rise;

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_LAYER: return "LAYER";
      REG_ERR: return "ERR";
      REG_PARAM: return "PARAM";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic bit host_idle();
    return commands.size() == 0 && !host_busy;
  endfunction

  int wrong_reads[string];

  always @(posedge reg_clk) begin
    if (host_busy) begin
      if (reg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        host_busy = 0;
        commands.push_front(current);
      end else if (reg_ack === 1'b1) begin
        reg_req <= 1'b0;
        host_busy = 0;
        results.push_back('{current.address, reg_rdata, cycle});
        if (!current.write && current.check && reg_rdata !== current.expected) begin
          if (wrong_reads.exists(register_name(current.address)))
            wrong_reads[register_name(current.address)]++;
          else
            wrong_reads[register_name(current.address)] = 1;
          fail($sformatf("%s read returned %08h, not %08h (rst_n low from cycle %0d to %0d)",
                         register_name(current.address), reg_rdata, current.expected, reset_fall, reset_rise));
        end
      end else begin
        waited++;
        if (waited > ACK_TIMEOUT) begin
          timeouts++;
          fail($sformatf("no reg_ack %0d register cycles after a request to %s", waited,
                         register_name(current.address)));
          reg_req <= 1'b0;
          host_busy = 0;
        end
      end
    end else if (idle_edges < request_gap) begin
      idle_edges++;
    end else if (commands.size() != 0 && reg_ack === 1'b0 && reg_rst_n === 1'b1) begin
      current = commands.pop_front();
      reg_req <= 1'b1;
      reg_we <= current.write;
      reg_addr <= current.address;
      reg_wdata <= current.write ? current.data : random_word();
      host_busy = 1;
      waited = 0;
      idle_edges = 0;
      requests++;
      if (current.timed)
        -> timed_rise;
    end
  end

  // HANDSHAKE CHECKS
  // Each check uses the values of the cycle that ends at this edge.
  logic prev_ack = 0;
  logic [31:0] prev_rdata = '0;
  bit hold_window = 0;
  logic [31:0] held_rdata;
  logic held_write;
  int reg_reset_edges = 0;
  int stray_acks = 0;
  int unstable_reads = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_reset_edges > 3 && reg_ack !== 1'b0)
      fail("reg_ack is not low while reg_rst_n is asserted");

    // The host drops its request as soon as it sees reg_rst_n, before the
    // reset has passed its synchronizer.
    if (reg_ack === 1'b1 && prev_ack !== 1'b1) begin
      if (reg_req !== 1'b1 && reg_reset_edges == 0) begin
        stray_acks++;
        fail($sformatf("reg_ack rose while reg_req was low (rst_n low from cycle %0d to %0d)", reset_fall, reset_rise));
      end else begin
        hold_window = 1;
        held_rdata = prev_rdata;
        held_write = reg_we;
      end
    end
    if (hold_window) begin
      if (reg_req !== 1'b1) begin
        hold_window = 0;
      end else if (!held_write && reg_rdata !== held_rdata) begin
        unstable_reads++;
        hold_window = 0;
        fail($sformatf("reg_rdata changed from %08h to %08h before reg_req fell", held_rdata, reg_rdata));
      end
    end
    prev_ack = reg_ack;
    prev_rdata = reg_rdata;
  end

  task automatic queue_access(bit write, logic [11:0] address, logic [31:0] data, bit check = 0,
                              logic [31:0] expected = '0, bit timed = 0);
    commands.push_back('{write, address, data, check, expected, timed});
  endtask

  task automatic wait_host();
    while (!host_idle() || reg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    wait_host();
    results.delete();
    queue_access(0, address, '0);
    wait_host();
    value = results.size() != 0 ? results[results.size()-1].data : 'x;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    wait_host();
    queue_access(1, address, value);
    wait_host();
  endtask

  // CORE RESET
  task automatic pulse_reset(int width);
    @(negedge clk);
    rst_n = 0;
    reset_fall = cycle;
    repeat (width) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    reset_rise = cycle;
  endtask

  task automatic settle();
    wait_host();
    while (dma_link_up !== 1'b1)
      @(posedge clk);
    repeat (random_range(20, 40)) @(posedge clk);
  endtask

  // READS MEETING RST_N
  // With a gap of two register cycles before the next request, a second
  // acknowledge of the cut read meets a low reg_req.
  task automatic read_sweep(string name, int gap);
    int widths[4] = '{4, 5, 7, 9};
    int failed_trials = 0;
    int trials = 0;
    int wrong_param = wrong_reads.exists("PARAM") ? wrong_reads["PARAM"] : 0;
    int wrong_id = wrong_reads.exists("ID") ? wrong_reads["ID"] : 0;
    int stray_before = stray_acks;
    int unstable_before = unstable_reads;
    int timeouts_before = timeouts;

    request_gap = gap;

    foreach (widths[w]) begin
      for (int offset = 0; offset <= 23; offset++) begin
        trial_failures = 0;
        queue_access(0, REG_PARAM, '0, 1, LANE_COUNT, 1);
        queue_access(0, REG_ID, '0, 1, IDENTITY);
        @(timed_rise);
        repeat (offset) @(posedge clk);
        pulse_reset(widths[w]);
        settle();
        trials++;
        if (trial_failures != 0)
          failed_trials++;
      end
    end
    request_gap = 0;
    $display("reset meet: %s: %0d resets, %0d with a failure; %0d PARAM and %0d ID reads wrong, %0d acks with reg_req low, %0d unstable, %0d timeouts",
             name, trials, failed_trials, (wrong_reads.exists("PARAM") ? wrong_reads["PARAM"] : 0) - wrong_param,
             (wrong_reads.exists("ID") ? wrong_reads["ID"] : 0) - wrong_id, stray_acks - stray_before,
             unstable_reads - unstable_before, timeouts - timeouts_before);
  endtask

  // WRITES MEETING RST_N
  // A LAYER write whose acknowledge comes well after the reset has ended
  // must be in effect. One acknowledged before the reset may be cleared.
  task automatic write_sweep();
    int failed_trials = 0;
    int trials = 0;
    logic [31:0] value;
    logic [31:0] layer;
    int write_ack;

    for (int offset = 0; offset <= 23; offset += 2) begin
      trial_failures = 0;
      value = {16'd0, 8'(offset + 1), 8'(random_range(1, 255))};
      results.delete();
      queue_access(1, REG_LAYER, value, 0, '0, 1);
      queue_access(0, REG_ID, '0, 1, IDENTITY);
      @(timed_rise);
      repeat (offset) @(posedge clk);
      pulse_reset(offset % 4 == 0 ? 4 : 6);
      settle();
      if (results.size() != 2) begin
        fail($sformatf("the LAYER write and ID read gave %0d acknowledges", results.size()));
      end else begin
        write_ack = results[0].ack_cycle;
        read_register(REG_LAYER, layer);
        if (layer !== value && layer !== 32'd0)
          fail($sformatf("LAYER reads %08h after a write of %08h", layer, value));
        // An acknowledge that rises within three clk plus three reg_clk
        // cycles of the falling rst_n may be for a write done before the
        // reset took effect, which the reset then cleared.
        else if (layer !== value && write_ack > reset_fall + 3 + 16)
          fail($sformatf("LAYER reads %08h, but the write of %08h was acknowledged at cycle %0d, %0d cycles after rst_n fell",
                         layer, value, write_ack, write_ack - reset_fall));
      end
      trials++;
      if (trial_failures != 0)
        failed_trials++;
    end
    $display("reset meet: writes: %0d resets, %0d with a failure", trials, failed_trials);
  endtask

  // REG_RST_N ALONE
  task automatic register_reset_sweep();
    int failed_trials = 0;
    int trials = 0;

    for (int offset = 0; offset <= 7; offset++) begin
      trial_failures = 0;
      queue_access(0, REG_PARAM, '0, 1, LANE_COUNT, 1);
      queue_access(0, REG_ID, '0, 1, IDENTITY);
      @(timed_rise);
      repeat (offset) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 0;
      repeat (4 + offset % 2) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1;
      settle();
      trials++;
      if (trial_failures != 0)
        failed_trials++;
    end
    $display("reset meet: reg_rst_n: %0d resets, %0d with a failure", trials, failed_trials);
  endtask

  // RECEIVE CREDITS
  // The bench is the DMA. It counts each dma_rx_credit pulse and sends a
  // flit only while it holds a credit, except for the flit held across
  // link-up.
  int dma_credits = 0;
  int credit_pulses = 0;
  bit stream_on = 0;
  int stream_left = 0;
  int stream_sent = 0;

  always @(posedge clk) begin
    if (dma_rx_credit === 1'b1) begin
      dma_credits++;
      credit_pulses++;
    end
  end

  always @(negedge clk) begin
    if (stream_on && stream_left != 0 && dma_credits > 0 && random_range(0, 3) != 0) begin
      dma_rx_valid = 1;
      dma_rx_kind = LINE_DATA;
      dma_rx_tag = 5'd17;
      dma_rx_slice = 2'(stream_sent % 4);
      dma_rx_line = 14'(stream_sent + 1);
      dma_rx_data = {8{random_word()}};
      dma_credits--;
      stream_left--;
      stream_sent++;
    end else if (stream_on) begin
      dma_rx_valid = 0;
    end
  end

  task automatic credit_case();
    int link_cycle;
    int pulses;
    logic [31:0] errors;

    // flit held across link-up
    @(negedge clk);
    rst_n = 0;
    reset_fall = cycle;
    dma_rx_valid = 1;
    dma_rx_kind = LINE_DATA;
    dma_rx_tag = 5'd17;
    dma_rx_slice = 2'd0;
    dma_rx_line = 14'd0;
    dma_rx_data = {8{random_word()}};
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    reset_rise = cycle;
    credit_pulses = 0;
    while (dma_link_up !== 1'b1)
      @(negedge clk);
    link_cycle = cycle;
    @(posedge clk);
    @(negedge clk);
    dma_rx_valid = 0;
    if (credit_pulses != 0)
      fail($sformatf("%0d dma_rx_credit pulses came before the flit held into link-up was taken", credit_pulses));

    // the grant alone
    while (cycle < link_cycle + CREDIT_WINDOW)
      @(posedge clk);
    pulses = credit_pulses;
    $display("reset meet: credits: link up at cycle %0d, flit held to cycle %0d, %0d credit pulses in %0d cycles",
             link_cycle, link_cycle + 1, pulses, CREDIT_WINDOW);
    if (pulses != RECEIVE_DEPTH)
      fail($sformatf("%0d dma_rx_credit pulses after link-up, not %0d, with a flit sent without a credit",
                     pulses, RECEIVE_DEPTH));
    read_register(REG_ERR, errors);
    if (errors[2] !== 1'b1)
      fail($sformatf("ERR reads %08h after a flit without a credit, dma bit not set", errors));
    write_register(REG_ERR, 32'h7);

    // legal stream on the credits held
    dma_credits = pulses;
    credit_pulses = 0;
    stream_left = 64;
    stream_sent = 0;
    stream_on = 1;
    while (stream_left != 0)
      @(posedge clk);
    repeat (CREDIT_WINDOW) @(posedge clk);
    stream_on = 0;
    dma_rx_valid = 0;
    $display("reset meet: credits: %0d flits sent on credits, %0d credits returned, the DMA holds %0d",
             stream_sent, credit_pulses, dma_credits);
    if (credit_pulses != stream_sent)
      fail($sformatf("%0d of %0d flits sent on a credit were credited back", credit_pulses, stream_sent));
    if (dma_credits != RECEIVE_DEPTH)
      fail($sformatf("the DMA holds %0d credits after the stream, not %0d", dma_credits, RECEIVE_DEPTH));
  endtask

  // WATCHDOG
  initial begin
    #400_000;
    fail("watchdog: the run did not end");
    $display("reset meet FAILED");
    $fatal(1);
  end

  // SCENARIO
  initial begin
    string only;
    string cases[$];
    logic [31:0] value;

    seed_random(7);
    cases = '{"reads", "reads_late", "writes", "register_reset", "credits"};
    if ($value$plusargs("case=%s", only))
      cases = '{only};

    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1;
    repeat (8) @(posedge clk);
    rst_n = 1;
    settle();
    read_register(REG_PARAM, value);
    $display("reset meet: %0d lanes", value[4:0]);
    if (value !== LANE_COUNT)
      fail($sformatf("PARAM reads %08h with no reset near", value));

    foreach (cases[i]) begin
      case (cases[i])
        "reads": read_sweep("reads", 0);
        "reads_late": read_sweep("reads_late", 2);
        "writes": write_sweep();
        "register_reset": register_reset_sweep();
        "credits": credit_case();
        default: fail($sformatf("no case named %s", cases[i]));
      endcase
    end

    if (failures == 0) begin
      $display("reset meet PASSED: %0d register requests, %0d core cycles", requests, cycle);
      $finish;
    end else begin
      $display("reset meet FAILED: %0d failures", failures);
      $fatal(1);
    end
  end

endmodule
