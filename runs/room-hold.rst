Room hold with long packets
===========================

We measured the cell throughput of the other channels while one channel
holds the room of the burst queue, at BurstMax 13, 14 and 15. The
specification gives the holder a bound (its burst within 66 clk_core cycles
of taking the hold) but promises no figure for the other channels, so the run
measures and reports and asserts no bound. It is not one of the bench runs in
``design.json``, and it fails only when it sees no round with the hold
standing.

Setup
-----

- Calendar of 256 slots: slot 0 is channel 100 (the holder), slots 1 to 255
  go to channels 101 to 108 in turn. One calendar round is 256 clk_core
  cycles, so a refusal of the holder leaves its hold standing for a round.
- BurstMin 0, BurstShort 4 words, credits shared equally (28 per channel).
- Packets of 2,048 to 9,600 bytes on every channel, two queued per channel,
  ``pcs_ready`` high throughout.
- 4,000 clk_core cycles of warm-up, then 200 rounds measured at the east
  pins, then a drain with the usual end checks.

The hold is not visible at the ports. A refused holder wins one round later,
so the round before each holder burst that follows a round without one is
taken as a round with the hold standing. We count the cells of the other
channels at the pins in the 256 clk_core cycles before that burst control
word. This is exact to the spread of the burst latency, a few cycles a
round. The last column leaves out the first 80 cycles of each such round,
while the queue still drains the cells that were in it when the hold was
taken.

Run: ``make bench``, then ``build/bench/ilkn_tx_tb +test=roomhold
+period_ns=0.88889``, on commit cd034f3 with the bench change that adds the
``roomhold`` test. It takes about 30 s.

Results
-------

Rates are cells of the other channels per 1,000 clk_half cycles.

.. list-table::
   :header-rows: 1

   * - BurstMax
     - holder bursts
     - longest holder wait (rounds)
     - hold rounds
     - all 200 rounds
     - hold rounds
     - hold rounds, after 80 cycles
   * - 13
     - 5
     - 96
     - 4
     - 990
     - 994
     - 994
   * - 14
     - 10
     - 39
     - 9
     - 988
     - 995
     - 994
   * - 15
     - 5
     - 54
     - 4
     - 990
     - 984
     - 985

The run prints these as ``FIGURE roomhold13_others_held_per_kcycle 994`` and
so on. While the hold stands, another channel wins only when the queue keeps
room for two BurstMax bursts, which leaves 5, 3 and 1 cells of the 31 at
BurstMax 13, 14 and 15. At 13 and 14 that covers the time from a win to its
first read, and the other channels lose nothing. At 15 a gap of about one
cell follows many of their bursts, and they keep 98.4% of the cell rate.

The holder starves
------------------

The holder sent only 5 to 10 bursts in 200 rounds, and waited up to 96
rounds (about 24,600 clk_core cycles) between two of them. The other eight
channels are refused for room in turn and pass the hold among themselves, so
at the holder's slot the hold usually belongs to one of them. The holder is
then refused without taking the hold, and it waits for a round in which its
slot finds the hold free. The bound of the specification ("Burst queue
stall") runs from the edge on which the holder takes the hold, and nothing bounds the time until it
does. The clocked runs of the message model have two channels, so they
cannot show this case.

To confirm the cause we built a copy of the testbench top, outside the
repository, that reads the scheduler's hold register. In the same run every
hold of channel 100 lasted exactly one round (256 cycles), and the other
channels held the room in about 61% of all cycles. The RTL was not changed.
This stays open: it needs a change to the hold rule, and that change needs a
design review.

Not covered
-----------

- One seed and one calendar length. Shorter calendars, a holder with more
  than one slot, BurstMin above 0, ``pcs_ready`` stalls and XOFF of the
  holder were not run.
- The hold rounds are inferred from the holder's bursts at the pins, and
  the count of hold rounds (4 to 9 a setting) is small.

Claims (commit 950d9af)
-----------------------

The hold rule now keeps a claim for every channel refused for room and
grants the hold to the claims in channel number order from the last
holder (doc/spec.rst, "Burst queue stall"). Two bench runs require the
holder's bursts within the stated bound, counted from the ports:
``roomhold`` above, and ``starvecal``, with a 220-slot calendar that gives
the holder (channel 250) slot 0 and eight busy channels (251 to 255 and 0 to
2) the other 219, 34 and 27 credits, and 2,880-byte packets without end.
The bench cannot see the first refusal, so each wait starts when the
holder's next burst can be decided or its last burst reached the PCS, and
the bound adds a round to the first decision, stretches the 66-cycle drain
by 9/8 for cells of nine words and adds the pin latency: 3,286 cycles in
``starvecal`` and 3,682 in ``roomhold`` (2,880 and 3,240 in the
specification's terms).

Both runs were built with the bench of 44a60ea, once on the RTL of that
commit and once on the RTL of 950d9af, in scratch build folders, at
``+period_ns=0.88889``:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - longest holder wait (cycles)
     - holder bursts
     - result
   * - ``starvecal``
     - 44a60ea
     - 65,687 (298.6 rounds)
     - 1
     - fail, "no burst for 3287 clk_core cycles since it could be decided,
       bound 3286"
   * - ``starvecal``
     - 950d9af
     - 668 (3.0 rounds)
     - 133
     - pass; holder 60 and others 930 cells per kcycle
   * - ``roomhold``, BurstMax 13 / 14 / 15
     - 44a60ea
     - 24,576 / 11,534 / 13,822
     - 5 / 10 / 5
     - fail, 16 misses
   * - ``roomhold``, BurstMax 13 / 14 / 15
     - 950d9af
     - 534 / 538 / 540
     - 100 each
     - pass

On 44a60ea's RTL ``starvecal`` also fails at ``BURST_STARTS`` 2 and 3, with
one or two holder bursts and waits of about 65,000 cycles, and the new RTL
passes there. ``starve15``, ``starve8`` and ``starvewide`` pass on both
(18, 40 and 76 cycles on the new RTL). Both checks were seen to fail on a
bound forced to 400 cycles.

What these runs leave open:

- The traffic never comes near the bound (668 of 3,286 cycles, 780 from one
  random start), so a grant order that is wrong but still ends within about
  14 rounds would pass.
- The bench's bound is about 400 cycles looser than the specification's,
  for the terms it cannot see at the ports.
- In both runs the holder always has cells waiting, so every wait after the
  first starts at its previous burst.
- The bounds of ``starve15``, ``starve8`` and ``starvewide`` (94 and 103
  cycles) leave no time for a hold of the other channel when the long
  channel claims. They pass, but the specification now allows up to about
  3 x 70 cycles from the claim in that setup.
- ``holdsweep``'s top windows put the holder in the last slot (review case
  H1) for channels 248 to 254 only, and swap each calendar in while a hold
  stands. The bench can't see at the ports whether a swap met a taken
  hold. No run has a swap take the holder out of the calendar, and channel
  255 gets no top window.

Hold across calendar swaps
--------------------------

With two 256-slot calendars swapped at every wrap, one naming the holder H
in slot 60 and one naming a busy channel there, the rule of 950d9af starved
H. H's refused decision in the first calendar cleared the wrap record, the
wrap at the end of that round set it, and the wrap at the end of the
second calendar's round dropped the hold just before H's slot came back.
H was then refused behind the next holder and only left a claim, and a
grant that reached H after its slot was dropped in the same way. The rule
now keeps a bit per calendar macro, "may name H", and drops the hold at a
wrap that ends a whole round without H only when neither bit is left or on
the third such round in a row (doc/spec.rst, "Burst queue stall").

The bench run ``swaphold`` has that traffic: BurstMax 15, eight busy
channels (62, 231, 90, 61, 193, 19, 103, 97) in turn in both calendars, H =
244 in slot 60 of the first only, 34 credits for H and 27 for each of the
others, 2,880-byte packets without end, and a ring master that arms a swap
again as soon as it reads ``SWAP`` at 0, for 258 rounds. A second window has
H = 199 in slot 17 among channels 217, 246, 194, 22, 44, 18, 100 and 34,
for 64 rounds. Each wait of H must end within the specification's
3,496 cycles plus the terms that the ports hide, 4,194 cycles, and the
ring's swaps must come at every wrap.

The run was built once on the RTL of 19a131e and once on the working tree
of this change, in scratch build folders, at ``+period_ns=0.88889``:

.. list-table::
   :header-rows: 1

   * - RTL
     - window
     - H bursts
     - longest wait of H (cycles)
     - others' cells per kcycle
     - result
   * - 19a131e
     - H = 244, 258 rounds
     - 0
     - 65,783 (257.0 rounds)
     - 985
     - fail, "channel 244 sent no burst in 258 rounds"
   * - 19a131e
     - H = 199, 64 rounds
     - 4
     - 14,295 (55.8 rounds)
     - 961
     - fail, "no burst for 4195 clk_core cycles"
   * - this change
     - H = 244, 258 rounds
     - 64
     - 1,044 (4.1 rounds)
     - 956
     - pass
   * - this change
     - H = 199, 64 rounds
     - 17
     - 1,034 (4.0 rounds)
     - 938
     - pass

The ring saw 257 swaps in 258 rounds, 180 to 271 cycles apart; the first
wrap passes before the first arm lands. The whole bench passes with the
run in it (``+test=forward,swaphold``, about 20 s of the bench's 150 s).
The calendar writes run with clk_core at 125 MHz, as in the other swap
runs, and the swaps and the traffic at 1.125 GHz.

Three windows on the same bench line cover rows of the rule's review
(doc/design_review.rst), and a fourth the drop when neither macro may name
the holder. Each was seen to fail once on a bad input, in a
scratch build folder:

.. list-table::
   :header-rows: 1

   * - window
     - case
     - bound, specification / from the ports (cycles)
     - longest wait here
     - bad input and its result
   * - ``swapmoved`` (S1)
     - C and eight busy channels in slots 0 to 8 of A, the busy channels in
       slots 247 to 255 of B, the other slots empty, a swap at every wrap
     - 9 x (511 + 68) + (512 + 68) = 5,791 / 6,489
     - 4,096
     - the bound taken with every hold at L + 68 (3,682 from the ports):
       10 misses
   * - ``swapcapped`` (S6)
     - H claims and leaves both calendars; every round the ring writes a
       slot naming H into the shadow and overwrites it about 35 cycles
       later; C and two busy channels in every calendar; clk_core at
       400 MHz so that the ring's three accesses fit in a round
     - 2 x 1,092 + 3 x 324 = 3,156 / 3,553
     - 1,038
     - RTL without the third-round drop: the assertion that no hold outlasts
       three whole rounds fires; with that assertion also removed, C waits
       4,852 cycles
   * - ``swapgrowth`` (S3)
     - CAL_LEN 128, then 256; the macro that ran at 128 names H in slot 200;
       H holds when it comes back; clk_core at 125 MHz so that a CAL_LEN
       write and an arm fit in a 128-slot round
     - 1,042 / 1,141
     - 982
     - RTL without the bit set by a longer calendar: no burst of H in 2,141
       cycles
   * - ``swapdrop`` (the drop when neither bit is left)
     - H runs one round at slot 0 in eight episodes, in each macro in turn,
       then is written out of both calendars; Z, one channel above H, asks
       from the next round on; two busy channels; clk_core at 400 MHz
     - H gives the hold up less than 3L + 5 cycles after its grant; Z at
       the pins within 992 cycles of the answer that put H in
     - 922
     - RTL with the bit of macro 1 (or of macro 0) never cleared: Z waits
       1,152 to 1,180 cycles in the four episodes of that order

With the four windows the bench line ``+test=forward,swaphold,swapmoved,
swapcapped,swapgrowth,swapdrop`` takes about 47 s, against about 16 s with
``swaphold`` alone.

What these runs leave open:

- In ``swaphold`` the longest wait, about 1,040 cycles, is a quarter of
  the bound, so a grant order that is wrong but still ends within about
  16 rounds would pass.
- ``swapcapped`` catches a hold that never ends only because C's chance
  wins beside such a hold come less often than its bound allows, with a
  margin of about 1,300 cycles at the run's one seed. The hold itself is
  not visible at the ports.
- ``swapcapped`` and ``swapgrowth`` run clk_core below 1.125 GHz, since the
  ring's accesses would not fit in a round at full speed.
- ``swapgrowth`` is one fixed sequence.
- ``swapdrop`` passes with about 70 cycles to spare and catches a bit
  that never clears by at least 160. It relies on the ring's answer coming
  10 to 25 cycles after the swap at 400 MHz, and its check that H is
  granted inside its own round has 10 cycles of slack.


Parked holds
------------

With calendar A in for one round at a time and B for three to five, a
channel H in one slot of A only got no burst under the rule of 9cc9f27. H's
decision in A was refused behind another holder, H was granted the hold
after its slot in the same round of A, the first whole round of B cleared
B's bit and the third dropped the hold by the round count just before A
came back. H's next decision was refused behind the next holder, and so on.
The rule now parks such a hold for the macro that may still name H, and H
takes it back while the swap that brings that macro in is armed, from a
granted holder too, which is put aside and resumes afterwards
(doc/spec.rst, "Burst queue stall").

The bench run ``swapreturn`` has that traffic: BurstMax 15, BurstMin 0,
BurstShort 4 words; calendar A names the eight busy channels 84, 233, 181,
188, 247, 144, 210 and 81 in turn and H = 129 in slot 9, calendar B the
same with 233 in slot 9; 34 credits for H and 27 for each of the others;
2,880-byte packets without end, two cells offered on every clk_qtr edge in
a fixed round-robin order; ``pcs_ready`` high and every channel XON. The
ring master, at 250 MHz, swaps B in, waits 512 to 1,023 clk_core cycles,
swaps A in and at once arms the swap back to B, so A runs one round and B
three to five. Over 70,000 clk_core cycles each wait of H, from the edge on
which its next burst is ready, must end with a win in the round of A that
the first early swap after the claims' bound opens, with the bound's terms
that the ports hide added (doc/spec.rst gives 10,920 + 2P cycles to take
the hold for this case).

The bench was built once on the RTL of 9cc9f27 with this run added and
once on the working tree of this change, in scratch build folders, at
``+period_ns=0.88889`` (``make bench``, whole bench line
``+test=forward,swaphold,swapmoved,swapcapped,swapgrowth,swapdrop,
swapreturn``):

.. list-table::
   :header-rows: 1

   * - RTL
     - H bursts
     - others' bursts
     - rounds of A (early swaps)
     - longest gap of H (cycles)
     - smallest margin to the deadline (cycles)
     - result
   * - 9cc9f27
     - 0
     - 2,302
     - 53 (30)
     - 70,000 (the window)
     - none met
     - fail, "channel 129: no burst by edge 319312, bound 264757"
   * - this change
     - 26
     - 2,276
     - 54 (34)
     - 3,328
     - 9,283
     - pass

On this change the other channels carried 975 cells per kcycle and H 11,
and each of H's 26 bursts reached the pins 13 to 58 cycles after its slot.
All other lines of ``make bench`` pass on this change, and the 9cc9f27 build
fails only this line. The message model reaches the same case at its size:
CONFIG 19 (the rule before) fails with channel 2 refused past its bound,
and CONFIG 20 (park and return) passes (doc/models.rst, M7).

What this run leaves open:

- P, the clk_half cycles with ``pk_ready`` low, is estimated from the
  burst control words at the pins, and the wraps are located from the first
  swap to within 15 edges.
- The wait starts from the holder watch's model of when H's next burst is
  ready, not from the RTL's claim.
- The bound is loose for this traffic: the longest gap, 3,328 cycles, is
  about a third of the 9,283-cycle margin left at the tightest deadline,
  so a slower order of returns that still ends within the bound passes.
- Only the deadline of the win is checked, not the edge of the return.
- The traffic meets the 322 + 2P-cycle condition of an early swap by
  construction (the swap back to A is armed 512 cycles or more after B
  comes in); the run does not vary it.
- One seed, and only one channel is ever parked. The m + 1 swaps of
  several channels parked for one macro are not measured by any run.

The run ``swapparked`` is a directed sequence at the end of the swap line, at
clk_core 8 ns so that the ring master can arm each swap at a chosen slot.
Calendar B is empty and A names X (40) twice, T (100), G (101) and P
(102), with one-burst packets at BurstMax 15. T and G are refused behind
X, are granted in turn and park for A. At the next armed swap to A both
are parked, T returns and G does not (design review P3). T has been
written out of A meanwhile, so its returned hold drops for good (P4). G
is granted while parked and is then written out of A, and drops the
hold. P parks later, and at the next early swap, with no other channel
parked for A, it must win in the round that the swap opens:

::

    FIGURE swapparked_watched_slot_to_pins_cycles 40
    FIGURE swapparked_watched_bound_cycles 96
    FIGURE swapparked_early_arm_before_wrap_cycles 130
    FIGURE swapparked_early_wrap_after_park_cycles 497

The sequence runs three times from reset: with T = 100 and G = 101 and A
in calendar macro 0, then with T = 143 and G = 127 with A in macro 0 and
in macro 1, each pass with the same figures. It takes about 9 s. A stale
parked bit (the clear at a grant or at a return stuck off) makes a channel
take the returned hold at the swap, and P's burst then comes 554 cycles
after its slot: scratch copies of the RTL with either clear removed for
every channel fail the first pass, and the sign-off mutants of one
instance fail the pass that uses their channel and macro
(runs/mutants.rst). It is one scripted sequence, exact to the round, so a
legal change of the grant, park or scan timing would need the sequence
derived again, and a lost clear on another channel than those used is
caught only where the whole design has it.
