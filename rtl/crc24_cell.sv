// CRC24 state update over the eight words of one cell.
module crc24_cell (
  input  logic [23:0]  state,       // before word 0
  input  logic [511:0] words,       // word i in bits 64i+63:64i, zero after the last word
  input  logic [2:0]   last_word,   // index of the last word of the cell
  output logic [23:0]  next,        // after all eight words
  output logic [23:0]  close        // after the last word and one further zero word
);

  localparam logic [23:0] POLY = 24'h328B63;

  // BIT STEPS
  function automatic logic [23:0] step(logic [23:0] state_in);
    return {state_in[22:0], 1'b0} ^ (state_in[23] ? POLY : 24'd0);
  endfunction

  // The polynomial has a constant term, so the step can be undone: bit 0
  // after a step is the feedback bit.
  function automatic logic [23:0] unstep(logic [23:0] state_in);
    return {state_in[0], state_in[23:1] ^ (state_in[0] ? POLY[23:1] : 23'd0)};
  endfunction

  // MATRICES
  // Word i bit b is followed by 64(7-i) + b more bits of the cell.
  function automatic logic [511:0] data_row(logic [4:0] out_bit);
    logic [23:0]  column;
    logic [511:0] row;
    column = POLY;
    for (int r = 0; r < 512; r++) begin
      row[64 * (7 - r / 64) + r % 64] = column[out_bit];
      column = step(column);
    end
    return row;
  endfunction

  // Rows of the state matrix for a shift of the given number of bits,
  // backwards when the count is negative. Row o is in bits 24o+23:24o.
  function automatic logic [575:0] state_rows(int shift);
    logic [23:0]  column;
    logic [575:0] rows;
    for (int i = 0; i < 24; i++) begin
      column = 24'd1 << i;
      for (int s = 0; s < shift; s++) begin
        column = step(column);
      end
      for (int s = 0; s > shift; s--) begin
        column = unstep(column);
      end
      for (int o = 0; o < 24; o++) begin
        rows[24 * o + i] = column[o];
      end
    end
    return rows;
  endfunction

  // EIGHT WORDS
  logic [23:0] data_part;
  logic [23:0] state_part;

  for (genvar o = 0; o < 24; o++) begin : data_bits
    localparam logic [511:0] ROW = data_row(o);

    assign data_part[o] = ^(words & ROW);
  end

  localparam logic [575:0] EIGHT_WORDS = state_rows(512);

  for (genvar o = 0; o < 24; o++) begin : state_bits
    assign state_part[o] = ^(state & EIGHT_WORDS[24 * o +: 24]);
  end

  assign next = state_part ^ data_part;

  // CLOSE
  // The zero words after the last one advanced the state too far, so the
  // state is moved back by them and then forward over the closing word.
  logic [7:0][23:0] moved;

  for (genvar w = 0; w < 8; w++) begin : lengths
    localparam logic [575:0] MOVE = state_rows(64 * (w - 6));

    for (genvar o = 0; o < 24; o++) begin : move_bits
      assign moved[w][o] = ^(next & MOVE[24 * o +: 24]);
    end
  end

  assign close = moved[last_word];

endmodule
