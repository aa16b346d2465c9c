// Dequeue of burst cells from the packet buffer, one cell per clk_half cycle.
module queue_dequeue
  import ilkn_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        odd_phase,       // this cycle ends on a rise edge
  input  logic        scan_en,
  input  logic        pk_ready,

  // BURST QUEUE
  input  logic        head_valid,
  input  burst_t      head,
  input  logic [7:0]  head_start,
  output logic        pop,
  output logic        cell_read,
  output logic        patch_valid,     // waiting bursts of patch_chan start at patch_cell
  output logic [7:0]  patch_chan,
  output logic [7:0]  patch_cell,

  // START OF A PUSHED BURST
  input  logic [7:0]  push_chan,
  output logic [7:0]  push_start,

  // FIRST CELL OF A NEW LIST, ON A MIDDLE EDGE
  input  logic        first_write,
  input  logic [7:0]  first_chan,
  input  logic [7:0]  first_cell,

  // LINK WRITE AND ALLOCATION, ON A RISE EDGE
  input  logic        link_write,
  input  logic [7:0]  link_write_cell,
  input  logic        allocate,
  input  logic [7:0]  alloc_cell,

  // LIST EMPTIED, ON A RISE EDGE
  output logic        drain_valid,
  output logic [7:0]  drain_chan,

  // LINK TABLE READ PORT
  output logic        link_ren,
  output logic [5:0]  link_raddr,
  input  logic [63:0] link_rdata,

  // PACKET BUFFER READ
  output logic        read_enable,
  output logic [7:0]  read_cell,
  output logic        read_done,       // the read register loads on this rise edge
  output cell_tag_t   read_tag,

  // RELEASE
  output logic        release_valid,   // on this rise edge
  output logic [7:0]  release_cell,
  output logic [7:0]  release_chan,

  output logic        link_err
);

  // BURST IN PROGRESS
  logic       pending;          // read_cell is the next cell of the burst
  logic [7:0] chan;
  logic [3:0] remaining;        // cells not yet read, including read_cell
  logic       last_cell;        // read_cell is the last cell of the burst
  logic [6:0] last_bytes;
  logic       packet_start;
  logic       packet_end;
  logic       burst_start;

  // START CELL OF EACH CHANNEL
  // The entry holds the first cell of the channel that the dequeue has not
  // read. The enqueue writes it when it starts a new list, and the dequeue
  // when a burst ends on a linked cell.
  logic [CHANNELS-1:0][7:0]   start_entries;
  logic                       start_write;
  logic [7:0]                 start_chan;
  logic [7:0]                 start_cell;
  logic [CHANNELS-1:0]        start_select;

  // LINKED CELLS
  logic [CELLS-1:0]           linked;       // the link of the cell is written
  logic [CELLS-1:0]           link_select;
  logic [CELLS-1:0]           alloc_select;
  logic                       read_linked;

  logic        even;
  logic        lookup;
  logic        same_chan;
  logic        walk;
  logic        follow;
  logic        from_start;
  logic        start_in_link;
  logic        take_link;
  logic        close;
  logic        next_last;
  logic [6:0]  expect_bytes;
  logic        expect_eop;
  logic        follow_wait;
  logic        closing;
  logic        closing_linked;
  logic [7:0]  closing_chan;
  logic [1:0]  link_slice;
  logic [6:0]  link_bytes;
  logic        link_eop;
  logic [15:0] link_entry;

  // START OF A PUSHED BURST
  // The start cell of the channel is looked up while the burst sits in S4,
  // so the dequeue can take the burst in the cycle after the push.
  queue_read_port #(.WIDTH(8)) u_start_port (
    .entries (start_entries),
    .index   (push_chan),
    .value   (push_start)
  );

  // LOOKUP
  // Cells are read in the even phase only. An idle dequeue looks a burst up
  // in either phase, so its first cell is read on the second or third edge
  // after the push. A busy one looks up alongside the last cell of the burst
  // before, so back-to-back bursts lose no cycle.
  assign even        = ~odd_phase;
  assign read_enable = even & pending & pk_ready;
  assign walk        = read_enable & ~last_cell;
  assign close       = read_enable & last_cell;
  assign lookup      = head_valid & (~pending | close);
  assign same_chan   = pending & (head.chan == chan);
  assign pop         = lookup;
  assign cell_read   = read_enable;

  // LINK READ
  // Every cell read also reads its own link and is released on the next
  // edge. A burst of another channel starts from its start cell.
  assign follow     = walk | (lookup & same_chan);
  assign from_start = lookup & ~same_chan;
  assign link_ren   = read_enable;
  assign link_raddr = read_cell[7:2];

  // An idle lookup in the odd phase after a close of its own channel finds
  // the old start cell in the head, since the new one is written on the
  // edge that ends this cycle. It takes the new one from the link.
  assign start_in_link = patch_valid & (head.chan == patch_chan);
  assign take_link     = follow_wait | (from_start & start_in_link);

  queue_read_port #(.WIDTH(1)) u_linked_port (
    .entries (linked),
    .index   (read_cell),
    .value   (read_linked)
  );

  // Byte count and EOP that the link must carry for the next cell.
  assign next_last    = walk ? (remaining == 4'd2) : (head.cells == 4'd1);
  assign expect_bytes = ~next_last ? 7'(CELL_BYTES) : walk ? last_bytes : head.last_bytes;
  assign expect_eop   = next_last & (walk ? packet_end : head.eop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending       <= 1'b0;
      follow_wait   <= 1'b0;
      closing       <= 1'b0;
      read_done     <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      follow_wait   <= follow;
      closing       <= close;
      read_done     <= read_enable;
      release_valid <= read_enable;
      if (lookup) begin
        pending <= 1'b1;
      end else if (close) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (lookup) begin
      chan         <= head.chan;
      remaining    <= head.cells;
      last_cell    <= (head.cells == 4'd1);
      last_bytes   <= head.last_bytes;
      packet_start <= head.sop;
      packet_end   <= head.eop;
      burst_start  <= 1'b1;
    end else if (read_enable) begin
      remaining   <= remaining - 4'd1;
      last_cell   <= (remaining == 4'd2);
      burst_start <= 1'b0;
    end
  end

  // These registers follow the even phase on every edge. Their users take
  // them only in the odd phase.
  always_ff @(posedge clk_core) begin
    link_slice     <= read_cell[1:0];
    link_bytes     <= expect_bytes;
    link_eop       <= expect_eop;
    closing_linked <= read_linked;
    closing_chan   <= chan;
    release_cell   <= read_cell;
    release_chan   <= chan;
  end

  // TAGS
  // The buffer takes the tags from this register on the read edge, so they
  // must be in place one edge earlier. A lookup in the odd phase loads its
  // burst on that edge, so its tags are taken from the head.
  always_ff @(posedge clk_core) begin
    if (lookup && odd_phase) begin
      read_tag.chan  <= head.chan;
      read_tag.sop   <= head.sop;
      read_tag.eop   <= (head.cells == 4'd1) & head.eop;
      read_tag.first <= 1'b1;
      read_tag.last  <= head.cells == 4'd1;
      read_tag.bytes <= (head.cells == 4'd1) ? head.last_bytes : 7'(CELL_BYTES);
    end else begin
      read_tag.chan  <= chan;
      read_tag.sop   <= burst_start & packet_start;
      read_tag.eop   <= last_cell & packet_end;
      read_tag.first <= burst_start;
      read_tag.last  <= last_cell;
      read_tag.bytes <= last_cell ? last_bytes : 7'(CELL_BYTES);
    end
  end

  // ODD PHASE
  assign link_entry = link_rdata[{link_slice, 4'd0} +: 16];

  always_ff @(posedge clk_core) begin
    if (take_link) begin
      read_cell <= link_entry[7:0];
    end else if (from_start) begin
      read_cell <= head_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_err <= 1'b0;
    end else begin
      link_err <= follow_wait & ((link_entry[14:8] != link_bytes) | (link_entry[15] != link_eop));
    end
  end

  // END OF A BURST
  // A burst that ends on a linked cell hands its successor to the start
  // entry and to the waiting bursts of the channel. One that ends on an
  // unlinked cell has read the whole list, and the enqueue starts a new one.
  // An enqueue that read the channel on the edge of the last read sees
  // drain_valid in its odd phase, so it never links into the released cell.
  assign patch_valid = closing & closing_linked;
  assign patch_chan  = closing_chan;
  assign patch_cell  = link_entry[7:0];
  assign drain_valid = closing & ~closing_linked;
  assign drain_chan  = closing_chan;

  // START CELLS
  // A first cell is written on a middle edge and a successor on a rise
  // edge, so the two writers share one gate per entry.
  assign start_write = first_write | patch_valid;
  assign start_chan  = patch_valid ? patch_chan : first_chan;
  assign start_cell  = patch_valid ? patch_cell : first_cell;

  queue_decode u_start_decode (
    .enable (start_write),
    .index  (start_chan),
    .select (start_select)
  );

  for (genvar i = 0; i < CHANNELS; i++) begin : channels
    logic       start_clk;
    logic [7:0] start;

    clock_gate u_start_gate (
      .clk         (clk_core),
      .enable      (start_select[i]),
      .test_enable (scan_en),
      .gclk        (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start <= start_cell;
    end

    assign start_entries[i] = start;
  end

  // LINK FLAGS
  // The flag of a cell is cleared when the cell is allocated, so it needs no
  // reset of its own. The tail that is linked is allocated and the cell that
  // is allocated is free, so the two updates of one edge never meet on a bit.
  queue_decode u_link_decode (
    .enable (link_write),
    .index  (link_write_cell),
    .select (link_select)
  );

  queue_decode u_alloc_decode (
    .enable (allocate),
    .index  (alloc_cell),
    .select (alloc_select)
  );

  for (genvar c = 0; c < CELLS; c++) begin : cells
    always_ff @(posedge clk_core) begin
      if (link_select[c]) begin
        linked[c] <= 1'b1;
      end else if (alloc_select[c]) begin
        linked[c] <= 1'b0;
      end
    end
  end

  // CHECKS
  lookup_with_cells : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !lookup || head.cells != 4'd0);

  odd_lookup_idle : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(lookup && odd_phase) || !pending);

  first_apart_from_patch : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(first_write && patch_valid));

  // A link is followed only once it is written, and a burst of the channel
  // that follows at once always has its first cell linked.
  follow_linked : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !follow || read_linked);

  link_apart_from_allocate : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(link_write && allocate && link_write_cell == alloc_cell));

  // The enqueue never links behind the cell released on the same edge.
  link_apart_from_release : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(link_write && release_valid && link_write_cell == release_cell));

endmodule
