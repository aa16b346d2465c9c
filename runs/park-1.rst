park-1: the flow from an empty build folder on the parked holds
===============================================================

The RTL of 160cdff parks a room hold that only the other calendar macro
may name and returns it while the swap that brings that macro in is armed
(doc/spec.rst, "Burst queue stall"). It adds a parked bit for each channel
and macro (512 flip-flops), the scan that finds them, the put-aside holder
and the last channel granted. Every stage runs again. This record is
``make route CORES=12`` and then ``make final CORES=12`` from an empty
build folder, on the flow files of 92b1071 up to the detailed route and
with ``eco_fix_route``'s ECO round of this commit after it, with the 24 GB
swap file in place for the detailed routes. The thread count is pinned at
12 for every stage.

Synthesis and floorplan
-----------------------

Synthesis gave 93,318 cells, 21,574.9 um2 with the macros, 15,938 of them
SLVT (9b97059: 89,486 cells, 21,097.1 um2). The outline grows to the one
that 52% gives this netlist (flow/scripts/settings.tcl):

::

    floorplan: cells 16372 um2, macros 7116 um2, core 185.868 x 241.920 um, die 190.188 x 246.240 um
    floorplan: utilization 52.23%, aspect 1.3016
    check_floorplan: utilization at floorplan 52.23%, placed 53.62% (cells, taps and macros)
    check_floorplan: PASS

The die, 46,832 um2, is within the area goal of 47,000 um2.

Placement and clock tree
------------------------

::

    scan_swap: 24253 flops swapped to SDFH, 7 clocking flops kept
    place: worst slack -179 ps, total negative slack -45882 ps, utilization 53.4%
    scan_stitch: 24253 scan flops in 16 chains, lengths 1515 to 1516
    scan_stitch: 3 lockup latches, 0 clock gates moved to scan_en
    detail_place: worst slack -1177 ps, total negative slack -6042028 ps, utilization 53.6%

``detail_place``'s closing line reads with ``scan_en`` free. Placement
reads -179 ps worst and -45.9 ns TNS against swap-1's -89 ps and -2.6 ns;
the paths were not read in this run.

::

    cts: 581 clock gates split, 2147 clones added
    cts: after pass 2, 171 delay buffers: register latency of the synchronous clocks 28 to 484 ps, 5% 435, 95% 455
    cts: setup -1606 ps, hold -60 ps at SS
    cts_repair: after setup repair: func setup 5 ps, TNS 0 ps, hold -67 ps, 112463 cells
    cts_repair: after functional hold repair: func setup -7 ps, TNS -7 ps, hold -24 ps, 117582 cells
    shift_repair: shift hold -163 ps before repair
    shift_repair: shift hold 3 ps, setup 643 ps, 1028 buffers added

The tree comes out close to swap-1's (577 gates split, 2,148 clones, 5% to
95% of 424 to 444 ps). The functional hold repair adds 5,119 cells
(swap-1: 5,568) and leaves -24 ps (swap-1: -17 ps), and the shift repair
adds 1,028 buffers (swap-1: 540).

Global route
------------

The first global route converged after 20 extra rounds (swap-1: 11), with
no overflow and 39.5% of the resources used, over a longer wire than
swap-1's:

::

    [INFO GRT-0018] Total wirelength: 1624625 um      (swap-1: 1,443,875 um)
    global_route: before repair: func setup -502 ps, TNS -95308 ps, hold -218 ps, 118610 cells
    (setup repair) final | -69.356 ps | u_sched/s2_bytes_in[2]$_DFF_P_/D
    (hold repair)  final | -101.333 ps | u_queue/u_enqueue/channels[225].count[5]$_DFF_P_/SI
    [ERROR GRT-0116] Global routing finished with congestion.

The repair's 388 slew buffers, 141 setup buffers, 9 clones and 69 hold
buffers were legalized, and the incremental route of the changed nets
then stopped with overflow, which the stage treats as an error. A second
try let the incremental route finish with overflow (``-allow_congestion``)
and meant to route the block again when its report listed any, but the
report file was not written, so the stage went on with the overflow
standing and read:

::

    [WARNING GRT-0115] Global routing finished with congestion.
    global_route: after repair: func setup -323 ps, TNS -13522 ps, hold -116 ps, 120372 cells

The detours of the congested route cost 250 ps of setup against the
repair's own -69 ps. That run was stopped as the detailed route began.
The stage now catches the error of the incremental route and routes the
whole block again with 50 congestion rounds before the figures and the
antenna repair (flow/scripts/global_route.tcl).
The third try, from the same repair, routed the block again in full. It
converged after 24 extra rounds with no overflow and 40.0% of the
resources used:

::

    global_route: the incremental route stopped (GRT-0116), routing the block again
    [INFO GRT-0018] Total wirelength: 1644168 um
    global_route: after repair: func setup -383 ps, TNS -13981 ps, hold -169 ps, 120372 cells
    global_route: 4362 s

A scratch reading of the stage's database with placement parasitics
gives setup -90 ps (TNS -1.63 ns) and hold -20 ps, with the worst paths
at the enqueue's count registers and count gates, so nearly 300 ps of the
global-route figure are detours of the routed wires. The route is 14%
longer than swap-1's (1,443,875 um) and needed twice the extra rounds,
against 4% more cells. The 512 parked flip-flops sit in a 49 by 28 um
area east of the middle (x 133 to 182 um, y 92 to 119 um). The
congestion map was not drawn, so where the route detours and why it is
so much longer than swap-1's is not known.

The detailed route was started on this database with the timing missed by
far more than on swap-1 (-84 ps), since the ECO stages after it repair on
the routed wires and placement would otherwise be run again.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 46356.   (then 8817, 7750, 337, 38, 8, 6, 6, 2, 0)
    Total wire length = 1371338 um.
    Total number of vias = 1523247.
    [INFO DRT-0267] cpu time = 11:44:17, elapsed time = 01:05:34, memory = 39477.95 (MB), peak = 45486.74 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    detail_route: 4316 s

The first full route is clean after ten rounds, in 66 minutes at 12
threads, with a peak of 45.5 GB (swap-1: six rounds, 67 minutes,
1,208,804 um). The wire is 13% longer than swap-1's, as at global route.

ECO stages
----------

::

    eco_prepare: routed: shift hold -153 ps, 3884 clock pins over 60 ps at SS
    eco_prepare: 399 clock nets split after 1628 gates were sized, 902 buffers, 12 port registers left on their nets
    eco_prepare: shift hold 10 ps, 127518 cells

``eco`` then read the routed wires and repaired on them:

::

    eco: routed: func setup -428 ps, TNS -31736 ps, hold -41 ps, hold with scan_en free -41 ps, 127518 cells
    eco: repaired, unrouted nets at their pins only: func setup -121 ps, TNS -217 ps, hold 10 ps, hold with scan_en free 10 ps, 127692 cells

``eco_prepare`` split more clock nets than on swap-1 (205 nets, 438
buffers), and ``eco``'s repair leaves setup at -121 ps where swap-1's
reached +5 ps, so the timing lost in the congested route is not won back
at this stage. The stages from ``eco_grt`` on were still running when this
record was written, so the second full route, the later ECO repairs,
``eco_fix_route`` with
its new ECO round, sign-off, ``make checks`` and the hand-off views of
this RTL are not in it. The sign-off subset of lock, design, bench,
coverage and mutants, ``make model``, ``make proofs``, ``make
bench-random`` and CI on a clean clone ran beside the flow.
