// Zero-delay model of the kit inverter INVx1 (LVT), for the project's own simulations.
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
