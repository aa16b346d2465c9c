// One carry-save level: three operands to a sum word and a shifted carry word.
module sched_carry_save #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             fill,       // enters bit 0 of the carry word, adding one
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                  | (a[WIDTH-2:0] & c[WIDTH-2:0])
                  | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry = {majority, fill};

endmodule
