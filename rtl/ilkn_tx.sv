// Interlaken transmit burst interleaver of one switch-to-NPU port.
module ilkn_tx
  import ilkn_pkg::*;
#(
  parameter int BURST_STARTS = 1
) (
  // NORTH: CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  // WEST: SWITCH INGRESS AND CREDITS
  input  logic [1:0]    sw_valid,
  input  logic [1023:0] sw_data,
  input  logic [15:0]   sw_chan,
  input  logic [1:0]    sw_sop,
  input  logic [1:0]    sw_eop,
  input  logic [13:0]   sw_bytes,
  output logic          sw_ready,
  output logic [1:0]    sw_crd_valid,
  output logic [15:0]   sw_crd_chan,
  output logic          sw_qtr_phase,

  // EAST: PCS WORDS
  output logic [511:0]  pcs_data,
  output logic [7:0]    pcs_ctrl,
  output logic          pcs_valid,
  input  logic          pcs_ready,
  output logic          pcs_half_phase,

  // EAST: FLOW CONTROL FROM THE RECEIVE BLOCK
  input  logic          rx_fc_valid,
  input  logic [3:0]    rx_fc_slice,
  input  logic [15:0]   rx_fc_xon,
  input  logic          rx_st_valid,
  input  logic [3:0]    rx_st_slice,
  input  logic [15:0]   rx_st_xon,

  // NORTH: REGISTER RING
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  // SOUTH: SCAN
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // CLOCKS AND RESETS
  logic       clk_half;
  logic       clk_qtr;
  logic       clk_ring;
  logic       rst_core_n;
  logic       rst_half_n;
  logic       rst_qtr_n;
  logic       rst_ring_n;
  logic [1:0] phase;

  clock_unit u_clocking (
    .clk_core      (clk_core),
    .ring_clk_pin  (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .rst_ring_n    (rst_ring_n),
    .phase         (phase),
    .half_phase    (pcs_half_phase),
    .qtr_phase     (sw_qtr_phase)
  );

  // INGRESS TO QUEUE
  logic [1:0]    seg_valid;
  logic [1023:0] seg_data;
  logic [15:0]   seg_chan;
  logic [1:0]    seg_sop;
  logic [1:0]    seg_eop;
  logic [13:0]   seg_bytes;
  logic          enq_ready;
  logic [1:0]    crd_valid;
  logic [15:0]   crd_chan;
  logic          bytes_err;

  ingress u_ingress (
    .clk_qtr      (clk_qtr),
    .rst_qtr_n    (rst_qtr_n),
    .scan_en      (scan_en),
    .sw_valid     (sw_valid),
    .sw_data      (sw_data),
    .sw_chan      (sw_chan),
    .sw_sop       (sw_sop),
    .sw_eop       (sw_eop),
    .sw_bytes     (sw_bytes),
    .sw_ready     (sw_ready),
    .sw_crd_valid (sw_crd_valid),
    .sw_crd_chan  (sw_crd_chan),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_chan     (seg_chan),
    .seg_sop      (seg_sop),
    .seg_eop      (seg_eop),
    .seg_bytes    (seg_bytes),
    .enq_ready    (enq_ready),
    .crd_valid    (crd_valid),
    .crd_chan     (crd_chan),
    .bytes_err    (bytes_err)
  );

  // SCHEDULER TO QUEUE
  logic [7:0]  s1_chan;
  logic [13:0] s1_bytes_in;
  logic [7:0]  s1_eops_in;
  logic [7:0]  s1_mailbox;
  logic [7:0]  s2_rec_a;
  logic [13:0] s2_rec_a_pos;
  logic [7:0]  s2_rec_a_next;
  logic        s2_rec_a_link;
  logic [7:0]  s2_rec_b;
  logic [13:0] s2_rec_b_pos;
  logic [7:0]  s2_rec_b_next;
  logic        s2_rec_b_link;
  logic        rec_wr_valid;
  logic [7:0]  rec_wr_cell;
  logic [7:0]  rec_wr_next;
  logic        pass_valid;
  logic [7:0]  pass_chan;
  logic [7:0]  pass_rec;
  logic        burst_valid;
  burst_t      burst;
  logic [3:0]  bq_free_entries;
  logic [4:0]  bq_free_cells;

  // QUEUE TO PACKER
  logic        rd_valid;
  logic [511:0] rd_data;
  cell_tag_t   rd_tag;
  logic        pk_ready;

  // STATUS
  logic        frame_err;
  logic        overflow_err;
  logic        link_err;
  logic [8:0]  free_cells;

  queue u_queue (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .phase           (phase),
    .scan_en         (scan_en),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_chan        (seg_chan),
    .seg_sop         (seg_sop),
    .seg_eop         (seg_eop),
    .seg_bytes       (seg_bytes),
    .enq_ready       (enq_ready),
    .crd_valid       (crd_valid),
    .crd_chan        (crd_chan),
    .s1_chan         (s1_chan),
    .s1_bytes_in     (s1_bytes_in),
    .s1_eops_in      (s1_eops_in),
    .s1_mailbox      (s1_mailbox),
    .s2_rec_a        (s2_rec_a),
    .s2_rec_a_pos    (s2_rec_a_pos),
    .s2_rec_a_next   (s2_rec_a_next),
    .s2_rec_a_link   (s2_rec_a_link),
    .s2_rec_b        (s2_rec_b),
    .s2_rec_b_pos    (s2_rec_b_pos),
    .s2_rec_b_next   (s2_rec_b_next),
    .s2_rec_b_link   (s2_rec_b_link),
    .rec_wr_valid    (rec_wr_valid),
    .rec_wr_cell     (rec_wr_cell),
    .rec_wr_next     (rec_wr_next),
    .pass_valid      (pass_valid),
    .pass_chan       (pass_chan),
    .pass_rec        (pass_rec),
    .burst_valid     (burst_valid),
    .burst           (burst),
    .bq_free_entries (bq_free_entries),
    .bq_free_cells   (bq_free_cells),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_tag          (rd_tag),
    .pk_ready        (pk_ready),
    .frame_err       (frame_err),
    .overflow_err    (overflow_err),
    .link_err        (link_err),
    .free_cells      (free_cells)
  );

  // REGISTERS TO SCHEDULER AND PACKER
  burst_cfg_t  cfg;
  logic [8:0]  cal_len_shadow;
  logic        swap_arm;
  logic        swap_armed;
  logic        cal_active;
  logic        cal_ready;
  logic [8:0]  cal_len_active;
  logic        cal_req;
  logic        cal_write;
  logic [7:0]  cal_slot;
  logic [8:0]  cal_wdata;
  logic        cal_ack;
  logic [8:0]  cal_rdata;

  sched u_sched (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_half        (clk_half),
    .rst_half_n      (rst_half_n),
    .scan_en         (scan_en),
    .rx_fc_valid     (rx_fc_valid),
    .rx_fc_slice     (rx_fc_slice),
    .rx_fc_xon       (rx_fc_xon),
    .cfg             (cfg),
    .cal_len_shadow  (cal_len_shadow),
    .swap_arm        (swap_arm),
    .swap_armed      (swap_armed),
    .cal_active      (cal_active),
    .cal_ready       (cal_ready),
    .cal_len_active  (cal_len_active),
    .cal_req         (cal_req),
    .cal_write       (cal_write),
    .cal_slot        (cal_slot),
    .cal_wdata       (cal_wdata),
    .cal_ack         (cal_ack),
    .cal_rdata       (cal_rdata),
    .s1_chan         (s1_chan),
    .s1_bytes_in     (s1_bytes_in),
    .s1_eops_in      (s1_eops_in),
    .s1_mailbox      (s1_mailbox),
    .s2_rec_a        (s2_rec_a),
    .s2_rec_a_pos    (s2_rec_a_pos),
    .s2_rec_a_next   (s2_rec_a_next),
    .s2_rec_a_link   (s2_rec_a_link),
    .s2_rec_b        (s2_rec_b),
    .s2_rec_b_pos    (s2_rec_b_pos),
    .s2_rec_b_next   (s2_rec_b_next),
    .s2_rec_b_link   (s2_rec_b_link),
    .rec_wr_valid    (rec_wr_valid),
    .rec_wr_cell     (rec_wr_cell),
    .rec_wr_next     (rec_wr_next),
    .pass_valid      (pass_valid),
    .pass_chan       (pass_chan),
    .pass_rec        (pass_rec),
    .burst_valid     (burst_valid),
    .burst           (burst),
    .bq_free_entries (bq_free_entries),
    .bq_free_cells   (bq_free_cells)
  );

  packer #(
    .BURST_STARTS (BURST_STARTS)
  ) u_packer (
    .clk_half       (clk_half),
    .rst_half_n     (rst_half_n),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .pk_ready       (pk_ready),
    .burst_short    (cfg.burst_short),
    .rx_st_valid    (rx_st_valid),
    .rx_st_slice    (rx_st_slice),
    .rx_st_xon      (rx_st_xon),
    .pcs_data       (pcs_data),
    .pcs_ctrl       (pcs_ctrl),
    .pcs_valid      (pcs_valid),
    .pcs_ready      (pcs_ready)
  );

  // RING TO REGISTERS
  logic        ring_req;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_req_write;
  logic        ring_ack;
  logic [31:0] ring_ack_rdata;
  logic [1:0]  ring_ack_status;

  ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (ring_req),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .req_write      (ring_req_write),
    .ack            (ring_ack),
    .ack_rdata      (ring_ack_rdata),
    .ack_status     (ring_ack_status)
  );

  regs u_regs (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .req            (ring_req),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .req_write      (ring_req_write),
    .ack            (ring_ack),
    .ack_rdata      (ring_ack_rdata),
    .ack_status     (ring_ack_status),
    .cfg            (cfg),
    .cal_len_shadow (cal_len_shadow),
    .swap_arm       (swap_arm),
    .swap_armed     (swap_armed),
    .cal_active     (cal_active),
    .cal_ready      (cal_ready),
    .cal_len_active (cal_len_active),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_slot       (cal_slot),
    .cal_wdata      (cal_wdata),
    .cal_ack        (cal_ack),
    .cal_rdata      (cal_rdata),
    .bytes_err      (bytes_err),
    .frame_err      (frame_err),
    .overflow_err   (overflow_err),
    .link_err       (link_err),
    .free_cells     (free_cells)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
