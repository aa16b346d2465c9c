// Behavioural model of the two-port macro fakeregfile_128x64.
module fakeregfile_128x64 (
  input  logic          wclk,
  input  logic          wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic          rclk,
  input  logic          ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // WRITE PORT
  // An unknown address, enable or mask spoils the whole array.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx || ^wmask_in === 1'bx) begin
        for (int i = 0; i < 128; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // READ PORT
  // Both ports run on one clock in this design, so a read of the word that
  // is written on the same edge is seen here and gives X on the written bits.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
        rdata_out <= 'x;
      end else if (wen_in === 1'b1 && waddr_in === raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
