// CRC24 of one 64-bit word from a fixed start state, over the bits in MASK.
module crc24_word #(
  parameter logic [63:0] MASK  = '1,
  parameter logic [23:0] START = '0
) (
  input  logic [63:0] word,
  output logic [23:0] crc
);

  localparam logic [23:0] POLY = 24'h328B63;

  // MATRICES
  // Bit b of the word is followed by b more bits, so its column is the
  // polynomial advanced b times with a zero input.
  function automatic logic [63:0] word_row(logic [4:0] out_bit);
    logic [23:0] column;
    logic [63:0] row;
    column = POLY;
    for (int b = 0; b < 64; b++) begin
      row[b] = column[out_bit] & MASK[b];
      column = {column[22:0], 1'b0} ^ (column[23] ? POLY : 24'd0);
    end
    return row;
  endfunction

  function automatic logic [23:0] start_after_word();
    logic [23:0] state;
    state = START;
    for (int b = 0; b < 64; b++) begin
      state = {state[22:0], 1'b0} ^ (state[23] ? POLY : 24'd0);
    end
    return state;
  endfunction

  localparam logic [23:0] OFFSET = start_after_word();

  // TREES
  for (genvar o = 0; o < 24; o++) begin : bits
    localparam logic [63:0] ROW = word_row(o);

    assign crc[o] = OFFSET[o] ^ (^(word & ROW));
  end

endmodule
