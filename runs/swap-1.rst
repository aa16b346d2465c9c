swap-1: the flow from an empty build folder on the hold across calendar swaps
=============================================================================

The RTL of 9b97059 keeps the room hold across rounds of the calendar that
lack its holder (doc/spec.rst, "Burst queue stall"). It adds 88
flip-flops to the scheduler: the macro and calendar write of each slot on
their way to S4, the "may name the holder" bit of each macro, the length of
each macro's last run and a count of whole rounds without the holder. Every
stage runs again. This record is ``make eco_fix CORES=12`` from an empty
build folder, on the flow files of a74b0a0, with the 24 GB swap file in
place for the detailed routes.

Synthesis and floorplan
-----------------------

Synthesis gave 89,486 cells, 21,097.1 um2 with the macros (950d9af:
90,399 cells, 21,144.5 um2). The outline is the one of the claims RTL, and
the new netlist starts inside the floorplan check's 52 +- 0.5%:

::

    floorplan: cells 15855 um2, macros 7116 um2, core 184.518 x 239.760 um, die 188.838 x 244.080 um
    floorplan: utilization 51.92%, aspect 1.2994

The die, 46,092 um2, is within the area goal of 47,000 um2.

Placement and clock tree
------------------------

::

    place: worst slack -89 ps, total negative slack -2636 ps, utilization 53.0%
    scan_stitch: 23715 scan flops in 16 chains, lengths 1482 to 1483
    detail_place: worst slack -857 ps, total negative slack -4968663 ps, utilization 53.2%
    cts: 577 clock gates split, 2148 clones added
    cts: after pass 2, 166 delay buffers: register latency of the synchronous clocks 28 to 456 ps, 5% 424, 95% 444
    cts: setup -1380 ps, hold -54 ps at SS
    cts_repair: after setup repair: func setup 5 ps, TNS 0 ps, hold -69 ps, 107635 cells
    cts_repair: after functional hold repair: func setup 5 ps, TNS 0 ps, hold -17 ps, 113203 cells
    shift_repair: shift hold 4 ps, setup 672 ps, 540 buffers added

``detail_place``'s closing line reads with ``scan_en`` free. The tree and
its repairs come out close to claims-1's (561 gates split, 2,106 clones;
-15 ps setup and -2 ps hold after the hold repair, 114,234 cells).

Global route
------------

The global route converged after 11 extra rounds (claims-2: 17), with no
overflow on any layer and 35.7% of the resources used (M3 57.9%, M2
48.0%):

::

    [INFO GRT-0018] Total wirelength: 1443875 um
    global_route: before repair: func setup -135 ps, TNS -8173 ps, hold -25 ps, 113743 cells
    global_route: after repair: func setup -84 ps, TNS -1106 ps, hold -1 ps, 114414 cells

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 44418.   (first round; claims-1: 42,317)
    [INFO DRT-0199]   Number of violations = 7818.
    [INFO DRT-0199]   Number of violations = 6453.
    [INFO DRT-0199]   Number of violations = 222.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1208804 um.
    Total number of vias = 1402299.
    [INFO DRT-0267] cpu time = 11:54:22, elapsed time = 01:07:05, memory = 38313.19 (MB), peak = 43966.86 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    detail_route: 4305 s

The first full route is clean after six rounds, in 67 minutes at 12
threads, with a peak of 44.0 GB (claims-2: eight rounds, 70 minutes,
1,239,020 um). The sign-off subset of lock, design, bench, coverage and
mutants ran beside it at two threads, and ``make bench-random`` at one.

ECO stages
----------

``eco_prepare`` sized the clock gates and split their nets as on the
claims RTL:

::

    eco_prepare: 205 clock nets split after 1134 gates were sized, 438 buffers, 0 port registers left on their nets
    eco_prepare: shift hold 10 ps, 117461 cells

``eco`` repaired on the routed wires, and ``eco_route`` routed the whole
block again from ``eco_grt``'s guides:

::

    eco: routed: func setup -99 ps, TNS -2405 ps, hold -2 ps, hold with scan_en free -40 ps, 117461 cells
    eco: repaired, unrouted nets at their pins only: func setup 5 ps, TNS 0 ps, hold -2 ps, hold with scan_en free -40 ps, 117676 cells
    eco_grt: wires of 108776 nets cleared
    [INFO DRT-0199]   Number of violations = 45984.   (then 8393, 6954, 259, 18, 2, 2, 0)
    Total wire length = 1218045 um.
    Total number of vias = 1430237.
    [INFO DRT-0267] cpu time = 11:39:04, elapsed time = 01:04:48, memory = 39050.80 (MB), peak = 45556.30 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    eco_route: func setup -163 ps, TNS -4048 ps, hold -16 ps, hold with scan_en free -37 ps, 117676 cells
    eco_route: 4502 s

The second full route is clean after eight rounds, in 65 minutes of
routing and 75 for the stage. On the flow's extraction setup reads
-163 ps (TNS -4.05 ns), against -101 ps at the same stage of claims-3;
the paths were not read. The run was stopped after ``eco_route``, at the
end of the session, so the next run starts from ``eco_vt``. The stages
after it, sign-off, ``make checks`` and the hand-off views of this RTL
were not reached. ``eco_fix_route`` needs a mend before this database
reaches it: on claims-3 its rerouted nets followed the global router's
detours round the macro columns (runs/claims-3.rst).
