// Free map of the packet buffer cells, handing out the lowest free cell.
module queue_free_map
  import ilkn_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       odd_phase,       // this cycle ends on a rise edge
  input  logic       allocate,        // alloc_cell is taken on this rise edge
  input  logic       release_valid,   // release_cell is returned on this rise edge
  input  logic [7:0] release_cell,
  output logic       free_any,        // a cell is free now (even phases)
  output logic [7:0] alloc_cell,
  output logic [8:0] free_cells
);

  logic [CELLS-1:0] free;
  logic [15:0]      group_any;
  logic [3:0]       group_lowest [16];
  logic [3:0]       group;
  logic [7:0]       lowest;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  // LOWEST FREE CELL
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]    = |free[16*g +: 16];
      group_lowest[g] = lowest_set(free[16*g +: 16]);
    end
  end

  assign group    = lowest_set(group_any);
  assign lowest   = {group, group_lowest[group]};
  assign free_any = |group_any;

  // The map changes only on rise edges, so the choice made in the even phase
  // is still free when the odd phase writes it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      alloc_cell <= '0;
    end else if (!odd_phase) begin
      alloc_cell <= lowest;
    end
  end

  // MAP AND COUNT
  // The allocated cell is free and the released one is not, so the two
  // updates of one edge never meet on a bit.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free       <= '1;
      free_cells <= 9'(CELLS);
    end else begin
      if (allocate) begin
        free[alloc_cell] <= 1'b0;
      end
      if (release_valid) begin
        free[release_cell] <= 1'b1;
      end
      free_cells <= free_cells - 9'(allocate) + 9'(release_valid);
    end
  end

  // CHECKS
  allocate_free : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !allocate || free[alloc_cell]);

  release_used : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !release_valid || !free[release_cell]);

endmodule
