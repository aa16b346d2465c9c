// S3 burst decision for one channel, and its context if the burst wins.
module sched_decide (
  input  logic        valid,
  input  logic        xon,

  // CONTEXT AFTER THE OLDER DECISIONS
  input  logic [13:0] pos,
  input  logic        mid,
  input  logic [7:0]  done,
  input  logic [7:0]  rec,
  input  logic        rec_valid,

  // COUNTERS OF THE QUEUE
  input  logic [13:0] bytes_in,
  input  logic [7:0]  eops_in,

  // HEAD RECORD
  input  logic [7:0]  record_cell,
  input  logic [13:0] record_pos,
  input  logic [7:0]  record_next,
  input  logic        record_link,
  input  logic        link_prior_valid,    // record write of the cycle before
  input  logic [7:0]  link_prior_cell,
  input  logic [7:0]  link_prior_next,
  input  logic        link_valid,          // record write of this cycle
  input  logic [7:0]  link_cell,
  input  logic [7:0]  link_next,

  // CONFIGURATION
  input  logic [3:0]  burst_max,
  input  logic [8:0]  burst_min,
  input  logic [9:0]  burst_min_cell,      // BurstMin + 64
  input  logic [10:0] full_limit,          // 64 x BurstMax + BurstMin

  // BURST QUEUE
  input  logic        room_entry,
  input  logic        room_full,           // a burst of BurstMax cells fits
  input  logic [4:0]  free_cells,
  input  logic [3:0]  queued_cells,        // cells of the burst in S4

  // DECISION
  output logic        asks,                // a burst is due if the burst queue takes it
  output logic        win,
  output logic        pass,
  output logic        successor_read,
  output logic [7:0]  successor_cell,      // successor of the head record, if it passes
  output logic [3:0]  cells,
  output logic [6:0]  last_bytes,
  output logic        sop,
  output logic        eop,

  // CONTEXT IF THE BURST WINS
  output logic [13:0] won_pos,
  output logic        won_mid,
  output logic [7:0]  won_done,
  output logic [7:0]  won_rec,
  output logic        won_rec_valid
);

  logic        eop_buffered;
  logic        avail_full;
  logic        left_over_max;
  logic        left_full;
  logic        short_burst;
  logic [5:0]  left_low;
  logic        left_borrow_unused;
  logic        fits_final;
  logic        fits_short;
  logic        record_ready;
  logic        cut_win;
  logic        final_win;
  logic        full_win;
  logic        short_win;
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  final_span;             // cells in bits 9:6
  logic [9:0]  short_span;
  logic [13:0] min_end_before;         // upper bits only
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] min_end;
  logic        min_end_unused;
  logic        min_end_before_unused;
  logic [5:0]  offset_unused;
  logic        offset_borrow;
  logic [13:0] short_pos;
  logic [7:0]  full_high;
  logic        full_carry_unused;
  logic [13:0] full_pos;
  logic        prior_hit;
  logic        current_hit;
  logic        successor_valid;

  // EOPS BUFFERED PAST THE SCHEDULED POSITION
  assign eop_buffered = eops_in != done;

  // CUT-THROUGH TEST
  sched_at_least #(
    .WIDTH (14)
  ) u_avail_full (
    .minuend    (bytes_in),
    .subtrahend (pos),
    .limit      ({3'b000, full_limit}),
    .at_least   (avail_full)
  );

  // HEAD PACKET LEFT
  sched_at_least #(
    .WIDTH (14)
  ) u_left_over_max (
    .minuend    (record_pos),
    .subtrahend (pos),
    .limit      ({4'b0000, burst_max, 6'b000001}),
    .at_least   (left_over_max)
  );

  sched_at_least #(
    .WIDTH (14)
  ) u_left_full (
    .minuend    (record_pos),
    .subtrahend (pos),
    .limit      ({3'b000, full_limit}),
    .at_least   (left_full)
  );

  assign eop = eop_buffered & ~left_over_max;
  assign short_burst = eop_buffered & left_over_max & ~left_full;

  // BURST QUEUE FIT
  // With room the free cells less those of the burst in S4, a final burst
  // fits when left - 1 < 64 x room and a shortened one when
  // left - BurstMin - 64 < 64 x room.
  sched_fit_test u_fits_final (
    .record_pos   (record_pos[11:0]),
    .pos          (pos[11:0]),
    .offset       (10'd1),
    .free_cells   (free_cells),
    .queued_cells (queued_cells),
    .fits         (fits_final)
  );

  sched_fit_test u_fits_short (
    .record_pos   (record_pos[11:0]),
    .pos          (pos[11:0]),
    .offset       (burst_min_cell),
    .free_cells   (free_cells),
    .queued_cells (queued_cells),
    .fits         (fits_short)
  );

  // WIN
  assign asks = valid & xon & (eop_buffered | avail_full);
  assign record_ready = valid & xon & room_entry & eop_buffered;
  assign cut_win = valid & xon & room_entry & ~eop_buffered & avail_full & room_full;
  assign final_win = record_ready & ~left_over_max & fits_final;
  assign full_win = record_ready & left_full & room_full;
  assign short_win = record_ready & left_over_max & ~left_full & fits_short;
  assign win = cut_win | final_win | full_win | short_win;
  assign pass = final_win;

  // BURST
  // A final burst carries ceil(left / 64) cells and a shortened one
  // floor((left - BurstMin) / 64). Both spans stay below 1024 where they are
  // used, so ten bits of the difference are enough. 961 is -63 modulo 1024.
  sched_subtract_two #(
    .WIDTH (10)
  ) u_final_span (
    .a          (record_pos[9:0]),
    .b          (pos[9:0]),
    .c          (10'd961),
    .difference (final_span)
  );

  sched_subtract_two #(
    .WIDTH (10)
  ) u_short_span (
    .a          (record_pos[9:0]),
    .b          (pos[9:0]),
    .c          ({1'b0, burst_min}),
    .difference (short_span)
  );

  prefix_add #(
    .WIDTH    (6),
    .SUBTRACT (1'b1)
  ) u_left_low (
    .a         (record_pos[5:0]),
    .b         (pos[5:0]),
    .carry_in  (1'b0),
    .sum       (left_low),
    .carry_out (left_borrow_unused)
  );

  assign cells = eop ? final_span[9:6] : (short_burst ? short_span[9:6] : burst_max);
  assign last_bytes = eop ? {left_low == 6'd0, left_low} : 7'd64;
  assign sop = ~mid;

  // SHORTENED BURST END
  // The end is (record pos - BurstMin) - ((record pos - BurstMin - pos) mod 64).
  // Its low six bits are those of pos, and its upper bits are those of
  // record pos - BurstMin, less one where the low six bits borrow.
  prefix_add #(
    .WIDTH    (14),
    .SUBTRACT (1'b1)
  ) u_min_end (
    .a         (record_pos),
    .b         ({5'b00000, burst_min}),
    .carry_in  (1'b0),
    .sum       (min_end),
    .carry_out (min_end_unused)
  );

  prefix_add #(
    .WIDTH    (14),
    .SUBTRACT (1'b1)
  ) u_min_end_before (
    .a         (record_pos),
    .b         ({4'b0000, burst_min_cell}),
    .carry_in  (1'b0),
    .sum       (min_end_before),
    .carry_out (min_end_before_unused)
  );

  prefix_add #(
    .WIDTH    (6),
    .SUBTRACT (1'b1)
  ) u_offset (
    .a         (min_end[5:0]),
    .b         (pos[5:0]),
    .carry_in  (1'b0),
    .sum       (offset_unused),
    .carry_out (offset_borrow)
  );

  assign short_pos = {offset_borrow ? min_end_before[13:6] : min_end[13:6], pos[5:0]};

  // FULL BURST END
  prefix_add #(
    .WIDTH    (8),
    .SUBTRACT (1'b0)
  ) u_full_end (
    .a         (pos[13:6]),
    .b         ({4'b0000, burst_max}),
    .carry_in  (1'b0),
    .sum       (full_high),
    .carry_out (full_carry_unused)
  );

  assign full_pos = {full_high, pos[5:0]};

  // SUCCESSOR OF THE HEAD RECORD
  // A link written in this cycle or the one before is not yet in the record
  // read of S2, so it is taken from the record write itself.
  assign prior_hit = link_prior_valid & (link_prior_cell == record_cell);
  assign current_hit = link_valid & (link_cell == record_cell);
  assign successor_valid = record_link | prior_hit | current_hit;
  assign successor_cell = record_link ? record_next : (prior_hit ? link_prior_next : link_next);
  assign successor_read = record_link;

  // CONTEXT IF THE BURST WINS
  assign won_pos = eop ? record_pos : (short_burst ? short_pos : full_pos);
  assign won_mid = ~eop;
  assign won_done = eop ? done + 8'd1 : done;
  assign won_rec = eop ? successor_cell : rec;
  assign won_rec_valid = eop ? successor_valid : rec_valid;

endmodule
