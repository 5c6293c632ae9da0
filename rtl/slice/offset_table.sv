// Byte counts of a line and the table of next group offsets.
module offset_table (
  input  logic [255:0] incoming,        // line entering the window
  output logic [127:0] incoming_ones,   // ones in byte b in bits [4b+3:4b]
  input  logic [127:0] line_ones,       // byte counts of the line the table is for
  output logic [191:0] next_offset,     // entry o in bits [6o+5:6o], 2 to 49
  output logic [5:0]   start_offset     // next offset of a group at byte 0 of the incoming line
);

  // Ones in a byte by a small parallel counter of full and half adders
  function automatic logic [3:0] ones_in_byte(input logic [7:0] value);
    logic sum_a;
    logic carry_a;
    logic sum_b;
    logic carry_b;
    logic sum_c;
    logic carry_c;
    logic carry_d;
    logic sum_e;
    logic carry_e;
    logic carry_f;
    logic [3:0] count;

    // weight one
    sum_a = value[0] ^ value[1] ^ value[2];
    carry_a = (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
    sum_b = value[3] ^ value[4] ^ value[5];
    carry_b = (value[3] & value[4]) | (value[3] & value[5]) | (value[4] & value[5]);
    sum_c = value[6] ^ value[7];
    carry_c = value[6] & value[7];
    count[0] = sum_a ^ sum_b ^ sum_c;
    carry_d = (sum_a & sum_b) | (sum_a & sum_c) | (sum_b & sum_c);

    // weight two
    sum_e = carry_a ^ carry_b ^ carry_c;
    carry_e = (carry_a & carry_b) | (carry_a & carry_c) | (carry_b & carry_c);
    count[1] = sum_e ^ carry_d;
    carry_f = sum_e & carry_d;

    // weight four
    count[2] = carry_e ^ carry_f;
    count[3] = carry_e & carry_f;
    return count;
  endfunction

  // BYTE COUNTS
  for (genvar index = 0; index < 32; index++) begin : g_byte
    assign incoming_ones[4*index +: 4] = ones_in_byte(incoming[8*index +: 8]);
  end

  // TABLE
  // Entry 31 takes its second byte from the incoming line.
  logic [32:0][3:0] ones;

  for (genvar index = 0; index < 32; index++) begin : g_ones
    assign ones[index] = line_ones[4*index +: 4];
  end

  assign ones[32] = incoming_ones[3:0];

  for (genvar offset = 0; offset < 32; offset++) begin : g_entry
    assign next_offset[6*offset +: 6] = 6'(offset + 2) + 6'(ones[offset]) + 6'(ones[offset+1]);
  end

  assign start_offset = 6'd2 + 6'(incoming_ones[3:0]) + 6'(incoming_ones[7:4]);

endmodule
