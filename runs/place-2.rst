Placement with setup repair
===========================

Same netlist as ``place-1``, rerun from the scan stitch at commit d24e66e.
Setup repair resized 1,903 instances (1,540 of them to a faster threshold),
inserted 95 buffers and cloned 27.

.. list-table::
   :header-rows: 1

   * - clock
     - place-1 (ps)
     - place-2 (ps)
     - target (5% of the period)
   * - clk_core
     - -301
     - -118
     - -44
   * - clk_half
     - +47
     - +47
     - -89
   * - clk_qtr
     - -229
     - -229
     - -178

The worst clk_core paths are now all in the scheduler's S2:

::

    u_sched/s3_a_pos[12]/D      836   954  -118
    u_sched/s2_mailbox[7]/D     835   952  -117

They start at the ``ctx_sched`` macro (240 ps with the 10% derate), select
the head record pointer against the forwarded words, and then read the
256-entry record array in the queue. The placement puts the record tables in
the middle region and the macro on the north edge, so the pointer crosses
about half the die twice. This is the placed timing of review finding R11.
The clk_qtr miss is one path, ``scan_in[0]`` to the first scan flop of chain
0, with an unbuffered 609 ps slew; ``test_mode`` also misses its slew limit,
because ``buffer_ports`` skips an input under case analysis.

Not yet done: an RTL change that reads the record in S2 from the forwarded
pointers only and selects late, or moves the context macro next to the
tables; a port buffer on ``test_mode`` and ``scan_in``. The early sign-off
run on this database passes lock, placement (taps), sdc, constrained and
exceptions in both modes.
