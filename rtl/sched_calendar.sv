// Active and shadow calendars, the slot pointer and the swap at calendar wrap.
module sched_calendar (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clear_done,

  // REGISTER SIDE
  input  logic [8:0] cal_len_shadow,
  input  logic       swap_arm,
  output logic       swap_armed,
  output logic       cal_active,
  output logic       cal_ready,
  output logic [8:0] cal_len_active,
  input  logic       cal_req,
  input  logic       cal_write,
  input  logic [7:0] cal_slot,
  input  logic [8:0] cal_wdata,
  output logic       cal_ack,
  output logic [8:0] cal_rdata,
  output logic       cal_written,    // the shadow macro takes cal_wdata on this edge

  // SLOT IN S1
  output logic       wrapping,       // the last slot of the active calendar is read on this edge
  output logic       swapping,       // and the calendars swap on it
  output logic       slot_valid,
  output logic [7:0] slot_chan
);

  logic [7:0]  slot;
  logic [8:0]  slot_count;
  logic        wrap;
  logic        swap_now;
  logic        access_start;
  logic        access_taken;
  logic        ack_read;
  logic        ack_macro;
  logic        read_zero;            // S1 reads macro 0
  logic        read_one;             // S1 reads macro 1
  logic [31:0] macro_rdata [0:1];
  logic [8:0]  read_slot;
  logic [8:0]  ack_slot;

  // SLOT POINTER (S0)
  // Before the first swap the pointer rests at 0 and every cycle counts as a
  // wrap, so an armed swap completes as soon as the context clear is done.
  assign slot_count = {1'b0, slot} + 9'd1;
  assign wrap = ~cal_ready | (slot_count == cal_len_active);
  assign swap_now = swap_armed & wrap & clear_done;
  assign wrapping = wrap & cal_ready;
  assign swapping = swap_now & cal_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot <= 8'd0;
    end else if (wrap) begin
      slot <= 8'd0;
    end else begin
      slot <= slot_count[7:0];
    end
  end

  // SWAP
  // A SWAP write while a swap is armed leaves it armed once.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      swap_armed <= 1'b0;
      cal_active <= 1'b0;
      cal_ready <= 1'b0;
      cal_len_active <= 9'd0;
    end else begin
      swap_armed <= swap_armed ? ~swap_now : swap_arm;
      if (swap_now) begin
        cal_active <= ~cal_active;
        cal_ready <= 1'b1;
        cal_len_active <= cal_len_shadow;
      end
    end
  end

  // SHADOW ACCESS
  // An access waits while a swap is armed, so it always lands in the macro
  // that is shadow after the swap. It is taken once and the request must fall
  // before the next one is taken.
  assign access_start = cal_req & ~access_taken & ~swap_armed;
  assign cal_written = access_start & cal_write;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_taken <= 1'b0;
      cal_ack <= 1'b0;
      ack_read <= 1'b0;
    end else begin
      access_taken <= cal_req & (access_taken | access_start);
      cal_ack <= access_start;
      ack_read <= access_start & ~cal_write;
    end
  end

  always_ff @(posedge clk_core) begin
    ack_macro <= ~cal_active;
  end

  // MACROS
  for (genvar index = 0; index < 2; index++) begin : g_macro
    logic       active;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign active = cal_active == index[0];
    assign enable = active ? cal_ready : access_start;
    assign write = ~active & cal_write;
    assign address = active ? slot : cal_slot;

    cal_ram u_cal (
      .clk   (clk_core),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata ({23'd0, cal_wdata}),
      .rdata (macro_rdata[index])
    );
  end

  // SLOT READ (S1)
  // The selects are registered and both are low before the first swap, so
  // the slot is zero until a calendar runs and a single AND-OR level stands
  // between the macro and the read ports of S1.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_zero <= 1'b0;
      read_one <= 1'b0;
    end else begin
      read_zero <= cal_ready & ~cal_active;
      read_one <= cal_ready & cal_active;
    end
  end

  assign read_slot = ({9{read_zero}} & macro_rdata[0][8:0]) | ({9{read_one}} & macro_rdata[1][8:0]);
  assign slot_valid = read_slot[8];
  assign slot_chan = read_slot[7:0];

  // READ DATA
  assign ack_slot = ack_macro ? macro_rdata[1][8:0] : macro_rdata[0][8:0];
  assign cal_rdata = ack_read ? ack_slot : 9'd0;

  // CHECKS
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !cal_ack || ack_macro != cal_active);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !cal_ready || {1'b0, slot} < cal_len_active);

endmodule
