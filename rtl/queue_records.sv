// Packet records, kept at the EOP cell of each packet.
module queue_records
  import ilkn_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,

  // WRITE PORTS
  input  logic                new_valid,      // record of a newly enqueued EOP cell
  input  logic [7:0]          new_cell,
  input  logic [POS_BITS-1:0] new_pos,
  input  logic                link_valid,     // the next EOP of the channel is linked
  input  logic [7:0]          link_cell,
  input  logic [7:0]          link_next,

  // READ PORTS
  input  logic [7:0]          a_cell,
  output logic [POS_BITS-1:0] a_pos,
  output logic [7:0]          a_next,
  output logic                a_link,
  input  logic [7:0]          b_cell,
  output logic [POS_BITS-1:0] b_pos,
  output logic [7:0]          b_next,
  output logic                b_link,
  input  logic [7:0]          pass_cell,
  output logic                pass_link
);

  localparam int RECORD_BITS = POS_BITS + 9;

  logic [CELLS-1:0]                  new_select;
  logic [CELLS-1:0]                  link_select;
  logic [CELLS-1:0][RECORD_BITS-1:0] records;
  logic [CELLS-1:0]                  link;

  // WRITES
  // The position is written with a new record and the next cell with its
  // link, so each has its own gate. Both writes can fall on one edge, for
  // two different cells, and the link flag takes both as plain enables.
  queue_decode u_new_decode (
    .enable (new_valid),
    .index  (new_cell),
    .select (new_select)
  );

  queue_decode u_link_decode (
    .enable (link_valid),
    .index  (link_cell),
    .select (link_select)
  );

  for (genvar i = 0; i < CELLS; i++) begin : cells
    logic                pos_clk;
    logic                next_clk;
    logic [POS_BITS-1:0] pos;
    logic [7:0]          next;

    clock_gate u_pos_gate (
      .clk         (clk_core),
      .enable      (new_select[i]),
      .test_enable (scan_en),
      .gclk        (pos_clk)
    );

    always_ff @(posedge pos_clk) begin
      pos <= new_pos;
    end

    clock_gate u_next_gate (
      .clk         (clk_core),
      .enable      (link_select[i]),
      .test_enable (scan_en),
      .gclk        (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next <= link_next;
    end

    always_ff @(posedge clk_core) begin
      if (new_select[i]) begin
        link[i] <= 1'b0;
      end else if (link_select[i]) begin
        link[i] <= 1'b1;
      end
    end

    assign records[i] = {pos, next, link[i]};
  end

  // READS
  queue_read_port #(.WIDTH(RECORD_BITS)) u_a_port (
    .entries (records),
    .index   (a_cell),
    .value   ({a_pos, a_next, a_link})
  );

  queue_read_port #(.WIDTH(RECORD_BITS)) u_b_port (
    .entries (records),
    .index   (b_cell),
    .value   ({b_pos, b_next, b_link})
  );

  queue_read_port #(.WIDTH(1)) u_pass_port (
    .entries (link),
    .index   (pass_cell),
    .value   (pass_link)
  );

  // CHECKS
  distinct_writes : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(new_valid && link_valid && new_cell == link_cell));

endmodule
