// Test that the modular difference minuend - subtrahend is at least limit.
module sched_at_least #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] minuend,
  input  logic [WIDTH-1:0] subtrahend,
  input  logic [WIDTH-1:0] limit,
  output logic             at_least
);

  logic [WIDTH-1:0] difference_unused;
  logic             wrapped;
  logic [WIDTH:0]   excess;

  // Both subtracts start from the operands, so the limit adds no carry chain
  // after the difference. With d = (m - s) mod 2^WIDTH, the top bit of
  // m - s - limit taken one bit wider equals the borrow of m - s exactly when
  // d >= limit.
  prefix_add #(
    .WIDTH    (WIDTH),
    .SUBTRACT (1'b1)
  ) u_wrap (
    .a         (minuend),
    .b         (subtrahend),
    .carry_in  (1'b0),
    .sum       (difference_unused),
    .carry_out (wrapped)
  );

  sched_subtract_two #(
    .WIDTH (WIDTH + 1)
  ) u_excess (
    .a          ({1'b0, minuend}),
    .b          ({1'b0, subtrahend}),
    .c          ({1'b0, limit}),
    .difference (excess)
  );

  assign at_least = excess[WIDTH] == wrapped;

endmodule
