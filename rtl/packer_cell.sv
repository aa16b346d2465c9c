// Word order, byte mask and running CRC24 of each cell taken from the read register.
module packer_cell
  import ilkn_pkg::*;
(
  input  logic         clk_half,
  input  logic         valid,
  input  logic [511:0] data,
  input  logic         first,         // first cell of a burst
  input  logic         eop,
  input  logic [6:0]   bytes,
  output logic [511:0] words,         // word i in bits 64i+63:64i, as sent
  output logic [2:0]   last_word,
  output logic [3:0]   eop_format,    // for the control word that closes this cell
  output logic [23:0]  close          // CRC24 of that control word, before its own fields
);

  // WORDS
  // Byte k of the cell goes to word k/8, first byte in the top bits. Bytes
  // past the count are cleared, since the switch does not define them.
  assign last_word = 3'((bytes - 7'd1) >> 3);

  for (genvar k = 0; k < CELL_BYTES; k++) begin : cell_bytes
    assign words[64 * (k / 8) + 8 * (7 - k % 8) +: 8] = (7'(k) < bytes) ? data[8 * k +: 8] : 8'd0;
  end

  // RUNNING STATE
  // Only the cells of a burst before its last one leave a state for the
  // next cell.
  logic [23:0] running;
  logic [23:0] state;
  logic [23:0] next;
  logic [23:0] moved;

  assign state = first ? 24'hFFFFFF : running;

  crc24_cell u_crc (
    .state     (state),
    .words     (words),
    .last_word (last_word),
    .next      (next),
    .close     (moved)
  );

  always_ff @(posedge clk_half) begin
    if (valid) begin
      running <= next;
    end
  end

  // CLOSING WORD
  // Bit 63, the EOP format and the final inversion are folded in here.
  logic [23:0] fields;

  assign eop_format = eop ? {1'b1, bytes[2:0]} : 4'd0;

  crc24_word #(
    .MASK (64'hFE00_0000_0000_0000)
  ) u_fields (
    .word ({1'b1, 2'b00, eop_format, 57'd0}),
    .crc  (fields)
  );

  assign close = moved ^ fields ^ 24'hFFFFFF;

endmodule
