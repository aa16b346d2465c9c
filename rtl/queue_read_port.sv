// Read port of a 256-entry flip-flop array.
module queue_read_port #(
  parameter int WIDTH = 8,
  parameter bit ENTRY_SELECT = 1'b0     // a select of its own for every entry
) (
  input  logic [255:0][WIDTH-1:0] entries,
  input  logic [7:0]              index,
  output logic [WIDTH-1:0]        value
);

  logic [15:0] low;

  assign low = 16'(1) << index[3:0];

  if (ENTRY_SELECT) begin : g_entry
    // Every entry gets a select from the two predecoded halves of the index,
    // and the bits are or-ed over all entries. A select then drives only the
    // bits of its own entry, which saves the buffer levels of a column select
    // across the array. Placement adds more buffers for it in all, so only
    // the S1 port, whose read fills its whole stage, uses this form.
    logic [15:0]  high;
    logic [255:0] select;

    assign high = 16'(1) << index[7:4];

    always_comb begin
      for (int e = 0; e < 256; e++) begin
        select[e] = high[e / 16] & low[e % 16];
      end
    end

    always_comb begin
      value = '0;
      for (int e = 0; e < 256; e++) begin
        value = value | (entries[e] & {WIDTH{select[e]}});
      end
    end
  end else begin : g_column
    // An AND-OR column select on a one-hot decode maps to AOI cells in about
    // half the area of a 256:1 mux tree, so the rows are formed that way and
    // only the last 16:1 step is a mux.
    logic [15:0][WIDTH-1:0] row;

    always_comb begin
      for (int r = 0; r < 16; r++) begin
        row[r] = '0;
        for (int c = 0; c < 16; c++) begin
          row[r] = row[r] | (entries[16*r + c] & {WIDTH{low[c]}});
        end
      end
    end

    assign value = row[index[7:4]];
  end

endmodule
