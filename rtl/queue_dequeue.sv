// Dequeue of burst cells from the packet buffer, one cell per clk_half cycle.
module queue_dequeue
  import ilkn_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        odd_phase,      // this cycle ends on a rise edge
  input  logic        scan_en,
  input  logic        pk_ready,

  // BURST QUEUE
  input  logic        head_valid,
  input  burst_t      head,
  input  logic [7:0]  head_start,
  input  logic        head_via_link,
  output logic        pop,
  output logic        cell_read,
  output logic        close_valid,     // a burst ends with close_cell on this edge
  output logic [7:0]  close_chan,
  output logic [7:0]  close_cell,

  // START OF A PUSHED BURST
  input  logic [7:0]  push_chan,
  output logic [7:0]  push_start,
  output logic        push_via_link,

  // FIRST CELL OF A CHANNEL, ON A RISE EDGE
  input  logic        first_write,
  input  logic [7:0]  first_chan,
  input  logic [7:0]  first_cell,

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
  // The entry holds the channel's first cell until a burst of the channel
  // closes, and from then on the last cell read (prev_valid set). The first
  // cell is written once after reset, before any burst of the channel.
  logic [CHANNELS-1:0]        prev_valid;
  logic [CHANNELS-1:0][8:0]   start_entries;
  logic                       start_write;
  logic [7:0]                 start_chan;
  logic [7:0]                 start_cell;
  logic [CHANNELS-1:0]        start_select;

  logic        even;
  logic        lookup;
  logic        same_chan;
  logic        walk;
  logic        follow_current;
  logic        follow_prev;
  logic        from_first;
  logic [7:0]  link_cell;
  logic        next_last;
  logic [6:0]  expect_bytes;
  logic        expect_eop;
  logic        link_wait;
  logic [1:0]  link_slice;
  logic [6:0]  link_bytes;
  logic        link_eop;
  logic [15:0] link_entry;

  // START OF A PUSHED BURST
  // The start cell of the channel is looked up while the burst sits in S4,
  // so the dequeue can start it in the first even phase after the push.
  queue_read_port #(.WIDTH(9)) u_start_port (
    .entries (start_entries),
    .index   (push_chan),
    .value   ({push_via_link, push_start})
  );

  // EVEN PHASE
  // A burst is looked up when nothing is pending, or alongside the last cell
  // of the burst before, so back-to-back bursts lose no cycle.
  assign even        = ~odd_phase;
  assign read_enable = even & pending & pk_ready;
  assign lookup      = even & head_valid & (~pending | (read_enable & last_cell));
  assign same_chan   = pending & (head.chan == chan);
  assign walk        = read_enable & ~last_cell;
  assign pop         = lookup;
  assign cell_read   = read_enable;
  assign close_valid = read_enable & last_cell;
  assign close_chan  = chan;
  assign close_cell  = read_cell;

  // LINK READ
  // The link of a cell is read only to find the cell after it, and that
  // read releases the cell.
  assign follow_current = walk | (lookup & same_chan);
  assign follow_prev    = lookup & ~same_chan & head_via_link;
  assign from_first     = lookup & ~same_chan & ~head_via_link;
  assign link_ren       = follow_current | follow_prev;
  assign link_cell      = follow_current ? read_cell : head_start;
  assign link_raddr     = link_cell[7:2];

  // Byte count and EOP that the link must carry for the next cell.
  assign next_last    = walk ? (remaining == 4'd2) : (head.cells == 4'd1);
  assign expect_bytes = ~next_last ? 7'(CELL_BYTES) : walk ? last_bytes : head.last_bytes;
  assign expect_eop   = next_last & (walk ? packet_end : head.eop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending       <= 1'b0;
      link_wait     <= 1'b0;
      read_done     <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      link_wait     <= link_ren;
      read_done     <= read_enable;
      release_valid <= link_ren;
      if (lookup) begin
        pending <= 1'b1;
      end else if (read_enable && last_cell) begin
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
    link_slice     <= link_cell[1:0];
    link_bytes     <= expect_bytes;
    link_eop       <= expect_eop;
    release_cell   <= link_cell;
    release_chan   <= walk ? chan : head.chan;
    read_tag.chan  <= chan;
    read_tag.sop   <= burst_start & packet_start;
    read_tag.eop   <= last_cell & packet_end;
    read_tag.first <= burst_start;
    read_tag.last  <= last_cell;
    read_tag.bytes <= last_cell ? last_bytes : 7'(CELL_BYTES);
  end

  // ODD PHASE
  assign link_entry = link_rdata[{link_slice, 4'd0} +: 16];

  always_ff @(posedge clk_core) begin
    if (from_first) begin
      read_cell <= head_start;
    end else if (link_wait) begin
      read_cell <= link_entry[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_err <= 1'b0;
    end else begin
      link_err <= link_wait & ((link_entry[14:8] != link_bytes) | (link_entry[15] != link_eop));
    end
  end

  // START CELLS
  // A first cell is written on a rise edge and a burst closes on a middle
  // edge, so the two writers share one gate per entry.
  assign start_write  = first_write | close_valid;
  assign start_chan   = close_valid ? chan : first_chan;
  assign start_cell   = close_valid ? read_cell : first_cell;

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

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        prev_valid[i] <= 1'b0;
      end else if (close_valid && start_select[i]) begin
        prev_valid[i] <= 1'b1;
      end
    end

    assign start_entries[i] = {prev_valid[i], start};
  end

  // CHECKS
  lookup_with_cells : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !lookup || head.cells != 4'd0);

  first_apart_from_close : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(first_write && close_valid));

  // A start entry holds a first cell only while no burst of its channel has
  // closed.
  first_before_close : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !first_write || !prev_valid[first_chan]);

endmodule
