Protocol models
===============

We check the queue and scheduler protocol with two Murphi models. They
were written from this specification alongside the RTL. ``make model`` builds them with rumur (Debian package
``rumur``), compiles each verifier with ``-O2 -mcx16`` and runs it on 4
threads. It runs outside CI. The message model (``model/messages.m``) treats
every message as one atomic step. The pipeline model (``model/pipeline.m``)
steps the queue and the scheduler one clk_core edge at a time, with the
tables, the forwarding and the stalls that this specification states and no
others. It follows the pipeline with stage C, the forwarding from four
decisions ahead, both candidate heads of record A formed in S1, and the
counts and record positions that reach the arrays one edge after the store.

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
  clear the mailbox holds it. A decision that counts an EOP always has the
  record of its head packet, as record A or as record B, and never one that
  is still unwritten.
- Forwarding. Both entries of the context word reach S3 known and current.
  The ``ctx_sched`` read returns X for a word that S4 writes on the read
  edge, so a missing merge shows up as an X or as a wrong decision.
- Agreement. At every pass the scheduler's ``rec_valid`` equals the link
  that the queue reads in the next cycle, and ``empty`` is set only with no
  record outstanding. This includes the held pass that sets ``empty`` one
  cycle late, and a pass that lands in the odd phase of a link write, when
  the queue writes the link and the mailbox both.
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
- Bounded wait for room (message model, CONFIG 8 to 13). Channel 0 holds a
  burst of BurstMax cells (a cut-through or a final burst) while channel 1
  keeps winning one-cell bursts. A decision of channel 0 that has its burst
  due but finds no room in the burst queue counts one wait, and a win clears
  the count. More than BQ_CELLS + 2 waits in a row is an error. Rumur
  liveness cannot state this, because free traffic can always stop channel
  1 and let channel 0 through.
- Bounded wait with claims (message model, CONFIG 14 and 15). Channel 2
  has one slot in the calendar 2, 0, 1, 0, and channels 0 and 1 are busy
  channels whose bursts take room in the queue. Every refused decision of
  channel 2 counts one wait, and a win or a decision that asks for nothing
  clears the count. The limit is the specification's (K + 2) x (L + 68)
  cycles at the model's size. A hold lasts at most L + 2 x BQ_CELLS + 6
  edges, which is 16 with L = 4, so with K = 2 channel 2 wins within 64
  edges of its claim. That allows 16 refused decisions, and a 17th in a
  row is an error.
- Room hold across calendar swaps (message model, CONFIG 16 to 18). A
  second calendar macro, 1, 0, 1, 0, gives channel 1 the slot of channel 2,
  and the two macros swap at every wrap, so channel 2 decides only in every
  other round. Its own hold then lasts up to 2L + 2 x BQ_CELLS + 6 = 20
  edges, and it decides once in 8 edges. With three other holds of 16
  edges it wins within 69 edges of its first refusal. That allows 8
  refused decisions, and a 9th in a row is an error.
  CONFIG 17 and 18 also assert, as the RTL does, that a decision of the
  holder comes from a macro that may name it, and that no hold outlasts
  three whole rounds without a decision of the holder.
- Busy channels after the last swap (message model, CONFIG 18). The swap
  may stop for good while the second macro runs, and channel 2 then never
  decides again. Its last hold ends by the round count, and the next grant
  comes at most 4L + 2 x BQ_CELLS + 6 = 28 edges after its own, since its
  refused decisions all fall while the queue drains. Every refused
  decision of channel 0 or 1 counts one wait. A busy channel waits for
  K + 2 holds, one of them that long and the others 16 edges, and it
  decides at most once in 2 edges. That allows 38 refused decisions, and a
  39th in a row is an error.
- Parked holds (message model, CONFIG 19 to 21). In CONFIG 19 and 20 the
  calendars have 8 slots, macro 0 names channel 2 at slot 0 and runs one
  round, and macro 1 runs three rounds or more, as many as the ring likes.
  The ring arms the swap back in the last round of macro 1, at least 7
  edges before the wrap, as an early swap of the specification is. Channel
  2 then decides once in 32 edges or more. CONFIG 19 keeps the rule of
  CONFIG 17, and CONFIG 20 parks the hold and takes it back while the swap
  is armed, putting a granted holder aside, as the RTL does. Channel 2
  takes the hold within 1 + 3 x 20 edges of its first refusal, by a grant
  or a return, since no other channel is ever parked, is then refused at
  most once more and wins in the round that the next swap opens. That
  allows 3 refused decisions in a row, and a 4th is an error. CONFIG 21 is
  CONFIG 18 with parking: the swap may stop for good while macro 1 runs,
  channel 2 is parked for macro 0 and never returns, and the busy
  channels' bound of CONFIG 18 holds with the parked hold's 2L + 2 x
  BQ_CELLS + 6 edges. CONFIG 20 and 21 also assert that the holder and the
  channel put aside have no claim and are not parked, that a channel is put
  aside only beside a returned hold, and that no parked or kept hold
  outlasts two whole rounds without its holder. Its covers, read from the
  state, reach a parked channel, a returned hold with and without a holder
  put aside, and a holder put aside with no hold standing, which resumes on
  the next edge.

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
   * - 8
     - clocked, credits 2 and 3, 2 entries, BurstMax + 1 cells
     - 132,897
     - 2 s
     - full burst starved, M4
   * - 9
     - as 8 with BurstMax + 3 cells
     - 364,968
     - 5 s
     - full burst starved, M4
   * - 10
     - as 8 with the room hold
     - 603,664
     - 8 s
     - pass
   * - 11
     - clocked, credits 2 and 2, 3 entries, BurstMax + 1 cells
     - 2,827
     - 0 s
     - full burst starved, M4
   * - 12
     - as 11 with BurstMax + 4 cells
     - 164,548
     - 2 s
     - pass
   * - 13
     - as 9 with the room hold
     - 595,492
     - 7 s
     - pass
   * - 14
     - clocked, calendar (2, 0, 1, 0), channel 2 on 2 credits and busy
       channels 0 and 1, first-refusal hold
     - 142,333
     - 2 s
     - channel 2 starved, M5
   * - 15
     - as 14 with claims
     - 381,889
     - 5 s
     - pass
   * - 16
     - as 15 with a second macro (1, 0, 1, 0) swapped at every wrap, hold
       dropped at the second wrap without a decision of the holder
     - 963,126
     - 15 s
     - channel 2 starved, M6
   * - 17
     - as 16, hold dropped by the macro bits and the round count
     - 991,110
     - 16 s
     - pass
   * - 18
     - as 17, the swap may stop for good while the second macro runs
     - 4,162,613
     - 67 s
     - pass
   * - 19
     - as 17 with calendars of 8 slots, the first macro in for one round
       and the second for three or more
     - 5,959,999
     - 104 s
     - channel 2 starved, M7
   * - 20
     - as 19, hold parked and taken back at the armed swap
     - 11,599,195
     - 208 s
     - pass
   * - 21
     - as 18, hold parked and taken back at the armed swap
     - 3,934,351
     - 64 s
     - pass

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
     - as specified
     - 426,456
     - 16 s
     - pass
   * - 2
     - free: 0, 1
     - 3, 2
     - as specified
     - 1,838,839
     - 49 s
     - pass
   * - 3
     - free: invalid, 0, 1
     - 2, 2
     - as specified
     - 1,594,116
     - 57 s
     - pass
   * - 4
     - fixed: 0
     - 3, 0
     - as specified
     - 1,585
     - 0 s
     - pass with progress
   * - 5
     - fixed: 0, 1, invalid
     - 3, 2
     - as specified
     - 53,464
     - 5 s
     - pass with progress
   * - 6
     - free: invalid, 0, 1
     - 3, 0
     - copied from S3
     - 106,494
     - 3 s
     - wrong record, P2
   * - 7
     - fixed: 0
     - 3, 0
     - copied from S3
     - 961
     - 0 s
     - livelock, P1
   * - 8
     - free: invalid, 0, 1 (6 cells)
     - 4, 0
     - copied from S3, read when S3 saw no EOP
     - 124,884
     - 5 s
     - successor missed, P3
   * - 9
     - free: invalid, 0, 1
     - 2, 0 (long packets)
     - as specified
     - 81,966
     - 4 s
     - pass
   * - 10
     - fixed: 0
     - 2, 0 (long packets)
     - as specified
     - 463
     - 0 s
     - pass with progress
   * - 11
     - free: 0, 1
     - 2, 0
     - as specified, enqueue blind to a list emptied on its read edge
     - 1,743
     - 0 s
     - link into a released cell, H1
   * - 12
     - fixed: 0
     - 3, 0
     - as specified, burst pushed on the edge of its new start not corrected
     - 385
     - 0 s
     - stale start cell, H2
   * - 13
     - free: 0, 1 (burst queue of 3 entries)
     - 2, 1
     - as specified
     - 25,359
     - 1 s
     - pass

T is 2 cells at these sizes. A channel with 2 credits sends one-cell packets
only, except in CONFIG 9 and 10, which carry long packets on T credits. The
limit keeps the two-channel runs small. CONFIG 13 is the smallest size at
which a burst waits behind a burst of another channel for its new start
cell, which needs a third entry in the burst queue.

In CONFIG 1 and 3 the model also counts covers, and all of them are hit:

- the newest decision that wrote the own entry, and the one that wrote the
  partner entry, at distance 1, 2, 3 and 4 (merged in S3, in S2, from S4 in
  S1 and from S5 in S1), and a word from ``ctx_sched`` alone;
- counts taken from the commit register by S1 and by the enqueue, and
  record A read in the cycle after its record write;
- record A at the successor of a pass two decisions ahead, a pass two
  decisions ahead without successor, record B after a pass one decision
  ahead, and the head record from the mailbox;
- no win for a full burst queue;
- a successor linked before S2, on the edge that ended S2 and on the
  decision edge, and a pass without successor;
- a pass and a record link in one cycle, and an EOP enqueued while a pass
  without successor is on its way to ``empty``;
- a list emptied by its last read, a last read that finds a link (also one
  written on the edge before), a burst that follows a burst of its channel
  through the link, an enqueue that reads its list empty, an enqueue that
  meets the last read of its list on its read edge, and a burst pushed on
  the edge of its new start cell.

CONFIG 1 also hits a cut-through win right behind a pass whose successor was
not read, and CONFIG 13 a burst waiting behind another channel that takes
the new start cell. Every pipeline run takes under a minute on 4 threads,
and the 13 runs take 136 s in all. ``make model`` took 20 min 39 s for both
models on the present model files, beside the flow at 12 threads and a sign-off run at 3:
about 14 min 30 s of runs, the rest generating and compiling the 34
verifiers. ``make -j4 model-pipeline`` took 2 min 58 s and 3 min 16 s in
two runs, because the verifiers then compile in parallel. The two models
never run at the same time.

We also broke the design on purpose to see that the models notice. Each
pipeline fault below was put into a scratch copy of the model and run in
CONFIG 1 (the waiting burst in CONFIG 13), and each was found within six
seconds. The message-model faults were run when that model was written,
except the claim faults, which were run in CONFIG 15 and found within five
seconds, and the swap faults, which were run in CONFIG 17 and 18 and found
within 62 seconds.

.. list-table::
   :header-rows: 1

   * - fault put in
     - reported as
   * - no forwarding from S5 in S1 (distance 4)
     - context read returned X
   * - no forwarding from S4 in S1 (distance 3)
     - more EOPs seen than enqueued
   * - no S4 word in S2 (distance 2)
     - more EOPs seen than enqueued
   * - partner entry not taken from S4 in S3 (distance 1)
     - mailbox holds the head when rec is not valid
   * - record A at the head for no pass, whatever the pass two ahead
     - decision on a record that is not the head
   * - S1 takes the new counts in the store cycle, one edge early
     - no record data with an EOP buffered
   * - enqueue EOP count not taken from the commit register
     - more EOPs seen than enqueued
   * - S3 without the ``rec_wr`` copy, or without the current ``rec_wr``
     - successor and record link disagree
   * - even phase of the enqueue blind to a pass in its cycle
     - link to a record that was passed
   * - enqueue blind to the held pass
     - link to a record that was passed
   * - pass in the odd phase of a link write not sent to the mailbox
     - mailbox holds the head when rec is not valid
   * - held pass sets ``empty`` over a mailbox write on the same edge
     - mailbox holds the head when rec is not valid
   * - burst queue check without the burst in S4
     - burst queue overflow
   * - enqueue blind to a list emptied on its read edge (CONFIG 11)
     - link into a released cell
   * - burst pushed on the edge of its new start not corrected (CONFIG 12)
     - burst starts at a stale cell
   * - the dequeue's clear of ``queued`` wins over a new list on one edge
     - every allocated cell on one channel chain, in order
   * - waiting bursts not given the new start cell (CONFIG 13)
     - burst starts at a stale cell
   * - pass that always empties the list (message model)
     - head record not live
   * - credit counted twice (message model)
     - credits conserved
   * - threshold without BurstMin (message model)
     - burst below BurstMin
   * - grant that leaves the claim of the new holder set (CONFIG 15)
     - holder has no claim
   * - refused decision of the holder sets its claim (CONFIG 15)
     - holder has no claim
   * - claim search from channel 0 instead of after the last holder
       (CONFIG 15)
     - channel 2 refused past the claim bound
   * - no hold-back of other channels while a hold stands (CONFIG 15)
     - channel 2 refused past the claim bound
   * - a macro's bit cleared at every wrap without the holder, whole round
       or not (CONFIG 17)
     - holder decided from a macro that may not name it
   * - no drop at the third whole round without the holder (CONFIG 18)
     - busy channel refused past the claim bound
   * - the same, with the round check kept (CONFIG 18)
     - no hold outlasts three whole unseen rounds

Three changes go unnoticed, and all are limits of what the models can see:

- Without the S1 count forwarding the scheduler sees a new count one cycle
  late. No rule breaks, and only the cover of record A read in the cycle
  after its write is missed. The latency bound of the testbench covers it.
- Without the gate that makes the younger decision win nothing when record
  B was not read, CONFIG 1 explores the same 426,456 states, because that
  decision never has an EOP counted then (see "Other faults in the text").
  Only the cover of a cut-through win behind such a pass goes unhit. On
  this result the gate was taken out of the RTL, which asserts instead that
  such a decision has no EOP counted. The model keeps the gate and its
  assertion.
- A claim that a win does not clear passes CONFIG 15 (394,663 states). The
  stale claim gives its channel a hold that it does not need, which costs
  the others one hold, and channel 2 still wins within the limit. No
  property of the model states that a grant goes to a channel that waits.

The waiting-burst fault is not seen with 2 burst queue entries, since a
burst of a channel can then never wait behind a burst of another one. That
is why CONFIG 13 was added.

What they leave out
~~~~~~~~~~~~~~~~~~~

- Both: the ingress checks and their errors, the packer, the east edge and
  the packet data (a cell that is read counts as delivered), and the ring
  with its calendar writes. Only CONFIG 16 to 21 of the message model have
  a second calendar macro and the swap.
- Message model, clocked runs (CONFIG 8 to 21): the calendar contents are
  fixed, ``pk_ready`` is always high, and there is no XOFF or ``rst_n``. Up
  to CONFIG 15 there is no swap, so a holder always has a decision in each
  round and the drop at a wrap never comes. The run starts in either phase
  of the divided clock. Traffic, enqueue and credit returns stay free
  between edges, so the arrival rate is not limited. CONFIG 10 and 13 take
  and drop the hold in the decision itself, one edge before the decision
  leaves S4.
- Message model, CONFIG 14 to 21: only channel 2 carries cells, on 2
  credits with one spare buffer cell so that its counters keep the 255
  limit. The busy channels 0 and 1 have no cells, context or credits. Their
  bursts take entries and cells in the queue and are read in turn, without
  the data checks. From CONFIG 15 on each of their decisions asks for a
  burst of any size or for none, which covers all of their traffic and
  XOFF. In CONFIG 14 a refused burst is asked for again until it wins, as
  buffered data would be. With 2 entries and BurstMax + 1 cells no other
  channel ever wins beside a hold, so the spare-room test of the hold only
  ever refuses. K is 2, where the bench's ``starvecal`` run has 8.
- Message model, CONFIG 16 to 18: both macros have 4 slots, so no swap
  brings a macro in at a greater length, and with no ring writes only the
  grant sets a macro's bit. Only channel 2 is ever missing from a round,
  and it keeps its slot in the first macro. That macro's bit is therefore
  never cleared, the drop with neither bit left never comes, and in CONFIG
  17 no wrap drops a hold at all. Only CONFIG 18 drops a hold at the third
  whole round, after the swap has stopped. The swap never misses a wrap
  while it runs.
- Message model, CONFIG 16 to 18: the limits are about twice what is
  reached. Channel 2 is refused at most 4 times in a row against 8 in
  CONFIG 17 and 18, and a busy channel at most 15 times against 38 in
  CONFIG 18. In CONFIG 18 a hold of channel 2 granted after the swap has
  stopped ends at most 16 edges after its grant, below the specification's
  4L + 5 = 21, and every hold is dropped within 21 edges of its grant,
  against the 28 to the next grant that the limit takes. These figures
  come from scratch copies with the limits lowered.
- Message model, CONFIG 19 to 21: only channel 2 is ever parked, so no
  return waits behind another, and P3 and P4 of the design review are not
  reached. The model finds a parked channel by a registered search from the
  last one returned, like the claim search, and not by the RTL's scan of
  one channel an edge, so the scan's delay of up to 256 edges and the
  322-cycle condition on an early swap are not modelled; the ring arms every
  swap back at least 7 edges before its wrap, and never late. The ring
  arms no swap in CONFIG 19 and 20 while macro 0 runs, which runs one round
  only, and macro 1 is never written, so its bit is cleared by its first
  whole round without channel 2 and set again only by a grant or a resume.
  The limit of 3 refused decisions in a row was not lowered in a scratch
  copy to see how close the runs come to it.
- Message model: clock cycles, outside CONFIG 8 to 21. The scheduler visits channels in any order,
  which covers every calendar and a passing XOFF, so XOFF is kept for good
  there. One reset is modelled, since the block returns to its start state.
- Pipeline model: the dequeue looks up a burst on middle edges only. The
  RTL also looks up on a rise edge when it is idle, and then takes the start
  cell from the link when the burst before, of the same channel, closed on
  the edge before. Only the testbench covers that lookup.
- Pipeline model: the room hold of S3 and the burst queue's 31 cells.
- Pipeline model: ``rst_n`` and the context clear, XON/XOFF (a no-win for
  XOFF behaves as a no-win for a full burst queue), ``pk_ready`` (always
  high, the burst queue still fills), BurstMin, so no burst is shortened,
  and byte counts below 64 (all cells are full).
- Pipeline model: stage C holds no state of its own. Its only work is the
  ``ctx_sched`` read address, so the slot is chosen on the edge that ends C
  and the read is made there. Both channels share context word 0, so every
  decision ahead is on the same word, the word compares reduce to the valid
  bits of the stages, and a decision ahead on another word is not modelled.
  The ``ctx_queue`` byte count equals the ``bytes_in`` entry in every odd
  phase, when the enqueue adds to it, so only the entry is kept.
- Pipeline model: values that no later step reads are dropped from the
  state. A word is kept in a stage only while a select can still take it,
  and S3 keeps only the entry that the decision in S4 does not replace.
  Record A is dropped when S3 will take record B, record B when it will
  not, and both, with the head of S1, for a decision that will count no EOP
  outstanding. The RTL keeps more that it never reads again: the start cell
  of every burst but the oldest of its channel in the burst queue (the end
  of the burst ahead rewrites it), the start entry while a burst of the
  channel is being read, the tail, last EOP and mailbox of an empty channel,
  and the data, link and record of a cell from its read to its release. A
  read of a dropped value is an error, so none of this hides a use.
  ``linked`` is the model's link entry being written. The record-A forms of
  CONFIG 6 to 8 drop no record, since a copied record is taken as it was
  read.
- Pipeline model: the two-channel runs split the traffic: long packets with
  a partner that only takes slots (CONFIG 1), partner traffic without
  invalid slots (CONFIG 2), and one-cell packets on both (CONFIG 3). Only
  CONFIG 13 has a third burst queue entry, with one-cell packets on 2 and 1
  credits.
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

**M4. A full burst starves behind one-cell bursts, first for cells and then
for entries.** CONFIG 8 to 13 replace the free scheduler and dequeue by a
clocked one. Channels 0 and 1 decide on alternate clk_core edges, the
winning burst sits in S4 for one edge before its push, a cell is read in
every even phase and the next burst is looked up alongside the last cell.
The room test takes the queue registers of the last edge with the S4 burst
counted, and a looked-up burst keeps its cells until each is read. BurstMax
is 2 cells and channel 0 holds T = 2 credits, so each of its bursts is a
full one.

- Cells (CONFIG 8 and 11). With BurstMax + 1 cells, the burst in S4 and one
  queued one-cell burst of channel 1 leave too few free cells at every
  decision of channel 0. With 3 entries, in which channel 1 can never fill
  the entries, BurstMax + 2 cells already pass, and CONFIG 12 passes with
  BurstMax + 4. Scaled up, the cell count must cover BurstMax plus every
  one-cell burst that can be counted ahead of the decision.
- Entries (CONFIG 9). A larger cell count does not help once channel 1 has
  a backlog that fills the entries. Channel 1 builds it while a longer burst
  ahead is read, and afterwards wins one burst for each one read. In the
  phase where channel 1 decides on the edge after the lookup, it always
  takes the entry just freed, and channel 0 sees the queue full. By the
  same rule we expect this at any ``BQ_CELLS`` with 8 entries: while the
  first 15-cell burst of a 24-cell packet on L is read, S can queue 8
  one-cell bursts, and L's final burst of 9 cells then waits for as long as
  S sends. This case has not been run on the RTL.
- Room hold (CONFIG 10 and 13). These runs keep the first form of the
  hold, in which the first decision refused for room takes it when no
  channel holds it, and the holder's own decisions keep it while they are
  refused. While it stands another channel wins only if a burst of BurstMax
  cells and an entry would still be free after its own burst, taken as
  BurstMax. Both runs pass, at BurstMax + 1 cells and at BurstMax + 3. With
  two channels in turn the first form is enough, and M5 shows where it is
  not.

A failing run stops at its first error, so its state count changes from run
to run. CONFIG 8 to 21 add about 8 min 20 s of run time to ``make model``,
over half of it in CONFIG 19 and 20.

Test: BurstMax 15, BurstMin 0, calendar L, S. L sends a 1,500-byte packet
and S one-cell packets on 20 credits at the full ingress rate, with the
calendar in both phases of clk_half. L's bursts must reach the pins within
the bound of the bench, and the same with BurstMax 8 and eight one-cell
bursts queued ahead of L.

**M5. A channel with one slot starves under the first-refusal hold**
(CONFIG 14). The calendar is 2, 0, 1, 0, with channel 2 as H and channels
0 and 1 busy. Channel 0 decides on the edge before H. When that decision
is refused, it takes the hold on the edge on which H decides, so H sees no
hold but is refused for room behind the bursts of 0 and 1, and its own
refusal reaches S4 one edge later with the hold taken. Otherwise H decides
while 0 or 1 holds. The holder wins at its next slot and drops the hold as
that win leaves S4, and a busy channel refused behind that win takes it
again, before H's slot or on the edge on which H decides. The run stops at
the 17th refusal of H in a row. With the limit raised to 60 it stops the
same way, and the pattern repeats every three rounds.

Scratch copies of CONFIG 14 show how small the case is. With the calendar
2, 0, 0 the one busy channel passes the hold to itself, because its second
decision is refused behind its own win and takes the hold back on the edge
on which H decides. The first form therefore fails with two channels
already, once a busy channel has two slots in a row. The calendars 2, 0
and 2, 0, 1 pass. The failure stays with 5 or 6 queue cells and 2 or 3
entries.

**Fix for M5** (passes in CONFIG 15). A refused decision leaves a claim,
and the hold is granted round the channel numbers from the last holder, as
"Burst queue stall" states. The model takes the claims, the hold and the
registered search from the decision that leaves S4, as the RTL does. H's
claim stands from its first refusal, so when the hold is next free the
search reaches H before the last holder comes round again. The longest run
of refusals is 6 decisions of H against the limit of 16. Scratch copies
with eight other calendars of two to five slots, 2, 0 and 2, 0, 0 among
them, and with the larger queues above also pass. Test: the ``starvecal``
run of the bench for three channels or more, and for two a calendar H, B,
B in which B sends BurstMax bursts without end and H's bursts must come
within the same bound.

**M6. The drop at the second wrap starves a channel that a swap takes
out** (CONFIG 16). The first macro is 2, 0, 1, 0 and the second 1, 0, 1,
0, swapped at every wrap. Channel 2 is granted the hold two edges after
its refused decision leaves S4. The round of the second macro has no
decision of channel 2, so the wrap that ends it is the second since the
grant and drops the hold, on the edge on which channel 2 decides again.
The hold has stood for five edges, too few for the queue to drain, so
that decision is refused behind a burst of channel 0 that is still being
read. Its claim is granted again, and the pattern repeats until the run
stops at the 9th refusal of channel 2 in a row.

**Fix for M6** (passes in CONFIG 17 and 18). The scheduler keeps a bit
for each macro that may name the holder and a count of whole rounds
without it, and a wrap that ends such a round drops the hold only when
neither bit is left or at the third round in a row, as "Burst queue
stall" states. In CONFIG 17 the first macro keeps its bit, so channel 2
holds across the rounds of the second one until it wins. In CONFIG 18 the
swap may stop for good while the second macro runs. Channel 2 then gives
its hold up by the round count, and the busy channels get the room back.
Without the third-round drop its hold stands for ever once the swap has
stopped, and CONFIG 18 stops at the 39th refusal of a busy channel in a
row. Test: the ``swaphold`` run of the bench.

**M7. The third-round drop starves a channel that is out for three rounds
in a row** (CONFIG 19). Macro 0 names channel 2 at slot 0 and runs one
round, and macro 1 runs three. Channel 2's decision at slot 0 is refused
behind bursts of channels 0 and 1, and it is granted the hold three edges
later, inside the round of macro 0. The first whole round of macro 1
clears that macro's bit, and the end of the third drops the hold by the
round count. Macro 1 runs a fourth round before the swap back, and channel
2's next decision, at slot 0 of macro 0, is refused behind the busy
channels' bursts of that round, and the pattern repeats until the run stops at
its 4th refusal in a row. This is the case of the bench's ``swapreturn``
run at the model's size.

**Fix for M7** (passes in CONFIG 20 and 21). A wrap that ends a whole round
without the holder keeps the hold only into a round of a macro that may
name it, parks it for the other macro when only that one may, and drops
it when neither may or at the third such round. While a swap is armed, a
channel parked for the macro that it brings in takes the hold back, from a
granted holder too, which is put aside and resumes afterwards. In CONFIG
20 channel 2 parks at the end of the first round of macro 1, returns at the
arming and wins in the round of macro 0. In CONFIG 21 the swap may stop,
channel 2 then stays parked, holds no room, and the busy channels keep
their bound. Test: the ``swapreturn`` run of the bench.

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

**Fix for P1 to P3** (passes in CONFIG 1 to 5, 9, 10 and 13). Record A is
always read in S2, at the head cell as it stands before the decision in S3.
That is the ``rec`` of the context with every older decision merged when
``rec_valid`` is set, and otherwise the mailbox that the younger decision
read in its own S1. When the decision in S3 is on the same channel, record B
is read at the successor that S3 will take if it passes, and S3 picks B when
the older decision passed. With this rule a decision that sees an EOP always
has its record, so the clause "the younger decision has no record data and
makes no win if an EOP is buffered" never applies, and the model asserts
that. In the first form of the fix the ``ctx_sched`` output selected the
head-record pointer in S2, in front of the 256-entry record read, and the
clk_core misses at placement ended there. In the RTL now checked, stage C
moves the ``ctx_sched`` read one cycle earlier, S1 forms both candidate heads, the head if the decision two
ahead does not pass and its successor if it does, and a registered copy of
``pass_valid`` picks one in S2. Record B is read only at the ``next`` of
the record that the decision ahead read, not at a successor that it took
from ``rec_wr``.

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

- An enqueue that writes the mailbox on the edge where the held pass sets
  ``empty`` wins, and ``empty`` stays clear. The other order fails.
- ``rec_wr_valid`` is registered in the even phase of the enqueue, from
  ``empty``, the held pass and a pass of that cycle. A pass registered on
  the edge that ends the even phase is not in it, so the link is written
  into the record just passed and the mailbox takes the new EOP too. The
  model checks the RTL in this form, and the scheduler still finds the new
  head in the mailbox.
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

None of these changes what the RTL does.

- "Head record" says that when the older decision took its successor from
  ``rec_wr``, the younger decision makes no win. That decision then never
  has an EOP counted past the pass, because the link, and with it the count,
  arrived no earlier than the edge that ended its S1. The model asserts this
  in every passing run. The gate on record B therefore only ever meets
  decisions with no EOP outstanding, and these can still win a cut-through
  burst. Trace (CONFIG 1 with 6 cells and 4 credits, scratch copy): channel
  A sends a one-cell packet as segment 0 and a 3-cell packet from segment 1
  of the same clk_qtr cycle on. The decision that passes the one-cell packet
  takes its successor from the current ``rec_wr``, and the A decision right
  behind it makes a 2-cell cut-through burst of the next packet. The
  sentence should say that the younger decision uses no record.
- The same section reads record A at the head "as it stands after the
  decision in S3". It is the head before that decision, after every older
  one. Record B covers the decision in S3.
- The collision table of the interface still says that the scheduler
  forwards ``ctx_sched`` from three writebacks in flight. There are four.
- The same table says that the writes of segment 0 are done before segment
  1 of the same channel reads its context. That holds for ``ctx_queue``,
  but the counts of segment 0 reach their array on the edge of that read
  and come to segment 1 through the commit register, as "Enqueue" states.
