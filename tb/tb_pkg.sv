`timescale 1ns/1ps

package tb_pkg;

  // SIZES AND LIMITS
  localparam int CHANNELS = 256;
  localparam int CELLS = 256;
  localparam int BURST_STARTS = 1;
  localparam int MAX_CREDITS = 255;
  localparam int PACKET_MAX = 16384;

  // A burst decided before an XOFF, or before a calendar swap, may still
  // leave after it. The burst queue holds 8, and S4, the dequeue and the
  // packer add a few more, so 16 later burst control words bound them.
  localparam int IN_FLIGHT_BURSTS = 16;

  // Cells that can sit between the buffer read and the pins, so a credit
  // may come back this far ahead of the cell at the east.
  localparam int IN_FLIGHT_CELLS = 8;

  // The clk_core reset releases, and the divider loads 3, on the third
  // clk_core edge after rst_n rises: two synchronizer stages and a retiming
  // flip-flop.
  localparam int RELEASE_EDGES = 3;

  // The long calendar of the swap test leaves room for two ring accesses
  // between slot 0 and the wrap.
  localparam int SWAP_SLOTS = 192;

  // Slots 0 to 5 of the long calendar are written again at the end of the
  // swap test, so the channel sweep takes the slots after them, less the
  // two that the test uses. Channels 0 to 71 carry traffic in other runs.
  localparam int SWEEP_SLOT = 6;
  localparam int SWEEP_FIRST = 72;
  localparam int SWEEP_GROUP = 23;

  // Channels of the head-record cases; B shares the context word of A.
  localparam int RECORD_A = 26;
  localparam int RECORD_B = 27;

  // Channels active at a time in the held-cell case, and the clk_core
  // period while its calendar is written
  localparam int HELD_GROUP = 8;
  localparam real HELD_CORE_NS = 8.0;

  // Channels of the cell reuse case: one holds the cells below those under
  // test, and eight share the cells above it.
  localparam int REUSE_HOLDER = 77;
  localparam int REUSE_FIRST = 128;
  localparam int REUSE_USERS = 8;

  // Channel of the hand-over cases
  localparam int HANDOVER_CHAN = 29;

  // Channel of the slot latency case
  localparam int SLOT_CHAN = 34;

  // Starvation cases: L waits for a full burst, S sends one-cell packets,
  // or four-cell packets that keep the 31-cell burst queue full on their own.
  // The S3 of the first decision of L after the XON slice ends at most 6
  // clk_core cycles after the slice edge. The decision leaves a claim as it
  // leaves S4 one edge later, and L is granted the room hold two edges after
  // that, or two edges after S drops a hold of its own at its next win. From
  // the grant L must win within STARVE_HOLD_CYCLES, 2 x 31 + 4 with pk_ready
  // high, longer by 9/8 when every cell of S needs nine words. Its control
  // word is then at the pins 12 cycles after the S3 of the win, and with the
  // PCS one clk_half cycle later. The margin covers the three edges to the
  // grant and words of S that the packer still holds. No term covers a hold
  // of S, so the bound is tighter than (K + 2) x (L + 68) with K = 1, L = 2.
  localparam int STARVE_LONG = 90;
  localparam int STARVE_SHORT = 91;
  localparam int STARVE_SHORT_CREDITS = 20;
  localparam int STARVE_WIDE_CREDITS = 96;
  localparam int STARVE_BACKLOG_HALVES = 120;
  localparam int STARVE_SETTLE_HALVES = 8;
  localparam int STARVE_PACKET = 1500;
  localparam int STARVE_HOLD_CYCLES = 66;
  localparam int STARVE_MARGIN = 8;
  localparam int STARVE_WATCH = 3000;

  // BurstMin values whose cut-through threshold is not whole cells
  localparam int THRESHOLD_MINS[2] = '{80, 96};

  // A clk_core ten times slower than ring_clk, and the ring cycles that the
  // acknowledge then takes to fall after an answer.
  localparam real SLOW_CORE_NS = 40.0;
  localparam int SLOW_GAP = 60;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CAL_CTRL = 16'h0004;
  localparam logic [15:0] REG_CAL_LEN = 16'h0008;
  localparam logic [15:0] REG_BURST = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_FREE = 16'h0014;
  localparam logic [15:0] REG_CAL = 16'h0400;

  localparam logic [31:0] ID_VALUE = 32'h494C4B01;
  localparam logic [31:0] BURST_RESET = 32'h00040404;
  localparam logic [31:0] CAL_LEN_RESET = 32'h00000100;

  localparam int BYTES_ERR = 0;
  localparam int FRAME_ERR = 1;
  localparam int OVERFLOW_ERR = 2;
  localparam int CFG_ERR = 3;
  localparam int LINK_ERR = 4;

  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_NONE = 2'b01;
  localparam logic [1:0] STATUS_REJECTED = 2'b10;

  localparam logic [1:0] FRAME_READ = 2'b01;
  localparam logic [1:0] FRAME_WRITE = 2'b10;
  localparam logic [1:0] FRAME_RESPONSE = 2'b11;
  localparam logic [1:0] FRAME_RESERVED = 2'b00;

  // REPORTING
  localparam int ERROR_LIMIT = 20;
  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // PACKET DATA
  // Byte k of packet id is byte k mod 8 of data_word(id, k / 8), top byte first.
  function automatic logic [63:0] data_word(int id, int index);
    logic [63:0] x;
    x = {id[31:0], index[31:0]} ^ 64'h6A09E667F3BCC909;
    x = x * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  // The east form of the word at a byte offset, unused bytes zero.
  function automatic logic [63:0] packet_word(int id, int length, int offset);
    logic [63:0] word;
    int valid;
    word = data_word(id, offset / 8);
    valid = length - offset;
    if (valid < 8) begin
      word = word & ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * valid));
    end
    return word;
  endfunction

  // The west form of one cell: byte k in bits 8k+7:8k. Bytes past the
  // packet carry junk, which the block must never send.
  function automatic logic [511:0] cell_data(int id, int length, int cell_number);
    logic [511:0] data;
    logic [63:0] word;
    logic [63:0] swapped;
    int valid;
    for (int w = 0; w < 8; w++) begin
      word = data_word(id, 8 * cell_number + w);
      valid = length - 64 * cell_number - 8 * w;
      if (valid < 8) begin
        word = word ^ ~(64'hFFFF_FFFF_FFFF_FFFF << (64 - 8 * ((valid < 0) ? 0 : valid)));
      end
      swapped = {<<8{word}};
      data[64 * w +: 64] = swapped;
    end
    return data;
  endfunction

  // CRC24 REFERENCE
  localparam logic [23:0] CRC24_POLY = 24'h328B63;

  function automatic logic [23:0] crc24_word(logic [23:0] crc, logic [63:0] word);
    for (int i = 63; i >= 0; i--) begin
      if (crc[23] ^ word[i]) begin
        crc = {crc[22:0], 1'b0} ^ CRC24_POLY;
      end else begin
        crc = {crc[22:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // BURST RULES
  // The split of a packet follows from its length alone: before the EOP is
  // buffered a burst is taken only when BurstMax + BurstMin bytes wait,
  // which is also what the EOP rule gives.
  function automatic int next_burst(int left, int burst_max, int burst_min);
    if (left <= 64 * burst_max) begin
      return left;
    end
    if (left >= 64 * burst_max + burst_min) begin
      return 64 * burst_max;
    end
    return 64 * ((left - burst_min) / 64);
  endfunction

  function automatic int threshold_cells(int burst_max, int burst_min);
    return (64 * burst_max + burst_min + 63) / 64;
  endfunction

  function automatic bit burst_legal(int burst_max, int burst_min, int burst_short);
    return burst_max >= 2 && burst_max <= 15
        && burst_min <= 64 * (burst_max / 2)
        && burst_short >= 4 && burst_short <= 8;
  endfunction

  function automatic logic [31:0] burst_value(int burst_max, int burst_min, int burst_short);
    logic [31:0] value;
    value = '0;
    value[3:0] = 4'(burst_max);
    value[12:4] = 9'(burst_min);
    value[19:16] = 4'(burst_short);
    return value;
  endfunction

  function automatic int cells_of(int bytes);
    return (bytes + 63) / 64;
  endfunction

  function automatic bit contains(int list[$], int value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // PACKETS IN FLIGHT
  typedef struct {
    int     id;
    int     length;
    longint taken;    // clk_core edge where the first cell was taken
    int     segment;  // west segment of the first cell
    longint last_taken;
    int     last_segment;
  } packet_t;

  // REFERENCE MODEL
  // What went in on each channel and has not yet come out, in order.
  class scoreboard;
    packet_t expected[CHANNELS][$];
    longint  packets_in;
    longint  packets_out;
    longint  cells_in;
    longint  cells_out;
    longint  cells_out_channel[CHANNELS];

    function new();
      clear();
      packets_in = 0;
      packets_out = 0;
      cells_in = 0;
      cells_out = 0;
    endfunction

    function void clear();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        expected[ch].delete();
        cells_out_channel[ch] = 0;
      end
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        total += expected[ch].size();
      end
      return total;
    endfunction

    function void add(int ch, packet_t packet);
      expected[ch].push_back(packet);
      packets_in++;
    endfunction
  endclass

  // EAST STREAM CHECKER
  class east_checker;
    scoreboard board;

    // configuration as the block holds it
    int burst_max;
    int burst_min;
    int burst_short;
    bit bursts_allowed;

    // stream state
    logic [23:0] crc;
    bit          after_control;
    bit          burst_open;
    int          burst_chan;
    int          burst_words;
    int          burst_offset;
    int          offset[CHANNELS];
    longint      word_index;
    longint      last_burst_word;
    bit          seen_burst;
    bit          slice_sync;
    int          slice;
    int          control_words;

    // packets in progress at a BURST write, and the values before it
    int     grace_from;
    int     grace_to;
    int     old_max;
    int     old_min;
    bit     burst_grace;

    // channels that must not start bursts
    bit     blocked[CHANNELS];
    longint block_mark[CHANNELS];
    int     block_allow[CHANNELS];
    longint burst_count;

    // in-band status as driven on rx_st, newest first
    logic [15:0] status_value[16][4];
    longint      status_since[16][4];
    longint      transfer_time[2];

    // burst control words of the last beat, for the slot-to-pin monitor
    int      opened_chan[$];
    packet_t opened_packet[$];
    bit      opened_whole[$];    // the burst carries the whole packet
    bit      opened_clear[$];    // no data word before it in the beat
    bit      beat_data;

    // latency bound
    bit     latency_on;
    longint latency_max;
    longint latency_min;

    // counts
    longint cells_out;
    longint idle_words;
    longint data_words;
    longint beats;
    longint last_burst_time[CHANNELS];
    longint bursts_channel[CHANNELS];

    function new(scoreboard board_in);
      board = board_in;
      latency_on = 0;
      latency_max = 0;
      latency_min = 1000000;
      cells_out = 0;
      idle_words = 0;
      data_words = 0;
      beats = 0;
      reset(0);
    endfunction

    function void reset(longint now);
      burst_max = 4;
      burst_min = 64;
      burst_short = 4;
      bursts_allowed = 0;
      crc = 24'hFFFFFF;
      after_control = 1;
      burst_open = 0;
      burst_chan = 0;
      burst_words = 0;
      burst_offset = 0;
      word_index = 0;
      last_burst_word = 0;
      seen_burst = 0;
      slice_sync = 0;
      slice = 0;
      control_words = 0;
      burst_count = 0;
      grace_from = 0;
      grace_to = 0;
      old_max = burst_max;
      old_min = burst_min;
      burst_grace = 0;
      transfer_time[0] = now;
      transfer_time[1] = now;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        offset[ch] = 0;
        blocked[ch] = 0;
        block_mark[ch] = 0;
        block_allow[ch] = 0;
        last_burst_time[ch] = -1;
        bursts_channel[ch] = 0;
      end
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 4; k++) begin
          status_value[s][k] = 16'hFFFF;
          status_since[s][k] = now;
        end
      end
    endfunction

    function void block(int ch, int allowance);
      blocked[ch] = 1;
      block_mark[ch] = burst_count;
      block_allow[ch] = allowance;
    endfunction

    function void unblock(int ch);
      blocked[ch] = 0;
    endfunction

    function bit graced(int id);
      return id >= grace_from && id < grace_to;
    endfunction

    function bit split_matches(int left, int bytes, bit eop, int max_cells, int min_bytes);
      int expected_bytes;
      expected_bytes = next_burst(left, max_cells, min_bytes);
      if (expected_bytes == left) begin
        return eop && bytes == left;
      end
      return !eop && bytes == expected_bytes;
    endfunction

    function void status_update(int index, logic [15:0] value, longint now);
      for (int k = 3; k > 0; k--) begin
        status_value[index][k] = status_value[index][k - 1];
        status_since[index][k] = status_since[index][k - 1];
      end
      status_value[index][0] = value;
      status_since[index][0] = now;
    endfunction

    // A control word may carry any value that its slice held from a little
    // before the beat was built up to the transfer.
    function bit status_seen(int index, logic [15:0] value, longint low);
      longint ends_at;
      ends_at = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int k = 0; k < 4; k++) begin
        if (ends_at > low && status_value[index][k] == value) begin
          return 1;
        end
        ends_at = status_since[index][k];
      end
      return ends_at > low;
    endfunction

    function void beat(logic [511:0] data, logic [7:0] ctrl, longint now);
      int starts;
      starts = 0;
      beats++;
      beat_data = 0;
      opened_chan.delete();
      opened_packet.delete();
      opened_whole.delete();
      opened_clear.delete();
      for (int i = 0; i < 8; i++) begin
        if (ctrl[i]) begin
          if (data[64 * i + 62]) begin
            starts++;
          end
          control_word(data[64 * i +: 64], now);
        end else begin
          data_word_in(data[64 * i +: 64]);
        end
        word_index++;
      end
      if (starts > BURST_STARTS) begin
        fail($sformatf("%0d burst control words in one cycle", starts));
      end
      transfer_time[1] = transfer_time[0];
      transfer_time[0] = now;
    endfunction

    function void data_word_in(logic [63:0] word);
      packet_t head;
      int position;
      data_words++;
      beat_data = 1;
      crc = crc24_word(crc, word);
      after_control = 0;
      if (!burst_open) begin
        fail($sformatf("data word %016h outside a burst", word));
        return;
      end
      if (board.expected[burst_chan].size() == 0) begin
        return;
      end
      head = board.expected[burst_chan][0];
      position = burst_offset + 8 * burst_words;
      burst_words++;
      if (burst_words % 8 == 0) begin
        count_cell();
      end
      if (burst_words > 8 * burst_max && !(burst_grace && burst_words <= 8 * old_max)) begin
        fail($sformatf("burst on channel %0d longer than BurstMax %0d cells", burst_chan, burst_max));
      end
      if (position >= head.length) begin
        fail($sformatf("channel %0d packet %0d: data word past its %0d bytes", burst_chan, head.id, head.length));
      end else if (word !== packet_word(head.id, head.length, position)) begin
        fail($sformatf("channel %0d packet %0d bytes %0d to %0d: got %016h, expected %016h", burst_chan, head.id, position, position + 7, word, packet_word(head.id, head.length, position)));
      end
    endfunction

    function void count_cell();
      cells_out++;
      board.cells_out++;
      board.cells_out_channel[burst_chan]++;
    endfunction

    function void check_split(packet_t head, int left, int bytes, bit eop);
      int expected_bytes;
      expected_bytes = next_burst(left, burst_max, burst_min);
      if (expected_bytes == left) begin
        if (!eop) begin
          fail($sformatf("channel %0d packet %0d: final burst of %0d bytes has no EOP", burst_chan, head.id, left));
        end else if (bytes != left) begin
          fail($sformatf("channel %0d packet %0d: final burst carries %0d bytes, expected %0d", burst_chan, head.id, bytes, left));
        end
      end else begin
        if (eop) begin
          fail($sformatf("channel %0d packet %0d: EOP after %0d of %0d bytes", burst_chan, head.id, burst_offset + bytes, head.length));
        end else if (bytes != expected_bytes) begin
          fail($sformatf("channel %0d packet %0d: burst of %0d bytes at offset %0d, expected %0d (BurstMax %0d, BurstMin %0d)", burst_chan, head.id, bytes, burst_offset, expected_bytes, burst_max, burst_min));
        end
      end
    endfunction

    function void close_burst(logic [3:0] eop_format);
      packet_t head;
      int bytes;
      int left;
      bit eop;
      eop = eop_format[3];
      if (!burst_open) begin
        if (!after_control) begin
          return;
        end
        if (eop_format != 4'b0000) begin
          fail($sformatf("EOP format %04b on a control word that closes no data", eop_format));
        end
        return;
      end
      burst_open = 0;
      if (after_control) begin
        fail($sformatf("burst on channel %0d with no data", burst_chan));
        return;
      end
      if (board.expected[burst_chan].size() == 0) begin
        return;
      end
      head = board.expected[burst_chan][0];
      bytes = 8 * burst_words;
      if (eop) begin
        bytes = 8 * (burst_words - 1) + (eop_format[2:0] == 3'd0 ? 8 : int'(eop_format[2:0]));
      end
      // stream rules, then the split that the decision rules give
      if (!eop && bytes % 64 != 0) begin
        fail($sformatf("channel %0d packet %0d: burst of %0d bytes without EOP is not whole cells", burst_chan, head.id, bytes));
      end
      // A packet in progress at a BURST write may follow the old values, and
      // may end with one burst under the new BurstMin.
      if (burst_min > 0 && head.length >= burst_min && bytes < burst_min) begin
        if (burst_grace && (eop || bytes >= old_min)) begin
          note($sformatf("channel %0d packet %0d: burst of %0d bytes under the new BurstMin %0d, in progress at the BURST write", burst_chan, head.id, bytes, burst_min));
        end else begin
          fail($sformatf("channel %0d packet %0d: burst of %0d bytes under BurstMin %0d", burst_chan, head.id, bytes, burst_min));
        end
      end
      left = head.length - burst_offset;
      if (!(burst_grace && split_matches(left, bytes, eop, old_max, old_min))) begin
        check_split(head, left, bytes, eop);
      end
      if (burst_words % 8 != 0) begin
        count_cell();
      end
      if (eop) begin
        void'(board.expected[burst_chan].pop_front());
        board.packets_out++;
        offset[burst_chan] = 0;
      end else begin
        offset[burst_chan] = burst_offset + bytes;
      end
    endfunction

    function void control_word(logic [63:0] word, longint now);
      logic [23:0] sum;
      logic [63:0] zeroed;
      int ch;
      packet_t head;

      // CRC over the segment and this word
      zeroed = {word[63:24], 24'h0};
      sum = ~crc24_word(crc, zeroed);
      if (word[23:0] !== sum) begin
        fail($sformatf("control word %016h: CRC24 %06h, expected %06h", word, word[23:0], sum));
      end
      if (word[63] !== 1'b1) begin
        fail($sformatf("control word %016h without bit 63", word));
      end
      if (word[31:24] !== 8'h00) begin
        fail($sformatf("control word %016h: bits 31:24 not zero", word));
      end

      close_burst(word[60:57]);

      // in-band flow control
      // Slices start from 0 when the clk_half domain leaves reset.
      control_words++;
      if (!slice_sync) begin
        if (!word[56]) begin
          fail("the first control word after reset does not carry flow-control slice 0");
        end
        slice_sync = 1;
        slice = 0;
      end else begin
        slice = (slice + 1) % 16;
        if (word[56] !== (slice == 0)) begin
          fail($sformatf("control word %0d after slice 0 has reset-calendar bit %0b", slice, word[56]));
          slice = word[56] ? 0 : slice;
        end
      end
      if (slice_sync && !status_seen(slice, word[55:40], transfer_time[1] - 8)) begin
        fail($sformatf("flow-control slice %0d carries %04h, status is %04h", slice, word[55:40], status_value[slice][0]));
      end

      // burst opened by this word
      if (word[62]) begin
        ch = int'(word[39:32]);
        if (!bursts_allowed) begin
          fail($sformatf("burst on channel %0d before a calendar was swapped in", ch));
        end
        if (seen_burst && (word_index - last_burst_word) < burst_short) begin
          fail($sformatf("burst control words %0d words apart, BurstShort is %0d", word_index - last_burst_word, burst_short));
        end
        if (blocked[ch] && (burst_count - block_mark[ch]) >= block_allow[ch]) begin
          fail($sformatf("burst on channel %0d, which is XOFF or out of the calendar", ch));
        end
        seen_burst = 1;
        last_burst_word = word_index;
        burst_count++;
        bursts_channel[ch]++;
        last_burst_time[ch] = now;
        if (board.expected[ch].size() == 0) begin
          fail($sformatf("burst on channel %0d, which has nothing to send", ch));
        end else begin
          head = board.expected[ch][0];
          opened_chan.push_back(ch);
          opened_packet.push_back(head);
          opened_whole.push_back(offset[ch] == 0 && head.length <= 64 * burst_max && !graced(head.id));
          opened_clear.push_back(!beat_data);
          if (word[61] !== (offset[ch] == 0)) begin
            fail($sformatf("channel %0d packet %0d: SOP %0b at offset %0d", ch, head.id, word[61], offset[ch]));
          end
          if (latency_on && offset[ch] == 0) begin
            if (now - head.taken > 18 + 2 * head.segment) begin
              fail($sformatf("channel %0d packet %0d: burst control word %0d clk_core cycles after segment %0d was taken", ch, head.id, now - head.taken, head.segment));
            end
            if (now - head.taken > latency_max) begin
              latency_max = now - head.taken;
            end
            if (now - head.taken < latency_min) begin
              latency_min = now - head.taken;
            end
          end
        end
        burst_open = 1;
        burst_chan = ch;
        burst_words = 0;
        burst_offset = offset[ch];
        burst_grace = board.expected[ch].size() > 0 && graced(board.expected[ch][0].id);
      end else begin
        idle_words++;
        if (word[61] !== 1'b0 || word[39:32] !== 8'h00) begin
          fail($sformatf("idle control word %016h with SOP or a channel", word));
        end
      end

      crc = 24'hFFFFFF;
      after_control = 1;
    endfunction
  endclass

  // SWITCH-SIDE MODEL
  // Holds the credits, sends cells of queued packets and takes the credits back.
  class switch_model;
    scoreboard board;

    int     alloc[CHANNELS];
    int     outstanding[CHANNELS];
    longint returned[CHANNELS];
    longint taken_channel[CHANNELS];
    packet_t source[CHANNELS][$];
    int     sent_cells[CHANNELS];
    int     order[$];
    int     pointer;
    bit     loaded;
    int     rate;
    bit     junk;
    logic [1:0] segment_mask;
    int     next_id;
    longint cells_taken;
    longint credits_back;

    // deliberate faults
    int          bytes_fault_rate;
    int          frame_fault_rate;
    logic [4:0]  faults;
    int          drop_total;

    // cells of one packet held back from the offer
    int          hold_id;
    int          hold_cell;

    // Segments to come, each idle (0) or carrying the next cell (1). The
    // directed cases place their cells with it.
    bit          segment_plan[$];

    // offer for the next clk_qtr edge
    bit          offer_valid[2];
    bit          offer_junk[2];
    int          offer_chan[2];
    int          offer_cell[2];
    bit          offer_sop[2];
    bit          offer_eop[2];
    int          offer_bytes[2];
    logic [511:0] offer_data[2];

    function new(scoreboard board_in);
      board = board_in;
      next_id = 1;
      cells_taken = 0;
      credits_back = 0;
      rate = 100;
      junk = 0;
      segment_mask = 2'b11;
      bytes_fault_rate = 0;
      frame_fault_rate = 0;
      faults = '0;
      drop_total = -1;
      hold_id = 0;
      hold_cell = 0;
      pointer = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        alloc[ch] = 0;
      end
      void_credits();
    endfunction

    // All credits are void at rst_n, and every packet not yet taken whole is dropped.
    function void void_credits();
      loaded = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        outstanding[ch] = 0;
        returned[ch] = 0;
        taken_channel[ch] = 0;
        sent_cells[ch] = 0;
        source[ch].delete();
      end
      segment_plan.delete();
      for (int s = 0; s < 2; s++) begin
        offer_valid[s] = 0;
        offer_junk[s] = 0;
      end
    endfunction

    function void set_channels(int channels[$], int credits[$]);
      order = channels;
      pointer = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        alloc[ch] = 0;
      end
      for (int i = 0; i < channels.size(); i++) begin
        alloc[channels[i]] = credits[i];
      end
    endfunction

    function int send(int ch, int length);
      packet_t packet;
      packet.id = next_id;
      packet.length = length;
      packet.taken = 0;
      packet.segment = 0;
      packet.last_taken = -1;
      packet.last_segment = 0;
      next_id++;
      source[ch].push_back(packet);
      return packet.id;
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        total += source[ch].size();
      end
      return total;
    endfunction

    function int queued_channel(int ch);
      return source[ch].size();
    endfunction

    // Cells of channel ch offered ahead of position k of the offer.
    function int reserved(int ch, int upto);
      int count;
      count = 0;
      for (int s = 0; s < upto; s++) begin
        if (offer_valid[s] && !offer_junk[s] && offer_chan[s] == ch) begin
          count++;
        end
      end
      return count;
    endfunction

    // The cell that follows the ones already taken and offered.
    function bit next_cell(int ch, int ahead, output int index, output int cell_number);
      int cells;
      int skip;
      skip = sent_cells[ch] + ahead;
      for (int i = 0; i < source[ch].size(); i++) begin
        cells = cells_of(source[ch][i].length);
        if (skip < cells) begin
          index = i;
          cell_number = skip;
          return 1;
        end
        skip -= cells;
      end
      index = 0;
      cell_number = 0;
      return 0;
    endfunction

    function void plan(bit ready_next);
      int ch;
      int index;
      int cell_number;
      int ahead;
      int length;
      bit found;
      bit planned;
      packet_t packet;
      if (ready_next && !loaded) begin
        loaded = 1;
      end
      for (int s = 0; s < 2; s++) begin
        offer_valid[s] = 0;
        offer_junk[s] = 0;
        offer_data[s] = '0;
        offer_chan[s] = 0;
        offer_sop[s] = 0;
        offer_eop[s] = 0;
        offer_bytes[s] = 0;
        if (!loaded) begin
          // Junk is offered only while sw_ready is known to stay low.
          if (junk && !ready_next && $urandom_range(1, 0)) begin
            offer_valid[s] = 1;
            offer_junk[s] = 1;
            offer_chan[s] = (order.size() > 0) ? order[$urandom_range(order.size() - 1, 0)] : 0;
            offer_sop[s] = 1;
            offer_eop[s] = 1;
            offer_bytes[s] = $urandom_range(64, 1);
            offer_data[s] = {16{$urandom()}};
          end
          continue;
        end
        planned = 0;
        if (segment_plan.size() > 0) begin
          planned = segment_plan.pop_front();
          if (!planned) begin
            continue;
          end
        end
        if (order.size() == 0 || !segment_mask[s] || (!planned && $urandom_range(99, 0) >= rate)) begin
          continue;
        end
        found = 0;
        for (int step = 0; step < order.size() && !found; step++) begin
          ch = order[(pointer + step) % order.size()];
          ahead = reserved(ch, s);
          if (alloc[ch] - outstanding[ch] - ahead <= 0) begin
            continue;
          end
          if (!next_cell(ch, ahead, index, cell_number)) begin
            continue;
          end
          if (hold_id != 0 && source[ch][index].id == hold_id && cell_number >= hold_cell) begin
            continue;
          end
          found = 1;
          pointer = (pointer + step + 1) % order.size();
          packet = source[ch][index];
          length = packet.length;
          offer_valid[s] = 1;
          offer_chan[s] = ch;
          offer_cell[s] = cell_number;
          offer_sop[s] = (cell_number == 0);
          offer_eop[s] = (cell_number == cells_of(length) - 1);
          offer_bytes[s] = offer_eop[s] ? length - 64 * cell_number : 64;
          offer_data[s] = cell_data(packet.id, length, cell_number);
          if (!offer_eop[s] && bytes_fault_rate > 0 && $urandom_range(99, 0) < bytes_fault_rate) begin
            case ($urandom_range(2, 0))
              0: offer_bytes[s] = 0;
              1: offer_bytes[s] = $urandom_range(127, 65);
              default: offer_bytes[s] = $urandom_range(63, 1);
            endcase
          end
          if (frame_fault_rate > 0 && $urandom_range(99, 0) < frame_fault_rate) begin
            offer_sop[s] = !offer_sop[s];
          end
        end
        if (planned && !found) begin
          fail($sformatf("bench fault: no cell for planned segment %0d", s));
        end
      end
    endfunction

    function void accept(bit ready, longint now);
      int ch;
      int total;
      packet_t packet;
      if (!ready) begin
        return;
      end
      for (int s = 0; s < 2; s++) begin
        if (!offer_valid[s]) begin
          continue;
        end
        if (offer_junk[s]) begin
          fail($sformatf("junk cell on segment %0d taken before sw_ready was high", s));
          continue;
        end
        ch = offer_chan[s];
        packet = source[ch][0];
        if (sent_cells[ch] != offer_cell[s]) begin
          fail("switch model lost its place");
        end
        if (offer_bytes[s] != (offer_eop[s] ? packet.length - 64 * offer_cell[s] : 64)) begin
          faults[BYTES_ERR] = 1;
        end
        if (offer_sop[s] != (offer_cell[s] == 0)) begin
          faults[FRAME_ERR] = 1;
        end
        total = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          total += outstanding[c];
        end
        cells_taken++;
        board.cells_in++;
        if (drop_total >= 0 && total >= drop_total) begin
          // The buffer is full, so the block drops this one-cell packet.
          faults[OVERFLOW_ERR] = 1;
          void'(source[ch].pop_front());
          sent_cells[ch] = 0;
          continue;
        end
        outstanding[ch]++;
        taken_channel[ch]++;
        if (offer_cell[s] == 0) begin
          packet.taken = now;
          packet.segment = s;
          board.add(ch, packet);
        end
        if (offer_eop[s]) begin
          if (board.expected[ch].size() > 0 && board.expected[ch][$].id == packet.id) begin
            board.expected[ch][$].last_taken = now;
            board.expected[ch][$].last_segment = s;
          end
          void'(source[ch].pop_front());
          sent_cells[ch] = 0;
        end else begin
          sent_cells[ch]++;
        end
      end
    endfunction

    function void credit(int ch);
      if (outstanding[ch] == 0) begin
        fail($sformatf("credit for channel %0d, which has none outstanding", ch));
        return;
      end
      outstanding[ch]--;
      returned[ch]++;
      credits_back++;
      if (returned[ch] > board.cells_out_channel[ch] + IN_FLIGHT_CELLS) begin
        fail($sformatf("channel %0d: %0d credits back but only %0d cells out", ch, returned[ch], board.cells_out_channel[ch]));
      end
    endfunction

    function int outstanding_total();
      int total;
      total = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        total += outstanding[ch];
      end
      return total;
    endfunction

    function void check_drained();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (outstanding[ch] != 0) begin
          fail($sformatf("channel %0d has %0d credits outstanding after the drain", ch, outstanding[ch]));
        end
      end
    endfunction
  endclass

  // REGISTER RING PORT
  // Drives frames into ring_in and collects the frames on ring_out.
  class ring_port;
    bit          send_valid[$];
    logic [7:0]  send_data[$];

    logic [55:0] frames[$];
    longint      frame_start[$];
    int          partial;
    logic [55:0] shift;
    longint      start_time;
    int          cut_frames;
    longint      now;

    function new();
      clear();
      now = 0;
    endfunction

    function void clear();
      send_valid.delete();
      send_data.delete();
      frames.delete();
      frame_start.delete();
      partial = 0;
      cut_frames = 0;
    endfunction

    function void queue_frame(logic [7:0] head, logic [15:0] address, logic [31:0] data, int length);
      logic [55:0] bytes;
      bytes = {head, address, data};
      for (int i = 0; i < length; i++) begin
        send_valid.push_back(1);
        send_data.push_back(bytes[55 - 8 * i -: 8]);
      end
      send_valid.push_back(0);
      send_data.push_back(8'h00);
    endfunction

    function void queue_gap(int cycles);
      for (int i = 0; i < cycles; i++) begin
        send_valid.push_back(0);
        send_data.push_back(8'h00);
      end
    endfunction

    function bit idle();
      return send_valid.size() == 0;
    endfunction

    // One ring_clk edge: what left the block before it, and what to drive after it.
    function void step(logic out_valid, logic [7:0] out_data, output logic in_valid, output logic [7:0] in_data);
      now++;
      if (out_valid === 1'b1) begin
        if (partial == 0) begin
          start_time = now;
        end
        shift = {shift[47:0], out_data};
        partial++;
        if (partial == 7) begin
          frames.push_back(shift);
          frame_start.push_back(start_time);
          partial = 0;
        end
      end else begin
        if (partial != 0) begin
          cut_frames++;
        end
        partial = 0;
      end
      if (send_valid.size() > 0) begin
        in_valid = send_valid.pop_front();
        in_data = send_data.pop_front();
      end else begin
        in_valid = 0;
        in_data = 8'h00;
      end
    endfunction
  endclass

  typedef int int_list[$];

  // TESTS AND MONITORS
  // The top module hands every port sample to this class and copies its
  // drives to the pins, so the tests run as class tasks.
  class bench;
    scoreboard   board;
    east_checker east;
    switch_model west;
    ring_port    ring;

    string  test_name = "workload";
    int     seed = 1;
    longint watchdog_cycles = 100000;
    real    core_slow_ns = 0.0;       // clk_core period while nonzero

    // STATE KEPT BY THE MONITORS
    longint core_edges = 0;
    longint half_edges = 0;
    longint qtr_edges = 0;
    longint ring_edges = 0;
    int     phase_count = 0;
    bit     rst_request = 1'b0;
    bit     ring_rst_request = 1'b0;
    longint restart_edge = -100;
    bit     phase_known = 1'b0;
    int     qtr_since_assert = 0;
    int     half_since_assert = 0;
    bit     ready_seen = 1'b0;
    bit     valid_seen = 1'b0;
    longint ready_rise_max = 0;
    longint last_progress = 0;
    bit     active_calendar = 1'b0;
    int     ring_since_assert = 0;
    int     core_resets = 0;
    int     ring_resets = 0;
    logic [8:0] running_calendar[$];  // last calendar swapped in since rst_n

    logic         last_half = 1'b0;
    logic         last_qtr = 1'b0;
    int           last_code = 0;
    logic         last_sw_ready = 1'b0;
    logic [1:0]   last_crd_valid = '0;
    logic [15:0]  last_crd_chan = '0;
    logic         last_pcs_valid = 1'b0;
    logic [511:0] last_pcs_data = '0;
    logic [7:0]   last_pcs_ctrl = '0;

    // NEIGHBOUR CLOCKS
    // The switch core and the PCS divide clk_core themselves. After rst_n
    // each one restarts its divider from the phase output of its side, and
    // keeps doing so until sw_ready or pcs_valid rises. The bench takes and
    // drives the west and east ports on the edges of these two clocks.
    bit     old_alignment = 0;        // the rule of one edge after the capture, for both clocks
    longint switch_next;              // clk_core edge of the next switch clk_qtr rise
    longint pcs_next;                 // clk_core edge of the next PCS clk_half rise
    bit     switch_aligning;
    bit     pcs_aligning;
    logic   switch_seen = 1'b0;       // sw_qtr_phase as the switch captured it last
    logic   pcs_seen = 1'b0;
    logic   switch_ready_seen = 1'b1; // sw_ready as the switch captured it last
    logic   pcs_valid_seen = 1'b1;
    bit     switch_rose = 0;
    bit     pcs_rose = 0;
    longint cell_launch = -1;
    longint credit_launch = -1;
    longint ready_launch = -1;
    longint words_launch = -1;
    longint checked_cells = 0;
    longint checked_credits = 0;
    longint checked_words = 0;
    longint checked_ready = 0;
    int     switch_restarts = 0;
    int     pcs_restarts = 0;

    // SLOT TO PIN
    // The slot pointer is not a port, so every phase of the pointer in the
    // running calendar is kept as a candidate. A burst is measured from the
    // first slot of its channel that can see its EOP cell, and the bound is
    // broken only when it is broken under every candidate.
    int          slot_bound = 16;
    bit          slot_epoch_on = 0;
    longint      slot_epoch_from = 0;
    logic [8:0]  slot_calendar[$];
    longint      slot_rise_max[$];    // per candidate, slots whose S0 is a rise edge
    longint      slot_middle_max[$];
    bit          slot_residue[$];     // EOP edges seen, modulo the calendar length
    bit          slot_failed = 0;
    longint      slot_bursts = 0;
    longint      slot_worst = -1;
    longint      pins_since = 0;      // edge on which the words at the pins were loaded
    longint      pins_ready_low = -1; // last edge with pcs_ready low before that
    longint      ready_low_last = -1;
    longint      data_appeared = -1;  // load edge of the last data word sent
    longint      xon_changed[CHANNELS];
    longint      config_edge = -1;

    // EAST INPUT POLICY
    int ready_percent = 100;          // chance of pcs_ready in each clk_half cycle
    int status_rate = 0;              // chance per cycle of a new rx_st slice
    int refresh_rate = 0;             // chance per cycle of an unchanged rx_fc slice
    bit xon_target[CHANNELS];
    bit xon_block[CHANNELS];          // XOFF also blocks bursts after the allowance
    logic [15:0] status_target[16];
    int fc_pending[$];
    int st_pending[$];
    int xoff_channel[$];
    longint xoff_due[$];


    // PINS DRIVEN BY THE BENCH
    logic          pin_rst_n = 1'b0;
    logic          pin_ring_rst_n = 1'b0;
    logic [1:0]    pin_sw_valid = '0;
    logic [1023:0] pin_sw_data = '0;
    logic [15:0]   pin_sw_chan = '0;
    logic [1:0]    pin_sw_sop = '0;
    logic [1:0]    pin_sw_eop = '0;
    logic [13:0]   pin_sw_bytes = '0;
    logic          pin_pcs_ready = 1'b1;
    logic          pin_rx_fc_valid = 1'b0;
    logic [3:0]    pin_rx_fc_slice = '0;
    logic [15:0]   pin_rx_fc_xon = '0;
    logic          pin_rx_st_valid = 1'b0;
    logic [3:0]    pin_rx_st_slice = '0;
    logic [15:0]   pin_rx_st_xon = '0;
    logic          pin_ring_in_valid = 1'b0;
    logic [7:0]    pin_ring_in_data = '0;

    event core_tick;
    event ring_tick;

    function new();
      board = new();
      east = new(board);
      west = new(board);
      ring = new();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        xon_target[ch] = 1;
        xon_block[ch] = 0;
        xon_changed[ch] = -1;
      end
      for (int s = 0; s < 16; s++) begin
        status_target[s] = 16'hFFFF;
      end
      switch_next = $urandom_range(4, 1);
      pcs_next = $urandom_range(2, 1);
      core_reset_asserted();
    endfunction

    // CORE MONITOR
    // Every port sample is taken between clk_core edges, where it holds the
    // value launched by the edge before. A divided clock rose on that edge
    // when its phase output has just gone high.
    function int phase_code(logic half, logic qtr);
      return {30'd0, ~qtr, ~half};
    endfunction

    function void core_reset_asserted();
      core_resets++;
      switch_aligning = 1;
      pcs_aligning = 1;
      switch_ready_seen = 1'b1;
      pcs_valid_seen = 1'b1;
      cell_launch = -1;
      credit_launch = -1;
      ready_launch = -1;
      words_launch = -1;
      slot_epoch_close();
      data_appeared = -1;
      config_edge = core_edges;
      active_calendar = 0;
      running_calendar.delete();
      qtr_since_assert = 0;
      half_since_assert = 0;
      ready_seen = 0;
      valid_seen = 0;
      board.clear();
      west.void_credits();
      east.reset(core_edges);
      fc_pending.delete();
      st_pending.delete();
      xoff_channel.delete();
      xoff_due.delete();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        xon_target[ch] = 1;
        xon_block[ch] = 0;
      end
      for (int s = 0; s < 16; s++) begin
        status_target[s] = 16'hFFFF;
      end
    endfunction

    function void east_edge(longint edge_index, logic [511:0] data_now, logic [7:0] ctrl_now, logic valid_now);
      longint words_before;
      if (pin_rst_n !== 1'b1) begin
        return;
      end
      if (pin_pcs_ready !== 1'b1) begin
        ready_low_last = edge_index;
      end
      if (last_pcs_valid === 1'b1 && pin_pcs_ready === 1'b1) begin
        words_before = east.data_words;
        east.beat(last_pcs_data, last_pcs_ctrl, edge_index);
        foreach (east.opened_chan[i]) begin
          if (east.opened_whole[i] && east.opened_clear[i]) begin
            slot_check(east.opened_chan[i], east.opened_packet[i], pins_since);
          end
        end
        if (east.beat_data) begin
          data_appeared = pins_since;
        end
        pins_since = edge_index;
        pins_ready_low = ready_low_last;
        if (east.data_words != words_before || board.pending() == 0) begin
          last_progress = edge_index;
        end
      end else if (last_pcs_valid === 1'b1 && valid_seen) begin
        if (data_now !== last_pcs_data || ctrl_now !== last_pcs_ctrl || valid_now !== 1'b1) begin
          fail("east outputs changed while pcs_ready was low");
        end
      end

      // flow-control slices taken on this edge
      if (pin_rx_fc_valid === 1'b1) begin
        for (int j = 0; j < 16; j++) begin
          int ch;
          ch = 16 * int'(pin_rx_fc_slice) + j;
          if (pin_rx_fc_xon[j] === 1'b0) begin
            if (!xon_block[ch]) begin
              xon_changed[ch] = edge_index;
              xon_block[ch] = 1;
              xoff_channel.push_back(ch);
              xoff_due.push_back(edge_index + 5);
            end
          end else if (xon_block[ch]) begin
            xon_changed[ch] = edge_index;
            xon_block[ch] = 0;
            east.unblock(ch);
          end
        end
      end
      if (pin_rx_st_valid === 1'b1) begin
        east.status_update(int'(pin_rx_st_slice), pin_rx_st_xon, edge_index);
      end
    endfunction

    function void east_drive();
      int index;
      bit awake;
      pin_pcs_ready = ($urandom_range(99, 0) < ready_percent);
      pin_rx_fc_valid = 0;
      pin_rx_st_valid = 0;

      // The clk_half domain takes slices from the edge R + 5 on.
      awake = pin_rst_n === 1'b1 && rst_request && core_edges + 2 >= restart_edge + 5;
      if (!awake) begin
        return;
      end
      if (fc_pending.size() > 0) begin
        index = fc_pending.pop_front();
        pin_rx_fc_valid = 1;
      end else if (refresh_rate > 0 && $urandom_range(99, 0) < refresh_rate) begin
        index = $urandom_range(15, 0);
        pin_rx_fc_valid = 1;
      end
      if (pin_rx_fc_valid) begin
        pin_rx_fc_slice = 4'(index);
        for (int j = 0; j < 16; j++) begin
          pin_rx_fc_xon[j] = xon_target[16 * index + j];
        end
      end
      if (st_pending.size() == 0 && status_rate > 0 && $urandom_range(999, 0) < status_rate) begin
        index = $urandom_range(15, 0);
        status_target[index] = 16'($urandom());
        st_pending.push_back(index);
      end
      if (st_pending.size() > 0) begin
        index = st_pending.pop_front();
        pin_rx_st_valid = 1;
        pin_rx_st_slice = 4'(index);
        pin_rx_st_xon = status_target[index];
      end
    endfunction

    function void west_edge(longint edge_index);
      if (pin_rst_n !== 1'b1) begin
        return;
      end
      west.accept(last_sw_ready === 1'b1, edge_index);
      for (int s = 0; s < 2; s++) begin
        if (last_crd_valid[s] === 1'b1) begin
          west.credit(int'(last_crd_chan[8 * s +: 8]));
        end
      end
    endfunction

    function void west_drive(logic ready_now);
      west.plan(ready_now === 1'b1 && pin_rst_n === 1'b1 && rst_request);
      for (int s = 0; s < 2; s++) begin
        pin_sw_valid[s] = west.offer_valid[s];
        pin_sw_data[512 * s +: 512] = west.offer_data[s];
        pin_sw_chan[8 * s +: 8] = 8'(west.offer_chan[s]);
        pin_sw_sop[s] = west.offer_sop[s];
        pin_sw_eop[s] = west.offer_eop[s];
        pin_sw_bytes[7 * s +: 7] = 7'(west.offer_bytes[s]);
      end
    endfunction

    // Called between clk_core edges with the port values after the edge.
    function void core_sample(logic half_now, logic qtr_now, logic sw_ready, logic [1:0] crd_valid, logic [15:0] crd_chan, logic pcs_valid, logic [511:0] pcs_data, logic [7:0] pcs_ctrl);
      int code;
      int edges_needed;
      bit half_rose;
      bit qtr_rose;
      code = phase_code(half_now, qtr_now);
      half_rose = (last_half === 1'b0 && half_now === 1'b1);
      qtr_rose = (last_qtr === 1'b0 && qtr_now === 1'b1);

      // divider phase against the release edge
      if (core_edges == restart_edge) begin
        if (code != 3) begin
          fail($sformatf("divider did not restart on the release edge: sw_qtr_phase %0b pcs_half_phase %0b", qtr_now, half_now));
        end
      end else if (phase_known && code != (last_code + 1) % 4) begin
        fail($sformatf("divider phase went from %0d to %0d", last_code, code));
      end
      if (core_edges == restart_edge) begin
        phase_known = 1;
      end
      phase_count = code;

      // ports held while their logic is in reset
      // From a random start the first rise seen may be no real edge, so the
      // power-on reset is judged from the second one.
      edges_needed = (core_resets == 1) ? 1 : 0;
      if (pin_rst_n === 1'b0 && qtr_since_assert > edges_needed && sw_ready !== 1'b0) begin
        fail("sw_ready high during rst_n");
      end
      if (pin_rst_n === 1'b0 && half_since_assert > edges_needed && pcs_valid !== 1'b0) begin
        fail("pcs_valid high during rst_n");
      end
      if (pin_rst_n === 1'b1) begin
        if (core_edges < restart_edge + 5 && sw_ready !== 1'b0) begin
          fail("sw_ready high before the clk_qtr domain left reset");
        end
        if (core_edges < restart_edge + 5 && pcs_valid !== 1'b0) begin
          fail("pcs_valid high before one clk_half cycle after the clk_half release");
        end
        if (core_edges == restart_edge + 5 && pcs_valid !== 1'b1) begin
          fail("pcs_valid did not rise one clk_half cycle after the clk_half release");
        end
        if (valid_seen && pcs_valid !== 1'b1) begin
          fail("pcs_valid fell outside reset");
        end
        if (ready_seen && sw_ready !== 1'b1) begin
          fail("sw_ready fell outside reset");
        end
        if (!ready_seen && sw_ready === 1'b1) begin
          ready_seen = 1;
          if (core_edges - restart_edge > ready_rise_max) begin
            ready_rise_max = core_edges - restart_edge;
          end
        end
        if (!ready_seen && core_edges - restart_edge > 1000) begin
          fail("sw_ready did not rise within 1000 clk_core cycles of the release");
          ready_seen = 1;
        end
        if (pcs_valid === 1'b1) begin
          valid_seen = 1;
        end
      end

      // edges of the block's divided clocks
      if (half_rose) begin
        half_edges++;
        if (pin_rst_n !== 1'b1) begin
          half_since_assert++;
        end
      end
      if (qtr_rose) begin
        qtr_edges++;
        if (pin_rst_n !== 1'b1) begin
          qtr_since_assert++;
        end
      end

      // handshakes on the edge that just passed, at the neighbours
      neighbour_edge(half_rose, qtr_rose, crd_valid);
      if (pcs_rose) begin
        east_edge(core_edges, pcs_data, pcs_ctrl, pcs_valid);
      end
      if (switch_rose) begin
        west_edge(core_edges);
      end

      // XOFF allowance runs out
      while (xoff_due.size() > 0 && xoff_due[0] <= core_edges) begin
        int ch;
        ch = xoff_channel.pop_front();
        void'(xoff_due.pop_front());
        if (xon_block[ch]) begin
          east.block(ch, IN_FLIGHT_BURSTS);
        end
      end

      // inputs for the next edges
      if (pcs_rose) begin
        east_drive();
        if (!pcs_aligning && pin_rst_n === 1'b1) begin
          ready_launch = core_edges;
        end
      end
      if (switch_rose) begin
        west_drive(sw_ready);
        if (west.loaded && (west.offer_valid[0] || west.offer_valid[1])) begin
          cell_launch = core_edges;
        end
      end

      last_half = half_now;
      last_qtr = qtr_now;
      last_code = code;
      last_sw_ready = sw_ready;
      last_crd_valid = crd_valid;
      last_crd_chan = crd_chan;
      last_pcs_valid = pcs_valid;
      last_pcs_data = pcs_data;
      last_pcs_ctrl = pcs_ctrl;

      // reset pin, changed only here
      if (pin_rst_n === 1'b1 && !rst_request) begin
        pin_rst_n = 1'b0;
        core_reset_asserted();
      end else if (pin_rst_n !== 1'b1 && rst_request) begin
        pin_rst_n = 1'b1;
        restart_edge = core_edges + RELEASE_EDGES;
      end

      if (board.pending() > 0 && pin_rst_n === 1'b1 && core_edges - last_progress > 20000) begin
        fail("no data at the east for 20,000 clk_core cycles with packets outstanding");
        report_missing();
        finish_run();
      end
      if (error_count >= ERROR_LIMIT) begin
        finish_run();
      end
      if (core_edges > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d clk_core cycles", core_edges));
        finish_run();
      end
    endfunction

    // NEIGHBOUR EDGES
    // A transfer launched on an edge of one side must be captured on the next
    // edge of the other side one divided period later: four clk_core periods
    // on the west and two on the east.
    function void neighbour_edge(bit half_rose, bit qtr_rose, logic [1:0] crd_valid);
      longint now;
      int lag;
      now = core_edges;
      switch_rose = (now == switch_next);
      if (switch_rose) begin
        switch_next = now + 4;
      end
      pcs_rose = (now == pcs_next);
      if (pcs_rose) begin
        pcs_next = now + 2;
      end

      // captures on this edge
      if (pcs_rose && words_launch >= 0 && last_pcs_valid === 1'b1 && pin_pcs_ready === 1'b1) begin
        checked_words++;
        if (now != words_launch + 2) begin
          fail($sformatf("east words loaded on clk_core edge %0d were taken by the PCS on edge %0d, expected %0d", words_launch, now, words_launch + 2));
        end
      end
      if (switch_rose && credit_launch >= 0) begin
        checked_credits++;
        if (now != credit_launch + 4) begin
          fail($sformatf("credits sent on clk_core edge %0d were taken by the switch on edge %0d, expected %0d", credit_launch, now, credit_launch + 4));
        end
        credit_launch = -1;
      end
      if (qtr_rose && cell_launch >= 0) begin
        checked_cells++;
        if (now != cell_launch + 4) begin
          fail($sformatf("cells sent on switch clk_qtr edge %0d were taken by the block on clk_core edge %0d, expected %0d", cell_launch, now, cell_launch + 4));
        end
        cell_launch = -1;
      end
      if (half_rose && ready_launch >= 0) begin
        checked_ready++;
        if (now != ready_launch + 2) begin
          fail($sformatf("pcs_ready sent on PCS clk_half edge %0d was taken by the block on clk_core edge %0d, expected %0d", ready_launch, now, ready_launch + 2));
        end
        ready_launch = -1;
      end

      // launches of the block on this edge
      if (half_rose && !pcs_aligning && pin_rst_n === 1'b1) begin
        words_launch = now;
      end
      if (qtr_rose && crd_valid != 2'b00 && pin_rst_n === 1'b1) begin
        credit_launch = now;
      end

      // Each neighbour captures the phase output on this edge. The divided
      // clock rises N clk_core edges after ours (N = 4 for clk_qtr, 2 for
      // clk_half), which is N - 1 edges after the capture.
      lag = old_alignment ? 1 : 3;
      if (switch_aligning && last_qtr === 1'b1 && switch_seen !== 1'b1) begin
        if (switch_next != now + lag) begin
          switch_restarts++;
        end
        switch_next = now + lag;
      end
      if (pcs_aligning && last_half === 1'b1 && pcs_seen !== 1'b1) begin
        if (pcs_next != now + 1) begin
          pcs_restarts++;
        end
        pcs_next = now + 1;
      end
      switch_seen = last_qtr;
      pcs_seen = last_half;

      // Aligning ends when sw_ready or pcs_valid rises after the release of
      // rst_n. During rst_n a port can still hold its power-up value, and the
      // first sample is compared with the bench start value, not a capture.
      if (pin_rst_n === 1'b1 && last_sw_ready === 1'b1 && switch_ready_seen !== 1'b1) begin
        switch_aligning = 0;
      end
      if (pin_rst_n === 1'b1 && last_pcs_valid === 1'b1 && pcs_valid_seen !== 1'b1) begin
        pcs_aligning = 0;
      end
      switch_ready_seen = last_sw_ready;
      pcs_valid_seen = last_pcs_valid;
    endfunction

    // SLOT TO PIN MONITOR
    function void slot_epoch_start(logic [8:0] slots[$]);
      slot_epoch_close();
      slot_calendar = slots;
      slot_epoch_on = 1;
      slot_epoch_from = core_edges;
      slot_failed = 0;
      slot_rise_max.delete();
      slot_middle_max.delete();
      slot_residue.delete();
      foreach (slots[k]) begin
        slot_rise_max.push_back(-1);
        slot_middle_max.push_back(-1);
        slot_residue.push_back(0);
      end
    endfunction

    // The worst case under the pointer phase that suits the block best.
    function longint slot_consistent(output int best);
      longint least;
      longint worst;
      least = -1;
      best = 0;
      foreach (slot_rise_max[p]) begin
        worst = (slot_rise_max[p] > slot_middle_max[p]) ? slot_rise_max[p] : slot_middle_max[p];
        if (p == 0 || worst < least) begin
          least = worst;
          best = p;
        end
      end
      return least;
    endfunction

    function void slot_epoch_close();
      int best;
      longint worst;
      if (!slot_epoch_on) begin
        return;
      end
      slot_epoch_on = 0;
      worst = slot_consistent(best);
      if (worst > slot_worst) begin
        slot_worst = worst;
      end
    endfunction

    // A burst counts when it carries a whole packet, its channel stayed XON
    // and BURST unchanged, pcs_ready was high at every clk_half edge from the
    // EOP cell's first slot to the control word, and no data word left the
    // pins in that time before it, so the queue and the packer were empty.
    function void slot_check(int ch, packet_t packet, longint appeared);
      longint earliest;
      longint start;
      longint latency;
      int length;
      int index;
      int best;
      int distance[$];
      if (!slot_epoch_on || packet.last_taken < 0) begin
        return;
      end

      // A cell taken as segment s on clk_qtr edge E is first seen by the
      // decision whose S0 begins on edge E + 2s.
      earliest = packet.last_taken + 2 * packet.last_segment;
      if (earliest < slot_epoch_from || appeared < earliest) begin
        return;
      end
      if (data_appeared >= earliest || pins_ready_low >= earliest) begin
        return;
      end
      if (xon_block[ch] || xon_changed[ch] + 8 > earliest || config_edge + 8 > earliest) begin
        return;
      end

      // distance from each slot to the next slot of the channel
      length = slot_calendar.size();
      for (int k = 0; k < length; k++) begin
        distance.push_back(-1);
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = length - 1; k >= 0; k--) begin
          if (slot_calendar[k] == slot(ch)) begin
            distance[k] = 0;
          end else if (distance[(k + 1) % length] >= 0) begin
            distance[k] = distance[(k + 1) % length] + 1;
          end
        end
      end
      if (distance[0] < 0) begin
        return;
      end

      // Candidate p has the pointer at slot 0 on the edges p modulo the length.
      slot_bursts++;
      index = int'(earliest % length);
      slot_residue[index] = 1;
      for (int p = 0; p < length; p++) begin
        index = int'(((earliest - p) % length + length) % length);
        start = earliest + distance[index];
        latency = appeared - start;
        if (rise_edge(start)) begin
          if (latency > slot_rise_max[p]) begin
            slot_rise_max[p] = latency;
          end
        end else if (latency > slot_middle_max[p]) begin
          slot_middle_max[p] = latency;
        end
      end
      latency = slot_consistent(best);
      if (latency > slot_bound && !slot_failed) begin
        slot_failed = 1;
        fail($sformatf("channel %0d packet %0d: control word at the pins %0d clk_core cycles after the slot's S0 at the least, bound %0d", ch, packet.id, latency, slot_bound));
      end
    endfunction

    function bit rise_edge(longint edge_index);
      return (edge_index - restart_edge) % 2 == 1;
    endfunction

    // RING MONITOR
    function void ring_sample(logic out_valid, logic [7:0] out_data);
      logic valid;
      logic [7:0] data;
      int cut_before;
      ring_edges++;
      if (pin_ring_rst_n === 1'b0) begin
        ring_since_assert++;
        if (ring_since_assert > 1 && out_valid !== 1'b0) begin
          fail("ring_out_valid high during ring_rst_n");
        end
      end
      // A dropped frame leaves nothing on ring_out, and only ring_rst_n cuts one short.
      cut_before = ring.cut_frames;
      ring.step(out_valid, out_data, valid, data);
      if (ring.cut_frames != cut_before && pin_ring_rst_n === 1'b1) begin
        fail("a frame on ring_out was cut short");
      end
      pin_ring_in_valid = valid;
      pin_ring_in_data = data;
      if (pin_ring_rst_n === 1'b1 && !ring_rst_request) begin
        pin_ring_rst_n = 1'b0;
        ring_since_assert = 0;
        ring_resets++;
      end else if (pin_ring_rst_n !== 1'b1 && ring_rst_request) begin
        pin_ring_rst_n = 1'b1;
      end
    endfunction

    // WAITS
    task wait_core(int cycles);
      repeat (cycles) @(core_tick);
    endtask

    task wait_half(int cycles);
      longint target;
      target = half_edges + cycles;
      while (half_edges < target) begin
        @(core_tick);
      end
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(ring_tick);
    endtask

    // Returns just after a clk_qtr edge whose count is a multiple of the
    // calendar length. The slot pointer moves one slot a clk_core cycle, so
    // the calendar stands in the same place at every such edge.
    task wait_qtr_phase(int length);
      longint seen;
      seen = qtr_edges;
      while (qtr_edges == seen || qtr_edges % longint'(length) != 0) begin
        seen = qtr_edges;
        @(core_tick);
      end
    endtask

    task wait_ready();
      while (!(ready_seen && west.loaded)) begin
        @(core_tick);
      end
    endtask

    // RESETS
    // A request made here takes effect at the next negative edge of its clock.
    task core_reset(int cycles);
      rst_request = 0;
      @(core_tick);
      wait_core(cycles);
      rst_request = 1;
      @(core_tick);
    endtask

    // Asserts rst_n in the clk_core cycle whose divider count is the given one.
    task core_reset_at(int count, int cycles);
      @(core_tick);
      while ((phase_count + 1) % 4 != count) begin
        @(core_tick);
      end
      rst_request = 0;
      wait_core(cycles);
      rst_request = 1;
      @(core_tick);
    endtask

    // The slave takes frames from the third ring_clk edge after the
    // release, so the next frame sent after this returns starts there.
    task ring_reset(int cycles);
      ring_rst_request = 0;
      wait_ring(cycles);
      ring_rst_request = 1;
      wait_ring(2);
    endtask

    task start_up();
      rst_request = 0;
      ring_rst_request = 0;
      wait_core(16);
      wait_ring(5);
      ring_rst_request = 1;
      rst_request = 1;
      wait_ring(2);
    endtask

    // REGISTER ACCESS
    task ring_send(logic [1:0] kind, logic [3:0] hops, logic [15:0] address, logic [31:0] data);
      while (!ring.idle()) begin
        @(ring_tick);
      end
      ring.queue_frame({kind, 2'b00, hops}, address, data, 7);
    endtask

    // Waits for the next complete frame on ring_out.
    task ring_receive(int timeout, output bit got, output logic [55:0] frame, output longint start);
      int waited;
      waited = 0;
      got = 0;
      frame = '0;
      start = 0;
      while (ring.frames.size() == 0 && waited < timeout) begin
        @(ring_tick);
        waited++;
      end
      if (ring.frames.size() > 0) begin
        got = 1;
        frame = ring.frames.pop_front();
        start = ring.frame_start.pop_front();
      end
    endtask

    task reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata, output logic [1:0] status);
      bit got;
      logic [55:0] frame;
      longint start;
      string kind;
      kind = "read";
      if (write) begin
        kind = "write";
      end
      ring_send(write ? FRAME_WRITE : FRAME_READ, 4'd0, address, write ? data : 32'h0);
      ring_receive(800, got, frame, start);
      rdata = frame[31:0];
      status = frame[53:52];
      if (!got) begin
        fail($sformatf("no ring response to the %s of %04h", kind, address));
        status = 2'b11;
        return;
      end
      if (frame[55:54] !== FRAME_RESPONSE || frame[51:48] !== 4'd0 || frame[47:32] !== address) begin
        fail($sformatf("ring response %014h to the access of %04h", frame, address));
      end
      if (write && status == STATUS_DONE && rdata !== data) begin
        fail($sformatf("write response of %04h echoes %08h, written %08h", address, rdata, data));
      end
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = STATUS_DONE);
      logic [31:0] rdata;
      logic [1:0] status;
      reg_access(1, address, data, rdata, status);
      if (status !== expected) begin
        fail($sformatf("write of %08h to %04h: status %02b, expected %02b", data, address, status, expected));
      end
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = STATUS_DONE);
      logic [1:0] status;
      reg_access(0, address, 32'h0, data, status);
      if (status !== expected) begin
        fail($sformatf("read of %04h: status %02b, expected %02b", address, status, expected));
      end
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register %04h reads %08h, expected %08h", address, data, expected & mask));
      end
    endtask

    // Every register at its value after rst_n.
    task expect_reset_values();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CAL_CTRL, 32'h0);
      reg_expect(REG_CAL_LEN, CAL_LEN_RESET);
      reg_expect(REG_BURST, BURST_RESET);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_FREE, 32'd256);
    endtask

    // CONFIGURATION
    task set_burst(int burst_max, int burst_min, int burst_short);
      if (!burst_legal(burst_max, burst_min, burst_short)) begin
        fail("bench fault: an illegal BURST setting written as legal");
      end
      reg_write(REG_BURST, burst_value(burst_max, burst_min, burst_short));
      config_edge = core_edges;
      east.burst_max = burst_max;
      east.burst_min = burst_min;
      east.burst_short = burst_short;
    endtask

    // A BURST write with packets in progress. Every packet sent before the
    // write has returned may keep the old values.
    task set_burst_live(int burst_max, int burst_min, int burst_short);
      int first;
      first = west.next_id;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (board.expected[ch].size() > 0 && board.expected[ch][0].id < first) begin
          first = board.expected[ch][0].id;
        end
        if (west.source[ch].size() > 0 && west.source[ch][0].id < first) begin
          first = west.source[ch][0].id;
        end
      end
      east.old_max = east.burst_max;
      east.old_min = east.burst_min;
      east.grace_from = first;
      east.grace_to = 32'h7FFF_FFFF;
      set_burst(burst_max, burst_min, burst_short);
      east.grace_to = west.next_id;
    endtask

    function logic [8:0] slot(int ch);
      return 9'h100 | 9'(ch);
    endfunction

    task write_calendar(logic [8:0] slots[$]);
      for (int n = 0; n < slots.size(); n++) begin
        reg_write(REG_CAL + 16'(4 * n), {23'h0, slots[n]});
      end
      reg_write(REG_CAL_LEN, slots.size());
    endtask

    task arm_swap();
      slot_epoch_close();
      east.bursts_allowed = 1;
      reg_write(REG_CAL_CTRL, 32'h1);
    endtask

    task wait_swap(output logic [31:0] control);
      int polls;
      polls = 0;
      reg_read(REG_CAL_CTRL, control);
      while (control[0] && polls < 50) begin
        reg_read(REG_CAL_CTRL, control);
        polls++;
      end
      if (control[0]) begin
        fail("calendar swap never completed");
      end
      active_calendar = !active_calendar;
      if (control[2:1] !== {1'b1, active_calendar}) begin
        fail($sformatf("CAL_CTRL reads %08h after a swap, expected READY and ACTIVE %0b", control, active_calendar));
      end
    endtask

    // Writes the shadow calendar, swaps it in and waits for the swap.
    task program_calendar(logic [8:0] slots[$]);
      logic [31:0] control;
      write_calendar(slots);
      arm_swap();
      wait_swap(control);
      running_calendar = slots;
      slot_epoch_start(slots);
    endtask

    // The same, unless the calendar already runs.
    task keep_calendar(logic [8:0] slots[$]);
      if (slots != running_calendar) begin
        program_calendar(slots);
      end
    endtask

    // Credits of the switch model; the rule of the credit section is held here.
    task use_channels(int channels[$], int credits[$]);
      int total;
      int need;
      need = threshold_cells(east.burst_max, east.burst_min);
      total = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        total += west.outstanding[ch];
      end
      for (int i = 0; i < channels.size(); i++) begin
        if (credits[i] < need || credits[i] > MAX_CREDITS) begin
          fail($sformatf("bench fault: %0d credits on channel %0d", credits[i], channels[i]));
        end
        total += credits[i] - west.outstanding[channels[i]];
      end
      if (total > CELLS) begin
        fail($sformatf("bench fault: %0d credits in all", total));
      end
      west.set_channels(channels, credits);
    endtask

    // Equal shares of the 256 credits, less the cells held by other channels.
    task share_credits(int channels[$]);
      int credits[$];
      int held;
      int share;
      held = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        held += west.outstanding[ch];
      end
      for (int i = 0; i < channels.size(); i++) begin
        held -= west.outstanding[channels[i]];
      end
      share = (CELLS - held) / channels.size();
      if (share > MAX_CREDITS) begin
        share = MAX_CREDITS;
      end
      for (int i = 0; i < channels.size(); i++) begin
        credits.push_back(share);
      end
      use_channels(channels, credits);
    endtask

    // XON/XOFF
    task set_xon(int ch, bit on);
      int index;
      xon_target[ch] = on;
      index = ch / 16;
      foreach (fc_pending[i]) begin
        if (fc_pending[i] == index) begin
          return;
        end
      end
      fc_pending.push_back(index);
    endtask

    task all_xon();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!xon_target[ch]) begin
          set_xon(ch, 1);
        end
      end
    endtask

    // TRAFFIC
    int feed_channels[$];
    int feed_depth = 0;
    int feed_min = 1;
    int feed_max = 64;
    int feed_mix = 0;                 // 0 uniform, 1 mixed sizes, 2 near burst boundaries
    int feed_left = 0;                // packets still to generate

    function int packet_length();
      int pick;
      int base;
      if (feed_mix == 1) begin
        pick = $urandom_range(99, 0);
        if (pick < 40) begin
          return $urandom_range(64, 1);
        end else if (pick < 70) begin
          return $urandom_range(512, 65);
        end else if (pick < 90) begin
          return $urandom_range(2048, 513);
        end
        return $urandom_range(9600, 2049);
      end
      if (feed_mix == 2) begin
        pick = $urandom_range(3, 0);
        case (pick)
          0: base = 64 * east.burst_max;
          1: base = 64 * east.burst_max + east.burst_min;
          2: base = 64 * $urandom_range(3 * east.burst_max, 1);
          default: base = 64 * east.burst_max + 64 * $urandom_range(east.burst_max, 1);
        endcase
        base = base + $urandom_range(2, 0) - 1;
        return (base < 1) ? 1 : base;
      end
      return $urandom_range(feed_max, feed_min);
    endfunction

    task feeder();
      forever begin
        wait_core(4);
        if (feed_left > 0) begin
          foreach (feed_channels[i]) begin
            while (feed_left > 0 && west.queued_channel(feed_channels[i]) < feed_depth) begin
              void'(west.send(feed_channels[i], packet_length()));
              feed_left--;
            end
          end
        end
      end
    endtask

    task feed(int channels[$], int packets, int depth, int length_min, int length_max, int mix = 0);
      feed_channels = channels;
      feed_depth = depth;
      feed_min = length_min;
      feed_max = length_max;
      feed_mix = mix;
      feed_left = packets;
    endtask

    function void report_missing();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (board.expected[ch].size() > 0) begin
          note($sformatf("channel %0d: %0d packets missing, head %0d of %0d bytes at offset %0d, %0d credits outstanding", ch, board.expected[ch].size(), board.expected[ch][0].id, board.expected[ch][0].length, east.offset[ch], west.outstanding[ch]));
        end
      end
    endfunction

    // Waits until everything sent has come out, then checks credits and the free count.
    task drain(int timeout_cycles = 50000);
      longint start;
      logic [31:0] free;
      start = core_edges;
      all_xon();
      while ((feed_left > 0 || west.queued() > 0 || board.pending() > 0) && core_edges - start < timeout_cycles) begin
        wait_core(16);
      end
      if (board.pending() > 0 || west.queued() > 0) begin
        fail($sformatf("drain: %0d packets queued and %0d expected still missing", west.queued(), board.pending()));
        report_missing();
        return;
      end
      wait_core(64);
      west.check_drained();
      reg_read(REG_FREE, free);
      if (free !== 32'(CELLS - west.outstanding_total())) begin
        fail($sformatf("FREE reads %0d with %0d credits outstanding", free, west.outstanding_total()));
      end
    endtask

    // Every packet sent must be out within the bound; a channel that sends
    // nothing is named, and the run ends there.
    task expect_out(int limit_cycles, string what);
      longint start;
      start = core_edges;
      while ((west.queued() > 0 || board.pending() > 0) && core_edges - start < limit_cycles) begin
        wait_core(4);
      end
      if (west.queued() == 0 && board.pending() == 0) begin
        return;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (west.queued_channel(ch) > 0 || board.expected[ch].size() > 0) begin
          fail($sformatf("%s: channel %0d is XON and has %0d packets waiting, but sent no burst for %0d clk_core cycles", what, ch, west.queued_channel(ch) + board.expected[ch].size(), limit_cycles));
        end
      end
      finish_run();
    endtask

    task expect_status(logic [4:0] bits);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status !== {27'h0, bits}) begin
        fail($sformatf("STATUS reads %08h, expected %08h", status, {27'h0, bits}));
      end
    endtask

    // Cells in and out per 1,000 clk_half cycles over a window.
    task measure(int cycles, output longint in_rate, output longint out_rate);
      longint in_start;
      longint out_start;
      in_start = west.cells_taken;
      out_start = east.cells_out;
      wait_half(cycles);
      in_rate = (west.cells_taken - in_start) * 1000 / cycles;
      out_rate = (east.cells_out - out_start) * 1000 / cycles;
    endtask

    function int_list list_range(int first, int count, int stride = 1);
      int_list channels;
      for (int i = 0; i < count; i++) begin
        channels.push_back(first + stride * i);
      end
      return channels;
    endfunction

    // TEST: WORKLOAD
    task test_workload();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      longint in_rate;
      longint out_rate;
      realtime window_from;
      start_up();
      set_burst(2, 64, 4);
      for (int n = 0; n < 64; n++) begin
        slots.push_back(slot((n * 37) % 64));
        channels.push_back(n);
        credits.push_back(4);
      end
      program_calendar(slots);
      wait_ready();
      use_channels(channels, credits);
      status_rate = 20;
      refresh_rate = 5;
      feed(channels, 1000000, 2, 56, 56);
      wait_half(400);
      window_from = $realtime;
      measure(2000, in_rate, out_rate);
      $display("FIGURE in_cells_per_kcycle %0d", in_rate);
      $display("FIGURE out_cells_per_kcycle %0d", out_rate);
      $display("FIGURE window_from_ns %0d", longint'(window_from));
      $display("FIGURE window_to_ns %0d", longint'($realtime));
      if (in_rate < 999 || out_rate < 999) begin
        fail($sformatf("workload moves %0d cells in and %0d out per 1,000 clk_half cycles", in_rate, out_rate));
      end
      feed_left = 0;
      drain();
      expect_status(5'h0);
    endtask

    // TEST: RANDOM
    task random_calendar(int channels[$], int length, ref logic [8:0] slots[$]);
      int pick;
      slots.delete();
      for (int n = 0; n < length; n++) begin
        if (n < channels.size()) begin
          slots.push_back(slot(channels[n]));
        end else begin
          pick = $urandom_range(9, 0);
          if (pick == 0) begin
            slots.push_back(9'(channels[$urandom_range(channels.size() - 1, 0)]));
          end else if (pick == 1) begin
            slots.push_back(slot($urandom_range(255, 0)));
          end else begin
            slots.push_back(slot(channels[$urandom_range(channels.size() - 1, 0)]));
          end
        end
      end
      slots.shuffle();
    endtask

    task xoff_toggler(int channels[$], int episodes);
      int ch;
      for (int i = 0; i < episodes; i++) begin
        wait_half($urandom_range(400, 60));
        ch = channels[$urandom_range(channels.size() - 1, 0)];
        set_xon(ch, 0);
        wait_half($urandom_range(300, 20));
        set_xon(ch, 1);
      end
    endtask

    task test_random();
      int burst_max;
      int burst_min;
      int burst_short;
      int need;
      int count;
      int channels[$];
      int credits[$];
      int spare;
      int extra;
      int ch;
      logic [8:0] slots[$];
      start_up();
      burst_max = $urandom_range(15, 2);
      case ($urandom_range(2, 0))
        0: burst_min = 0;
        1: burst_min = 64 * (burst_max / 2);
        default: burst_min = $urandom_range(64 * (burst_max / 2), 0);
      endcase
      burst_short = $urandom_range(8, 4);
      note($sformatf("seed %0d: BurstMax %0d, BurstMin %0d, BurstShort %0d", seed, burst_max, burst_min, burst_short));
      set_burst(burst_max, burst_min, burst_short);
      need = threshold_cells(burst_max, burst_min);
      count = $urandom_range((CELLS / need > 16) ? 16 : CELLS / need, 1);
      while (channels.size() < count) begin
        ch = $urandom_range(255, 0);
        if (!contains(channels, ch)) begin
          channels.push_back(ch);
          credits.push_back(need);
        end
      end
      spare = CELLS - need * count;
      for (int i = 0; i < count && spare > 0; i++) begin
        extra = $urandom_range(spare, 0);
        if (credits[i] + extra > MAX_CREDITS) begin
          extra = MAX_CREDITS - credits[i];
        end
        credits[i] += extra;
        spare -= extra;
      end
      random_calendar(channels, $urandom_range(2 * count + 4, count), slots);
      program_calendar(slots);
      wait_ready();
      use_channels(channels, credits);
      ready_percent = $urandom_range(95, 60);
      status_rate = 30;
      refresh_rate = 3;
      feed(channels, 40 + 6 * count, 3, 1, 9600, 1);
      fork
        xoff_toggler(channels, 6);
      join_none
      wait_half(2500);

      // a second calendar over the same channels, swapped in under traffic
      random_calendar(channels, $urandom_range(2 * count + 4, count), slots);
      program_calendar(slots);
      drain();
      expect_status(5'h0);
    endtask

    // TEST: SINGLE
    task test_single();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      longint in_rate;
      longint out_rate;
      longint ideal;
      start_up();
      channels.push_back(68);
      credits.push_back(MAX_CREDITS);
      slots.push_back(slot(68));
      slots.push_back(slot(68));
      slots.push_back(slot(68));
      program_calendar(slots);
      wait_ready();
      use_channels(channels, credits);

      // short packets at full rate
      feed(channels, 1000000, 8, 1, 56);
      wait_half(400);
      measure(1000, in_rate, out_rate);
      $display("FIGURE single_short_in_cells_per_kcycle %0d", in_rate);
      $display("FIGURE single_short_out_cells_per_kcycle %0d", out_rate);
      if (in_rate < 999 || out_rate < 999) begin
        fail($sformatf("one channel of short packets moves %0d cells in and %0d out per 1,000 clk_half cycles", in_rate, out_rate));
      end
      feed_left = 0;
      drain();

      // long packets: the east is the limit, one control word per BurstMax cells
      set_burst(8, 64, 4);
      use_channels(channels, credits);
      feed(channels, 1000000, 3, 2000, 9600);
      wait_half(800);
      measure(1000, in_rate, out_rate);
      ideal = 1000 * 8 * 8 / (8 * 8 + 1);
      $display("FIGURE single_long_out_cells_per_kcycle %0d", out_rate);
      if (out_rate < ideal * 97 / 100) begin
        fail($sformatf("one channel of long packets moves %0d cells out per 1,000 clk_half cycles, the east carries %0d", out_rate, ideal));
      end
      feed_left = 0;
      drain();

      // every size, with pcs_ready low at random
      ready_percent = 70;
      status_rate = 20;
      feed(channels, 40, 4, 1, 4000, 1);
      drain();
      expect_status(5'h0);
    endtask

    // TEST: LONG
    task test_long();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];

      // twelve channels of 1,518-byte frames, interleaved cell by cell
      start_up();
      channels = list_range(3, 12, 7);
      foreach (channels[i]) begin
        slots.push_back(slot(channels[i]));
        credits.push_back(21);
      end
      program_calendar(slots);
      wait_ready();
      use_channels(channels, credits);
      feed(channels, 24, 2, 1518, 1518);
      drain();

      // sixteen channels at the smallest credit count, long packets
      channels = list_range(100, 16);
      credits.delete();
      slots.delete();
      foreach (channels[i]) begin
        slots.push_back(slot(channels[i]));
        credits.push_back(threshold_cells(4, 64));
      end
      program_calendar(slots);
      use_channels(channels, credits);
      ready_percent = 85;
      feed(channels, 16, 1, 1500, 3000);
      drain();

      // cells recycled under interleaved multi-burst packets
      channels = list_range(200, 16, 3);
      slots.delete();
      foreach (channels[i]) begin
        slots.push_back(slot(channels[i]));
      end
      program_calendar(slots);
      share_credits(channels);
      ready_percent = 90;
      feed(channels, 48, 2, 512, 512);
      drain();
      feed(channels, 40, 2, 257, 1100);
      drain();
      expect_status(5'h0);
    endtask

    // TEST: FORWARD
    // Calendars that bring one channel, or the two channels of one context
    // word, back 1, 2 and 3 slots later.
    task forward_phase(int calendar[$], int packets, int length_max);
      int channels[$];
      logic [8:0] slots[$];
      foreach (calendar[i]) begin
        slots.push_back(slot(calendar[i]));
        if (!contains(channels, calendar[i])) begin
          channels.push_back(calendar[i]);
        end
      end
      program_calendar(slots);
      share_credits(channels);
      ready_percent = 100;
      feed(channels, packets / 2, 3, 1, length_max);
      drain();
      ready_percent = 75;
      feed(channels, packets / 2, 3, 1, length_max);
      drain();

      // packets held back by XOFF, then won back to back across their boundaries
      foreach (channels[i]) begin
        set_xon(channels[i], 0);
      end
      wait_half(8);
      ready_percent = 100;
      feed(channels, 4 * channels.size(), 4, 1, 200);
      while (feed_left > 0 || west.queued() > 0) begin
        wait_core(16);
      end
      wait_half(20);
      drain();
    endtask

    // One directed case: the first planned segment is offered with the
    // calendar at a fixed place, moved on by four slots for each position.
    task record_case(int calendar_length, int position, bit plan[$], int lengths[$], string what);
      wait_qtr_phase(calendar_length);
      repeat (2 * position) begin
        west.segment_plan.push_back(0);
      end
      foreach (plan[i]) begin
        west.segment_plan.push_back(plan[i]);
      end
      foreach (lengths[i]) begin
        void'(west.send(RECORD_A, lengths[i]));
      end
      expect_out(1000, what);
      wait_core(24);
    endtask

    // Head-record cases of the pipeline model at the ports, at every place
    // of the calendar and every segment alignment.
    task head_record_phase();
      bit plan[$];
      int lengths[$];
      set_burst(2, 0, 4);
      ready_percent = 100;

      // P2: calendar A, A, B and two one-cell packets on A
      program_calendar('{slot(RECORD_A), slot(RECORD_A), slot(RECORD_B)});
      use_channels('{RECORD_A}, '{8});
      for (int position = 0; position < 3; position++) begin
        for (int first = 0; first < 2; first++) begin
          for (int distance = 1; distance <= 3; distance++) begin
            plan.delete();
            repeat (first) begin
              plan.push_back(0);
            end
            plan.push_back(1);
            repeat (distance - 1) begin
              plan.push_back(0);
            end
            plan.push_back(1);
            lengths = '{$urandom_range(64, 1), $urandom_range(64, 1)};
            record_case(3, position, plan, lengths, $sformatf("P2 at calendar position %0d, segments %0d and %0d", position, first, first + distance));
          end
        end
      end
      drain();

      // P3: calendar A, A, A, B, invalid and a 3-cell packet on A followed
      // at once by a one-cell packet
      program_calendar('{slot(RECORD_A), slot(RECORD_A), slot(RECORD_A), slot(RECORD_B), 9'h000});
      for (int position = 0; position < 5; position++) begin
        for (int first = 0; first < 2; first++) begin
          plan.delete();
          repeat (first) begin
            plan.push_back(0);
          end
          repeat (4) begin
            plan.push_back(1);
          end
          lengths = '{$urandom_range(192, 129), $urandom_range(64, 1)};
          record_case(5, position, plan, lengths, $sformatf("P3 at calendar position %0d, first segment %0d", position, first));
        end
      end
      drain();
    endtask

    task test_forward();
      int calendar[$];
      start_up();
      set_burst(2, 64, 4);
      wait_ready();
      calendar = '{6};
      forward_phase(calendar, 24, 400);
      calendar = '{2, 7};
      forward_phase(calendar, 24, 400);
      calendar = '{0, 2, 4};
      forward_phase(calendar, 24, 400);
      calendar = '{4, 5};
      forward_phase(calendar, 24, 400);
      calendar = '{4, 9, 5, 13};
      forward_phase(calendar, 24, 400);
      calendar = '{4, 9, 13, 5, 17, 21};
      forward_phase(calendar, 24, 400);
      head_record_phase();
      handover_phase();
      expect_status(5'h0);
    endtask

    // Hand-over of the last cell. The channel is in every slot, and a
    // one-cell packet follows a packet of one, two or three cells (two
    // bursts at BurstMax 2) by one to eight segments. Its context read then
    // falls from six clk_core cycles before the read of the last cell
    // before it to eight after, the same edge included, and the first
    // packet starts in either segment, so the read meets both middle edges
    // of the clk_qtr cycle.
    task handover_phase();
      bit plan[$];
      int lengths[$];
      set_burst(2, 0, 4);
      program_calendar('{slot(HANDOVER_CHAN)});
      use_channels('{HANDOVER_CHAN}, '{8});
      ready_percent = 100;
      for (int cells = 1; cells <= 3; cells++) begin
        for (int first = 0; first < 2; first++) begin
          for (int gap = 1; gap <= 8; gap++) begin
            plan.delete();
            repeat (first) begin
              plan.push_back(0);
            end
            repeat (cells) begin
              plan.push_back(1);
            end
            repeat (gap - 1) begin
              plan.push_back(0);
            end
            plan.push_back(1);
            lengths = '{64 * (cells - 1) + $urandom_range(64, 1), $urandom_range(64, 1)};
            west.segment_plan = plan;
            foreach (lengths[i]) begin
              void'(west.send(HANDOVER_CHAN, lengths[i]));
            end
            expect_out(1000, $sformatf("hand-over after a %0d-cell packet in segment %0d, %0d segments later", cells, first, gap));
            wait_core(8);
          end
        end
      end
      drain();
    endtask

    // TEST: AFTERRESET
    task test_afterreset();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      logic [31:0] free;
      logic [31:0] control;
      start_up();
      for (int round = 0; round < 3; round++) begin
        // the first calendar write is sent while rst_n is still low
        rst_request = 0;
        wait_core(4);
        ring_send(FRAME_WRITE, 4'd0, REG_CAL, {23'h0, slot(30 + round)});
        wait_core(12);
        rst_request = 1;
        channels = '{30 + round};
        credits = '{MAX_CREDITS};
        wait_ready();
        use_channels(channels, credits);
        feed(channels, 6, 4, 64 * (2 + 5 * round), 1518);
        begin
          bit got;
          logic [55:0] frame;
          longint start;
          ring_receive(800, got, frame, start);
          if (!got || frame[55:54] !== FRAME_RESPONSE || frame[53:52] !== STATUS_DONE) begin
            fail("write sent during rst_n was not answered");
          end
        end
        reg_write(REG_CAL_LEN, 1);
        arm_swap();
        wait_swap(control);
        drain();
      end

      // a long pcs_ready stall with every credit in the buffer
      channels = list_range(40, 8, 2);
      slots.delete();
      foreach (channels[i]) begin
        slots.push_back(slot(channels[i]));
      end
      program_calendar(slots);
      share_credits(channels);
      feed(channels, 80, 3, 1, 3000, 1);
      wait_half(300);
      ready_percent = 0;
      wait_half(1500);
      reg_read(REG_FREE, free);
      if (free !== 32'(CELLS - west.outstanding_total())) begin
        fail($sformatf("FREE reads %0d during the stall with %0d credits outstanding", free, west.outstanding_total()));
      end
      ready_percent = 100;
      drain();
      expect_status(5'h0);
    endtask

    // TEST: SWAP
    // Waits for a burst of channel 20, which the long calendar decides at
    // slot 0, so that an access started then lands before the next wrap.
    task wait_wrap();
      longint marker;
      marker = east.bursts_channel[20];
      while (east.bursts_channel[20] == marker) begin
        @(core_tick);
      end
    endtask

    int sweep_channels[$];

    task test_swap();
      int channels[$];
      int credits[$];
      logic [8:0] long_calendar[$];
      logic [8:0] short_calendar[$];
      logic [8:0] last[$];
      logic [31:0] control;
      longint wrap_at;
      longint landed;
      longint first_burst;
      start_up();

      // Traffic waits while the first calendar is written, and the east
      // carries idle words until it is swapped in.
      expect_reset_values();
      wait_ready();
      channels = '{20, 21, 22, 23, 24, 25};
      credits = '{40, 40, 40, 40, 40, 40};
      use_channels(channels, credits);
      feed(channels, 24, 4, 1, 700);
      for (int n = 0; n < SWAP_SLOTS; n++) begin
        long_calendar.push_back(9'h000);
      end
      long_calendar[0] = slot(20);
      long_calendar[SWAP_SLOTS / 2] = slot(21);
      long_calendar[SWAP_SLOTS / 4] = 9'(25);
      sweep_channels.delete();
      for (int n = SWEEP_SLOT; n < SWAP_SLOTS; n++) begin
        if (n != SWAP_SLOTS / 2 && n != SWAP_SLOTS / 4) begin
          long_calendar[n] = slot(SWEEP_FIRST + sweep_channels.size());
          sweep_channels.push_back(SWEEP_FIRST + sweep_channels.size());
        end
      end
      for (int ch = 22; ch <= 25; ch++) begin
        east.block(ch, 0);
      end

      // clk_core runs at 125 MHz while the 192 slots are written, as in the
      // held-cell case.
      core_slow_ns = HELD_CORE_NS;
      write_calendar(long_calendar);
      core_slow_ns = 0.0;
      wait_core(8);
      reg_expect(REG_CAL + 16'(4 * (SWAP_SLOTS / 2)), {23'h0, slot(21)});
      reg_expect(REG_CAL + 16'(4 * (SWAP_SLOTS / 4)), 32'(25));
      if (east.data_words != 0 || east.idle_words < 8 * 1000) begin
        fail($sformatf("before the first swap: %0d data words and %0d idle words", east.data_words, east.idle_words));
      end
      arm_swap();
      wait_swap(control);
      reg_expect(REG_CAL_LEN, {7'h0, 9'(SWAP_SLOTS), 7'h0, 9'(SWAP_SLOTS)});

      // a short calendar of channels 22 and 23 in the shadow
      short_calendar = '{slot(22), 9'h000, 9'h000, 9'h000, slot(23), 9'h000, 9'h000, 9'h000};
      write_calendar(short_calendar);
      feed(channels, 1000000, 6, 300, 700);

      // SWAP written twice while armed gives one swap
      wait_wrap();
      wrap_at = core_edges;
      first_burst = east.bursts_channel[22];
      east.unblock(22);
      east.unblock(23);
      arm_swap();
      reg_write(REG_CAL_CTRL, 32'h1);
      landed = core_edges - 30;
      $display("FIGURE swap_rearm_cycles %0d", landed - wrap_at);
      wait_swap(control);
      east.block(20, IN_FLIGHT_BURSTS);
      east.block(21, IN_FLIGHT_BURSTS);
      if (landed - wrap_at > SWAP_SLOTS - 24) begin
        fail($sformatf("bench timing: the second SWAP write landed %0d cycles after slot 0", landed - wrap_at));
      end
      reg_expect(REG_CAL_LEN, {7'h0, 9'd8, 7'h0, 9'd8});
      wait_half(200);
      if (east.bursts_channel[22] == first_burst) begin
        fail("channel 22 got no burst from the short calendar");
      end

      // the long calendar, still in the shadow, comes back
      reg_write(REG_CAL_LEN, SWAP_SLOTS);
      east.unblock(20);
      east.unblock(21);
      arm_swap();
      wait_swap(control);
      east.block(22, IN_FLIGHT_BURSTS);
      east.block(23, IN_FLIGHT_BURSTS);

      // A shadow write while armed waits for the swap and then goes to the
      // calendar that was active, so channel 24 never wins.
      wait_wrap();
      wrap_at = core_edges;
      first_burst = east.last_burst_time[22];
      east.unblock(22);
      east.unblock(23);
      arm_swap();
      reg_write(REG_CAL, {23'h0, slot(24)});
      landed = core_edges;
      east.block(20, IN_FLIGHT_BURSTS);
      east.block(21, IN_FLIGHT_BURSTS);
      if (east.last_burst_time[22] == first_burst || east.last_burst_time[22] > landed) begin
        fail("the shadow write written while armed was answered before the swap");
      end
      reg_expect(REG_CAL_CTRL, 32'h4);
      active_calendar = 0;
      reg_expect(REG_CAL, {23'h0, slot(24)});
      reg_expect(REG_CAL + 16'(4 * (SWAP_SLOTS / 2)), {23'h0, slot(21)});
      wait_half(300);

      // a calendar of every channel drains them all
      feed_left = 0;
      last = '{slot(20), slot(21), slot(22), slot(23), slot(24), slot(25)};
      write_calendar(last);
      for (int ch = 20; ch <= 25; ch++) begin
        east.unblock(ch);
      end
      arm_swap();
      wait_swap(control);
      drain();
      expect_status(5'h0);
      channel_sweep();
      expect_status(5'h0);
    endtask

    // The long calendar, whose idle slots name channels 72 to 255, runs
    // again after two swaps (the short one comes first) and every one of
    // those channels sends a packet, a group at a time.
    task channel_sweep();
      logic [31:0] control;
      int channels[$];
      reg_write(REG_CAL_LEN, 8);
      arm_swap();
      wait_swap(control);
      reg_write(REG_CAL_LEN, SWAP_SLOTS);
      arm_swap();
      wait_swap(control);
      set_burst(2, 0, 4);
      refresh_rate = 5;
      for (int first = 0; first < sweep_channels.size(); first += SWEEP_GROUP) begin
        channels.delete();
        for (int i = first; i < first + SWEEP_GROUP && i < sweep_channels.size(); i++) begin
          channels.push_back(sweep_channels[i]);
        end
        share_credits(channels);
        foreach (channels[i]) begin
          void'(west.send(channels[i], $urandom_range(192, 1)));
        end
        expect_out(4000, "channel sweep");
        drain();
      end
      refresh_rate = 0;
    endtask

    // TEST: BURSTCFG
    task illegal_burst(int burst_max, int burst_min, int burst_short);
      if (burst_legal(burst_max, burst_min, burst_short)) begin
        fail("bench fault: a legal BURST setting written as illegal");
      end
      reg_write(REG_BURST, burst_value(burst_max, burst_min, burst_short), STATUS_REJECTED);
      reg_expect(REG_BURST, BURST_RESET);
      expect_status(5'b01000);
      reg_write(REG_STATUS, 32'h8);
    endtask

    task illegal_length(logic [31:0] value);
      reg_write(REG_CAL_LEN, value, STATUS_REJECTED);
      reg_expect(REG_CAL_LEN, CAL_LEN_RESET);
      expect_status(5'b01000);
      reg_write(REG_STATUS, 32'h8);
    endtask

    task burst_phase(int burst_max, int burst_min, int burst_short, int packets, int mix, int length_max = 9600);
      int channels[$];
      logic [8:0] slots[$];
      note($sformatf("BurstMax %0d, BurstMin %0d, BurstShort %0d", burst_max, burst_min, burst_short));
      set_burst(burst_max, burst_min, burst_short);
      reg_expect(REG_BURST, burst_value(burst_max, burst_min, burst_short));
      channels = '{1, 2, 51};
      foreach (channels[i]) begin
        slots.push_back(slot(channels[i]));
      end
      keep_calendar(slots);
      share_credits(channels);
      ready_percent = 85;

      // one byte over BurstMax, and each side of BurstMax + BurstMin
      foreach (channels[i]) begin
        void'(west.send(channels[i], 64 * burst_max + 1));
        void'(west.send(channels[i], 64 * burst_max + burst_min + 1));
        if (burst_min > 1) begin
          void'(west.send(channels[i], 64 * burst_max + burst_min - 1));
        end
      end
      feed(channels, packets, 3, 1, length_max, mix);
      drain();
    endtask

    // Short packets piled up by a stall leave at BurstShort spacing.
    task spacing_phase(int burst_short);
      int channels[$];
      logic [8:0] slots[$];
      note($sformatf("8-byte packets after a stall, BurstShort %0d", burst_short));
      set_burst(2, 0, burst_short);
      channels = '{8, 9, 10, 11};
      foreach (channels[i]) begin
        slots.push_back(slot(channels[i]));
      end
      program_calendar(slots);
      share_credits(channels);
      ready_percent = 0;
      feed(channels, 80, 20, 8, 8);
      wait_half(150);
      ready_percent = 100;
      drain();
    endtask

    // Cut-through with BurstMin not a whole number of cells, from a channel
    // position that is not either. Each packet is held one cell under the
    // threshold, where no burst may start, and then ends under
    // BurstMax + BurstMin, so it splits into a shortened and a final burst.
    task threshold_phase();
      int ch;
      int pos;
      int filler;
      int threshold;
      int held_cells;
      int length;
      longint start;
      ch = 52;
      pos = 0;
      program_calendar('{slot(ch)});
      foreach (THRESHOLD_MINS[m]) begin
        note($sformatf("packets held under the cut-through threshold, BurstMin %0d", THRESHOLD_MINS[m]));
        set_burst(4, THRESHOLD_MINS[m], 4);
        use_channels('{ch}, '{20});
        threshold = 64 * 4 + THRESHOLD_MINS[m];
        held_cells = threshold / 64;
        for (int k = 0; k < 3; k++) begin
          filler = ((40 - pos) % 64 + 64) % 64;
          if (filler == 0) begin
            filler = 64;
          end
          void'(west.send(ch, filler));
          pos += filler;
          length = 64 * held_cells + 1 + k * (threshold % 64 - 2) / 2;
          west.hold_cell = held_cells;
          west.hold_id = west.send(ch, length);
          start = core_edges;
          while (!(west.queued_channel(ch) == 1 && west.sent_cells[ch] == held_cells) && core_edges - start < 2000) begin
            wait_core(4);
          end
          wait_core(60);
          west.hold_id = 0;
          pos += length;
        end
        drain();
      end
    endtask

    // M3: BurstMin raised from 0 to 64 in the middle of a packet. A channel
    // with the 3 credits of the old threshold is left under the new one, so
    // the switch core raises it to 4 and the packet must then go on.
    task burst_change_phase();
      int ch;
      longint bursts;
      longint start;
      ch = 53;
      note("BurstMin raised from 0 to 64 in the middle of a packet");
      set_burst(2, 0, 4);
      program_calendar('{slot(ch)});
      use_channels('{ch}, '{3});
      ready_percent = 100;

      // one cell held, then two cells of a long packet buffered while XOFF
      void'(west.send(ch, 64));
      expect_out(2000, "BurstMin change, first packet");
      set_xon(ch, 0);
      wait_half(10);
      east.block(ch, 0);
      void'(west.send(ch, 640));
      start = core_edges;
      while (west.outstanding[ch] < 3 && core_edges - start < 2000) begin
        wait_core(4);
      end
      if (west.outstanding[ch] != 3) begin
        fail($sformatf("bench fault: channel %0d has %0d cells in the block, not 3", ch, west.outstanding[ch]));
      end
      wait_core(40);
      set_burst_live(2, 64, 4);
      east.unblock(ch);
      set_xon(ch, 1);
      bursts = east.bursts_channel[ch];
      wait_half(150);
      note($sformatf("channel %0d with 3 credits under the new threshold: %0d bursts in 300 clk_core cycles", ch, east.bursts_channel[ch] - bursts));
      use_channels('{ch}, '{4});
      expect_out(2000, "BurstMin change, credits raised to 4");
      drain();

      // a 160-byte packet whose first burst of two cells leaves under
      // BurstMin 0 and whose last 32 bytes follow the write
      set_burst(2, 0, 4);
      west.hold_cell = 2;
      west.hold_id = west.send(ch, 160);
      start = core_edges;
      while (east.offset[ch] != 128 && core_edges - start < 2000) begin
        wait_core(4);
      end
      if (east.offset[ch] != 128) begin
        fail($sformatf("channel %0d: no first burst of 128 bytes under BurstMin 0 (offset %0d)", ch, east.offset[ch]));
      end
      set_burst_live(2, 64, 4);
      west.hold_id = 0;
      expect_out(2000, "BurstMin change, last cell");
      drain();
    endtask

    task test_burstcfg();
      logic [31:0] value;
      logic [1:0] status;
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      start_up();
      expect_reset_values();

      // rejected settings
      illegal_burst(1, 0, 4);
      illegal_burst(4, 129, 4);
      illegal_burst(3, 65, 4);
      illegal_burst(4, 64, 3);
      illegal_burst(4, 64, 9);
      illegal_length(32'h0);
      illegal_length(32'd257);
      reg_write(REG_CAL_LEN, 32'd256);
      reg_write(REG_CAL_LEN, 32'd1);
      reg_expect(REG_CAL_LEN, 32'h0000_0001);
      reg_write(REG_CAL_LEN, 32'd256);

      // unused addresses and read-only registers
      reg_read(16'h0018, value, STATUS_NONE);
      if (value !== 32'h0) begin
        fail($sformatf("unused address reads %08h", value));
      end
      reg_write(16'h0018, 32'h1234_5678, STATUS_NONE);
      reg_access(1, REG_ID, 32'h0, value, status);
      reg_expect(REG_ID, ID_VALUE);
      reg_access(1, REG_FREE, 32'h0, value, status);
      reg_expect(REG_FREE, 32'd256);

      // legal extremes
      wait_ready();
      burst_phase(2, 0, 4, 12, 2);
      burst_phase(2, 64, 4, 12, 2);
      burst_phase(15, 0, 8, 8, 2);
      burst_phase(15, 448, 4, 8, 2);
      burst_phase(3, 64, 4, 12, 2);
      threshold_phase();
      spacing_phase(4);
      spacing_phase(8);
      burst_change_phase();
      expect_status(5'h0);

      // faults at the west are counted and the cells go through
      set_burst(4, 64, 4);
      channels = '{60, 61};
      slots = '{slot(60), slot(61)};
      program_calendar(slots);
      share_credits(channels);
      west.bytes_fault_rate = 10;
      feed(channels, 16, 2, 65, 1000);
      drain();
      west.bytes_fault_rate = 0;
      expect_status(west.faults);
      reg_write(REG_STATUS, 32'h1F);
      west.faults = '0;
      west.frame_fault_rate = 5;
      feed(channels, 16, 2, 1, 1000);
      drain();
      west.frame_fault_rate = 0;
      expect_status(west.faults);
      reg_write(REG_STATUS, 32'h1F);
      west.faults = '0;
      expect_status(5'h0);

      // one cell past the buffer is dropped while both channels are XOFF
      set_xon(60, 0);
      set_xon(61, 0);
      wait_half(10);
      east.block(60, 0);
      east.block(61, 0);
      credits = '{128, 129};
      west.set_channels(channels, credits);
      west.drop_total = CELLS;
      repeat (128 - west.outstanding[60]) begin
        void'(west.send(60, $urandom_range(64, 1)));
      end
      repeat (CELLS + 1 - west.outstanding_total() - west.queued()) begin
        void'(west.send(61, $urandom_range(64, 1)));
      end
      while (west.queued() > 0) begin
        wait_core(16);
      end
      wait_core(40);
      reg_expect(REG_FREE, 32'h0);
      west.drop_total = -1;
      east.unblock(60);
      east.unblock(61);
      credits = '{128, 128};
      west.set_channels(channels, credits);
      drain();
      expect_status(5'b00100);
      reg_write(REG_STATUS, 32'h4);
      expect_status(5'h0);
    endtask

    // TEST: FILL
    task test_fill();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      logic [31:0] free;
      start_up();
      channels = '{69};
      credits = '{MAX_CREDITS};
      slots = '{slot(69), slot(69)};
      program_calendar(slots);
      wait_ready();
      use_channels(channels, credits);

      // 255 cells of one channel while it is XOFF
      set_xon(69, 0);
      wait_half(10);
      east.block(69, 0);
      void'(west.send(69, PACKET_MAX));
      void'(west.send(69, 200));
      void'(west.send(69, 64));
      void'(west.send(69, 1));
      void'(west.send(69, 3000));
      while (west.outstanding[69] < MAX_CREDITS) begin
        wait_core(16);
      end
      wait_half(40);
      reg_read(REG_FREE, free);
      if (free !== 32'd1) begin
        fail($sformatf("FREE reads %0d with 255 cells held", free));
      end
      east.unblock(69);
      set_xon(69, 1);
      drain();

      // packets of 16,384 bytes with XOFF in the middle of them
      for (int i = 0; i < 2; i++) begin
        void'(west.send(69, PACKET_MAX));
      end
      ready_percent = 90;
      for (int i = 0; i < 3; i++) begin
        wait_half($urandom_range(300, 100));
        set_xon(69, 0);
        wait_half($urandom_range(200, 50));
        set_xon(69, 1);
      end
      drain();
      full_queue_phase();
      reuse_phase();
      expect_status(5'h0);
      held_cell_phase();
    endtask

    // Waits until the channels have sent everything and have every credit
    // back, so their cells are free again.
    task settle(int channels[$], int limit_cycles, string what);
      longint start;
      bit busy;
      start = core_edges;
      busy = 1;
      while (busy && core_edges - start < limit_cycles) begin
        wait_core(2);
        busy = 0;
        foreach (channels[i]) begin
          if (west.queued_channel(channels[i]) > 0 || board.expected[channels[i]].size() > 0 || west.outstanding[channels[i]] > 0) begin
            busy = 1;
          end
        end
      end
      if (busy) begin
        fail($sformatf("%s: not out with every credit back after %0d clk_core cycles", what, limit_cycles));
        report_missing();
        finish_run();
      end
    endtask

    // M1: a channel at exactly T = 2 credits sends a one-cell packet and
    // then a 20-cell packet, which stalls for good if the cell of the first
    // packet stays in the buffer.
    //
    // Then every buffer cell in turn is linked, then ends the list of its
    // channel with a packet record that is passed with no successor, and is
    // then used again. The free map hands out the lowest free cell, so an
    // XOFF channel holds the cells below those under test, eight more at
    // each step, and eight channels take the cells above it. Their order
    // turns by one at each step, so no channel gets the same cells twice in
    // a row.
    task reuse_phase();
      int users[$];
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      longint start;
      users = list_range(REUSE_FIRST, REUSE_USERS);
      foreach (users[i]) begin
        slots.push_back(slot(users[i]));
      end
      slots.push_back(slot(REUSE_HOLDER));
      set_burst(2, 0, 4);
      program_calendar(slots);
      ready_percent = 100;
      note("M1: a one-cell and a 20-cell packet on a channel at T = 2 credits");
      use_channels('{users[0]}, '{2});
      void'(west.send(users[0], $urandom_range(64, 1)));
      void'(west.send(users[0], 64 * 20 - $urandom_range(63, 0)));
      expect_out(2000, "M1 at T credits");
      settle('{users[0]}, 200, "M1 at T credits");

      note("cell reuse: every cell linked, then the last of its list, then used again");
      set_xon(REUSE_HOLDER, 0);
      wait_half(10);
      east.block(REUSE_HOLDER, 0);
      west.hold_id = west.send(REUSE_HOLDER, 64 * 250);
      for (int held = 0; held <= CELLS - 2 * REUSE_USERS; held += REUSE_USERS) begin
        channels.delete();
        credits.delete();
        for (int i = 0; i < REUSE_USERS; i++) begin
          channels.push_back(users[(i + held / REUSE_USERS) % REUSE_USERS]);
          credits.push_back(2);
        end
        channels.push_back(REUSE_HOLDER);
        credits.push_back(CELLS - 2 * REUSE_USERS);
        use_channels(channels, credits);
        west.hold_cell = held;
        start = core_edges;
        while (west.sent_cells[REUSE_HOLDER] != held && core_edges - start < 200) begin
          wait_core(2);
        end
        wait_core(8);

        // two-cell packets, whose first cells are linked
        place_packets(users, 65, 128);
        settle(users, 600, $sformatf("cell reuse above %0d held cells, two-cell packets", held));

        // one-cell packets on the same cells, each the last of its list
        place_packets(users, 1, 64);
        settle(users, 600, $sformatf("cell reuse above %0d held cells, one-cell packets", held));
      end
      west.pointer = 0;
      foreach (users[i]) begin
        void'(west.send(users[i], $urandom_range(128, 65)));
      end
      settle(users, 600, "cell reuse, last packets");
      west.hold_id = 0;
      east.unblock(REUSE_HOLDER);
      set_xon(REUSE_HOLDER, 1);
      drain();
    endtask

    // One packet on each channel, which stays XOFF until every cell is taken.
    // Otherwise a cell read early is freed and handed out again in the same
    // round, and the cells at the top of the round are never used.
    task place_packets(int channels[$], int length_min, int length_max);
      longint start;
      bit waiting;
      foreach (channels[i]) begin
        set_xon(channels[i], 0);
      end
      wait_half(4);
      west.pointer = 0;
      foreach (channels[i]) begin
        void'(west.send(channels[i], $urandom_range(length_max, length_min)));
      end
      start = core_edges;
      waiting = 1;
      while (waiting && core_edges - start < 200) begin
        wait_core(2);
        waiting = 0;
        foreach (channels[i]) begin
          if (west.queued_channel(channels[i]) > 0) begin
            waiting = 1;
          end
        end
      end
      if (waiting) begin
        fail($sformatf("bench fault: packets of channels %0d to %0d not taken within 200 clk_core cycles", channels[0], channels[$]));
      end
      wait_core(8);
      foreach (channels[i]) begin
        set_xon(channels[i], 1);
      end
    endtask

    // Held cells after rst_n: one packet of up to two cells on every channel
    // in turn, a group of channels at a time, each at exactly T credits
    // (BurstMax 2 and BurstMin 0 give T = 2). A cell kept in the buffer
    // after its read would add up over the channels, so every packet must
    // come out and FREE must read 256 at the end.
    task held_cell_phase();
      logic [8:0] slots[$];
      int channels[$];
      int credits[$];
      int done;
      int least;
      logic [31:0] free;
      logic [31:0] status;
      longint start;
      note("held cells: one packet on each of the 256 channels in turn, at T credits");
      core_reset(8);

      // Group g sits in calendar block 13g mod 32, so its slots come round
      // about 100 clk_core cycles after those of the group before.
      for (int n = 0; n < CHANNELS; n++) begin
        slots.push_back(slot(HELD_GROUP * ((5 * (n / HELD_GROUP)) % 32) + n % HELD_GROUP));
      end

      // clk_core runs at 125 MHz while the 256 slots are written. Each
      // access waits on the ring either way, and the slow clock saves most
      // of the simulation time.
      core_slow_ns = HELD_CORE_NS;
      set_burst(2, 0, 4);
      program_calendar(slots);
      core_slow_ns = 0.0;
      wait_core(8);
      wait_ready();
      least = threshold_cells(east.burst_max, east.burst_min);
      done = 0;
      for (int group = 0; group < CHANNELS / HELD_GROUP; group++) begin
        channels = list_range(HELD_GROUP * group, HELD_GROUP);
        credits.delete();
        foreach (channels[i]) begin
          credits.push_back(least);
        end
        use_channels(channels, credits);
        foreach (channels[i]) begin
          void'(west.send(channels[i], $urandom_range(128, 1)));
        end
        start = core_edges;
        while ((west.queued() > 0 || board.pending() > 0) && core_edges - start < 1000) begin
          wait_core(16);
        end
        if (west.queued() > 0 || board.pending() > 0) begin
          reg_read(REG_FREE, free);
          reg_read(REG_STATUS, status);
          $display("FIGURE held_cell_channels %0d", done);
          fail($sformatf("held cells: channels %0d to %0d, sent from clk_core cycle %0d, have %0d packets not out and %0d not taken after 1,000 cycles; FREE reads %0d, STATUS reads %08h", channels[0], channels[$], start, board.pending(), west.queued(), free, status));
          report_missing();
          return;
        end
        settle(channels, 200, $sformatf("held cells, channels %0d to %0d", channels[0], channels[$]));
        done += HELD_GROUP;
      end
      $display("FIGURE held_cell_channels %0d", done);
      wait_core(64);
      west.check_drained();
      reg_read(REG_FREE, free);
      reg_read(REG_STATUS, status);
      if (free !== 32'(CELLS)) begin
        fail($sformatf("held cells: FREE reads %0d after all 256 channels drained, expected 256", free));
      end
      if (status !== 32'h0) begin
        fail($sformatf("held cells: STATUS reads %08h after all 256 channels drained", status));
      end
    endtask

    // Channel 71 is XON only inside a pcs_ready stall, while the burst queue
    // is full of bursts of channel 70, so it cannot win in that window. Its
    // packet is longer than 4 KB, where a twelve-bit fit test would wrap.
    task full_queue_phase();
      set_burst(4, 64, 4);
      program_calendar('{slot(70), slot(71)});
      use_channels('{70, 71}, '{100, 60});
      set_xon(71, 0);
      wait_half(10);
      void'(west.send(71, 3000));
      feed('{70}, 1000000, 3, 1500, 3000);
      while (west.queued_channel(71) > 0) begin
        wait_core(16);
      end
      wait_half(100);
      ready_percent = 0;
      wait_half(200);
      set_xon(71, 1);
      wait_half(100);
      set_xon(71, 0);
      wait_half(10);
      east.block(71, 0);
      ready_percent = 100;
      wait_half(300);
      feed_left = 0;
      east.unblock(71);
      drain();
    endtask

    // TEST: RESET
    logic [8:0] reset_slots[$];
    int reset_channels[$];

    // After rst_n: registers at reset, then the same setup again with traffic.
    task restart_traffic(int packets);
      expect_reset_values();
      program_calendar(reset_slots);
      wait_ready();
      share_credits(reset_channels);
      feed(reset_channels, packets, 3, 1, 1200, 1);
    endtask

    task test_reset();
      start_up();
      reset_channels = '{12, 13, 64, 65};
      reset_slots = '{slot(12), slot(64), slot(13), slot(65)};
      west.junk = 1;
      ready_percent = 90;
      status_rate = 40;
      restart_traffic(1000000);
      wait_half(400);

      // rst_n alone in mid-traffic, asserted in each clk_core cycle of a
      // clk_qtr cycle; one of them held longer so it ends in another cycle
      for (int count_at = 0; count_at < 4; count_at++) begin
        feed_left = 0;
        core_reset_at(count_at, (count_at == 2) ? 11 : 8);
        restart_traffic(1000000);
        wait_half(200 + $urandom_range(100, 0));
      end
      feed_left = 0;
      drain();

      // both resets together at their minimum lengths, from a random state
      for (int i = 0; i < 2; i++) begin
        feed(reset_channels, 1000000, 3, 1, 2000, 1);
        wait_half($urandom_range(400, 100));
        ring_send(FRAME_READ, 4'd0, REG_BURST, 32'h0);
        wait_ring($urandom_range(12, 0));
        feed_left = 0;
        fork
          core_reset(8);
          ring_reset(4);
        join
        ring.frames.delete();
        ring.frame_start.delete();
        restart_traffic(1000000);
        wait_half(300);
      end
      feed_left = 0;
      drain();
      expect_status(5'h0);
    endtask

    // TEST: RINGRESET
    // Ring cycles from the first request byte to the end of the response.
    int access_cycles = 24;

    task ring_protocol();
      bit got;
      logic [55:0] frame;
      longint start;
      longint sent;
      logic [31:0] data;

      // frames for other nodes are passed on, requests one hop nearer
      sent = ring.now + 1;
      ring_send(FRAME_READ, 4'd3, 16'h1234, 32'h0);
      ring_receive(100, got, frame, start);
      if (!got || frame !== {FRAME_READ, 2'b00, 4'd2, 16'h1234, 32'h0}) begin
        fail($sformatf("request for a node further on forwarded as %014h", frame));
      end else if (start - sent != 2) begin
        fail($sformatf("frame forwarded %0d ring_clk cycles late", start - sent));
      end
      ring_send(FRAME_RESPONSE, 4'd0, 16'h0004, 32'hCAFE_F00D);
      ring_receive(100, got, frame, start);
      if (!got || frame !== {FRAME_RESPONSE, 2'b00, 4'd0, 16'h0004, 32'hCAFE_F00D}) begin
        fail($sformatf("response forwarded as %014h", frame));
      end
      ring_send(FRAME_RESERVED, 4'd5, 16'h0010, 32'h0102_0304);
      ring_receive(100, got, frame, start);
      if (!got || frame !== {FRAME_RESERVED, 2'b00, 4'd5, 16'h0010, 32'h0102_0304}) begin
        fail($sformatf("reserved frame forwarded as %014h", frame));
      end

      // a request cut short is dropped
      while (!ring.idle()) begin
        @(ring_tick);
      end
      ring.queue_frame({FRAME_READ, 2'b00, 4'd0}, REG_ID, 32'h0, 4);
      ring_receive(100, got, frame, start);
      if (got) begin
        fail($sformatf("a request cut short was answered with %014h", frame));
      end

      // a frame that starts while the node is busy is dropped
      ring_send(FRAME_READ, 4'd0, REG_ID, 32'h0);
      ring_send(FRAME_READ, 4'd1, REG_BURST, 32'h0);
      ring_receive(200, got, frame, start);
      if (!got || frame[47:32] !== REG_ID || frame[31:0] !== ID_VALUE) begin
        fail($sformatf("access answered with %014h", frame));
      end
      ring_receive(100, got, frame, start);
      if (got) begin
        fail($sformatf("a frame sent while the node was busy came out as %014h", frame));
      end

      // a frame that starts while the response is sent is dropped
      ring_send(FRAME_READ, 4'd0, REG_ID, 32'h0);
      while (ring.partial == 0) begin
        @(ring_tick);
      end
      ring_send(FRAME_READ, 4'd0, REG_BURST, 32'h0);
      ring_receive(200, got, frame, start);
      if (!got || frame[47:32] !== REG_ID) begin
        fail($sformatf("access answered with %014h", frame));
      end
      ring_receive(100, got, frame, start);
      if (got) begin
        fail($sformatf("a frame sent during a response came out as %014h", frame));
      end

      // the length of one access, for the reset sweeps below
      sent = ring.now + 1;
      reg_read(REG_ID, data);
      access_cycles = int'(ring.now - sent) + 2;
      $display("FIGURE ring_access_cycles %0d", access_cycles);
    endtask

    // ring_rst_n at each cycle of a shadow calendar write: the write is done
    // whole or not at all, and a frame right after the reset is taken.
    task ring_reset_sweep();
      bit got;
      logic [55:0] frame;
      longint start;
      longint read_sent;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [15:0] address;
      address = REG_CAL + 16'(4 * 100);
      old_value = {23'h0, slot(0)};
      reg_write(address, old_value);
      for (int k = 0; k <= access_cycles; k++) begin
        new_value = {23'h0, slot(255 - k)};
        ring_send(FRAME_WRITE, 4'd0, address, new_value);
        wait_ring(k);
        ring_rst_request = 0;
        ring.send_valid.delete();
        ring.send_data.delete();
        wait_ring(4);

        // the read starts on the third edge after ring_rst_n rises
        ring.queue_gap(2);
        ring.queue_frame({FRAME_READ, 2'b00, 4'd0}, address, 32'h0, 7);
        ring_rst_request = 1;
        read_sent = ring.now + 3;
        got = 0;
        while (ring.frames.size() > 0 || !got) begin
          ring_receive(200, got, frame, start);
          if (!got || start >= read_sent) begin
            break;
          end
          got = 0;
        end
        if (!got) begin
          fail($sformatf("ring_rst_n at cycle %0d of a write: the read right after it was not answered", k));
          continue;
        end
        data = frame[31:0];
        if (frame[55:54] !== FRAME_RESPONSE || frame[47:32] !== address || (data !== old_value && data !== new_value)) begin
          fail($sformatf("ring_rst_n at cycle %0d of a write: read back %014h, expected %08h or %08h", k, frame, old_value, new_value));
        end
        old_value = data;
      end

      // An abandoned access that answered late would have shown up above as
      // the wrong answer to a read; this catches one after the last.
      ring_receive(24, got, frame, start);
      if (got) begin
        fail($sformatf("an access abandoned by ring_rst_n answered %014h", frame));
      end
    endtask

    // rst_n at each cycle of a ring access: the access is answered once, on
    // the old or the reset value, never on a mix.
    task core_reset_sweep();
      bit got;
      logic [55:0] frame;
      longint start;
      logic [31:0] data;
      logic [31:0] written;
      for (int k = 0; k <= access_cycles; k++) begin
        written = burst_value(2 + k % 13, 64 * ((2 + k % 13) / 2), 4 + k % 5);
        if (k % 2 == 0) begin
          reg_write(REG_BURST, written);
          ring_send(FRAME_READ, 4'd0, REG_BURST, 32'h0);
        end else begin
          ring_send(FRAME_WRITE, 4'd0, REG_BURST, written);
        end
        wait_ring(k);
        rst_request = 0;
        wait_core(8);
        rst_request = 1;
        ring_receive(300, got, frame, start);
        if (!got) begin
          fail($sformatf("rst_n at cycle %0d of a ring access: no response", k));
          continue;
        end
        data = frame[31:0];
        if (frame[47:32] !== REG_BURST || frame[53:52] !== STATUS_DONE) begin
          fail($sformatf("rst_n at cycle %0d of a ring access: response %014h", k, frame));
        end
        if (data !== written && (k % 2 == 1 || data !== BURST_RESET)) begin
          fail($sformatf("rst_n at cycle %0d of a ring access: data %08h, expected %08h or, for a read, the reset value", k, data, written));
        end
        reg_read(REG_BURST, data);
        if (data !== written && data !== BURST_RESET) begin
          fail($sformatf("rst_n at cycle %0d of a ring access: BURST reads %08h", k, data));
        end
        if (k % 2 == 0 && data !== BURST_RESET) begin
          fail($sformatf("rst_n at cycle %0d of a read: BURST reads %08h, not its reset value", k, data));
        end
      end
      reg_write(REG_BURST, BURST_RESET);
    endtask

    // The handshake is asynchronous, so a slow clk_core only lengthens an
    // access: each answer is still one frame of seven bytes. After each one
    // the slave stays busy until the acknowledge is seen low, so the next
    // request waits for that.
    task slow_core_phase();
      bit got;
      logic [55:0] frame;
      longint start;
      logic [31:0] value;
      value = burst_value(5, 128, 6);
      core_slow_ns = SLOW_CORE_NS;
      wait_ring(8);
      reg_expect(REG_ID, ID_VALUE);
      wait_ring(SLOW_GAP);
      reg_write(REG_BURST, value);
      wait_ring(SLOW_GAP);
      reg_expect(REG_BURST, value);
      wait_ring(SLOW_GAP);
      reg_write(REG_CAL + 16'd8, {23'h0, slot(180)});
      wait_ring(SLOW_GAP);
      reg_expect(REG_CAL + 16'd8, {23'h0, slot(180)});
      ring_receive(SLOW_GAP, got, frame, start);
      if (got) begin
        fail($sformatf("ring frame %014h after the last answer with a slow clk_core", frame));
      end
      reg_write(REG_BURST, BURST_RESET);
      core_slow_ns = 0.0;
      wait_core(8);
    endtask

    task test_ringreset();
      logic [31:0] burst_before;
      logic [31:0] length_before;
      logic [31:0] control_before;
      start_up();
      reset_channels = '{5, 6, 66, 67};
      reset_slots = '{slot(5), slot(66), slot(6), slot(67)};
      ring_protocol();
      slow_core_phase();
      set_burst(6, 128, 5);
      program_calendar(reset_slots);
      wait_ready();
      share_credits(reset_channels);
      ready_percent = 85;
      feed(reset_channels, 1000000, 3, 1, 3000, 1);
      wait_half(300);

      // ring_rst_n alone in mid-traffic keeps the configuration
      reg_read(REG_BURST, burst_before);
      reg_read(REG_CAL_LEN, length_before);
      reg_read(REG_CAL_CTRL, control_before);
      ring_reset(4);
      reg_expect(REG_BURST, burst_before);
      reg_expect(REG_CAL_LEN, length_before);
      reg_expect(REG_CAL_CTRL, control_before);
      ring_reset_sweep();
      reg_expect(REG_BURST, burst_before);
      feed_left = 0;
      drain();

      // rst_n in each cycle of a ring access, with no traffic
      core_reset_sweep();

      // and the block runs again
      restart_traffic(30);
      drain();
      expect_status(5'h0);
    endtask

    // TEST: LATENCY
    task test_latency();
      int channels[$];
      int credits[$];
      logic [8:0] slots[$];
      start_up();
      channels = '{33};
      credits = '{MAX_CREDITS};
      for (int round = 0; round < 2; round++) begin
        slots.delete();
        for (int n = 0; n < 1 + 3 * round; n++) begin
          slots.push_back(slot(33));
        end
        program_calendar(slots);
        wait_ready();
        use_channels(channels, credits);
        east.latency_on = 1;
        for (int i = 0; i < 30; i++) begin
          west.segment_mask = (i % 2 == 0) ? 2'b01 : 2'b10;
          wait_half($urandom_range(40, 12));
          void'(west.send(33, $urandom_range(64, 1)));
          while (west.queued() > 0 || board.pending() > 0) begin
            @(core_tick);
          end
        end
        west.segment_mask = 2'b11;
        east.latency_on = 0;
      end
      $display("FIGURE latency_max_cycles %0d", east.latency_max);
      $display("FIGURE latency_min_cycles %0d", east.latency_min);
      drain();
      expect_status(5'h0);
    endtask

    // TEST: SLOTLAT
    // Channel A in one slot of three, so its slots fall on rise and middle
    // edges in turn. A packet of one to four cells is placed at each calendar
    // position in each segment, into an idle block.
    task test_slotlat();
      int best;
      int ties;
      longint worst;
      longint bursts_before;
      start_up();
      program_calendar('{slot(SLOT_CHAN), 9'h000, 9'h000});
      wait_ready();
      use_channels('{SLOT_CHAN}, '{MAX_CREDITS});
      bursts_before = slot_bursts;
      for (int round = 0; round < 4; round++) begin
        for (int position = 0; position < 3; position++) begin
          for (int segment = 0; segment < 2; segment++) begin
            wait_qtr_phase(3);
            repeat (2 * position + segment) begin
              west.segment_plan.push_back(0);
            end
            west.segment_plan.push_back(1);
            void'(west.send(SLOT_CHAN, (round < 2) ? $urandom_range(64, 1) : $urandom_range(256, 65)));
            expect_out(1000, $sformatf("slot latency at calendar position %0d, segment %0d", position, segment));
            wait_core(24);
          end
        end
      end

      // the pointer phase that suits the block best, and its worst case at each phase
      worst = slot_consistent(best);
      ties = 0;
      foreach (slot_rise_max[p]) begin
        if (((slot_rise_max[p] > slot_middle_max[p]) ? slot_rise_max[p] : slot_middle_max[p]) == worst) begin
          ties++;
        end
      end
      $display("FIGURE slotlat_cycles %0d", worst);
      $display("FIGURE slotlat_rise_cycles %0d", slot_rise_max[best]);
      $display("FIGURE slotlat_middle_cycles %0d", slot_middle_max[best]);
      $display("FIGURE slotlat_bursts %0d", slot_bursts - bursts_before);
      if (ties > 1) begin
        note($sformatf("%0d pointer phases give the same worst case", ties));
      end
      foreach (slot_residue[k]) begin
        if (!slot_residue[k]) begin
          fail($sformatf("slot latency: no EOP cell was seen at calendar position %0d", k));
        end
      end
      if (slot_rise_max[best] < 0 || slot_middle_max[best] < 0) begin
        fail("slot latency: the slots of channel A did not fall on both clk_core phases");
      end
      drain();
      expect_status(5'h0);
    endtask

    // TEST: NEIGHBOUR
    // rst_n pulses of every length from 8 to 15 clk_core cycles move the
    // release against the neighbours' free-running dividers, which must
    // restart and then exchange cells, credits and words on the right edges.
    task test_neighbour();
      int moves;
      start_up();
      reset_channels = '{14, 15, 78, 79};
      reset_slots = '{slot(14), slot(78), slot(15), slot(79)};
      ready_percent = 90;
      restart_traffic(30);
      drain();
      moves = switch_restarts;
      for (int pulse = 0; pulse < 8; pulse++) begin
        core_reset(8 + pulse);
        restart_traffic(20);
        drain();
      end
      $display("FIGURE neighbour_switch_restarts %0d", switch_restarts);
      $display("FIGURE neighbour_pcs_restarts %0d", pcs_restarts);
      $display("FIGURE neighbour_cells %0d", checked_cells);
      $display("FIGURE neighbour_credits %0d", checked_credits);
      $display("FIGURE neighbour_words %0d", checked_words);
      $display("FIGURE neighbour_ready %0d", checked_ready);
      if (switch_restarts - moves < 3 || pcs_restarts == 0) begin
        fail($sformatf("neighbour: the resets moved the switch divider %0d times and the PCS divider %0d times", switch_restarts - moves, pcs_restarts));
      end
      if (checked_cells == 0 || checked_credits == 0 || checked_words == 0 || checked_ready == 0) begin
        fail("neighbour: a transfer kind was never checked");
      end
      expect_status(5'h0);
    endtask

    // TEST: STARVE
    // Channel L holds exactly T cells of a long packet without its EOP while
    // S wins a one-cell burst in every slot of its own. L is held XOFF until
    // S runs steadily, and must send its cut-through burst within the bound.
    // In starvewide S sends four-cell packets from a backlog, and without the
    // room hold its bursts alone keep the burst queue too full for L.
    task test_starve(string label, int burst_max, int short_bytes, int short_credits, int backlog_halves);
      int need;
      longint start;
      longint xon_at;
      longint bound;
      longint bursts_short;
      longint waited;
      start_up();
      set_burst(burst_max, 0, 4);
      program_calendar('{slot(STARVE_LONG), slot(STARVE_SHORT)});
      wait_ready();
      need = threshold_cells(burst_max, 0);
      use_channels('{STARVE_LONG, STARVE_SHORT}, '{need, short_credits});
      set_xon(STARVE_LONG, 0);
      wait_half(10);
      feed('{STARVE_SHORT}, 1000000, 4, short_bytes, short_bytes);
      wait_half(100);
      void'(west.send(STARVE_LONG, STARVE_PACKET));
      start = core_edges;
      while (west.outstanding[STARVE_LONG] < need && core_edges - start < 4000) begin
        wait_core(4);
      end
      if (west.outstanding[STARVE_LONG] != need) begin
        fail($sformatf("bench fault: channel %0d holds %0d cells, not %0d", STARVE_LONG, west.outstanding[STARVE_LONG], need));
      end
      wait_half(100);

      // A pcs_ready stall leaves S a backlog, which keeps the burst queue
      // full once the PCS takes every word again.
      if (backlog_halves > 0) begin
        ready_percent = 0;
        wait_half(backlog_halves);
        ready_percent = 100;
        wait_half(STARVE_SETTLE_HALVES);
      end

      // XON, then the long burst within the bound
      bursts_short = east.bursts_channel[STARVE_SHORT];
      start = xon_changed[STARVE_LONG];
      set_xon(STARVE_LONG, 1);
      while (xon_changed[STARVE_LONG] == start) begin
        @(core_tick);
      end
      xon_at = xon_changed[STARVE_LONG];
      bound = 6 + STARVE_HOLD_CYCLES + 12 + 2 + STARVE_MARGIN;
      if (short_bytes > 56) begin
        bound = 6 + (STARVE_HOLD_CYCLES * 9 + 7) / 8 + 12 + 2 + STARVE_MARGIN;
      end
      while (east.bursts_channel[STARVE_LONG] == 0 && core_edges - xon_at < STARVE_WATCH) begin
        @(core_tick);
      end
      waited = (east.bursts_channel[STARVE_LONG] == 0) ? -1 : east.last_burst_time[STARVE_LONG] - xon_at;
      $display("FIGURE %s_cycles %0d", label, waited);
      $display("FIGURE %s_short_bursts %0d", label, east.bursts_channel[STARVE_SHORT] - bursts_short);
      if (waited < 0 || waited > bound) begin
        fail($sformatf("BurstMax %0d: channel %0d with %0d cells sent no burst within %0d clk_core cycles of its XON (%0d bursts of channel %0d meanwhile)", burst_max, STARVE_LONG, need, bound, east.bursts_channel[STARVE_SHORT] - bursts_short, STARVE_SHORT));
      end
      feed_left = 0;
      drain();
      expect_status(5'h0);
    endtask

    // RUN
    // A run may name several tests, separated by commas, and each one starts
    // from its own reset with the bench settings at their defaults. The
    // caller ends the run.
    task run();
      string list;
      string names[$];
      int from;
      list = test_name;
      from = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        restore_defaults();
        watchdog_cycles = core_edges + 100000;
        test_name = names[i];
        dispatch();
      end
    endtask

    function void restore_defaults();
      ready_percent = 100;
      status_rate = 0;
      refresh_rate = 0;
      feed_left = 0;
      core_slow_ns = 0.0;
      west.segment_mask = 2'b11;
      west.segment_plan.delete();
      west.junk = 0;
      west.rate = 100;
      west.bytes_fault_rate = 0;
      west.frame_fault_rate = 0;
      west.faults = '0;
      west.drop_total = -1;
      west.hold_id = 0;
      west.hold_cell = 0;
      east.latency_on = 0;
    endfunction

    task dispatch();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "single": test_single();
        "long": test_long();
        "forward": test_forward();
        "afterreset": test_afterreset();
        "swap": test_swap();
        "burstcfg": test_burstcfg();
        "fill": test_fill();
        "reset": test_reset();
        "ringreset": test_ringreset();
        "latency": test_latency();
        "slotlat": test_slotlat();
        "neighbour": test_neighbour();
        "starve15": test_starve("starve15", 15, 8, STARVE_SHORT_CREDITS, 0);
        "starve8": test_starve("starve8", 8, 64, STARVE_SHORT_CREDITS, 0);
        "starvewide": test_starve("starvewide", 15, 256, STARVE_WIDE_CREDITS, STARVE_BACKLOG_HALVES);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    function void finish_run();
      slot_epoch_close();
      $display("FIGURE slot_to_pin_cycles %0d", slot_worst);
      $display("FIGURE slot_to_pin_bursts %0d", slot_bursts);
      $display("FIGURE neighbour_transfers %0d", checked_cells + checked_credits + checked_words + checked_ready);
      $display("FIGURE cycles %0d", core_edges);
      $display("FIGURE resets %0d", core_resets);
      $display("FIGURE sw_ready_rise_cycles %0d", ready_rise_max);
      $display("FIGURE packets %0d", board.packets_out);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

  endclass

endpackage
