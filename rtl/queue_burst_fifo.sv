// Burst queue between the scheduler's S4 register and the dequeue.
module queue_burst_fifo
  import ilkn_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,

  // PUSH FROM S4
  input  logic       push,
  input  burst_t     push_burst,
  input  logic [7:0] push_start,      // first cell of the burst, as the start entry holds it

  // DEQUEUE
  input  logic       pop,
  input  logic       cell_read,       // one reserved cell left the buffer
  input  logic       patch_valid,     // bursts of patch_chan start at patch_cell, on this rise edge
  input  logic [7:0] patch_chan,
  input  logic [7:0] patch_cell,
  output logic       head_valid,
  output burst_t     head,
  output logic [7:0] head_start,

  // SCHEDULER
  output logic [3:0] free_entries,
  output logic [4:0] free_cells
);

  typedef struct packed {
    burst_t     burst;
    logic [7:0] start;
  } entry_t;

  entry_t [BQ_ENTRIES-1:0] entry;
  entry_t [BQ_ENTRIES-1:0] updated;
  entry_t [BQ_ENTRIES-1:0] shifted;
  entry_t                  incoming;
  logic [3:0]              used;         // BQ_ENTRIES - free_entries
  logic                    incoming_moves;

  assign head_valid = (used != 4'd0);
  assign head       = entry[0].burst;
  assign head_start = entry[0].start;

  // START CELLS
  // A burst that ends on a linked cell moves the start of every waiting
  // burst of its channel to the cell after it, on a rise edge. A burst pushed
  // on that edge looked its start up before the start entry was written, so
  // it is corrected too. A head popped on that edge keeps its old start, and
  // the dequeue takes the new one from the link.
  assign incoming_moves = patch_valid & (push_burst.chan == patch_chan);
  assign shifted        = {entry_t'('0), updated[BQ_ENTRIES-1:1]};
  assign incoming.burst = push_burst;
  assign incoming.start = incoming_moves ? patch_cell : push_start;

  // ENTRIES
  // Entry 0 is always the head, so the dequeue sees it without a read mux.
  for (genvar i = 0; i < BQ_ENTRIES; i++) begin : slots
    entry_t current;
    logic   moves;

    assign current          = entry[i];
    assign moves            = patch_valid & (current.burst.chan == patch_chan);
    assign updated[i].burst = current.burst;
    assign updated[i].start = moves ? patch_cell : current.start;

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

endmodule
