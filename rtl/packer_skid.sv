// Cell buffer in front of the word placement, and the ready flag to the dequeue.
module packer_skid #(
  parameter int WIDTH = 554,
  parameter int PORTS = 2,     // cells visible at the head
  parameter int DEPTH = 4      // at most 8
) (
  input  logic                        clk_half,
  input  logic                        rst_half_n,
  input  logic                        scan_en,
  input  logic                        write,
  input  logic [WIDTH-1:0]            write_data,
  input  logic                        advance,
  input  logic [1:0]                  pops,
  output logic [3:0]                  count,
  output logic [PORTS-1:0][WIDTH-1:0] head,
  output logic                        pk_ready
);

  // Pointers are just wide enough for the entries, so the head muxes are
  // plain trees.
  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int SLOTS = 1 << POINTER_BITS;

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;

  // ENTRIES
  // Entries are written in arrival order whatever the output does, so
  // pcs_ready never reaches their clock gates.
  logic [WIDTH-1:0] stored [SLOTS];

  for (genvar e = 0; e < SLOTS; e++) begin : entries
    if (e < DEPTH) begin : used
      logic             load;
      logic             entry_clk;
      logic [WIDTH-1:0] data;

      assign load = write && write_ptr == POINTER_BITS'(e);

      clock_gate u_gate (
        .clk         (clk_half),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= write_data;
      end

      assign stored[e] = data;
    end else begin : unused
      assign stored[e] = '0;
    end
  end

  // HEAD CELLS
  function automatic logic [POINTER_BITS-1:0] wrap(logic [3:0] sum);
    return (sum >= 4'(DEPTH)) ? POINTER_BITS'(sum - 4'(DEPTH)) : POINTER_BITS'(sum);
  endfunction

  for (genvar k = 0; k < PORTS; k++) begin : ports
    assign head[k] = stored[wrap(4'(read_ptr) + 4'(k))];
  end

  // POINTERS
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  assign write_next = wrap(4'(write_ptr) + 4'd1);
  assign read_next  = wrap(4'(read_ptr) + {2'b00, pops});

  // READY
  // A cell granted by the next pk_ready reaches an entry two edges later,
  // behind the cell now in the read register and the one granted in this
  // cycle. Both outcomes of the output are prepared, so pcs_ready only
  // selects between them.
  logic [3:0] count_hold;
  logic [3:0] count_advance;
  logic       ready_hold;
  logic       ready_advance;

  assign count_hold    = count + 4'(write);
  assign count_advance = count_hold - {2'b00, pops};
  assign ready_hold    = (count_hold + 4'(pk_ready) + 4'd1) <= 4'(DEPTH);
  assign ready_advance = (count_advance + 4'(pk_ready) + 4'd1) <= 4'(DEPTH);

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 4'd0;
      pk_ready  <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_next;
      end
      if (advance) begin
        read_ptr <= read_next;
        count    <= count_advance;
        pk_ready <= ready_advance;
      end else begin
        count    <= count_hold;
        pk_ready <= ready_hold;
      end
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge clk_half) disable iff (!rst_half_n)
    count_hold <= 4'(DEPTH) || (advance && count_advance <= 4'(DEPTH)));

  pops_present : assert property (@(posedge clk_half) disable iff (!rst_half_n)
    {2'b00, pops} <= count);

endmodule
