// Environment of the chain writer under the slice rules, and the claim that an entry write
// never arrives while two are queued and the port stores one.
module writer_queue_check #(
  parameter int RESET_CYCLES = 1
) (
  input logic        clk,
  input logic        open,
  input logic [4:0]  open_tag,
  input logic        beat_valid,
  input logic        beat_last,
  input logic        finish_taken,
  input logic [3:0]  wclose_valid,
  input logic [23:0] wclose_id,
  input logic [15:0] wclose_lines,
`ifdef FROZEN
  input logic [23:0] wclose_bytes,
`endif
  input logic [3:0]  wclose_end,
  input logic [3:0]  alloc_allowed,
  input logic [23:0] alloc_id,
  input logic        descriptor_grant,
  input logic        head_begin,
  input logic        head_done,
  input logic [1:0]  head_done_slice,
  input logic [5:0]  head_done_link
);

  // Reset for RESET_CYCLES cycles; the writer's own assertions wait for four low reset edges
  logic [2:0] reset_count = 3'd0;
  logic       rst_n;

  assign rst_n = reset_count == 3'(RESET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  logic        busy;
  logic [4:0]  tag;
  logic        finish;
  logic        head_spilled;
  logic [3:0]  wseg_valid;
  logic [23:0] wseg_id;
  logic [3:0]  alloc_take;
  logic [3:0]  short;
  logic [3:0]  starved;
  logic [7:0]  spare;
  logic        entry_request;
  logic [7:0]  entry_address;
  logic [3:0]  entry_pending;
  logic        descriptor_request;
  logic [37:0] descriptor_data;
  logic [23:0] head;
  logic [27:0] closed;
  logic [55:0] spilled_lines;

  // The writer is the first user of the segment table port, so its request is granted at once.
  chain_writer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .open               (open),
    .open_tag           (open_tag),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .busy               (busy),
    .tag                (tag),
    .finish             (finish),
    .finish_taken       (finish_taken),
    .head_spilled       (head_spilled),
    .wseg_valid         (wseg_valid),
    .wseg_id            (wseg_id),
    .wclose_valid       (wclose_valid),
    .wclose_id          (wclose_id),
    .wclose_lines       (wclose_lines),
`ifdef FROZEN
    .wclose_bytes       (wclose_bytes),
`endif
    .wclose_end         (wclose_end),
    .alloc_allowed      (alloc_allowed),
    .alloc_id           (alloc_id),
    .alloc_take         (alloc_take),
    .short              (short),
    .starved            (starved),
    .spare              (spare),
    .entry_request      (entry_request),
    .entry_address      (entry_address),
    .entry_data         (),
    .entry_grant        (entry_request),
    .entry_pending      (entry_pending),
    .descriptor_request (descriptor_request),
    .descriptor_data    (descriptor_data),
    .descriptor_grant   (descriptor_grant),
    .head                (head),
    .closed             (closed),
    .spilled_lines      (spilled_lines),
    .head_begin         (head_begin),
    .head_done          (head_done),
    .head_done_slice    (head_done_slice),
    .head_done_link     (head_done_link)
  );

  // TENSOR
  // A tensor opens only while the writer is idle, and the controller takes finish only when offered.
  always_comb begin
    if (rst_n) begin
      assume (!open || !busy);
      assume (!finish_taken || finish);
      assume (!descriptor_grant || descriptor_request);
    end
  end

  // WRITER STATE
  always_comb begin
    if (rst_n) begin
      cover (finish_taken);
      assert (!(dut.finish || dut.descriptor_request) || dut.busy);
      assert (!(dut.finish && dut.descriptor_request));
    end
  end

  // SLICES
  // A slice closes segments only of the tensor being written, the oldest segment granted to it
  // first, one close a cycle. Its lines are written one a
  // cycle after both that grant and the previous close, so a close of n lines comes at least n cycles
  // after both. The first line of a tensor is written after its open. Every segment but the tensor's last holds 8 lines, and after its last segment a slice
  // closes nothing until the next tensor opens.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [3:0] since_close;
    logic [3:0] oldest_age;
    logic [3:0] second_age;
    logic [1:0] held;
    logic       ended;
    logic [3:0] lines;
    logic [3:0] start_age;

    assign lines = wclose_lines[4*k +: 4];
    assign start_age = (since_close < oldest_age) ? since_close : oldest_age;

    always_comb begin
      if (rst_n && wclose_valid[k]) begin
        assume (busy);
        assume (held != 2'd0);
        assume (!ended);
        assume (lines >= 4'd1 && lines <= 4'd8);
        assume (wclose_end[k] || lines == 4'd8);
        assume (start_age >= lines);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_close <= 4'd0;
        oldest_age <= 4'd0;
        second_age <= 4'd0;
        held <= 2'd0;
        ended <= 1'b0;
      end else begin
        since_close <= (wclose_valid[k] || open) ? 4'd1 : (since_close == 4'd15 ? 4'd15 : since_close + 4'd1);
        if (open) begin
          ended <= 1'b0;
        end else if (wclose_valid[k] && wclose_end[k]) begin
          ended <= 1'b1;
        end
        held <= held + 2'(alloc_take[k]) - 2'(wclose_valid[k]);
        case ({wclose_valid[k], alloc_take[k]})
          2'b10: begin
            oldest_age <= second_age == 4'd15 ? 4'd15 : second_age + 4'd1;
          end
          2'b11: begin
            oldest_age <= (held == 2'd1) ? 4'd0 : (second_age == 4'd15 ? 4'd15 : second_age + 4'd1);
            second_age <= 4'd0;
          end
          2'b01: begin
            if (held == 2'd0) begin
              oldest_age <= 4'd0;
            end else begin
              oldest_age <= oldest_age == 4'd15 ? 4'd15 : oldest_age + 4'd1;
              second_age <= 4'd0;
            end
          end
          default: begin
            oldest_age <= oldest_age == 4'd15 ? 4'd15 : oldest_age + 4'd1;
            second_age <= second_age == 4'd15 ? 4'd15 : second_age + 4'd1;
          end
        endcase
      end
    end

    // CLAIMS
    always_comb begin
      if (rst_n) begin
        assert (held == dut.g_slice[k].outstanding);
        assert (held != 2'd3);
        assert (ended == dut.slice_done[k]);
        assert (dut.busy || !(dut.g_slice[k].pending || dut.write_valid[k]));
        assert (!(dut.finish || dut.descriptor_request) || (ended && !dut.g_slice[k].pending && !dut.write_valid[k]));
        assert (!dut.g_slice[k].second_valid || dut.write_valid[k]);
        assert (!dut.g_slice[k].pending || held == 2'd0);
        assert (!dut.g_slice[k].pending || !ended);
        assert (!(dut.g_slice[k].written_now && dut.g_slice[k].second_valid && dut.g_slice[k].new_write));
      end
    end

    // The environment still lets two entries queue behind a slice of higher priority and the port
    // store one of them. Slice 0 comes first at the port, so its queue never holds two.
    if (k > 0) begin : g_queue_cover
      always_comb begin
        if (rst_n) begin
          cover (dut.g_slice[k].second_valid && dut.g_slice[k].written_now);
        end
      end
    end
  end

endmodule
