// Register port crossing from reg_clk and the block's own registers.
module register_port #(
  parameter int LANES = skb_sizes::LANES
) (
  // REGISTER CLOCK DOMAIN
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        rst_n,         // synchronized

  // table access, 0x100 to 0x2FC
  output logic        table_req,
  output logic        table_we,
  output logic [9:0]  table_addr,    // word address
  output logic [31:0] table_wdata,
  input  logic        table_ack,
  input  logic [31:0] table_rdata,

  // status and errors
  input  logic        link_up,
  input  logic        spill_active,
  input  logic        refetch_active,
  input  logic        writing,
  input  logic        reading,
  input  logic [27:0] free_segments, // 7 bits a slice
  input  logic        error_free_tag,
  input  logic        error_beats,
  input  logic        error_dma,

  // layer
  output logic [7:0]  current_layer,
  output logic [7:0]  prefetch_distance
);

  // ADDRESS MAP
  localparam logic [9:0] ADDRESS_ID     = 10'h000;
  localparam logic [9:0] ADDRESS_LAYER  = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ERR    = 10'h003;
  localparam logic [9:0] ADDRESS_FREE   = 10'h004;
  localparam logic [9:0] ADDRESS_PARAM  = 10'h005;
  localparam logic [31:0] IDENTITY      = 32'h534B_4201;
  localparam logic [4:0]  LANE_COUNT    = 5'(LANES);

  // REGISTER CLOCK RESET
  logic reg_reset_n;

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_reset_n)
  );

  // CORE READY
  // The core is not ready from rst_n until it has seen the request low, so
  // it never repeats an access under a request that reg_clk still holds.
  logic core_ready;
  logic ready_synced;
  logic ready_seen;

  sync_cell #(.WIDTH(1)) u_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_reset_n),
    .data_in  (core_ready),
    .data_out (ready_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_synced;
    end
  end

  // REQUEST TOWARDS CORE
  // A request is passed on only once the previous acknowledge has fallen,
  // so a stale acknowledge left over from a reg_clk reset is never taken.
  // While the core is not ready the request is withdrawn, and it is raised
  // again after ready has been seen for two cycles. The extra cycle lets
  // an acknowledge that the core raised just before the withdrawal reach
  // ack_synced first, so that it blocks the new request.
  logic        request;
  logic        new_request;
  logic        ack_synced;
  logic        ack_seen;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_data;

  assign new_request = ~request & reg_req & ~ack_synced & ready_synced & ready_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
    end else if (!request) begin
      request <= new_request;
    end else begin
      request <= reg_req & ready_synced;
    end
  end

  // The command is held in reg_clk registers from the edge that raises the
  // request, so the core side samples registers of this domain only.
  always_ff @(posedge reg_clk) begin
    if (new_request) begin
      held_write <= reg_we;
      held_address <= reg_addr[11:2];
      held_data <= reg_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA HOLD
  logic [31:0] core_read_data;
  logic        core_ack;

  sync_cell #(.WIDTH(1)) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_reset_n),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // The read data is held from the cycle before reg_ack rises, and reg_ack
  // rises only while reg_req is high. reg_ack also needs the synchronized
  // acknowledge of its own cycle, so that an acknowledge which rst_n has
  // cleared in the core is not shown a cycle later.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      ack_seen <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_seen <= ack_synced & request & reg_req;
      reg_ack <= ack_seen & ack_synced & ready_synced & request & reg_req;
      if (ack_synced && request && reg_req && !ack_seen) begin
        reg_rdata <= core_read_data;
      end
    end
  end

  // CORE SIDE HANDSHAKE
  logic        request_synced;
  logic        start;
  logic [1:0]  settle;
  logic        busy;
  logic        access;
  logic        waiting;
  logic        loaded;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  logic        table_range;

  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign start = request_synced & core_ready & ~busy & ~core_ack;
  assign table_range = (command_address[9:6] == 4'b0001) | (command_address[9:6] == 4'b0010);

  // The request synchronizer reads low under rst_n, so the request is
  // tested only once both of its stages hold samples taken after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      core_ready <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_synced) begin
        core_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access <= 1'b0;
      waiting <= 1'b0;
      loaded <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access <= start;
      loaded <= (access & ~table_range) | (waiting & table_ack);
      if (start) begin
        busy <= 1'b1;
      end else if (loaded) begin
        busy <= 1'b0;
      end
      if (access && table_range) begin
        waiting <= 1'b1;
      end else if (table_ack) begin
        waiting <= 1'b0;
      end
      if (loaded && request_synced) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // COMMAND CAPTURE
  // The held command has been stable since the request rose, two core
  // edges or more before the synchronized request can start an access.
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= held_write;
      command_address <= held_address;
      command_data <= held_data;
    end
  end

  assign table_req = access & table_range;
  assign table_we = command_write;
  assign table_addr = command_address;
  assign table_wdata = command_data;

  // LOCAL REGISTERS
  logic [2:0] errors;
  logic       write_layer;
  logic       write_errors;

  assign write_layer = access & command_write & (command_address == ADDRESS_LAYER);
  assign write_errors = access & command_write & (command_address == ADDRESS_ERR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_layer <= '0;
      prefetch_distance <= '0;
    end else if (write_layer) begin
      current_layer <= command_data[7:0];
      prefetch_distance <= command_data[15:8];
    end
  end

  // A new error in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      if (write_errors) begin
        errors <= (errors & ~command_data[2:0]) | {error_dma, error_beats, error_free_tag};
      end else begin
        errors <= errors | {error_dma, error_beats, error_free_tag};
      end
    end
  end

  // READ SELECT
  logic [31:0] local_select;

  always_comb begin
    local_select = '0;
    case (command_address)
      ADDRESS_ID:     local_select = IDENTITY;
      ADDRESS_LAYER:  local_select = {16'd0, prefetch_distance, current_layer};
      ADDRESS_STATUS: local_select = {27'd0, reading, writing, refetch_active, spill_active, link_up};
      ADDRESS_ERR:    local_select = {29'd0, errors};
      ADDRESS_FREE:   local_select = {1'b0, free_segments[27:21], 1'b0, free_segments[20:14],
                                      1'b0, free_segments[13:7], 1'b0, free_segments[6:0]};
      ADDRESS_PARAM:  local_select = {27'd0, LANE_COUNT};
      default:        local_select = '0;
    endcase
  end

  // READ DATA
  // Not reset, because reg_clk may still be taking it under an acknowledge
  // that was raised before rst_n.
  always_ff @(posedge clk) begin
    if (access && !table_range && !command_write) begin
      core_read_data <= local_select;
    end else if (waiting && table_ack && !command_write) begin
      core_read_data <= table_rdata;
    end
  end

endmodule
