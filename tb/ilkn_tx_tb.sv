`timescale 1ns/1ps

module ilkn_tx_tb;
  import tb_pkg::*;

  // CLOCKS
  real period_ns = 0.88889;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.37;   // keeps ring_clk edges off the clk_core grid

  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;

  // DUT PORTS
  logic          rst_n;
  logic          ring_rst_n;
  logic [1:0]    sw_valid;
  logic [1023:0] sw_data;
  logic [15:0]   sw_chan;
  logic [1:0]    sw_sop;
  logic [1:0]    sw_eop;
  logic [13:0]   sw_bytes;
  logic          sw_ready;
  logic [1:0]    sw_crd_valid;
  logic [15:0]   sw_crd_chan;
  logic          sw_qtr_phase;
  logic [511:0]  pcs_data;
  logic [7:0]    pcs_ctrl;
  logic          pcs_valid;
  logic          pcs_ready;
  logic          pcs_half_phase;
  logic          rx_fc_valid;
  logic [3:0]    rx_fc_slice;
  logic [15:0]   rx_fc_xon;
  logic          rx_st_valid;
  logic [3:0]    rx_st_slice;
  logic [15:0]   rx_st_xon;
  logic [7:0]    ring_in_data;
  logic          ring_in_valid;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic [15:0]   scan_out;

  ilkn_tx dut (
    .clk_core       (clk_core),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .sw_valid       (sw_valid),
    .sw_data        (sw_data),
    .sw_chan        (sw_chan),
    .sw_sop         (sw_sop),
    .sw_eop         (sw_eop),
    .sw_bytes       (sw_bytes),
    .sw_ready       (sw_ready),
    .sw_crd_valid   (sw_crd_valid),
    .sw_crd_chan    (sw_crd_chan),
    .sw_qtr_phase   (sw_qtr_phase),
    .pcs_data       (pcs_data),
    .pcs_ctrl       (pcs_ctrl),
    .pcs_valid      (pcs_valid),
    .pcs_ready      (pcs_ready),
    .pcs_half_phase (pcs_half_phase),
    .rx_fc_valid    (rx_fc_valid),
    .rx_fc_slice    (rx_fc_slice),
    .rx_fc_xon      (rx_fc_xon),
    .rx_st_valid    (rx_st_valid),
    .rx_st_slice    (rx_st_slice),
    .rx_st_xon      (rx_st_xon),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  bench env;

  // CLOCK GENERATORS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      if (env != null && env.core_slow_ns > 0.0) begin
        #(env.core_slow_ns / 2.0) clk_core = ~clk_core;
      end else begin
        #(period_ns / 2.0) clk_core = ~clk_core;
      end
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ASSERTIONS FROM A RANDOM START
  // The RTL checks are disabled by domain resets that are flop outputs and can
  // start high, so from a random start they fire before rst_n has acted. All
  // assertions are held off until rst_n and ring_rst_n have each been
  // asserted and released. Verilator ignores the scope argument of
  // $assertoff, so none is given.
  bit assertions_live = 1'b0;

  initial begin
    $assertoff;
    fork
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
      end
      begin
        wait (ring_rst_n === 1'b0);
        wait (ring_rst_n === 1'b1);
      end
    join
    $asserton;
    assertions_live = 1'b1;
  end

  final begin
    if (!assertions_live) begin
      $display("RTL assertions were never switched on, since a reset was not released");
      $display("BENCH FAIL");
    end
  end

  // EDGES FOR THE TESTS
  always @(posedge clk_core) begin
    if (env != null) begin
      env.core_edges++;
      -> env.core_tick;
    end
  end

  always @(posedge ring_clk) begin
    if (env != null) begin
      -> env.ring_tick;
    end
  end

  // SAMPLES AND DRIVES BETWEEN EDGES
  always @(negedge clk_core) begin
    if (env != null) begin
      env.core_sample(pcs_half_phase, sw_qtr_phase, sw_ready, sw_crd_valid, sw_crd_chan, pcs_valid, pcs_data, pcs_ctrl);
      drive_pins();
    end
  end

  always @(negedge ring_clk) begin
    if (env != null) begin
      env.ring_sample(ring_out_valid, ring_out_data);
      ring_in_valid = env.pin_ring_in_valid;
      ring_in_data = env.pin_ring_in_data;
      ring_rst_n = env.pin_ring_rst_n;
    end
  end

  function automatic void drive_pins();
    rst_n = env.pin_rst_n;
    sw_valid = env.pin_sw_valid;
    sw_data = env.pin_sw_data;
    sw_chan = env.pin_sw_chan;
    sw_sop = env.pin_sw_sop;
    sw_eop = env.pin_sw_eop;
    sw_bytes = env.pin_sw_bytes;
    pcs_ready = env.pin_pcs_ready;
    rx_fc_valid = env.pin_rx_fc_valid;
    rx_fc_slice = env.pin_rx_fc_slice;
    rx_fc_xon = env.pin_rx_fc_xon;
    rx_st_valid = env.pin_rx_st_valid;
    rx_st_slice = env.pin_rx_st_slice;
    rx_st_xon = env.pin_rx_st_xon;
  endfunction

  initial begin
    env = new();
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("seed=%d", env.seed));
    void'($value$plusargs("slot_bound=%d", env.slot_bound));
    env.old_alignment = $test$plusargs("old_alignment");
    void'($urandom(env.seed));
    drive_pins();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_rst_n = 1'b0;
    fork
      env.feeder();
    join_none
    tb_ring_room_tests::run(env);
  end

endmodule
