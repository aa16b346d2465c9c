// West segment input registers, byte count check and credit return.
module ingress (
  input  logic          clk_qtr,
  input  logic          rst_qtr_n,
  input  logic          scan_en,

  // SWITCH CORE
  input  logic [1:0]    sw_valid,
  input  logic [1023:0] sw_data,
  input  logic [15:0]   sw_chan,
  input  logic [1:0]    sw_sop,
  input  logic [1:0]    sw_eop,
  input  logic [13:0]   sw_bytes,
  output logic          sw_ready,
  output logic [1:0]    sw_crd_valid,
  output logic [15:0]   sw_crd_chan,

  // QUEUE
  output logic [1:0]    seg_valid,
  output logic [1023:0] seg_data,
  output logic [15:0]   seg_chan,
  output logic [1:0]    seg_sop,
  output logic [1:0]    seg_eop,
  output logic [13:0]   seg_bytes,
  input  logic          enq_ready,
  input  logic [1:0]    crd_valid,
  input  logic [15:0]   crd_chan,

  // STATUS
  output logic          bytes_err
);

  logic [1:0] take;
  logic [1:0] bytes_bad;
  logic [1:0] data_clk;

  assign take = sw_valid & {2{sw_ready}};

  // SEGMENT REGISTERS
  for (genvar s = 0; s < 2; s++) begin : g_segment
    logic [6:0]   bytes;
    logic [511:0] data;

    assign bytes = sw_bytes[7*s +: 7];

    // A count of 0 or above 64, or a short cell that is not the last, is stored as 64.
    assign bytes_bad[s] = (bytes == 7'd0) || (bytes > 7'd64) || (bytes < 7'd64 && !sw_eop[s]);

    clock_gate u_data_gate (
      .clk         (clk_qtr),
      .enable      (take[s]),
      .test_enable (scan_en),
      .gclk        (data_clk[s])
    );

    always_ff @(posedge data_clk[s]) begin
      data <= sw_data[512*s +: 512];
    end

    assign seg_data[512*s +: 512] = data;

    always_ff @(posedge clk_qtr) begin
      if (!rst_qtr_n) begin
        seg_chan[8*s +: 8]  <= '0;
        seg_sop[s]          <= 1'b0;
        seg_eop[s]          <= 1'b0;
        seg_bytes[7*s +: 7] <= '0;
      end else if (take[s]) begin
        seg_chan[8*s +: 8]  <= sw_chan[8*s +: 8];
        seg_sop[s]          <= sw_sop[s];
        seg_eop[s]          <= sw_eop[s];
        seg_bytes[7*s +: 7] <= bytes_bad[s] ? 7'd64 : bytes;
      end
    end
  end

  // VALID, READY, CREDITS AND ERROR
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      seg_valid    <= '0;
      sw_ready     <= 1'b0;
      sw_crd_valid <= '0;
      sw_crd_chan  <= '0;
      bytes_err    <= 1'b0;
    end else begin
      seg_valid    <= take;
      sw_ready     <= enq_ready;
      sw_crd_valid <= crd_valid;
      sw_crd_chan  <= crd_chan;
      bytes_err    <= |(take & bytes_bad);
    end
  end

  // CHECKS
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n) begin
      for (int s = 0; s < 2; s++) begin
        assert (!seg_valid[s] || (seg_bytes[7*s +: 7] != 7'd0 && seg_bytes[7*s +: 7] <= 7'd64));
        assert (!seg_valid[s] || seg_eop[s] || seg_bytes[7*s +: 7] == 7'd64);
      end
    end
  end

endmodule
