// Zero-delay model of the kit buffer BUFx4 (LVT), for the project's own simulations.
module BUFx4_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule
