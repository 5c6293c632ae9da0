// Segment queue, line read requests and segment frees of the read side.
module read_sequencer #(
  parameter int WINDOW_LINES = 6     // window and line buffer of the unpacker
) (
  input  logic       clk,
  input  logic       rst_n,

  // slice ports
  input  logic       rseg_valid,
  input  logic [5:0] rseg_id,
  input  logic [3:0] rseg_lines,
  input  logic       rseg_end,
  output logic       rfree_valid,
  output logic [5:0] rfree_id,

  // line read port of bank_control
  output logic       rd_req_valid,
  output logic [8:0] rd_req_line,
  input  logic       rd_data_valid,

  // unpacker
  input  logic       tensor_open,
  input  logic       tensor_close,
  input  logic       line_release,
  output logic       line_arrival,
  output logic       fetch_done,
  output logic       lines_pending
);

  localparam int CREDIT_BITS = $clog2(WINDOW_LINES + 1);

  // SEGMENT INPUT REGISTER
  logic       arrived_valid;
  logic [5:0] arrived_id;
  logic [3:0] arrived_lines;
  logic       arrived_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= rseg_valid;
    end
    arrived_id <= rseg_id;
    arrived_lines <= rseg_lines;
    arrived_end <= rseg_end;
  end

  // SEGMENT QUEUE
  // The top keeps at most two read segments outstanding, and a segment
  // leaves the queue in the cycle its free is registered, so two entries
  // never overflow.
  logic [1:0] queue_filled;
  logic       queue_head;
  logic       queue_tail;
  logic [5:0] queue_id [2];
  logic [2:0] queue_last_line [2];
  logic [1:0] queue_end;
  logic       head_valid;
  logic [5:0] head_id;
  logic [2:0] head_last_line;
  logic       head_end;
  logic       queue_pop;

  assign queue_tail = queue_head ^ queue_filled[queue_head];
  assign head_valid = queue_filled[queue_head];
  assign head_id = queue_id[queue_head];
  assign head_last_line = queue_last_line[queue_head];
  assign head_end = queue_end[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_filled <= 2'b00;
      queue_head <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_filled[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
      end
      if (arrived_valid) begin
        queue_filled[queue_tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived_valid) begin
      queue_id[queue_tail] <= arrived_id;
      queue_last_line[queue_tail] <= 3'(arrived_lines - 4'd1);
      queue_end[queue_tail] <= arrived_end;
    end
  end

  // FETCH STATE
  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    DONE,
    DRAIN
  } fetch_state_t;

  fetch_state_t           state;
  logic                   open_pending;
  logic [2:0]             line_index;
  logic [CREDIT_BITS-1:0] held;          // lines in the window, buffer or in flight
  logic                   issue;
  logic                   segment_read;
  logic                   drop;

  assign issue = (state == FETCH) & ~tensor_close & head_valid & (held != CREDIT_BITS'(WINDOW_LINES));
  assign segment_read = issue & (line_index == head_last_line);
  assign drop = (state == DRAIN) & head_valid;
  assign queue_pop = segment_read | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      open_pending <= 1'b0;
      line_index <= 3'd0;
    end else begin
      if (tensor_open) begin
        open_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (open_pending || tensor_open) begin
            state <= FETCH;
            open_pending <= 1'b0;
            line_index <= 3'd0;
          end
        end
        FETCH: begin
          if (tensor_close) begin
            state <= DRAIN;
          end else if (segment_read) begin
            line_index <= 3'd0;
            if (head_end) begin
              state <= DONE;
            end
          end else if (issue) begin
            line_index <= line_index + 3'd1;
          end
        end
        DONE: begin
          if (tensor_close) begin
            state <= IDLE;
          end
        end
        default: begin
          if (drop && head_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign fetch_done = state == DONE;

  // A tensor that ends early drops the rest of its window, so the credits
  // start again from zero.
  always_ff @(posedge clk) begin
    if (!rst_n || tensor_close) begin
      held <= '0;
    end else if (issue && !(line_release && held != '0)) begin
      held <= held + 1'b1;
    end else if (!issue && line_release && held != '0) begin
      held <= held - 1'b1;
    end
  end

  // REQUEST REGISTER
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

  // LINES IN FLIGHT
  // Data returns two cycles after the request register. Requests made
  // before a tensor closed are forgotten, so their lines are not taken.
  logic [1:0] flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 2'b00;
    end else begin
      flight <= {flight[0] & ~tensor_close, rd_req_valid & ~tensor_close};
    end
  end

  assign line_arrival = flight[1] & ~tensor_close;
  assign lines_pending = rd_req_valid | flight[0] | flight[1];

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

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(arrived_valid && queue_filled == 2'b11));

  read_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_data_valid == issued[1]);

endmodule
