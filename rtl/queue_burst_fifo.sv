// Burst queue between the scheduler's S4 register and the dequeue.
module queue_burst_fifo
  import ilkn_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,

  // PUSH FROM S4
  input  logic       push,
  input  burst_t     push_burst,
  input  logic [7:0] push_start,      // cell that leads to the first cell of the burst
  input  logic       push_via_link,   // push_start is the previous cell, whose link is read

  // DEQUEUE
  input  logic       pop,
  input  logic       cell_read,       // one reserved cell left the buffer
  input  logic       close_valid,     // a burst ended with close_cell
  input  logic [7:0] close_chan,
  input  logic [7:0] close_cell,
  output logic       head_valid,
  output burst_t     head,
  output logic [7:0] head_start,
  output logic       head_via_link,

  // SCHEDULER
  output logic [3:0] free_entries,
  output logic [4:0] free_cells
);

  typedef struct packed {
    burst_t     burst;
    logic       via_link;
    logic [7:0] start;
  } entry_t;

  entry_t [BQ_ENTRIES-1:0] entry;
  entry_t [BQ_ENTRIES-1:0] updated;
  entry_t [BQ_ENTRIES-1:0] shifted;
  entry_t                  incoming;
  logic [3:0]              used;         // BQ_ENTRIES - free_entries
  logic                    closed;
  logic [7:0]              closed_chan;
  logic [7:0]              closed_cell;

  assign head_valid    = (used != 4'd0);
  assign head          = entry[0].burst;
  assign head_start    = entry[0].start;
  assign head_via_link = entry[0].via_link;

  // START CELLS
  // A burst that ends moves the start of every waiting burst of its channel
  // to its last cell. Bursts end on middle edges and the update lands on the
  // rise edge after, which never pops, so the update stays off the pop path.
  // It also corrects a burst pushed on the middle edge itself, before any
  // lookup can read it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      closed <= 1'b0;
    end else begin
      closed <= close_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    closed_chan <= close_chan;
    closed_cell <= close_cell;
  end

  assign shifted           = {entry_t'('0), updated[BQ_ENTRIES-1:1]};
  assign incoming.burst    = push_burst;
  assign incoming.via_link = push_via_link;
  assign incoming.start    = push_start;

  // ENTRIES
  // Entry 0 is always the head, so the dequeue sees it without a read mux.
  for (genvar i = 0; i < BQ_ENTRIES; i++) begin : slots
    entry_t current;
    logic   moves;

    assign current             = entry[i];
    assign moves               = closed & (current.burst.chan == closed_chan);
    assign updated[i].burst    = current.burst;
    assign updated[i].via_link = current.via_link | moves;
    assign updated[i].start    = moves ? closed_cell : current.start;

    always_ff @(posedge clk_core) begin
      if (push && (pop ? used == 4'(i + 1) : used == 4'(i))) begin
        entry[i] <= incoming;
      end else if (pop) begin
        entry[i] <= shifted[i];
      end else begin
        entry[i] <= updated[i];
      end
    end
  end

  // FREE ENTRIES AND CELLS
  // A burst holds its cells until each one is read from the buffer.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      used         <= '0;
      free_entries <= 4'(BQ_ENTRIES);
      free_cells   <= 5'(BQ_CELLS);
    end else begin
      used         <= used + 4'(push) - 4'(pop);
      free_entries <= free_entries - 4'(push) + 4'(pop);
      free_cells   <= free_cells - (push ? 5'(push_burst.cells) : 5'd0) + 5'(cell_read);
    end
  end

  // CHECKS
  push_fits : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !push || (free_entries != 4'd0 && free_cells >= 5'(push_burst.cells) && push_burst.cells != 4'd0));

  pop_valid : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !pop || head_valid);

  update_without_pop : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(closed && (pop || close_valid)));

endmodule
