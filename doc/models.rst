Protocol models
===============

We check the queue and scheduler protocol with two Murphi models. They
were written from this specification alongside the RTL. ``make model`` builds them with rumur (Debian package
``rumur``), compiles each verifier with ``-O2 -mcx16`` and runs it on 4
threads. It runs outside CI. The message model (``model/messages.m``) treats
every message as one atomic step. The pipeline model (``model/pipeline.m``)
steps the queue and the scheduler one clk_core edge at a time, with the
tables, the forwarding and the stalls that this specification states and no
others.

Each model has a ``CONFIG`` constant. The Makefile builds one verifier per
value. A passing value must finish without error. A failing value stands for
a counterexample below and must still produce it, so a change that hides the
counterexample shows up.

What they check
~~~~~~~~~~~~~~~

- Ownership of cells. Every allocated cell that the dequeue has not read
  lies on exactly one channel list, from the first cell not read up to the
  tail, in the order it was sent. A cell that is read is released on the
  next edge, so no cell is left over, and no free cell is read, linked or
  released.
- Hand-over of the last cell. No link is written into a released cell, and
  every burst starts at the next cell of its channel, whether its start cell
  came from the enqueue, from the end of an earlier burst or from the link
  of the cell just read.
- Ownership of records. A record is used only while its EOP cell is
  allocated and not yet passed. The ``rec`` of the context always names the
  oldest record not passed on its own channel, and when ``rec_valid`` is
  clear the mailbox holds it.
- Agreement. At every pass the scheduler's ``rec_valid`` equals the link
  that the queue reads in the next cycle, and ``empty`` is set only with no
  record outstanding.
- Data and order. Each final burst ends at the EOP position that the enqueue
  wrote, no burst runs past an EOP, SOP matches the packet, cells come out in
  order per channel, and a final burst after an earlier one carries at least
  BurstMin.
- Credits. Credits held, in flight and in the buffer add up to the channel's
  credits, and a credit beyond them is an error.
- Messages that a state does not expect: a cell with no free buffer cell, a
  cell on a disabled channel, a credit beyond the quota, a link read before
  it is written, a context read that returns X.
- Progress. From every state every channel can deliver every cell it sent
  (Rumur liveness). In the pipeline model this is checked with a fixed
  calendar, because a free calendar can always break a livelock.

Sizes are the smallest at which requests collide. Byte and EOP counters wrap
at the buffer size, as the 14-bit and 8-bit counters wrap at 256 cells.
Positions are kept relative to the scheduled position, which keeps the wrap
and stops the state from growing with traffic.

.. list-table:: Message model runs
   :header-rows: 1

   * - CONFIG
     - set-up
     - states
     - time
     - result
   * - 1
     - 2 channels of 3 credits, 6 cells, BurstMax 2, BurstMin 0
     - 1,772,711
     - 181 s
     - pass
   * - 2
     - 1 channel of 4 credits, BurstMin 64 in 32-byte units
     - 18,850
     - 2 s
     - pass
   * - 3
     - 1 channel of 5 credits (the 255 limit)
     - 15,087
     - 2 s
     - pass
   * - 4
     - 2 channels of 2 credits (T)
     - 190,429
     - 19 s
     - pass
   * - 5
     - 1 channel of 6 credits (256 credits)
     - 6,157
     - 0 s
     - burst of no bytes, M2
   * - 6
     - as 4, BurstMin raised to 64 in traffic
     - 380,713
     - 44 s
     - deadlock, M3
   * - 7
     - 1 channel of 1 credit (T - 1)
     - 53
     - 0 s
     - deadlock, M1

.. list-table:: Pipeline model runs (5 cells, BurstMax 2, burst queue of 2 entries and 3 cells)
   :header-rows: 1

   * - CONFIG
     - calendar
     - credits (ch 0, ch 1)
     - record A in S2
     - states
     - time
     - result
   * - 1
     - free: invalid, 0, 1
     - 3, 0
     - proposed
     - 550,278
     - 21 s
     - pass
   * - 2
     - free: 0, 1
     - 3, 2
     - proposed
     - 1,519,261
     - 38 s
     - pass
   * - 3
     - free: invalid, 0, 1
     - 2, 2
     - proposed
     - 1,606,218
     - 51 s
     - pass
   * - 4
     - fixed: 0
     - 3, 0
     - proposed
     - 1,585
     - 1 s
     - pass with progress
   * - 5
     - fixed: 0, 1, invalid
     - 3, 2
     - proposed
     - 49,631
     - 3 s
     - pass with progress
   * - 6
     - free: invalid, 0, 1
     - 3, 0
     - as specified
     - 146,253
     - 4 s
     - wrong record, P2
   * - 7
     - fixed: 0
     - 3, 0
     - as specified
     - 961
     - 0 s
     - livelock, P1
   * - 8
     - free: invalid, 0, 1 (6 cells)
     - 4, 0
     - as specified, read when S3 saw no EOP
     - 600,520
     - 23 s
     - successor missed, P3
   * - 9
     - free: invalid, 0, 1
     - 2, 0 (long packets)
     - proposed
     - 107,670
     - 4 s
     - pass
   * - 10
     - fixed: 0
     - 2, 0 (long packets)
     - proposed
     - 463
     - 0 s
     - pass with progress
   * - 11
     - free: 0, 1
     - 2, 0
     - proposed, enqueue blind to a list emptied on its read edge
     - 1,543
     - 0 s
     - link into a released cell, H1
   * - 12
     - fixed: 0
     - 3, 0
     - proposed, burst pushed on the edge of its new start not corrected
     - 429
     - 0 s
     - stale start cell, H2

T is 2 cells at these sizes. A channel with 2 credits sends one-cell packets
only, except in CONFIG 9 and 10, which carry long packets on T credits. The
limit keeps the two-channel runs small. In CONFIG 1 and 3 the model also
counts covers, and all of them are hit: forwarding from S4, S5 and S6 on the
same and on the partner channel, context from ``ctx_sched``, record B after
a pass one decision ahead, head record from the mailbox, no win for a full
burst queue, a successor linked before S2, on the edge that ended S2 and on
the decision edge, a pass without successor, an EOP enqueued in the cycle
of that pass, a list emptied by its last read, a last read that finds a
link (also one written on the edge before), a burst that follows a burst of
its channel through the link, an enqueue that reads its list empty, an
enqueue that meets the last read of its list on its read edge, a burst
pushed on the edge of its new start cell, and a waiting burst that takes
the new start cell. Every run takes under 4 minutes on 4 threads, and
``make model`` takes about 9.5 minutes with compiling.

We also broke the proposed design on purpose to see that the models notice.
Each fault below was found within seconds.

.. list-table::
   :header-rows: 1

   * - fault put in
     - reported as
   * - no forwarding from S6
     - context read returned X
   * - partner half of the word not forwarded
     - context read returned X
   * - S3 without the ``rec_wr`` copy, or without the current ``rec_wr``
     - successor and record link disagree
   * - enqueue ignores a pass in its cycle
     - link to a record that was passed
   * - pass sets ``empty`` over an enqueue on the same edge
     - empty only with no record outstanding
   * - burst queue check without the burst in S4
     - burst queue overflow
   * - enqueue blind to a list emptied on its read edge (CONFIG 11)
     - link into a released cell
   * - burst pushed on the edge of its new start not corrected (CONFIG 12)
     - burst starts at a stale cell
   * - the dequeue's clear of ``queued`` wins over a new list on one edge
     - every allocated cell on one channel chain, in order
   * - waiting bursts not given the new start cell
     - burst starts at a stale cell
   * - pass that always empties the list (message model)
     - head record not live
   * - credit counted twice (message model)
     - credits conserved
   * - threshold without BurstMin (message model)
     - burst below BurstMin

What they leave out
~~~~~~~~~~~~~~~~~~~

- Both: the ingress checks and their errors, the packer, the east edge and
  the packet data (a cell that is read counts as delivered), the ring, the
  calendar macros and the swap.
- Message model: clock cycles. The scheduler visits channels in any order,
  which covers every calendar and a passing XOFF, so XOFF is kept for good
  there. One reset is modelled, since the block returns to its start state.
- Pipeline model: ``rst_n`` and the context clear, XON/XOFF (a no-win for
  XOFF behaves as a no-win for a full burst queue), ``pk_ready`` (always
  high, the burst queue still fills), BurstMin and byte counts below 64 (all
  cells are full). Of the words in S4 to S6 only the newest is kept, since
  only it is ever forwarded. Values that the RTL keeps but never reads again
  are dropped from the state: the start cell of every burst but the oldest
  of its channel in the burst queue (the end of the burst ahead rewrites it),
  the start entry while a burst of the channel is being read, the tail and
  the mailbox of an empty channel, and the data, link and record of a cell
  from its read to its release. A read of a dropped value is an error, so
  none of this hides a use. ``linked`` is the model's link entry being
  written. The two-channel runs split the traffic: long
  packets with a partner that only takes slots (CONFIG 1), partner traffic
  without invalid slots (CONFIG 2), and one-cell packets on both (CONFIG 3).
- Both: the free map hands out any free cell, which covers the priority
  encoder, and a credit is usable on the edge of its release. The message
  model releases a cell in the step that reads it.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

**M1. Credits below T deadlock.** With BurstMax 2 and BurstMin 0, T is 2.
A channel with 1 credit sends the first cell of a long packet. The 64
buffered bytes are below the 128-byte threshold and the channel has no
credit left, so it never becomes eligible (CONFIG 7). With T credits the
same traffic passes (CONFIG 4). The first version of the dequeue kept the
last cell read of each channel allocated until the channel's next cell was
read, and CONFIG 4 then deadlocked: a one-cell packet was read and held, so
its credit did not return, and the one buffered cell of the next packet
stayed below the threshold. That held cell also added up over every channel
used since ``rst_n``, which is why the dequeue now frees it ("Hand-over of
the last cell"). Test: BurstMax 2, BurstMin 0, a channel with exactly T = 2
credits sends a one-cell packet and then a 20-cell packet, and both must
come out whole; then one small packet on each of the 256 channels in turn,
each channel with T credits while it is used, after which ``FREE`` reads
256.

**M2. A channel at 256 credits fails** (as expected). With all credits on one
channel, a packet of exactly 256 cells gives ``left`` = 0 modulo 2^14, so the
decision makes a final burst of no bytes. A channel that buffers 256 cells
without an EOP (while XOFF, say) sees ``avail`` = 0 and never becomes
eligible, and 256 buffered one-cell packets bring ``outstanding`` back to 0.
The 255 limit holds (CONFIG 3). "Credits" now names the 8-bit EOP counter
in its reason too. Test: one channel at 255 credits, held XOFF
while it sends a 255-cell packet, then XON; then the same with 255 one-cell
packets.

**M3. Raising BURST in traffic breaks the credit rule.** The specification
did not say when ``BURST`` may change. A channel holds 2 credits, T for
BurstMax 2 and BurstMin 0, and is in the middle of a long packet with two
cells buffered. BurstMin is written to 64, so T becomes 3 and the two
buffered cells no longer reach the threshold. No credit is free, and the
channel stalls for good (CONFIG 6). A related case was found with 32-byte
units: a 160-byte packet has its first burst of 2 cells under BurstMin 0,
BurstMin is then raised to 64, and the last burst carries 32 bytes, which
breaks the BurstMin stream rule of the interface. "Credits" now takes T at
the largest ``BURST`` setting in force while a channel holds credits, and the
collision table of the interface lets a packet in progress when ``BURST``
changes end with one burst below the new BurstMin. Tests: the two cases
above at the ports, with the ``BURST`` write made mid-packet, in the
``burstcfg`` run.

**P1. Livelock with one channel in every slot.** "Head record" says that
when the decision in S3 is on the same channel, record A is that decision's
own head record taken from its S3 registers. With a calendar that names one
channel in every slot, every decision after reset copies record A from the
one ahead, and the first one read none because no EOP was buffered. When a
packet arrives, every decision sees the EOP but has no record data, makes no
win, and passes the same nothing on. The packet never leaves, which is the
latency case of "Latency" itself. Test: calendar of length 1 naming channel
A, ``pcs_ready`` high, one one-cell packet on A; its burst control word must
reach the pins within the stated bound.

**P2. A copied record A names a packet already passed.** Calendar A, A, B
repeating, two one-cell packets on A one clk_qtr cycle apart, each as
segment 0. The first packet is passed and, having no successor, empties the
list. The next A decision, preceded by B, reads record A at the mailbox that
its S1 saw, which still holds the first packet, and sees no EOP
outstanding. The decision right behind it sees the second packet's EOP and
copies that stale record, so it schedules against the first packet's
record: a burst of no bytes, or a wrong position once the cell is reused.
Test: that calendar and traffic, repeated with the second packet shifted by
one segment; every packet must come out whole. The ``forward`` run holds it.

**P3. A copied record A misses a link written one edge earlier.** Even when
the copy is limited to decisions that saw an EOP, the copied data was read in
the S2 of the decision ahead, one edge earlier than a fresh read. The
``rec_wr`` copy in S3 covers the edge that ended the decision's own S2 and
the current one covers the decision edge, so a link written on the edge that
ended the S2 of the decision ahead is missed. Trace: channel A sends a 3-cell
packet (segment 1 of cycle k, both segments of cycle k + 1) and then a
one-cell packet (segment 0 of cycle k + 2); the calendar has B, invalid, B,
then A in every slot. The older A decision reads the 3-cell packet's record
with its link clear in the cycle whose ending edge links the one-cell packet,
and wins 2 cells. The younger A decision takes the last cell, sees no link,
and clears ``rec_valid``. The queue reads the link set, so it neither sets
``empty`` nor writes the mailbox, and the one-cell packet can be reached only
through a record the scheduler dropped. Test: BurstMax 2, BurstMin 0,
calendar of length 5 (A, A, A, B, invalid), channel A sends a 3-cell packet
followed at once by a one-cell packet, repeated over all segment alignments. The ``forward`` run holds it.

**Fix for P1 to P3** (passes in CONFIG 1 to 5, 9 and 10). Record A is always read in
S2, at the head cell as it stands after the decision in S3. That is the
``rec`` of the bypassed context when ``rec_valid`` is set, and otherwise the
mailbox that the younger decision read in its own S1. When the decision in S3
is on the same channel, record B is read at the successor that S3 will take
if it passes: its record's ``next`` if the link was set when read, else
``rec_wr_next`` of the copy or of the current ``rec_wr`` when its cell
matches. S3 then picks B when the older decision passed, as now. With this
rule a decision that sees an EOP always has its record, so the clause "the
younger decision has no record data and makes no win if an EOP is buffered"
never applies and can become an assertion (the model asserts it). The read
address now depends on the S3 bypass select, a mux of the ``rec`` fields of
S4 to S6 on registered compare flags, in front of the 256-entry record read.
Placed timing of S2 must show that this fits.

**H1. An enqueue that misses the last read of its list links into a freed
cell** (CONFIG 11, kept as a check of the rule). The calendar names channel
A in every slot, and A sends two one-cell packets as segment 0 of two
clk_qtr cycles two apart. The first cell is read on the middle edge where
the second enqueue reads ``ctx_queue`` and ``queued``, so the enqueue still
sees a list with the first cell as its tail, while the dequeue finds no link
and releases that cell on the next rise edge, the edge of the link write.
The model stops at the link into the released cell. Fix, as specified: the
enqueue also takes the dequeue's register of an emptied list in its odd
phase, and its set of ``queued`` wins over the clear. Test: one channel in
every slot, two one-cell packets with the gap swept over every clk_core
alignment and both segments; every packet must come out whole and ``FREE``
must read 256 after the drain.

**H2. A burst pushed on the edge of its new start cell keeps the old one**
(CONFIG 12, kept as a check of the rule). The calendar names channel A in
every slot. A sends a 2-cell packet in one clk_qtr cycle and a one-cell
packet two cycles later. On the last cell of the first burst the dequeue
finds the link to the one-cell packet. That packet's burst was decided in
the cycle before and is pushed on the rise edge that writes the new
``start[A]``, so it took its start cell from the entry before that write. The model stops at the burst
that starts at a stale cell. Fix, as specified: the update of the waiting
bursts also covers the burst pushed on that edge. Test: a backlog of bursts
of one channel with random ``pcs_ready``, and packets sent after a swept
gap, drained to the last cell.

Decisions the specification left open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We chose the following, and the models check the protocol with them.

- An enqueue that writes the mailbox on the edge where the pass logic sets
  ``empty`` wins, and ``empty`` stays clear. The other order fails.
- ``rec_wr_valid`` is high only for a link write that really happens, after
  the rule that an EOP enqueued in a pass cycle takes the mailbox. Because it
  is registered, the queue must know one cycle ahead whether S3 is
  registering a pass on that channel. Whether an unmasked register (high for
  a write that then goes to the mailbox) is harmless was not checked.
- A burst queue entry leaves when its last cell is read, and its cells are
  freed with it. The free counts include the push of the edge and see pops
  one edge late.
- The dequeue reads ``link[x]`` and ``linked[x]`` on the middle edge where
  it reads cell x, and releases x on the rise edge after. A burst looked up
  while the dequeue is idle has its first cell read one clk_half cycle
  later. The enqueue writes a new start entry on the middle edge after its
  store.
- A decision on an invalid slot makes no writeback and forwards nothing.
- After ``rst_n`` the switch core starts every channel at a packet
  boundary, sets (does not add) its credits when ``sw_ready`` rises, and
  ignores credits that arrive while ``sw_ready`` is low. ``sw_ready`` falls
  only for ``rst_n``.

Other faults in the text
~~~~~~~~~~~~~~~~~~~~~~~~

- The collision table says that the second of two segments of one channel
  forwards the tail from the first, while "Enqueue" says that segment 1 reads
  ``ctx_queue`` after segment 0 has written it, so no forwarding is needed.
  The model follows "Enqueue". One of the two should go.
