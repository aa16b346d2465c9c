Design review
=============

The plan was reviewed before design work by reviewers who took only the
requirements and the plan, worked concrete cases through it and recomputed
its budgets. A second round of cases was worked against the plan later. Each
fault below has its failing case, the fix now in the specification and the
test or run that covers it. The last column names the testbench run
(``+test=``) or flow run, and says where a cover is still missing.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Twelve channels each send a 1,518-byte frame, interleaved cell by
       cell. After 256 cells the buffer is full, no channel has its EOP,
       nothing is eligible and no credit returns.
     - serious
     - Cut-through at burst granularity: a channel is eligible with BurstMax
       + BurstMin bytes buffered beyond what is scheduled, or its EOP. Credits
       of at least the threshold T per channel, summing to at most 256 (T + 1
       until the change of F1).
     - message model (progress); ``long`` at T credits; ``fill`` (a 20-cell
       packet on a channel at exactly T credits)
   * - R2
     - A 512-byte packet keeps its descriptor at its first cell. Its first
       burst frees that cell, another channel reuses it and overwrites the
       descriptor.
     - serious
     - Records are keyed by the packet's EOP cell, which stays allocated
       until the scheduler has passed the EOP.
     - pipeline model (ownership); ``long``; ``fill`` (cell reuse case, in
       which cells 0 to 247 each hold a record that is passed without a
       successor and are then used again)
   * - R3
     - The ``ctx_sched`` read of decision n is latched on the edge that writes
       decision n-3. With channels 0, 2, 4 repeating every read returns X, and
       with channels 4 and 5 three slots apart the partner entry is X.
     - serious
     - Whole 64-bit words are carried and forwarded by word address from all
       decisions in flight, newest first. Since stage C these are four.
     - pipeline model (distances 1 to 4, same and partner channel); ``forward`` (its
       calendars bring the same channel and the partner channel back at
       distances 1 to 4)
   * - R4
     - Free-list pop and push, enqueue link and dequeue walk need two reads
       and two writes of the link table every clk_half cycle, and four cells
       share a word.
     - serious
     - A 256-bit free map with a priority encoder. The link table keeps one
       write and one read per clk_half cycle on edges of opposite parity.
     - ``afterreset`` (multi-cell packets right after reset, long stall);
       ``fill`` (cell reuse case, in which the lowest free cell moves up
       the buffer eight cells at a time)
   * - R5
     - In the 56-byte workload nearly every packet arrives to an empty list,
       and the head lives in ``ctx_sched``, whose ports are busy every cycle.
     - serious
     - An empty record list is handed over through the ``mailbox`` array,
       which the queue writes and S1 reads. Counts shared by two units are
       kept as counter pairs.
     - pipeline model (hand-over); ``workload``; ``fill`` (cell reuse case,
       in which every record list is emptied by a pass and refilled through
       the mailbox)
   * - R6
     - With long packets on 64 channels every slot wins a 4-cell burst each
       clk_core cycle against one buffer read per clk_half cycle, and
       ``pcs_ready`` is low about one cycle in three.
     - serious
     - A burst queue with reserved-cell accounting; S3 declares no win when
       the burst does not fit; ``pcs_ready`` low stops the packer and its skid
       buffer stops the reads.
     - pipeline model (stall); ``random``
   * - R7
     - With the divider held at 0 during ``rst_n``, one divided domain gets no
       edge in reset, so its outputs stay live and the hand-off reads stale
       segments after release.
     - serious
     - The divider counts through ``rst_n`` and restarts from a fixed count
       on the release edge. Minimum lengths are given per reset.
     - ``reset``; four-state reset simulation
   * - R8
     - From power-up the configuration copies and the active calendar are
       unknown, so the decision and ``pcs_ctrl`` are X.
     - serious
     - Configuration and status live in clk_core and reset with ``rst_n``.
       The scheduler sends idle words until a written calendar is swapped in.
     - ``swap``; four-state reset simulation
   * - R9
     - The east outputs have 571.8 ps at SS for the clock path, clock to
       output and the port buffer. A 420 ps clk_half latency with RVT flops
       leaves -25 ps.
     - serious
     - Divider on an early clk_core branch behind a buffer of its own, the
       clocking unit at the clk_core pin (now near the middle of the north
       edge), SLVT on the divider and mux, the output registers left out of
       the leaf balance, and 360 ps of latency for the output column.
     - placed and routed timing of the east outputs; insertion-delay script
       (after the clock tree)
   * - R10
     - Four stacked buffer macros leave 1,400 um2 above them against about
       6,000 um2 of tables.
     - serious
     - Regions sized from each unit's area, a narrow west strip, and a middle
       region for the tables.
     - first placement, its density map and picture
   * - R11
     - The record index came from ``ctx_sched`` in S2, with a 256-entry mux
       after the macro output.
     - minor
     - S1 reads the per-channel arrays by channel and S2 reads the record.
     - placed timing of S2
   * - R12
     - BurstMax of one cell with BurstMin 32: an 80-byte packet shortens to a
       0-byte burst that wins forever.
     - minor
     - BurstMax at least two cells and BurstMin limited, enforced by the
       register block.
     - ``burstcfg`` (illegal pair)
   * - R13
     - Resetting the held read data in the middle of the ring handshake can
       give the ring mixed bits.
     - minor
     - The ring access during and after each reset is defined, and the held
       read data is never cleared.
     - ``ringreset``
   * - R14
     - Stages after the read register take 6 or 8 clk_core cycles, never 7,
       which breaks the 16-cycle latency at one phase.
     - minor
     - Alignment, the CRC24 trees and insertion sit in one clk_half stage
       before the output register.
     - ``latency`` (bound at the ports, from the cell at the west pins). The
       count from the calendar slot, exactly 16 cycles at the worst phase
       since stage C, is not checked by a run.
   * - R15
     - Loaded on a middle edge the read register has 888.9 ps and misses by
       about 160 ps.
     - minor
     - The read register is a clk_half register in the packer, which takes
       the macro outputs of the middle-edge read on the next rise edge. It
       cannot load mid-cycle, and no multicycle path is needed.
     - by construction; placed timing of the macro to read-register paths

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``rst_n`` is released close to a clk_core edge, so the divider may
       restart one cycle earlier or later than at the neighbours, and no port
       tells them the phase. A PCS capturing one clk_core cycle early takes
       wrong words while STA passes.
     - serious
     - ``pcs_half_phase`` and ``sw_qtr_phase`` carry the divided clocks as
       clk_core data, and the integration notes say how the neighbours align
       to them after every ``rst_n``.
     - ``reset`` (phase outputs after each reset); four-state reset
       simulation
   * - C2
     - One channel with 256 credits fills the buffer while XOFF. 256 x 64 =
       16,384 bytes is 0 in the 14-bit difference, so the channel never
       becomes eligible.
     - serious
     - No channel may hold more than 255 credits, so the difference stays at
       most 16,320 bytes.
     - ``fill``; message model
   * - C3
     - Two consecutive slots name channel 5, which holds one-cell packets A
       and B. The second slot reads A's record in S2 while the first passes
       A's EOP in S3.
     - serious
     - S2 reads record A from the newest older decision of the channel, and
       if that decision is in S3 also record B, its successor. S3 chooses by
       the older decision's EOP.
     - pipeline model; ``forward`` (also the last-cell hand-over with one
       channel in every slot); ``single``
   * - C4
     - After a stall two 8-byte packets start in one clk_half cycle, so their
       burst control words are 16 bytes apart, under the smallest legal
       BurstShort of 32 bytes.
     - serious
     - A BurstShort setting (32 to 64 bytes). The packer inserts idle control
       words until the next burst control word is legal.
     - ``burstcfg`` (spacing checked on every run)
   * - C5
     - BurstMax 192 and BurstMin 96 allow no split of a 193-byte packet on
       cell boundaries with every burst at least 96 bytes.
     - serious
     - BurstMin at most 64 x floor(BurstMax / 128 bytes), enforced on write
       (status 10 and ``CFG_ERR``).
     - ``burstcfg`` (odd-cell BurstMax at the limit)

Held-cell change
----------------

Commit 9ad6606 frees every cell on its read, the last cell of a channel
too. This lowers the credit rule from T + 1 to T credits, which changes the
architecture. The change has had no design review of its own. The row below gives the failing case that it answers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - BurstMax 2 and BurstMin 0 give T = 2. A channel at 2 credits sends a
       one-cell packet and then a 20-cell packet. The dequeue keeps the last
       cell read of a channel until the channel's next cell is read, so the
       cell of the one-cell packet stays allocated after it has gone out and
       its credit does not return. One cell of the
       long packet is buffered, 64 bytes against the 128-byte threshold, and
       the channel stalls for good. The earlier rule of T + 1 credits saves
       that channel, but every channel used since ``rst_n`` keeps one such
       cell. One small packet on each of the 256 channels in turn leaves
       ``FREE`` at 0, and further cells are dropped with ``OVERFLOW_ERR``.
     - serious
     - Every cell is freed on the rise edge after its read (commit 9ad6606).
       A list whose last cell is read is marked empty, and the next enqueue
       starts a new list, also when its read meets that last read on one
       edge. When the last cell of a burst has a successor, that cell
       becomes the channel's start cell and the start cell of its waiting
       bursts, one pushed on that edge included. Every channel in use holds
       at least T credits.
     - ``fill`` (the case above at exactly T credits; the held-cell phase
       at T credits over all 256 channels, with every credit back and
       ``FREE`` at 256 at the end; the cell reuse case); ``forward``
       (last-cell hand-over, with a one-cell packet 1 to 8 segments after
       the packet before it, which starts in either segment);
       message model (CONFIG 4 passes at T, CONFIG 7 deadlocks at T - 1)

Changes after freeze
--------------------

The changes made after the plan (the credit rule of F1, calendar stage C,
the phase outputs and BurstShort) had a review of their own, by reading,
which gave A1 to A3. A4 and A5 are two points of the same changes that
needed a decision.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - BurstMax 4, ``pcs_ready`` high, block idle, a calendar of length 3
       that names channel A once. A's burst is pushed on a middle edge, the
       dequeue looks up only in the even phase and waits one cycle, and the
       control word reaches the output register 17 clk_core cycles after
       the slot's S0. The ``latency`` run names one channel in every slot,
       so its pushes all land on rise edges.
     - serious
     - An idle dequeue looks up in either phase. A lookup on a rise edge
       takes its start cell from the link when the burst before, of the same
       channel, closed on the edge before, and takes its tags from the head.
       The slot-to-pin budget is 6 + 4 + 6 = 16 for a push on a rise edge
       and 6 + 3 + 6 = 15 for one on a middle edge.
     - slot-to-pin assertion on every run; ``slotlat`` (odd-length
       calendar, pushes on both phases: 16 after a rise edge, 15 after a
       middle edge)
   * - A2
     - Our clk_qtr and ``sw_qtr_phase`` rise on edge k, and the switch core
       captures the 1 on k + 1. Following the integration notes it makes its
       clk_qtr rise on k + 2, two clk_core periods from ours, and a credit
       launched on k is captured on k + 2, with 1.78 ns of a 3.56 ns path.
     - serious
     - The integration notes give the rule by edge: the neighbour's clock
       rises on k + N (N = 2 for clk_half, 4 for clk_qtr), N - 1 edges after
       its capture edge k + 1, and it keeps aligning until ``sw_ready`` or
       ``pcs_valid`` rises.
     - ``neighbour`` (a neighbour that aligns by the notes after each
       ``rst_n``)
   * - A3
     - BurstMax 15, BurstMin 0, calendar (L, S). L needs a 15-cell
       cut-through burst, and S wins a one-cell burst in each of its slots.
       With 16 cells in the burst queue at most 15 are free at every L
       decision, so L never wins while S sends. With eight waiting one-cell
       bursts the same happens from BurstMax 8.
     - serious
     - A room hold in S3. The first decision refused for room holds it, and
       other channels win only with room left for a BurstMax burst and an
       entry. The holder wins at its first decision after the dequeue has
       read the at most 31 cells queued when it took the hold, which is 66
       clk_core cycles with ``pk_ready`` high. The burst queue holds 31
       cells.
     - ``starve15``, ``starve8`` and ``starvewide`` (the holder's burst
       within the bound; ``starvewide`` fails without the hold);
       RTL assertion on every run that no win during a hold takes the
       holder's room; message model CONFIG 10 and 13
   * - A4
     - The link of a burst's last cell that hands over to a later burst of
       the channel is never compared with that burst's figures, so a wrong
       byte count or EOP flag there does not set ``LINK_ERR``.
     - minor
     - None. The check would need the byte count and EOP of every start
       entry (2,048 flip-flops). The specification states the weaker check.
     - none; a wrong next-cell field shows at the east pins in every run
   * - A5
     - The gate that stops a decision from using record B when B was not
       read never acts. Such a decision has no EOP counted, and the pipeline
       model explores the same 426,456 states in CONFIG 1 without the gate.
     - minor
     - The gate is removed. An RTL assertion checks on every decision
       without record B that ``eops_in`` equals ``done``.
     - pipeline model CONFIG 1 (the same check as an assertion); the RTL
       assertion on every run
   * - A6
     - BurstMax 13 to 15, a 256-slot calendar with holder H in slot 0 and
       eight busy channels in the rest, long packets everywhere. The busy
       channels are refused for room in turn and pass the hold among
       themselves, so at H's slot the hold usually belongs to one of them.
       H is refused without taking it and waits for a round in which its
       slot finds the hold free. The 66-cycle bound starts only when H holds
       the room, and H waited up to 96 rounds (about 24,600 clk_core
       cycles).
     - serious
     - Claims: a channel refused for room leaves a claim, and the hold
       passes to the claims in channel number order from the last holder.
       The specification states the bound from the first refusal. The rule
       had its own review (H1 to H5 below).
     - ``starvecal`` (a 220-slot calendar with H in one slot and eight busy
       channels) and ``roomhold`` (256 slots), both in the bench's run list
       and both requiring the stated bound

Room hold with claims
---------------------

The claim rule of A6 changed the architecture after freeze, so it had a
review of its own on the same terms as the plan: the requirements and the
specification only, concrete cases worked by hand and in a cycle model of
the text.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - BurstMax 15, a 12-slot calendar with H in the last slot and two busy
       channels in the rest. Each decision of H leaves S4 on the wrap edge.
       If the wrap cleared the record of that decision on the same edge, the
       hold would be dropped as if H had left the calendar, and H would never
       win.
     - serious
     - The specification says that a decision of H leaving S4 on a wrap
       counts as one before that wrap, as in the RTL, where the decision
       takes precedence.
     - ``starvecal`` (H in slot 0); ``holdsweep``'s top windows (H in the
       last slot of a 32-slot calendar, channels 248 to 254)
   * - H2
     - Calendars that swap at every wrap, one with channel C and one
       without it. C is granted after its slot, the round without C drops
       the hold, and C is refused again behind the next holder, for ever.
     - serious
     - The hold stands across rounds without C while either calendar macro
       may name C, for at most two whole rounds in a row. The rule had its
       own review (S1 to S8 below).
     - ``swaphold`` (two 256-slot calendars swapped at every wrap, C in one
       of them); message model CONFIG 16 (the old rule starves C) and 17
   * - H3
     - BurstMax 15 while a channel whose slot is far away holds the room.
       Another channel's burst goes in only once at most one cell is queued,
       and the dequeue can lose one read slot per admitted burst, about 977
       cells per kcycle in a cycle model.
     - minor
     - None. A 32-cell queue would remove the lost slot, but it is a change
       beyond the hold rule. The sustained workload is not affected.
     - ``roomhold`` and ``starvecal`` report the other channels' cells per
       kcycle; ``workload`` keeps its figure
   * - H4
     - With full 64-byte cells a BurstMax 15 burst needs 121 words, so the
       packer lowers ``pk_ready`` even with ``pcs_ready`` high, and a bound
       stated for ``pk_ready`` high throughout does not apply to such
       traffic.
     - serious
     - The bound counts the clk_half cycles with ``pk_ready`` low (2P clk_core
       cycles added).
     - ``starvecal`` and ``roomhold``, which cannot see ``pk_ready`` and
       take the 66-cycle drain 9/8 longer for cells of nine words
   * - H5
     - The text did not say on which edge a winning decision drops the hold.
     - minor
     - It drops the hold as it leaves S4, which gives L + 68 cycles from
       grant to grant.
     - ``starvecal``

Room hold across calendar swaps
-------------------------------

The fix of H2 changed the architecture after freeze again, so it had a
review on the same terms: the requirements and the specification only,
concrete cases worked by hand and in a cycle model of the text. The review
read an earlier text, in which the hold was dropped at a wrap ending a
whole round without H whenever the next round's macro could not name H.
Its findings led to the rule that the specification now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two 256-slot calendars swapped at every wrap. A has C and eight busy
       channels in slots 0 to 8, B has the busy channels in slots 247 to
       255. Each busy channel decides twice within 18 cycles and then not
       for about 494, so its holds last 517 cycles, not L + 68 = 324, and
       C waited 4,096 cycles in the cycle model against 3,496.
     - serious
     - A hold is stated as D + 68 + 2P, with D the longest time from the
       grant or a decision of H to H's next decision. D is (g + 1) x L when
       H keeps its slots and up to (g + 2) x L - 1 when a swap moves them.
       The general bound takes 4L + 68 a hold, and the 3,496-cycle example
       says that the busy channels keep their slots.
     - ``swapmoved`` (the slots of S1, each hold at its own D + 68, 5,791
       cycles); ``swaphold`` (the 3,496-cycle case)
   * - S2
     - H in the last slot of A only, granted inside a round of B that is
       not whole. The ring removes H from A, and writes it back two rounds
       later. The next-macro test finds a set bit at both wraps, and H
       holds for 1,022 cycles without a decision, over 3L + 68.
     - serious
     - The hold is dropped at the third whole round in a row without a
       decision of H, whatever the bits, and otherwise only when neither
       macro may name H. Every hold ends within 4L + 68 + 2P cycles. The
       text no longer claims that a channel missing from three rounds is
       in neither calendar for a whole round.
     - RTL assertion (no hold past three whole rounds without a decision)
       on every run; ``swapcapped`` (below); message model CONFIG 18 (a
       swap that stops ends the hold by the third-round drop)
   * - S3
     - CAL_LEN 128, then 256. A macro that ran a whole round at 128 without
       H clears its bit, but a valid slot naming H past slot 127 comes back
       at 256, and the hold is dropped although the next calendar names H.
     - minor
     - A swap that brings a macro in at a length above that of its last
       run sets the macro's bit.
     - ``swapgrowth`` (CAL_LEN 128, then 256, with a slot naming H at 200)
   * - S4
     - A ``CAL[n]`` write held back by an armed swap, and a clear of the same
       macro's bit, on one edge.
     - minor
     - The text says that such a write lands in the macro that is shadow
       after the swap and counts after the wrap of the round that ends
       there, and that a set wins over a clear on one edge, as in the RTL.
     - none; the RTL assertion that a decision of the holder comes from a
       macro whose bit is set runs on every run
   * - S5
     - The edges were not defined: which wrap opens a whole round when the
       grant falls on the wrap edge, and which wrap a ``CAL_CTRL`` write on
       a wrap edge arms.
     - minor
     - A round is whole if the wrap that opens it leaves S4 after the grant
       edge. A ``CAL_CTRL`` write with no swap armed arms it from the next
       edge.
     - none
   * - S6
     - H in neither calendar. Each round the ring writes a slot naming H
       into the shadow and overwrites it 30 cycles later. Every write sets
       a bit, and the hold stands for ever without a decision of H.
     - minor
     - The third-round drop of S2 ends such a hold.
     - ``swapcapped`` (the write and overwrite of S6 every round, with
       another claimed channel held to its bound)
   * - S7
     - The ring arms each swap only after it reads ``SWAP`` at 0. With short
       calendars some wraps pass without a swap, and a channel in one
       calendar only can miss three rounds in a row, which brings H2 back
       for it.
     - serious
     - The hold of a channel that only the other macro may name is parked
       for that macro and taken back while the swap that brings it in is
       armed (P1 below). The bound counts swaps of the ring, not rounds
       missed in a row.
     - ``swapreturn``; message model CONFIG 19 and 20
   * - S8
     - The grant uses a search result one edge old, so it can go to a
       channel whose claim cleared on the edge the hold was dropped.
     - minor
     - None. The specification already says that the grant uses the claims
       as they stood one edge before, and the bound counts one grant to
       each other channel with a claim.
     - none


Parked holds
------------

The fix of S7 changed the architecture after freeze once more, so it had a
review on the same terms as the two before it: the requirements, the
specification and the RTL, with the cases below worked by hand against the
text. The reported case, a channel H in one slot of calendar A, with A in
for one round and B for three to five, is P1. The message model's runs of
the case are CONFIG 19 to 21 (doc/models.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - H is granted inside a round of A, after its slot. The first whole
       round of B clears B's bit, the third drops the hold by the round
       count just before A comes back, and H's next decision is refused
       behind the next holder. The pattern repeats, so H gets no burst
       while eight other channels send 2,215.
     - serious
     - At a wrap that ends a whole round without H, the hold is kept only
       into a round of a macro that may name H. If only the other macro
       may, the hold is parked for it, and taken back while the swap that
       brings it in is armed. The bound counts swaps armed early enough,
       not rounds missed in a row.
     - ``swapreturn`` (fails on the rule before, passes now); message
       model CONFIG 19 (the rule before: channel 2 starved) and CONFIG 20
       (park and return: passes)
   * - P2
     - A return takes the hold over from a granted holder whose winning
       decision is already in S3 or S4.
     - minor
     - None needed. The holder is put aside, its decision then counts as
       another channel's in the room test, so the returned hold keeps its
       room, and a win of its own clears the put-aside as it leaves S4.
       The bound of the returned hold counts the cells in the queue or in
       S4 on the take edge, as for a grant.
     - RTL assertions (the put-aside has no claim, is not parked and
       stands only beside a returned hold) on every run; no run was
       counted for how many take-overs it makes
   * - P3
     - Several channels parked for the same macro. A returned hold is not
       taken over, so only one of them returns at each swap.
     - minor
     - The text gives the bound as m + 1 early swaps for a channel with m
       others parked for its macro, and the scan takes them in channel
       order round from the last one that returned.
     - ``swapparked`` (two channels parked for one macro at one armed
       swap, of which one returns, on channels 100 and 101 and on 143 and
       127 with each macro); the m + 1 bound itself is not measured
   * - P4
     - A channel parked for a macro that the ring has since rewritten
       without it.
     - minor
     - The return sets only that macro's bit, so the round of that macro
       without H clears it and the hold drops for good, after at most one
       round. The text states it.
     - ``swapparked`` (a parked channel written out of its macro returns
       and then drops the hold, and a later parked channel wins at its
       early swap)
   * - P5
     - A channel in neither calendar whose bit is set again every round by
       a write and an overwrite of a shadow slot (S6), which could park and
       return for ever.
     - minor
     - A third whole round in a row without H drops the hold without
       parking it, and a returned hold that runs a round without H
       clears its only bit and drops.
     - ``swapcapped``; RTL assertion (no hold past three whole rounds
       without a decision) on every run
   * - P6
     - The parked channels are found by a scan of one channel an edge, so
       a return can come up to 256 edges after the park, too late for a
       swap armed just after the park.
     - minor
     - An early swap is one whose wrap comes at least 322 + 2P cycles
       after the wrap where C parked, and armed at least 66 + 2P cycles
       before its wrap. The text states both conditions.
     - ``swapreturn`` (its swaps are armed 512 to 1,023 cycles before the
       wrap); the condition itself is not varied by any run
   * - P7
     - Area: a parked bit per channel and macro adds 512 flip-flops, and a
       second search tree over them added 245 um2 at synthesis.
     - minor
     - The scan replaces the second tree. The outline grows to keep the
       floorplan at 52%, within the die area goal.
     - floorplan check of the flow (runs/park-1.rst)
