`timescale 1ns/1ps

package tb_ring_room_tests;
  import tb_pkg::*;

  // FIRST FRAME AFTER RING RESET
  localparam int RING_RESET_MIN = 4;      // ring_clk cycles
  localparam real FIRST_SLOW_NS[3] = '{16.0, 10.3, 5.9};  // clk_core periods of the slow cases
  localparam int FIRST_GAP = 24;          // ring_clk cycles for the acknowledge to fall at 16 ns
  localparam int FIRST_WAIT = 200;        // ring_clk cycles to wait for an answer
  localparam int FIRST_RELEASE = 3;       // first edge after the release that can take a frame
  localparam int ACK_FALL_EDGES = 3;      // clk_core edges from the ring reset to the acknowledge falling
  localparam int ACK_RISE_EDGES = 4;      // clk_core edges from the request to the acknowledge
  localparam int ACK_SYNC_EDGES = 2;      // ring_clk edges through the acknowledge synchronizer
  localparam real EDGE_TOLERANCE_NS = 0.0005;

  // ROOM HOLD
  // The holder has one slot of a full-length calendar and every other slot
  // goes to eight channels in turn, all with long packets, so a refusal of
  // the holder leaves its hold standing for a whole calendar round.
  localparam int ROOM_HOLDER = 100;
  localparam int ROOM_FIRST = 101;
  localparam int ROOM_OTHERS = 8;
  localparam int ROOM_ROUND = 256;        // calendar slots, and clk_core cycles of a round
  localparam int ROOM_WARMUP = 4000;      // clk_core cycles
  localparam int ROOM_ROUNDS = 200;
  localparam int ROOM_DRAIN = 80;         // clk_core cycles for the queue to drain at the start of a hold
  localparam int ROOM_LENGTH_MIN = 2048;
  localparam int ROOM_LENGTH_MAX = 9600;
  localparam int ROOM_MAXES[3] = '{13, 14, 15};

  // CALENDAR STARVATION
  // The holder has slot 0 of a 220-slot calendar and eight busy channels the
  // rest in turn. The channel numbers run across 255 to 0, so the claim
  // search wraps.
  localparam int STARVECAL_HOLDER = 250;
  localparam int STARVECAL_OTHERS[8] = '{251, 252, 253, 254, 255, 0, 1, 2};
  localparam int STARVECAL_SLOTS = 220;
  localparam int STARVECAL_HOLDER_CREDITS = 34;
  localparam int STARVECAL_OTHER_CREDITS = 27;
  localparam int STARVECAL_PACKET = 2880;
  localparam int STARVECAL_WARMUP = 4000;  // clk_core cycles
  localparam int STARVECAL_ROUNDS = 300;

  // HOLDER WAIT BOUND
  // The room-hold bound, (K + 2) x (L + 68) cycles, runs from the edge on
  // which the holder's first refused decision leaves S4, and the ports do not
  // show that edge. The bench starts each wait on the later of the edge from
  // which the holder's next burst can be decided (its cells counted two
  // edges after the west took them) and the edge on which its previous burst
  // reached the PCS. The first decision of the holder after that has its S0
  // within one round and leaves S4 six edges after its S0. The 66 cycles of
  // each hold that drain the queue assume pk_ready high, and a cell can take
  // nine words with its control word, so that term is taken 9/8 longer. From
  // the S3 of the win the control word is at the pins 12 cycles later, plus
  // two cycles for each cell ahead of it (at most 30, stretched the same way),
  // and the PCS takes it one clk_half cycle after that. The starvation margin
  // covers words that the packer still holds.
  localparam int WAIT_S0_TO_S4 = 6;
  localparam int WAIT_GRANT = 2;
  localparam int WAIT_DRAIN = 66;
  localparam int WAIT_CELLS_AHEAD = 30;
  localparam int WAIT_WIN_TO_PINS = 12;
  localparam int WAIT_PCS = 2;

  class ring_room_tests;
    bench env;
    realtime core_times[$];
    bit early_frame;                      // the answered frame goes one edge before the rule

    // holder wait, in clk_core edges and cells of the holder counted from the
    // start of its traffic
    int     watch_chan;
    longint watch_bound;
    longint watch_visible[$];             // edge from which each cell counts, from cell watch_base
    longint watch_base;
    longint watch_taken;
    int     watch_lengths[$];             // packets taken, from the one at the pins
    int     watch_last_id;
    int     watch_offset;                 // bytes of the head packet opened at the pins
    longint watch_opened;                 // cells opened at the pins
    longint watch_bursts;
    longint watch_last_pin;
    bit     watch_waiting;
    bit     watch_missed;
    longint watch_from;
    longint watch_longest;
    int     watch_misses;

    function new(bench env_in);
      env = env_in;
      early_frame = $test$plusargs("ring_early");
    endfunction

    task core_monitor();
      forever begin
        @(env.core_tick);
        core_times.push_back($realtime);
      end
    endtask

    // Time of the given clk_core edge after a point in time, or 0 while it
    // has not come yet. An edge within the tolerance of the point is a bench
    // fault, since the order of the two is then left to the simulator.
    function realtime core_edge_after(realtime from, int count);
      int index;
      index = core_times.size();
      while (index > 0 && core_times[index - 1] > from - EDGE_TOLERANCE_NS) begin
        index--;
      end
      if (index < core_times.size() && core_times[index] < from + EDGE_TOLERANCE_NS) begin
        fail($sformatf("bench fault: clk_core and ring_clk edges meet at %0.3f ns", from));
      end
      if (index + count - 1 >= core_times.size()) begin
        return 0.0;
      end
      return core_times[index + count - 1];
    endfunction

    // TEST: RINGFIRST
    // One ring reset of the minimum length, then a read of ID whose first
    // byte is sampled on edge N + offset after the release. N follows the
    // rule of the interface: at least 3, and with an access abandoned, edge
    // N - 2 comes after the third clk_core edge from the first ring_clk edge
    // of the reset. Edges are counted from 1 at the first one that samples
    // ring_rst_n high, so the reset edges are -3 to 0.
    task first_case(bit abandon, int offset, bit answer_due, string clock);
      realtime edge_time[$];
      realtime fall_time;
      realtime request_time;
      realtime ack_fall;
      int rises;
      int low;
      int first_after;
      int rule_edge;
      int send_edge;
      bit got;
      logic [55:0] frame;
      longint start;
      string what;

      what = abandon ? "access abandoned" : "no access";
      what = {clock, ", ", what};
      env.wait_ring(FIRST_GAP);
      env.ring.frames.delete();
      env.ring.frame_start.delete();

      // Abandoned read: the reset falls once the acknowledge is up, so that
      // the acknowledge stays up until the third clk_core edge after F. The
      // wait for the idle port ends on edge L + 1, and the request rises on
      // edge L + 2.
      if (abandon) begin
        env.ring_send(FRAME_READ, 4'd0, REG_ID, 32'h0);
        while (!env.ring.idle()) begin
          @(env.ring_tick);
        end
        @(env.ring_tick);
        request_time = $realtime;
        rises = 0;
        while (rises < ACK_RISE_EDGES) begin
          @(env.core_tick);
          if ($realtime < request_time + EDGE_TOLERANCE_NS) begin
            fail($sformatf("bench fault: clk_core and ring_clk edges meet at %0.3f ns", request_time));
          end
          rises++;
        end
      end

      // reset of the minimum length
      env.ring_rst_request = 0;
      low = 0;
      while (low < RING_RESET_MIN) begin
        @(env.ring_tick);
        if (env.pin_ring_rst_n === 1'b0) begin
          if (low == 0) begin
            fall_time = $realtime;
          end
          edge_time.push_back($realtime);
          low++;
        end else if (low > 0) begin
          fail("bench fault: ring_rst_n rose early");
        end
      end
      env.ring_rst_request = 1;

      // edges after the release until the frame is queued
      rule_edge = abandon ? 0 : FIRST_RELEASE;
      send_edge = 0;
      while (send_edge == 0) begin
        @(env.ring_tick);
        if (env.pin_ring_rst_n !== 1'b1) begin
          fail("bench fault: ring_rst_n low after the release");
        end
        edge_time.push_back($realtime);
        if (rule_edge == 0) begin
          ack_fall = core_edge_after(fall_time, ACK_FALL_EDGES);
          if (ack_fall != 0.0) begin
            first_after = 0;
            while (first_after < edge_time.size() && edge_time[first_after] < ack_fall + EDGE_TOLERANCE_NS) begin
              if (edge_time[first_after] > ack_fall - EDGE_TOLERANCE_NS) begin
                fail($sformatf("bench fault: clk_core and ring_clk edges meet at %0.3f ns", ack_fall));
              end
              first_after++;
            end
            rule_edge = first_after - RING_RESET_MIN + 1 + ACK_SYNC_EDGES;
            if (rule_edge < FIRST_RELEASE) begin
              rule_edge = FIRST_RELEASE;
            end
          end
        end
        if (rule_edge != 0 && edge_time.size() - RING_RESET_MIN == rule_edge + offset - 1) begin
          send_edge = rule_edge + offset;
          env.ring.queue_frame({FRAME_READ, 2'b00, 4'd0}, REG_ID, 32'h0, 7);
        end else if (rule_edge != 0 && edge_time.size() - RING_RESET_MIN > rule_edge + offset - 1) begin
          fail($sformatf("bench fault: edge %0d of the rule is already past", rule_edge + offset));
          return;
        end
      end

      env.ring_receive(FIRST_WAIT, got, frame, start);
      note($sformatf("ringfirst %s: rule edge %0d, frame on edge %0d, answered %0b", what, rule_edge, send_edge, got));
      if (answer_due && !got) begin
        fail($sformatf("ring frame on edge %0d after the release not answered (%s, rule edge %0d)", send_edge, what, rule_edge));
      end else if (!answer_due && got) begin
        fail($sformatf("ring frame on edge %0d after the release answered before the rule edge %0d (%s)", send_edge, rule_edge, what));
      end else if (got && frame !== {FRAME_RESPONSE, STATUS_DONE, 4'd0, REG_ID, ID_VALUE}) begin
        fail($sformatf("ring frame after the release answered %014h", frame));
      end
    endtask

    // An answer from the rule's edge on, and none one edge before it.
    task first_cases(string clock);
      for (int abandon = 0; abandon < 2; abandon++) begin
        first_case(abandon, -1, 0, clock);
        first_case(abandon, early_frame ? -1 : 0, 1, clock);
      end
    endtask

    task test_first();
      env.start_up();
      first_cases("nominal");
      foreach (FIRST_SLOW_NS[i]) begin
        env.core_slow_ns = FIRST_SLOW_NS[i];
        env.wait_ring(8);
        first_cases($sformatf("clk_core %0.1f ns", FIRST_SLOW_NS[i]));
        env.wait_ring(FIRST_GAP);
      end
      env.core_slow_ns = 0.0;
      env.wait_core(8);
      env.reg_expect(REG_ID, ID_VALUE);
      env.wait_ring(FIRST_GAP);
      env.expect_status(5'h0);
    endtask

    // HOLDER WAIT
    function longint wait_bound(int others, int length);
      longint hold;
      longint ahead;
      hold = length + WAIT_GRANT + (WAIT_DRAIN * 9 + 7) / 8;
      ahead = (2 * WAIT_CELLS_AHEAD * 9 + 7) / 8;
      return length + WAIT_S0_TO_S4 + (others + 2) * hold + WAIT_WIN_TO_PINS + ahead + WAIT_PCS + STARVE_MARGIN;
    endfunction

    // Call before the first cell of the holder is taken.
    function void watch_start(int ch, int others, int length);
      watch_chan = ch;
      watch_bound = wait_bound(others, length);
      watch_visible.delete();
      watch_lengths.delete();
      watch_base = env.west.taken_channel[ch];
      watch_taken = watch_base;
      watch_opened = watch_base;
      watch_last_id = 0;
      foreach (env.board.expected[ch][i]) begin
        watch_last_id = env.board.expected[ch][i].id;
      end
      watch_offset = 0;
      watch_bursts = env.east.bursts_channel[ch];
      watch_last_pin = env.core_edges;
      watch_waiting = 0;
      watch_missed = 0;
      watch_longest = 0;
      watch_misses = 0;
    endfunction

    // Once after every clk_core edge, with the samples taken after the edge before.
    function void watch_step();
      longint now;
      longint pin;
      longint need;
      longint ready_at;
      int first_new;
      int bytes;

      // cells and packets of the holder taken at the west
      now = env.core_edges - 1;
      while (watch_taken < env.west.taken_channel[watch_chan]) begin
        watch_visible.push_back(now + 2);
        watch_taken++;
      end
      first_new = env.board.expected[watch_chan].size();
      while (first_new > 0 && env.board.expected[watch_chan][first_new - 1].id > watch_last_id) begin
        first_new--;
      end
      for (int i = first_new; i < env.board.expected[watch_chan].size(); i++) begin
        watch_lengths.push_back(env.board.expected[watch_chan][i].length);
        watch_last_id = env.board.expected[watch_chan][i].id;
      end

      // bursts of the holder at the pins
      while (watch_bursts < env.east.bursts_channel[watch_chan]) begin
        watch_bursts++;
        pin = env.east.last_burst_time[watch_chan];
        if (!watch_waiting || watch_lengths.size() == 0 || pin < watch_from) begin
          fail($sformatf("bench fault: burst of channel %0d before the wait model counted it ready", watch_chan));
        end else begin
          if (pin - watch_from > watch_longest) begin
            watch_longest = pin - watch_from;
          end
          if (pin - watch_from > watch_bound && !watch_missed) begin
            watch_misses++;
            fail($sformatf("channel %0d: burst %0d clk_core cycles after it could be decided, bound %0d", watch_chan, pin - watch_from, watch_bound));
          end
        end
        watch_last_pin = pin;
        watch_waiting = 0;
        watch_missed = 0;
        if (watch_lengths.size() == 0) begin
          continue;
        end
        bytes = next_burst(watch_lengths[0] - watch_offset, env.east.burst_max, env.east.burst_min);
        watch_opened += cells_of(bytes);
        watch_offset += bytes;
        if (watch_offset >= watch_lengths[0]) begin
          void'(watch_lengths.pop_front());
          watch_offset = 0;
        end
      end
      while (watch_base < watch_opened && watch_visible.size() > 0) begin
        void'(watch_visible.pop_front());
        watch_base++;
      end

      // The next burst can be decided once a cut-through burst is buffered
      // or the EOP of its packet is.
      if (!watch_waiting && watch_lengths.size() > 0) begin
        need = watch_opened + threshold_cells(env.east.burst_max, env.east.burst_min);
        if (need > watch_opened + cells_of(watch_lengths[0] - watch_offset)) begin
          need = watch_opened + cells_of(watch_lengths[0] - watch_offset);
        end
        if (watch_taken >= need) begin
          ready_at = watch_visible[need - 1 - watch_base];
          watch_from = (ready_at > watch_last_pin) ? ready_at : watch_last_pin;
          watch_waiting = 1;
        end
      end
      if (watch_waiting && !watch_missed && now - watch_from > watch_bound) begin
        watch_missed = 1;
        watch_misses++;
        fail($sformatf("channel %0d: no burst for %0d clk_core cycles since it could be decided, bound %0d", watch_chan, now - watch_from, watch_bound));
      end
    endfunction

    task watch_cycles(int cycles);
      repeat (cycles) begin
        @(env.core_tick);
        watch_step();
      end
    endtask

    // A wait still open counts up to now.
    function void watch_stop();
      if (watch_waiting && env.core_edges - 1 - watch_from > watch_longest) begin
        watch_longest = env.core_edges - 1 - watch_from;
      end
    endfunction

    // TEST: ROOMHOLD
    // A refused holder wins one round later, so the round before each of
    // its bursts that follows a round without one is a round with the hold
    // standing. Rounds are taken at the pins between the holder's burst
    // control words, which is exact to the spread of the burst latency.
    // Every burst of the holder must come within the room-hold bound.
    task room_phase(int burst_max);
      int channels[$];
      logic [8:0] slots[$];
      longint others_at[$];
      longint holder_at[$];
      longint bursts;
      longint held_cells;
      longint late_cells;
      longint free_cells;
      int held_rounds;
      int free_rounds;
      int longest;
      int rounds;
      longint cells;

      env.start_up();
      env.set_burst(burst_max, 0, 4);
      slots.push_back(env.slot(ROOM_HOLDER));
      for (int n = 1; n < ROOM_ROUND; n++) begin
        slots.push_back(env.slot(ROOM_FIRST + (n - 1) % ROOM_OTHERS));
      end
      channels.push_back(ROOM_HOLDER);
      for (int i = 0; i < ROOM_OTHERS; i++) begin
        channels.push_back(ROOM_FIRST + i);
      end
      env.program_calendar(slots);
      env.wait_ready();
      env.share_credits(channels);
      watch_start(ROOM_HOLDER, ROOM_OTHERS, ROOM_ROUND);
      env.feed(channels, 1000000, 2, ROOM_LENGTH_MIN, ROOM_LENGTH_MAX);
      watch_cycles(ROOM_WARMUP);

      // record at the pins
      bursts = env.east.bursts_channel[ROOM_HOLDER];
      for (int t = 0; t < ROOM_ROUNDS * ROOM_ROUND; t++) begin
        @(env.core_tick);
        watch_step();
        others_at.push_back(env.board.cells_out - env.board.cells_out_channel[ROOM_HOLDER]);
        if (env.east.bursts_channel[ROOM_HOLDER] != bursts) begin
          holder_at.push_back(t);
          bursts = env.east.bursts_channel[ROOM_HOLDER];
        end
      end
      watch_stop();
      env.feed_left = 0;
      env.drain();
      env.expect_status(5'h0);

      // rounds before each burst of the holder
      held_cells = 0;
      late_cells = 0;
      free_cells = 0;
      held_rounds = 0;
      free_rounds = 0;
      longest = 0;
      for (int i = 1; i < holder_at.size(); i++) begin
        rounds = int'((holder_at[i] - holder_at[i - 1] + ROOM_ROUND / 2) / ROOM_ROUND);
        if (rounds > longest) begin
          longest = rounds;
        end
        if (holder_at[i] < ROOM_ROUND) begin
          continue;
        end
        cells = others_at[holder_at[i]] - others_at[holder_at[i] - ROOM_ROUND];
        if (rounds >= 2) begin
          held_cells += cells;
          late_cells += others_at[holder_at[i]] - others_at[holder_at[i] - ROOM_ROUND + ROOM_DRAIN];
          held_rounds++;
        end else begin
          free_cells += cells;
          free_rounds++;
        end
      end
      cells = others_at[others_at.size() - 1] - others_at[0];
      $display("FIGURE roomhold%0d_holder_bursts %0d", burst_max, holder_at.size());
      $display("FIGURE roomhold%0d_longest_rounds %0d", burst_max, longest);
      $display("FIGURE roomhold%0d_longest_wait_cycles %0d", burst_max, watch_longest);
      $display("FIGURE roomhold%0d_wait_bound_cycles %0d", burst_max, watch_bound);
      $display("FIGURE roomhold%0d_wait_misses %0d", burst_max, watch_misses);
      $display("FIGURE roomhold%0d_held_rounds %0d", burst_max, held_rounds);
      $display("FIGURE roomhold%0d_free_rounds %0d", burst_max, free_rounds);
      $display("FIGURE roomhold%0d_others_all_per_kcycle %0d", burst_max, cells * 2000 / (others_at.size() - 1));
      if (held_rounds > 0) begin
        $display("FIGURE roomhold%0d_others_held_per_kcycle %0d", burst_max, held_cells * 2000 / (held_rounds * ROOM_ROUND));
        $display("FIGURE roomhold%0d_others_held_late_per_kcycle %0d", burst_max, late_cells * 2000 / (held_rounds * (ROOM_ROUND - ROOM_DRAIN)));
      end
      if (free_rounds > 0) begin
        $display("FIGURE roomhold%0d_others_free_per_kcycle %0d", burst_max, free_cells * 2000 / (free_rounds * ROOM_ROUND));
      end
      if (held_rounds == 0) begin
        fail($sformatf("BurstMax %0d: no round with the hold standing, %0d bursts of the holder", burst_max, holder_at.size()));
      end
    endtask

    task test_room();
      foreach (ROOM_MAXES[i]) begin
        env.watchdog_cycles = env.core_edges + 100000;
        room_phase(ROOM_MAXES[i]);
        env.restore_defaults();
      end
    endtask

    // TEST: STARVECAL
    // The holder and the eight others all queue 45-cell packets without end,
    // and every burst of the holder must come within the room-hold bound.
    task test_starvecal();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      longint holder_bursts;
      longint holder_cells;
      longint others_cells;
      int window;

      env.start_up();
      env.set_burst(15, 0, 4);
      slots.push_back(env.slot(STARVECAL_HOLDER));
      for (int n = 1; n < STARVECAL_SLOTS; n++) begin
        slots.push_back(env.slot(STARVECAL_OTHERS[(n - 1) % $size(STARVECAL_OTHERS)]));
      end
      env.program_calendar(slots);
      env.wait_ready();
      channels.push_back(STARVECAL_HOLDER);
      credits.push_back(STARVECAL_HOLDER_CREDITS);
      foreach (STARVECAL_OTHERS[i]) begin
        channels.push_back(STARVECAL_OTHERS[i]);
        credits.push_back(STARVECAL_OTHER_CREDITS);
      end
      env.use_channels(channels, credits);
      env.watchdog_cycles = env.core_edges + 200000;
      watch_start(STARVECAL_HOLDER, $size(STARVECAL_OTHERS), STARVECAL_SLOTS);
      env.feed(channels, 1000000, 2, STARVECAL_PACKET, STARVECAL_PACKET);
      watch_cycles(STARVECAL_WARMUP);

      // measured rounds
      holder_bursts = env.east.bursts_channel[STARVECAL_HOLDER];
      holder_cells = env.board.cells_out_channel[STARVECAL_HOLDER];
      others_cells = env.board.cells_out - holder_cells;
      window = STARVECAL_ROUNDS * STARVECAL_SLOTS;
      watch_cycles(window);
      watch_stop();
      holder_bursts = env.east.bursts_channel[STARVECAL_HOLDER] - holder_bursts;
      holder_cells = env.board.cells_out_channel[STARVECAL_HOLDER] - holder_cells;
      others_cells = env.board.cells_out - env.board.cells_out_channel[STARVECAL_HOLDER] - others_cells;
      $display("FIGURE starvecal_longest_wait_cycles %0d", watch_longest);
      $display("FIGURE starvecal_longest_wait_rounds %0.1f", real'(watch_longest) / STARVECAL_SLOTS);
      $display("FIGURE starvecal_wait_bound_cycles %0d", watch_bound);
      $display("FIGURE starvecal_wait_misses %0d", watch_misses);
      $display("FIGURE starvecal_holder_bursts %0d", holder_bursts);
      $display("FIGURE starvecal_holder_per_kcycle %0d", holder_cells * 2000 / window);
      $display("FIGURE starvecal_others_per_kcycle %0d", others_cells * 2000 / window);
      if (holder_bursts == 0) begin
        fail($sformatf("channel %0d sent no burst in %0d rounds", STARVECAL_HOLDER, STARVECAL_ROUNDS));
      end
      env.feed_left = 0;
      env.drain();
      env.expect_status(5'h0);
    endtask

    // RUN
    task run_one(string name);
      int errors_before;
      errors_before = error_count;
      env.restore_defaults();
      env.watchdog_cycles = env.core_edges + 100000;
      case (name)
        "ringfirst": test_first();
        "roomhold": test_room();
        "starvecal": test_starvecal();
        default: fail($sformatf("unknown test %s", name));
      endcase
      $display("TEST %s: %0d errors", name, error_count - errors_before);
    endtask
  endclass

  function automatic bit owns(string name);
    return name == "ringfirst" || name == "roomhold" || name == "starvecal";
  endfunction

  // The tests named here run first, and the rest of the list goes on to
  // the reset tests and the bench, which end the run.
  task automatic run(bench env);
    ring_room_tests tests;
    string names[$];
    string rest;
    string list;
    int from;
    tests = new(env);
    fork
      tests.core_monitor();
    join_none
    list = env.test_name;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    rest = "";
    foreach (names[i]) begin
      if (owns(names[i])) begin
        tests.run_one(names[i]);
      end else if (rest == "") begin
        rest = names[i];
      end else begin
        rest = {rest, ",", names[i]};
      end
    end
    if (rest == "") begin
      env.finish_run();
      return;
    end
    env.test_name = rest;
    tb_reset_tests::run(env);
  endtask

endpackage
