// Register with inverted output, as the synchronizer cell behaves without delays.
module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule

// Calendar macro cut out. Both copies of the calendar read the same free
// data for the same macro.
module cal_ram_cut #(
  parameter int INDEX = 0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rdata
);

  assign rdata = calendar_ack_miter.macro_data[INDEX];

endmodule
