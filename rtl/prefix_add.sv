// Kogge-Stone parallel-prefix adder, or subtractor when SUBTRACT is set.
module prefix_add #(
  parameter int WIDTH = 14,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,    // borrow in when subtracting
  output logic [WIDTH-1:0] sum,         // a - b when subtracting
  output logic             carry_out    // borrow out when subtracting
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] operand;
  logic             carry_first;
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate [0:LEVELS] /* verilator split_var */;
  logic [WIDTH-1:0] group_propagate [0:LEVELS] /* verilator split_var */;
  logic [WIDTH:0]   carry;

  // OPERANDS
  // A subtract is a + ~b + 1, so the borrow in and out are the inverted carries.
  assign operand = SUBTRACT ? ~b : b;
  assign carry_first = SUBTRACT ? ~carry_in : carry_in;
  assign propagate = a ^ operand;

  // BIT GENERATE AND PROPAGATE
  // The carry in is merged into bit 0, so every group below starts at bit 0.
  assign group_generate[0] = (a & operand) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_first};
  assign group_propagate[0] = propagate;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
                                                  | (group_propagate[level][bit_index]
                                                     & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
                                                   & group_propagate[level][bit_index-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // SUM
  assign carry = {group_generate[LEVELS], carry_first};
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = SUBTRACT ? ~carry[WIDTH] : carry[WIDTH];

endmodule
