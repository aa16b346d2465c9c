// Burst scheduler: calendars, scheduler context, XON state and the decision pipeline.
module sched
  import ilkn_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,           // no clock gate in this unit
  // verilator lint_on UNUSEDSIGNAL

  // FLOW CONTROL FROM THE RECEIVE BLOCK (CLK_HALF)
  input  logic        rx_fc_valid,
  input  logic [3:0]  rx_fc_slice,
  input  logic [15:0] rx_fc_xon,

  // REGISTERS
  // verilator lint_off UNUSEDSIGNAL
  input  burst_cfg_t  cfg,               // BurstShort is the packer's
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]  cal_len_shadow,
  input  logic        swap_arm,
  output logic        swap_armed,
  output logic        cal_active,
  output logic        cal_ready,
  output logic [8:0]  cal_len_active,
  input  logic        cal_req,
  input  logic        cal_write,
  input  logic [7:0]  cal_slot,
  input  logic [8:0]  cal_wdata,
  output logic        cal_ack,
  output logic [8:0]  cal_rdata,

  // QUEUE ARRAYS
  output logic [7:0]  s1_chan,           // registered slot
  input  logic [13:0] s1_bytes_in,
  input  logic [7:0]  s1_eops_in,
  input  logic [7:0]  s1_mailbox,
  output logic [7:0]  s2_rec_a,
  input  logic [13:0] s2_rec_a_pos,
  input  logic [7:0]  s2_rec_a_next,
  input  logic        s2_rec_a_link,
  output logic [7:0]  s2_rec_b,
  input  logic [13:0] s2_rec_b_pos,
  input  logic [7:0]  s2_rec_b_next,
  input  logic        s2_rec_b_link,
  input  logic        rec_wr_valid,
  input  logic [7:0]  rec_wr_cell,
  input  logic [7:0]  rec_wr_next,

  // PASS AND BURST
  output logic        pass_valid,
  output logic [7:0]  pass_chan,
  output logic [7:0]  pass_rec,
  output logic        burst_valid,
  output burst_t      burst,
  input  logic [3:0]  bq_free_entries,
  input  logic [4:0]  bq_free_cells
);

  // Context entry of one channel, two to a macro word:
  // pos 13:0, mid 14, done 22:15, rec 30:23, rec_valid 31.

  // CONFIGURATION
  logic [3:0]  burst_max;
  logic [8:0]  burst_min;
  logic [9:0]  burst_min_cell;       // BurstMin + 64
  logic [10:0] full_limit;           // 64 x BurstMax + BurstMin

  // CONTEXT CLEAR
  logic [6:0]  clear_address;
  logic        clear_done;

  // C
  logic        slot_valid;
  logic [7:0]  slot_chan;
  logic        c_written_word;       // same word as the decision in S4, written on the read edge

  // S1
  logic        s1_valid;
  logic [15:0] s1_xon_slice;         // XON slice of the channel
  logic [63:0] ctx_rdata;
  logic        s1_written_word;
  logic        s1_near_word;         // same word as the decision in S2
  logic        s1_mid_word;          // same word as the decision in S3
  logic        s1_mid_chan;
  logic        s1_far_word;          // same word as the decision in S4
  logic [63:0] s1_read;
  logic [63:0] s1_base;
  logic [8:0]  s1_base_rec;          // rec_valid and rec of the channel
  logic [8:0]  s1_mid_rec;
  logic [8:0]  s1_kept_rec;
  logic [7:0]  s1_head_kept;
  logic [7:0]  s1_head_passed;

  // S2
  logic        s2_valid;
  logic [7:0]  s2_chan;
  logic [15:0] s2_xon_slice;
  logic [13:0] s2_bytes_in;
  logic [7:0]  s2_eops_in;
  logic        s2_near_word;         // same word as the decision in S3
  logic        s2_near_high;         // that decision is on the odd channel
  logic        s2_near_chan;
  logic        s2_near_partner;
  logic        s2_mid_word;          // same word as the decision in S4
  logic [63:0] s2_context;
  logic [63:0] s2_base;
  logic [31:0] s2_base_own;
  logic [31:0] s2_base_partner;
  logic [7:0]  s2_head_kept;         // head record if the decision in S4 did not pass
  logic [7:0]  s2_head_passed;       // head record if it passed
  logic        s2_keep_head;         // complement of pass_valid

  // S3
  logic        s3_valid;
  logic [7:0]  s3_chan;
  logic        s3_xon;
  logic [13:0] s3_bytes_in;
  logic [7:0]  s3_eops_in;
  logic        s3_near_partner;
  logic [31:0] s3_base_own;
  logic [31:0] s3_base_partner;
  logic [7:0]  s3_a_cell;
  logic [13:0] s3_a_pos;
  logic [7:0]  s3_a_next;
  logic        s3_a_link;
  logic [7:0]  s3_b_cell;
  logic [13:0] s3_b_pos;
  logic [7:0]  s3_b_next;
  logic        s3_b_link;
  logic        link_prior_valid;
  logic [7:0]  link_prior_cell;
  logic [7:0]  link_prior_next;
  logic        s3_take_won;
  logic        s3_keep_base;         // complement of s3_take_won
  logic [31:0] s3_own;
  logic [31:0] s3_partner;
  logic        s3_use_b;
  logic        s3_keep_a;            // complement of s3_use_b
  logic        s3_record_known;
  logic [7:0]  s3_record_cell;
  logic [13:0] s3_record_pos;
  logic [7:0]  s3_record_next;
  logic        s3_record_link;
  logic [3:0]  s3_queued_cells;
  logic        s3_room_entry;
  logic        s3_room_full;
  logic        s3_room_spare;        // a BurstMax burst and an entry still fit after a BurstMax burst
  logic        s3_hold_own;
  logic        s3_reserve;
  logic        s3_room_given;
  logic        s3_asks;
  logic        s3_win;
  logic        s3_pass;
  logic        s3_successor_read;
  logic [7:0]  s3_successor_cell;
  logic [3:0]  s3_cells;
  logic [6:0]  s3_last_bytes;
  logic        s3_sop;
  logic        s3_eop;
  logic [13:0] s3_won_pos;
  logic        s3_won_mid;
  logic [7:0]  s3_won_done;
  logic [7:0]  s3_won_rec;
  logic        s3_won_rec_valid;

  // S4 AND S5
  logic        s4_valid;
  logic [6:0]  s4_word_address;
  logic        s4_high;              // the decided channel is the odd one of its word
  logic        s4_win;               // copy of burst_valid for the word merge
  logic [31:0] s4_kept;              // entry if the burst lost
  logic [31:0] s4_won;               // entry if the burst won
  logic [31:0] s4_partner;
  logic [31:0] s4_own;
  logic [63:0] s4_word;
  logic        s4_successor_read;
  logic        s4_asks;
  logic [63:0] s5_word;

  // ROOM HOLD
  logic         wrapping;
  logic [4:0]   wrap_stages;         // bit 4: the last slot of the calendar is in S4
  logic         hold_valid;
  logic [7:0]   hold_chan;
  logic         hold_returned;       // the hold came back to a parked channel
  logic [7:0]   grant_last;          // the last channel granted from the claims, where their search starts
  logic         susp_valid;          // a holder that a return put aside
  logic [7:0]   susp_chan;
  logic [255:0] parked [0:1];        // parked holds, by the macro that may name the channel
  logic [7:0]   scan_chan;           // the parked search, one channel an edge
  logic         scan_hit;            // scan_chan is parked for the shadow macro
  logic         return_ready;        // a parked channel of the macro that the armed swap brings in
  logic         take_return;
  logic         take_resume;
  logic         preempt;
  logic         hold_park;
  logic         park_macro;
  logic         cal_written;
  logic         swapping;
  logic [4:0]   macro_stages;        // the macro each slot was read from, beside wrap_stages
  logic [4:0]   longer_stages;       // a swap brings in a macro longer than its last run
  logic [4:0]   write_stages;        // a calendar write, in step with the slots read on its edge
  logic         write_macro_stages [0:4];
  logic [8:0]   write_data_stages [0:4];
  logic [8:0]   run_length [0:1];    // the length of each macro's last run
  logic         hold_unseen;         // the round in S4 began after the grant and has had no decision of the holder
  logic [1:0]   hold_unseen_rounds;  // whole rounds in a row with no decision of the holder
  logic         hold_keep;
  logic [1:0]   hold_may;            // macro M may name the holder
  logic         s4_wrap_unseen;      // a whole round with no decision of the holder leaves S4 on this edge
  logic         s4_macro;            // macro of the slot in S4
  logic         s4_next_macro;       // macro of the slot behind it, the next round's on a wrap
  logic [1:0]   s4_marked;           // a write naming the holder or a longer run reaches S4 time in macro M
  logic [1:0]   hold_may_next;
  logic         s4_holder;
  logic         s4_refused;
  logic         hold_drop;
  logic         grant;
  logic [255:0] claims;
  logic         claim_found;
  logic [7:0]   claim_chan;
  logic         next_valid;
  logic [7:0]   next_chan;

  // CONFIGURATION REGISTERS
  // Every limit of a decision comes from this one register set, so a decision
  // sees BURST either old or new as a whole.
  always_ff @(posedge clk_core) begin
    burst_max <= cfg.burst_max;
    burst_min <= cfg.burst_min;
    burst_min_cell <= {1'b0, cfg.burst_min} + 10'd64;
    full_limit <= {1'b0, cfg.burst_max, 6'd0} + {2'b00, cfg.burst_min};
  end

  // CONTEXT CLEAR AFTER RESET
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_address <= 7'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 7'd1;
      clear_done <= clear_address == 7'd127;
    end
  end

  // CALENDARS (S0, S1)
  sched_calendar u_calendar (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clear_done     (clear_done),
    .cal_len_shadow (cal_len_shadow),
    .swap_arm       (swap_arm),
    .swap_armed     (swap_armed),
    .cal_active     (cal_active),
    .cal_ready      (cal_ready),
    .cal_len_active (cal_len_active),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_slot       (cal_slot),
    .cal_wdata      (cal_wdata),
    .cal_ack        (cal_ack),
    .cal_rdata      (cal_rdata),
    .cal_written    (cal_written),
    .wrapping       (wrapping),
    .swapping       (swapping),
    .slot_valid     (slot_valid),
    .slot_chan      (slot_chan)
  );

  // S1 REGISTERS
  // The slot is registered after the calendar, so that the array reads of S1
  // start from a flop and not from the calendar macro.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_chan <= slot_chan;
    s1_written_word <= c_written_word;
  end

  // XON STATE (S1)
  sched_xon u_xon (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_n),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rx_fc_valid (rx_fc_valid),
    .rx_fc_slice (rx_fc_slice),
    .rx_fc_xon   (rx_fc_xon),
    .read_slice  (s1_chan[7:4]),
    .read_xon    (s1_xon_slice)
  );

  // CONTEXT MACRO
  // Read at the end of C, one cycle ahead of S1, and written from S4. The
  // whole word is written, so the partner channel's entry is carried through
  // the pipeline and forwarded too. The read runs in every cycle, so the
  // record addresses derived from it are known from the end of the clear on.
  ctx_rf u_ctx (
    .clk   (clk_core),
    .wen   (~clear_done | s4_valid),
    .waddr (clear_done ? s4_word_address : clear_address),
    .wdata (clear_done ? s4_word : 64'd0),
    .wmask ({64{1'b1}}),
    .ren   (1'b1),
    .raddr (slot_chan[7:1]),
    .rdata (ctx_rdata)
  );

  // The decision in S4 writes its word on the edge that ends C, and the read
  // returns unknown bits for that word.
  assign c_written_word = s4_valid & (s4_word_address == slot_chan[7:1]);

  // WORD ADDRESS COMPARES (S1)
  assign s1_near_word = s2_valid & (s2_chan[7:1] == s1_chan[7:1]);
  assign s1_mid_word = s3_valid & (s3_chan[7:1] == s1_chan[7:1]);
  assign s1_mid_chan = s1_mid_word & (s3_chan[0] == s1_chan[0]);
  assign s1_far_word = s4_valid & (s4_word_address == s1_chan[7:1]);

  // S1 FORWARDING
  // The read misses the writes of the decisions now in S5 and S4. Both are
  // final, so they are merged here. The decisions in S3 and S2 are merged in
  // S2 and S3.
  assign s1_read = s1_written_word ? s5_word : ctx_rdata;
  assign s1_base = s1_far_word ? s4_word : s1_read;

  // HEAD RECORD ADDRESS (S1)
  // Record A is read in S2 at the head that S3 will see if the decision then
  // in S3 does not pass. That head depends on whether the decision now in S3
  // passes, which is known only at the end of this cycle, so both heads are
  // registered and the pass picks one in S2. A pass without a successor
  // leaves no EOP that this decision has counted, so its record is not used
  // and the successor cell stands in for the mailbox.
  assign s1_base_rec = s1_chan[0] ? s1_base[63:55] : s1_base[31:23];
  assign s1_mid_rec = (s3_chan[0] == s1_chan[0]) ? s3_own[31:23] : s3_partner[31:23];
  assign s1_kept_rec = s1_mid_word ? s1_mid_rec : s1_base_rec;
  assign s1_head_kept = s1_kept_rec[8] ? s1_kept_rec[7:0] : s1_mailbox;
  assign s1_head_passed = s1_mid_chan ? s3_successor_cell : s1_head_kept;

  // S2 REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_chan <= s1_chan;
    s2_near_word <= s1_near_word;
    s2_near_high <= s2_chan[0];
    s2_mid_word <= s1_mid_word;
    s2_xon_slice <= s1_xon_slice;
    s2_bytes_in <= s1_bytes_in;
    s2_eops_in <= s1_eops_in;
    s2_context <= s1_base;
    s2_head_kept <= s1_head_kept;
    s2_head_passed <= s1_head_passed;
    s2_keep_head <= ~s3_pass;
  end

  // S2 FORWARDING
  // The decision now in S4 is final and replaces the word. The decision now
  // in S3 is merged in S3, where its outcome is known.
  assign s2_near_chan = s2_near_word & (s2_near_high == s2_chan[0]);
  assign s2_near_partner = s2_near_word & (s2_near_high != s2_chan[0]);
  assign s2_base = s2_mid_word ? s4_word : s2_context;
  assign s2_base_own = s2_chan[0] ? s2_base[63:32] : s2_base[31:0];
  assign s2_base_partner = s2_chan[0] ? s2_base[31:0] : s2_base[63:32];

  // HEAD RECORD READS (S2)
  // Record B is the successor of the head of the decision now in S3, for the
  // case that it passes. Each index has a single mux on a registered select
  // in front of the record read ports. The select of record A is a copy of
  // pass_valid, which also drives the queue, so that the index does not wait
  // for that fanout.
  assign s2_rec_a = s2_keep_head ? s2_head_kept : s2_head_passed;
  assign s2_rec_b = s3_keep_a ? s3_a_next : s3_b_next;

  // S3 REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s3_valid <= 1'b0;
      link_prior_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      link_prior_valid <= rec_wr_valid;
    end
  end

  // Each select of S3 is kept twice, as a flop and its complement, and the
  // position fields take one of them. This halves the fanout in front of the
  // arithmetic.
  always_ff @(posedge clk_core) begin
    s3_chan <= s2_chan;
    s3_xon <= s2_xon_slice[s2_chan[3:0]];
    s3_bytes_in <= s2_bytes_in;
    s3_eops_in <= s2_eops_in;
    s3_take_won <= s2_near_chan & s3_win;
    s3_keep_base <= ~(s2_near_chan & s3_win);
    s3_use_b <= s2_near_chan & s3_pass;
    s3_keep_a <= ~(s2_near_chan & s3_pass);
    s3_near_partner <= s2_near_partner;
    s3_base_own <= s2_base_own;
    s3_base_partner <= s2_base_partner;
    s3_a_cell <= s2_rec_a;
    s3_a_pos <= s2_rec_a_pos;
    s3_a_next <= s2_rec_a_next;
    s3_a_link <= s2_rec_a_link;
    s3_b_cell <= s2_rec_b;
    s3_b_pos <= s2_rec_b_pos;
    s3_b_next <= s2_rec_b_next;
    s3_b_link <= s2_rec_b_link;
    link_prior_cell <= rec_wr_cell;
    link_prior_next <= rec_wr_next;
  end

  // S3 CONTEXT SELECT
  // Only the win of the decision in S4 is resolved here, and its own register
  // selects, so a single mux stands in front of the arithmetic.
  assign s3_own[13:0] = s3_keep_base ? s3_base_own[13:0] : s4_won[13:0];
  assign s3_own[31:14] = s3_take_won ? s4_won[31:14] : s3_base_own[31:14];
  assign s3_partner = s3_near_partner ? s4_own : s3_base_partner;

  // S3 RECORD SELECT
  // When the older decision on this channel passed its EOP (s3_use_b), its
  // successor is record B. If that successor was linked only after the older
  // decision read its record, B was not read, but then this decision has
  // counted no EOP past the pass and uses no record. The check below keeps
  // that in view, since the decision has no gate of its own for it.
  assign s3_record_known = ~s3_use_b | s4_successor_read;
  assign s3_record_cell = s3_use_b ? s3_b_cell : s3_a_cell;
  assign s3_record_pos = s3_keep_a ? s3_a_pos : s3_b_pos;
  assign s3_record_next = s3_use_b ? s3_b_next : s3_a_next;
  assign s3_record_link = s3_use_b ? s3_b_link : s3_a_link;

  // S3 BURST QUEUE ROOM
  // The burst in S4 is pushed on the edge that ends this cycle and is not yet
  // counted in the free figures.
  assign s3_queued_cells = burst_valid ? burst.cells : 4'd0;
  assign s3_room_entry = burst_valid ? bq_free_entries > 4'd1 : bq_free_entries != 4'd0;
  assign s3_room_full = bq_free_cells >= {1'b0, burst_max} + {1'b0, s3_queued_cells};

  // While a hold stands, another channel wins only if the holder's burst
  // would still fit after it. Its own size is taken as BurstMax, so the test
  // needs no result of the decision and stays off the S3 loop.
  assign s3_room_spare = (burst_valid ? bq_free_entries > 4'd2 : bq_free_entries > 4'd1)
                       & ({1'b0, bq_free_cells} >= {1'b0, burst_max, 1'b0} + {2'b00, s3_queued_cells});
  assign s3_hold_own = s3_chan == hold_chan;
  assign s3_reserve = hold_valid & ~s3_hold_own;
  assign s3_room_given = s3_room_entry & (~s3_reserve | s3_room_spare);

  // S3 DECISION
  sched_decide u_decide (
    .valid            (s3_valid),
    .xon              (s3_xon),
    .pos              (s3_own[13:0]),
    .mid              (s3_own[14]),
    .done             (s3_own[22:15]),
    .rec              (s3_own[30:23]),
    .rec_valid        (s3_own[31]),
    .bytes_in         (s3_bytes_in),
    .eops_in          (s3_eops_in),
    .record_cell      (s3_record_cell),
    .record_pos       (s3_record_pos),
    .record_next      (s3_record_next),
    .record_link      (s3_record_link),
    .link_prior_valid (link_prior_valid),
    .link_prior_cell  (link_prior_cell),
    .link_prior_next  (link_prior_next),
    .link_valid       (rec_wr_valid),
    .link_cell        (rec_wr_cell),
    .link_next        (rec_wr_next),
    .burst_max        (burst_max),
    .burst_min        (burst_min),
    .burst_min_cell   (burst_min_cell),
    .full_limit       (full_limit),
    .room_entry       (s3_room_given),
    .room_full        (s3_room_full),
    .free_cells       (bq_free_cells),
    .queued_cells     (s3_queued_cells),
    .asks             (s3_asks),
    .win              (s3_win),
    .pass             (s3_pass),
    .successor_read   (s3_successor_read),
    .successor_cell   (s3_successor_cell),
    .cells            (s3_cells),
    .last_bytes       (s3_last_bytes),
    .sop              (s3_sop),
    .eop              (s3_eop),
    .won_pos          (s3_won_pos),
    .won_mid          (s3_won_mid),
    .won_done         (s3_won_done),
    .won_rec          (s3_won_rec),
    .won_rec_valid    (s3_won_rec_valid)
  );

  // S4 REGISTERS
  // Both outcomes of the decision are registered and the win selects between
  // them after the register, which keeps the select out of the S3 loop.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s4_valid <= 1'b0;
      burst_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      burst_valid <= s3_win;
      pass_valid <= s3_pass;
    end
  end

  always_ff @(posedge clk_core) begin
    burst.chan <= s3_chan;
    burst.cells <= s3_cells;
    burst.last_bytes <= s3_last_bytes;
    burst.sop <= s3_sop;
    burst.eop <= s3_eop;
    pass_chan <= s3_chan;
    pass_rec <= s3_record_cell;
    s4_word_address <= s3_chan[7:1];
    s4_high <= s3_chan[0];
    s4_win <= s3_win;
    s4_kept <= s3_own;
    s4_won <= {s3_won_rec_valid, s3_won_rec, s3_won_done, s3_won_mid, s3_won_pos};
    s4_partner <= s3_partner;
    s4_successor_read <= s3_successor_read;
    s4_asks <= s3_asks;
  end

  // S4 WORD
  assign s4_own = s4_win ? s4_won : s4_kept;
  assign s4_word = s4_high ? {s4_own, s4_partner} : {s4_partner, s4_own};

  // S5 REGISTER
  always_ff @(posedge clk_core) begin
    s5_word <= s4_word;
  end

  // ROOM HOLD
  // A decision refused for room leaves a claim for its channel, and the hold
  // goes to the claims in channel order round from the last channel granted,
  // so every refused channel gets it within a bound. The hold, the claims
  // and the parked holds are updated from S4 and the searches are
  // registered, so nothing of it follows a win inside the S3 cycle.
  assign s4_holder = s4_valid & (burst.chan == hold_chan);
  assign s4_refused = s4_asks & ~burst_valid;

  // A holder keeps the hold across a wrap that ends a whole round with no
  // decision of it while the macro of the next round may name it. If only
  // the other macro may, the hold is parked for that macro: it drops, and
  // the channel takes it back when a swap that brings that macro in is
  // armed (see RETURN). If neither may, it drops.
  //
  // hold_may holds per macro whether it may name the holder: both may from
  // the grant on, a macro that runs a whole round with no decision of the
  // holder names it no more, and a write of a valid slot naming it marks
  // that macro again, as does a swap that brings a macro in at a length
  // above its last run, since slots past the old length come back. A set
  // wins over a clear on one edge.
  //
  // The slot's macro, the swap and the calendar writes travel beside the
  // wrap mark to S4, so a write lands after the clear of a round that ended
  // before it. A write waits while a swap is armed, and so always lands
  // after that swap.
  assign s4_macro = macro_stages[4];
  assign s4_next_macro = macro_stages[3];
  assign s4_wrap_unseen = wrap_stages[4] & hold_unseen & ~s4_holder;
  for (genvar index = 0; index < 2; index++) begin : g_hold_may
    assign s4_marked[index] = (write_stages[4] & (write_macro_stages[4] == index[0])
                               & write_data_stages[4][8] & (write_data_stages[4][7:0] == hold_chan))
                            | (longer_stages[4] & (s4_next_macro == index[0]));
    assign hold_may_next[index] = (hold_may[index] & ~(s4_wrap_unseen & (s4_macro == index[0])))
                                | s4_marked[index];
  end

  // Only a write naming the holder or a longer run lets a hold stand over two
  // whole rounds in a row without it, since a round can follow one of the
  // same macro only without a swap. Such marks did not bring the holder
  // back, so a third such round drops the hold without parking it.
  assign hold_keep = hold_may_next[s4_next_macro] & (hold_unseen_rounds != 2'd2);
  assign park_macro = ~s4_next_macro;
  assign hold_park = s4_wrap_unseen & ~hold_may_next[s4_next_macro] & hold_may_next[park_macro]
                   & (hold_unseen_rounds != 2'd2);
  assign hold_drop = s4_holder ? ~s4_refused : s4_wrap_unseen & ~hold_keep;

  // RETURN
  // While a swap is armed, a channel parked for the macro that it brings in
  // takes the hold: at once if no channel holds it, and otherwise from a
  // holder that the claims or a resume gave it to. That holder is put aside
  // and resumes the hold as soon as the returned hold ends, before any grant,
  // unless a decision of its own won or asked for nothing in the meantime. A
  // returned hold is not taken over.
  //
  // The parked channels are found by a scan that steps one channel an edge
  // through the shadow macro's set, in channel order and round again, and
  // rests on a parked channel until it leaves the set. The scan costs far
  // less than a second search tree, and returns are rare.
  assign scan_hit = cal_active ? parked[0][scan_chan] : parked[1][scan_chan];
  assign return_ready = scan_hit & swap_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      scan_chan <= 8'd0;
    end else if (!scan_hit) begin
      scan_chan <= scan_chan + 8'd1;
    end
  end

  assign take_resume = ~hold_valid & susp_valid;
  assign take_return = return_ready & (hold_valid ? ~hold_returned & ~hold_drop : ~susp_valid);
  assign preempt = take_return & hold_valid;
  assign grant = ~hold_valid & ~susp_valid & ~return_ready & next_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wrap_stages <= 5'd0;
      longer_stages <= 5'd0;
      write_stages <= 5'd0;
      run_length[0] <= 9'd0;
      run_length[1] <= 9'd0;
      hold_valid <= 1'b0;
      hold_chan <= 8'd0;
      hold_returned <= 1'b0;
      hold_unseen <= 1'b0;
      hold_unseen_rounds <= 2'd0;
      hold_may <= 2'b11;
      grant_last <= 8'd0;
      susp_valid <= 1'b0;
      susp_chan <= 8'd0;
    end else begin
      wrap_stages <= {wrap_stages[3:0], wrapping};
      longer_stages <= {longer_stages[3:0], swapping & (cal_len_shadow > run_length[~cal_active])};
      write_stages <= {write_stages[3:0], cal_written};
      if (swapping) begin
        run_length[cal_active] <= cal_len_active;
      end
      if (hold_valid && !preempt) begin
        hold_valid <= ~hold_drop;
        hold_unseen <= wrap_stages[4] | (hold_unseen & ~s4_holder);
        if (s4_holder) begin
          hold_unseen_rounds <= 2'd0;
        end else if (s4_wrap_unseen) begin
          hold_unseen_rounds <= hold_unseen_rounds + 2'd1;
        end
        hold_may <= hold_may_next;
      end else if (take_return) begin
        hold_valid <= 1'b1;
        hold_chan <= scan_chan;
        hold_returned <= 1'b1;
        hold_unseen <= 1'b0;
        hold_unseen_rounds <= 2'd0;
        hold_may <= cal_active ? 2'b01 : 2'b10;
      end else if (take_resume) begin
        hold_valid <= 1'b1;
        hold_chan <= susp_chan;
        hold_returned <= 1'b0;
        hold_unseen <= 1'b0;
        hold_unseen_rounds <= 2'd0;
        hold_may <= 2'b11;
      end else if (grant) begin
        hold_valid <= 1'b1;
        hold_chan <= next_chan;
        hold_returned <= 1'b0;
        hold_unseen <= 1'b0;
        hold_unseen_rounds <= 2'd0;
        hold_may <= 2'b11;
        grant_last <= next_chan;
      end
      if (preempt) begin
        susp_valid <= 1'b1;
        susp_chan <= hold_chan;
      end else if (take_resume || (s4_valid && burst.chan == susp_chan && !s4_refused)) begin
        susp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    macro_stages <= {macro_stages[3:0], cal_active};
    write_macro_stages[0] <= ~cal_active;
    write_data_stages[0] <= cal_wdata;
    for (int stage = 1; stage < 5; stage++) begin
      write_macro_stages[stage] <= write_macro_stages[stage - 1];
      write_data_stages[stage] <= write_data_stages[stage - 1];
    end
  end

  // PARKED HOLDS AND CLAIMS
  // A parked channel stays parked until it takes the hold back or is
  // granted it, or until a decision of its own wins or asks for nothing. The
  // holder and the channel put aside have no claim of their own. Taking the
  // hold clears the claim of the new holder, also against a refusal of that
  // channel on the same edge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      parked[0] <= 256'd0;
      parked[1] <= 256'd0;
    end else begin
      for (int channel = 0; channel < 256; channel++) begin
        for (int macro = 0; macro < 2; macro++) begin
          if (hold_valid && hold_park && hold_chan == 8'(channel) && park_macro == macro[0]) begin
            parked[macro][channel] <= 1'b1;
          end else if ((take_return && scan_chan == 8'(channel)) || (grant && next_chan == 8'(channel))
                       || (s4_valid && burst.chan == 8'(channel) && !s4_refused)) begin
            parked[macro][channel] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      claims <= 256'd0;
    end else begin
      for (int channel = 0; channel < 256; channel++) begin
        if ((grant && next_chan == 8'(channel)) || (take_return && scan_chan == 8'(channel))
            || (take_resume && susp_chan == 8'(channel))) begin
          claims[channel] <= 1'b0;
        end else if (s4_valid && burst.chan == 8'(channel) && !(hold_valid && hold_chan == 8'(channel))
                     && !(susp_valid && susp_chan == 8'(channel))) begin
          claims[channel] <= s4_refused;
        end
      end
    end
  end

  sched_claim_pick u_claim_pick (
    .claims (claims),
    .last   (grant_last),
    .found  (claim_found),
    .chan   (claim_chan)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_valid <= 1'b0;
      next_chan <= 8'd0;
    end else begin
      next_valid <= claim_found;
      next_chan <= claim_chan;
    end
  end

  // CHECKS
  // No burst on a channel that was XOFF in its S1, none above BurstMax cells,
  // and none that the burst queue cannot take.
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !s3_win || (s3_valid && s3_xon));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !s3_win || (s3_cells != 4'd0 && s3_cells <= burst_max));
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !s3_win || {1'b0, s3_cells} + {1'b0, s3_queued_cells} <= bq_free_cells);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !burst_valid || {1'b0, burst.cells} <= bq_free_cells);

  // A final burst carries exactly the bytes left of the packet, and any other
  // burst whole cells.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(s3_win && s3_eop) || {4'd0, s3_cells - 4'd1, 6'd0} + {7'd0, s3_last_bytes} == s3_record_pos - s3_own[13:0]);
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(s3_win && !s3_eop) || (s3_last_bytes == 7'd64 && s3_won_pos - s3_own[13:0] == {4'd0, s3_cells, 6'd0}));

  // A burst that leaves its packet unfinished leaves at least BurstMin bytes.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(s3_win && !s3_eop && s3_eops_in != s3_own[22:15]) || s3_record_pos - s3_won_pos >= {5'd0, burst_min});

  // The copies of the selects stay the complements of their originals.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    s2_keep_head == !pass_valid && s3_keep_a == !s3_use_b && s3_keep_base == !s3_take_won);

  // A decision that passed without reading its successor has no EOP counted
  // past the pass.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(s3_valid && !s3_record_known) || s3_eops_in == s3_own[22:15]);

  // A win of another channel during a hold leaves room for a BurstMax burst.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(s3_win && s3_reserve) || {1'b0, s3_cells} + {1'b0, s3_queued_cells} + {1'b0, burst_max} <= {1'b0, bq_free_cells});

  // A decision of the holder comes from a macro that may name it, a hold
  // stays across a wrap that ends a whole round without the holder only into
  // a round of a macro that may name it, and no hold outlasts three whole
  // rounds without one.
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(hold_valid && s4_holder) || hold_may[s4_macro]);
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(hold_valid && s4_wrap_unseen && !hold_drop) || hold_may_next[s4_next_macro]);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !hold_valid || hold_unseen_rounds != 2'd3);

  // The holder and the channel put aside have no claim of their own and are
  // not parked, a channel is put aside only beside a returned hold, and a
  // return takes over no returned hold.
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !hold_valid || !claims[hold_chan]);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !susp_valid || !claims[susp_chan]);
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !hold_valid || !(parked[0][hold_chan] || parked[1][hold_chan]));
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !susp_valid || !(parked[0][susp_chan] || parked[1][susp_chan]));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !susp_valid || !hold_valid || (hold_returned && hold_chan != susp_chan));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !preempt || (!susp_valid && !hold_returned));

  // The clear is done before the first decision.
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !slot_valid || clear_done);

endmodule
