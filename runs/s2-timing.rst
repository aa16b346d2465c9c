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
