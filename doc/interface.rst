Interface of ilkn_tx
====================

This is what the neighbours of ``ilkn_tx`` see at its ports and registers.
A testbench can be written from it alone. The timing budgets of the ports
are derived with the other sizes and budgets of the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 250 MHz, asynchronous
   * - ``rst_n``
     - in
     - 1
     - async assert
     - reset of the clk_core, clk_half and clk_qtr domains, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async assert
     - reset of the ring slave, active low
   * - ``sw_valid``
     - in
     - 2
     - clk_qtr
     - segment s carries a cell
   * - ``sw_data``
     - in
     - 1024
     - clk_qtr
     - segment s in bits 512s+511:512s; byte k of a cell in bits 8k+7:8k
   * - ``sw_chan``
     - in
     - 16
     - clk_qtr
     - channel of segment s in bits 8s+7:8s
   * - ``sw_sop``
     - in
     - 2
     - clk_qtr
     - segment s is the first cell of a packet
   * - ``sw_eop``
     - in
     - 2
     - clk_qtr
     - segment s is the last cell of a packet
   * - ``sw_bytes``
     - in
     - 14
     - clk_qtr
     - bytes of segment s (1 to 64) in bits 7s+6:7s
   * - ``sw_ready``
     - out
     - 1
     - clk_qtr
     - the block takes cells
   * - ``sw_crd_valid``
     - out
     - 2
     - clk_qtr
     - credit slot s returns one cell credit
   * - ``sw_crd_chan``
     - out
     - 16
     - clk_qtr
     - channel of credit slot s in bits 8s+7:8s
   * - ``sw_qtr_phase``
     - out
     - 1
     - clk_core
     - copy of clk_qtr as data: rises on the clk_core edge where clk_qtr rises
   * - ``pcs_data``
     - out
     - 512
     - clk_half
     - word i in bits 64i+63:64i; word 0 is sent first
   * - ``pcs_ctrl``
     - out
     - 8
     - clk_half
     - word i is a control word
   * - ``pcs_valid``
     - out
     - 1
     - clk_half
     - the eight words are valid
   * - ``pcs_ready``
     - in
     - 1
     - clk_half
     - the PCS takes the words
   * - ``pcs_half_phase``
     - out
     - 1
     - clk_core
     - copy of clk_half as data: rises on the clk_core edge where clk_half
       rises
   * - ``rx_fc_valid``
     - in
     - 1
     - clk_half
     - an XON/XOFF slice from the NPU for our channels
   * - ``rx_fc_slice``
     - in
     - 4
     - clk_half
     - the slice: channels 16 x slice to 16 x slice + 15
   * - ``rx_fc_xon``
     - in
     - 16
     - clk_half
     - bit j: channel 16 x slice + j is XON (1) or XOFF (0)
   * - ``rx_st_valid``
     - in
     - 1
     - clk_half
     - a slice of local receive status to send in-band
   * - ``rx_st_slice``
     - in
     - 4
     - clk_half
     - the slice
   * - ``rx_st_xon``
     - in
     - 16
     - clk_half
     - bit j: receive channel 16 x slice + j is XON (1) or XOFF (0)
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte from the upstream node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ``ring_in_data`` carries a frame byte
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte to the downstream node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ``ring_out_data`` carries a frame byte
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift: every clock is clk_core
   * - ``scan_en``
     - in
     - 1
     - clk_core in shift
     - shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - clk_core in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core in shift
     - chain outputs (tied low in the RTL, connected by the flow)

West: cells and credits
-----------------------

A cell is taken on a clk_qtr edge where ``sw_ready`` and ``sw_valid[s]`` are
high. The switch core sends a cell only if it holds a credit for its channel.
Segment 0 is enqueued before segment 1, so two segments of one channel in one
cycle keep their order. Data bytes past ``sw_bytes`` are not sent.

The checks below count a fault and let the cell through, so the queue stays
consistent:

- ``sw_bytes`` of 0 or above 64, or below 64 on a cell without EOP: status
  bit ``BYTES_ERR``; the cell is stored as 64 bytes;
- SOP on a channel inside a packet, or no SOP on a channel between packets:
  status bit ``FRAME_ERR``; the packet boundaries follow EOP alone;
- a cell with no free buffer cell (a credit fault): status bit
  ``OVERFLOW_ERR``; the cell is dropped.

``sw_crd_valid[s]`` returns one credit for channel ``sw_crd_chan[8s+7:8s]``
on each clk_qtr edge where it is high. Up to two credits return per clk_qtr
cycle, in the order the cells were freed, slot 0 first. Credits are returned
regardless of ``sw_ready``. Every cell is freed once it has been read from
the buffer, the last cell of a channel too, so a channel whose cells have
all been sent on the east has every credit back, and ``FREE`` reads 256 when
no cell is in the block. A cell's credit is on ``sw_crd_*`` no later than the
first clk_qtr edge on or after the clk_half edge that puts the cell's first
word at the east pins. After ``rst_n`` all credits are void: the switch
core reloads them when ``sw_ready`` rises.

The switch core must hold its credits by this rule, with T =
ceil((64 x BurstMax + BurstMin) / 64) cells, the eligibility threshold:

- every channel in use holds at least T credits, at the largest ``BURST``
  setting in force while it holds credits;
- no channel holds more than 255 credits;
- all channels together hold at most 256 credits, counting those of
  channels no longer in use that have not come back yet.

Within these sums credits may move from channel to channel at any time.

East: words to the PCS
----------------------

Eight words leave on each clk_half edge where ``pcs_valid`` and
``pcs_ready`` are high. While ``pcs_ready`` is low the outputs hold. After
the clk_half domain leaves reset ``pcs_valid`` stays high, and every slot
without data carries an idle control word.

A data word carries eight packet bytes, byte k of the word in bits
8(7-k)+7:8(7-k) (the first byte in the top bits). The last data word of a
packet carries ``bytes mod 8`` bytes (8 if zero) in its top bytes, the rest
zero.

Control word (``pcs_ctrl[i]`` = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62
     - type: 1 burst control word, 0 idle control word
   * - 61
     - SOP: the burst that starts here begins a packet
   * - 60:57
     - EOP format of the data segment that this word closes: 0000 no EOP,
       1xxx EOP with xxx valid bytes in its last word (000 = 8)
   * - 56
     - reset calendar: this word carries flow-control slice 0
   * - 55:40
     - in-band flow control, bit j = receive channel 16 x slice + j is XON
   * - 39:32
     - channel of the burst that starts here (0 in idle words)
   * - 31:24
     - 0
   * - 23:0
     - CRC24

The CRC24 uses the polynomial x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 +
x^8 + x^6 + x^5 + x + 1 (0x328B63). It is preset to all ones at the word after
each control word, covers every data word since then and this control word
with its CRC field as zero, bit 63 of each word first, and the result is
inverted.

Stream rules that a receiver can check:

- every data word belongs to a burst opened by a burst control word;
- a burst carries data of one channel and one packet; all bursts of a packet
  but the last carry a whole number of 64-byte cells, at most BurstMax cells;
- with BurstMin > 0, every burst of a packet of at least BurstMin bytes
  carries at least BurstMin bytes;
- burst control words are at least BurstShort bytes apart, counted from the
  first byte of one to the first byte of the next;
- at most ``BURST_STARTS`` burst control words in one cycle;
- the packets of each channel come out whole and in the order they went in;
- no burst starts on a channel that was XOFF at the decision (see the
  collision table).

In-band flow control slices go out in order 0, 1, to 15, one a control word,
burst or idle. The first control word after ``rst_n`` carries slice 0. The
status bits come from ``rx_st_*``: a slice taken on a clk_half edge is used
by every control word that reaches the output register from the second
clk_half edge after it. The status resets to all XON.

``rx_fc_*`` updates the XON state of our channels 16 at a time. The state
resets to all XON.

With the calendar naming one channel in every slot, ``pcs_ready`` high and
the block idle, a one-cell packet taken as segment 0 on clk_qtr edge E has
its burst control word at the pins from the clk_half edge 16 clk_core
periods after E at the latest, or 18 periods after E when it is taken as
segment 1. The same bounds hold for the cell that makes a channel eligible
by cut-through. Counted from the calendar slot, the path takes 16 clk_core
cycles at the worst phase, which is the most allowed.

North: register ring
--------------------

A frame is seven bytes on consecutive ring_clk edges with valid high, and a
frame may follow the one before it on the next edge. Its bytes are:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bits 7:6 type (01 read request, 10 write request, 11 response, 00
       reserved); bits 5:4 status in a response (00 done, 01 no such
       register, 10 rejected); bits 3:0 hop count, 0 in a response
   * - 1, 2
     - register address, high byte first
   * - 3 to 6
     - data, high byte first (write data, read data in a response, zero in a
       read request)

- A request with hop count 0 is for this node. The slave takes it off the
  ring, carries it out, and sends a response frame with the same address,
  the read data (or the write data for a write) and the status.
- A request with a hop count above 0 is forwarded with the count lowered by
  one, two ring_clk cycles late (a byte sampled on edge n is on
  ``ring_out_data`` from edge n + 1). Responses and reserved frames are
  forwarded unchanged.
- The ring carries one access at a time. A frame that starts while this node
  is busy with its own access is dropped, up to the edge given under
  Response time.
- A node drops a frame cut short (valid low before seven bytes) that is
  addressed to it. A cut-short frame that it forwards goes out as far as it
  came in.
- While ``ring_rst_n`` is low, ``ring_out_valid`` is low and input bytes are
  ignored. An access in flight is abandoned and answers nothing. Its write
  is carried out completely or not at all.

Response time
~~~~~~~~~~~~~

The request crosses into clk_core through two flip-flops on clk_core, and
the acknowledge comes back through two flip-flops on ring_clk. Let L be the
ring_clk edge that takes the last byte of a request for this node. The
request to clk_core rises on edge L + 2, and for every register but
``CAL[n]`` the acknowledge rises on the fourth clk_core edge after it. The
first byte of the response is on ``ring_out_data`` from ring_clk edge a + 3,
where a is the first ring_clk edge after that clk_core edge.

At 1.125 GHz and 250 MHz the four clk_core edges fall within one ring_clk
period, so the response starts on edge L + 6. With a slower clk_core it
starts later, on edge L + 7 for a clk_core period of 1.6 ns, for example. In
a simulation without delays every synchronizer takes the first edge after
its input changes. In silicon each of the two may take one edge more of its
clock, so a response can start up to two ring_clk edges later than this
rule gives. An access to ``CAL[n]`` takes two clk_core cycles more than
another register, and waits while a swap is armed.

The request falls on edge a + 2 and the acknowledge on the third clk_core
edge after that. A new frame is taken or forwarded when its first byte is
sampled on edge a + 9 or later, which puts the last response byte on
``ring_out_data``, and on edge b + 2 or later, where b is the first ring_clk
edge after the acknowledge falls. An earlier frame is dropped. In silicon
the acknowledge synchronizer may take one edge more, so the edge b + 2 can
be b + 3.

First frame after ``ring_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We number the ring_clk edges from the first one that samples ``ring_rst_n``
high (edge 1), and call F the first ring_clk edge that samples it low. The
reset synchronizer releases the slave after edge 2. The slave then ignores
its input until ``ring_in_valid`` is low and it sees the acknowledge of the
clk_core handshake low. A frame whose first byte is sampled on edge N is
taken when both of these hold:

- N is 3 or more;
- if the reset abandoned an access, edge N - 2 comes after the third clk_core
  edge after F.

An access is abandoned when ``ring_rst_n`` falls after the last byte of a
request for this node and before the node could take a new frame. The reset
drops the request on edge F, and the acknowledge then falls by the third
clk_core edge after F. The rule is exact when the acknowledge is up at the
second clk_core edge after F, and it errs on the safe side otherwise. A frame
that starts before the edge that the rule allows may be dropped whole, and
then answers nothing.

At 1.125 GHz the three clk_core edges take 2.7 ns, well within a reset of
the minimum length, so the first frame can start on edge 3 in every case.
With clk_core at 16 ns they take up to 48 ns, and after a minimum-length
reset that abandoned an access the rule allows edge 8 to 11, depending on
the phase of the two clocks.

In a simulation without delays every synchronizer takes the first edge after
its input changes. In silicon each of the three (reset, request and
acknowledge) may take one edge more of its clock, so N must then be at least
4, and edge N - 3 must come after the fourth clk_core edge after F.

Registers
---------

Registers are 32 bits at word addresses. A read of an unused address returns
zero with status 01, and a write there is ignored with status 01. Bits
outside the fields are ignored on write and read as 0, and the legality
checks look at the fields alone. A write to a read-only register or field
changes nothing. A write to ``ID`` or ``FREE`` is answered 00, and the
read-only fields of ``CAL_CTRL`` and ``CAL_LEN`` play no part in the status.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x494C4B01
     - block identifier
   * - 0x0004
     - ``CAL_CTRL``
     - RW
     - 0
     - bit 0 ``SWAP``: write 1 to arm a swap, reads 1 while armed; bit 1
       ``ACTIVE`` (RO): which macro is active; bit 2 ``READY`` (RO): a swap
       has completed since reset. Before the first swap after reset every
       cycle is a wrap, so that swap is done as soon as it is armed and the
       scheduler's own context clear, 128 clk_core cycles from the end of
       its reset, is done.
   * - 0x0008
     - ``CAL_LEN``
     - RW
     - 0x00000100
     - bits 8:0 length for the next swap, 1 to 256, as written (a swap
       leaves them); bits 24:16 (RO) active length
   * - 0x000C
     - ``BURST``
     - RW
     - 0x00040404
     - bits 3:0 BurstMax in cells, 2 to 15; bits 12:4 BurstMin in bytes;
       bits 19:16 BurstShort in 8-byte words, 4 to 8
   * - 0x0010
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``BYTES_ERR``, 1 ``FRAME_ERR``, 2 ``OVERFLOW_ERR``, 3
       ``CFG_ERR``, 4 ``LINK_ERR``. A fault of a cell (``BYTES_ERR``,
       ``FRAME_ERR`` or ``OVERFLOW_ERR``) sets its bit within 8 clk_core
       cycles of the clk_qtr edge that takes the cell.
   * - 0x0014
     - ``FREE``
     - RO
     - 256
     - bits 8:0 free buffer cells
   * - 0x0400 + 4n
     - ``CAL[n]``
     - RW
     - undefined
     - slot n of the shadow calendar, n = 0 to 255: bit 8 valid, bits 7:0
       channel

The ``BURST`` reset value is BurstMax 4 cells, BurstMin 64 bytes and
BurstShort 4 words (32 bytes). A write to ``BURST`` with BurstMax below 2,
BurstMin above 64 x floor(BurstMax / 2) or BurstShort outside 4 to 8 is
rejected as a whole: the register keeps its value, ``CFG_ERR`` is set and
the response status is 10. A write of 0 or above 256 to the length is
rejected the same way.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - enqueue and dequeue on one channel in one clk_half cycle
     - both happen. The dequeue reads only cells that the scheduler counted,
       which were enqueued at least five clk_core cycles earlier, so it never
       reads a link being written. When the cell read is the last one of the
       channel, it is freed and the new cell starts a new list, whether the
       enqueue came in the same cycle or later. Every cell comes out once
       and in order, and the credit of the cell read returns as usual.
   * - link table or context read of a word being written on the same edge
     - the read data is never used. Reads and writes of ``ctx_queue`` and
       the link table fall on edges of opposite parity, so they never meet.
       A ``ctx_sched`` read can meet a writeback on its own edge, and the
       scheduler then takes the word from the newest of the four writebacks
       in flight to that word.
   * - two segments of one channel in one clk_qtr cycle
     - segment 0 is enqueued first, and the enqueue of segment 1 sees the
       context and counts that segment 0 left, so the two cells keep their
       order.
   * - ring write to the shadow calendar while a swap is armed
     - the write waits until the swap is done, and then goes to the new
       shadow (the calendar that was active). Reads of ``CAL[n]`` wait the
       same way.
   * - ring write to ``CAL_CTRL.SWAP`` while a swap is armed
     - no change; the swap stays armed once. A ``SWAP`` write that meets the
       swap arms nothing either, so the next swap must be armed only once
       ``SWAP`` reads 0.
   * - ring write to ``CAL_LEN`` while a swap is armed
     - the write takes effect at once, and the swap installs the length that
       ``CAL_LEN`` holds at the calendar wrap, so ``CAL_LEN`` must be written
       only while ``SWAP`` reads 0.
   * - W1C of a ``STATUS`` bit in the clk_core cycle of a new fault of that
       bit
     - the bit stays set. A ``BYTES_ERR`` fault comes from a clk_qtr
       register and is seen in four clk_core cycles, and a W1C in any of
       them leaves the bit set.
   * - configuration write while the scheduler reads it
     - ``BURST`` is one register, so every decision uses the old or the new
       values as a whole. The new values apply from the first decision that
       reaches S3 two clk_core cycles after the write. A packet in progress
       when ``BURST`` changes may end with one burst below the new BurstMin.
       The switch core sizes every channel's credits for the largest T that
       it will configure, since a channel whose credits fall below the new
       T mid-packet can stall for good. A new BurstShort applies to the
       burst control words that the packer places in the clk_half cycles
       that start after the write. Burst control words placed before keep the
       old spacing to the next one, also across a ``pcs_ready`` stall.
   * - XON/XOFF slice for the channel being decided
     - a decision uses the XON bit read in its S1. A slice taken on a clk_half
       edge applies to decisions whose S1 comes at least two clk_core cycles
       later. A burst may thus start up to five clk_core cycles after its
       channel went XOFF, and never later.
   * - two XON/XOFF slices of one index in one clk_half cycle
     - not possible: one slice a cycle.
   * - ring access during ``rst_n``
     - the slave takes the frame; the access waits and is carried out after
       ``rst_n`` ends, on reset values.
   * - ring access during ``ring_rst_n``
     - input bytes are ignored; an access in flight is abandoned and its
       write is done completely or not at all.
   * - access in the first cycle after a reset ends
     - ``sw_ready`` is low until the context clear is done, so no cell is
       lost; ``pcs_ready`` may be high from the first cycle; the first ring frame
       after ``ring_rst_n`` is taken as "First frame after ``ring_rst_n``"
       states.
