// Credit return of released cells, two slots per clk_qtr cycle.
module queue_credits (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  phase,
  input  logic        release_valid,   // on this rise edge
  input  logic [7:0]  release_chan,
  output logic [1:0]  crd_valid,
  output logic [15:0] crd_chan
);

  logic       held;
  logic [7:0] held_chan;

  // The release of the phase-3 cycle is held, and the phase-1 release joins
  // it on the edge where the phase becomes 2. The pair then stands still for
  // two clk_core cycles before clk_qtr rises, to avoid a change on the edge
  // where the ingress samples it. A lone credit always takes slot 0.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held <= 1'b0;
    end else if (phase == 2'd3) begin
      held <= release_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase == 2'd3) begin
      held_chan <= release_chan;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      crd_valid <= '0;
      crd_chan  <= '0;
    end else if (phase == 2'd1) begin
      crd_valid <= held ? {release_valid, 1'b1} : {1'b0, release_valid};
      if (held || release_valid) begin
        crd_chan[7:0] <= held ? held_chan : release_chan;
      end
      if (held && release_valid) begin
        crd_chan[15:8] <= release_chan;
      end
    end
  end

endmodule
