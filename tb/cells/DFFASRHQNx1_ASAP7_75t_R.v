// Zero-delay model of the kit flip-flop DFFASRHQNx1, for the project's own simulations.
module DFFASRHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output reg QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end

endmodule
