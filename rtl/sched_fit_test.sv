// Burst queue fit of a burst that ends below record_pos - offset, as the sign of one sum.
module sched_fit_test (
  input  logic [11:0] record_pos,
  input  logic [11:0] pos,
  input  logic [9:0]  offset,
  input  logic [4:0]  free_cells,
  input  logic [3:0]  queued_cells,     // cells of the burst in S4
  output logic        fits
);

  logic [11:0] free_bytes;
  logic [11:0] queued_bytes;
  logic [11:0] first_sum;
  logic [11:0] first_carry;
  logic [11:0] second_sum;
  logic [11:0] second_carry;
  logic [11:0] third_sum;
  logic [11:0] third_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] total;                 // sign only
  // verilator lint_on UNUSEDSIGNAL
  logic        carry_unused;

  // The burst fits when record_pos - pos - offset < 64 x (free - queued).
  // Every operand but pos is early, so pos enters the last carry-save level.
  // The difference stays within +-2048 for the bursts that use the result,
  // so bit 11 of the twelve-bit sum is its sign. The three subtracts add
  // three ones, one in each carry word.
  assign free_bytes = {1'b0, free_cells, 6'd0};
  assign queued_bytes = {2'b00, queued_cells, 6'd0};

  sched_carry_save #(
    .WIDTH (12)
  ) u_first (
    .a     ({2'b11, ~offset}),
    .b     (~free_bytes),
    .c     (queued_bytes),
    .fill  (1'b1),
    .sum   (first_sum),
    .carry (first_carry)
  );

  sched_carry_save #(
    .WIDTH (12)
  ) u_second (
    .a     (first_sum),
    .b     (first_carry),
    .c     (record_pos),
    .fill  (1'b1),
    .sum   (second_sum),
    .carry (second_carry)
  );

  sched_carry_save #(
    .WIDTH (12)
  ) u_third (
    .a     (second_sum),
    .b     (second_carry),
    .c     (~pos),
    .fill  (1'b1),
    .sum   (third_sum),
    .carry (third_carry)
  );

  prefix_add #(
    .WIDTH    (12),
    .SUBTRACT (1'b0)
  ) u_add (
    .a         (third_sum),
    .b         (third_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (carry_unused)
  );

  assign fits = total[11];

endmodule
