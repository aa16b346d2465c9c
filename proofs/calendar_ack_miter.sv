// Register block and calendar, original and mutated side by side, compared at their ports.
module calendar_ack_miter
  import ilkn_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clear_done,
  input  logic        req,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  input  logic        bytes_err,
  input  logic        frame_err,
  input  logic        overflow_err,
  input  logic        link_err,
  input  logic [8:0]  free_cells,
  input  logic [31:0] macro_data [2]
);

  logic        ack [2];
  logic [31:0] ack_rdata [2];
  logic [1:0]  ack_status [2];
  burst_cfg_t  cfg [2];
  logic [8:0]  cal_len_shadow [2];
  logic        swap_arm [2];
  logic        swap_armed [2];
  logic        cal_active [2];
  logic        cal_ready [2];
  logic [8:0]  cal_len_active [2];
  logic        cal_req [2];
  logic        cal_write [2];
  logic [7:0]  cal_slot [2];
  logic [8:0]  cal_wdata [2];
  logic        cal_ack [2];
  logic [8:0]  cal_rdata [2];
  logic        wrapping [2];
  logic        slot_valid [2];
  logic [7:0]  slot_chan [2];

  for (genvar copy = 0; copy < 2; copy++) begin : pair
    regs u_regs (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .req            (req),
      .req_addr       (req_addr),
      .req_wdata      (req_wdata),
      .req_write      (req_write),
      .ack            (ack[copy]),
      .ack_rdata      (ack_rdata[copy]),
      .ack_status     (ack_status[copy]),
      .cfg            (cfg[copy]),
      .cal_len_shadow (cal_len_shadow[copy]),
      .swap_arm       (swap_arm[copy]),
      .swap_armed     (swap_armed[copy]),
      .cal_active     (cal_active[copy]),
      .cal_ready      (cal_ready[copy]),
      .cal_len_active (cal_len_active[copy]),
      .cal_req        (cal_req[copy]),
      .cal_write      (cal_write[copy]),
      .cal_slot       (cal_slot[copy]),
      .cal_wdata      (cal_wdata[copy]),
      .cal_ack        (cal_ack[copy]),
      .cal_rdata      (cal_rdata[copy]),
      .bytes_err      (bytes_err),
      .frame_err      (frame_err),
      .overflow_err   (overflow_err),
      .link_err       (link_err),
      .free_cells     (free_cells)
    );
  end

  sched_calendar u_original (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clear_done     (clear_done),
    .cal_len_shadow (cal_len_shadow[0]),
    .swap_arm       (swap_arm[0]),
    .swap_armed     (swap_armed[0]),
    .cal_active     (cal_active[0]),
    .cal_ready      (cal_ready[0]),
    .cal_len_active (cal_len_active[0]),
    .cal_req        (cal_req[0]),
    .cal_write      (cal_write[0]),
    .cal_slot       (cal_slot[0]),
    .cal_wdata      (cal_wdata[0]),
    .cal_ack        (cal_ack[0]),
    .cal_rdata      (cal_rdata[0]),
    .wrapping       (wrapping[0]),
    .slot_valid     (slot_valid[0]),
    .slot_chan      (slot_chan[0])
  );

  sched_calendar_mutant u_mutant (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clear_done     (clear_done),
    .cal_len_shadow (cal_len_shadow[1]),
    .swap_arm       (swap_arm[1]),
    .swap_armed     (swap_armed[1]),
    .cal_active     (cal_active[1]),
    .cal_ready      (cal_ready[1]),
    .cal_len_active (cal_len_active[1]),
    .cal_req        (cal_req[1]),
    .cal_write      (cal_write[1]),
    .cal_slot       (cal_slot[1]),
    .cal_wdata      (cal_wdata[1]),
    .cal_ack        (cal_ack[1]),
    .cal_rdata      (cal_rdata[1]),
    .wrapping       (wrapping[1]),
    .slot_valid     (slot_valid[1]),
    .slot_chan      (slot_chan[1])
  );

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // Registers without a reset start equal in both copies.
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
      assume (pair[0].u_regs.u_req_sync.u_stage1.state == pair[1].u_regs.u_req_sync.u_stage1.state);
      assume (pair[0].u_regs.u_req_sync.u_stage2.state == pair[1].u_regs.u_req_sync.u_stage2.state);
      assume (pair[0].u_regs.cmd_addr == pair[1].u_regs.cmd_addr);
      assume (pair[0].u_regs.cmd_wdata == pair[1].u_regs.cmd_wdata);
      assume (pair[0].u_regs.cmd_short == pair[1].u_regs.cmd_short);
      assume (pair[0].u_regs.cmd_write == pair[1].u_regs.cmd_write);
      assume (ack_rdata[0] == ack_rdata[1]);
      assume (ack_status[0] == ack_status[1]);
      assume (u_original.ack_macro == u_mutant.ack_macro);
    end
  end

  // MACRO ACCESSES
  // The macros are cut out and both copies read the same free data, which
  // holds as long as each macro sees the same accesses, or the mutant repeats
  // on the next edge the access that both made on the edge before. A repeated
  // read leaves the array and the output as they were, and so does a
  // repeated write.
  logic [18:0] access [2][2];
  logic [18:0] last_access [2];
  logic        last_same [2];

  for (genvar index = 0; index < 2; index++) begin : macros
    assign access[0][index] = {u_original.g_macro[index].enable, u_original.g_macro[index].write, u_original.g_macro[index].address, u_original.cal_wdata};
    assign access[1][index] = {u_mutant.g_macro[index].enable, u_mutant.g_macro[index].write, u_mutant.g_macro[index].address, u_mutant.cal_wdata};

    logic enabled [2];
    logic same;
    logic repeated;

    assign enabled[0] = access[0][index][18];
    assign enabled[1] = access[1][index][18];
    assign same = (enabled[0] == enabled[1]) && (!enabled[0] || access[0][index] == access[1][index]);
    assign repeated = enabled[1] && !enabled[0] && last_same[index] && last_access[index] == access[1][index];

    always_ff @(posedge clk_core) begin
      last_access[index] <= access[1][index];
      last_same[index] <= same;
    end

    always_comb begin
      if (started) begin
        assert (same || repeated);
      end
    end
  end

  // PORTS AGREE
  always_comb begin
    if (started) begin
      assert (ack[0] == ack[1]);
      assert (ack_rdata[0] == ack_rdata[1]);
      assert (ack_status[0] == ack_status[1]);
      assert (cfg[0] == cfg[1]);
      assert (cal_len_shadow[0] == cal_len_shadow[1]);
      assert (swap_armed[0] == swap_armed[1]);
      assert (cal_active[0] == cal_active[1]);
      assert (cal_ready[0] == cal_ready[1]);
      assert (cal_len_active[0] == cal_len_active[1]);
      assert (wrapping[0] == wrapping[1]);
      assert (slot_valid[0] == slot_valid[1]);
      assert (slot_chan[0] == slot_chan[1]);
    end
  end

endmodule
