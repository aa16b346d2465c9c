// One-hot write select of a 256-entry flip-flop array.
module queue_decode (
  input  logic         enable,
  input  logic [7:0]   index,
  output logic [255:0] select
);

  // The index is decoded in two halves and each line is a two-input AND, so
  // a late index or enable drives 16 gates instead of 256.
  logic [15:0] high;
  logic [15:0] low;

  assign high = enable ? 16'(1) << index[7:4] : 16'd0;
  assign low  = 16'(1) << index[3:0];

  for (genvar i = 0; i < 256; i++) begin : lines
    assign select[i] = high[i / 16] & low[i % 16];
  end

endmodule
