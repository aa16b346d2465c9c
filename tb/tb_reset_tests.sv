`timescale 1ns/1ps

package tb_reset_tests;
  import tb_pkg::*;

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_MIN = 8;      // clk_core cycles
  localparam int RING_RESET_MIN = 4;      // ring_clk cycles

  // clk_core periods of the ring latency run, 0 for the bench clock. Above
  // 1 ns the four clk_core edges of an access no longer fit in one ring_clk
  // period, so the response edge depends on every one of them.
  localparam real LATENCY_PERIODS[8] = '{0.0, 1.05, 1.2, 1.35, 1.6, 2.1, 2.9, 4.7};
  localparam int LATENCY_ACCESSES = 10;

  // clk_core period while ring_rst_n sweeps a ring handshake; one clk_core
  // cycle is then four ring_clk cycles.
  localparam real HANDSHAKE_CORE_NS = 16.0;

  // ring_clk cycles from the end of one answer to the next request at that
  // clock: the slave stays busy until it sees the acknowledge fall.
  localparam int HANDSHAKE_GAP = 24;

  // SWEEP LENGTHS
  localparam int CELL_OFFSETS = 28;       // clk_core cycles after the cell is taken
  localparam int SEGMENT1_OFFSETS = 8;    // the same for a cell on segment 1
  localparam int REQUEST_OFFSETS = 20;    // clk_core cycles after the request rises
  localparam int RING_OFFSETS = 36;       // ring_clk cycles after the request rises
  localparam int SLICE_OFFSETS = 6;       // clk_core cycles after an XOFF slice is driven

  localparam real EDGE_TOLERANCE_NS = 0.0005;

  class reset_tests;
    bench env;

    // EDGE RECORD
    realtime core_times[$];
    realtime ring_times[$];           // entry i - 1 holds ring_clk edge i
    int      in_bytes;
    bit      in_request;
    longint  request_ends[$];         // ring_clk edge that takes the last byte of a request

    // WEST AND CREDIT WATCH
    bit      west_junk;               // junk on both segments while sw_ready is low
    bit      credit_watch;            // sw_crd_valid must stay low
    int      core_low_edges;          // clk_core edges that saw rst_n low
    int      ring_low_edges;          // ring_clk edges that saw ring_rst_n low
    longint  rst_fall_edge;           // first clk_core edge of the last rst_n

    // RING LATENCY SEEN
    longint  latency_low;
    longint  latency_high;

    function new(bench env_in);
      env = env_in;
      in_bytes = 0;
      in_request = 0;
      west_junk = 0;
      credit_watch = 0;
      core_low_edges = 0;
      ring_low_edges = 0;
      rst_fall_edge = 0;
    endfunction

    // MONITORS
    task core_monitor();
      longint seen_qtr;
      bit was_low;
      seen_qtr = 0;
      was_low = 1;
      forever begin
        @(env.core_tick);
        core_times.push_back($realtime);
        if (env.pin_rst_n !== 1'b1) begin
          core_low_edges++;
          if (!was_low) begin
            rst_fall_edge = core_times.size();
          end
        end
        was_low = env.pin_rst_n !== 1'b1;

        // The switch model planned its offer on the last falling edge. It is
        // replaced here, before the next falling edge drives the pins.
        if (west_junk && env.qtr_edges != seen_qtr && env.last_sw_ready !== 1'b1) begin
          for (int s = 0; s < 2; s++) begin
            env.west.offer_valid[s] = 1;
            env.west.offer_junk[s] = 1;
            env.west.offer_chan[s] = $urandom_range(255, 0);
            env.west.offer_sop[s] = 1;
            env.west.offer_eop[s] = 1;
            env.west.offer_bytes[s] = $urandom_range(64, 1);
            env.west.offer_data[s] = {16{$urandom()}};
            env.pin_sw_valid[s] = 1'b1;
            env.pin_sw_data[512 * s +: 512] = env.west.offer_data[s];
            env.pin_sw_chan[8 * s +: 8] = 8'(env.west.offer_chan[s]);
            env.pin_sw_sop[s] = 1'b1;
            env.pin_sw_eop[s] = 1'b1;
            env.pin_sw_bytes[7 * s +: 7] = 7'(env.west.offer_bytes[s]);
          end
        end
        seen_qtr = env.qtr_edges;

        if (credit_watch && env.last_crd_valid !== 2'b00) begin
          fail($sformatf("sw_crd_valid %02b after rst_n, before any cell was read", env.last_crd_valid));
        end
      end
    endtask

    // The pins hold what the block samples on this edge.
    task ring_monitor();
      forever begin
        @(env.ring_tick);
        ring_times.push_back($realtime);
        if (env.pin_ring_rst_n !== 1'b1) begin
          ring_low_edges++;
        end
        if (env.pin_ring_in_valid === 1'b1) begin
          if (in_bytes == 0) begin
            in_request = (env.pin_ring_in_data[7:6] == FRAME_READ || env.pin_ring_in_data[7:6] == FRAME_WRITE)
                      && env.pin_ring_in_data[3:0] == 4'd0;
          end
          in_bytes++;
          if (in_bytes == 7 && in_request) begin
            request_ends.push_back(ring_times.size());
          end
        end else begin
          in_bytes = 0;
        end
      end
    endtask

    // RESETS
    // rst_n low for exactly CORE_RESET_MIN clk_core edges
    task min_core_reset();
      @(env.core_tick);
      core_low_edges = 0;
      env.rst_request = 0;
      env.wait_core(CORE_RESET_MIN);
      env.rst_request = 1;
      @(env.core_tick);
      if (core_low_edges != CORE_RESET_MIN) begin
        fail($sformatf("bench fault: rst_n low for %0d clk_core edges", core_low_edges));
      end
    endtask

    // ring_rst_n low for exactly RING_RESET_MIN ring_clk edges; returns so
    // that the next frame sent starts on the third edge after the release.
    task min_ring_reset();
      @(env.ring_tick);
      ring_low_edges = 0;
      env.ring_rst_request = 0;
      env.wait_ring(RING_RESET_MIN);
      env.ring_rst_request = 1;
      env.wait_ring(2);
      if (ring_low_edges != RING_RESET_MIN) begin
        fail($sformatf("bench fault: ring_rst_n low for %0d ring_clk edges", ring_low_edges));
      end
    endtask

    task drop_frames();
      env.ring.frames.delete();
      env.ring.frame_start.delete();
    endtask

    // Waits until the request of the frame sent after request_ends held
    // count entries is up, and returns on the first clk_core edge after it.
    task wait_request(int count, output longint last_edge);
      while (request_ends.size() <= count) begin
        @(env.core_tick);
      end
      last_edge = request_ends[count];
      while (ring_times.size() < last_edge + 2) begin
        @(env.core_tick);
      end
    endtask

    // TRAFFIC
    task resume(int channels[$], int packets, int length_max = 1200);
      logic [8:0] slots[$];
      foreach (channels[i]) begin
        slots.push_back(env.slot(channels[i]));
      end
      env.program_calendar(slots);
      env.wait_ready();
      env.share_credits(channels);
      env.feed(channels, packets, 3, 1, length_max, 1);
    endtask

    task quiet_knobs();
      env.ready_percent = 100;
      env.status_rate = 0;
      env.refresh_rate = 0;
      env.west.junk = 0;
      env.west.segment_mask = 2'b11;
      env.core_slow_ns = 0.0;
      west_junk = 0;
      credit_watch = 0;
    endtask

    // Registers other than the calendar after rst_n, CAL_LEN excepted.
    task expect_core_reset_values();
      env.reg_expect(REG_ID, ID_VALUE);
      env.reg_expect(REG_CAL_CTRL, 32'h0);
      env.reg_expect(REG_BURST, BURST_RESET);
      env.reg_expect(REG_STATUS, 32'h0);
      env.reg_expect(REG_FREE, 32'd256);
    endtask

    // RING LATENCY RULE
    // The response starts on ring_clk edge a + 3, where a is the first
    // ring_clk edge after the fourth clk_core edge after edge L + 2. Edges
    // that meet leave the order to the simulator, so one edge later is then
    // accepted too.
    function longint response_edge(longint last_edge, output bit exact);
      realtime request_time;
      realtime ack_time;
      int c;
      int a;
      exact = 1;
      request_time = ring_times[last_edge + 1];
      c = core_times.size() - 1;
      while (c > 0 && core_times[c - 1] > request_time - EDGE_TOLERANCE_NS) begin
        c--;
      end
      if (core_times[c] < request_time + EDGE_TOLERANCE_NS) begin
        exact = 0;
      end
      ack_time = core_times[c + 3];
      a = ring_times.size() - 1;
      while (a > 0 && ring_times[a - 1] > ack_time - EDGE_TOLERANCE_NS) begin
        a--;
      end
      if (ring_times[a] < ack_time + EDGE_TOLERANCE_NS) begin
        exact = 0;
      end
      return longint'(a + 1) + 3;
    endfunction

    task timed_access(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] expected);
      int count;
      bit got;
      bit exact;
      logic [55:0] frame;
      longint start;
      longint last_edge;
      longint expected_start;
      count = request_ends.size();
      env.ring_send(write ? FRAME_WRITE : FRAME_READ, 4'd0, address, data);
      env.ring_receive(800, got, frame, start);
      if (!got || request_ends.size() != count + 1) begin
        fail($sformatf("no single response to the access of %04h", address));
        return;
      end
      if (frame !== {FRAME_RESPONSE, STATUS_DONE, 4'd0, address, expected}) begin
        fail($sformatf("access of %04h answered %014h", address, frame));
      end
      last_edge = request_ends[count];
      expected_start = response_edge(last_edge, exact);
      if (start != expected_start && (exact || start != expected_start + 1)) begin
        fail($sformatf("ring response on edge L + %0d, expected L + %0d (clk_core %0.3f ns)", start - last_edge, expected_start - last_edge, env.core_slow_ns));
      end
      if (start - last_edge < latency_low) begin
        latency_low = start - last_edge;
      end
      if (start - last_edge > latency_high) begin
        latency_high = start - last_edge;
      end
    endtask

    // TEST: RESETMID
    task test_mid();
      int channels[$];
      bit got;
      logic [55:0] frame;
      longint start;
      logic [31:0] data;
      logic [31:0] length_before;
      logic [31:0] control_before;
      env.start_up();
      channels = '{20, 21, 84, 85};
      env.west.junk = 1;
      env.ready_percent = 90;
      env.status_rate = 40;
      resume(channels, 1000000);
      env.wait_half(300);

      // rst_n alone, with a CAL_LEN write in flight and two channels XOFF.
      // The write is answered once, and every channel is XON again after it.
      for (int round = 0; round < 3; round++) begin
        env.set_xon(channels[round], 0);
        env.set_xon(channels[round + 1], 0);
        env.wait_half(60);
        env.ring_send(FRAME_WRITE, 4'd0, REG_CAL_LEN, 32'd7);
        env.wait_ring($urandom_range(env.access_cycles, 0));
        env.feed_left = 0;
        env.core_reset_at($urandom_range(3, 0), $urandom_range(12, CORE_RESET_MIN));
        env.ring_receive(800, got, frame, start);
        if (!got || frame !== {FRAME_RESPONSE, STATUS_DONE, 4'd0, REG_CAL_LEN, 32'd7}) begin
          fail($sformatf("rst_n in mid-traffic: CAL_LEN write answered %014h (got %0b)", frame, got));
        end
        env.ring_receive(40, got, frame, start);
        if (got) begin
          fail($sformatf("rst_n in mid-traffic: second answer %014h", frame));
        end
        env.reg_read(REG_CAL_LEN, data);
        if (data[8:0] != 9'd7 && data[8:0] != 9'd256) begin
          fail($sformatf("rst_n in mid-traffic: CAL_LEN reads %08h", data));
        end
        expect_core_reset_values();
        resume(channels, 1000000);
        env.wait_half(200 + $urandom_range(100, 0));
      end

      // ring_rst_n alone: the traffic goes on and the configuration stays.
      // Half of the rounds keep sending the frame through the reset.
      for (int round = 0; round < 4; round++) begin
        env.reg_read(REG_CAL_LEN, length_before);
        env.reg_read(REG_CAL_CTRL, control_before);
        env.ring_send(FRAME_READ, 4'd0, REG_FREE, 32'h0);
        env.wait_ring($urandom_range(env.access_cycles, 0));
        @(env.ring_tick);
        env.ring_rst_request = 0;
        if (round % 2 == 0) begin
          env.ring.send_valid.delete();
          env.ring.send_data.delete();
        end
        env.wait_ring(RING_RESET_MIN + $urandom_range(3, 0));
        env.ring_rst_request = 1;
        env.wait_ring(2);
        while (!env.ring.idle()) begin
          @(env.ring_tick);
        end
        env.wait_ring(2);
        drop_frames();
        env.reg_expect(REG_CAL_LEN, length_before);
        env.reg_expect(REG_CAL_CTRL, control_before);
        env.reg_expect(REG_BURST, BURST_RESET);
        env.wait_half(150);
      end
      env.feed_left = 0;
      env.drain();
      env.expect_status(5'h0);
    endtask

    // TEST: RESETFIRST
    task test_first();
      int channels[$];
      logic [8:0] slots[$];
      longint taken;
      longint edge_seen;
      longint last_edge;
      bit got;
      logic [55:0] frame;
      longint start;
      logic [31:0] data;
      env.start_up();
      channels = '{44, 45};
      foreach (channels[i]) begin
        slots.push_back(env.slot(channels[i]));
      end
      env.status_rate = 20;

      // A junk cell at the west pins in every clk_qtr cycle while sw_ready is
      // low, real cells from the first cycle it is high, and no credit until
      // a calendar is swapped in.
      for (int round = 0; round < 4; round++) begin
        resume(channels, 1000000);
        env.wait_half(150 + $urandom_range(50, 0));
        env.feed_left = 0;
        west_junk = 1;
        env.core_reset_at(round, CORE_RESET_MIN);
        credit_watch = 1;
        env.share_credits(channels);
        for (int i = 0; i < 6; i++) begin
          void'(env.west.send(channels[i % 2], $urandom_range(300, 64)));
        end
        while (env.last_sw_ready !== 1'b1) begin
          @(env.core_tick);
        end
        taken = env.west.cells_taken;
        edge_seen = env.qtr_edges;
        while (env.qtr_edges == edge_seen) begin
          @(env.core_tick);
        end
        if (env.west.cells_taken != taken + 2) begin
          fail($sformatf("rst_n at count %0d: %0d cells taken on the first clk_qtr edge with sw_ready high, expected 2", round, env.west.cells_taken - taken));
        end
        west_junk = 0;
        while (env.west.queued() > 0) begin
          @(env.core_tick);
        end
        env.wait_core(16);
        env.reg_expect(REG_FREE, 32'(CELLS - env.west.outstanding_total()));
        credit_watch = 0;
        env.program_calendar(slots);
        env.drain();
      end

      // A BURST read whose request goes up between about 12 clk_core cycles
      // before rst_n falls and 14 after it, which is past the release. A
      // request that rises after rst_n falls is carried out on the reset value.
      for (int step = 0; step < 14; step++) begin
        int count;
        env.set_burst(6, 128, 5);
        count = request_ends.size();
        env.ring_send(FRAME_READ, 4'd0, REG_BURST, 32'h0);
        env.wait_core(26 + 2 * step);
        min_core_reset();
        wait_request(count, last_edge);
        env.ring_receive(800, got, frame, start);
        if (!got || frame[55:32] !== {FRAME_RESPONSE, STATUS_DONE, 4'd0, REG_BURST}) begin
          fail($sformatf("BURST read around rst_n, step %0d: answered %014h (got %0b)", step, frame, got));
          continue;
        end
        data = frame[31:0];
        if (ring_times[last_edge + 1] > core_times[rst_fall_edge - 1]) begin
          if (data !== BURST_RESET) begin
            fail($sformatf("BURST read whose request rose after rst_n fell, step %0d: %08h, expected the reset value", step, data));
          end
        end else if (data !== BURST_RESET && data !== burst_value(6, 128, 5)) begin
          fail($sformatf("BURST read around rst_n, step %0d: %08h", step, data));
        end
        env.reg_expect(REG_BURST, BURST_RESET);
      end

      // A frame that starts on the third ring_clk edge after ring_rst_n
      // rises, or on one of the two after it, is taken.
      for (int gap = 0; gap < 3; gap++) begin
        env.ring_send(FRAME_READ, 4'd0, REG_ID, 32'h0);
        env.wait_ring($urandom_range(20, 0));
        env.ring.send_valid.delete();
        env.ring.send_data.delete();
        min_ring_reset();
        drop_frames();
        env.ring.queue_gap(gap);
        env.reg_expect(REG_ID, ID_VALUE);
      end
      env.expect_status(5'h0);
    endtask

    // TEST: RESETMIN
    task test_min();
      int channels[$];
      int mode;
      bit got;
      logic [55:0] frame;
      longint start;
      logic [31:0] length_before;

      // both resets at their minimum from power-on
      env.rst_request = 0;
      env.ring_rst_request = 0;
      fork
        begin
          env.wait_core(CORE_RESET_MIN);
          env.rst_request = 1;
        end
        begin
          env.wait_ring(RING_RESET_MIN);
          env.ring_rst_request = 1;
          env.wait_ring(2);
        end
      join
      expect_core_reset_values();
      env.reg_expect(REG_CAL_LEN, CAL_LEN_RESET);

      channels = '{90, 91, 150, 151};
      env.west.junk = 1;
      env.ready_percent = 80;
      env.status_rate = 40;
      env.refresh_rate = 5;
      resume(channels, 1000000, 3000);

      // rst_n alone, ring_rst_n alone and both, from random points of the traffic
      for (int round = 0; round < 6; round++) begin
        mode = round % 3;
        env.wait_half($urandom_range(300, 50));
        if (round % 2 == 1) begin
          env.set_xon(channels[$urandom_range(3, 0)], 0);
        end
        env.reg_read(REG_CAL_LEN, length_before);
        env.ring_send(FRAME_READ, 4'd0, REG_ID, 32'h0);
        env.wait_ring($urandom_range(env.access_cycles, 0));
        if (mode != 1) begin
          env.feed_left = 0;
        end
        case (mode)
          0: min_core_reset();
          1: min_ring_reset();
          default: begin
            fork
              min_core_reset();
              begin
                #($urandom_range(12000, 0) / 1000.0);
                min_ring_reset();
              end
            join
          end
        endcase

        // An access caught by rst_n alone is answered once.
        if (mode == 0) begin
          env.ring_receive(800, got, frame, start);
          if (!got || frame !== {FRAME_RESPONSE, STATUS_DONE, 4'd0, REG_ID, ID_VALUE}) begin
            fail($sformatf("rst_n at its minimum, round %0d: ID read answered %014h (got %0b)", round, frame, got));
          end
        end else begin
          env.wait_ring(env.access_cycles);
          drop_frames();
        end
        env.ring_receive(40, got, frame, start);
        if (got) begin
          fail($sformatf("resets at their minimum, round %0d: stray answer %014h", round, frame));
        end

        if (mode == 1) begin
          env.reg_expect(REG_CAL_LEN, length_before);
          env.all_xon();
        end else begin
          expect_core_reset_values();
          env.reg_expect(REG_CAL_LEN, CAL_LEN_RESET);
          resume(channels, 1000000, 3000);
        end
      end
      env.feed_left = 0;
      env.drain();
      env.expect_status(5'h0);
    endtask

    // TEST: RESETSWEEP
    // rst_n at each clk_core cycle of one cell's way from the west pins to
    // the east pins and of its credit back: the segment registers into
    // clk_core, the buffer read into clk_half, and the credit into clk_qtr.
    // A cell on segment 1 is written two clk_core cycles later, so only its
    // hand-over into clk_core is swept again.
    task cell_sweep();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      longint taken;
      channels = '{50};
      credits = '{MAX_CREDITS};
      slots = '{env.slot(50)};
      for (int step = 0; step < CELL_OFFSETS + SEGMENT1_OFFSETS; step++) begin
        int offset;
        offset = step % CELL_OFFSETS;
        env.program_calendar(slots);
        env.wait_ready();
        env.use_channels(channels, credits);
        env.west.segment_mask = (step < CELL_OFFSETS) ? 2'b01 : 2'b10;
        env.wait_half($urandom_range(30, 10));
        taken = env.west.cells_taken;
        void'(env.west.send(50, $urandom_range(64, 1)));
        while (env.west.cells_taken == taken) begin
          @(env.core_tick);
        end
        env.wait_core(offset);
        min_core_reset();
        env.reg_expect(REG_FREE, 32'd256);
      end
      env.west.segment_mask = 2'b11;
      env.program_calendar(slots);
      env.wait_ready();
      env.use_channels(channels, credits);
      env.feed(channels, 20, 3, 1, 700, 1);
      env.drain();
    endtask

    // rst_n at each clk_core cycle of an XOFF slice on its way from the
    // clk_half input register into the clk_core XON state. The channel is
    // XON after the reset whatever the slice did.
    task slice_sweep();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      channels = '{50};
      credits = '{MAX_CREDITS};
      slots = '{env.slot(50)};
      for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
        env.program_calendar(slots);
        env.wait_ready();
        env.set_xon(50, 0);
        while (env.pin_rx_fc_valid !== 1'b1) begin
          @(env.core_tick);
        end
        env.wait_core(offset);
        min_core_reset();
        env.program_calendar(slots);
        env.wait_ready();
        env.use_channels(channels, credits);
        void'(env.west.send(50, $urandom_range(200, 1)));
        env.expect_out(2000, $sformatf("rst_n %0d clk_core cycles after an XOFF slice", offset));
      end
    endtask

    // rst_n at each clk_core cycle of a ring access, from the first clk_core
    // edge after the request rises to past the fall of the acknowledge.
    task request_sweep();
      bit got;
      logic [55:0] frame;
      longint start;
      longint last_edge;
      logic [31:0] data;
      logic [31:0] written;
      int count;
      for (int offset = 0; offset < REQUEST_OFFSETS; offset++) begin
        written = burst_value(2 + offset % 13, 64 * ((2 + offset % 13) / 2), 4 + offset % 5);
        count = request_ends.size();
        if (offset % 2 == 0) begin
          env.reg_write(REG_BURST, written);
          count++;
          env.ring_send(FRAME_READ, 4'd0, REG_BURST, 32'h0);
        end else begin
          env.ring_send(FRAME_WRITE, 4'd0, REG_BURST, written);
        end
        wait_request(count, last_edge);
        env.wait_core(offset);
        @(env.core_tick);
        core_low_edges = 0;
        env.rst_request = 0;
        env.wait_core(CORE_RESET_MIN);
        env.rst_request = 1;
        env.ring_receive(400, got, frame, start);
        if (!got || frame[55:32] !== {FRAME_RESPONSE, STATUS_DONE, 4'd0, REG_BURST}) begin
          fail($sformatf("rst_n %0d clk_core cycles into a ring access: answered %014h (got %0b)", offset, frame, got));
          continue;
        end
        data = frame[31:0];
        if (offset % 2 == 1 && data !== written) begin
          fail($sformatf("rst_n %0d clk_core cycles into a BURST write: answer echoes %08h, written %08h", offset, data, written));
        end
        if (offset % 2 == 0 && data !== written && data !== BURST_RESET) begin
          fail($sformatf("rst_n %0d clk_core cycles into a BURST read: %08h, neither %08h nor the reset value", offset, data, written));
        end
        env.ring_receive(40, got, frame, start);
        if (got) begin
          fail($sformatf("rst_n %0d clk_core cycles into a ring access: second answer %014h", offset, frame));
        end
        env.reg_read(REG_BURST, data);
        if (data !== BURST_RESET && (offset % 2 == 0 || data !== written)) begin
          fail($sformatf("rst_n %0d clk_core cycles into a ring access: BURST reads %08h", offset, data));
        end
      end
      env.reg_write(REG_BURST, BURST_RESET);
    endtask

    // ring_rst_n at each ring_clk cycle of a BURST write from the rise of the
    // request on, with a slow clk_core so that the request and the
    // acknowledge each stay up for several ring_clk cycles. The abandoned
    // write answers nothing, and the next read gets the only answer.
    task ring_sweep();
      bit got;
      logic [55:0] frame;
      longint start;
      longint last_edge;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] written;
      int count;
      env.core_slow_ns = HANDSHAKE_CORE_NS;
      env.wait_ring(8);
      env.reg_read(REG_BURST, old_value);
      for (int offset = 0; offset < RING_OFFSETS; offset++) begin
        written = burst_value(2 + offset % 13, 64 * ((2 + offset % 13) / 4), 4 + offset % 5);
        count = request_ends.size();
        env.ring_send(FRAME_WRITE, 4'd0, REG_BURST, written);
        wait_request(count, last_edge);
        while (ring_times.size() < last_edge + 2 + offset) begin
          @(env.ring_tick);
        end
        min_ring_reset();
        drop_frames();

        // At this clk_core the acknowledge of the abandoned write can still
        // be high at the release, and the slave skips frames until it falls.
        env.wait_ring(HANDSHAKE_GAP);
        env.reg_expect(REG_ID, ID_VALUE);
        env.wait_ring(HANDSHAKE_GAP);
        env.reg_read(REG_BURST, data);
        if (data !== old_value && data !== written) begin
          fail($sformatf("ring_rst_n %0d ring_clk cycles into a BURST write: BURST reads %08h, expected %08h or %08h", offset, data, old_value, written));
        end
        old_value = data;
        env.wait_ring(HANDSHAKE_GAP);
      end
      env.reg_write(REG_BURST, BURST_RESET);
      env.wait_ring(HANDSHAKE_GAP);
      env.core_slow_ns = 0.0;
      env.wait_core(8);
    endtask

    // ring_rst_n while a calendar write waits for an armed swap: the write
    // is done whole or not at all, and it answers nothing.
    task calendar_abandon();
      logic [31:0] control;
      logic [31:0] data;
      longint last_edge;
      int count;
      env.reg_write(REG_CAL + 16'd20, {23'h0, env.slot(200)});
      env.reg_write(REG_CAL_LEN, 32'd64);
      env.arm_swap();
      env.wait_swap(control);
      env.core_slow_ns = HANDSHAKE_CORE_NS;
      env.wait_ring(8);
      env.reg_write(REG_CAL_CTRL, 32'h1);
      env.wait_ring(HANDSHAKE_GAP);
      count = request_ends.size();
      env.ring_send(FRAME_WRITE, 4'd0, REG_CAL + 16'd20, {23'h0, env.slot(201)});
      wait_request(count, last_edge);
      env.wait_core(6);
      min_ring_reset();
      drop_frames();
      env.reg_read(REG_CAL + 16'd20, data);
      if (data !== {23'h0, env.slot(200)} && data !== {23'h0, env.slot(201)}) begin
        fail($sformatf("calendar write abandoned by ring_rst_n: CAL[5] reads %08h", data));
      end
      env.wait_ring(HANDSHAKE_GAP);
      env.core_slow_ns = 0.0;
      min_core_reset();
    endtask

    task test_sweep();
      env.start_up();
      cell_sweep();
      slice_sweep();
      request_sweep();
      ring_sweep();
      calendar_abandon();
      env.expect_status(5'h0);
    endtask

    // TEST: RINGLATENCY
    task test_latency();
      logic [31:0] value;
      env.start_up();
      foreach (LATENCY_PERIODS[p]) begin
        env.core_slow_ns = LATENCY_PERIODS[p];
        env.wait_ring(4);
        latency_low = 1000;
        latency_high = 0;
        for (int i = 0; i < LATENCY_ACCESSES; i++) begin
          env.wait_ring($urandom_range(3, 0));
          case (i % 3)
            0: timed_access(0, REG_ID, 32'h0, ID_VALUE);
            1: begin
              value = burst_value($urandom_range(15, 2), 64, $urandom_range(8, 4));
              timed_access(1, REG_BURST, value, value);
            end
            default: timed_access(0, REG_BURST, 32'h0, value);
          endcase
        end
        note($sformatf("clk_core period %0.3f ns (0 for the bench clock): ring response on edges L + %0d to L + %0d", LATENCY_PERIODS[p], latency_low, latency_high));
        if (p == 0 && (latency_low != 6 || latency_high != 6)) begin
          fail($sformatf("ring response at the bench clocks on L + %0d to L + %0d, expected L + 6", latency_low, latency_high));
        end
      end
      env.core_slow_ns = 0.0;
      env.wait_core(8);
      env.reg_write(REG_BURST, BURST_RESET);
    endtask

    // RUN
    task run_one(string name);
      int errors_before;
      errors_before = error_count;
      env.watchdog_cycles = env.core_edges + 100000;
      case (name)
        "resetmid": test_mid();
        "resetfirst": test_first();
        "resetmin": test_min();
        "resetsweep": test_sweep();
        "ringlatency": test_latency();
        default: fail($sformatf("unknown test %s", name));
      endcase
      quiet_knobs();
      $display("TEST %s: %0d errors", name, error_count - errors_before);
    endtask
  endclass

  function automatic bit owns(string name);
    return name == "resetmid" || name == "resetfirst" || name == "resetmin"
        || name == "resetsweep" || name == "ringlatency";
  endfunction

  // +test takes a comma-separated list, and names that are not listed here
  // go to the bench's own dispatch.
  task automatic run(bench env);
    reset_tests tests;
    string names[$];
    string list;
    int from;
    tests = new(env);
    fork
      tests.core_monitor();
      tests.ring_monitor();
    join_none
    list = env.test_name;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (owns(names[i])) begin
        tests.run_one(names[i]);
      end else begin
        env.test_name = names[i];
        env.watchdog_cycles = env.core_edges + 100000;
        env.run();
      end
    end
    env.finish_run();
  endtask

endpackage
