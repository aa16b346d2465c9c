// Reset synchronizer: asserts at once with rst_n, releases two edges after release_n rises.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_n,
  output logic rst_sync_n
);

  logic first;

  // RESETN low forces QN high and SETN low forces QN low, so the first stage
  // holds a one and the second a zero while rst_n is low.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (release_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
