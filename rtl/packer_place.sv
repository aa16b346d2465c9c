// Placement of cells and control words in the eight word slots of a cycle.
module packer_place #(
  parameter int BURST_STARTS = 2
) (
  input  logic                           clk_half,
  input  logic                           rst_half_n,
  input  logic                           scan_en,
  input  logic                           advance,
  input  logic [3:0]                     burst_short,   // words, 4 to 8

  // HEAD CELLS OF THE BUFFER
  input  logic [3:0]                     count,
  input  logic                           arriving,      // a cell is in the read register
  input  logic [BURST_STARTS-1:0][511:0] words,
  input  logic [BURST_STARTS-1:0][2:0]   last_word,
  input  logic [BURST_STARTS-1:0]        first,
  input  logic [BURST_STARTS-1:0]        last,
  input  logic [BURST_STARTS-1:0]        sop,
  input  logic [BURST_STARTS-1:0][7:0]   chan,
  input  logic [BURST_STARTS-1:0][3:0]   eop_format,
  input  logic [BURST_STARTS-1:0][23:0]  close,
  output logic [1:0]                     pops,

  // STAGE REGISTER
  output logic [511:0]                   stage_words,
  output logic [7:0]                     stage_ctrl
);

  // WORDS LEFT FROM THE LAST CYCLE
  // Carried words already sit in the slot they will take, slots 0 up.
  logic [7:0][63:0] carry_words;
  logic [3:0]       carry_count;

  // OPEN DATA SEGMENT
  logic             seg_open;         // the last word sent was a data word
  logic             seg_done;         // and its burst has had its last cell
  logic [23:0]      seg_close;
  logic [3:0]       seg_eop_format;

  // BURSTSHORT
  logic [2:0]       wait_slots;       // slots before the next burst control word may go

  // SCHEDULE
  // Cells are taken in order while each one's first slot is in this cycle.
  // A burst of several cells starts only when its second cell is in view,
  // so that a gap in the reads cannot fall right behind its first cell.
  logic [BURST_STARTS-1:0]      take;
  logic [BURST_STARTS-1:0][4:0] control_slot;
  logic [BURST_STARTS-1:0][4:0] data_start;
  logic [BURST_STARTS-1:0][4:0] data_end;
  logic [BURST_STARTS:0][4:0]   pos;           // first free slot before cell k
  logic [BURST_STARTS:0][4:0]   allowed;       // first slot for a burst control word
  logic [BURST_STARTS:0][1:0]   taken;

  assign pos[0]     = {1'b0, carry_count};
  assign allowed[0] = {2'b00, wait_slots};
  assign taken[0]   = 2'd0;

  for (genvar k = 0; k < BURST_STARTS; k++) begin : schedule
    logic earlier;
    logic visible_next;
    logic fits;
    logic ready;

    assign earlier         = taken[k] == 2'(k);
    assign visible_next    = (count > 4'(k + 1)) || (count == 4'(k + 1) && arriving);
    assign control_slot[k] = (pos[k] > allowed[k]) ? pos[k] : allowed[k];
    assign data_start[k]   = first[k] ? control_slot[k] + 5'd1 : pos[k];
    assign data_end[k]     = data_start[k] + {2'b00, last_word[k]} + 5'd1;
    assign fits            = first[k] ? (control_slot[k] < 5'd8) : (pos[k] < 5'd8);
    assign ready           = !first[k] || last[k] || visible_next;
    assign take[k]         = earlier && (count > 4'(k)) && fits && ready;
    assign pos[k + 1]      = take[k] ? data_end[k] : pos[k];
    assign allowed[k + 1]  = (take[k] && first[k]) ? control_slot[k] + {1'b0, burst_short} : allowed[k];
    assign taken[k + 1]    = taken[k] + 2'(take[k]);
  end

  assign pops = taken[BURST_STARTS];

  // ROTATION
  // Each cell is turned so that its words land in their slots, and words
  // past slot 7 fall into the same slots of the next cycle.
  function automatic logic [511:0] rotate_words(logic [511:0] value, logic [2:0] amount);
    logic [511:0] by_one;
    logic [511:0] by_two;
    logic [511:0] by_four;
    by_one  = amount[0] ? {value[447:0], value[511:448]} : value;
    by_two  = amount[1] ? {by_one[383:0], by_one[511:384]} : by_one;
    by_four = amount[2] ? {by_two[255:0], by_two[511:256]} : by_two;
    return by_four;
  endfunction

  logic [BURST_STARTS-1:0][511:0] rotated;

  for (genvar k = 0; k < BURST_STARTS; k++) begin : turns
    assign rotated[k] = rotate_words(words[k], data_start[k][2:0]);
  end

  // CONTROL WORD CRC PARTS
  // Type, SOP and channel of each head cell, and the CRC of a control word
  // that closes no data, bit 63 and inversion included.
  logic [BURST_STARTS-1:0][23:0] header_crc;
  logic [23:0]                   empty_part;
  logic [23:0]                   empty_close;

  for (genvar k = 0; k < BURST_STARTS; k++) begin : headers
    crc24_word #(
      .MASK (64'h6000_00FF_0000_0000)
    ) u_header (
      .word ({2'b01, sop[k], 21'd0, chan[k], 32'd0}),
      .crc  (header_crc[k])
    );
  end

  crc24_word #(
    .MASK  (64'h8000_0000_0000_0000),
    .START (24'hFFFFFF)
  ) u_empty (
    .word (64'h8000_0000_0000_0000),
    .crc  (empty_part)
  );

  assign empty_close = empty_part ^ 24'hFFFFFF;

  // SLOTS
  // A control word closes the data before it, from the carried cell or from
  // a cell that ends in this cycle. Flow-control fields stay zero here and
  // are filled in the next stage.
  logic [7:0]       ctrl;
  logic [7:0][63:0] slot_words;
  logic [7:0][63:0] carry_next;

  for (genvar j = 0; j < 8; j++) begin : slots
    logic                        from_carry;
    logic [BURST_STARTS-1:0]     from_cell;
    logic [BURST_STARTS-1:0]     control_of;
    logic [BURST_STARTS-1:0]     ends_before;
    logic [BURST_STARTS-1:0]     carried;
    logic [BURST_STARTS:0][63:0] data_sum;
    logic [BURST_STARTS:0][63:0] carry_sum;
    logic [BURST_STARTS:0][8:0]  header_sum;    // SOP and channel
    logic [BURST_STARTS:0][23:0] header_crc_sum;
    logic [BURST_STARTS:0][27:0] closed_sum;    // EOP format and CRC part
    logic                        closes_carry;
    logic                        closes_cell;
    logic [3:0]                  eop_field;
    logic [23:0]                 crc;

    assign from_carry        = 4'(j) < carry_count;
    assign data_sum[0]       = from_carry ? carry_words[j] : 64'd0;
    assign carry_sum[0]      = 64'd0;
    assign header_sum[0]     = 9'd0;
    assign header_crc_sum[0] = 24'd0;
    assign closed_sum[0]     = 28'd0;

    for (genvar k = 0; k < BURST_STARTS; k++) begin : cells
      logic [63:0] word;

      assign word                  = rotated[k][64 * j +: 64];
      assign from_cell[k]          = take[k] && data_start[k] <= 5'(j) && 5'(j) < data_end[k];
      assign control_of[k]         = take[k] && first[k] && control_slot[k] == 5'(j);
      assign ends_before[k]        = take[k] && data_end[k] == 5'(j);
      assign carried[k]            = take[k] && data_end[k] > 5'(j + 8);
      assign data_sum[k + 1]       = data_sum[k] | (from_cell[k] ? word : 64'd0);
      assign carry_sum[k + 1]      = carry_sum[k] | (carried[k] ? word : 64'd0);
      assign header_sum[k + 1]     = header_sum[k] | (control_of[k] ? {sop[k], chan[k]} : 9'd0);
      assign header_crc_sum[k + 1] = header_crc_sum[k] | (control_of[k] ? header_crc[k] : 24'd0);
      assign closed_sum[k + 1]     = closed_sum[k] | (ends_before[k] ? {eop_format[k], close[k]} : 28'd0);
    end

    assign ctrl[j]       = !from_carry && !(|from_cell);
    assign closes_carry  = ctrl[j] && seg_open && carry_count == 4'(j);
    assign closes_cell   = ctrl[j] && (|ends_before);
    assign eop_field     = closes_carry ? seg_eop_format : closes_cell ? closed_sum[BURST_STARTS][27:24] : 4'd0;
    assign crc           = header_crc_sum[BURST_STARTS]
                           ^ (closes_carry ? seg_close : closes_cell ? closed_sum[BURST_STARTS][23:0] : empty_close);
    assign slot_words[j] = ctrl[j] ? {1'b1, |control_of, header_sum[BURST_STARTS][8], eop_field, 17'd0,
                                      header_sum[BURST_STARTS][7:0], 8'd0, crc}
                                   : data_sum[BURST_STARTS];
    assign carry_next[j] = carry_sum[BURST_STARTS];
  end

  // NEXT STATE
  // The last cell taken leaves the open segment.
  logic [BURST_STARTS:0][28:0] segment;     // done, EOP format, CRC part
  logic [4:0]                  final_pos;
  logic [4:0]                  final_allowed;
  logic                        carry_load;

  assign segment[0] = {seg_done, seg_eop_format, seg_close};

  for (genvar k = 0; k < BURST_STARTS; k++) begin : segments
    assign segment[k + 1] = take[k] ? {last[k], eop_format[k], close[k]} : segment[k];
  end

  assign final_pos     = pos[BURST_STARTS];
  assign final_allowed = allowed[BURST_STARTS];
  assign carry_load    = advance && final_pos > 5'd8;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      carry_count <= 4'd0;
      seg_open    <= 1'b0;
      seg_done    <= 1'b0;
      wait_slots  <= 3'd0;
    end else if (advance) begin
      carry_count <= (final_pos > 5'd8) ? 4'(final_pos - 5'd8) : 4'd0;
      seg_open    <= final_pos >= 5'd8;
      seg_done    <= segment[BURST_STARTS][28];
      wait_slots  <= (final_allowed > 5'd8) ? 3'(final_allowed - 5'd8) : 3'd0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (advance) begin
      seg_eop_format <= segment[BURST_STARTS][27:24];
      seg_close      <= segment[BURST_STARTS][23:0];
    end
  end

  // CARRY AND STAGE REGISTERS
  logic carry_clk;
  logic stage_clk;

  clock_gate u_carry_gate (
    .clk         (clk_half),
    .enable      (carry_load),
    .test_enable (scan_en),
    .gclk        (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_words <= carry_next;
  end

  clock_gate u_stage_gate (
    .clk         (clk_half),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_words <= slot_words;
    stage_ctrl  <= ctrl;
  end

  // CHECKS
  // A burst that has begun must never run dry, because an idle word would
  // end it.
  no_underrun : assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(advance && seg_open && !seg_done && carry_count < 4'd8) || (take[0] && !first[0]));

  cell_order : assert property (@(posedge clk_half) disable iff (!rst_half_n)
    count == 4'd0 || first[0] == !(seg_open && !seg_done));

endmodule
