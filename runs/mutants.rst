Mutants
=======

``signoff run signoff/ilkn_tx.toml --only mutants,coverage`` at commit
5183e45 (BURST_STARTS 2 at the time; the draw follows the RTL text):
coverage passed, and the bench caught 25 of 30 mutants over all modules
(85% needed) and 16 of 20 in control logic (70% needed). The run took 429 s.

Survivors, each still to be answered by a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 6
     - ``queue_buffer.sv:63``
     - ``rd_tag[13]`` inverted
   * - 18
     - ``sched_xon.sv:38``
     - XON bit of channel 180 stuck at XOFF
   * - 23
     - ``sched_decide.sv:154``
     - ``~left_full`` stuck at 1 in the shortened-burst rule
   * - 28
     - ``sync_2ff.sv:17``
     - second stage of the ring request synchronizer on the falling edge
   * - 29
     - ``sched_subtract_two.sv:21``
     - bit 5 of the cut-through threshold stuck at 0
   * - 91 (control)
     - ``queue_decode.sv:17``
     - mailbox write select of channel 248 stuck at 1
   * - 93 (control)
     - ``ring.sv:85``
     - ``tx_count != 7`` stuck at 1
   * - 102 (control)
     - ``sched_calendar.sv:82``
     - reset term of ``access_taken`` stuck
   * - 103 (control)
     - ``queue_decode.sv:17``
     - count write select of channel 81 inverted

Better tests
------------

The bench then gained traffic on every channel with a check that each XON
channel gets its bursts, BurstMin and BurstMax pairs where the shortened
split matters, cut-through thresholds with BurstMin off a multiple of 64,
ring responses checked field by field, and a calendar access right after
reset. The same draw then gave 28 of 30 caught over all modules and 19 of 20
in control logic (one proved equivalent), in 314 s, and every bench run still
passes. Mutants 6 (a tag bit of the read register) and 28 (the ring request
synchronizer's second stage on the falling edge) still survive; the second
shifts a synchronizer by half a clk_core cycle, which a zero-delay simulation
at these clock ratios cannot see at the ports.

After the held-cell fix
-----------------------

The queue change of commit 9ad6606 (every cell freed on its read) moved
the draw, since the mutants are drawn from each expression's own text. On
that commit the benches caught 26 of 30 over all modules and 18 of 20 in
control logic, in 332 s, with every bench run passing and coverage at its
bar. Six mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 0
     - ``queue_records.sv:83``
     - the clear of a record's link stuck at 1
   * - 5
     - ``queue_buffer.sv:63``
     - bit 13 of the read tag inverted
   * - 6
     - ``queue_dequeue.sv:281``
     - the allocation clear of ``linked`` for cell 127 stuck at 0
   * - 28
     - ``sync_2ff.sv:17``
     - the ring request synchronizer's second stage on the falling edge
   * - 95 (control)
     - ``queue_burst_fifo.sv:64``
     - the start patch of burst-queue slot 7 stuck off
   * - 103 (control)
     - ``sched_calendar.sv:82``
     - the clk_core reset term of ``access_taken`` stuck at 0

These are open for better tests (signoff/pending). Mutant 95 needs eight
bursts of one channel waiting when its start is handed over, and mutant 6 a
reuse of cell 127 whose stale link flag would be read.

After stage C
-------------

Commit f19c607 (calendar stage C, the S2 head-record select on registered
candidates, and the delayed count and record writes) moved the draw again.
With the bench as it stood, the RTL of that commit gave 25 of 30 over all
modules, below the bar of 26, and 18 of 20 in control logic. Mutants 96 and
104 are 95 and 103 of the run before, renumbered by the draw. Seven mutants
survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 0
     - ``queue_records.sv:83``
     - the clear of a record's link stuck at 1
   * - 5
     - ``queue_buffer.sv:63``
     - ``rd_tag[13]`` inverted at its register
   * - 6
     - ``queue_dequeue.sv:281``
     - the allocation clear of ``linked`` for cell 127 stuck at 0
   * - 8
     - ``queue_read_port.sv:35``
     - bit 25 of the S1 read port stuck at 0, which is bit 9 of
       ``bytes_in`` for channel 132
   * - 28
     - ``sync_2ff.sv:17``
     - the ring request synchronizer's second stage on the falling edge
   * - 96 (control)
     - ``queue_burst_fifo.sv:64``
     - the start patch of burst-queue slot 7 stuck off
   * - 104 (control)
     - ``sched_calendar.sv:82``
     - the clk_core reset term of ``access_taken`` stuck at 0

Commit b330fc0 then added a cell reuse case and a held-cell phase at exactly
T credits to ``fill``, and a sweep of the last-cell hand-over to
``forward``. ``signoff run --only mutants`` on that commit caught 28 of 30
over all modules and 18 of 20 in control logic, in 365 s on 4 threads. The
three new catches are all in ``fill``:

.. list-table::
   :header-rows: 1

   * - mutant
     - error in the run log
   * - 0 (record of cell 221)
     - ``channel 135 packet 460: data word past its 17 bytes``
   * - 6
     - ``channel 133 packet 266 bytes 0 to 7: got 5e4fc084b0418ee9, expected
       47a2a53ef4eab205``
   * - 8
     - ``credit for channel 132, which has none outstanding``

Four mutants survive. None of them can be caught by the zero-delay bench,
and the two in control logic are believed equivalent, without a proof:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 5
     - The tag register reloads its own inverted output on every rise edge.
       In a zero-delay simulation clk_half rises a delta after clk_core, so
       the packer samples the value inverted a second time, which is
       correct. In hardware the packer would take the wrong bit, so this is
       a real fault that no zero-delay bench sees.
   * - 28
     - The falling-edge stage shifts the asynchronous ring handshake by half
       a clk_core cycle. No response latency is specified, so nothing at the
       ports can be checked against it.
   * - 96 (control)
     - A start patch lands on the edge after a read that also pops the
       queue, and the S3 admission rule leaves at most 7 entries after that
       pop. Slot 7 is therefore empty whenever a patch arrives, and its
       missing patch is never seen. No proof of equivalence was completed.
   * - 104 (control)
     - With ``access_taken`` held clear, a request still high starts the
       same access again in the next cycle. ``regs`` drops ``cal_req`` on
       the edge after ``cal_ack``, so the extra access repeats the same
       write or read, and its acknowledge comes while ``cal_req`` is low.
       This is not proved.

After the room hold
-------------------

Commit 8194512 (the idle lookup in either phase, the room hold and the
31-cell burst queue) moved the draw again. ``signoff run
signoff/ilkn_tx.toml -j 4 --only lock,design,bench,coverage,mutants`` on
commit 1780825 caught 27 of 30 over all modules and 18 of 20 in control
logic. Five mutants survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 0
     - ``queue_records.sv:83``
     - the link flag of cell 223 stuck at 1
   * - 5
     - ``queue_buffer.sv:63``
     - ``rd_tag[13]`` inverted at its register
   * - 23
     - ``sched_decide.sv:150``
     - ``valid & xon`` stuck at 0 in ``asks``, so the room hold is never
       taken
   * - 96 (control)
     - ``queue_burst_fifo.sv:64``
     - the start patch of burst-queue slot 7 stuck off
   * - 104 (control)
     - ``sched_calendar.sv:84``
     - the reset term of ``access_taken`` stuck, so the register stays
       clear

Mutant 0 had been caught by ``fill`` on an earlier draw. The reuse phase of
``fill`` is meant to end a record list on every buffer cell, but the
packets of a round were read while the round was still being sent. A freed
cell was then handed out again in the same round, and the top cell of the
round was skipped. From the all-ones start of the mutant runs, cell 223
never held a record in that phase. The users of a round are now XOFF until
every cell of the round is taken, and a round that is not taken within 200
clk_core cycles fails as a bench fault. Holding pcs_ready low instead was
not enough (238 and 234 cells), since the buffer reads go on until the
packer's skid buffer is full. We
counted the cells that get a record in the phase with a display on every
record write, in a copy of the RTL outside the repository. Before the
change 234 of 256 cells got one from either start, with cell 223 among the
missing ones from the all-ones start. After it all 256 did from both starts
(seed 1 only).

Mutant 23 needed a run where 31 cells are not enough on their own. In
``starvewide`` channel S sends four-cell packets (256 bytes) at BurstMax 15
and BurstMin 0 with 96 credits. A pcs_ready stall of 120 clk_half cycles
before L's XON leaves S a backlog, so that S wins a burst whenever four
cells and an entry are free. Channel L holds the 15 cells of its cut-through
burst and must send it within the bound of ``starve8`` (103 clk_core cycles
from its XON). With the hold L's burst came after 82 cycles. Without it L
sent nothing in 3,000 cycles while S sent 364 bursts. The run is chained
onto the last entry of the run list and adds about 2 us of simulated time.

Mutant 104 is proved equivalent by ``make proofs`` (``proof-calendar-ack``,
abc pdr, 3 s). The proof runs ``regs`` and ``sched_calendar`` twice, the
original and the mutant, on shared inputs and compares every output of the
pair that leaves it: ``ack``, ``ack_rdata``, ``ack_status``, ``cfg``,
``cal_len_shadow``, ``swap_armed``, ``cal_active``, ``cal_ready``,
``cal_len_active``, ``swapping``, ``slot_valid`` and ``slot_chan``. It rests
on these assumptions:

- both copies start in reset, and the registers without a reset (the
  command copy, ``ack_rdata``, ``ack_status``, the request synchronizer and
  ``ack_macro``) start equal;
- the calendar macros are cut out, and both copies read the same free data
  from the same macro. The proof also shows that each macro sees the same
  accesses in both copies, except that the mutant may repeat on the next
  edge the access that both made on the edge before. A repeated read or
  write leaves the array and the output of the macro as they were, which
  is taken from the macro model and not proved;
- the RTL assertions of both modules are left out, since the mutant's
  second ``cal_ack`` fires the ``regs`` assertion by design.

The proof fails as it should when the mutant also loses ``~swap_armed``
from ``access_start`` (abc pdr, counterexample at step 6 on the macro
access check), and a bounded run with an added check that no repeat
happens fails, so the repeat is reached.

Mutant 5 is a real fault that no zero-delay simulation can see. The tag
register loads on middle edges only, and Yosys builds its hold path from
its own output, so the inverted bit 13 (``chan[2]``) is reloaded and
inverted back on every rise edge. The packer's read register is clocked by
clk_half, which rises on that rise edge. In the simulation clk_half comes
from the divider register and rises a delta cycle after clk_core, after the
tag register has been updated, so the packer takes the corrected bit. In
silicon the packer takes the bit from before the edge, which is inverted,
and the burst control word names the wrong channel. The gate-level
simulation has no delays either and behaves the same. A proof of port
equivalence is therefore not possible, because the ports differ in any
model where a register takes the value from before its clock edge. Only the
RTL assertion ``tag_before_read`` sees the fault. With ``test_mode`` high
clk_half is clk_core and the fault would reach the packer, but traffic in
test mode has no specified result to check against.

With these changes, ``signoff run signoff/ilkn_tx.toml -j 4 --only
lock,design,bench,coverage,mutants`` on commit 6f9e342 with the bench and
run list above caught 29 of 30 over all modules and 18 of 20 in control
logic, in 434 s. The bench runs took 51 s in all on a loaded machine, and
``make proofs`` passes both proofs in 12 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 0
     - caught by ``fill``: ``credit for channel 129, which has none
       outstanding``
   * - 5
     - survives, seen only with clock delays
   * - 23
     - caught by ``starvewide``: ``channel 90 with 15 cells sent no burst
       within 103 clk_core cycles of its XON (364 bursts of channel 91
       meanwhile)``
   * - 96 (control)
     - survives, proved equivalent (``proof-burst-fifo``)
   * - 104 (control)
     - survives, proved equivalent (``proof-calendar-ack``)

Room hold claims
----------------

The claims of 950d9af moved the draw. ``signoff run signoff/ilkn_tx.toml
-j 4 --only lock,design,bench,coverage,mutants`` on b31718b (the RTL of
950d9af with the bench of 44a60ea) caught 28 of 30 over all modules and 15
of 20 in control logic. Besides 5, 96 and 109 (104 before, renumbered by
the draw), four mutants of the claim logic survived, because no run had a
one-slot channel at the affected channel number:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 23
     - ``request[28]`` stuck at 0 in the low half of the claim search
   * - 97 (control)
     - one claim bit written by every decision that leaves S4
   * - 100 (control)
     - a tree node of the claim search stuck at 0 (channels 196 to 199)
   * - 108 (control)
     - one channel (126) that never sets its claim

The bench's ``holdsweep`` run (aed7f14) makes every channel number a
one-slot holder among busy channels, with a lower-numbered claimant, and
requires its bursts within the holder wait bound. The same command with
``-j 3`` on aed7f14 caught 29 of 30 and 18 of 20, in 1,127 s on a machine
that was also running the flow:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 5
     - survives, seen only with clock delays
   * - 23
     - caught by ``holdsweep``: ``channel 28: no burst for 2110 clk_core
       cycles since it could be decided, bound 2109``
   * - 96 (control)
     - survives, proved equivalent (``proof-burst-fifo``)
   * - 97 (control)
     - caught by ``holdsweep`` (channel 152)
   * - 100 (control)
     - caught by ``holdsweep`` (channel 199)
   * - 108 (control)
     - caught by ``holdsweep`` (channel 126)
   * - 109 (control)
     - survives, proved equivalent (``proof-calendar-ack``)

Scratch copies of the RTL with the same kinds of fault at other places
(``request[150]`` and ``request[300]``, channels 9, 200 and 201 for 97 and
200 for 108, three more tree nodes) also fail ``holdsweep``. A tree node of
the high half over channels 250 and 251 survived it, since none of
channels 248 to 255 was ever the lowest claimant. The bench runs now take
about 125 s together, over the 40 s that sign-off asks for, which lengthens
the mutation and gate-level checks.

Top windows of holdsweep
------------------------

``holdsweep`` now ends with seven top windows, one for each channel c from
248 to 254: c has the last slot of a 32-slot calendar, the channels above
it share the other 31 with four-cell packets, and c has credits for two
packets, so the search reaches c only by wrapping past 255. Scratch copies
of the RTL, each with one node of the claim search's tree stuck at 0
(``valid[node]`` of ``sched_claim_pick.sv``), run with ``+test=holdsweep``
only:

.. list-table::
   :header-rows: 1

   * - stuck node
     - holdsweep before
     - holdsweep with the top windows
   * - level 1, channels 250 and 251
     - passes (0 misses)
     - fails: no burst for 250 and 251 in their windows
   * - level 2, channels 252 to 255
     - not run
     - fails: 252 waited 674 cycles, bound 673
   * - level 1, channels 254 and 255
     - not run
     - fails, at the drain before window 254 only
   * - level 1, channels 248 and 249
     - not run
     - fails: 248 waited 1,110 cycles, bound 1,109
   * - level 3, channels 248 to 255
     - not run
     - fails: 248 and 249 over the bound
   * - level 1, channels 252 and 253
     - not run
     - fails: no burst for 252
   * - level 2, channels 248 to 251
     - not run
     - fails: 248 and 249 over the bound

On the real RTL the top windows' longest wait is 162 cycles, with 345 to
spare against the tightest bound, and the run takes 72.8 s against 67.8 s
before. Still open: channel 255 gets no window, so the branch of the node
over 254 and 255 that picks 255 alone is not exercised; stuck-at-1 faults
were not tried; odd channels below 248 are never the claimant found by
wrapping; and ``use_channels`` in tb_pkg.sv undercounts credits when a
channel has more cells outstanding than its new credit, which matters only
in runs that already fail.

Hold across calendar swaps
--------------------------

``signoff run signoff/ilkn_tx.toml --only lock,design,bench,coverage,mutants
-j 2`` at 9b97059 (the new hold rule and ``swaphold``): the bench caught 28
of 30 mutants over all modules and 18 of 20 in control logic, in 2,427 s;
lines 100% and branches 99.77% (430 of 431). The draw now takes mutant 7
from the new logic: ``hold_may[1]`` stuck at 1 in the clear term of
``hold_may_next`` (``sched.sv``), so that macro 1's bit never clears. The
hold is then given up only at the third whole round, which is within every
bound the specification gave then, so no run could fail on it. The
specification now states the earlier drop (a channel in neither calendar
from its grant on, with a swap at the end of each of its first two whole
rounds, gives the hold up less than 3L + 5 cycles after the grant), and
the window ``swapdrop`` requires it from the ports: a scratch copy with
the bit of macro 1 stuck fails it in the four episodes where that macro
runs last (1,152 to 1,174 cycles against 992), and one with the bit of
macro 0 stuck in the other four. Survivors 5, 96 and 109 are as before.

The same sign-off subset at 6a0041d, with ``swapdrop`` in the bench,
passed: 29 of 30 over all modules and 18 of 20 in control logic (2,496 s),
with mutant 7 caught on the bench line of the swap runs; lines 100% and
branches 99.77%; the bench runs took 309 s in all. ``make bench-random``
passes all 48 runs at that commit.


Parked holds
------------

The same sign-off subset at 60d903b (the parked holds, with ``swapreturn``
in the bench) passed: 29 of 30 over all modules and 17 of 20 in control
logic, in 1,943 s; lines 100% and branches 99.55% (446 of 448, the then
branch of the returned hold's macro bit for one macro not reached). The
draw takes two mutants from the clear of the ``parked`` bits
(``sched.sv``), and both survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 6
     - bit 13 of the read tag inverted (the real fault of earlier draws,
       seen only by the RTL assertion ``tag_before_read``)
   * - 92 (control)
     - ``grant`` stuck at 0 in the clear of a parked bit, so a parked
       channel that is granted the hold stays parked
   * - 95 (control)
     - ``scan_chan == channel`` stuck at 0 in the clear of a parked bit,
       so a channel that takes its parked hold back stays parked
   * - 99 (control)
     - the start patch of burst queue slot 7 stuck off, proved equivalent
       (``proof-burst-fifo``; ``make proofs`` passes on the RTL of 160cdff)

A stale parked bit is cleared by the channel's own next decision that wins
or asks for nothing, so it shows only when that channel is refused or
leaves the calendars before it decides again. The run ``swapparked``
(runs/room-hold.rst) makes both happen: two channels parked for one macro,
one returned and written out of the calendar, the other granted while
parked and then written out, and a third channel that must win at the
next early swap. Scratch copies of the RTL with either clear removed for
every channel fail it (the third channel's burst 554 cycles after its
slot, bound 96). The sign-off subset at f8cf8de, with ``swapparked`` on
the swap line, still gave 29 of 30 and 17 of 20 (1,992 s; branches 99.78%,
447 of 448), with 92 and 95 surviving: the netlist mutant changes one
unrolled instance, channel 127 for 92 and channel 143 for 95, each for one
of the two macros, and ``swapparked`` uses channels 100 to 102.
``swapparked`` now runs its sequence three times, the second and third
with the returning channel on 143 and the channel granted while parked on
127, once with each macro as calendar A. Both mutants of the netlist, built
with the new bench in a scratch folder, fail it: 92 in the pass with A in
macro 0 and 95 in the pass with A in macro 1 (``channel 102: burst 554
cycles after its slot in R13, bound 96``), and the unmutated netlist
passes. The sign-off subset at 105c9ae then caught 29 of 30 over all
modules and 19 of 20 in control logic (1,892 s), with survivors 6 and 99
as above; lines 100% and branches 99.78% (447 of 448); the bench runs took
315 s in all.
