// Local receive status and the in-band flow-control slices of the control words.
module packer_flow_control (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         advance,

  // RECEIVE STATUS
  input  logic         rx_st_valid,
  input  logic [3:0]   rx_st_slice,
  input  logic [15:0]  rx_st_xon,

  // STAGE REGISTER AND FILLED WORDS
  input  logic [511:0] stage_words,
  input  logic [7:0]   stage_ctrl,
  output logic [511:0] filled_words
);

  // INPUT REGISTER
  logic        status_valid;
  logic [3:0]  status_slice;
  logic [15:0] status_xon;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= rx_st_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    status_slice <= rx_st_slice;
    status_xon   <= rx_st_xon;
  end

  // STATUS
  // Bit j of slice s is receive channel 16s + j, XON after reset.
  logic [15:0] status [16];

  for (genvar s = 0; s < 16; s++) begin : slices
    always_ff @(posedge clk_half) begin
      if (!rst_half_n) begin
        status[s] <= 16'hFFFF;
      end else if (status_valid && status_slice == 4'(s)) begin
        status[s] <= status_xon;
      end
    end
  end

  // SLICE ORDER
  // Control words take the slices in turn, slot 0 first.
  logic [3:0]      next_slice;
  logic [8:0][3:0] slice_of;

  assign slice_of[0] = next_slice;

  for (genvar j = 0; j < 8; j++) begin : order
    assign slice_of[j + 1] = slice_of[j] + 4'(stage_ctrl[j]);
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      next_slice <= 4'd0;
    end else if (advance) begin
      next_slice <= slice_of[8];
    end
  end

  // FIELDS AND CRC
  // Slice 0 carries the reset-calendar bit.
  for (genvar j = 0; j < 8; j++) begin : slots
    logic [63:0] word;
    logic [16:0] field;
    logic [23:0] field_crc;

    assign word  = stage_words[64 * j +: 64];
    assign field = {slice_of[j] == 4'd0, status[slice_of[j]]};

    crc24_word #(
      .MASK (64'h01FF_FF00_0000_0000)
    ) u_field (
      .word ({7'd0, field, 40'd0}),
      .crc  (field_crc)
    );

    assign filled_words[64 * j +: 64] = stage_ctrl[j] ? {word[63:57], field, word[39:24], word[23:0] ^ field_crc} : word;
  end

endmodule
