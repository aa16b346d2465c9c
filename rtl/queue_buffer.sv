// Packet buffer of eight macros, and the tags of the cell being read.
module queue_buffer
  import ilkn_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic [1:0]    phase,

  // WRITE, ODD PHASES
  input  logic [1023:0] seg_data,
  input  logic          write_enable,
  input  logic [7:0]    write_cell,

  // READ, EVEN PHASES
  input  logic          read_enable,
  input  logic [7:0]    read_cell,
  input  cell_tag_t     read_tag,
  input  logic          read_done,       // a cell was read on the last edge

  // TO THE PACKER READ REGISTER
  output logic          rd_valid,
  output logic [511:0]  rd_data,
  output cell_tag_t     rd_tag
);

  logic         odd;
  logic         enable;
  logic [7:0]   address;
  logic [511:0] write_data;

  // SEGMENT MUX
  assign write_data = phase[1] ? seg_data[1023:512] : seg_data[511:0];

  // MACROS
  // The single port writes on rise edges and reads on middle edges. The
  // outputs keep the read data through the write and go to the packer
  // without a register.
  assign odd     = phase[0];
  assign enable  = odd ? write_enable : read_enable;
  assign address = odd ? write_cell : read_cell;

  for (genvar w = 0; w < WORDS; w++) begin : words
    buf_ram u_ram (
      .clk   (clk_core),
      .ce    (enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[64*w +: 64]),
      .rdata (rd_data[64*w +: 64])
    );
  end

  // VALID AND TAGS
  // Both load on middle edges only, so they are steady when clk_half rises.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_valid <= 1'b0;
    end else if (!odd) begin
      rd_valid <= read_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!odd) begin
      rd_tag <= read_tag;
    end
  end

  // CHECKS
  // The dequeue reloads its tag register on every edge, but the value moves
  // only on middle edges, and the tag of a cell is already presented in the
  // even phase that reads it. A dequeue tag that changed on the read edge
  // would leave the wrong tag in this register.
  tag_before_read : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !read_done || rd_tag == read_tag);

endmodule
