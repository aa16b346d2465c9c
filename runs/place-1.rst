First placement
===============

``make global_place`` at commit dad06d4 (BURST_STARTS 1), 8 threads. The
floorplan step sized the core at 181.1 x 235.4 um for 52.02% utilization and
an aspect of 1.30, placed the 13 macros and 1,703 ports, and the placement
reached 53.4% after repair. The density map is ``layout.png``.

The flow's own report gave a worst slack of -898 ps. Read with ``scan_en``
held low, as sign-off reads the functional mode, the worst paths were:

::

    scan_out[15] (output)                                -798  ring_clk flop ends chain 15
    u_sched/s3_a_pos[2]/D                                -301  ctx_sched read, record pointer, record read
    u_queue/u_enqueue/channels[254].count[21]/D          -288  ctx_queue read, byte add, 512 loads
    u_packer/u_place/seg_close[10]/D                      +47  pcs_ready to the placement stage

The -898 ps of the flow's report were shift paths on ``scan_en``, which the
flow leaves free for hold repair and which then carry the functional period.

Fix for the next run: the scan stitch orders its domains clk_core, ring_clk,
clk_qtr, clk_half, so no chain ends on a ring_clk flop, and the placement
step runs ``repair_timing -setup`` with ``scan_en`` held low. Placement took
647 s and detailed placement 137 s.
