S2 record read, trial RTL
=========================

The clk_core misses of ``place-2`` all end in the scheduler's S2, where the
``ctx_sched`` macro output selects the head-record pointer and then reads
the 256-entry record array. A trial RTL reads the record array for every
candidate pointer known from registers early in the cycle (the forwarded
``rec`` fields and the mailbox) and for the macro's pointer, and selects the
result late with the registered compare flags. It was placed in a scratch
build by the same flow (``make global_place``, 4 threads), on the netlist
before the held-cell fix of commit 9ad6606, and read with ``scan_en`` held
low:

::

    worst slack max -2.3
    tns max -7.7
    GROUP     -2.3     13      165.0 u_sched/s3_b_pos[*]
    GROUP     -1.8     13      162.0 u_sched/s3_a_pos[*]
    GROUP     -1.7      1       -1.7 u_queue/u_enqueue/rec_wr_valid
    GROUP     -1.0      7       84.6 u_queue/u_enqueue/eops_before[*]

.. list-table::
   :header-rows: 1

   * - figure at placement (SS, ideal clocks)
     - place-2
     - trial
   * - worst setup slack
     - -118 ps
     - -2.3 ps
   * - TNS
     - -143.6 ns
     - -7.7 ps

The trial has not been merged with the held-cell fix, which changes the
same queue files, and the bench, coverage and mutants have not been run on
such a merge, so it is not part of the RTL yet (signoff/pending ``place_wns_clk_core``). The worst remaining
path starts at ``s3_keep_a`` and fans out through about 60 ps of buffers to
the record-array select.

Merged with the held-cell fix
-----------------------------

The trial was then merged with commit 9ad6606 and extended (a registered
calendar stage ahead of S1, both head candidates formed in S1 and picked in
S2 by one mux, duplicated select registers, and the enqueue counts and
record positions written to the arrays one edge later). Placed by the same
flow in a scratch build:

.. list-table::
   :header-rows: 1

   * - figure at placement (SS, ideal clocks)
     - 9ad6606
     - merged trial
   * - clk_core WNS / TNS
     - -93.8 ps / -62.6 ns
     - -1.4 ps / -2.2 ps
   * - clk_half / clk_qtr WNS
     - +43.2 / +81.1 ps
     - +57.6 / +78.5 ps
   * - synthesized / placed cells
     - 83,919 / 85,846
     - 84,584 / 87,259

On the merged tree ``signoff run --only lock,design,bench,coverage,mutants``
passed lock, design, bench (all 12 runs) and coverage, and failed mutants:
25 of 30 caught over all modules (bar 26), 18 of 20 in control logic. The
new survivor is a bit of the new entry-select read port
(``queue_read_port.sv:35``). The pipeline model does not yet describe the
new calendar stage or the deeper forwarding. For these reasons the change
is not part of the RTL yet; the slot-to-pin count from the slot pointer is
now exactly the 16-cycle limit at the worst phase.

Landed
------

The merged trial is commit f19c607. The bench change of commit b330fc0
catches the new survivor (bit 9 of the S1 byte count port), so mutants are
28 of 30 and 18 of 20 (``runs/mutants.rst``), and the pipeline model now
describes stage C, the four-deep forwarding and the delayed count writes
(``doc/models.rst``). Placed by ``make global_place`` at 8 threads, with
``scan_en`` held low and ideal clocks at SS:

::

    placed_wns: clk_core WNS -1.35 ps TNS -2.2 ps
    placed_wns: clk_half WNS 57.6 ps TNS 0.0 ps
    placed_wns: clk_qtr WNS 78.5 ps TNS 0.0 ps
    placed_wns: cells 94315

The count includes 7,043 tap cells.
