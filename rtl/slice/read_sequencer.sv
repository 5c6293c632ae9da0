// Segment queue, line read requests and segment frees of the read side.
module read_sequencer #(
  parameter int WINDOW_LINES = 3,
  parameter int BUFFER_LINES = 3
) (
  input  logic       clk,
  input  logic       rst_n,

  // slice ports
  input  logic       rseg_valid,
  input  logic [5:0] rseg_id,
  input  logic [2:0] rseg_last_line,
  input  logic       rseg_end,
  output logic       rfree_valid,
  output logic [5:0] rfree_id,

  // line read port of bank_control
  output logic       rd_req_valid,
  output logic [8:0] rd_req_line,
  input  logic       rd_data_valid,

  // unpacker
  input  logic [1:0] window_epoch,    // tensor count of the open tensor, modulo 4
  input  logic [1:0] window_count,
  input  logic       line_taken,
  output logic       line_arrival,
  output logic [1:0] line_epoch,
  output logic       line_last        // last line of its tensor
);

  localparam int HELD_LIMIT = WINDOW_LINES + BUFFER_LINES;
  localparam int HELD_BITS = $clog2(HELD_LIMIT + 1);

  // SEGMENT INPUT REGISTER
  logic       arrived_valid;
  logic [5:0] arrived_id;
  logic [2:0] arrived_last_line;
  logic       arrived_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= rseg_valid;
    end
    arrived_id <= rseg_id;
    arrived_last_line <= rseg_last_line;
    arrived_end <= rseg_end;
  end

  // SEGMENT QUEUE
  // The top keeps at most two read segments outstanding, and a segment
  // leaves the queue in the cycle its free is registered, so two entries
  // never overflow. A segment that arrives at an empty queue is read from
  // the input register in the same cycle, and stored only if lines remain.
  logic [1:0] queue_filled;
  logic       queue_head;
  logic       queue_tail;
  logic [5:0] queue_id [2];
  logic [2:0] queue_last_line [2];
  logic [1:0] queue_end;
  logic       bypass;
  logic       head_valid;
  logic [5:0] head_id;
  logic [2:0] head_last_line;
  logic       head_end;
  logic       queue_pop;
  logic       queue_push;

  assign queue_tail = queue_head ^ queue_filled[queue_head];
  assign bypass = ~queue_filled[queue_head] & arrived_valid;
  assign head_valid = queue_filled[queue_head] | arrived_valid;
  assign head_id = bypass ? arrived_id : queue_id[queue_head];
  assign head_last_line = bypass ? arrived_last_line : queue_last_line[queue_head];
  assign head_end = bypass ? arrived_end : queue_end[queue_head];
  assign queue_push = arrived_valid & ~(bypass & queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_filled <= 2'b00;
      queue_head <= 1'b0;
    end else begin
      if (queue_pop && !bypass) begin
        queue_filled[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
      end
      if (queue_push) begin
        queue_filled[queue_tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_id[queue_tail] <= arrived_id;
      queue_last_line[queue_tail] <= arrived_last_line;
      queue_end[queue_tail] <= arrived_end;
    end
  end

  // ISSUE
  // Lines are read in chain order as soon as there is room, also before
  // the decoder reaches their tensor. Each line carries the count of its
  // tensor, and the lead of that count over the unpacker's open tensor
  // decides what may be read:
  //   0  lines of the open tensor, up to the window and the buffer
  //   1  lines of the next tensor, no more than the buffer holds
  //   2  nothing until the open tensor closes
  //   3  the open tensor ended early, its remaining segments are dropped
  logic [1:0]           issue_epoch;
  logic [1:0]           lead;
  logic [2:0]           line_index;
  logic [HELD_BITS-1:0] outside;       // lines requested and not yet taken
  logic                 room;
  logic                 issue;
  logic                 segment_read;
  logic                 tensor_read;
  logic                 drop;

  assign lead = issue_epoch - window_epoch;

  always_comb begin
    case (lead)
      2'd0:    room = ({1'b0, outside} + (HELD_BITS + 1)'(window_count)) < (HELD_BITS + 1)'(HELD_LIMIT);
      2'd1:    room = outside < HELD_BITS'(BUFFER_LINES);
      default: room = 1'b0;
    endcase
  end

  assign issue = head_valid & room;
  assign segment_read = issue & (line_index == head_last_line);
  assign tensor_read = segment_read & head_end;
  assign drop = head_valid & (lead == 2'd3);
  assign queue_pop = segment_read | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_epoch <= 2'd0;
      line_index <= 3'd0;
      outside <= '0;
    end else begin
      if (tensor_read || (drop && head_end)) begin
        issue_epoch <= issue_epoch + 2'd1;
      end
      if (queue_pop) begin
        line_index <= 3'd0;
      end else if (issue) begin
        line_index <= line_index + 3'd1;
      end
      outside <= outside + HELD_BITS'(issue) - HELD_BITS'(line_taken);
    end
  end

  // REQUEST REGISTER
  logic [2:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_line <= 9'd0;
    end else begin
      rd_req_valid <= issue;
      if (issue) begin
        rd_req_line <= {head_id, line_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_tag <= {issue_epoch, tensor_read};
    end
  end

  // LINE TAGS
  // Read data returns exactly two cycles after the request register.
  logic [2:0] flight_tag [2];

  always_ff @(posedge clk) begin
    flight_tag[0] <= request_tag;
    flight_tag[1] <= flight_tag[0];
  end

  assign line_arrival = rd_data_valid;
  assign line_epoch = flight_tag[1][2:1];
  assign line_last = flight_tag[1][0];

  // FREE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfree_valid <= 1'b0;
      rfree_id <= 6'd0;
    end else begin
      rfree_valid <= queue_pop;
      if (queue_pop) begin
        rfree_id <= head_id;
      end
    end
  end

  // CHECKS
  logic [1:0] issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 2'b00;
    end else begin
      issued <= {issued[0], rd_req_valid};
    end
  end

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

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(arrived_valid && queue_filled == 2'b11));

  read_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rd_data_valid == issued[1]);

  taken_line_exists: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    line_taken |-> outside != '0);
`endif

endmodule
