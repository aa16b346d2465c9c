`timescale 1ns/1ps

module reset_tb;

  // CLOCKS
  localparam real CORE_HALF_NS = 0.44445;
  localparam real RING_HALF_NS = 2.0;
  localparam int  CHECK_CYCLES = 200;
  localparam int  RELEASE_EDGES = 3;     // the divider restarts on this edge after rst_n rises

  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // DUT
  logic          rst_n;
  logic          ring_rst_n;
  logic          sw_ready;
  logic [1:0]    sw_crd_valid;
  logic [15:0]   sw_crd_chan;
  logic          sw_qtr_phase;
  logic [511:0]  pcs_data;
  logic [7:0]    pcs_ctrl;
  logic          pcs_valid;
  logic          pcs_half_phase;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic [15:0]   scan_out;

  ilkn_tx dut (
    .clk_core       (clk_core),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .sw_valid       (2'b00),
    .sw_data        (1024'h0),
    .sw_chan        (16'h0),
    .sw_sop         (2'b00),
    .sw_eop         (2'b00),
    .sw_bytes       (14'h0),
    .sw_ready       (sw_ready),
    .sw_crd_valid   (sw_crd_valid),
    .sw_crd_chan    (sw_crd_chan),
    .sw_qtr_phase   (sw_qtr_phase),
    .pcs_data       (pcs_data),
    .pcs_ctrl       (pcs_ctrl),
    .pcs_valid      (pcs_valid),
    .pcs_ready      (1'b1),
    .pcs_half_phase (pcs_half_phase),
    .rx_fc_valid    (1'b0),
    .rx_fc_slice    (4'h0),
    .rx_fc_xon      (16'h0),
    .rx_st_valid    (1'b0),
    .rx_st_slice    (4'h0),
    .rx_st_xon      (16'h0),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // CHECKS
  int errors = 0;
  int edges = 0;
  int release_at = -1000;

  always @(posedge clk_core) begin
    edges = edges + 1;
  end

  // Divider count after each edge, as the phase outputs show it.
  function automatic logic [1:0] count_of(logic half, logic qtr);
    return {~qtr, ~half};
  endfunction

  always @(negedge clk_core) begin
    int since;
    logic [1:0] expected;
    since = edges - (release_at + RELEASE_EDGES);
    if (since >= 0 && since < 16) begin
      expected = 2'(3 + since);
      if (^{sw_qtr_phase, pcs_half_phase} === 1'bx || count_of(pcs_half_phase, sw_qtr_phase) !== expected) begin
        $display("ERROR: %0d edges after the release edge: sw_qtr_phase %b pcs_half_phase %b, expected count %0d", since, sw_qtr_phase, pcs_half_phase, expected);
        errors = errors + 1;
      end
    end
    if (since >= 6 && since < CHECK_CYCLES) begin
      if (^{sw_ready, sw_crd_valid, pcs_valid, pcs_ctrl, ring_out_valid, sw_qtr_phase, pcs_half_phase} === 1'bx) begin
        $display("ERROR: %0d edges after the release edge: sw_ready %b sw_crd_valid %b pcs_valid %b pcs_ctrl %b ring_out_valid %b sw_qtr_phase %b pcs_half_phase %b",
                 since, sw_ready, sw_crd_valid, pcs_valid, pcs_ctrl, ring_out_valid, sw_qtr_phase, pcs_half_phase);
        errors = errors + 1;
      end
    end
  end

  // SEQUENCE
  // With +no_reset both resets stay high from time 0, which must fail.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    repeat (20) @(negedge clk_core);
    rst_n = 1'b1;
    release_at = edges;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES + 4) @(negedge clk_core);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
