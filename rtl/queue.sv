// Cell queue: packet buffer, link table, channel tables, burst queue and dequeue.
module queue
  import ilkn_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [1:0]                phase,
  input  logic                      scan_en,

  // INGRESS
  input  logic [1:0]                seg_valid,
  input  logic [1023:0]             seg_data,
  input  logic [15:0]               seg_chan,
  input  logic [1:0]                seg_sop,
  input  logic [1:0]                seg_eop,
  input  logic [13:0]               seg_bytes,
  output logic                      enq_ready,
  output logic [1:0]                crd_valid,
  output logic [15:0]               crd_chan,

  // SCHEDULER
  input  logic [7:0]                s1_chan,
  output logic [POS_BITS-1:0]       s1_bytes_in,
  output logic [EOP_COUNT_BITS-1:0] s1_eops_in,
  output logic [7:0]                s1_mailbox,
  input  logic [7:0]                s2_rec_a,
  output logic [POS_BITS-1:0]       s2_rec_a_pos,
  output logic [7:0]                s2_rec_a_next,
  output logic                      s2_rec_a_link,
  input  logic [7:0]                s2_rec_b,
  output logic [POS_BITS-1:0]       s2_rec_b_pos,
  output logic [7:0]                s2_rec_b_next,
  output logic                      s2_rec_b_link,
  output logic                      rec_wr_valid,
  output logic [7:0]                rec_wr_cell,
  output logic [7:0]                rec_wr_next,
  input  logic                      pass_valid,
  input  logic [7:0]                pass_chan,
  input  logic [7:0]                pass_rec,
  input  logic                      burst_valid,
  input  burst_t                    burst,
  output logic [3:0]                bq_free_entries,
  output logic [4:0]                bq_free_cells,

  // PACKER
  output logic                      rd_valid,
  output logic [511:0]              rd_data,
  output cell_tag_t                 rd_tag,
  input  logic                      pk_ready,

  // STATUS
  output logic                      frame_err,
  output logic                      overflow_err,
  output logic                      link_err,
  output logic [8:0]                free_cells
);

  // FREE MAP
  logic                free_any;
  logic [7:0]          alloc_cell;
  logic                store;
  logic                release_valid;
  logic [7:0]          release_cell;
  logic [7:0]          release_chan;

  queue_free_map u_free_map (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .odd_phase     (phase[0]),
    .allocate      (store),
    .release_valid (release_valid),
    .release_cell  (release_cell),
    .free_any      (free_any),
    .alloc_cell    (alloc_cell),
    .free_cells    (free_cells)
  );

  // ENQUEUE
  logic                first_write;
  logic [7:0]          first_chan;
  logic [7:0]          link_tail;
  logic                drain_valid;
  logic [7:0]          drain_chan;
  logic                link_wen;
  logic [5:0]          link_waddr;
  logic [63:0]         link_wdata;
  logic [63:0]         link_wmask;
  logic                record_new;
  logic [7:0]          record_cell;
  logic [POS_BITS-1:0] record_pos;
  logic                pass_link;

  queue_enqueue u_enqueue (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .phase        (phase),
    .scan_en      (scan_en),
    .seg_valid    (seg_valid),
    .seg_chan     (seg_chan),
    .seg_sop      (seg_sop),
    .seg_eop      (seg_eop),
    .seg_bytes    (seg_bytes),
    .enq_ready    (enq_ready),
    .free_any     (free_any),
    .alloc_cell   (alloc_cell),
    .store        (store),
    .link_wen     (link_wen),
    .link_waddr   (link_waddr),
    .link_wdata   (link_wdata),
    .link_wmask   (link_wmask),
    .record_new   (record_new),
    .record_cell  (record_cell),
    .record_pos   (record_pos),
    .rec_wr_valid (rec_wr_valid),
    .rec_wr_cell  (rec_wr_cell),
    .pass_valid   (pass_valid),
    .pass_chan    (pass_chan),
    .pass_rec     (pass_rec),
    .pass_link    (pass_link),
    .first_write  (first_write),
    .first_chan   (first_chan),
    .link_tail    (link_tail),
    .drain_valid  (drain_valid),
    .drain_chan   (drain_chan),
    .s1_chan      (s1_chan),
    .s1_bytes_in  (s1_bytes_in),
    .s1_eops_in   (s1_eops_in),
    .s1_mailbox   (s1_mailbox),
    .frame_err    (frame_err),
    .overflow_err (overflow_err)
  );

  // The cell being stored is the one that a record link points to.
  assign rec_wr_next = alloc_cell;

  // RECORDS
  queue_records u_records (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .new_valid  (record_new),
    .new_cell   (record_cell),
    .new_pos    (record_pos),
    .link_valid (rec_wr_valid),
    .link_cell  (rec_wr_cell),
    .link_next  (rec_wr_next),
    .a_cell     (s2_rec_a),
    .a_pos      (s2_rec_a_pos),
    .a_next     (s2_rec_a_next),
    .a_link     (s2_rec_a_link),
    .b_cell     (s2_rec_b),
    .b_pos      (s2_rec_b_pos),
    .b_next     (s2_rec_b_next),
    .b_link     (s2_rec_b_link),
    .pass_cell  (pass_rec),
    .pass_link  (pass_link)
  );

  // LINK TABLE
  logic        link_ren;
  logic [5:0]  link_raddr;
  logic [63:0] link_rdata;

  link_rf u_link_table (
    .clk   (clk_core),
    .wen   (link_wen),
    .waddr (link_waddr),
    .wdata (link_wdata),
    .wmask (link_wmask),
    .ren   (link_ren),
    .raddr (link_raddr),
    .rdata (link_rdata)
  );

  // BURST QUEUE
  logic       head_valid;
  burst_t     head;
  logic [7:0] head_start;
  logic       pop;
  logic       cell_read;
  logic       patch_valid;
  logic [7:0] patch_chan;
  logic [7:0] patch_cell;
  logic [7:0] push_start;

  queue_burst_fifo u_burst_fifo (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .push          (burst_valid),
    .push_burst    (burst),
    .push_start    (push_start),
    .pop           (pop),
    .cell_read     (cell_read),
    .patch_valid   (patch_valid),
    .patch_chan    (patch_chan),
    .patch_cell    (patch_cell),
    .head_valid    (head_valid),
    .head          (head),
    .head_start    (head_start),
    .free_entries  (bq_free_entries),
    .free_cells    (bq_free_cells)
  );

  // DEQUEUE
  logic       read_enable;
  logic [7:0] read_cell;
  logic       read_done;
  cell_tag_t  read_tag;

  queue_dequeue u_dequeue (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .odd_phase       (phase[0]),
    .scan_en         (scan_en),
    .pk_ready        (pk_ready),
    .head_valid      (head_valid),
    .head            (head),
    .head_start      (head_start),
    .pop             (pop),
    .cell_read       (cell_read),
    .patch_valid     (patch_valid),
    .patch_chan      (patch_chan),
    .patch_cell      (patch_cell),
    .push_chan       (burst.chan),
    .push_start      (push_start),
    .first_write     (first_write),
    .first_chan      (first_chan),
    .first_cell      (alloc_cell),
    .link_write      (link_wen),
    .link_write_cell (link_tail),
    .allocate        (store),
    .alloc_cell      (alloc_cell),
    .drain_valid     (drain_valid),
    .drain_chan      (drain_chan),
    .link_ren        (link_ren),
    .link_raddr      (link_raddr),
    .link_rdata      (link_rdata),
    .read_enable     (read_enable),
    .read_cell       (read_cell),
    .read_done       (read_done),
    .read_tag        (read_tag),
    .release_valid   (release_valid),
    .release_cell    (release_cell),
    .release_chan    (release_chan),
    .link_err        (link_err)
  );

  // PACKET BUFFER
  queue_buffer u_buffer (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .phase        (phase),
    .seg_data     (seg_data),
    .write_enable (store),
    .write_cell   (alloc_cell),
    .read_enable  (read_enable),
    .read_cell    (read_cell),
    .read_tag     (read_tag),
    .read_done    (read_done),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag)
  );

  // CREDITS
  queue_credits u_credits (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .phase         (phase),
    .release_valid (release_valid),
    .release_chan  (release_chan),
    .crd_valid     (crd_valid),
    .crd_chan      (crd_chan)
  );

endmodule
