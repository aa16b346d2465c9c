Kalsilite-ILKN transmit interleaver
===================================

``ilkn_tx`` is the transmit side of one switch-to-NPU Interlaken port. The
switch core writes cells into it on the west edge, a burst scheduler
interleaves the channels' packets at BurstMax, and the egress packer sends
eight 64-bit Interlaken words per clk_half cycle to the PCS on the east edge.
The block is one flat level on ASAP7 at 1.125 GHz with 13 SRAM macros.

This document is the plan of record. Ports, registers and the rules that a
testbench checks are in ``interface.rst``. The review findings and the tests
that cover them are in ``design_review.rst``.

Data flow
---------

A cell is one 512-bit segment of up to 64 bytes. Every cell of a packet but
the last carries exactly 64 bytes. The west edge delivers up to two cells per
clk_qtr cycle, which is one cell per clk_half cycle. The packet buffer writes
one cell and reads one cell per clk_half cycle, and the east edge carries
eight words per clk_half cycle.

- Forwarding is cut-through at burst granularity. A channel is eligible when
  the head packet's EOP is buffered, or when at least BurstMax + BurstMin
  bytes of the head packet are buffered beyond what is already scheduled.
- Every burst but the last of a packet is a whole number of cells. When the
  last burst would fall under BurstMin, the burst before it is shortened by
  whole cells. The dequeue never splits a cell between bursts.
- BurstMax is set in cells, from 2 to 15. BurstMin is set in bytes, at most
  64 x floor(BurstMax / 2). With that limit every packet longer than
  BurstMax has a split in which each burst carries at least BurstMin bytes.
  A packet shorter than BurstMin is sent as one burst.
- Each burst starts with a burst control word, which closes the previous
  burst (EOP format and CRC24) and carries 16 bits of in-band flow control.
  Idle control words fill word slots that have no data.
- Two burst control words are at least BurstShort bytes apart (32 or more).
  The packer inserts idle control words until the next one is legal.

Credits
~~~~~~~

The switch core holds one credit per cell for each channel. We return one
credit per freed cell on ``sw_crd_*``. Every cell is freed on the rise edge
after the dequeue reads it, including the last cell of a channel (see
"Dequeue"). A channel whose cells have all been read therefore holds no cell
of the buffer, and the switch core has all of its credits back.

The credit rule for the switch core is:

- every enabled channel holds at least T credits, where T is the
  eligibility threshold in cells, ceil((64 x BurstMax + BurstMin) / 64),
  at the largest ``BURST`` setting in force while the channel holds
  credits;
- no channel holds more than 255 credits;
- the credits of all channels sum to at most 256, counting the credits of
  channels no longer in use that have not come back yet.

We need no extra cell above T, because no cell of a channel stays in the
buffer after it is read. A channel with T credits and no EOP buffered can
always buffer T cells beyond what is scheduled, which makes it eligible.
Credits may move from channel to channel at any time within these sums, so
traffic on all 256 channels in turn keeps flowing. The limit of 255 keeps
the difference between bytes in and bytes scheduled below 2^14 and the
difference between EOPs in and EOPs passed below 2^8, so neither counter
wraps to zero (255 x 64 = 16,320). With this rule every XON channel that
keeps coming back to the active calendar can always progress, across
calendar swaps too and however many rounds in a row it misses. The message
model checks this for the credits, and the room hold bounds the wait for
room in the burst queue (see "Burst queue stall").

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - clk_core
     - pin ``clk_core``
     - 0.8889 ns
     - 30 / 8 ps
   * - clk_half
     - divider, clk_core / 2
     - 1.7778 ns
     - 50 / 8 ps
   * - clk_qtr
     - divider, clk_core / 4
     - 3.5556 ns
     - 90 / 8 ps
   * - ring_clk
     - pin ``ring_clk``, asynchronous to all
     - 4.0 ns
     - 150 / 8 ps

The divider is a two-bit counter ``count`` on clk_core. Register ``half_q``
holds ``~count_next[0]`` and register ``qtr_q`` holds ``~count_next[1]``, so
clk_half is high while the count is 0 or 2 and clk_qtr is high while it is 0
or 1. Both divided clocks rise on the clk_core edge where the count wraps
from 3 to 0. The generated clocks are defined on the buffer cell after each
register, with ``-edges {1 3 5}`` for clk_half and ``-edges {1 5 9}`` for
clk_qtr, which states this phase.

The count keeps running while ``rst_n`` is asserted, so the divided domains
see clock edges and take their synchronous resets. On the clk_core edge where
the clk_core reset is released the count is loaded with 3, both divided
clocks fall, and on the next clk_core edge the count wraps and both rise. The
phase after every ``rst_n`` is therefore fixed against the release edge. No
divided clock pulse is ever shorter than one clk_core period.

Core-side logic sees the count as ``phase``, a clk_core register equal to the
count. We name the clk_core edges inside one clk_half cycle:

- the *rise edge* is the clk_core edge where clk_half rises (the count
  becomes 0 or 2);
- the *middle edge* is the clk_core edge one period later (the count becomes
  1 or 3).

The boundary carries the phase. ``sw_qtr_phase`` and ``pcs_half_phase`` are
clk_core registers loaded with the same value as ``qtr_q`` and ``half_q``, so
they are copies of the divided clocks timed as clk_core data. A neighbour
aligns its own divider to them after every ``rst_n``
(``integration.rst``).

Test mode
~~~~~~~~~

Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` selects
clk_core in the clock muxes of clk_half, clk_qtr and ring_clk, so every
chain is clocked from the clk_core pin at 100 MHz. ``scan_en`` opens every
clock gate. The flow stitches 16 balanced scan chains, first by location
after placement and again after the clock tree (see "Clock tree").

Paths among the three synchronous clocks are timed at their true edge
relation, with no false paths and no multicycle path.

Every transfer from clk_core into a divided domain changes on a clk_core
edge where the receiving clock does not rise, and is sampled on that clock's
next rising edge. The buffer read register is a clk_half register in the
packer that takes the macro outputs straight, and the credits for the west
change when the phase becomes 2. The timer then checks one clk_core period on
each such path, which is the true relation, and a zero-delay simulation,
where a divided clock rises a delta after clk_core, gives the same result as
the hardware. The one exception is ``BURST.BurstShort``, a configuration
field that the packer registers in clk_half: a write to it takes effect
within one clk_half cycle, one cycle earlier in simulation than in hardware
when it lands on a rise edge, which no function depends on.

Resets
------

Every flip-flop resets synchronously, since the ASAP7 scan flop has no
asynchronous reset. Only the reset synchronizers assert asynchronously.

.. list-table::
   :header-rows: 1

   * - pin
     - domains
     - minimum length
     - effect
   * - ``rst_n``
     - clk_core, clk_half, clk_qtr
     - 2 clk_qtr cycles (8 clk_core cycles)
     - clears the datapath, queues, free map, configuration and status
       registers and the calendar state
   * - ``ring_rst_n``
     - ring_clk
     - 4 ring_clk cycles
     - clears the ring slave; an access in flight is abandoned, and the
       configuration in clk_core is kept

``rst_n`` asserts the synchronizers of all three synchronous domains at
once. Release follows a fixed order:

1. the clk_core synchronizer (two stages, then one retiming flip-flop that
   drives the domain reset) releases, and the divider loads 3 on that edge
   (edge R). The clk_core domain reset is asserted from the first clk_core
   edge after ``rst_n`` falls;
2. the clk_half synchronizer samples the clk_core reset on clk_half edges and
   releases on the second clk_half rise after R (R + 3 clk_core periods);
3. the clk_qtr synchronizer does the same on clk_qtr edges and releases on
   the second clk_qtr rise after R (R + 5).

Each divided domain thus sees at least two clock edges in reset after the
divider restarts, whatever happened before. After release the queue clears
both context macros (128 words each): the queue clears ``ctx_queue`` and
the scheduler clears ``ctx_sched``. ``sw_ready`` rises once the clear is
done and the clk_qtr domain is out of reset, and the switch core then
reloads its credits. ``pcs_valid`` rises one clk_half cycle after the
clk_half release and carries idle words until a calendar has been written and
swapped in.

No port accepts a transfer while the logic behind it is in reset. ``sw_ready``
and ``pcs_valid`` are low from the first clock edge of their domain after
``rst_n`` is asserted. A cell presented in that first clk_qtr cycle is
discarded. The ring slave consumes no bytes while ``ring_rst_n`` is asserted.

A ring access that waits in the clk_core handshake across ``rst_n`` is
carried out after ``rst_n`` ends, on the reset register values. A write that
was already done before ``rst_n`` may be done again after it. The held read
data of the handshake is never cleared, so the ring never sees mixed bits.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``ingress``
     - clk_qtr
     - two segment input registers, checks, credit return (two credits per
       clk_qtr cycle), ``sw_ready``
   * - ``queue``
     - clk_core
     - free map, link table, queue context, packet records, per-channel
       arrays, enqueue and dequeue engines, burst queue, packet buffer and its
       (the read register is the packer's)
   * - ``sched``
     - clk_core (XON input register in clk_half)
     - calendars, scheduler context, XON/XOFF state, the decision pipeline
   * - ``packer``
     - clk_half
     - skid buffer, word alignment, control-word insertion, CRC24, in-band
       flow control, output register
   * - ``ring``
     - ring_clk
     - register ring slave and the ring side of the handshake
   * - ``regs``
     - clk_core
     - the clk_core side of the handshake, configuration and status registers
   * - ``clock_unit``
     - clk_core
     - divider, test clock muxes, reset synchronizers

The size parameter ``BURST_STARTS`` is the number of bursts that the packer
can start in one clk_half cycle: planned 2, accepted 1 to 3. It sets the
number of burst control-word slots and closing CRC24 trees.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - role
     - port schedule
   * - 8
     - fakeram_256x64
     - packet buffer, cell c word w in macro w at address c
     - write sampled on the rise edge, read sampled on the middle edge
   * - 1
     - fakeregfile_64x64
     - link table, four 16-bit entries a word
     - one write on the rise edge, one read on the middle edge
   * - 2
     - fakeram7_256x32
     - active and shadow calendar, a slot holds a valid bit and a channel
     - active read on every clk_core edge, shadow written and read from the
       ring
   * - 2
     - fakeregfile_128x64
     - ``ctx_sched`` and ``ctx_queue``, two 32-bit channel entries a word
     - ``ctx_sched`` one read and one write on every clk_core edge;
       ``ctx_queue`` one read on the middle edge, one write on the rise edge

Each macro stands behind a wrapper module, and each has a behavioural model of
the project (``models/``) that the testbench and sign-off use. The model of a
two-port macro returns X on the written bits when a read samples the address
that is written on the same edge, so no design may depend on it. The models
also return X on every read bit after a read with an unknown address, and
corrupt the whole array on a write with an unknown address or enable.

The macros have a typical timing view only. Timing on their pins carries the
10% derate, and every figure that rests on them is an estimate.

Link table entry (cell c, word c / 4, slice c mod 4):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - next cell of the channel
   * - 14:8
     - byte count of the next cell (1 to 64)
   * - 15
     - the next cell is an EOP cell

The dequeue uses only the next-cell field to walk. When the next cell
belongs to the burst being read, or to the burst of the same channel that
follows it at once, the byte count and EOP flag are compared with that
burst's own figures, and a mismatch sets the status bit ``LINK_ERR``. The
link of the last cell of a burst that hands over to a later burst is not
checked. Its expected figures belong to a burst that the dequeue has not
looked up yet, so a check would have to keep the byte count and EOP flag of
every start entry (2,048 more flip-flops). The next-cell field of that link
is still used, and a wrong one shows as a wrong channel or order at the
east pins.

``ctx_queue`` entry (channel ch, word ch / 2, half ch mod 2):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tail: the last cell enqueued
   * - 8
     - spare, written as zero
   * - 16:9
     - last EOP cell of the channel
   * - 17
     - in packet: the last cell enqueued was not an EOP cell
   * - 31:18
     - bytes in: the channel's byte count, modulo 2^14

``ctx_sched`` entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``pos``: bytes of the channel scheduled so far, modulo 2^14
   * - 14
     - ``mid``: the head packet has had a burst
   * - 22:15
     - ``done``: EOPs passed, modulo 2^8
   * - 30:23
     - ``rec``: EOP cell of the head packet's record
   * - 31
     - ``rec_valid``: ``rec`` is known

Flip-flop arrays
~~~~~~~~~~~~~~~~

Every field has exactly one writer unit. Where two units count the same
thing, each keeps its own counter and the reader subtracts. Inside the queue
the list of cells of each channel has three arrays:

- ``start``: the first cell of the channel that the dequeue has not read.
  The enqueue writes it on a middle edge when it starts a new list, and the
  dequeue on a rise edge when a burst ends on a linked cell, so the two
  writers share one port.
- ``queued``: the list holds cells that the dequeue has not read. The
  enqueue sets it when it starts a list, and the dequeue clears it when it
  reads the last cell. Both write on rise edges, and when they meet on one
  channel the set wins (see "Hand-over of the last cell").
- ``linked``: one flag per cell, set with the link write of the cell and
  cleared when the cell is allocated.

.. list-table::
   :header-rows: 1

   * - array
     - size
     - writer
     - readers
   * - ``bytes_in``
     - 256 x 14
     - enqueue
     - S1
   * - ``eops_in``
     - 256 x 8
     - enqueue
     - S1
   * - ``mailbox``
     - 256 x 8
     - enqueue
     - S1
   * - ``empty``
     - 256 x 1
     - queue pass logic and enqueue
     - enqueue
   * - record ``pos``, ``next``, ``link``
     - 256 x (14 + 8 + 1)
     - enqueue
     - S2 (two read ports), queue pass logic
   * - ``start``
     - 256 x 8
     - enqueue (first cell of a new list), dequeue (cell after the last
       cell of a burst)
     - dequeue
   * - ``queued``
     - 256 x 1
     - enqueue (set), dequeue (clear)
     - enqueue
   * - ``linked``
     - 256 x 1, per cell
     - enqueue
     - dequeue
   * - ``xon``
     - 256 x 1
     - rx_fc input
     - S1
   * - ``rx_status``
     - 256 x 1
     - rx_st input
     - packer
   * - free map
     - 256 x 1
     - enqueue (allocate), dequeue (release)
     - enqueue

Enqueue
-------

The queue takes segment 0 of a clk_qtr cycle in the first clk_half cycle of
it and segment 1 in the second, so segment 0 is always enqueued before
segment 1. For a cell c of channel ch with b bytes:

1. c is the lowest free cell of the free map. It is marked allocated.
2. The buffer writes the cell at address c on a rise edge.
3. ``ctx_queue[ch]`` and ``queued[ch]`` are read. If the list is empty
   (see "Hand-over of the last cell"), ``start[ch]`` is written with c and
   ``queued[ch]`` is set. Otherwise ``link[tail]`` is written with
   (c, b, EOP) and ``linked[tail]`` is set. ``linked[c]`` is cleared.
4. ``ctx_queue[ch]`` is written with tail c and the EOP and in-packet
   fields.
5. The byte count of ``ctx_queue[ch]`` is increased by b, and the new value
   is written to ``bytes_in[ch]`` too. The flip-flop array is the scheduler's
   copy and has no other reader.
6. For an EOP cell: ``record[c]`` is written with ``pos`` = the new
   ``bytes_in[ch]`` and ``link`` = 0, and ``eops_in[ch]`` is increased by
   one. If the channel is empty (see below), ``mailbox[ch]`` is written with
   c and ``empty[ch]`` is cleared. Otherwise ``record[last EOP].next`` is
   written with c and ``record[last EOP].link`` is set.

Segment 0 of a clk_qtr cycle that begins on rise edge E is handled in
phases 0 and 1: ``ctx_queue`` is read on the middle edge E + 1, and every
write of steps 2 to 6 takes effect on the rise edge E + 2, with two
exceptions. A new ``start`` entry is written on E + 3. The new counts of
step 5 and 6 and the record ``pos`` are first registered on E + 2 and written
into the flip-flop arrays on the middle edge E + 3, so the adder after the
``ctx_queue`` read drives a register and not every entry. In the cycle
between, the S1 read port and the enqueue's own read port take the
registered counts when they read that channel, so every reader sees the new
counts from E + 2 on. Segment 1 is read on E + 3 and written on E + 4 (its
``start`` entry, counts and record on E + 5).

A reader that sees the new count therefore also sees the link and the buffer
data. The scheduler reads a record only in the S2 that follows an S1 which
counted its EOP, one edge after the count at the earliest, so it sees the
record too. The read of each enqueue comes after the write of the one before,
and the count forwarding covers the one cycle in which the array lags.

Records and the hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~

Packet records are keyed by the packet's EOP cell. That cell stays allocated
until the dequeue reads it, which is always after the scheduler has passed
the EOP. The scheduler follows ``record.next`` from one head packet to the next. A channel
whose record list is empty gets its next head through ``mailbox``.

When S3 passes an EOP (a final burst wins), it registers a *pass*
(channel, record cell r) on the same edge as its decision. In the next cycle
the queue reads ``record[r].link``. If it is clear, no later EOP has been
linked, and the queue sets ``empty[ch]``. An enqueue in that cycle already
treats the channel as empty. ``empty`` is set for every channel at reset.

S3 decides ``rec_valid`` after a pass from ``record[r].link`` as S2 read it,
or-ed with the link write that the queue made on the edge that ended S2 and
the one it makes on the edge that ends S3. So the queue and the scheduler
always agree whether the next EOP went to ``record.next`` or to
``mailbox``.

Dequeue
-------

The burst queue holds up to 8 bursts and 31 cells. Each entry is (channel,
cells, bytes of the last cell, SOP, EOP, start cell). The entry takes its
start cell from ``start[ch]`` while the burst sits in S4. The dequeue takes
one burst at a time and reads its cells, one per clk_half cycle, when the
packer's ``pk_ready`` allows it.

Every cell x is read on a middle edge together with ``link[x]`` and
``linked[x]``, and x is released to the free map, with a credit for its
channel, on the rise edge after. Within a burst the link gives the next
cell. The first cell of a burst is its start cell, or the link of the last
cell read when the burst follows a burst of the same channel without a gap.

An idle dequeue looks up the head burst in the cycle after its push, in
either phase. A busy one looks it up together with the read of the last cell
of the burst before. Cells are read on middle edges only, so an idle lookup
in a cycle that ends on a rise edge R has its first cell read on R + 1, and
one in a cycle that ends on a middle edge M on M + 2.

When the last cell x of a burst is read on middle edge M:

- if ``linked[x]`` is set, the next cell y of the channel comes with the
  link. On M + 1 ``start[ch]`` and the start cell of every waiting burst of
  ch are set to y, and so is a burst of ch pushed on M + 1, which took its
  start cell before the entry was written. A burst of ch that an idle
  dequeue looks up on M + 1 still holds the old start cell, and the dequeue
  takes y from the link instead;
- if ``linked[x]`` is clear, x was the last cell of the channel and the list
  is now empty. ``queued[ch]`` clears on M + 1, and the next cell of ch
  starts a new list. No burst of ch can be waiting, since every burst
  counts only cells that were linked when it was decided.

Hand-over of the last cell
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hazard is an enqueue on the same channel that links a new cell c behind
x while the dequeue decides that x ends the list. The enqueue of c reads
``ctx_queue[ch]`` and ``queued[ch]`` on a middle edge E and writes on the
rise edge E + 1. Both E and M are middle edges, so they are equal or at
least two edges apart:

.. list-table::
   :header-rows: 1

   * - alignment
     - outcome
   * - E <= M - 2
     - the link to c was written on E + 1 <= M - 1, so ``linked[x]`` is set
       when x is read. The dequeue hands c on as the next start cell.
   * - E = M
     - the dequeue finds no link and releases x on M + 1. The enqueue read
       ``queued[ch]`` set, but in its odd phase it sees the dequeue's
       register of the empty list for ch and starts a new list: it writes no
       link into x, sets ``queued[ch]`` on M + 1 over the dequeue's clear,
       and writes ``start[ch]`` on M + 2. The free map chose c before M, so
       c is never x.
   * - E >= M + 2
     - ``queued[ch]`` was cleared on M + 1, and the enqueue starts a new list
       from the array.

In every case each cell is read once and in order, x is freed exactly once,
and no link is written into a freed cell. A new start cell, written on
E + 2, is in place before any burst can use it: a decision that counts c
has an S1 that ends on E + 2 at the earliest, and its burst takes the start
cell in S4, in the cycle that ends on E + 5.

The last cell of a channel is often the EOP cell of its last packet, and so
the key of that packet's record. Its final burst is pushed on the edge
after the pass (decision edge D), so the cell is read on D + 4 at the
earliest and released on D + 5. The queue has read the record link for the
pass in the cycle that ends on D + 1 and has set ``empty[ch]`` on D + 2.
After that no record write goes to the freed cell: the next EOP of the
channel takes the mailbox, and ``last_eop`` in ``ctx_queue``, which may
still name the freed cell, is used only while ``empty[ch]`` is clear. The
mailbox of an empty channel may name a freed cell too, but no decision uses
a record while no EOP is outstanding.

The buffer read is sampled on a middle edge. On that same edge the queue
loads the cell's tags (channel, SOP, EOP, burst start, burst end, bytes) and
``rd_valid``. The packer's read register, a clk_half register, takes the
eight macro outputs and the tags on the following rise edge. The macro holds
its output through the write on that rise edge (its model returns the data
of the last read until the next read), so the register sees the read data
in simulation as in hardware.

Scheduler pipeline
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - slot pointer to the active calendar
   * - C
     - slot from the calendar; ``ctx_sched`` read address
   * - S1
     - slot registered; ``bytes_in``, ``eops_in``, ``mailbox`` and ``xon``
       read by channel; context merged with the writebacks of S4 and S5;
       both candidate heads of record A formed
   * - S2
     - context, array data and candidate heads registered; the head records
       read
   * - S3
     - bypass select on the registered context, 14-bit subtracts, compares
       with BurstMin and BurstMax, no-win when the burst queue is full, new
       context and decision registered, pass registered
   * - S4
     - writeback of the whole context word; the burst into the burst queue

One decision enters S0 on every clk_core edge. Stage C registers the slot
before S1, so that the array reads of S1 start from a flip-flop and not from
the calendar macro, and so that the ``ctx_sched`` data arrives one cycle
before S2 needs it. The slot pointer runs from 0 to the active length minus
one. At the wrap, if a swap is armed, the active and shadow calendars change
places, the shadow length becomes the active length, and the armed flag
clears. A slot whose valid bit is clear, or any slot before the first swap
after reset, makes no decision.

Context forwarding
~~~~~~~~~~~~~~~~~~

The read at the end of C meets the writebacks of the four decisions ahead of
it, one of them on the same edge. The pipeline carries whole 64-bit words and
forwards by word address from all four, newest first, so the partner channel
of a word is covered too:

- in S1, the words of the two oldest, then in S4 and S5, are final and
  replace the read word before it is registered;
- in S2, the word of the next one, then in S4, replaces the registered word;
- in S3, the newest one, then in S4 with its outcome just registered, is
  merged by the select in front of the arithmetic.

Every address compare is made one stage before its select, from registers.

Head record
~~~~~~~~~~~

S2 reads two records. Record A is read at the head cell as it stands before
the decision in S3: the ``rec`` of the bypassed context when ``rec_valid``
is set, and otherwise the mailbox that the decision read in its own S1. When
the decision in S3 is on the same channel, record B is read at the successor
that S3 will take if it passes, which is its record's ``next``. S3 picks B
when the older decision passed. If that older decision took its successor
from ``rec_wr`` (the copy or the current one) because the link was not set
when it read its record, B was not read at the successor, and the younger
decision uses no record. It has then counted no EOP beyond the one passed,
so it can still win a cut-through burst, and the pipeline model checks that
no such decision reads a record. The decision therefore has no gate of its
own for this case. An earlier gate that blocked the record tests there never
acted in the pipeline model, and it was removed. An RTL assertion checks on
every decision without record B that ``eops_in`` equals ``done``. The
pipeline model found the earlier form of this
rule, which copied record A from the S3 registers, wrong in three cases
(``models.rst``, P1 to P3).

The head that record A needs depends on whether the decision two ahead,
which is in S3 while this one is in S1, passes its EOP. S1 therefore forms
both heads, the one if it does not pass and its successor if it does, and
registers them. In S2 a copy of ``pass_valid`` selects one, so each record
index has a single mux on a registered select in front of the read ports. After a pass
without a successor the younger decision has counted no further EOP, so its
record is not used, and the successor field stands in for the mailbox.

Decision (S3)
~~~~~~~~~~~~~

With ``avail`` = ``bytes_in`` - ``pos`` and ``outstanding`` = ``eops_in`` -
``done``:

- no win if the slot is empty, the channel is XOFF, or the burst queue
  cannot take the burst together with the one in S4, or another channel
  holds the room (see "Burst queue stall");
- if ``outstanding`` is 0: a burst of BurstMax cells if ``avail`` >=
  64 x BurstMax + BurstMin, else no win;
- if ``outstanding`` >= 1 and the head record is known, with ``left`` =
  record ``pos`` - ``pos``:

  - ``left`` <= 64 x BurstMax: a final burst of ``left`` bytes, with EOP;
  - ``left`` >= 64 x BurstMax + BurstMin: a burst of BurstMax cells;
  - otherwise a burst of floor((``left`` - BurstMin) / 64) cells.

- SOP is set when ``mid`` is clear.

On a win, ``pos`` moves by the burst's bytes, ``mid`` becomes not EOP, and
for a final burst ``done`` increases by one and ``rec`` and ``rec_valid``
take the successor. When no win, S4 writes the context back unchanged.

The XON bit, counters and mailbox used by a decision are the values read in
its S1. A later change applies from the next decision of that channel.

Burst queue stall
~~~~~~~~~~~~~~~~~

The burst queue exports its free entries and free cells, counting all bursts
pushed up to the previous edge. S3 wins only if its burst fits together with
the burst in S4. ``pcs_ready`` low stops the packer, and the packer's skid
buffer lowers ``pk_ready``, which stops the buffer reads. The 31 cells of the
queue are read in at most 62 clk_core cycles with ``pk_ready`` high, which
bounds the time from a channel going XOFF to its last burst leaving.

First come is not enough on its own. A channel that needs a BurstMax burst
can wait for ever behind one-cell bursts of other channels that take every
cell as it is freed (BurstMax 15 against one such channel, BurstMax 8 against
eight waiting one-cell bursts). S3 therefore keeps a room hold for one
channel at a time, and a claim for every channel that waits for it:

- a decision that asks for a burst (XON, and an EOP buffered or enough
  bytes for cut-through) and is refused for room, for lack of an entry or
  of cells or because another channel holds the room, sets the claim of its
  channel as it leaves S4. A later decision of that channel that wins, or
  that asks for nothing, clears the claim;
- when no channel holds the room, none is put aside and no return is due,
  the hold is granted to the first channel with a claim after the last
  channel granted, in channel number order from 0 to 255 and round again,
  and the grant clears that claim. The search runs from registers and its
  result is registered, so the grant comes two edges after the claim, or
  one edge after the hold is dropped, and it uses the claims as they stood
  one edge before;
- while channel H holds the room, a decision of another channel wins only
  if after its burst, counted as BurstMax cells, one entry and BurstMax
  cells are still free. The test uses the free figures and the burst in S4
  only, so it stays off the S3 loop;
- the decisions of H follow the normal rules. The first one that wins, or
  that asks for nothing, drops the hold as it leaves S4. A refused one
  keeps it and sets no claim;
- a wrap of the active calendar (the edge where its last slot leaves S4)
  that ends a whole round with no decision of H keeps the hold when the
  macro of the next round may name H. Otherwise the hold is parked for the
  other macro when that one may name H, and it drops when neither may.
  Parking drops the hold and marks H parked for that macro. The third such
  round in a row drops the hold whatever the bits. The claims stay across
  every wrap, with a swap or without;
- a scan steps through the channel numbers, one an edge from 0 to 255 and
  round again, and rests on a channel that is parked for the shadow macro
  until it is no longer. While a swap is armed, the channel that the scan
  rests on takes the hold back on the next edge. It returns at once when
  no channel holds the room and none is put aside. Otherwise it takes the
  hold over from a holder that was granted or resumed it, and that holder
  is put aside. A hold that was taken back is not taken over, and the
  return then waits while the swap stays armed. A channel parked for the
  shadow is therefore found within 256 edges of its park, or of the
  previous return of that macro when others were parked before it;
- a channel put aside resumes the hold on the edge after the returned hold
  ends, before any grant or return, unless a decision of its own wins or
  asks for nothing first. Its decisions meanwhile follow the rules of
  other channels but set no claim;
- a parked channel stays parked until it takes the hold back or is
  granted it, or until a decision of its own wins or asks for nothing. Its
  refused decisions set its claim as any other channel's do.

The terms of the last rule are these:

- a round is whole if the wrap that opens it leaves S4 after the edge on
  which H took the hold by a grant, a return or a resume. A decision of H that leaves S4 on a wrap counts as one before that
  wrap;
- the wrap is marked on the slot as the pointer reads it and travels with
  it through the pipeline, whether the slot is valid or not. The slot's
  macro, a swap on that wrap and every ring write of a calendar slot travel
  beside it, so each reaches S4 in the order in which it happened;
- for each of the two calendar macros the scheduler keeps a bit, "may name
  H". Both are set at a grant and at a resume, and a return sets only the
  bit of the macro that it returns for. A macro that runs a whole round with no
  decision of H clears its bit. A write of a valid slot naming H sets the
  bit of the macro written, and so does a swap that brings a macro in at a
  length above that of its last run, since slots past the old length come
  back. A set wins over a clear on the same edge;
- a write waits while a swap is armed, so it lands in the macro that is
  shadow after the swap and counts after the wrap of the round that ends
  there. A ``CAL_CTRL`` write with no swap armed arms it from the next
  edge, so one on the edge of a wrap arms the next wrap.

From the edge on which H takes the hold, by a grant, a return or a resume,
other channels fill the queue only as far as leaves room for H. H therefore
wins at its first decision whose S3 begins after the dequeue has read every
cell that was in the queue or in S4 on that edge, at most 31 cells. With
``pk_ready`` high throughout that is at most 2 x 31 + 4 = 66 clk_core cycles
after the edge. The queue holds 31 cells, the most that its 5-bit free count
can hold, so that at BurstMax 15 a BurstMax burst of another channel still
goes in beside the held room once at most one cell is queued.

A hold stands over a whole round without H only into a round of a macro that
may name H. A macro clears its bit after a whole round without H, a round
follows one of its own macro only when no swap comes between, and writes
land in the shadow only. Two whole rounds in a row without H therefore leave
both bits clear unless a write named H or a swap lengthened a macro since.
Such marks did not bring H back, so the third such round drops the hold.

Let D be the longest time, while H holds the room, from the edge on which it
took the hold or a decision of H to its next decision, and L the longest
active calendar in that time, at most 256 slots. A hold lasts at most
D + 68 + 2P cycles from the edge on which it is taken to the next grant,
return or resume, where P is the number of clk_half cycles in it with
``pk_ready`` low, since each of them holds back the read of one cell. So:

- a channel in every calendar at the same slots holds for at most
  L + 68 + 2P cycles;
- a channel in one of two calendars that are swapped at every wrap holds for
  at most 2L + 68 + 2P cycles, and 3L + 67 + 2P when a swap moves its slot;
- a returned hold is taken less than one round before its macro comes in,
  and that macro may name H, so it lasts at most 2L + 68 + 2P cycles
  unless a write names H or a swap lengthens a macro meanwhile;
- any other hold ends by a decision of H, or is parked or dropped at the end
  of the third whole round without one at the latest, less than 4L + 5
  cycles after the edge on which it was taken.

Every hold therefore ends within 4L + 68 + 2P cycles. A channel put aside
has its hold split by one returned hold.

A channel that has left both calendars, or that only a shadow calendar
that is not swapped in names, gives the room up within 4L + 5 cycles of the
grant. A parked channel holds no room. If the ring swaps its macro in again,
it takes the hold back for at most that one round and, unless a write named
it meanwhile, then drops it for good, since both bits are then clear. A
channel that is in neither calendar from its grant on, with a swap at the
end of each of its first two whole rounds and no write that names it, gives
the hold up at the end of the second, less than 3L + 5 cycles after the
grant, since each macro has then run a whole round without it.

A channel C that stays XON and asks for a burst keeps its claim from its
first refused decision until it takes the hold, also in rounds of calendars
that lack it. The grants pass through the channel numbers in order from the
last channel granted, and returns and resumes leave that order alone, so
before C is granted the hold is released once by its holder of that time and
granted at most once to each other channel with a claim. Returns come in
between. C therefore takes the hold, by a grant or a return, within

    (K + 2) x (4L + 68) + R x (4L + 68) + 2P

clk_core cycles of the edge on which its first refused decision leaves S4,
with each hold taken at its own D + 68 where that is known. K is the number
of other channels with a claim, R the number of returns of other channels in
that time, at most one for each swap armed in it (each at its own
2L + 68 where no write names the channel), and P counts the clk_half
cycles with ``pk_ready`` low in that time. A channel that keeps its slots in
every calendar then wins in the same hold, within the sum.

A channel that is missing from rounds may lose the hold before its next
decision, but only by parking it, and parking keeps it for its macro. C
parks at a wrap that ends a whole round without it when the next round's
macro may not name it, such as the end of the first round of B when B runs
several rounds in a row. Let M be the macro of C's next slot, and call a
swap that brings M in early if it is armed at least 66 + 2P clk_core cycles
before the wrap where it takes effect, after the edge on which C took the
hold, and that wrap comes at least 322 + 2P cycles after any wrap where C
parked the hold. At an early swap at which no returned hold stands and no
other channel parked for M returns, C wins in the round of M that the swap
opens. If C still holds the room when the swap is armed, its hold reaches
into that round, since M may name it. If C has parked it, C returns on the
edge after the later of the arming and the scan reaching C, at least
66 + 2P cycles before the wrap. The scan takes the parked channels of M in
channel order round from the last one that returned, one for each swap, so
with m other channels parked for M, C wins within m + 1 early swaps at
which no returned hold stands. The bound counts swaps of the ring and not
the rounds that C misses, so it holds however long M stays out. A swap
armed later than that can still let C win, and at worst leaves C refused
once in the round, holding the room until its next decision or the next
park.

- For a 220-slot calendar with one slot for C and eight other busy channels,
  all holds have D = L and the bound is 10 x 288 = 2,880 cycles plus 2P,
  about 13 rounds of the calendar.
- For two 256-slot calendars swapped at every wrap, C in one of them only
  and eight busy channels at the same slots in both, the busy channels'
  holds have D = L and C's D = 2L, and the bound is 9 x 324 + 580 = 3,496
  cycles plus 2P, about 14 rounds.
- For the same two calendars with calendar A in for one round and B for
  three to five, C in one slot of A only and the eight busy channels at the
  same slots in both, no other channel parks, so R = 0 and C takes the
  hold within 10 x 1,092 = 10,920 cycles plus 2P of its first refused
  decision. It wins at the latest in the first round of A that opens with
  a swap armed after that time and at least 66 + 2P cycles before its
  wrap, at least 322 + 2P cycles after the end of the first round of B
  before it.

The testbench checks all three from the ports, with the terms that it
cannot see there added.

Packer
------

The packer turns cells into a word stream. A cell gives one burst control
word if it starts a burst, then ceil(bytes / 8) data words. The stream goes
out eight words per clk_half cycle. When no data is ready, idle control words
fill the slots. A data segment is closed by the next control word, which
carries the EOP format and a CRC24 over the data words since the previous
control word and itself. At most ``BURST_STARTS`` burst control words go out
in one cycle.

Each control word carries 16 bits of in-band flow control, a slice of the
256-bit local receive status. Slices go out in order 0 to 15, one a control
word, and the word that carries slice 0 has the reset-calendar bit set.

``pk_ready`` is a clk_half register. The dequeue starts a read in a clk_half
cycle only if ``pk_ready`` was high at the rise edge that began it. The
packer accepts every cell that arrives in the read register.

Latency
~~~~~~~

A calendar slot reaches its control word at the east pins in at most 16
clk_core cycles with ``pcs_ready`` high, the dequeue idle and the packer
empty. S0 to S4 with C take 6 cycles and end with the push on edge P. The
clk_half stage that holds alignment, the CRC24 trees and control-word
insertion, with the output register, takes 6 cycles from the read register.
The step between depends on the kind of edge P:

.. list-table::
   :header-rows: 1

   * - push edge P
     - lookup cycle ends on
     - first cell read on
     - read register loads on
     - slot to pins
   * - rise edge
     - P + 1 (middle)
     - P + 3
     - P + 4
     - 6 + 4 + 6 = 16
   * - middle edge
     - P + 1 (rise)
     - P + 2
     - P + 3
     - 6 + 3 + 6 = 15

A push on a middle edge needs the lookup in the odd phase. With lookups in
the even phase only it would wait one more cycle and take 17. Stage C lies
before the array reads, so the bound below, which runs from the cell at the
west pins, does not change with it.

Seen from the ports: with the calendar naming one channel in every slot,
``pcs_ready`` high and the block idle, a one-cell packet taken as segment 0
on clk_qtr edge E is written on E + 2, the decision that sees it has C in
the cycle that ends on E + 2, and its burst control word is at the pins from
the clk_half edge E + 16 at the latest (E + 18 for segment 1). The testbench
asserts this bound.

Register ring
-------------

The ring is byte-serial on ``ring_in_*`` and ``ring_out_*``. A frame is
seven bytes with valid high throughout. The slave executes a request whose
hop count is zero and forwards every other frame with the hop count lowered
by one. Responses are forwarded unchanged. The ring carries one access at a
time. The format, the register map and the outcome of each collision are in
``interface.rst``.

A request crosses into clk_core by a four-phase handshake through two-flop
synchronizers, with address, data and direction held while the request is
up. The read data and status come back the same way, held while the
acknowledge is up.

Floorplan
---------

The core is a rectangle 1.3 times as high as it is wide. Its outline is the
one that 52% utilization gives the current RTL, held as numbers (see
``budgets.rst``). Data flows west to east.

- West strip: ingress registers beside their pins.
- Packet buffer: two columns of four macros, flush with the south edge, close
  to the west strip. The west column is mirrored so that its pins face east,
  the east column faces west, and the buffer registers sit in the channel
  between them.
- Link table above the buffer channel, with the enqueue and dequeue logic.
- Queue and scheduler tables in a region of their own in the middle, beside
  ``ctx_sched``.
- Calendars and contexts in a row along the north edge, pins facing the
  scheduler logic, near the ring slave.
- East strip: packer, CRC trees and the output register in a column along the
  east edge.
- Channels beside macros are at least 14 um wide, so their rows get taps, or
  blocked.
- Signal routing on M1 to M7; the grid uses M8 and M9 above it.

The ring pins lie over the calendar row. ``clk_core`` and ``rst_n`` sit
beside them, on the side nearer the middle of the north edge, so that the
clock trunk to the far corners of the core stays short. The divider
registers, their generated-clock buffers, the clk_half and clk_qtr test
clock muxes and the logic in front of the divider are placed at the
``clk_core`` pin before the tree is built. The tree builder then moves each
mux toward its own tree.

Cells are placed at a target density of 0.56. At 0.62 the placer packed
the enqueue's count array into the corner above the buffer macros, round
the link table, and global routing needed 41 rounds there, with long
detours of the array's clock clones and data nets.

The sizes and margins are derived in ``budgets.rst``.

Clock tree
----------

The tree is built and balanced at the slow corner alone, on placement
parasitics, with clock wires on M4 to M7. With two corners loaded the timer
gives a divided clock the slow latency up to its divider at the fast corner
too, which would skew every balance made there.

- One BUFx16f at the ``clk_core`` pin drives the whole clk_core tree. The
  port net also feeds a buffer of its own for the two divider registers,
  ahead of every tree buffer. The divider registers, the generated-clock
  buffers and the clk_half and clk_qtr muxes use SLVT masters.
- A gate whose registers lie more than 35 um apart (half perimeter) is
  split into clones, one at the middle of each compact part, with the same
  enable. In the bit-sliced enqueue arrays a gate clocks a register in every
  slice, and a subtree per gate there made global routing overflow.
- Each clock gate is sized by the registers it drives: ICGx2 up to 4,
  ICGx3 up to 8, ICGx5 above. A gate drives its registers directly when
  they are at most 20 within a half perimeter of 35 um, or at most 16
  anywhere, and otherwise gets a subtree of its own.
- The tree builder works on the ``clk_core`` port net, the outputs of the
  three test clock muxes and the nets of the gates that need a subtree. Its
  leaves hold at most 16 registers within 25 um.
- Each macro clock pin gets a BUFx8 of its own, hung two tree levels above
  the nearest leaf of its old clock net. The climb passes only tree buffers,
  so a gated macro stays behind its gate. A macro input needs 50 ps of hold
  and the macro outputs launch the longest paths, so an early macro clock
  serves both.
- clk_core is delayed at its root, behind the port buffer, until its mean
  register latency is within half a delay buffer of the later of the two
  divided clocks' means. If the divided clocks are the early side, the
  delay goes ahead of the divider buffer instead.
- In shift, clk_core reaches the divided and ring trees through the test
  inputs of the muxes, which skip the divider. Those inputs hang, behind a
  buffer of their own, on the net of the root delay chain whose arrival is
  nearest that of the generated clocks, so shift keeps the balance of the
  functional mode.

The tree builder balances each tree net on its own, so the registers behind
the gates and the three synchronous trees arrive over a wide spread. A leaf
balance follows. Each leaf driver that drives registers only, and whose
registers arrive early on average, gets delay cells at its clock input up to
the 95th percentile of register latency over clk_core, clk_half and clk_qtr.
The cells are HB4xp67, HB3xp67, HB2xp67 and BUFx2, at 63, 48, 35 and 16 ps
as measured in place at SS, largest first, each overshooting by at most
8 ps. The balance runs twice. The clocking cells and the divider buffer are
never balanced as leaves. The trials behind this structure are in
``runs/cts-3.rst``.

After the tree the scan chains are stitched again. The registers of each
leaf stay together in the sweep, so only the links between leaves see the
skew of the tree. A lockup latch, clocked by the launching register's leaf,
goes where a chain changes clock, and a ``scan_out`` port without a buffer
gets one.

Timing repair
~~~~~~~~~~~~~

Every repair of functional timing holds ``scan_en`` low, as sign-off does.
Hold is repaired with the HB1xp67 to HB4xp67 delay cells, which are taken
off the dont-use list for the hold repairs only.

.. list-table::
   :header-rows: 1

   * - stage
     - repair
   * - after the tree
     - test port buffers, design rules, setup, functional hold
   * - shift repair
     - shift hold under the shift constraints, at FF with SS loaded, with
       ``scan_en`` left free
   * - global route
     - design rules, setup and functional hold on global-route parasitics,
       then antennas
   * - ECO after detailed routing, first session
     - under the shift constraints on extracted parasitics: buffers left
       without a driver by the tree are removed, clock nets whose register
       pins exceed 60 ps at SS get a buffer per group of sinks within 10 um,
       then shift hold with ``scan_en`` free
   * - ECO after detailed routing, second session
     - under the functional constraints: design rules with ``scan_en`` free
       and a 20% slew margin, setup with a 5 ps margin, functional hold, then
       hold with ``scan_en`` free. Unchanged cells stay in place.
   * - ECO routing
     - every signal net is routed again from a new global route, and the
       stage fails if a net of two or more pins is left without wires
   * - threshold swaps on the routed wires
     - cells on paths under 3 ps of setup take the SLVT flavour, cells on
       paths that miss hold (the capturing register aside) the next slower
       flavour; a swap that breaks the other check goes back. The flavours
       of a cell share their pin shapes, so no wire changes.
   * - swaps at sign-off's reading (``eco_close``)
     - one session at SS that reads the extraction before the constraints,
       as sign-off does, so that the port budgets count from the same
       reference registers: cells on paths under 2 ps of setup take the
       SLVT flavour, hold cells on them the next faster flavour, and on
       paths still failing the leaf clock cells take the next slower
       flavour on the capturing side or the next faster one on the
       launching side, port registers' leaves aside; sessions at TT and
       FF and under the shift constraints take back a swap on a path under
       1 ps of hold

The shift repair leaves ``scan_en`` free because the timer passes no clock
edge through a clock gate whose enable is held at 1, so with it held the
registers behind the gates would go untimed.

Where a chain passes between ring_clk and a core clock, the functional
constraints give the link the 800 ps bound of the ring handshake and no
hold check, in the flow and at sign-off. The link carries data only in
shift, but the timer still times the next scan input with ``scan_en`` low.
The bound is set from the launching clock to the scan inputs of the other
domain's registers, since a ``-through`` on the lockup latch's output
matches no path. In the shift constraints clk_core is the only clock.

Unit interfaces
---------------

All signals between ``queue``, ``sched`` and ``regs`` are in clk_core. A
*read port* is combinational and returns the array as written by edges
before the current cycle. A *registered* signal comes straight from a
flip-flop.

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - timing
   * - ``seg_valid``, ``seg_data``, ``seg_chan``, ``seg_sop``, ``seg_eop``,
       ``seg_bytes``
     - ingress
     - clk_qtr registers, loaded on each clk_qtr edge (valid low if nothing
       was taken). Bytes are already cleaned to 1 to 64. The queue writes
       segment 0 on the rise edge that ends phase 1 and segment 1 on the rise
       edge that ends phase 3.
   * - ``enq_ready``
     - queue
     - registered; high once the ``ctx_queue`` clear after reset is done
   * - ``crd_valid``, ``crd_chan``
     - queue
     - registered; change only on the clk_core edge where the phase becomes
       2, and carry the cells released in the four clk_core cycles before,
       slot 0 first. Ingress copies them to ``sw_crd_*`` on the next clk_qtr
       edge.
   * - ``s1_chan`` to ``s1_bytes_in``, ``s1_eops_in``, ``s1_mailbox``
     - sched, queue
     - read port, in S1
   * - ``s2_rec_a``, ``s2_rec_b`` to ``pos``, ``next``, ``link``
     - sched, queue
     - two read ports of the records, in S2
   * - ``rec_wr_valid``, ``rec_wr_cell``, ``rec_wr_next``
     - queue
     - high in the cycle whose ending edge sets ``record[cell].next`` to
       ``next`` and ``record[cell].link``. ``rec_wr_valid`` and
       ``rec_wr_next`` are registered. ``rec_wr_cell`` is the last EOP cell
       as it comes out of the ``ctx_queue`` read, so it settles late in the
       cycle and S3 only compares it with the passed record. S3 keeps a copy
       for one more cycle. When a pass empties the channel in the cycle of
       such a write, the queue writes the link and the mailbox both and
       clears ``empty``, so either way the scheduler finds the same head.
   * - ``pass_valid``, ``pass_chan``, ``pass_rec``
     - sched
     - registered on the S3 decision edge, high for one cycle. The queue
       treats it in that cycle, and an enqueue in the same cycle already
       sees its effect on ``empty``.
   * - ``burst_valid``, ``burst``
     - sched
     - the S4 register; pushed into the burst queue on the edge that ends
       the cycle
   * - ``bq_free_entries``, ``bq_free_cells``
     - queue
     - registered; count every burst pushed up to the previous edge. Pops
       count only once registered.
   * - ``rd_valid``, ``rd_data``, ``rd_tag``
     - queue
     - ``rd_data`` is the eight macro outputs; ``rd_valid`` and ``rd_tag``
       are clk_core registers that load on middle edges only. The packer's
       read register samples all of them on the next rise edge.
   * - ``pk_ready``
     - packer
     - clk_half register. When it is high in clk_half cycle k, the dequeue
       may read one cell in cycle k, and that cell is in the packer's read
       register in cycle k + 1. The packer must take every cell that
       arrives. Once the first cell of a burst is read, the dequeue reads the
       burst's other cells in the following cycles without a gap for as long
       as ``pk_ready`` stays high, because a gap inside a burst would close
       it.
   * - ``cfg``, ``cal_len_shadow``
     - regs
     - registered configuration
   * - ``swap_arm``
     - regs
     - one-cycle pulse when 1 is written to ``SWAP``
   * - ``swap_armed``, ``cal_active``, ``cal_ready``, ``cal_len_active``
     - sched
     - registered status
   * - ``cal_req``, ``cal_write``, ``cal_slot``, ``cal_wdata``
     - regs
     - held until ``cal_ack``
   * - ``cal_ack``, ``cal_rdata``
     - sched
     - one-cycle pulse with the read data; held back while a swap is armed
   * - ``req``, ``req_addr``, ``req_wdata``, ``req_write``
     - ring
     - ring_clk registers; the data is held while ``req`` is high and until
       ``ack`` has fallen again
   * - ``ack``, ``ack_rdata``, ``ack_status``
     - regs
     - clk_core registers; the data is held while ``ack`` is high and until
       the next access
   * - ``bytes_err``, ``frame_err``, ``overflow_err``, ``link_err``,
       ``free_cells``
     - ingress, queue
     - registered; the error signals are pulses that set sticky bits

``phase`` is the divider count as clk_core data. A clk_core cycle with an
even phase begins on a rise edge and ends on a middle edge. The clk_qtr cycle
begins on the rise edge where the phase becomes 0.

Register banks of 64 bits or more that load with an enable sit behind the
``clock_gate`` wrapper, whose test enable is ``scan_en``. So does each entry
of the per-channel and per-cell flip-flop arrays that is written as a whole,
since a hold mux on every bit would cost more cells than the array. The east output
register is the exception: it loads through a mux, so that ``pcs_ready`` sees
no clock-gate insertion delay in front of the output column.
