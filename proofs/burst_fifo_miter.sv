// Original and mutated burst queue side by side, compared at their ports.
module burst_fifo_miter
  import ilkn_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       push,
  input  burst_t     push_burst,
  input  logic [7:0] push_start,
  input  logic       pop,
  input  logic       cell_read,
  input  logic       patch_valid,
  input  logic [7:0] patch_chan,
  input  logic [7:0] patch_cell
);

  logic       head_valid [2];
  burst_t     head [2];
  logic [7:0] head_start [2];
  logic [3:0] free_entries [2];
  logic [4:0] free_cells [2];

  queue_burst_fifo u_original (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .push         (push),
    .push_burst   (push_burst),
    .push_start   (push_start),
    .pop          (pop),
    .cell_read    (cell_read),
    .patch_valid  (patch_valid),
    .patch_chan   (patch_chan),
    .patch_cell   (patch_cell),
    .head_valid   (head_valid[0]),
    .head         (head[0]),
    .head_start   (head_start[0]),
    .free_entries (free_entries[0]),
    .free_cells   (free_cells[0])
  );

  queue_burst_fifo_mutant u_mutant (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .push         (push),
    .push_burst   (push_burst),
    .push_start   (push_start),
    .pop          (pop),
    .cell_read    (cell_read),
    .patch_valid  (patch_valid),
    .patch_chan   (patch_chan),
    .patch_cell   (patch_cell),
    .head_valid   (head_valid[1]),
    .head         (head[1]),
    .head_start   (head_start[1]),
    .free_entries (free_entries[1]),
    .free_cells   (free_cells[1])
  );

  // RESET AT THE START
  logic started = 1'b0;
  logic popped;                     // the last edge popped, or found the queue empty

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    popped <= pop | ~head_valid[0];
  end

  // ENVIRONMENT
  // The scheduler pushes only what fits, and the dequeue pops only a valid
  // head. A patch comes on the edge after the read that closed a burst, and
  // that read looks up the next head whenever there is one.
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
    if (rst_core_n) begin
      assume (!push || (free_entries[0] != 4'd0 && free_cells[0] >= 5'(push_burst.cells) && push_burst.cells != 4'd0));
      assume (!pop || head_valid[0]);
      assume (!patch_valid || (started && popped));
    end
  end

  // PORTS AGREE
  always_comb begin
    if (started && rst_core_n) begin
      assert (head_valid[0] == head_valid[1]);
      assert (free_entries[0] == free_entries[1]);
      assert (free_cells[0] == free_cells[1]);
      assert (!head_valid[0] || (head[0] == head[1] && head_start[0] == head_start[1]));
    end
  end

endmodule
