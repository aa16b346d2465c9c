// Zero-delay model of the kit flip-flop DFFHQNx1 (R), for the project's own simulations.
module DFFHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  output reg QN
);

  always @(posedge CLK) QN <= ~D;

endmodule
