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

- Ownership of cells. Every allocated cell lies on exactly one channel chain
  (held cell, then the queue up to the tail), in the order it was sent, and
  no free cell is read, linked or released.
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
     - 404,378
     - 27 s
     - pass
   * - 2
     - 1 channel of 4 credits, BurstMin 64 in 32-byte units
     - 11,478
     - 1 s
     - pass
   * - 3
     - 1 channel of 5 credits (the 255 limit)
     - 8,866
     - 1 s
     - pass
   * - 4
     - 2 channels of 2 credits (T, no extra cell)
     - 11,888
     - 1 s
     - deadlock, M1
   * - 5
     - 1 channel of 6 credits (256 credits)
     - 5,565
     - 0 s
     - burst of no bytes, M2
   * - 6
     - as 1, BurstMin raised to 64 in traffic
     - 808,394
     - 59 s
     - deadlock, M3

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
     - 440,667
     - 15 s
     - pass
   * - 2
     - free: 0, 1
     - 3, 2
     - proposed
     - 1,349,403
     - 31 s
     - pass
   * - 3
     - free: invalid, 0, 1
     - 2, 2
     - proposed
     - 818,736
     - 24 s
     - pass
   * - 4
     - fixed: 0
     - 3, 0
     - proposed
     - 2,048
     - 0 s
     - pass with progress
   * - 5
     - fixed: 0, 1, invalid
     - 3, 2
     - proposed
     - 134,581
     - 10 s
     - pass with progress
   * - 6
     - free: invalid, 0, 1
     - 3, 0
     - as specified
     - 94,317
     - 3 s
     - wrong record, P2
   * - 7
     - fixed: 0
     - 3, 0
     - as specified
     - 689
     - 0 s
     - livelock, P1
   * - 8
     - free: invalid, 0, 1 (6 cells)
     - 4, 0
     - as specified, read when S3 saw no EOP
     - 170,115
     - 5 s
     - successor missed, P3

A channel with 2 credits sends one-cell packets only, since 2 is below the
T + 1 = 3 of the credit rule. In CONFIG 1 and 3 the model also counts covers,
and all of them are hit: forwarding from S4, S5 and S6 on the same and on the
partner channel, context from ``ctx_sched``, record B after a pass one
decision ahead, head record from the mailbox, no win for a full burst queue,
a successor linked before S2, on the edge that ended S2 and on the decision
edge, a pass without successor, an EOP enqueued in the cycle of that pass,
and both ways of starting the dequeue walk. The runs of each model take
under 2 minutes, and ``make model`` takes about 4.5 minutes with compiling.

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
   * - last cell of a burst released at once
     - link read before it is written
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
  only it is ever forwarded. The two-channel runs split the traffic: long
  packets with a partner that only takes slots (CONFIG 1), partner traffic
  without invalid slots (CONFIG 2), and one-cell packets on both (CONFIG 3).
- Both: the free map hands out any free cell, which covers the priority
  encoder, and a credit is usable on the edge of its release.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

**M1. Credits of T without the extra cell deadlock** (as expected). With
BurstMax 2 and BurstMin 0, T is 2. A channel with 2 credits sends a one-cell
packet and then the first cell of a long packet. The one-cell packet is read
and stays held, so its credit does not return. The 64 buffered bytes of the
long packet are below the 128-byte threshold and the channel has no credit
left, so it never becomes eligible. This confirms the T + 1 rule of
"Credits". Test: BurstMax 2, BurstMin 0, a channel with exactly T + 1 = 3
credits sends a one-cell packet and then a 20-cell packet, and both must come
out whole.

**M2. A channel at 256 credits fails** (as expected). With all credits on one
channel, a packet of exactly 256 cells gives ``left`` = 0 modulo 2^14, so the
decision makes a final burst of no bytes. A channel that buffers 256 cells
without an EOP (while XOFF, say) sees ``avail`` = 0 and never becomes
eligible, and 256 buffered one-cell packets bring ``outstanding`` back to 0.
The 255 limit holds (CONFIG 3). The reason given in "Credits" should also
name the 8-bit EOP counter. Test: one channel at 255 credits, held XOFF
while it sends a 255-cell packet, then XON; then the same with 255 one-cell
packets.

**M3. Raising BURST in traffic breaks the credit rule.** The specification
does not say when ``BURST`` may change. A channel holds 3 credits for
BurstMax 2 and BurstMin 0 and is in the middle of a long packet, one cell
held and two buffered. BurstMin is written to 64, so T becomes 3 and the two
buffered cells no longer reach the threshold. No credit is free, and the
channel stalls for good. A related case was found with 32-byte units: a
160-byte packet has its first burst of 2 cells under BurstMin 0, BurstMin
is then raised to 64, and the last burst carries 32 bytes, which breaks the
BurstMin stream rule of the interface. Proposed rule: the switch core sizes
every channel's credits for the largest T it will configure, and a packet
in progress when ``BURST`` changes may end with one burst below the new
BurstMin. The collision table of the interface now states this rule. Tests:
the two cases above at the ports, with the ``BURST`` write made mid-packet,
in the ``burstcfg`` run.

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

**Fix for P1 to P3** (passes in CONFIG 1 to 5). Record A is always read in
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
- The dequeue reads link[x] on the middle edge where it reads cell x and
  releases x there. When a burst ends, the free link port starts the next
  burst. A burst that starts from the held cell while the dequeue is idle
  spends one clk_half cycle on the link read alone. ``first[ch]`` is used
  once after reset.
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
