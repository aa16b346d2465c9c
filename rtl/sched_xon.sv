// XON/XOFF state of the transmit channels, updated by slices from the receive side.
module sched_xon (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rx_fc_valid,
  input  logic [3:0]  rx_fc_slice,
  input  logic [15:0] rx_fc_xon,
  input  logic [3:0]  read_slice,
  output logic [15:0] read_xon
);

  logic         slice_valid;
  logic [3:0]   slice_index;
  logic [15:0]  slice_xon;
  logic [255:0] xon;

  // INPUT REGISTER (CLK_HALF)
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= rx_fc_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    slice_index <= rx_fc_slice;
    slice_xon <= rx_fc_xon;
  end

  // STATE (CLK_CORE)
  // The slice registers hold for two clk_core cycles, so each slice is
  // written twice with the same value. The crossing is timed as a synchronous
  // path of one clk_core period.
  for (genvar slice = 0; slice < 16; slice++) begin : g_slice
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        xon[16*slice +: 16] <= 16'hffff;
      end else if (slice_valid && slice_index == slice[3:0]) begin
        xon[16*slice +: 16] <= slice_xon;
      end
    end
  end

  // READ PORT (S1)
  // The slice of the channel is read, and the bit is picked one stage later.
  assign read_xon = xon[16*read_slice +: 16];

endmodule
