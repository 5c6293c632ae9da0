// Credit link to the DMA: outbound flits, receive buffer and link state.
module dma_link (
  input  logic          clk,
  input  logic          rst_n,            // synchronized
  input  logic          scan_en,

  // DMA PORT
  output logic          dma_link_up,
  output logic          dma_tx_valid,
  output logic [1:0]    dma_tx_kind,
  output logic [4:0]    dma_tx_tag,
  output logic [1:0]    dma_tx_slice,
  output logic [13:0]   dma_tx_line,
  output logic [255:0]  dma_tx_data,
  input  logic          dma_tx_credit,
  input  logic          dma_rx_valid,
  input  logic [1:0]    dma_rx_kind,
  input  logic [4:0]    dma_rx_tag,
  input  logic [1:0]    dma_rx_slice,
  input  logic [13:0]   dma_rx_line,
  input  logic [255:0]  dma_rx_data,
  output logic          dma_rx_credit,

  // OUTBOUND REQUESTS
  input  logic          tx_req_valid,
  input  logic [1:0]    tx_req_kind,
  input  logic [4:0]    tx_req_tag,
  input  logic [1:0]    tx_req_slice,
  input  logic [13:0]   tx_req_line,
  input  logic [55:0]   tx_req_header,
  output logic          tx_req_ready,

  // SPILL LINES FROM THE SLICES
  input  logic [3:0]    sp_rd_valid,      // registered at the top
  input  logic [1023:0] sp_rd_data,       // slice pins, slice k in [256k+255:256k]

  // INBOUND FLITS
  output logic          rx_flit_valid,
  output logic [1:0]    rx_flit_kind,
  output logic [4:0]    rx_flit_tag,
  output logic [1:0]    rx_flit_slice,
  output logic [13:0]   rx_flit_line,
  output logic [255:0]  rx_flit_data,
  input  logic          rx_flit_pop,

  output logic          error_dma         // pulse
);

  localparam logic [1:0] KIND_SPILL_LINE = 2'd0;
  localparam logic [1:0] KIND_SPILL_END  = 2'd1;
  localparam logic [1:0] KIND_RESERVED   = 2'd3;

  // LINK UP
  logic link_waiting;
  logic link_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_waiting <= 1'b0;
      dma_link_up <= 1'b0;
    end else begin
      link_waiting <= 1'b1;
      dma_link_up <= link_waiting;
    end
  end

  assign link_rise = link_waiting & ~dma_link_up;

  // OUTBOUND CREDITS
  logic       credit_in;
  logic [7:0] tx_credits;
  logic       accept;
  logic       accept_spill;
  logic       accept_command;
  logic [2:0] spill_count;
  logic [1:0] command_count;
  logic       command_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= dma_tx_credit & dma_link_up;
    end
  end

  // A credit is taken when a request is accepted, before its flit is sent.
  assign tx_req_ready = dma_link_up & (tx_credits != 8'd0) & (spill_count != 3'd4) & (command_count != 2'd2) & ~command_passed;
  assign accept = tx_req_valid & tx_req_ready;
  assign accept_spill = accept & (tx_req_kind == KIND_SPILL_LINE);
  assign accept_command = accept & (tx_req_kind != KIND_SPILL_LINE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credits <= '0;
    end else begin
      tx_credits <= tx_credits + {7'd0, credit_in} - {7'd0, accept};
    end
  end

  // SPILL LINES AWAITING DATA
  // Each answer from a slice belongs to the oldest accepted SPILL_LINE, and
  // only one slice has reads outstanding at a time.
  logic [20:0] spill_entry [4];
  logic [1:0]  spill_write;
  logic [1:0]  spill_read;
  logic        send_spill;
  logic [4:0]  spill_tag;
  logic [1:0]  spill_slice;
  logic [13:0] spill_line;

  assign send_spill = |sp_rd_valid;
  assign {spill_tag, spill_slice, spill_line} = spill_entry[spill_read];

`ifndef SYNTHESIS
  // A gate-level run starts every register at random, so the reset path
  // can show up to three low edges before the real reset. The checks
  // start once rst_n has been low at four edges.
  bit [2:0] reset_edges = '0;
  bit       reset_seen;

  assign reset_seen = reset_edges[2];

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && send_spill) begin
      assert ((spill_count != 3'd0) && (sp_rd_valid == (4'd1 << spill_slice)));
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (accept_spill) begin
      spill_entry[spill_write] <= {tx_req_tag, tx_req_slice, tx_req_line};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_write <= '0;
      spill_read <= '0;
      spill_count <= '0;
    end else begin
      if (accept_spill) begin
        spill_write <= spill_write + 2'd1;
      end
      if (send_spill) begin
        spill_read <= spill_read + 2'd1;
      end
      spill_count <= spill_count + {2'd0, accept_spill} - {2'd0, send_spill};
    end
  end

  // OTHER FLITS
  // A flit waits until every SPILL_LINE accepted before it has been sent,
  // so SPILL_END always follows the lines of its tensor. Spill data cannot
  // wait, so a later line may pass a waiting flit. New requests are held
  // off while that happens so the flit goes within four lines.
  logic [78:0] command_entry [2];
  logic [2:0]  command_ahead [2];  // SPILL_LINE still to be sent before it
  logic        command_write;
  logic        command_read;
  logic        command_due;
  logic        send_command;
  logic [1:0]  command_kind;
  logic [4:0]  command_tag;
  logic [1:0]  command_slice;
  logic [13:0] command_line;
  logic [55:0] command_header;

  assign {command_kind, command_tag, command_slice, command_line, command_header} = command_entry[command_read];
  assign command_due = (command_count != 2'd0) & (command_ahead[command_read] == 3'd0);
  assign send_command = command_due & ~send_spill;

  always_ff @(posedge clk) begin
    if (accept_command) begin
      command_entry[command_write] <= {tx_req_kind, tx_req_tag, tx_req_slice, tx_req_line, tx_req_header};
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_command
    always_ff @(posedge clk) begin
      if (accept_command && command_write == 1'(j)) begin
        command_ahead[j] <= spill_count - {2'd0, send_spill};
      end else if (send_spill && command_ahead[j] != 3'd0) begin
        command_ahead[j] <= command_ahead[j] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_count <= '0;
      command_passed <= 1'b0;
    end else begin
      if (accept_command) begin
        command_write <= ~command_write;
      end
      if (send_command) begin
        command_read <= ~command_read;
      end
      command_count <= command_count + {1'b0, accept_command} - {1'b0, send_command};
      command_passed <= command_due & send_spill;
    end
  end

  // SPILL LINE REGISTERS
  // Each slice's line lands in a register of its own, with only buffers
  // before it, in the cycle that its valid lands at the top. A slice's
  // registers are clocked only while it has spill reads outstanding.
  logic [1023:0] landed_data;

  for (genvar k = 0; k < 4; k++) begin : g_landed
    logic landed_clk;

    clock_gate u_landed_gate (
      .clk         (clk),
      .enable      ((spill_count != 3'd0) && (spill_slice == 2'(k))),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (landed_clk)
    );

    always_ff @(posedge landed_clk) begin
      landed_data[256*k +: 256] <= sp_rd_data[256*k +: 256];
    end
  end

  // OUTBOUND FLIT REGISTER
  logic         tx_load;
  logic         tx_data_clk;
  logic [255:0] spill_data;

  assign tx_load = send_spill | send_command;

  // The slice of the oldest request selects the data, and the valids
  // only enable the register.
  always_comb begin
    spill_data = '0;
    for (int k = 0; k < 4; k++) begin
      if (spill_slice == 2'(k)) begin
        spill_data = landed_data[256*k +: 256];
      end
    end
  end

  clock_gate u_tx_data_gate (
    .clk         (clk),
    .enable      (tx_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (tx_data_clk)
  );

  always_ff @(posedge tx_data_clk) begin
    if (!rst_n) begin
      dma_tx_kind <= '0;
      dma_tx_tag <= '0;
      dma_tx_slice <= '0;
      dma_tx_line <= '0;
    end else if (send_spill) begin
      dma_tx_data <= spill_data;
      dma_tx_kind <= KIND_SPILL_LINE;
      dma_tx_tag <= spill_tag;
      dma_tx_slice <= spill_slice;
      dma_tx_line <= spill_line;
    end else begin
      dma_tx_data <= (command_kind == KIND_SPILL_END) ? {200'd0, command_header} : 256'd0;
      dma_tx_kind <= command_kind;
      dma_tx_tag <= command_tag;
      dma_tx_slice <= command_slice;
      dma_tx_line <= command_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_tx_valid <= 1'b0;
    end else begin
      dma_tx_valid <= tx_load;
    end
  end

  // INBOUND FLIT REGISTER
  logic         rx_valid;
  logic [1:0]   rx_kind;
  logic [4:0]   rx_tag;
  logic [1:0]   rx_slice;
  logic [13:0]  rx_line;
  logic [255:0] rx_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= dma_rx_valid & dma_link_up;
    end
  end

  always_ff @(posedge clk) begin
    rx_kind <= dma_rx_kind;
    rx_tag <= dma_rx_tag;
    rx_slice <= dma_rx_slice;
    rx_line <= dma_rx_line;
    rx_data <= dma_rx_data;
  end

  // RECEIVE BUFFER
  // Seven stored entries and the head register make the depth of 8. The
  // head is a register so that the pop, which the residency forms from
  // it in the same cycle, only selects between two prepared values.
  logic [278:0] store_entry [7];
  logic [278:0] incoming;
  logic [278:0] stored_head;
  logic [278:0] fill;
  logic [278:0] head;
  logic [2:0]   store_write;
  logic [2:0]   store_read;
  logic [2:0]   store_count;
  logic         head_valid;
  logic         take;
  logic         head_from_store;
  logic         head_from_input;
  logic         store_push;
  logic         buffer_push;
  logic         drop_reserved;
  logic         drop_overrun;
  logic [3:0]   rx_held;

  // A flit sent while the DMA holds no credit is dropped uncredited, even
  // with room in the buffer, because its entry is still owed to the DMA.
  // A reserved kind is dropped at once and its entry is credited back.
  assign drop_overrun = rx_valid & (rx_held == 4'd0);
  assign drop_reserved = rx_valid & ~drop_overrun & (rx_kind == KIND_RESERVED);
  assign buffer_push = rx_valid & ~drop_reserved & ~drop_overrun;

  assign incoming = {rx_kind, rx_tag, rx_slice, rx_line, rx_data};
  always_comb begin
    stored_head = store_entry[0];
    for (int i = 1; i < 7; i++) begin
      if (store_read == 3'(i)) begin
        stored_head = store_entry[i];
      end
    end
  end

  assign fill = (store_count != 3'd0) ? stored_head : incoming;
  assign take = rx_flit_pop | ~head_valid;
  assign head_from_store = take & (store_count != 3'd0);
  assign head_from_input = take & (store_count == 3'd0) & buffer_push;
  assign store_push = buffer_push & ~head_from_input;

  // Each entry is a register of its own, which the array only names, so
  // that no reader of the RTL takes the entries for a memory.
  for (genvar i = 0; i < 7; i++) begin : g_entry
    logic         entry_clk;
    logic [278:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push & (store_write == 3'(i))),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign store_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (head_from_store || head_from_input) begin
      head <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_push) begin
        store_write <= (store_write == 3'd6) ? 3'd0 : store_write + 3'd1;
      end
      if (head_from_store) begin
        store_read <= (store_read == 3'd6) ? 3'd0 : store_read + 3'd1;
      end
      store_count <= store_count + {2'd0, store_push} - {2'd0, head_from_store};
      if (take) begin
        head_valid <= head_from_store | head_from_input;
      end
    end
  end

  assign rx_flit_valid = head_valid;
  assign {rx_flit_kind, rx_flit_tag, rx_flit_slice, rx_flit_line, rx_flit_data} = head;

  // RECEIVE CREDITS
  logic [3:0] rx_owed;
  logic       credit_out;

  assign credit_out = dma_link_up & (rx_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_owed <= '0;
      dma_rx_credit <= 1'b0;
    end else begin
      if (link_rise) begin
        rx_owed <= 4'd8;
      end else begin
        rx_owed <= rx_owed - {3'd0, credit_out} + {3'd0, rx_flit_pop} + {3'd0, drop_reserved};
      end
      dma_rx_credit <= credit_out;
    end
  end

  // Credits that the DMA holds, granted minus flits received
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_held <= '0;
    end else begin
      rx_held <= rx_held + {3'd0, dma_rx_credit} - {3'd0, rx_valid & ~drop_overrun};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_dma <= 1'b0;
    end else begin
      error_dma <= drop_reserved | drop_overrun;
    end
  end

endmodule
