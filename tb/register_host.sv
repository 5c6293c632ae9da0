`timescale 1ns/1ps

module register_host
  import skb_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_reset_recent,   // rst_n asserted now or a few cycles ago
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // SETTINGS
  int hold_max = 3;                       // extra cycles with the request held after the acknowledge
  int ack_timeout = 600;                  // register cycles; doubled while the core is in reset
  int reset_latency = 3;

  // STATE
  int accesses = 0;
  int aborted = 0;
  int ack_cycles_max = 0;
  bit seen_req = 0;
  bit seen_we = 0;
  logic prev_ack;
  logic [31:0] prev_rdata;
  int reset_age = 0;
  int since_release = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // A request is driven on the falling edge and held until the acknowledge is seen.
  // It is given up when reg_rst_n is asserted, as the interface asks of the host.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = 'x;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack === 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_timeout) begin
        bench_error($sformatf("reg_ack stayed high for %0d cycles before a new request", waited));
        return;
      end
    end
    if (reg_rst_n !== 1'b1) begin
      aborted++;
      return;
    end

    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 0;
        aborted++;
        return;
      end
      waited++;
      if (waited > ack_timeout && !core_reset_recent) begin
        bench_error($sformatf("no reg_ack %0d register cycles after a request to 0x%03h", waited, address));
        reg_req = 0;
        return;
      end
    end while (reg_ack !== 1'b1);
    if (waited > ack_cycles_max && !core_reset_recent)
      ack_cycles_max = waited;
    read_data = reg_rdata;

    repeat (random_range(0, hold_max)) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 0;
        aborted++;
        return;
      end
    end
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        aborted++;
        return;
      end
      waited++;
      if (waited > ack_timeout && !core_reset_recent) begin
        bench_error($sformatf("reg_ack still high %0d register cycles after the request fell", waited));
        return;
      end
    end while (reg_ack === 1'b1);
    accesses++;
    done = 1;
  endtask

  // HANDSHAKE CHECKS
  always @(posedge reg_clk) begin
    seen_req <= reg_req;
    seen_we <= reg_we;
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reset_age++;
      since_release = 0;
      if (reset_age > reset_latency && reg_ack !== 1'b0)
        bench_error("reg_ack not low while reg_rst_n is asserted");
    end else begin
      reset_age = 0;
      since_release++;
      if (since_release > 1 && !core_reset_recent) begin
        if ($isunknown(reg_ack))
          bench_error("reg_ack is unknown");
        if (reg_ack === 1'b1 && prev_ack !== 1'b1 && !seen_req)
          bench_error("reg_ack rose with no request");
        if (reg_ack !== 1'b1 && prev_ack === 1'b1 && seen_req && reg_req)
          bench_error("reg_ack fell while the request was held");
        if (reg_ack === 1'b1 && seen_req && !seen_we && reg_rdata !== prev_rdata)
          bench_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_rdata, reg_rdata));
      end
    end
    prev_ack = reg_ack;
    prev_rdata = reg_rdata;
  end

endmodule
