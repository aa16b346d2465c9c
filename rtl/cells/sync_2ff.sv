// Two-flop synchronizer for one level signal.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // Each stage inverts, so two stages give the input polarity.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
