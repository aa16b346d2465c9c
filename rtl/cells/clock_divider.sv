// Divide-by-2 and divide-by-4 of clk_core, restarted in a fixed phase.
module clock_divider (
  input  logic       clk_core,
  input  logic       restart,
  output logic       clk_half_div,
  output logic       clk_qtr_div,
  output logic [1:0] count_next
);

  logic [1:0] count;
  logic       half_q;
  logic       qtr_q;

  // The count has no reset: it runs through rst_n and is loaded with 3 on
  // the release edge, so both divided clocks rise one clk_core edge later.
  assign count_next = restart ? 2'd3 : count + 2'd1;

  always_ff @(posedge clk_core) begin
    count <= count_next;
  end

  // Each register holds the inverse of its D, so it is high while the next
  // count bit is low.
  DFFHQNx1_ASAP7_75t_L u_half_reg (
    .CLK (clk_core),
    .D   (count_next[0]),
    .QN  (half_q)
  );

  DFFHQNx1_ASAP7_75t_L u_qtr_reg (
    .CLK (clk_core),
    .D   (count_next[1]),
    .QN  (qtr_q)
  );

  // GENERATED CLOCK POINTS
  BUFx4_ASAP7_75t_L u_half_buf (
    .A (half_q),
    .Y (clk_half_div)
  );

  BUFx4_ASAP7_75t_L u_qtr_buf (
    .A (qtr_q),
    .Y (clk_qtr_div)
  );

endmodule
