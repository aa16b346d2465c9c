// Egress packer: cells to eight Interlaken words per clk_half cycle.
module packer
  import ilkn_pkg::*;
#(
  parameter int BURST_STARTS = 2     // 1 to 3
) (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         scan_en,

  // BUFFER READ
  input  logic         rd_valid,
  input  logic [511:0] rd_data,
  input  cell_tag_t    rd_tag,
  output logic         pk_ready,

  input  logic [3:0]   burst_short,

  // LOCAL RECEIVE STATUS
  input  logic         rx_st_valid,
  input  logic [3:0]   rx_st_slice,
  input  logic [15:0]  rx_st_xon,

  // PCS
  output logic [511:0] pcs_data,
  output logic [7:0]   pcs_ctrl,
  output logic         pcs_valid,
  input  logic         pcs_ready
);

  // The buffer covers the cell in the read register, the one granted in
  // this cycle and the cells that the placement may take at once.
  localparam int DEPTH = BURST_STARTS + 2;
  localparam int CELL_WIDTH = 554;

  // ADVANCE
  // pcs_ready feeds only this gate, which selects the output hold mux and
  // the prepared next states.
  logic advance;

  assign advance = pcs_ready | ~pcs_valid;

  // CONFIGURATION
  // BurstShort comes from a clk_core register that a ring write can change
  // on any edge, so it is registered before use.
  logic [3:0] short_words;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      short_words <= 4'd4;
    end else begin
      short_words <= burst_short;
    end
  end

  // READ REGISTER
  // The macro outputs and the queue's valid and tags change only on middle
  // edges, so this register has one clk_core period from them and never
  // samples them as they change.
  logic         read_valid;
  logic [511:0] read_data;
  cell_tag_t    read_tag;
  logic         read_clk;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk_half),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rd_data;
    read_tag  <= rd_tag;
  end

  // CELL STAGE
  logic [511:0] cell_words;
  logic [2:0]   cell_last_word;
  logic [3:0]   cell_eop_format;
  logic [23:0]  cell_close;

  packer_cell u_cell (
    .clk_half   (clk_half),
    .valid      (read_valid),
    .data       (read_data),
    .first      (read_tag.first),
    .eop        (read_tag.eop),
    .bytes      (read_tag.bytes),
    .words      (cell_words),
    .last_word  (cell_last_word),
    .eop_format (cell_eop_format),
    .close      (cell_close)
  );

  // SKID BUFFER
  logic [CELL_WIDTH-1:0]                   cell_record;
  logic [BURST_STARTS-1:0][CELL_WIDTH-1:0] head;
  logic [3:0]                              count;
  logic [1:0]                              pops;

  assign cell_record = {cell_close, cell_eop_format, read_tag.chan, read_tag.sop, read_tag.last,
                        read_tag.first, cell_last_word, cell_words};

  packer_skid #(
    .WIDTH (CELL_WIDTH),
    .PORTS (BURST_STARTS),
    .DEPTH (DEPTH)
  ) u_skid (
    .clk_half   (clk_half),
    .rst_half_n (rst_half_n),
    .scan_en    (scan_en),
    .write      (read_valid),
    .write_data (cell_record),
    .advance    (advance),
    .pops       (pops),
    .count      (count),
    .head       (head),
    .pk_ready   (pk_ready)
  );

  // PLACEMENT
  logic [BURST_STARTS-1:0][511:0] head_words;
  logic [BURST_STARTS-1:0][2:0]   head_last_word;
  logic [BURST_STARTS-1:0]        head_first;
  logic [BURST_STARTS-1:0]        head_last;
  logic [BURST_STARTS-1:0]        head_sop;
  logic [BURST_STARTS-1:0][7:0]   head_chan;
  logic [BURST_STARTS-1:0][3:0]   head_eop_format;
  logic [BURST_STARTS-1:0][23:0]  head_close;

  for (genvar k = 0; k < BURST_STARTS; k++) begin : heads
    assign {head_close[k], head_eop_format[k], head_chan[k], head_sop[k], head_last[k], head_first[k],
            head_last_word[k], head_words[k]} = head[k];
  end

  logic [511:0] stage_words;
  logic [7:0]   stage_ctrl;

  packer_place #(
    .BURST_STARTS (BURST_STARTS)
  ) u_place (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .burst_short (short_words),
    .count       (count),
    .arriving    (read_valid),
    .words       (head_words),
    .last_word   (head_last_word),
    .first       (head_first),
    .last        (head_last),
    .sop         (head_sop),
    .chan        (head_chan),
    .eop_format  (head_eop_format),
    .close       (head_close),
    .pops        (pops),
    .stage_words (stage_words),
    .stage_ctrl  (stage_ctrl)
  );

  // FLOW CONTROL
  logic [511:0] filled_words;

  packer_flow_control u_flow (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .advance      (advance),
    .rx_st_valid  (rx_st_valid),
    .rx_st_slice  (rx_st_slice),
    .rx_st_xon    (rx_st_xon),
    .stage_words  (stage_words),
    .stage_ctrl   (stage_ctrl),
    .filled_words (filled_words)
  );

  // OUTPUT REGISTER
  // A hold mux rather than a clock gate, to keep the clk_half insertion
  // delay of the output column low.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      pcs_valid <= 1'b0;
      pcs_ctrl  <= 8'hFF;
    end else begin
      pcs_valid <= 1'b1;
      pcs_ctrl  <= advance ? stage_ctrl : pcs_ctrl;
    end
  end

  always_ff @(posedge clk_half) begin
    pcs_data <= advance ? filled_words : pcs_data;
  end

  // CHECKS
  cell_bytes_legal : assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !read_valid || (read_tag.bytes != 7'd0 && read_tag.bytes <= 7'(CELL_BYTES)
                    && (read_tag.last || read_tag.bytes == 7'(CELL_BYTES))));

endmodule
