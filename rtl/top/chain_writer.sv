// Write grants, segment closes and chain entries of the tensor being written.
module chain_writer (
  input  logic          clk,
  input  logic          rst_n,

  // TENSOR
  input  logic          open,
  input  logic [4:0]    open_tag,
  input  logic          beat_valid,
  input  logic          beat_last,
  output logic          busy,
  output logic [4:0]    tag,
  output logic          finish,              // held until finish_taken
  input  logic          finish_taken,
  output logic          head_spilled,

  // SLICE PORTS
  output logic [3:0]    wseg_valid,
  output logic [23:0]   wseg_id,
  input  logic [3:0]    wclose_valid,
  input  logic [23:0]   wclose_id,
  input  logic [15:0]   wclose_lines,
  input  logic [3:0]    wclose_end,

  // FREE SEGMENTS
  input  logic [3:0]    alloc_allowed,
  input  logic [3:0]    alloc_room,          // alloc_allowed but for a refetch's take
  input  logic [23:0]   alloc_id,
  output logic [3:0]    alloc_take,
  output logic [3:0]    short,               // fewer than two grants and none to take
  output logic [3:0]    starved,             // no grant left and none to take
  output logic [7:0]    spare,               // grants held by a slice that has ended its tensor

  // SEGMENT TABLE
  output logic          entry_request,
  output logic [7:0]    entry_address,
  output logic [10:0]   entry_data,
  input  logic          entry_grant,
  output logic [3:0]    entry_pending,       // an entry write not yet stored

  // DESCRIPTOR
  output logic          descriptor_request,
  output logic [37:0]   descriptor_data,
  input  logic          descriptor_grant,

  // HEAD SPILLS
  output logic [23:0]   head,
  output logic [27:0]   closed,              // closed segments still held, [7k+6:7k]
  output logic [55:0]   spilled_lines,       // [14k+13:14k]
  input  logic          head_begin,
  input  logic          head_done,
  input  logic [1:0]    head_done_slice,
  input  logic [5:0]    head_done_link
);

  logic        last_seen;
  logic [13:0] beats;
  logic [3:0]  slice_done;
  logic [23:0] first_head;
  logic [3:0]  write_valid;
  logic [3:0]  link_pending;
  logic [5:0]  write_id [4];
  logic [10:0] write_data [4];

  // PER SLICE
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [1:0]  outstanding;
    logic [5:0]  newest;
    logic        write_now;
    logic        pending;
    logic [5:0]  pending_id;
    logic [3:0]  pending_lines;
    logic        grant_now;
    logic        close_now;
    logic        close_last;
    logic [5:0]  close_id;
    logic [3:0]  close_lines;
    logic        spill_now;
    logic [6:0]  closed_count;
    logic [5:0]  head_id;
    logic        first_done;
    logic        written_now;

    assign close_now = wclose_valid[k];
    assign close_last = wclose_end[k];
    assign close_id = wclose_id[6*k +: 6];
    assign close_lines = wclose_lines[4*k +: 4];
    assign spill_now = head_done && head_done_slice == 2'(k);

    // Grants go on until the slice closes the tensor's last segment
    assign grant_now = busy && !slice_done[k] && outstanding != 2'd2 && alloc_allowed[k];
    assign alloc_take[k] = grant_now;
    // A refetch that takes the free segment only delays the grant, so it
    // raises neither short nor starved.
    assign short[k] = busy && !slice_done[k] && outstanding != 2'd2 && !alloc_room[k];
    assign starved[k] = short[k] && outstanding == 2'd0;
    assign written_now = entry_grant && entry_address[7:6] == 2'(k);

    // GRANT QUEUE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= '0;
        wseg_valid[k] <= 1'b0;
      end else begin
        outstanding <= outstanding + 2'(grant_now) - 2'(close_now);
        wseg_valid[k] <= grant_now;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_now) begin
        wseg_id[6*k +: 6] <= alloc_id[6*k +: 6];
        newest <= alloc_id[6*k +: 6];
      end
    end

    // ENTRY WRITES
    // A closed segment's entry waits for the next grant unless it ends
    // the tensor, because the entry holds the link.
    // The segment closed is the oldest grant, so its successor is the
    // newest grant when two are out, or a grant made in the same cycle.
    assign write_now = close_now && (close_last || outstanding == 2'd2 || grant_now);

    // Entry writes queue two deep, because a slice may close a full
    // segment and a short last one in consecutive cycles while the other
    // slices hold the table port. No write arrives while two are queued,
    // so the queue empties its second entry whenever the port stores one.
    logic        new_write;
    logic [5:0]  new_id;
    logic [10:0] new_data;
    logic        second_valid;
    logic [5:0]  second_id;
    logic [10:0] second_data;

    assign new_write = write_now || (pending && grant_now);
    assign new_id = write_now ? close_id : pending_id;
    assign new_data = write_now
                      ? {close_lines, close_last,
                         close_last ? 6'd0 : (grant_now ? alloc_id[6*k +: 6] : newest)}
                      : {pending_lines, 1'b0, alloc_id[6*k +: 6]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
        write_valid[k] <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        if (pending && grant_now) begin
          pending <= 1'b0;
        end else if (close_now && !write_now) begin
          pending <= 1'b1;
        end
        if (written_now) begin
          write_valid[k] <= second_valid || new_write;
          second_valid <= 1'b0;
        end else if (new_write) begin
          write_valid[k] <= 1'b1;
          second_valid <= write_valid[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (written_now) begin
        if (second_valid) begin
          write_id[k] <= second_id;
          write_data[k] <= second_data;
        end else begin
          write_id[k] <= new_id;
          write_data[k] <= new_data;
        end
      end else if (new_write) begin
        if (write_valid[k]) begin
          second_id <= new_id;
          second_data <= new_data;
        end else begin
          write_id[k] <= new_id;
          write_data[k] <= new_data;
        end
      end
      if (close_now) begin
        pending_id <= close_id;
        pending_lines <= close_lines;
      end
    end

    assign spare[2*k +: 2] = (!busy || slice_done[k]) ? outstanding : 2'd0;
    assign entry_pending[k] = write_valid[k];
    assign link_pending[k] = pending;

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
      if (rst_n && reset_seen) begin
        no_third_write: assert (!(second_valid && new_write));
      end
    end
`endif

    // CHAIN HEAD AND HEAD SPILLS
    always_ff @(posedge clk) begin
      if (!rst_n || open) begin
        closed_count <= '0;
        spilled_lines[14*k +: 14] <= '0;
        first_done <= 1'b0;
      end else begin
        closed_count <= closed_count + 7'(close_now) - 7'(spill_now);
        if (spill_now) begin
          spilled_lines[14*k +: 14] <= spilled_lines[14*k +: 14] + 14'd8;
        end
        if (close_now) begin
          first_done <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (close_now && closed_count - 7'(spill_now) == 7'd0) begin
        head_id <= close_id;
      end else if (spill_now) begin
        head_id <= head_done_link;
      end
      if (close_now && !first_done) begin
        first_head[6*k +: 6] <= close_id;
      end
    end

    assign head[6*k +: 6] = head_id;
    assign closed[7*k +: 7] = closed_count;
  end

  // SEGMENT TABLE REQUESTS
  always_comb begin
    entry_request = |write_valid;
    entry_address = '0;
    entry_data = '0;
    for (int k = 3; k >= 0; k--) begin
      if (write_valid[k]) begin
        entry_address = {2'(k), write_id[k]};
        entry_data = write_data[k];
      end
    end
  end

  // TENSOR STATE
  logic written;

  assign written = last_seen && (&slice_done) && !(|entry_pending) && !(|link_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last_seen <= 1'b0;
      slice_done <= '0;
      beats <= '0;
      head_spilled <= 1'b0;
      descriptor_request <= 1'b0;
      finish <= 1'b0;
    end else if (open) begin
      busy <= 1'b1;
      last_seen <= 1'b0;
      slice_done <= '0;
      beats <= '0;
      head_spilled <= 1'b0;
    end else begin
      if (beat_valid && busy && !last_seen) begin
        beats <= beats + 14'd1;
        last_seen <= beat_last;
      end
      slice_done <= slice_done | (wclose_valid & wclose_end);
      if (head_begin) begin
        head_spilled <= 1'b1;
      end
      if (written && busy && !descriptor_request && !finish) begin
        descriptor_request <= 1'b1;
      end
      if (descriptor_grant) begin
        descriptor_request <= 1'b0;
        finish <= 1'b1;
      end
      if (finish_taken) begin
        finish <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      tag <= open_tag;
    end
  end

  assign descriptor_data = {beats, first_head};

endmodule
