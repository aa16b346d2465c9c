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

  // CALENDAR SWAP AT EVERY WRAP
  // Calendar A gives the holder one slot and the eight busy channels the
  // other slots in turn. Calendar B is the same with the busy channel of
  // that slot in place of the holder. The ring arms the next swap as soon as
  // SWAP reads 0, so the two calendars alternate at every wrap and the
  // holder misses every other round (g = 1). The second window puts the
  // holder between the busy channels in number order, and it is shorter to
  // save run time.
  //
  // The bound is K + 2 holds with K = 8, nine of L + 68 and the holder's own
  // of 2L + 68, so 9 x 324 + 580 = 3,496 cycles. The watch takes the first
  // decision of the holder within two rounds and adds its terms at the pins
  // to give 4,194.
  localparam int SWAPHOLD_HOLDERS[2] = '{244, 199};
  localparam int SWAPHOLD_HOLDER_SLOTS[2] = '{60, 17};
  localparam int SWAPHOLD_OTHERS[2][8] = '{'{62, 231, 90, 61, 193, 19, 103, 97},
                                           '{217, 246, 194, 22, 44, 18, 100, 34}};
  localparam int SWAPHOLD_ROUNDS[2] = '{258, 64};
  localparam int SWAPHOLD_SLOTS = 256;
  localparam int SWAPHOLD_GAP = 1;              // rounds in a row without the holder
  localparam int SWAPHOLD_HOLDER_CREDITS = 34;
  localparam int SWAPHOLD_OTHER_CREDITS = 27;
  localparam int SWAPHOLD_PACKET = 2880;
  localparam int SWAPHOLD_DRAIN = 20000;        // clk_core cycles for the west to empty while the swaps go on

  // MOVED SLOTS
  // Calendar A gives the holder slot 0 and eight busy channels slots 1 to 8,
  // and calendar B gives the busy channels slots 248 to 255. Every other
  // slot is invalid, and the ring master swaps at every wrap as above. A
  // swap moves each busy channel's slot, so it decides twice within about
  // 18 cycles and then not for about 494, and its holds take D = 2L - 1.
  // The holder keeps slot 0 and misses every other round, so its own hold
  // takes D = 2L. The bound is nine holds of 579 and one of 580, 5,791
  // cycles, and the watch adds its terms at the pins. The waits are also
  // set against the bound of the same case with fixed slots, where every
  // busy hold takes D = L.
  localparam int SWAPMOVED_HOLDER = 150;
  localparam int SWAPMOVED_OTHERS[8] = '{151, 40, 212, 7, 99, 180, 63, 233};
  localparam int SWAPMOVED_SHIFT = 247;         // slot of B for slot n of A is n + 247
  localparam int SWAPMOVED_ROUNDS = 160;

  // HOLD CAPPED
  // Both calendars give the watched channel one slot and two busy channels
  // the rest in turn. Channel H is named by neither. In every round the
  // ring master writes H into one slot of the shadow, a write that waits
  // for the swap, then writes the busy channel back and arms the next swap.
  // Once every 32 rounds, from round 16, the write back is left out, so
  // that H runs one round among the busy channels, is refused and claims,
  // and is then granted the hold while it is in neither calendar. Each
  // round's write sets the bit of the shadow, so only the drop at the third
  // whole round without a decision of H ends that hold.
  //
  // clk_core runs at 400 MHz in this window. A ring access takes about
  // 80 ns, so at 1.125 GHz the three accesses of a round take longer than
  // the round, and swaps would be missed. At 400 MHz the write back comes
  // about 35 cycles after the write.
  //
  // The bound for the watched channel is K + 2 holds with K = 3. The busy
  // channels and the watched channel keep their slots, D = L, and H holds
  // for at most 4L + 68, taken once as the holder at the start and once as
  // a channel with a claim. That is 2 x 1,092 + 3 x 324 = 3,156 cycles, and
  // the watch adds its terms at the pins. Two busy channels keep the bound
  // short, since under a hold that never ends the watched channel still
  // wins whenever the queue drains to one cell just at its slot.
  localparam int SWAPCAPPED_WATCHED = 30;
  localparam int SWAPCAPPED_ABSENT = 120;
  localparam int SWAPCAPPED_OTHERS[2] = '{31, 200};
  localparam int SWAPCAPPED_WATCHED_SLOT = 77;
  localparam int SWAPCAPPED_ABSENT_SLOT = 170;
  localparam int SWAPCAPPED_ROUNDS = 96;
  localparam int SWAPCAPPED_EPISODE = 32;       // rounds from one round with H to the next
  localparam int SWAPCAPPED_WATCHED_CREDITS = 30;
  localparam int SWAPCAPPED_ABSENT_CREDITS = 26;
  localparam int SWAPCAPPED_OTHER_CREDITS = 100;
  localparam real SWAPCAPPED_CORE_NS = 2.5;

  // LENGTH GROWTH
  // Calendar A names channel X at slots 190 and 191 and channel H at slot
  // 200, and nothing below slot 128. Calendar Q names X at slots 100 and 101
  // and H at slot 102. From reset A runs at 128 slots, and then the rounds
  // are Q at 256, A at 128, Q at 256 with its slots cleared, and A at 256,
  // after which Q comes back and stays. X has two 15-cell packets before
  // each of its two rounds, and H has one. In the first round X fills the
  // queue, and H is refused at slot 102 and claims, with no other claim and
  // no holder, so it is granted the hold two edges later. Both macros then
  // run a whole round without H, and only the swap that brings A back at
  // 256 slots marks A again. H must win at slot 200, where a channel without
  // the hold finds the queue full of the bursts of X.
  //
  // The wait runs from the answer to the write that arms the swap to Q, and
  // Q comes in within one round of A at 128 slots after that. H's refused
  // decision has its S0 at slot 102, and the hold spans D = 154 + 128 +
  // 256 + 200 = 738 cycles to H's decision at slot 200, so the bound is
  // 128 + 102 + 6 + 738 + 68 cycles, and the terms at the pins are added.
  //
  // clk_core runs at 125 MHz in this window, since at 1.125 GHz the CAL_LEN
  // write and the arm that follow a swap take longer than a round of 128
  // slots.
  localparam int SWAPGROWTH_HOLDER = 60;
  localparam int SWAPGROWTH_FILLER = 61;        // X
  localparam int SWAPGROWTH_SHORT = 128;
  localparam int SWAPGROWTH_FIRST_SLOT = 100;   // X at 100 and 101 and H at 102 in Q
  localparam int SWAPGROWTH_LATE_SLOT = 190;    // X at 190 and 191 in A
  localparam int SWAPGROWTH_HOLDER_SLOT = 200;  // H in A
  localparam int SWAPGROWTH_PACKET = 960;
  localparam int SWAPGROWTH_CREDITS = 30;
  localparam int SWAPGROWTH_EXTRA = 1000;       // clk_core cycles watched past the bound

  // HOLD GIVEN UP AFTER TWO ROUNDS
  // Both calendars give channel Z slot 128 and two busy channels the other
  // slots in turn. In every round the ring master arms the swap and then
  // writes CAL[0] of the shadow, a write that waits for the swap, so that
  // its answer follows each swap closely. Once every nine rounds that write
  // names H, so H runs one round (round k) with a packet buffered, is
  // refused and claims. The next two writes put the busy channel back, and
  // the second of them lands in H's macro before it runs again, so no
  // calendar names H after its decision. Nine rounds apart, round k falls
  // in each macro in turn, so that the drop is seen to need the cleared bit
  // of either macro as the one that comes last. Z is the next channel
  // number above H and no busy channel lies between them, so Z takes the
  // hold as H gives it up. Z gets one packet, sent 128 cycles after the
  // answer of the swap to round k, so that Z first asks in round k + 1.
  //
  // Let W be the S0 edge of slot 0 of round k, which comes before that
  // answer. H's decision leaves S4 at W + 6, and H is granted the hold at
  // the latest after three holds of the busy channels, each D + 2 + 75
  // with D = 4, at W + 251. That is before the wrap that opens round k + 1
  // leaves S4 at W + L + 5, so rounds k + 1 and k + 2 are whole. Each macro
  // runs one of them without H, and H gives the hold up at the end of round
  // k + 2, on edge W + 3L + 5. Z holds a claim from round k + 1, is granted
  // one edge later, and the queue is read out by W + 3L + 81, before the S3
  // of Z's slot in round k + 3. Z's burst is therefore at the pins within
  // 3L + 128 cycles of the answer with the terms at the pins added, 992
  // cycles. A hold that runs to the third round adds L.
  //
  // clk_core runs at 400 MHz, as in the capped case, so that the answer
  // follows the swap within a few tens of cycles.
  localparam int SWAPDROP_HOLDER = 100;         // H
  localparam int SWAPDROP_WATCHED = 101;        // Z
  localparam int SWAPDROP_OTHERS[2] = '{40, 180};
  localparam int SWAPDROP_HOLDER_SLOT = 0;
  localparam int SWAPDROP_WATCHED_SLOT = 128;
  localparam int SWAPDROP_EPISODE = 9;          // rounds from one round with H to the next
  localparam int SWAPDROP_FIRST = 4;            // round of the nine whose write names H
  localparam int SWAPDROP_EPISODES = 8;
  localparam int SWAPDROP_HOLDER_CREDITS = 26;
  localparam int SWAPDROP_WATCHED_CREDITS = 30;
  localparam int SWAPDROP_OTHER_CREDITS = 100;
  localparam int SWAPDROP_PACKET = 960;         // one burst of H or Z
  localparam int SWAPDROP_AHEAD = 3;            // busy holds that can come before H's grant
  localparam int SWAPDROP_EXTRA = 400;          // clk_core cycles watched past the bound

  // RARE CALENDAR
  // Calendar A names H at slot 9 and eight busy channels in every other slot
  // in turn, and calendar B names the busy channel of slot 9 there. The ring
  // master swaps B in, waits 512 to 1,023 cycles, swaps A in and at once
  // swaps B in again, so A runs for one round and B for three to five. H
  // misses three to five rounds in a row every time, so a hold that it takes
  // is parked for A and must come back with a swap to A.
  //
  // The wraps are located at the ports. The first swap after rst_n is done
  // on the edge after the arming, so slot 0 of A is in S0 between the last
  // byte of that CAL_CTRL write and the start of its answer, and slot n of
  // round k follows 256k + n edges later. Every later swap must fall on one
  // of these wraps, between the last read of SWAP at 1 and the answer of the
  // read at 0. The edge slack covers a swap flag that changes an edge or
  // two away from the pointer.
  //
  // Each wait of H runs from the edge on which the holder watch counts its
  // next burst ready. H's first decision in a round of A after that is taken
  // as its first refused one, and H takes the hold within
  // (K + 2) x (4L + 68) + 2P cycles of that decision leaving S4, with K = 8.
  // It must then win in the round of A that the first swap armed after that
  // time and at least 66 + 2P cycles before its wrap opens. The pointer wrap
  // is used, which comes before the wrap leaves S4. P is not seen at the
  // pins. It is taken as one clk_half cycle for every eight words of burst
  // control words sent in the time and of the words the packer can hold,
  // since only a burst control word puts the packer behind the pins (an idle
  // one goes out only with no data waiting). The burst of the win is at the
  // pins within the terms of the holder watch.
  localparam int SWAPRETURN_HOLDER = 129;
  localparam int SWAPRETURN_OTHERS[8] = '{84, 233, 181, 188, 247, 144, 210, 81};
  localparam int SWAPRETURN_HOLDER_SLOT = 9;
  localparam int SWAPRETURN_PAUSE_MIN = 512;    // clk_core cycles from B in to the arming of A
  localparam int SWAPRETURN_PAUSE_MAX = 1023;
  localparam int SWAPRETURN_CYCLES = 70000;
  localparam int SWAPRETURN_ROUNDS_A = 50;      // least rounds of A in the window
  localparam int SWAPRETURN_ROUNDS_B_MIN = 3;
  localparam int SWAPRETURN_ROUNDS_B_MAX = 5;
  localparam int SWAPRETURN_EDGE_SLACK = 4;     // clk_core edges
  localparam int SWAPRETURN_PIN_LAG = 128;      // clk_core cycles from a push to its control word at the pins
  localparam int SWAPRETURN_PACKER_WORDS = 64;  // words the packer can hold ahead of the pins
  localparam int SWAPRETURN_REFINE = 20;        // passes of the P estimate

  // TWO CHANNELS PARKED FOR ONE MACRO
  // Calendar B is empty and A names X at slots 8 and 9, T at 10, G at 11
  // and P at 12, so every decision is placed by the packets that the bench
  // sends and by the rounds in which it swaps. R0 is the first round of A.
  // In R0 two packets of X fill the queue, and T and G are refused and
  // claim. T is granted, runs R1 of B without a decision and parks for A.
  // G is granted as T parks, and parks for A at the end of R3. T is taken
  // out of A in R1.
  //
  // The swap armed in R4 finds both parked for A. The scan has rested on T
  // since R3, so T returns, and G stays parked because a returned hold is
  // not taken over. In R5 G is refused under T's hold and claims. T has no
  // slot in that round, so it drops the hold for good, and G is granted. G
  // is taken out of A in R6, and it drops the hold for good after whole
  // rounds of B (R7) and A (R8) without a decision. P is refused under that
  // hold in R8, is granted as G drops it, and parks for A at the end of
  // R10. The swap armed in R12 is early for P, and no other channel is
  // parked for A then, so P must win at its slot in R13.
  //
  // Should T or G still count as parked after its return or its grant, it
  // returns at the swap armed in R12 in place of P, and P is refused in R13
  // behind the packet of X.
  //
  // The sequence runs three times from reset. The parked bits are cleared
  // one channel and one macro at a time, so the later passes place T on 143
  // and G on 127 and hold A in macro 0 and then in macro 1. For macro 1 a
  // second swap brings B in again before A is written.
  localparam int SWAPPARKED_FILLER = 40;        // X
  localparam int SWAPPARKED_FIRSTS[3] = '{100, 143, 143};   // T of each pass
  localparam int SWAPPARKED_SECONDS[3] = '{101, 127, 127};  // G of each pass
  localparam bit SWAPPARKED_MACROS[3] = '{1'b0, 1'b0, 1'b1}; // macro that holds A
  localparam int SWAPPARKED_WATCHED = 102;      // P
  localparam int SWAPPARKED_FILLER_SLOT = 8;    // and the slot after it
  localparam int SWAPPARKED_FIRST_SLOT = 10;
  localparam int SWAPPARKED_SECOND_SLOT = 11;
  localparam int SWAPPARKED_WATCHED_SLOT = 12;
  localparam int SWAPPARKED_ARM_SLOT = 100;     // slot of the round before at which each swap is armed
  localparam int SWAPPARKED_ROUNDS = 16;        // R0 to R15, where T and G are back for the drain
  localparam int SWAPPARKED_PACKET = 960;       // one BurstMax burst
  localparam int SWAPPARKED_CREDITS = 30;
  localparam int SWAPPARKED_PARK_GAP = 322;     // clk_core cycles from the park to the wrap of an early swap

  // HOLD SWEEP
  // Every channel number gets one slot of a short calendar beside busy
  // channels, so a claim, or a branch of the claim search, that misses one
  // channel number starves that channel. Phase k gives one slot each to the
  // block 8k to 8k + 7 and to channel 8k + 8, and three slots each to eight
  // busy channels above them (below them for the last block). Seventeen
  // channels at T credits each fit in the 256. In the first window of a
  // phase every holder but 8k has a lower claimant, and 8k is the lowest
  // one, so the search must find it by wrapping. Each later window stops
  // the feed of the two lowest holders, so 8k + 2, 8k + 4 and 8k + 6 take
  // their turns as the lowest claimant.
  //
  // The bound is (K + 2) x (L + 68) with K = 16 other claimants and L = 33
  // slots, 18 x 101 = 1,818 cycles, and the watch adds its terms at the pins
  // to give 2,109 (1,981 in the last two phases, with 16 channels in 32
  // slots).
  //
  // Channels 248 to 255 are never the lowest claimant in those phases, so
  // top windows follow with these channels alone. In window c, channel c
  // has the last slot of a 32-slot calendar and the channels above it share
  // the other 31, so the search reaches c only by wrapping past 255. Their
  // four-cell packets take the cells as they are freed, so c waits for ever
  // without the hold, also when a stuck node over c and every channel above
  // it stops all grants. Channel c has credits for two packets only, so that
  // it leaves the west to the others while it waits. Each calendar is
  // swapped in while the channels above c keep running, so that the swap
  // meets a standing hold. The bound falls from 1,109 cycles in window 248
  // to 455 in window 254. Channel 255 gets no window, since no busy channel
  // can lie above it.
  localparam int HOLDSWEEP_BLOCK = 8;
  localparam int HOLDSWEEP_PHASES = 32;
  localparam int HOLDSWEEP_BUSY_HIGH = 248;     // first busy channel, phases 0 to 30
  localparam int HOLDSWEEP_BUSY_LOW = 0;        // first busy channel, the last phase
  localparam int HOLDSWEEP_BUSY_SLOTS = 3;
  localparam int HOLDSWEEP_PACKET = 960;        // one BurstMax burst
  localparam int HOLDSWEEP_FIRST = 3000;        // clk_core cycles of the first window
  localparam int HOLDSWEEP_EXTRA = 400;         // clk_core cycles of a later window beyond the bound
  localparam int HOLDSWEEP_BURSTS_MIN = 1;      // bursts of each holder in the first window
  localparam int HOLDSWEEP_TOP = 248;           // channel of the first top window
  localparam int HOLDSWEEP_TOP_SLOTS = 32;
  localparam int HOLDSWEEP_TOP_PACKET = 256;    // packets of the channels above c
  localparam int HOLDSWEEP_TOP_DEPTH = 4;       // packets queued at the west for each channel above c
  localparam int HOLDSWEEP_TOP_HOLDER_CREDITS = 30;  // two packets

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
  // covers words that the packer still holds. A holder that misses g rounds
  // in a row of the active calendar has its first decision within g + 1
  // rounds, and its own hold is g rounds longer, so g rounds are added twice.
  localparam int WAIT_S0_TO_S4 = 6;
  localparam int WAIT_GRANT = 2;
  localparam int WAIT_DRAIN = 66;
  localparam int WAIT_CELLS_AHEAD = 30;
  localparam int WAIT_WIN_TO_PINS = 12;
  localparam int WAIT_PCS = 2;

  // The first decision has its S0 within the given time, and each hold of
  // span D, from the grant or a decision of its holder to the holder's next
  // decision, takes D + 68 cycles with the drain stretched at the pins.
  function automatic longint spans_bound(longint first, longint spans[$]);
    longint total;
    total = first + WAIT_S0_TO_S4 + WAIT_WIN_TO_PINS + (2 * WAIT_CELLS_AHEAD * 9 + 7) / 8 + WAIT_PCS + STARVE_MARGIN;
    foreach (spans[i]) begin
      total += spans[i] + WAIT_GRANT + (WAIT_DRAIN * 9 + 7) / 8;
    end
    return total;
  endfunction

  // Every hold at L + 68 but the holder's own, which is g rounds longer.
  function automatic longint claim_bound(int others, int length, int gap);
    longint spans[$];
    for (int i = 0; i <= others; i++) begin
      spans.push_back(length);
    end
    spans.push_back(longint'(gap + 1) * length);
    return spans_bound(longint'(gap + 1) * length, spans);
  endfunction

  // HOLDER WAIT
  // Bursts of one channel at the pins against the room-hold bound, from the
  // cells that the west took.
  class holder_watch;
    bench env;

    // holder wait, in clk_core edges and cells of the holder counted from the
    // start of its traffic
    int     chan;
    longint bound;
    longint visible[$];                   // edge from which each cell counts, from cell base
    longint base;
    longint taken;
    int     lengths[$];                   // packets taken, from the one at the pins
    int     last_id;
    int     offset;                       // bytes of the head packet opened at the pins
    longint opened;                       // cells opened at the pins
    longint bursts;
    longint last_pin;
    bit     waiting;
    bit     missed;
    longint from;
    longint longest;
    int     misses;

    function new(bench env_in);
      env = env_in;
    endfunction

    // Call before the first cell of the holder is taken.
    function void start(int ch, int others, int length, int gap);
      start_bound(ch, claim_bound(others, length, gap));
    endfunction

    function void start_bound(int ch, longint limit);
      chan = ch;
      bound = limit;
      visible.delete();
      lengths.delete();
      base = env.west.taken_channel[ch];
      taken = base;
      opened = base;
      last_id = 0;
      foreach (env.board.expected[ch][i]) begin
        last_id = env.board.expected[ch][i].id;
      end
      offset = 0;
      bursts = env.east.bursts_channel[ch];
      last_pin = env.core_edges;
      waiting = 0;
      missed = 0;
      longest = 0;
      misses = 0;
    endfunction

    // Once after every clk_core edge, with the samples taken after the edge before.
    function void step();
      longint now;
      longint pin;
      longint need;
      longint ready_at;
      int first_new;
      int bytes;

      // cells and packets of the holder taken at the west
      now = env.core_edges - 1;
      while (taken < env.west.taken_channel[chan]) begin
        visible.push_back(now + 2);
        taken++;
      end
      first_new = env.board.expected[chan].size();
      while (first_new > 0 && env.board.expected[chan][first_new - 1].id > last_id) begin
        first_new--;
      end
      for (int i = first_new; i < env.board.expected[chan].size(); i++) begin
        lengths.push_back(env.board.expected[chan][i].length);
        last_id = env.board.expected[chan][i].id;
      end

      // bursts of the holder at the pins
      while (bursts < env.east.bursts_channel[chan]) begin
        bursts++;
        pin = env.east.last_burst_time[chan];
        if (!waiting || lengths.size() == 0 || pin < from) begin
          fail($sformatf("bench fault: burst of channel %0d before the wait model counted it ready", chan));
        end else begin
          if (pin - from > longest) begin
            longest = pin - from;
          end
          if (pin - from > bound && !missed) begin
            misses++;
            fail($sformatf("channel %0d: burst %0d clk_core cycles after it could be decided, bound %0d", chan, pin - from, bound));
          end
        end
        last_pin = pin;
        waiting = 0;
        missed = 0;
        if (lengths.size() == 0) begin
          continue;
        end
        bytes = next_burst(lengths[0] - offset, env.east.burst_max, env.east.burst_min);
        opened += cells_of(bytes);
        offset += bytes;
        if (offset >= lengths[0]) begin
          void'(lengths.pop_front());
          offset = 0;
        end
      end
      while (base < opened && visible.size() > 0) begin
        void'(visible.pop_front());
        base++;
      end

      // The next burst can be decided once a cut-through burst is buffered
      // or the EOP of its packet is.
      if (!waiting && lengths.size() > 0) begin
        need = opened + threshold_cells(env.east.burst_max, env.east.burst_min);
        if (need > opened + cells_of(lengths[0] - offset)) begin
          need = opened + cells_of(lengths[0] - offset);
        end
        if (taken >= need) begin
          ready_at = visible[need - 1 - base];
          from = (ready_at > last_pin) ? ready_at : last_pin;
          waiting = 1;
        end
      end
      if (waiting && !missed && now - from > bound) begin
        missed = 1;
        misses++;
        fail($sformatf("channel %0d: no burst for %0d clk_core cycles since it could be decided, bound %0d", chan, now - from, bound));
      end
    endfunction

    // A wait still open counts up to now.
    function void stop();
      if (waiting && env.core_edges - 1 - from > longest) begin
        longest = env.core_edges - 1 - from;
      end
    endfunction
  endclass

  class ring_room_tests;
    bench env;
    realtime core_times[$];
    bit early_frame;                      // the answered frame goes one edge before the rule
    holder_watch watches[$];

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

    // WATCHED HOLDERS
    // Call before the first cell of a holder is taken.
    function void watch_start(int channels[$], int others, int length, int gap = 0);
      holder_watch watch;
      watches.delete();
      foreach (channels[i]) begin
        watch = new(env);
        watch.start(channels[i], others, length, gap);
        watches.push_back(watch);
      end
    endfunction

    function void watch_start_bound(int channels[$], longint bound);
      holder_watch watch;
      watches.delete();
      foreach (channels[i]) begin
        watch = new(env);
        watch.start_bound(channels[i], bound);
        watches.push_back(watch);
      end
    endfunction

    function void watch_step();
      foreach (watches[i]) begin
        watches[i].step();
      end
    endfunction

    task watch_cycles(int cycles);
      repeat (cycles) begin
        @(env.core_tick);
        watch_step();
      end
    endtask

    function void watch_stop();
      foreach (watches[i]) begin
        watches[i].stop();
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
      watch_start('{ROOM_HOLDER}, ROOM_OTHERS, ROOM_ROUND);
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
      $display("FIGURE roomhold%0d_longest_wait_cycles %0d", burst_max, watches[0].longest);
      $display("FIGURE roomhold%0d_wait_bound_cycles %0d", burst_max, watches[0].bound);
      $display("FIGURE roomhold%0d_wait_misses %0d", burst_max, watches[0].misses);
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
      watch_start('{STARVECAL_HOLDER}, $size(STARVECAL_OTHERS), STARVECAL_SLOTS);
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
      $display("FIGURE starvecal_longest_wait_cycles %0d", watches[0].longest);
      $display("FIGURE starvecal_longest_wait_rounds %0.1f", real'(watches[0].longest) / STARVECAL_SLOTS);
      $display("FIGURE starvecal_wait_bound_cycles %0d", watches[0].bound);
      $display("FIGURE starvecal_wait_misses %0d", watches[0].misses);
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

    // TEST: SWAPHOLD
    // The ring master arms a swap, reads CAL_CTRL until SWAP is 0 and arms
    // again, and keeps the clk_core edge of every read that finds the swap
    // done. That read comes 50 to 140 cycles after the wrap, so swaps at
    // consecutive wraps are seen 256 +/- 90 cycles apart.
    bit     swap_running;
    bit     swap_busy;
    longint swap_edges[$];

    task swap_master();
      logic [31:0] control;
      while (swap_running) begin
        env.arm_swap();
        env.wait_swap(control);
        swap_edges.push_back(env.core_edges);
      end
      swap_busy = 0;
    endtask

    task swap_window(int window);
      int others[$];
      logic [8:0] calendar_a[$];
      logic [8:0] calendar_b[$];
      foreach (SWAPHOLD_OTHERS[window][i]) begin
        others.push_back(SWAPHOLD_OTHERS[window][i]);
      end
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        calendar_b.push_back(env.slot(others[n % others.size()]));
      end
      calendar_a = calendar_b;
      calendar_a[SWAPHOLD_HOLDER_SLOTS[window]] = env.slot(SWAPHOLD_HOLDERS[window]);
      swap_load(calendar_a, calendar_b);
      swap_run($sformatf("swaphold%0d", SWAPHOLD_HOLDERS[window]), SWAPHOLD_HOLDERS[window], others, SWAPHOLD_ROUNDS[window],
               claim_bound(others.size(), SWAPHOLD_SLOTS, SWAPHOLD_GAP));
    endtask

    // Calendar A active, calendar B in the shadow. clk_core runs at
    // 125 MHz while the 512 slots are written, as in the held-cell case,
    // since the writes take most of the simulation time at full speed. The
    // swaps and the traffic run at 1.125 GHz.
    task swap_load(logic [8:0] calendar_a[$], logic [8:0] calendar_b[$]);
      env.watchdog_cycles = env.core_edges + 100000;
      env.start_up();
      env.set_burst(15, 0, 4);
      env.core_slow_ns = HELD_CORE_NS;
      env.program_calendar(calendar_a);
      foreach (calendar_b[n]) begin
        env.reg_write(REG_CAL + 16'(4 * n), {23'h0, calendar_b[n]});
      end
      env.core_slow_ns = 0.0;
      env.wait_core(8);
      env.wait_ready();
    endtask

    // Long packets on the holder and the busy channels, a swap at every
    // wrap, and every burst of the holder against the bound.
    task swap_run(string name, int holder, int others[$], int rounds, longint bound);
      int channels[$];
      int credits[$];
      int cycles;
      longint start;
      longint bursts;
      longint holder_cells;
      longint others_cells;
      longint gap;
      longint widest;
      longint narrowest;
      int swaps;

      // traffic and swaps
      channels.push_back(holder);
      credits.push_back(SWAPHOLD_HOLDER_CREDITS);
      foreach (others[i]) begin
        channels.push_back(others[i]);
        credits.push_back(SWAPHOLD_OTHER_CREDITS);
      end
      env.use_channels(channels, credits);
      cycles = rounds * SWAPHOLD_SLOTS;
      env.watchdog_cycles = env.core_edges + cycles + SWAPHOLD_DRAIN + 60000;
      watch_start_bound('{holder}, bound);
      env.feed(channels, 1000000, 2, SWAPHOLD_PACKET, SWAPHOLD_PACKET);
      swap_edges.delete();
      swap_running = 1;
      swap_busy = 1;
      fork
        swap_master();
      join_none
      start = env.core_edges;
      bursts = env.east.bursts_channel[holder];
      holder_cells = env.board.cells_out_channel[holder];
      others_cells = env.board.cells_out - holder_cells;
      watch_cycles(cycles);
      watch_stop();
      bursts = env.east.bursts_channel[holder] - bursts;
      holder_cells = env.board.cells_out_channel[holder] - holder_cells;
      others_cells = env.board.cells_out - env.board.cells_out_channel[holder] - others_cells;

      // The west empties with the swaps still going on, since only A names
      // the holder.
      env.feed_left = 0;
      while ((env.west.queued() > 0 || env.board.pending() > 0) && env.core_edges - start - cycles < SWAPHOLD_DRAIN) begin
        @(env.core_tick);
      end
      swap_running = 0;
      while (swap_busy) begin
        @(env.core_tick);
      end
      env.drain();
      env.expect_status(5'h0);

      // a swap at every wrap
      swaps = 0;
      widest = 0;
      narrowest = 0;
      foreach (swap_edges[i]) begin
        if (swap_edges[i] > start && swap_edges[i] <= start + cycles) begin
          swaps++;
        end
        if (i > 0) begin
          gap = swap_edges[i] - swap_edges[i - 1];
          if (gap > widest) begin
            widest = gap;
          end
          if (i == 1 || gap < narrowest) begin
            narrowest = gap;
          end
        end
      end
      if (swaps < rounds - 1 || swaps > rounds + 1) begin
        fail($sformatf("%0d calendar swaps in %0d rounds", swaps, rounds));
      end
      if (widest >= 3 * SWAPHOLD_SLOTS / 2 || narrowest <= SWAPHOLD_SLOTS / 2) begin
        fail($sformatf("calendar swaps seen %0d to %0d clk_core cycles apart, not one round", narrowest, widest));
      end

      $display("FIGURE %s_holder_bursts %0d", name, bursts);
      $display("FIGURE %s_longest_wait_cycles %0d", name, watches[0].longest);
      $display("FIGURE %s_longest_wait_rounds %0.1f", name, real'(watches[0].longest) / SWAPHOLD_SLOTS);
      $display("FIGURE %s_wait_bound_cycles %0d", name, watches[0].bound);
      $display("FIGURE %s_wait_misses %0d", name, watches[0].misses);
      $display("FIGURE %s_holder_per_kcycle %0d", name, holder_cells * 2000 / cycles);
      $display("FIGURE %s_others_per_kcycle %0d", name, others_cells * 2000 / cycles);
      $display("FIGURE %s_rounds %0d", name, rounds);
      $display("FIGURE %s_swaps %0d", name, swaps);
      $display("FIGURE %s_swap_spacing_min_cycles %0d", name, narrowest);
      $display("FIGURE %s_swap_spacing_max_cycles %0d", name, widest);
      if (bursts == 0) begin
        fail($sformatf("channel %0d sent no burst in %0d rounds", holder, rounds));
      end
    endtask

    task test_swaphold();
      foreach (SWAPHOLD_HOLDERS[i]) begin
        swap_window(i);
        env.restore_defaults();
      end
    endtask

    // TEST: SWAPMOVED
    task test_swapmoved();
      int others[$];
      logic [8:0] calendar_a[$];
      logic [8:0] calendar_b[$];
      longint spans[$];
      longint same_slot;
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        calendar_a.push_back(9'h000);
        calendar_b.push_back(9'h000);
      end
      calendar_a[0] = env.slot(SWAPMOVED_HOLDER);
      foreach (SWAPMOVED_OTHERS[i]) begin
        others.push_back(SWAPMOVED_OTHERS[i]);
        calendar_a[i + 1] = env.slot(SWAPMOVED_OTHERS[i]);
        calendar_b[i + 1 + SWAPMOVED_SHIFT] = env.slot(SWAPMOVED_OTHERS[i]);
      end

      // holds of the busy channels, then the holder's own
      for (int i = 0; i <= others.size(); i++) begin
        spans.push_back(2 * SWAPHOLD_SLOTS - 1);
      end
      spans.push_back(2 * SWAPHOLD_SLOTS);
      swap_load(calendar_a, calendar_b);
      swap_run("swapmoved", SWAPMOVED_HOLDER, others, SWAPMOVED_ROUNDS, spans_bound(2 * SWAPHOLD_SLOTS, spans));
      same_slot = claim_bound(others.size(), SWAPHOLD_SLOTS, SWAPHOLD_GAP);
      $display("FIGURE swapmoved_same_slot_bound_cycles %0d", same_slot);
      $display("FIGURE swapmoved_over_same_slot_cycles %0d", watches[0].longest - same_slot);
    endtask

    // TEST: SWAPCAPPED
    // A write of CAL[n] waits while the swap is armed, so the master learns
    // of each swap from that write and needs no read of CAL_CTRL until the
    // last swap, which puts H back in for the drain.
    bit     capped_running;
    bit     capped_busy;
    longint capped_present[$];            // edge of each write that stays for the next round

    task capped_master(logic [8:0] busy_slot);
      logic [31:0] control;
      longint rounds;
      rounds = 0;
      forever begin
        env.arm_swap();
        env.reg_write(REG_CAL + 16'(4 * SWAPCAPPED_ABSENT_SLOT), {23'h0, env.slot(SWAPCAPPED_ABSENT)});
        swap_edges.push_back(env.core_edges);
        env.active_calendar = !env.active_calendar;
        rounds++;
        if (!capped_running) begin
          break;
        end
        if (rounds % SWAPCAPPED_EPISODE == SWAPCAPPED_EPISODE / 2) begin
          capped_present.push_back(env.core_edges);
        end else begin
          env.reg_write(REG_CAL + 16'(4 * SWAPCAPPED_ABSENT_SLOT), {23'h0, busy_slot});
        end
      end
      env.arm_swap();
      env.wait_swap(control);
      capped_busy = 0;
    endtask

    task test_swapcapped();
      int channels[$];
      int credits[$];
      logic [8:0] calendar[$];
      longint spans[$];
      int cycles;
      longint start;
      longint bursts;
      longint gap;
      longint widest;
      longint narrowest;
      int swaps;
      int refused;
      int turn;
      bit won;
      longint absent_bursts;
      longint absent_at[$];

      // calendars
      turn = 0;
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        if (n == SWAPCAPPED_WATCHED_SLOT) begin
          calendar.push_back(env.slot(SWAPCAPPED_WATCHED));
        end else begin
          calendar.push_back(env.slot(SWAPCAPPED_OTHERS[turn % $size(SWAPCAPPED_OTHERS)]));
          turn++;
        end
      end
      swap_load(calendar, calendar);

      // traffic and swaps
      channels = '{SWAPCAPPED_WATCHED, SWAPCAPPED_ABSENT};
      credits = '{SWAPCAPPED_WATCHED_CREDITS, SWAPCAPPED_ABSENT_CREDITS};
      foreach (SWAPCAPPED_OTHERS[i]) begin
        channels.push_back(SWAPCAPPED_OTHERS[i]);
        credits.push_back(SWAPCAPPED_OTHER_CREDITS);
      end
      env.use_channels(channels, credits);
      env.core_slow_ns = SWAPCAPPED_CORE_NS;
      cycles = SWAPCAPPED_ROUNDS * SWAPHOLD_SLOTS;
      env.watchdog_cycles = env.core_edges + cycles + SWAPHOLD_DRAIN + 60000;
      for (int i = 0; i < $size(SWAPCAPPED_OTHERS); i++) begin
        spans.push_back(SWAPHOLD_SLOTS);
      end
      spans.push_back(4 * SWAPHOLD_SLOTS);
      spans.push_back(4 * SWAPHOLD_SLOTS);
      spans.push_back(SWAPHOLD_SLOTS);
      watch_start_bound('{SWAPCAPPED_WATCHED}, spans_bound(SWAPHOLD_SLOTS, spans));
      env.feed(channels, 1000000, 2, SWAPHOLD_PACKET, SWAPHOLD_PACKET);
      swap_edges.delete();
      capped_present.delete();
      capped_running = 1;
      capped_busy = 1;
      fork
        capped_master(calendar[SWAPCAPPED_ABSENT_SLOT]);
      join_none
      start = env.core_edges;
      bursts = env.east.bursts_channel[SWAPCAPPED_WATCHED];
      absent_bursts = env.east.bursts_channel[SWAPCAPPED_ABSENT];
      repeat (cycles) begin
        @(env.core_tick);
        watch_step();
        if (env.east.bursts_channel[SWAPCAPPED_ABSENT] != absent_bursts) begin
          absent_bursts = env.east.bursts_channel[SWAPCAPPED_ABSENT];
          absent_at.push_back(env.core_edges);
        end
      end
      watch_stop();
      bursts = env.east.bursts_channel[SWAPCAPPED_WATCHED] - bursts;

      // H is back in the last calendar for the drain.
      env.feed_left = 0;
      capped_running = 0;
      while (capped_busy) begin
        @(env.core_tick);
      end
      env.drain();
      env.core_slow_ns = 0.0;
      env.expect_status(5'h0);

      // H ran one round and sent nothing in it
      refused = 0;
      foreach (capped_present[i]) begin
        won = 0;
        foreach (absent_at[k]) begin
          if (absent_at[k] > capped_present[i] && absent_at[k] <= capped_present[i] + 3 * SWAPHOLD_SLOTS) begin
            won = 1;
          end
        end
        if (!won) begin
          refused++;
        end
      end

      // a swap at every wrap
      swaps = 0;
      widest = 0;
      narrowest = 0;
      foreach (swap_edges[i]) begin
        if (swap_edges[i] > start && swap_edges[i] <= start + cycles) begin
          swaps++;
        end
        if (i > 0 && swap_edges[i] <= start + cycles) begin
          gap = swap_edges[i] - swap_edges[i - 1];
          if (gap > widest) begin
            widest = gap;
          end
          if (i == 1 || gap < narrowest) begin
            narrowest = gap;
          end
        end
      end
      if (swaps < SWAPCAPPED_ROUNDS - 1 || swaps > SWAPCAPPED_ROUNDS + 1) begin
        fail($sformatf("%0d calendar swaps in %0d rounds", swaps, SWAPCAPPED_ROUNDS));
      end
      if (widest >= 3 * SWAPHOLD_SLOTS / 2 || narrowest <= SWAPHOLD_SLOTS / 2) begin
        fail($sformatf("calendar swaps seen %0d to %0d clk_core cycles apart, not one round", narrowest, widest));
      end

      $display("FIGURE swapcapped_watched_bursts %0d", bursts);
      $display("FIGURE swapcapped_longest_wait_cycles %0d", watches[0].longest);
      $display("FIGURE swapcapped_wait_bound_cycles %0d", watches[0].bound);
      $display("FIGURE swapcapped_wait_misses %0d", watches[0].misses);
      $display("FIGURE swapcapped_rounds_with_absent %0d", capped_present.size());
      $display("FIGURE swapcapped_rounds_absent_refused %0d", refused);
      $display("FIGURE swapcapped_swaps %0d", swaps);
      $display("FIGURE swapcapped_swap_spacing_min_cycles %0d", narrowest);
      $display("FIGURE swapcapped_swap_spacing_max_cycles %0d", widest);
      if (bursts == 0) begin
        fail($sformatf("channel %0d sent no burst in %0d rounds", SWAPCAPPED_WATCHED, SWAPCAPPED_ROUNDS));
      end
      if (refused == 0) begin
        fail($sformatf("channel %0d won in each of its %0d rounds, so it never claimed", SWAPCAPPED_ABSENT, capped_present.size()));
      end
    endtask

    // TEST: SWAPGROWTH
    // CAL_LEN is written only while SWAP reads 0.
    task growth_swap(int length);
      logic [31:0] control;
      if (length > 0) begin
        env.reg_write(REG_CAL_LEN, length);
      end
      env.arm_swap();
      env.wait_swap(control);
    endtask

    task test_swapgrowth();
      logic [8:0] calendar_a[$];
      logic [8:0] calendar_q[$];
      logic [31:0] control;
      longint spans[$];
      longint bound;
      longint from;
      longint returned;
      longint bursts;
      longint burst_at;

      env.watchdog_cycles = env.core_edges + 100000;
      env.start_up();
      env.set_burst(15, 0, 4);
      env.core_slow_ns = HELD_CORE_NS;
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        calendar_a.push_back(9'h000);
        calendar_q.push_back(9'h000);
      end
      calendar_a[SWAPGROWTH_LATE_SLOT] = env.slot(SWAPGROWTH_FILLER);
      calendar_a[SWAPGROWTH_LATE_SLOT + 1] = env.slot(SWAPGROWTH_FILLER);
      calendar_a[SWAPGROWTH_HOLDER_SLOT] = env.slot(SWAPGROWTH_HOLDER);
      calendar_q[SWAPGROWTH_FIRST_SLOT] = env.slot(SWAPGROWTH_FILLER);
      calendar_q[SWAPGROWTH_FIRST_SLOT + 1] = env.slot(SWAPGROWTH_FILLER);
      calendar_q[SWAPGROWTH_FIRST_SLOT + 2] = env.slot(SWAPGROWTH_HOLDER);

      // A at 128 slots, Q in the shadow
      foreach (calendar_a[n]) begin
        env.reg_write(REG_CAL + 16'(4 * n), {23'h0, calendar_a[n]});
      end
      growth_swap(SWAPGROWTH_SHORT);
      foreach (calendar_q[n]) begin
        env.reg_write(REG_CAL + 16'(4 * n), {23'h0, calendar_q[n]});
      end
      env.reg_write(REG_CAL_LEN, SWAPHOLD_SLOTS);
      env.wait_ready();

      // packets of the first round
      env.use_channels('{SWAPGROWTH_HOLDER, SWAPGROWTH_FILLER}, '{SWAPGROWTH_CREDITS, SWAPGROWTH_CREDITS});
      void'(env.west.send(SWAPGROWTH_FILLER, SWAPGROWTH_PACKET));
      void'(env.west.send(SWAPGROWTH_FILLER, SWAPGROWTH_PACKET));
      void'(env.west.send(SWAPGROWTH_HOLDER, SWAPGROWTH_PACKET));
      while (env.west.queued() > 0) begin
        @(env.core_tick);
      end
      env.wait_core(16);
      bursts = env.east.bursts_channel[SWAPGROWTH_HOLDER];

      // Q for one round, A at 128, Q cleared, A at 256, and Q again
      env.arm_swap();
      from = env.core_edges;
      env.wait_swap(control);
      growth_swap(SWAPGROWTH_SHORT);
      for (int n = SWAPGROWTH_FIRST_SLOT; n <= SWAPGROWTH_FIRST_SLOT + 2; n++) begin
        env.reg_write(REG_CAL + 16'(4 * n), 32'h0);
      end
      growth_swap(SWAPHOLD_SLOTS);
      void'(env.west.send(SWAPGROWTH_FILLER, SWAPGROWTH_PACKET));
      void'(env.west.send(SWAPGROWTH_FILLER, SWAPGROWTH_PACKET));
      env.arm_swap();
      returned = env.core_edges;
      env.wait_swap(control);
      growth_swap(0);

      // the burst of H
      spans.push_back(SWAPHOLD_SLOTS - SWAPGROWTH_FIRST_SLOT - 2 + SWAPGROWTH_SHORT + SWAPHOLD_SLOTS + SWAPGROWTH_HOLDER_SLOT);
      bound = spans_bound(SWAPGROWTH_SHORT + SWAPGROWTH_FIRST_SLOT + 2, spans);
      while (env.east.bursts_channel[SWAPGROWTH_HOLDER] == bursts && env.core_edges - from < bound + SWAPGROWTH_EXTRA) begin
        @(env.core_tick);
      end
      burst_at = -1;
      if (env.east.bursts_channel[SWAPGROWTH_HOLDER] == bursts) begin
        fail($sformatf("channel %0d: no burst in %0d clk_core cycles, bound %0d", SWAPGROWTH_HOLDER, env.core_edges - from, bound));
      end else begin
        burst_at = env.east.last_burst_time[SWAPGROWTH_HOLDER];
        if (burst_at < returned) begin
          fail($sformatf("channel %0d won before A came back at %0d slots, so its hold was not tested", SWAPGROWTH_HOLDER, SWAPHOLD_SLOTS));
        end else if (burst_at - from > bound) begin
          fail($sformatf("channel %0d: burst %0d clk_core cycles after the swap to Q was armed, bound %0d", SWAPGROWTH_HOLDER, burst_at - from, bound));
        end
      end

      // A at 256 for the drain
      growth_swap(0);
      env.drain();
      env.core_slow_ns = 0.0;
      env.expect_status(5'h0);
      $display("FIGURE swapgrowth_wait_cycles %0d", (burst_at < 0) ? -1 : burst_at - from);
      $display("FIGURE swapgrowth_wait_bound_cycles %0d", bound);
      $display("FIGURE swapgrowth_after_return_cycles %0d", (burst_at < 0) ? -1 : burst_at - returned);
    endtask

    // TEST: SWAPDROP
    bit     drop_running;
    bit     drop_busy;
    longint drop_starts[$];               // answer edge of the swap to each round with H
    bit     drop_macros[$];               // macro of that round

    task drop_master(logic [8:0] busy_slot);
      logic [31:0] control;
      int rounds;
      bit named;
      rounds = 0;
      named = 0;
      while (drop_running) begin
        env.arm_swap();
        env.reg_write(REG_CAL + 16'(4 * SWAPDROP_HOLDER_SLOT),
                      {23'h0, (rounds % SWAPDROP_EPISODE == SWAPDROP_FIRST) ? env.slot(SWAPDROP_HOLDER) : busy_slot});
        swap_edges.push_back(env.core_edges);
        env.active_calendar = !env.active_calendar;
        if (named) begin
          drop_starts.push_back(env.core_edges);
          drop_macros.push_back(env.active_calendar);
        end
        named = rounds % SWAPDROP_EPISODE == SWAPDROP_FIRST;
        rounds++;
      end

      // H back in for the drain
      env.arm_swap();
      env.reg_write(REG_CAL + 16'(4 * SWAPDROP_HOLDER_SLOT), {23'h0, env.slot(SWAPDROP_HOLDER)});
      env.active_calendar = !env.active_calendar;
      env.arm_swap();
      env.wait_swap(control);
      drop_busy = 0;
    endtask

    // Longest time from a slot of a busy channel to its next one, in the
    // calendar of round k.
    function int drop_busy_gap(logic [8:0] calendar[$]);
      int gap;
      int last;
      int first;
      gap = 0;
      foreach (SWAPDROP_OTHERS[i]) begin
        first = -1;
        last = -1;
        foreach (calendar[n]) begin
          if (calendar[n] == env.slot(SWAPDROP_OTHERS[i])) begin
            if (first < 0) begin
              first = n;
            end else if (n - last > gap) begin
              gap = n - last;
            end
            last = n;
          end
        end
        if (first + calendar.size() - last > gap) begin
          gap = first + calendar.size() - last;
        end
      end
      return gap;
    endfunction

    task test_swapdrop();
      int channels[$];
      int credits[$];
      logic [8:0] calendar[$];
      logic [8:0] calendar_k[$];
      longint spans[$];
      longint bound;
      longint grant_latest;
      longint start;
      longint wait_cycles;
      longint holder_bursts;
      longint watched_bursts;
      longint target;
      longint visible;
      longint longest;
      longint shortest;
      longint gap;
      longint widest;
      longint narrowest;
      int busy_gap;
      int tested;
      int misses;
      int early;
      int turn;

      // calendars
      turn = 0;
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        if (n == SWAPDROP_WATCHED_SLOT) begin
          calendar.push_back(env.slot(SWAPDROP_WATCHED));
        end else begin
          calendar.push_back(env.slot(SWAPDROP_OTHERS[turn % $size(SWAPDROP_OTHERS)]));
          turn++;
        end
      end
      calendar_k = calendar;
      calendar_k[SWAPDROP_HOLDER_SLOT] = env.slot(SWAPDROP_HOLDER);

      // H must be granted before the wrap that opens round k + 1 leaves S4,
      // and Z's slot must come after the queue is read out under its hold.
      busy_gap = drop_busy_gap(calendar_k);
      grant_latest = SWAPDROP_HOLDER_SLOT + WAIT_S0_TO_S4 + WAIT_GRANT;
      for (int i = 0; i < SWAPDROP_AHEAD; i++) begin
        grant_latest += busy_gap + WAIT_GRANT + (WAIT_DRAIN * 9 + 7) / 8;
      end
      if (grant_latest >= SWAPHOLD_SLOTS - 1 + WAIT_S0_TO_S4) begin
        fail($sformatf("bench fault: H may be granted on edge W + %0d, after round k", grant_latest));
      end
      if (SWAPDROP_WATCHED_SLOT + 3 < WAIT_S0_TO_S4 + 1 + (WAIT_DRAIN * 9 + 7) / 8) begin
        fail("bench fault: Z's slot comes before the queue is read out under its hold");
      end
      bound = spans_bound(3 * SWAPHOLD_SLOTS + SWAPDROP_WATCHED_SLOT, spans);
      swap_load(calendar, calendar);

      // traffic and swaps
      channels = '{SWAPDROP_HOLDER, SWAPDROP_WATCHED};
      credits = '{SWAPDROP_HOLDER_CREDITS, SWAPDROP_WATCHED_CREDITS};
      foreach (SWAPDROP_OTHERS[i]) begin
        channels.push_back(SWAPDROP_OTHERS[i]);
        credits.push_back(SWAPDROP_OTHER_CREDITS);
      end
      env.use_channels(channels, credits);
      env.core_slow_ns = SWAPCAPPED_CORE_NS;
      env.watchdog_cycles = env.core_edges + (SWAPDROP_EPISODES + 1) * SWAPDROP_EPISODE * SWAPHOLD_SLOTS + SWAPHOLD_DRAIN + 60000;
      void'(env.west.send(SWAPDROP_HOLDER, SWAPDROP_PACKET));
      env.feed(channels[2:$], 1000000, 2, SWAPHOLD_PACKET, SWAPHOLD_PACKET);
      swap_edges.delete();
      drop_starts.delete();
      drop_macros.delete();
      drop_running = 1;
      drop_busy = 1;
      fork
        drop_master(calendar[SWAPDROP_HOLDER_SLOT]);
      join_none

      // one packet of Z in each episode
      tested = 0;
      misses = 0;
      early = 0;
      longest = 0;
      shortest = -1;
      for (int episode = 0; episode < SWAPDROP_EPISODES; episode++) begin
        while (drop_starts.size() <= episode) begin
          @(env.core_tick);
        end
        start = drop_starts[episode];
        holder_bursts = env.east.bursts_channel[SWAPDROP_HOLDER];
        while (env.core_edges < start + SWAPDROP_WATCHED_SLOT) begin
          @(env.core_tick);
        end
        watched_bursts = env.east.bursts_channel[SWAPDROP_WATCHED];
        target = env.west.taken_channel[SWAPDROP_WATCHED] + SWAPDROP_PACKET / 64;
        void'(env.west.send(SWAPDROP_WATCHED, SWAPDROP_PACKET));
        visible = -1;
        while (env.east.bursts_channel[SWAPDROP_WATCHED] == watched_bursts && env.core_edges - start < bound + SWAPDROP_EXTRA) begin
          @(env.core_tick);
          if (visible < 0 && env.west.taken_channel[SWAPDROP_WATCHED] >= target) begin
            visible = env.core_edges + 1;
          end
        end

        // An episode in which H won is not counted, and H gets a new packet.
        if (env.east.bursts_channel[SWAPDROP_HOLDER] != holder_bursts) begin
          note($sformatf("swapdrop episode %0d: channel %0d won in its round, so its hold was not tested", episode, SWAPDROP_HOLDER));
          while (env.east.bursts_channel[SWAPDROP_WATCHED] == watched_bursts && env.core_edges - start < 2 * bound) begin
            @(env.core_tick);
          end
          void'(env.west.send(SWAPDROP_HOLDER, SWAPDROP_PACKET));
          continue;
        end
        tested++;
        if (visible < 0 || visible - start > SWAPHOLD_SLOTS) begin
          fail($sformatf("bench fault: the packet of channel %0d was buffered %0d clk_core cycles after the swap, not within a round", SWAPDROP_WATCHED, visible - start));
        end
        if (env.east.bursts_channel[SWAPDROP_WATCHED] == watched_bursts) begin
          misses++;
          fail($sformatf("channel %0d: no burst in %0d clk_core cycles after the swap to the round of channel %0d, bound %0d",
                         SWAPDROP_WATCHED, env.core_edges - start, SWAPDROP_HOLDER, bound));
          continue;
        end
        wait_cycles = env.east.last_burst_time[SWAPDROP_WATCHED] - start;
        note($sformatf("swapdrop episode %0d: round k in macro %0d, burst of channel %0d %0d clk_core cycles after the swap",
                       episode, drop_macros[episode], SWAPDROP_WATCHED, wait_cycles));
        if (wait_cycles > longest) begin
          longest = wait_cycles;
        end
        if (shortest < 0 || wait_cycles < shortest) begin
          shortest = wait_cycles;
        end
        if (wait_cycles < 3 * SWAPHOLD_SLOTS) begin
          early++;
        end
        if (wait_cycles > bound) begin
          misses++;
          fail($sformatf("channel %0d: burst %0d clk_core cycles after the swap to the round of channel %0d (macro %0d), bound %0d",
                         SWAPDROP_WATCHED, wait_cycles, SWAPDROP_HOLDER, drop_macros[episode], bound));
        end
      end

      // H is back in the last calendar for the drain.
      env.feed_left = 0;
      drop_running = 0;
      while (drop_busy) begin
        @(env.core_tick);
      end
      env.drain();
      env.core_slow_ns = 0.0;
      env.expect_status(5'h0);

      // a swap at every wrap
      widest = 0;
      narrowest = 0;
      for (int i = 1; i < swap_edges.size(); i++) begin
        gap = swap_edges[i] - swap_edges[i - 1];
        if (gap > widest) begin
          widest = gap;
        end
        if (i == 1 || gap < narrowest) begin
          narrowest = gap;
        end
      end
      if (widest >= 3 * SWAPHOLD_SLOTS / 2 || narrowest <= SWAPHOLD_SLOTS / 2) begin
        fail($sformatf("calendar swaps seen %0d to %0d clk_core cycles apart, not one round", narrowest, widest));
      end

      $display("FIGURE swapdrop_episodes_tested %0d", tested);
      $display("FIGURE swapdrop_longest_wait_cycles %0d", longest);
      $display("FIGURE swapdrop_shortest_wait_cycles %0d", shortest);
      $display("FIGURE swapdrop_wait_bound_cycles %0d", bound);
      $display("FIGURE swapdrop_wait_misses %0d", misses);
      $display("FIGURE swapdrop_wins_under_the_hold %0d", early);
      $display("FIGURE swapdrop_swap_spacing_min_cycles %0d", narrowest);
      $display("FIGURE swapdrop_swap_spacing_max_cycles %0d", widest);
      if (tested == 0) begin
        fail($sformatf("channel %0d won in each of its rounds, so no hold was tested", SWAPDROP_HOLDER));
      end
    endtask

    // TEST: SWAPRETURN
    bit     return_running;
    bit     return_busy;
    bit     return_to_a[$];               // calendar that each swap brings in, 1 for A
    longint return_armed_from[$];         // edges around the write that arms it
    longint return_armed_by[$];
    longint return_after[$];              // edges around the wrap that does it
    longint return_by[$];
    longint return_round[$];              // round that it opens
    longint phase_low;                    // S0 edge of slot 0 of the first round of A
    longint phase_high;
    longint burst_marks[$];               // bursts at the pins by each edge of the window
    longint window_start;

    // A ring access with the edge on which its last request byte is sampled
    // and the edge by which its answer has started.
    task timed_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata,
                      output longint sent, output longint answered);
      bit got;
      logic [55:0] frame;
      longint start;
      int waited;
      if (env.ring.frames.size() != 0) begin
        fail("bench fault: a ring frame was left over before a timed access");
      end
      env.ring_send(write ? FRAME_WRITE : FRAME_READ, 4'd0, address, write ? data : 32'h0);
      while (env.ring.send_valid.size() > 1) begin
        @(env.ring_tick);
      end
      sent = env.core_edges;
      waited = 0;
      while (env.ring.partial == 0 && env.ring.frames.size() == 0 && waited < 800) begin
        @(env.ring_tick);
        waited++;
      end
      answered = env.core_edges;
      env.ring_receive(800, got, frame, start);
      rdata = frame[31:0];
      if (!got) begin
        fail($sformatf("no ring response to the access of %04h", address));
        return;
      end
      if (frame[55:54] !== FRAME_RESPONSE || frame[53:52] !== STATUS_DONE || frame[51:48] !== 4'd0 || frame[47:32] !== address) begin
        fail($sformatf("ring response %014h to the access of %04h", frame, address));
      end
      if (write && rdata !== data) begin
        fail($sformatf("write response of %04h echoes %08h, written %08h", address, rdata, data));
      end
    endtask

    task timed_swap(bit to_a);
      logic [31:0] control;
      longint sent;
      longint answered;
      longint after;
      int polls;
      env.slot_epoch_close();
      env.east.bursts_allowed = 1;
      timed_access(1, REG_CAL_CTRL, 32'h1, control, sent, answered);
      return_to_a.push_back(to_a);
      return_armed_from.push_back(sent);
      return_armed_by.push_back(answered);
      after = sent;
      polls = 0;
      do begin
        timed_access(0, REG_CAL_CTRL, 32'h0, control, sent, answered);
        if (control[0]) begin
          after = sent;
        end
        polls++;
      end while (control[0] && polls < 50);
      return_after.push_back(after);
      return_by.push_back(answered);
      if (control[0]) begin
        fail("calendar swap never completed");
      end
      env.active_calendar = !env.active_calendar;
      if (control[2:1] !== {1'b1, env.active_calendar}) begin
        fail($sformatf("CAL_CTRL reads %08h after a swap, expected READY and ACTIVE %0b", control, env.active_calendar));
      end
    endtask

    // Ends with A in for the drain.
    task return_master();
      forever begin
        timed_swap(0);
        if (!return_running) begin
          timed_swap(1);
          break;
        end
        env.wait_core($urandom_range(SWAPRETURN_PAUSE_MAX, SWAPRETURN_PAUSE_MIN));
        timed_swap(1);
        if (!return_running) begin
          break;
        end
      end
      return_busy = 0;
    endtask

    // S0 edges of slot n of round k, earliest and latest
    function longint slot_low(longint k, int n);
      return phase_low + longint'(SWAPHOLD_SLOTS) * k + n;
    endfunction

    function longint slot_high(longint k, int n);
      return phase_high + longint'(SWAPHOLD_SLOTS) * k + n;
    endfunction

    // Round on which swap j is done, or -1.
    function longint swap_round(int j);
      longint low;
      longint high;
      longint first;
      longint last;
      low = return_after[j] - SWAPRETURN_EDGE_SLACK - phase_high;
      high = return_by[j] + SWAPRETURN_EDGE_SLACK - phase_low;
      first = (low + SWAPHOLD_SLOTS - 1) / SWAPHOLD_SLOTS;
      last = high / SWAPHOLD_SLOTS;
      if (low < 0 || last < first) begin
        fail($sformatf("bench fault: swap %0d, done between edges %0d and %0d, falls on no wrap located at the ports",
                       j, return_after[j], return_by[j]));
        return -1;
      end
      if (last > first) begin
        fail($sformatf("bench fault: swap %0d may fall on round %0d or %0d", j, first, last));
        return -1;
      end
      return first;
    endfunction

    function bit round_of_a(longint k);
      bit is_a;
      is_a = 1;
      for (int j = 1; j < return_round.size(); j++) begin
        if (return_round[j] >= 0 && return_round[j] <= k) begin
          is_a = return_to_a[j];
        end
      end
      return is_a;
    endfunction

    // Bursts at the pins from edge a to edge b, or -1 past the window.
    function longint bursts_between(longint a, longint b);
      longint first;
      longint last;
      first = a - window_start - 1;
      last = b - window_start;
      if (last >= burst_marks.size()) begin
        return -1;
      end
      if (first < 0) begin
        first = 0;
      end
      return burst_marks[last] - burst_marks[first];
    endfunction

    // clk_half cycles of pk_ready low that the bursts allow, or -1.
    function longint packer_stalls(longint a, longint b);
      longint bursts;
      bursts = bursts_between(a, b + SWAPRETURN_PIN_LAG);
      if (bursts < 0) begin
        return -1;
      end
      return (bursts + SWAPRETURN_PACKER_WORDS + 7) / 8;
    endfunction

    task test_swapreturn();
      int channels[$];
      int credits[$];
      logic [8:0] calendar_a[$];
      logic [8:0] calendar_b[$];
      longint wait_from[$];
      longint wait_pin[$];
      longint holder_pins[$];
      longint no_spans[$];
      longint holder_bursts;
      longint holder_cells;
      longint others_bursts;
      longint others_cells;
      longint window_end;
      longint hold_sum;
      longint refused;
      longint taken;
      longint stalls;
      longint deadline;
      longint known;
      longint wrap;
      longint round;
      longint last_round;
      longint gap;
      longint longest_gap;
      longint margin;
      longint smallest_margin;
      longint fit_low;
      longint fit_high;
      longint latency_min;
      longint latency_max;
      int rounds_a;
      int early_a;
      longint rounds_b_min;
      longint rounds_b_max;
      int previous_a;
      int tested;
      int untested;
      int misses;
      bit ok;
      bit done;

      // calendars
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        calendar_b.push_back(env.slot(SWAPRETURN_OTHERS[n % $size(SWAPRETURN_OTHERS)]));
      end
      calendar_a = calendar_b;
      calendar_a[SWAPRETURN_HOLDER_SLOT] = env.slot(SWAPRETURN_HOLDER);

      // A in by the first swap, which locates the wraps, and B in the shadow
      env.watchdog_cycles = env.core_edges + 100000;
      env.start_up();
      env.set_burst(15, 0, 4);
      env.core_slow_ns = HELD_CORE_NS;
      env.write_calendar(calendar_a);
      return_to_a.delete();
      return_armed_from.delete();
      return_armed_by.delete();
      return_after.delete();
      return_by.delete();
      return_round.delete();
      timed_swap(1);
      env.running_calendar = calendar_a;
      env.slot_epoch_start(calendar_a);
      phase_low = return_armed_from[0] - SWAPRETURN_EDGE_SLACK;
      phase_high = return_armed_by[0] + SWAPRETURN_EDGE_SLACK;
      foreach (calendar_b[n]) begin
        env.reg_write(REG_CAL + 16'(4 * n), {23'h0, calendar_b[n]});
      end
      env.core_slow_ns = 0.0;
      env.wait_core(8);
      env.wait_ready();

      // traffic and swaps
      channels.push_back(SWAPRETURN_HOLDER);
      credits.push_back(SWAPHOLD_HOLDER_CREDITS);
      foreach (SWAPRETURN_OTHERS[i]) begin
        channels.push_back(SWAPRETURN_OTHERS[i]);
        credits.push_back(SWAPHOLD_OTHER_CREDITS);
      end
      env.use_channels(channels, credits);
      env.watchdog_cycles = env.core_edges + SWAPRETURN_CYCLES + SWAPHOLD_DRAIN + 60000;
      watch_start_bound('{SWAPRETURN_HOLDER}, longint'(1) << 40);
      env.feed(channels, 1000000, 2, SWAPHOLD_PACKET, SWAPHOLD_PACKET);
      return_running = 1;
      return_busy = 1;
      fork
        return_master();
      join_none

      // waits and bursts of H
      window_start = env.core_edges;
      burst_marks.delete();
      burst_marks.push_back(env.east.burst_count);
      holder_bursts = env.east.bursts_channel[SWAPRETURN_HOLDER];
      holder_cells = env.board.cells_out_channel[SWAPRETURN_HOLDER];
      others_bursts = env.east.burst_count - holder_bursts;
      others_cells = env.board.cells_out - holder_cells;
      repeat (SWAPRETURN_CYCLES) begin
        @(env.core_tick);
        watch_step();
        burst_marks.push_back(env.east.burst_count);
        if (env.east.bursts_channel[SWAPRETURN_HOLDER] != holder_bursts + holder_pins.size()) begin
          holder_pins.push_back(env.east.last_burst_time[SWAPRETURN_HOLDER]);
          if (wait_pin.size() > 0 && wait_pin[$] < 0) begin
            wait_pin[$] = holder_pins[$];
          end
        end
        if (watches[0].waiting && (wait_from.size() == 0 || wait_pin[$] >= 0)) begin
          wait_from.push_back(watches[0].from);
          wait_pin.push_back(-1);
        end
      end
      watch_stop();
      window_end = env.core_edges;
      holder_cells = env.board.cells_out_channel[SWAPRETURN_HOLDER] - holder_cells;
      others_bursts = env.east.burst_count - env.east.bursts_channel[SWAPRETURN_HOLDER] - others_bursts;
      others_cells = env.board.cells_out - env.board.cells_out_channel[SWAPRETURN_HOLDER] - others_cells;

      // A stays in for the drain.
      env.feed_left = 0;
      return_running = 0;
      while (return_busy) begin
        @(env.core_tick);
      end
      env.drain();
      env.expect_status(5'h0);

      // rounds of each swap, and the ring master's pattern
      last_round = (window_end - phase_low) / SWAPHOLD_SLOTS;
      return_round.push_back(0);
      for (int j = 1; j < return_to_a.size(); j++) begin
        return_round.push_back(swap_round(j));
      end
      rounds_a = 0;
      early_a = 0;
      rounds_b_min = -1;
      rounds_b_max = -1;
      previous_a = -1;
      for (int j = 1; j < return_to_a.size(); j++) begin
        if (return_round[j] < 0 || slot_low(return_round[j], 0) >= window_end) begin
          continue;
        end
        if (return_to_a[j]) begin
          rounds_a++;
          if (j >= 2 && (rounds_b_min < 0 || return_round[j] - return_round[j - 1] < rounds_b_min)) begin
            rounds_b_min = return_round[j] - return_round[j - 1];
          end
          if (j >= 2 && return_round[j] - return_round[j - 1] > rounds_b_max) begin
            rounds_b_max = return_round[j] - return_round[j - 1];
          end
          previous_a = j;
          stalls = packer_stalls(return_armed_from[j], slot_high(return_round[j], 0));
          if (stalls >= 0 && slot_low(return_round[j], 0) - return_armed_by[j] - 1 >= WAIT_DRAIN + 2 * stalls) begin
            early_a++;
          end
        end else if (previous_a >= 0 && return_round[j] != return_round[previous_a] + 1) begin
          fail($sformatf("bench fault: A ran %0d rounds from round %0d, not one", return_round[j] - return_round[previous_a], return_round[previous_a]));
        end
      end
      if (rounds_a < SWAPRETURN_ROUNDS_A) begin
        fail($sformatf("bench fault: %0d rounds of A in the window, fewer than %0d", rounds_a, SWAPRETURN_ROUNDS_A));
      end
      if (rounds_b_min < SWAPRETURN_ROUNDS_B_MIN || rounds_b_max > SWAPRETURN_ROUNDS_B_MAX) begin
        fail($sformatf("bench fault: B ran %0d to %0d rounds at a time", rounds_b_min, rounds_b_max));
      end

      // The swaps must agree on one phase of the wraps.
      fit_low = phase_low;
      fit_high = phase_high;
      for (int j = 1; j < return_to_a.size(); j++) begin
        if (return_round[j] < 0) begin
          continue;
        end
        if (return_after[j] - SWAPRETURN_EDGE_SLACK - longint'(SWAPHOLD_SLOTS) * return_round[j] > fit_low) begin
          fit_low = return_after[j] - SWAPRETURN_EDGE_SLACK - longint'(SWAPHOLD_SLOTS) * return_round[j];
        end
        if (return_by[j] + SWAPRETURN_EDGE_SLACK - longint'(SWAPHOLD_SLOTS) * return_round[j] < fit_high) begin
          fit_high = return_by[j] + SWAPRETURN_EDGE_SLACK - longint'(SWAPHOLD_SLOTS) * return_round[j];
        end
      end
      if (fit_high < fit_low) begin
        fail($sformatf("bench fault: the swaps leave no phase of the wraps, %0d to %0d after the first swap", fit_low - phase_low, fit_high - phase_low));
      end

      // Every burst of H comes from its slot in a round of A.
      latency_min = -1;
      latency_max = -1;
      foreach (holder_pins[i]) begin
        ok = 0;
        round = (holder_pins[i] - phase_low) / SWAPHOLD_SLOTS;
        for (longint k = round - 1; k <= round; k++) begin
          if (k >= 0 && round_of_a(k) && holder_pins[i] > slot_low(k, SWAPRETURN_HOLDER_SLOT)
              && holder_pins[i] <= spans_bound(slot_high(k, SWAPRETURN_HOLDER_SLOT), no_spans)) begin
            ok = 1;
            if (latency_min < 0 || holder_pins[i] - slot_high(k, SWAPRETURN_HOLDER_SLOT) < latency_min) begin
              latency_min = holder_pins[i] - slot_high(k, SWAPRETURN_HOLDER_SLOT);
            end
            if (holder_pins[i] - slot_low(k, SWAPRETURN_HOLDER_SLOT) > latency_max) begin
              latency_max = holder_pins[i] - slot_low(k, SWAPRETURN_HOLDER_SLOT);
            end
          end
        end
        if (!ok) begin
          fail($sformatf("channel %0d: burst at edge %0d, which no slot %0d of a round of A located at the ports can have decided",
                         SWAPRETURN_HOLDER, holder_pins[i], SWAPRETURN_HOLDER_SLOT));
        end
      end

      // each wait against the bound
      hold_sum = ($size(SWAPRETURN_OTHERS) + 2) * (4 * SWAPHOLD_SLOTS + WAIT_DRAIN + WAIT_GRANT);
      tested = 0;
      untested = 0;
      misses = 0;
      smallest_margin = -1;
      foreach (wait_from[i]) begin
        // first decision of H in a round of A, taken as refused
        refused = -1;
        for (longint k = (wait_from[i] - phase_low) / SWAPHOLD_SLOTS; k <= last_round + 1; k++) begin
          if (round_of_a(k) && slot_low(k, SWAPRETURN_HOLDER_SLOT) >= wait_from[i]) begin
            refused = slot_high(k, SWAPRETURN_HOLDER_SLOT) + WAIT_S0_TO_S4;
            break;
          end
        end

        // the hold, then the first early swap to A armed after it
        deadline = -1;
        known = window_end;
        if (refused >= 0) begin
          taken = refused + hold_sum;
          done = 0;
          for (int pass = 0; pass < SWAPRETURN_REFINE && !done; pass++) begin
            stalls = packer_stalls(refused, taken);
            if (stalls < 0) begin
              known = taken;
              taken = -1;
              done = 1;
            end else if (refused + hold_sum + 2 * stalls == taken) begin
              done = 1;
            end else begin
              taken = refused + hold_sum + 2 * stalls;
            end
          end
          for (int j = 1; j < return_to_a.size() && taken >= 0 && deadline < 0; j++) begin
            if (!return_to_a[j] || return_round[j] < 0 || return_armed_from[j] <= taken) begin
              continue;
            end
            wrap = slot_low(return_round[j], 0);
            stalls = packer_stalls(return_armed_from[j], slot_high(return_round[j], 0));
            if (stalls < 0) begin
              known = wrap;
              break;
            end
            if (wrap - return_armed_by[j] - 1 >= WAIT_DRAIN + 2 * stalls) begin
              deadline = spans_bound(slot_high(return_round[j], SWAPRETURN_HOLDER_SLOT), no_spans);
            end
          end
          if (deadline < 0 && taken >= 0) begin
            known = (return_armed_from[return_armed_from.size() - 1] > taken) ? return_armed_from[return_armed_from.size() - 1] : taken;
          end
        end

        // judged where the burst or the window allows
        if (deadline >= 0 && wait_pin[i] >= 0) begin
          tested++;
          margin = deadline - wait_pin[i];
          if (smallest_margin < 0 || margin < smallest_margin) begin
            smallest_margin = margin;
          end
          if (margin < 0) begin
            misses++;
            fail($sformatf("channel %0d: burst at edge %0d, bound %0d (ready from %0d, first decision in A leaves S4 by %0d, hold by %0d)",
                           SWAPRETURN_HOLDER, wait_pin[i], deadline, wait_from[i], refused, taken));
          end
        end else if (deadline >= 0 && deadline <= window_end) begin
          tested++;
          misses++;
          fail($sformatf("channel %0d: no burst by edge %0d, bound %0d (ready from %0d, first decision in A leaves S4 by %0d, hold by %0d)",
                         SWAPRETURN_HOLDER, window_end, deadline, wait_from[i], refused, taken));
        end else if (wait_pin[i] >= 0 && wait_pin[i] <= known) begin
          tested++;
        end else begin
          untested++;
        end
      end

      // longest time without a burst of H
      longest_gap = 0;
      for (int i = 0; i <= holder_pins.size(); i++) begin
        gap = ((i < holder_pins.size()) ? holder_pins[i] : window_end) - ((i > 0) ? holder_pins[i - 1] : window_start);
        if (gap > longest_gap) begin
          longest_gap = gap;
        end
      end

      $display("FIGURE swapreturn_cycles %0d", window_end - window_start);
      $display("FIGURE swapreturn_holder_bursts %0d", holder_pins.size());
      $display("FIGURE swapreturn_others_bursts %0d", others_bursts);
      $display("FIGURE swapreturn_holder_per_kcycle %0d", holder_cells * 2000 / (window_end - window_start));
      $display("FIGURE swapreturn_others_per_kcycle %0d", others_cells * 2000 / (window_end - window_start));
      $display("FIGURE swapreturn_longest_gap_cycles %0d", longest_gap);
      $display("FIGURE swapreturn_longest_wait_cycles %0d", watches[0].longest);
      $display("FIGURE swapreturn_waits_tested %0d", tested);
      $display("FIGURE swapreturn_waits_untested %0d", untested);
      $display("FIGURE swapreturn_wait_misses %0d", misses);
      $display("FIGURE swapreturn_smallest_margin_cycles %0d", smallest_margin);
      $display("FIGURE swapreturn_rounds_a %0d", rounds_a);
      $display("FIGURE swapreturn_early_swaps_a %0d", early_a);
      $display("FIGURE swapreturn_rounds_b_min %0d", rounds_b_min);
      $display("FIGURE swapreturn_rounds_b_max %0d", rounds_b_max);
      $display("FIGURE swapreturn_wrap_uncertainty_edges %0d", phase_high - phase_low);
      $display("FIGURE swapreturn_wrap_fit_low_edges %0d", fit_low - phase_low);
      $display("FIGURE swapreturn_wrap_fit_high_edges %0d", fit_high - phase_low);
      $display("FIGURE swapreturn_holder_slot_to_pins_min_cycles %0d", latency_min);
      $display("FIGURE swapreturn_holder_slot_to_pins_max_cycles %0d", latency_max);
      if (holder_pins.size() == 0) begin
        fail($sformatf("channel %0d sent no burst in %0d clk_core cycles", SWAPRETURN_HOLDER, window_end - window_start));
      end
      if (tested == 0) begin
        fail($sformatf("channel %0d: no wait of it reached a bound in the window", SWAPRETURN_HOLDER));
      end
    endtask

    // TEST: SWAPPARKED
    // The wraps are located at the ports as in the rare-calendar case, here
    // by the first swap, which brings in the empty B.
    bit     parked_running;
    longint parked_base;                  // round of R0
    longint parked_pins[4][$];            // pin edges of the bursts of X, T, G and P

    task parked_monitor(int channels[$]);
      longint seen[4];
      foreach (channels[i]) begin
        seen[i] = env.east.bursts_channel[channels[i]];
      end
      while (parked_running) begin
        @(env.core_tick);
        burst_marks.push_back(env.east.burst_count);
        foreach (channels[i]) begin
          if (env.east.bursts_channel[channels[i]] != seen[i]) begin
            seen[i] = env.east.bursts_channel[channels[i]];
            parked_pins[i].push_back(env.east.last_burst_time[channels[i]]);
          end
        end
      end
    endtask

    task parked_wait(int round, int n);
      while (env.core_edges < slot_high(parked_base + round, n)) begin
        @(env.core_tick);
      end
    endtask

    // Arms the swap in the given round, which must open the next one.
    task parked_swap(int round, bit to_a);
      longint opened;
      parked_wait(round, SWAPPARKED_ARM_SLOT);
      timed_swap(to_a);
      opened = swap_round(return_to_a.size() - 1);
      if (opened != parked_base + round + 1) begin
        fail($sformatf("bench fault: the swap armed in R%0d opened R%0d", round, opened - parked_base));
      end
    endtask

    task parked_write(int n, logic [8:0] value);
      env.reg_write(REG_CAL + 16'(4 * n), {23'h0, value});
    endtask

    // Every slot is near the start of its round, so its bursts reach the
    // pins within the round.
    function int parked_count(int index, int round);
      int count;
      count = 0;
      foreach (parked_pins[index][i]) begin
        if (parked_pins[index][i] > slot_low(parked_base + round, 0) && parked_pins[index][i] <= slot_low(parked_base + round + 1, 0)) begin
          count++;
        end
      end
      return count;
    endfunction

    task parked_pass(int pass);
      int channels[$];
      int credits[$];
      string names[4];
      string name;
      string where;
      logic [8:0] calendar_a[$];
      logic [8:0] calendar_b[$];
      longint no_spans[$];
      longint armed_by;
      longint wrap;
      longint stalls;
      longint before_wrap;
      longint after_park;
      longint decided;
      longint deadline;
      longint pin;
      int first;
      int second;
      int rounds_a[4];
      int fills[4];

      first = SWAPPARKED_FIRSTS[pass];
      second = SWAPPARKED_SECONDS[pass];
      name = (pass == 0) ? "swapparked" : $sformatf("swapparked%0d_%0d_macro%0d", first, second, SWAPPARKED_MACROS[pass]);
      where = $sformatf("T %0d, G %0d, A in macro %0d", first, second, SWAPPARKED_MACROS[pass]);
      channels = '{SWAPPARKED_FILLER, first, second, SWAPPARKED_WATCHED};
      names = '{"X", "T", "G", "P"};
      for (int n = 0; n < SWAPHOLD_SLOTS; n++) begin
        calendar_a.push_back(9'h000);
        calendar_b.push_back(9'h000);
      end
      calendar_a[SWAPPARKED_FILLER_SLOT] = env.slot(SWAPPARKED_FILLER);
      calendar_a[SWAPPARKED_FILLER_SLOT + 1] = env.slot(SWAPPARKED_FILLER);
      calendar_a[SWAPPARKED_FIRST_SLOT] = env.slot(first);
      calendar_a[SWAPPARKED_SECOND_SLOT] = env.slot(second);
      calendar_a[SWAPPARKED_WATCHED_SLOT] = env.slot(SWAPPARKED_WATCHED);

      // B in by the first swap, and A in the shadow
      env.watchdog_cycles = env.core_edges + 100000;
      env.start_up();
      env.set_burst(15, 0, 4);
      env.core_slow_ns = HELD_CORE_NS;
      env.write_calendar(calendar_b);
      return_to_a.delete();
      return_armed_from.delete();
      return_armed_by.delete();
      return_after.delete();
      return_by.delete();
      return_round.delete();
      timed_swap(0);
      phase_low = return_armed_from[0] - SWAPRETURN_EDGE_SLACK;
      phase_high = return_armed_by[0] + SWAPRETURN_EDGE_SLACK;
      if (SWAPPARKED_MACROS[pass]) begin
        foreach (calendar_b[n]) begin
          parked_write(n, calendar_b[n]);
        end
        timed_swap(0);
        void'(swap_round(1));
      end
      if (env.active_calendar == SWAPPARKED_MACROS[pass]) begin
        fail($sformatf("bench fault: B is in macro %0d, the macro planned for A", env.active_calendar));
      end
      foreach (calendar_a[n]) begin
        parked_write(n, calendar_a[n]);
      end
      env.wait_ready();

      // packets of R0, buffered while B runs
      foreach (channels[i]) begin
        credits.push_back(SWAPPARKED_CREDITS);
      end
      env.use_channels(channels, credits);
      void'(env.west.send(SWAPPARKED_FILLER, SWAPPARKED_PACKET));
      void'(env.west.send(SWAPPARKED_FILLER, SWAPPARKED_PACKET));
      void'(env.west.send(first, SWAPPARKED_PACKET));
      void'(env.west.send(second, SWAPPARKED_PACKET));
      while (env.west.queued() > 0) begin
        @(env.core_tick);
      end
      env.wait_core(16);
      window_start = env.core_edges;
      burst_marks.delete();
      burst_marks.push_back(env.east.burst_count);
      foreach (parked_pins[i]) begin
        parked_pins[i].delete();
      end
      parked_running = 1;
      fork
        parked_monitor(channels);
      join_none

      // R0, then T out of A
      timed_swap(1);
      parked_base = swap_round(return_to_a.size() - 1);
      parked_swap(0, 0);
      void'(env.west.send(SWAPPARKED_FILLER, SWAPPARKED_PACKET));
      parked_write(SWAPPARKED_FIRST_SLOT, 9'h000);

      // R5, then G out of A
      parked_swap(4, 1);
      parked_swap(5, 0);
      parked_write(SWAPPARKED_SECOND_SLOT, 9'h000);
      void'(env.west.send(SWAPPARKED_WATCHED, SWAPPARKED_PACKET));
      void'(env.west.send(SWAPPARKED_FILLER, SWAPPARKED_PACKET));

      // R8, and the early swap to R13
      parked_swap(7, 1);
      parked_swap(8, 0);
      void'(env.west.send(SWAPPARKED_FILLER, SWAPPARKED_PACKET));
      parked_swap(12, 1);
      armed_by = return_armed_by[return_armed_by.size() - 1];

      // T and G back in R15 for the drain
      parked_swap(13, 0);
      parked_write(SWAPPARKED_FIRST_SLOT, env.slot(first));
      parked_write(SWAPPARKED_SECOND_SLOT, env.slot(second));
      parked_swap(14, 1);
      parked_wait(SWAPPARKED_ROUNDS, 0);
      env.drain();
      parked_running = 0;
      env.core_slow_ns = 0.0;
      env.expect_status(5'h0);

      // The swap to R13 must be early for P, which parked as R11 opened.
      wrap = slot_low(parked_base + 13, 0);
      stalls = packer_stalls(slot_low(parked_base + 11, 0), slot_high(parked_base + 13, 0));
      before_wrap = wrap - armed_by - 1;
      after_park = wrap - slot_high(parked_base + 11, 0);
      if (stalls < 0 || before_wrap < WAIT_DRAIN + 2 * stalls || after_park < SWAPPARKED_PARK_GAP + 2 * stalls) begin
        fail($sformatf("bench fault (%s): the swap to R13 was armed %0d cycles before its wrap and %0d after the park, with %0d stalls",
                       where, before_wrap, after_park, stalls));
      end

      // X ahead of every refusal, and no burst of T or G before R15
      rounds_a = '{0, 5, 8, 13};
      fills = '{2, 1, 1, 1};
      foreach (rounds_a[i]) begin
        if (parked_count(0, rounds_a[i]) != fills[i]) begin
          fail($sformatf("bench fault (%s): %0d bursts of X in R%0d, planned %0d", where, parked_count(0, rounds_a[i]), rounds_a[i], fills[i]));
        end
      end
      for (int i = 1; i <= 2; i++) begin
        foreach (parked_pins[i][k]) begin
          if (parked_pins[i][k] <= slot_low(parked_base + 15, 0)) begin
            fail($sformatf("bench fault (%s): channel %0d (%s) sent a burst at edge %0d, before R15", where, channels[i], names[i], parked_pins[i][k]));
          end
        end
      end

      // P from its slot in R13
      decided = slot_high(parked_base + 13, SWAPPARKED_WATCHED_SLOT);
      deadline = spans_bound(decided, no_spans);
      pin = (parked_pins[3].size() > 0) ? parked_pins[3][0] : -1;
      if (pin < 0) begin
        fail($sformatf("%s: channel %0d: no burst, bound edge %0d in R13", where, SWAPPARKED_WATCHED, deadline));
      end else if (pin <= slot_low(parked_base + 13, SWAPPARKED_WATCHED_SLOT)) begin
        fail($sformatf("%s: channel %0d won at edge %0d, before its slot in R13, so its return was not tested", where, SWAPPARKED_WATCHED, pin));
      end else if (pin > deadline) begin
        fail($sformatf("%s: channel %0d: burst %0d cycles after its slot in R13, bound %0d (the round of the early swap, with no other channel parked for A)",
                       where, SWAPPARKED_WATCHED, pin - decided, deadline - decided));
      end

      $display("FIGURE %s_watched_slot_to_pins_cycles %0d", name, (pin < 0) ? -1 : pin - decided);
      $display("FIGURE %s_watched_bound_cycles %0d", name, deadline - decided);
      $display("FIGURE %s_watched_bursts %0d", name, parked_pins[3].size());
      $display("FIGURE %s_filler_bursts %0d", name, parked_pins[0].size());
      $display("FIGURE %s_early_arm_before_wrap_cycles %0d", name, before_wrap);
      $display("FIGURE %s_early_wrap_after_park_cycles %0d", name, after_park);
      $display("FIGURE %s_stall_estimate_half_cycles %0d", name, stalls);
      $display("FIGURE %s_swaps %0d", name, return_to_a.size());
      $display("FIGURE %s_wrap_uncertainty_edges %0d", name, phase_high - phase_low);
    endtask

    task test_swapparked();
      foreach (SWAPPARKED_FIRSTS[i]) begin
        parked_pass(i);
        env.restore_defaults();
      end
    endtask

    // TEST: HOLDSWEEP
    // Only the slots that differ from the shadow are written, since the busy
    // slots stay where they are from phase to phase.
    logic [8:0] sweep_written[2][$];      // contents of each calendar, as written
    int         sweep_length;             // CAL_LEN as written

    task sweep_calendar(logic [8:0] slots[$]);
      logic [31:0] control;
      int shadow;
      shadow = !env.active_calendar;
      if (sweep_written[shadow].size() != slots.size()) begin
        sweep_written[shadow].delete();
        foreach (slots[n]) begin
          sweep_written[shadow].push_back(9'h000);
          env.reg_write(REG_CAL + 16'(4 * n), {23'h0, slots[n]});
        end
      end else begin
        foreach (slots[n]) begin
          if (slots[n] != sweep_written[shadow][n]) begin
            env.reg_write(REG_CAL + 16'(4 * n), {23'h0, slots[n]});
          end
        end
      end
      sweep_written[shadow] = slots;
      if (sweep_length != slots.size()) begin
        env.reg_write(REG_CAL_LEN, slots.size());
        sweep_length = slots.size();
      end
      env.arm_swap();
      env.wait_swap(control);
      env.running_calendar = slots;
      env.slot_epoch_start(slots);
    endtask

    // Watches until the channels have sent every packet taken, so that
    // they ask for nothing more and hold no claim.
    task watch_idle(int channels[$], int limit);
      longint start;
      bit busy;
      start = env.core_edges;
      busy = 1;
      while (busy && env.core_edges - start < limit) begin
        @(env.core_tick);
        watch_step();
        busy = 0;
        foreach (channels[i]) begin
          if (env.west.queued_channel(channels[i]) > 0 || env.board.expected[channels[i]].size() > 0) begin
            busy = 1;
          end
        end
      end
      foreach (channels[i]) begin
        if (env.west.queued_channel(channels[i]) > 0 || env.board.expected[channels[i]].size() > 0) begin
          fail($sformatf("channel %0d: packets still waiting %0d clk_core cycles after its feed stopped", channels[i], limit));
        end
      end
    endtask

    // The holders share the calendar evenly, and the busy channels take the
    // slots between them in turn.
    task sweep_phase(int holders[$], int busy[$], ref longint longest, ref int misses, ref longint bound);
      int channels[$];
      int stopped[$];
      logic [8:0] slots[$];
      longint bursts[$];
      int length;
      int next;
      int turn;

      length = holders.size() + HOLDSWEEP_BUSY_SLOTS * busy.size();
      next = 0;
      turn = 0;
      for (int n = 0; n < length; n++) begin
        if (next < holders.size() && n == next * length / holders.size()) begin
          slots.push_back(env.slot(holders[next]));
          next++;
        end else begin
          slots.push_back(env.slot(busy[turn % busy.size()]));
          turn++;
        end
      end
      sweep_calendar(slots);
      channels = holders;
      foreach (busy[i]) begin
        channels.push_back(busy[i]);
      end
      env.share_credits(channels);
      foreach (holders[i]) begin
        bursts.push_back(env.east.bursts_channel[holders[i]]);
      end

      // first window, all holders fed
      env.watchdog_cycles = env.core_edges + 100000;
      watch_start(holders, channels.size() - 1, length);
      env.feed(channels, 1000000, 1, HOLDSWEEP_PACKET, HOLDSWEEP_PACKET);
      watch_cycles(HOLDSWEEP_FIRST);
      foreach (holders[i]) begin
        if (env.east.bursts_channel[holders[i]] - bursts[i] < HOLDSWEEP_BURSTS_MIN) begin
          fail($sformatf("channel %0d: %0d bursts in %0d clk_core cycles with one slot of %0d", holders[i], env.east.bursts_channel[holders[i]] - bursts[i], HOLDSWEEP_FIRST, length));
        end
      end

      // later windows, a new lowest holder in each
      for (int low = 2; low < HOLDSWEEP_BLOCK; low += 2) begin
        stopped = '{holders[low - 2], holders[low - 1]};
        channels = channels[2:$];
        env.feed_channels = channels;
        watch_idle(stopped, 2 * watches[0].bound);
        watch_cycles(watches[0].bound + HOLDSWEEP_EXTRA);
      end
      sweep_harvest(longest, misses, bound);
      env.feed_left = 0;
      env.drain();
    endtask

    // Channels c - 1 and c stop before the swap, so that c starts its window
    // with nothing queued. The holder's packets are queued here, since the
    // feed gives the others packets of another length.
    task sweep_top(ref longint longest, ref int misses, ref longint margin);
      int channels[$];
      logic [8:0] slots[$];
      longint bursts;
      longint bound;

      for (int ch = HOLDSWEEP_TOP; ch < CHANNELS; ch++) begin
        channels.push_back(ch);
      end
      for (int low = HOLDSWEEP_TOP; low < CHANNELS - 1; low++) begin
        slots.delete();
        for (int n = 0; n < HOLDSWEEP_TOP_SLOTS - 1; n++) begin
          slots.push_back(env.slot(low + 1 + n % (CHANNELS - 1 - low)));
        end
        slots.push_back(env.slot(low));

        // stop the old and new holder
        if (low > HOLDSWEEP_TOP) begin
          env.feed_channels = channels[2:$];
          watch_idle('{low - 1, low}, 2 * watches[0].bound);
          sweep_harvest(longest, misses, bound);
          if (low == HOLDSWEEP_TOP + 1 || bound - watches[0].longest < margin) begin
            margin = bound - watches[0].longest;
          end
          channels = channels[1:$];
        end
        top_credits(channels);
        sweep_calendar(slots);

        // window of channel low
        bursts = env.east.bursts_channel[low];
        watch_start('{low}, channels.size() - 1, HOLDSWEEP_TOP_SLOTS);
        env.feed(channels[1:$], 1000000, HOLDSWEEP_TOP_DEPTH, HOLDSWEEP_TOP_PACKET, HOLDSWEEP_TOP_PACKET);
        repeat (watches[0].bound + HOLDSWEEP_EXTRA) begin
          @(env.core_tick);
          if (env.west.queued_channel(low) == 0) begin
            void'(env.west.send(low, HOLDSWEEP_PACKET));
          end
          watch_step();
        end
        if (env.east.bursts_channel[low] - bursts < HOLDSWEEP_BURSTS_MIN) begin
          fail($sformatf("channel %0d: %0d bursts in %0d clk_core cycles with the last slot of %0d", low, env.east.bursts_channel[low] - bursts, watches[0].bound + HOLDSWEEP_EXTRA, HOLDSWEEP_TOP_SLOTS));
        end
      end
      sweep_harvest(longest, misses, bound);
      if (bound - watches[0].longest < margin) begin
        margin = bound - watches[0].longest;
      end
      env.feed_left = 0;
      env.drain();
    endtask

    // The holder comes first, and the others share what it leaves. Cells
    // that the holder still has beyond its credits are left out as well.
    task top_credits(int channels[$]);
      int credits[$];
      int held;
      int share;
      held = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!(ch inside {channels})) begin
          held += env.west.outstanding[ch];
        end
      end
      if (env.west.outstanding[channels[0]] > HOLDSWEEP_TOP_HOLDER_CREDITS) begin
        held += env.west.outstanding[channels[0]] - HOLDSWEEP_TOP_HOLDER_CREDITS;
      end
      share = (CELLS - held - HOLDSWEEP_TOP_HOLDER_CREDITS) / (channels.size() - 1);
      if (share > MAX_CREDITS) begin
        share = MAX_CREDITS;
      end
      credits.push_back(HOLDSWEEP_TOP_HOLDER_CREDITS);
      for (int i = 1; i < channels.size(); i++) begin
        credits.push_back(share);
      end
      env.use_channels(channels, credits);
    endtask

    function void sweep_harvest(ref longint longest, ref int misses, ref longint bound);
      watch_stop();
      foreach (watches[i]) begin
        if (watches[i].longest > longest) begin
          longest = watches[i].longest;
        end
        misses += watches[i].misses;
        bound = watches[i].bound;
      end
    endfunction

    task test_holdsweep();
      int holders[$];
      int busy[$];
      longint longest;
      longint bound;
      int misses;
      int first_busy;
      longint top_longest;
      longint top_margin;
      int top_misses;

      env.start_up();
      env.set_burst(15, 0, 4);
      env.wait_ready();
      sweep_written[0].delete();
      sweep_written[1].delete();
      sweep_length = 0;
      longest = 0;
      bound = 0;
      misses = 0;
      for (int k = 0; k < HOLDSWEEP_PHASES; k++) begin
        holders.delete();
        busy.delete();
        for (int i = 0; i < HOLDSWEEP_BLOCK; i++) begin
          holders.push_back(HOLDSWEEP_BLOCK * k + i);
        end
        first_busy = (k == HOLDSWEEP_PHASES - 1) ? HOLDSWEEP_BUSY_LOW : HOLDSWEEP_BUSY_HIGH;
        if (HOLDSWEEP_BLOCK * (k + 1) < first_busy) begin
          holders.push_back(HOLDSWEEP_BLOCK * (k + 1));
        end
        for (int i = 0; i < HOLDSWEEP_BLOCK; i++) begin
          busy.push_back(first_busy + i);
        end
        sweep_phase(holders, busy, longest, misses, bound);
      end
      top_longest = 0;
      top_margin = 0;
      top_misses = 0;
      sweep_top(top_longest, top_misses, top_margin);
      $display("FIGURE holdsweep_longest_wait_cycles %0d", longest);
      $display("FIGURE holdsweep_wait_bound_cycles %0d", bound);
      $display("FIGURE holdsweep_wait_misses %0d", misses);
      $display("FIGURE holdsweep_top_longest_wait_cycles %0d", top_longest);
      $display("FIGURE holdsweep_top_least_margin_cycles %0d", top_margin);
      $display("FIGURE holdsweep_top_wait_misses %0d", top_misses);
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
        "holdsweep": test_holdsweep();
        "swaphold": test_swaphold();
        "swapmoved": test_swapmoved();
        "swapcapped": test_swapcapped();
        "swapgrowth": test_swapgrowth();
        "swapdrop": test_swapdrop();
        "swapreturn": test_swapreturn();
        "swapparked": test_swapparked();
        default: fail($sformatf("unknown test %s", name));
      endcase
      $display("TEST %s: %0d errors", name, error_count - errors_before);
    endtask
  endclass

  function automatic bit owns(string name);
    return name == "ringfirst" || name == "roomhold" || name == "starvecal" || name == "holdsweep"
        || name == "swaphold" || name == "swapmoved"
        || name == "swapcapped" || name == "swapgrowth" || name == "swapdrop" || name == "swapreturn"
        || name == "swapparked";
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
