// Configuration and status registers and the clk_core side of the ring handshake.
module regs
  import ilkn_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  // RING HANDSHAKE
  input  logic        req,
  input  logic [15:0] req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,      // bits 31:20 and 15:13 are written to no register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic [1:0]  ack_status,

  // SCHEDULER
  output burst_cfg_t  cfg,
  output logic [8:0]  cal_len_shadow,
  output logic        swap_arm,
  input  logic        swap_armed,
  input  logic        cal_active,
  input  logic        cal_ready,
  input  logic [8:0]  cal_len_active,
  output logic        cal_req,
  output logic        cal_write,
  output logic [7:0]  cal_slot,
  output logic [8:0]  cal_wdata,
  input  logic        cal_ack,
  input  logic [8:0]  cal_rdata,

  // STATUS SOURCES
  input  logic        bytes_err,
  input  logic        frame_err,
  input  logic        overflow_err,
  input  logic        link_err,
  input  logic [8:0]  free_cells
);

  localparam logic [31:0] ID_VALUE = 32'h494C4B01;

  localparam logic [1:0] DONE        = 2'b00;
  localparam logic [1:0] NO_REGISTER = 2'b01;
  localparam logic [1:0] REJECTED    = 2'b10;

  logic        req_seen;
  logic        capture;
  logic        execute;        // the captured access is carried out on this edge
  logic        abandoned;      // req fell while the calendar access was pending
  logic [15:0] cmd_addr;
  logic [12:0] cmd_wdata;
  logic [3:0]  cmd_short;      // BURST bits 19:16
  logic        cmd_write;
  logic [4:0]  status;

  sync_2ff u_req_sync (
    .clk (clk_core),
    .d   (req),
    .q   (req_seen)
  );

  // COMMAND CAPTURE
  // The ring data is copied once, under the synchronized request, and the
  // access works on the copy. The copy also holds a calendar access that
  // outlives its request across a ring reset.
  assign capture = rst_core_n && req_seen && !execute && !cal_req && !ack;

  always_ff @(posedge clk_core) begin
    if (capture) begin
      cmd_addr  <= req_addr;
      cmd_wdata <= req_wdata[12:0];
      cmd_short <= req_wdata[19:16];
      cmd_write <= req_write;
    end
  end

  // ADDRESS DECODE
  logic sel_id;
  logic sel_ctrl;
  logic sel_len;
  logic sel_burst;
  logic sel_status;
  logic sel_free;
  logic sel_cal;

  assign sel_id     = cmd_addr == 16'h0000;
  assign sel_ctrl   = cmd_addr == 16'h0004;
  assign sel_len    = cmd_addr == 16'h0008;
  assign sel_burst  = cmd_addr == 16'h000C;
  assign sel_status = cmd_addr == 16'h0010;
  assign sel_free   = cmd_addr == 16'h0014;
  assign sel_cal    = cmd_addr[15:10] == 6'd1 && cmd_addr[1:0] == 2'd0;

  // WRITE CHECKS
  logic [3:0] new_max;
  logic [8:0] new_min;
  logic [3:0] new_short;
  logic [8:0] new_len;
  logic       burst_legal;
  logic       len_legal;

  assign new_max   = cmd_wdata[3:0];
  assign new_min   = cmd_wdata[12:4];
  assign new_short = cmd_short;
  assign new_len   = cmd_wdata[8:0];

  assign burst_legal = new_max >= 4'd2 && new_min <= {new_max[3:1], 6'd0} && new_short >= 4'd4 && new_short <= 4'd8;
  assign len_legal   = new_len != 9'd0 && new_len <= 9'd256;

  logic write_ctrl;
  logic write_len;
  logic write_burst;
  logic write_status;
  logic rejected;

  assign write_ctrl   = execute && cmd_write && sel_ctrl;
  assign write_len    = execute && cmd_write && sel_len;
  assign write_burst  = execute && cmd_write && sel_burst;
  assign write_status = execute && cmd_write && sel_status;
  assign rejected     = (write_burst && !burst_legal) || (write_len && !len_legal);

  // READ DATA AND RESPONSE STATUS
  logic [31:0] read_data;
  logic [1:0]  access_status;

  always_comb begin
    case (cmd_addr)
      16'h0000: read_data = ID_VALUE;
      16'h0004: read_data = {29'd0, cal_ready, cal_active, swap_armed};
      16'h0008: read_data = {7'd0, cal_len_active, 7'd0, cal_len_shadow};
      16'h000C: read_data = {12'd0, cfg.burst_short, 3'd0, cfg.burst_min, cfg.burst_max};
      16'h0010: read_data = {27'd0, status};
      16'h0014: read_data = {23'd0, free_cells};
      default:  read_data = 32'd0;
    endcase
  end

  always_comb begin
    if (!(sel_id || sel_ctrl || sel_len || sel_burst || sel_status || sel_free)) begin
      access_status = NO_REGISTER;
    end else if (rejected) begin
      access_status = REJECTED;
    end else begin
      access_status = DONE;
    end
  end

  // REGISTERS
  // An error pulse wins over a clear of its STATUS bit on the same edge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg.burst_max   <= 4'd4;
      cfg.burst_min   <= 9'd64;
      cfg.burst_short <= 4'd4;
      cal_len_shadow  <= 9'd256;
      status          <= '0;
      swap_arm        <= 1'b0;
    end else begin
      if (write_burst && burst_legal) begin
        cfg.burst_max   <= new_max;
        cfg.burst_min   <= new_min;
        cfg.burst_short <= new_short;
      end
      if (write_len && len_legal) begin
        cal_len_shadow <= new_len;
      end
      status   <= (status & ~(write_status ? cmd_wdata[4:0] : 5'd0)) | {link_err, rejected, overflow_err, frame_err, bytes_err};
      swap_arm <= write_ctrl && cmd_wdata[0];
    end
  end

  // CALENDAR ACCESS
  assign cal_write = cmd_write;
  assign cal_slot  = cmd_addr[9:2];
  assign cal_wdata = cmd_wdata[8:0];

  // HANDSHAKE
  // ack rises only if the request is still up, so an access whose request
  // fell is finished without an answer.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      execute   <= 1'b0;
      cal_req   <= 1'b0;
      abandoned <= 1'b0;
      ack       <= 1'b0;
    end else begin
      execute <= capture;

      if (capture) begin
        abandoned <= 1'b0;
      end else if (cal_req && !req_seen) begin
        abandoned <= 1'b1;
      end

      if (execute && sel_cal) begin
        cal_req <= 1'b1;
      end else if (cal_ack) begin
        cal_req <= 1'b0;
      end

      if (execute && !sel_cal) begin
        ack <= req_seen;
      end else if (cal_req && cal_ack) begin
        ack <= req_seen && !abandoned;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Not reset: the ring may be sampling them while rst_n is asserted.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && execute && !sel_cal) begin
      ack_rdata  <= read_data;
      ack_status <= access_status;
    end else if (rst_core_n && cal_req && cal_ack) begin
      ack_rdata  <= {23'd0, cal_rdata};
      ack_status <= DONE;
    end
  end

  // CHECKS
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (cfg.burst_max >= 4'd2 && cfg.burst_min <= {cfg.burst_max[3:1], 6'd0});
      assert (cfg.burst_short >= 4'd4 && cfg.burst_short <= 4'd8);
      assert (cal_len_shadow != 9'd0 && cal_len_shadow <= 9'd256);
      assert (!(cal_ack && !cal_req));
      assert (!(ack && cal_req));
    end
  end

endmodule
