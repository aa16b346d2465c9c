// Clock divider, test clock muxes and reset synchronizers.
module clock_unit (
  input  logic       clk_core,
  input  logic       ring_clk_pin,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       clk_ring,
  output logic       rst_core_n,
  output logic       rst_half_n,
  output logic       rst_qtr_n,
  output logic       rst_ring_n,
  output logic [1:0] phase,          // divider count, as clk_core data
  output logic       half_phase,     // copy of clk_half, timed to clk_core
  output logic       qtr_phase       // copy of clk_qtr, timed to clk_core
);

  logic       rst_sync_n;
  logic       restart;
  logic       clk_half_div;
  logic       clk_qtr_div;
  logic [1:0] count_next;

  // CLK_CORE RESET AND DIVIDER
  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .release_n  (1'b1),
    .rst_sync_n (rst_sync_n)
  );

  // The retiming flop lets the divider see the release one cycle ahead,
  // without tapping a synchronizer stage, so it restarts on the release edge.
  always_ff @(posedge clk_core) begin
    rst_core_n <= rst_sync_n;
  end

  assign restart = rst_sync_n & ~rst_core_n;

  clock_divider u_divider (
    .clk_core     (clk_core),
    .restart      (restart),
    .clk_half_div (clk_half_div),
    .clk_qtr_div  (clk_qtr_div),
    .count_next   (count_next)
  );

  always_ff @(posedge clk_core) begin
    phase      <= count_next;
    half_phase <= ~count_next[0];
    qtr_phase  <= ~count_next[1];
  end

  // TEST CLOCK MUXES
  clock_mux u_half_mux (
    .clk_func    (clk_half_div),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_half)
  );

  clock_mux u_qtr_mux (
    .clk_func    (clk_qtr_div),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_qtr)
  );

  clock_mux u_ring_mux (
    .clk_func    (ring_clk_pin),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (clk_ring)
  );

  // DIVIDED DOMAIN RESETS
  // These release after the clk_core reset, on their own clock edges, so
  // each divided domain sees two edges in reset after the divider restarts.
  reset_sync u_half_reset (
    .clk        (clk_half),
    .rst_n      (rst_n),
    .release_n  (rst_core_n),
    .rst_sync_n (rst_half_n)
  );

  reset_sync u_qtr_reset (
    .clk        (clk_qtr),
    .rst_n      (rst_n),
    .release_n  (rst_core_n),
    .rst_sync_n (rst_qtr_n)
  );

  // RING RESET
  reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_n      (ring_rst_n),
    .release_n  (1'b1),
    .rst_sync_n (rst_ring_n)
  );

endmodule
