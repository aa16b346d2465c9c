// Read port of a 256-entry flip-flop array.
module queue_read_port #(
  parameter int WIDTH = 8
) (
  input  logic [255:0][WIDTH-1:0] entries,
  input  logic [7:0]              index,
  output logic [WIDTH-1:0]        value
);

  // An AND-OR column select on a one-hot decode maps to AOI cells in about
  // half the area of a 256:1 mux tree, so the rows are formed that way and
  // only the last 16:1 step is a mux.
  logic [15:0]             column;
  logic [15:0][WIDTH-1:0]  row;

  assign column = 16'(1) << index[3:0];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      row[r] = '0;
      for (int c = 0; c < 16; c++) begin
        row[r] = row[r] | (entries[16*r + c] & {WIDTH{column[c]}});
      end
    end
  end

  assign value = row[index[7:4]];

endmodule
