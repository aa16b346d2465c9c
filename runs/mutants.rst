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
