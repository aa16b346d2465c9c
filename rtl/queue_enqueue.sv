// Enqueue of ingress segments into the channel tables, one cell per clk_half cycle.
module queue_enqueue
  import ilkn_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [1:0]                phase,
  input  logic                      scan_en,

  // SEGMENTS
  input  logic [1:0]                seg_valid,
  input  logic [15:0]               seg_chan,
  input  logic [1:0]                seg_sop,
  input  logic [1:0]                seg_eop,
  input  logic [13:0]               seg_bytes,
  output logic                      enq_ready,

  // FREE MAP
  input  logic                      free_any,
  input  logic [7:0]                alloc_cell,
  output logic                      store,          // write and allocate on this rise edge

  // LINK TABLE WRITE PORT
  output logic                      link_wen,
  output logic [5:0]                link_waddr,
  output logic [63:0]               link_wdata,
  output logic [63:0]               link_wmask,

  // RECORDS
  output logic                      record_new,
  output logic [7:0]                record_cell,
  output logic [POS_BITS-1:0]       record_pos,
  output logic                      rec_wr_valid,
  output logic [7:0]                rec_wr_cell,

  // PASS FROM S3
  input  logic                      pass_valid,
  input  logic [7:0]                pass_chan,
  input  logic [7:0]                pass_rec,
  input  logic                      pass_link,

  // LIST OF CELLS
  output logic                      first_write,    // alloc_cell starts the channel's list, on this middle edge
  output logic [7:0]                first_chan,
  output logic [7:0]                link_tail,      // cell whose link is written
  input  logic                      drain_valid,    // the dequeue emptied the list of drain_chan
  input  logic [7:0]                drain_chan,

  // S1 READ PORT
  input  logic [7:0]                s1_chan,
  output logic [POS_BITS-1:0]       s1_bytes_in,
  output logic [EOP_COUNT_BITS-1:0] s1_eops_in,
  output logic [7:0]                s1_mailbox,

  // STATUS
  output logic                      frame_err,
  output logic                      overflow_err
);

  // CTX_QUEUE ENTRY
  typedef struct packed {
    logic [POS_BITS-1:0] bytes_in;
    logic                in_packet;
    logic [7:0]          last_eop;
    logic                spare;         // written as zero
    logic [7:0]          tail;
  } entry_t;

  // One count entry holds both counters of a channel, so both load through
  // one clock gate on every store.
  localparam int COUNT_BITS = POS_BITS + EOP_COUNT_BITS;
  localparam int S1_BITS    = COUNT_BITS + 8;

  logic                      odd;
  logic                      second;        // copy of phase[1]
  logic                      cell_valid;
  logic [7:0]                chan;
  logic [7:0]                write_chan;    // chan, held for the odd phase
  logic                      store_eop;
  logic                      sop;
  logic                      eop;
  logic [6:0]                bytes;
  logic                      chan_empty;
  logic                      pass_empties;
  logic                      held_valid;
  logic [7:0]                held_chan;
  logic                      race;
  logic [6:0]                clear_word;
  logic                      ctx_ren;
  logic                      ctx_wen;
  logic [6:0]                ctx_waddr;
  logic [63:0]               ctx_wdata;
  logic [63:0]               ctx_wmask;
  logic [63:0]               ctx_rdata;
  entry_t                    old_entry;
  entry_t                    new_entry;
  logic [POS_BITS-1:0]       bytes_after;
  logic [EOP_COUNT_BITS-1:0] eops_stored;
  logic [EOP_COUNT_BITS-1:0] eops_before;
  logic                      eops_forward;  // eops_before is older than the commit of the cell before
  logic                      queued_before;
  logic                      list_empty;
  logic                      list_start;
  logic                      to_mailbox;
  logic [COUNT_BITS-1:0]     count_data;
  logic [CHANNELS-1:0]       count_select;
  logic [CHANNELS-1:0]       mailbox_select;
  logic [CHANNELS-1:0]       held_select;
  logic                      commit;        // the counts and record of the last store are written
  logic                      commit_eop;
  logic [7:0]                commit_cell;
  logic [COUNT_BITS-1:0]     commit_count;
  logic                      s1_forward;
  logic                      enqueue_forward;
  logic [COUNT_BITS-1:0]     s1_count;
  logic [CHANNELS-1:0]       start_select;
  logic [CHANNELS-1:0]       drain_select;

  logic [CHANNELS-1:0][S1_BITS-1:0]  s1_entries;
  logic [CHANNELS-1:0][9:0]          enqueue_entries;
  logic [CHANNELS-1:0]               empty;
  logic [CHANNELS-1:0]               queued;       // the channel has cells the dequeue has not read
  logic [9:0]                        enqueue_read;

  // CURRENT SEGMENT
  // Segment 0 is handled in phases 0 and 1, segment 1 in phases 2 and 3.
  // The segment select is a register of this unit, loaded with the next
  // phase[1], because the phase register fans out over the whole block and
  // the channel select leads into the enqueue read port. The divider restarts
  // at phase 3 on the edge where the reset is released, hence the reset value.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      second <= 1'b1;
    end else begin
      second <= phase[1] ^ phase[0];
    end
  end

  assign odd        = phase[0];
  assign cell_valid = seg_valid[second] & enq_ready;
  assign chan       = second ? seg_chan[15:8] : seg_chan[7:0];
  assign sop        = seg_sop[second];
  assign eop        = seg_eop[second];
  assign bytes      = second ? seg_bytes[13:7] : seg_bytes[6:0];

  // EMPTY RECORD LIST
  // A pass that finds no later EOP empties the channel. It reaches the empty
  // array one cycle late, through the held register, and an enqueue counts
  // both the held pass and a pass of its own cycle.
  assign pass_empties = pass_valid & ~pass_link;
  assign chan_empty   = enqueue_read[9] | (held_valid & (held_chan == chan)) | (pass_empties & (pass_chan == chan));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pass_empties & ~(store_eop & (pass_chan == write_chan));
    end
  end

  always_ff @(posedge clk_core) begin
    held_chan <= pass_chan;
  end

  // EVEN PHASE
  // The record link is decided here and registered, so the scheduler sees
  // its valid straight from a flip-flop in the odd phase that writes it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      store        <= 1'b0;
      store_eop    <= 1'b0;
      rec_wr_valid <= 1'b0;
      overflow_err <= 1'b0;
      first_write  <= 1'b0;
    end else begin
      store        <= ~odd & cell_valid & free_any;
      store_eop    <= ~odd & cell_valid & free_any & eop;
      rec_wr_valid <= ~odd & cell_valid & free_any & eop & ~chan_empty;
      overflow_err <= ~odd & cell_valid & ~free_any;
      first_write  <= list_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!odd) begin
      write_chan    <= chan;
      eops_before   <= enqueue_read[7:0];
      eops_forward  <= enqueue_forward;
      queued_before <= enqueue_read[8];
    end
  end

  // CTX_QUEUE
  // Read on the middle edge, written on the rise edge. After reset every
  // word is cleared, one per clk_half cycle, before enq_ready rises.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_word <= '0;
      enq_ready  <= 1'b0;
    end else if (!enq_ready && odd) begin
      clear_word <= clear_word + 7'd1;
      enq_ready  <= (clear_word == 7'd127);
    end
  end

  assign old_entry = write_chan[0] ? ctx_rdata[63:32] : ctx_rdata[31:0];

  always_comb begin
    new_entry            = old_entry;
    new_entry.bytes_in   = bytes_after;
    new_entry.in_packet  = ~eop;
    new_entry.spare      = 1'b0;
    new_entry.tail       = alloc_cell;
    if (eop) begin
      new_entry.last_eop = alloc_cell;
    end
  end

  assign ctx_ren   = ~odd & cell_valid;
  assign ctx_wen   = odd & (~enq_ready | store);
  assign ctx_waddr = enq_ready ? write_chan[7:1] : clear_word;
  assign ctx_wdata = enq_ready ? {new_entry, new_entry} : '0;
  assign ctx_wmask = ~enq_ready ? '1 : write_chan[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ctx_rf u_ctx_queue (
    .clk   (clk_core),
    .wen   (ctx_wen),
    .waddr (ctx_waddr),
    .wdata (ctx_wdata),
    .wmask (ctx_wmask),
    .ren   (ctx_ren),
    .raddr (chan[7:1]),
    .rdata (ctx_rdata)
  );

  // ODD PHASE
  // The last EOP cell comes straight from the macro, so rec_wr_cell settles
  // late in the cycle. A pass of this cycle can still empty a channel that
  // was linked in the even phase, and then only by passing that cell. The
  // new cell then goes to the mailbox as well as to the record link.
  assign rec_wr_cell = old_entry.last_eop;
  assign race        = pass_valid & (pass_rec == rec_wr_cell);
  assign to_mailbox  = store_eop & (~rec_wr_valid | race);
  assign first_chan  = write_chan;
  assign bytes_after = old_entry.bytes_in + POS_BITS'(bytes);
  assign eops_stored = (eops_forward ? commit_count[EOP_COUNT_BITS-1:0] : eops_before) + EOP_COUNT_BITS'(store_eop);

  // COMMIT
  // The new counts and the record position are registered on the rise edge
  // and written into the flip-flop arrays on the middle edge after it, so the
  // adder after the ctx_queue macro drives a register and not every entry.
  // In the cycle between, both read ports of the count array take the
  // registered value for write_chan, which holds that channel until the
  // middle edge. The enqueue's own read takes it in the odd phase after, so
  // the forward select stays out of the read path. The scheduler reads a
  // record only in the S2 after an S1 that counted its EOP, so the record
  // written one edge later is in time.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      commit <= 1'b0;
    end else begin
      commit <= store;
    end
  end

  always_ff @(posedge clk_core) begin
    if (store) begin
      commit_eop   <= store_eop;
      commit_cell  <= alloc_cell;
      commit_count <= {bytes_after, eops_stored};
    end
  end

  assign record_new  = commit & commit_eop;
  assign record_cell = commit_cell;
  assign record_pos  = commit_count[COUNT_BITS-1:EOP_COUNT_BITS];

  // LIST OF CELLS
  // The list is empty when the dequeue has read every cell of it, and then
  // the tail is a released cell. A list emptied on the edge that read the
  // context comes only through drain_valid. Otherwise the new cell is linked
  // behind the tail, at slice tail mod 4. The start entry is written on the
  // middle edge after the store, which is still before any burst can count
  // the cell.
  assign list_empty = ~queued_before | (drain_valid & (drain_chan == write_chan));
  assign list_start = odd & store & list_empty;
  assign link_tail  = old_entry.tail;
  assign link_wen   = store & ~list_empty;
  assign link_waddr = old_entry.tail[7:2];
  assign link_wdata = {4{eop, bytes, alloc_cell}};
  assign link_wmask = 64'hFFFF << {old_entry.tail[1:0], 4'd0};

  // CHANNEL ARRAYS
  // Every entry is written through its own clock gate from one broadcast
  // value. Reset opens every count gate and drives the broadcast to zero,
  // so the entries need no reset logic of their own.
  assign count_data = rst_core_n ? commit_count : '0;

  queue_decode u_count_decode (
    .enable (commit),
    .index  (write_chan),
    .select (count_select)
  );

  queue_decode u_mailbox_decode (
    .enable (to_mailbox),
    .index  (write_chan),
    .select (mailbox_select)
  );

  queue_decode u_held_decode (
    .enable (held_valid),
    .index  (held_chan),
    .select (held_select)
  );

  queue_decode u_start_decode (
    .enable (list_start),
    .index  (write_chan),
    .select (start_select)
  );

  queue_decode u_drain_decode (
    .enable (drain_valid),
    .index  (drain_chan),
    .select (drain_select)
  );

  for (genvar i = 0; i < CHANNELS; i++) begin : channels
    logic                      count_clk;
    logic                      mailbox_clk;
    logic [COUNT_BITS-1:0]     count;
    logic [7:0]                mailbox_cell;

    clock_gate u_count_gate (
      .clk         (clk_core),
      .enable      (count_select[i] | ~rst_core_n),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= count_data;
    end

    clock_gate u_mailbox_gate (
      .clk         (clk_core),
      .enable      (mailbox_select[i]),
      .test_enable (scan_en),
      .gclk        (mailbox_clk)
    );

    always_ff @(posedge mailbox_clk) begin
      mailbox_cell <= alloc_cell;
    end

    // An enqueue that writes the mailbox wins over a held pass.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        empty[i] <= 1'b1;
      end else if (mailbox_select[i]) begin
        empty[i] <= 1'b0;
      end else if (held_select[i]) begin
        empty[i] <= 1'b1;
      end
    end

    // A list started on the edge where the dequeue empties it stays started.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        queued[i] <= 1'b0;
      end else if (start_select[i]) begin
        queued[i] <= 1'b1;
      end else if (drain_select[i]) begin
        queued[i] <= 1'b0;
      end
    end

    assign s1_entries[i]      = {count, mailbox_cell};
    assign enqueue_entries[i] = {empty[i], queued[i], count[EOP_COUNT_BITS-1:0]};
  end

  // READ PORTS
  queue_read_port #(.WIDTH(S1_BITS), .ENTRY_SELECT(1'b1)) u_s1_port (
    .entries (s1_entries),
    .index   (s1_chan),
    .value   ({s1_count, s1_mailbox})
  );

  queue_read_port #(.WIDTH(10)) u_enqueue_port (
    .entries (enqueue_entries),
    .index   (chan),
    .value   (enqueue_read)
  );

  // COUNT FORWARDING
  assign s1_forward      = commit & (s1_chan == write_chan);
  assign enqueue_forward = commit & (chan == write_chan);
  assign {s1_bytes_in, s1_eops_in} = s1_forward ? commit_count : s1_count;

  // STATUS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_err <= 1'b0;
    end else begin
      frame_err <= odd & cell_valid & (sop == old_entry.in_packet);
    end
  end

  // CHECKS
  // The segment select follows the divider.
  second_is_phase : assert property (@(posedge clk_core) disable iff (!rst_core_n) second == phase[1]);

  // A commit always falls in the even phase after its store.
  commit_in_even_phase : assert property (@(posedge clk_core) disable iff (!rst_core_n) !commit || !odd);

  // Only the odd phase of a cell may carry a record link.
  link_in_odd_phase : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !rec_wr_valid || (odd && store));

  // The dequeue empties only a list that holds cells.
  drain_of_queued : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !drain_valid || queued[drain_chan]);

endmodule
