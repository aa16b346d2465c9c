// Difference a - b - c through one carry-save level and a prefix adder.
module sched_subtract_two #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] difference
);

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic             carry_unused;

  // a - b - c is a + ~b + ~c + 2. One of the ones fills bit 0 of the carry
  // word and the other enters as the carry in.
  sched_carry_save #(
    .WIDTH (WIDTH)
  ) u_save (
    .a     (a),
    .b     (~b),
    .c     (~c),
    .fill  (1'b1),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  prefix_add #(
    .WIDTH    (WIDTH),
    .SUBTRACT (1'b0)
  ) u_add (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (carry_unused)
  );

endmodule
