`timescale 1ns/1ps
package skb_tb_pkg;

  typedef logic [511:0] beat_t;
  typedef logic [255:0] line_t;

  // OUTBOUND FLIT KINDS
  localparam logic [1:0] SPILL_LINE = 2'd0;
  localparam logic [1:0] SPILL_END = 2'd1;
  localparam logic [1:0] FETCH_HDR = 2'd2;
  localparam logic [1:0] FETCH_LINE = 2'd3;

  // INBOUND FLIT KINDS
  localparam logic [1:0] LINE_DATA = 2'd0;
  localparam logic [1:0] HDR_DATA = 2'd1;
  localparam logic [1:0] WRITE_DONE = 2'd2;
  localparam logic [1:0] RESERVED_KIND = 2'd3;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LAYER = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR = 12'h00C;
  localparam logic [11:0] REG_FREE = 12'h010;
  localparam logic [11:0] REG_PARAM = 12'h014;
  localparam logic [11:0] REG_TCFG = 12'h100;
  localparam logic [11:0] REG_TSTAT = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h534B_4201;

  // TENSOR STATES
  localparam int STATE_FREE = 0;
  localparam int STATE_WRITING = 1;
  localparam int STATE_RESIDENT = 2;
  localparam int STATE_SPILLING = 3;
  localparam int STATE_SPILLED = 4;
  localparam int STATE_REFETCHING = 5;
  localparam int STATE_READING = 6;

  // ERR BITS
  localparam logic [31:0] ERR_FREE_TAG = 32'h1;
  localparam logic [31:0] ERR_BEATS = 32'h2;
  localparam logic [31:0] ERR_DMA = 32'h4;

  localparam int SEGMENTS_PER_SLICE = 64;
  localparam int LINES_PER_SEGMENT = 8;
  localparam int RECEIVE_DEPTH = 8;

  // ERRORS
  int error_count = 0;
  int bench_cycle = 0;

  function automatic void bench_error(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    $error("%s", message);
    if (error_count >= 20)
      $finish;
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps the stimulus identical in every simulator and in gate runs.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
    repeat (4)
      void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_word() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  // BEAT PATTERNS
  function automatic logic [7:0] random_byte(int zero_percent);
    if (chance(zero_percent))
      return 8'h00;
    return 8'(random_range(1, 255));
  endfunction

  function automatic logic [127:0] random_group(int zero_percent);
    logic [127:0] group;
    for (int j = 0; j < 16; j++)
      group[8*j +: 8] = random_byte(zero_percent);
    return group;
  endfunction

  function automatic beat_t random_beat(int zero_percent);
    beat_t beat;
    for (int k = 0; k < 4; k++)
      beat[128*k +: 128] = random_group(zero_percent);
    return beat;
  endfunction

  function automatic beat_t sliced_beat(int zero_percent[4]);
    beat_t beat;
    for (int k = 0; k < 4; k++)
      beat[128*k +: 128] = random_group(zero_percent[k]);
    return beat;
  endfunction

  // Groups drawn as all zero, dense or scattered, so that compressed lengths spread over 2 to 18 bytes.
  function automatic beat_t mixed_beat(int zero_percent);
    beat_t beat;
    int pick;
    for (int k = 0; k < 4; k++) begin
      pick = random_range(0, 9);
      if (pick == 0)
        beat[128*k +: 128] = '0;
      else if (pick == 1)
        beat[128*k +: 128] = random_group(0);
      else
        beat[128*k +: 128] = random_group(zero_percent);
    end
    return beat;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic [7:0] requantize(logic [7:0] skip, logic [7:0] dec, logic [7:0] scale,
                                            logic [3:0] shift);
    int product;
    int rounded;
    int total;
    product = int'($signed(skip)) * int'(scale);
    if (shift == 0)
      rounded = product;
    else
      rounded = (product + (1 << (shift - 1))) >>> shift;
    total = int'($signed(dec)) + rounded;
    if (total > 127)
      total = 127;
    if (total < -128)
      total = -128;
    return total[7:0];
  endfunction

  function automatic beat_t sum_beat(beat_t skip, beat_t dec, logic [7:0] scale, logic [3:0] shift);
    beat_t sum;
    for (int c = 0; c < 64; c++)
      sum[8*c +: 8] = requantize(skip[8*c +: 8], dec[8*c +: 8], scale, shift);
    return sum;
  endfunction

  // DMA FLITS
  typedef struct {
    logic [1:0] kind;
    logic [4:0] tag;
    logic [1:0] slice;
    logic [13:0] line;
    line_t data;
    int ready;
  } flit_t;

  // TENSORS
  class Tensor;
    int serial = 0;
    logic [4:0] tag;
    beat_t beats[$];
    line_t lines[4][$];
    int line_count[4] = '{default: 0};
    line_t header;
    int start_cycle = 0;          // earliest cycle for the first beat
    bit wait_free = 0;            // offer the first beat only once the tag's previous tensor is read
    int accepted = 0;             // beats taken by the block
    int first_cycle = 0;
    int last_cycle = 0;
    bit read_offered = 0;         // first decoder beat offered
    bit read_started = 0;         // first decoder beat taken
    bit read_ended = 0;           // last decoder beat taken
    bit sums_started = 0;         // first sum taken

    function new(logic [4:0] tensor_tag, int number);
      tag = tensor_tag;
      serial = number;
      wait_free = 1;
    endfunction

    function int beat_count();
      return beats.size();
    endfunction

    // Packs each slice's groups as mask, then nonzero bytes, back to back in 32-byte lines.
    function void compress();
      logic [7:0] stream[$];
      logic [127:0] group;
      logic [15:0] mask;
      line_t line;
      int total;
      header = '0;
      for (int s = 0; s < 4; s++) begin
        stream.delete();
        foreach (beats[i]) begin
          group = beats[i][128*s +: 128];
          for (int j = 0; j < 16; j++)
            mask[j] = group[8*j +: 8] != 8'h00;
          stream.push_back(mask[7:0]);
          stream.push_back(mask[15:8]);
          for (int j = 0; j < 16; j++)
            if (mask[j])
              stream.push_back(group[8*j +: 8]);
        end
        total = (stream.size() + 31) / 32;
        lines[s].delete();
        for (int l = 0; l < total; l++) begin
          line = '0;
          for (int m = 0; m < 32; m++)
            if (32 * l + m < stream.size())
              line[8*m +: 8] = stream[32*l+m];
          lines[s].push_back(line);
        end
        line_count[s] = total;
        header[14*s +: 14] = 14'(total);
      end
    endfunction

    function int segments(int s);
      return (line_count[s] + LINES_PER_SEGMENT - 1) / LINES_PER_SEGMENT;
    endfunction
  endclass

  // Tensor held under each tag, from its first encoder beat until its decoder read ends.
  Tensor live[32];

  // DECODER READS
  class ReadJob;
    int serial = 0;
    logic [4:0] tag;
    Tensor source;            // null reads a tag that was never written
    beat_t dec_beats[$];
    int start_cycle = 0;
    bit after_write = 0;          // wait until the source is wholly taken by the block
    Tensor wait_for;              // and until this later tensor is, to hold more tensors live
    logic [7:0] scale;
    logic [3:0] shift;
    int first_offer_cycle = 0;
    int first_sum_cycle = 0;
    int last_sum_cycle = 0;
    int sums_taken = 0;

    function new(logic [4:0] read_tag, Tensor tensor, int beats, int number);
      tag = read_tag;
      source = tensor;
      serial = number;
      for (int i = 0; i < beats; i++)
        dec_beats.push_back(random_beat(20));
      first_offer_cycle = -1;
      first_sum_cycle = -1;
      last_sum_cycle = -1;
    endfunction

    function int beat_count();
      return dec_beats.size();
    endfunction

    function beat_t skip_of(int index);
      if (source == null || index >= source.beats.size())
        return '0;
      return source.beats[index];
    endfunction
  endclass

endpackage
