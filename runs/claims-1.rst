claims-1: the flow from an empty build folder on the room hold claims
=======================================================================

The RTL of 950d9af adds claims to the scheduler's room hold (256 claim
registers, the claim updates from S4 and a registered search over the
claims). No earlier database could be reused: the machine's build folder
was empty, and the RTL change reruns every stage anyway. This record is
``make final CORES=12`` from an empty build folder on ef9d5c8's flow
files, with the swap file of 24 GB in place for the detailed routes.

Synthesis and floorplan
-----------------------

Synthesis gave 90,399 cells, 21,144.5 um2 with the macros (8194512:
85,368 cells). At the floorplan stage the cells take 15,896 um2 after the
scan swap, 528 um2 more than on 8194512. The first start of the flow kept
the outline of the frozen RTL, where that is 53.36% utilization, outside
the floorplan check's 52 +- 0.5%; it was stopped in ``cts_repair``, and
the outline was sized again at 52% (ef9d5c8):

::

    floorplan: cells 15896 um2, macros 7116 um2, core 184.518 x 239.760 um, die 188.838 x 244.080 um
    floorplan: utilization 52.02%, aspect 1.2994
    check_floorplan: utilization at floorplan 52.02%, placed 53.37% (cells, taps and macros)
    check_floorplan: PASS

The die, 46,092 um2, is over the 45,000 um2 goal, which is listed in
``signoff/pending``.

Placement and clock tree
------------------------

::

    place: worst slack -81 ps, total negative slack -3647 ps, utilization 53.2%
    detail_place: worst slack -816 ps, total negative slack -6735124 ps, utilization 53.4%
    cts: 561 clock gates split, 2106 clones added
    cts: after pass 2, 173 delay buffers: register latency of the synchronous clocks 28 to 471 ps, 5% 435, 95% 455
    cts: setup -1792 ps, hold -74 ps at SS
    cts_repair: after setup repair: func setup 4 ps, TNS 0 ps, hold -66 ps, 108952 cells
    cts_repair: after functional hold repair: func setup -15 ps, TNS -15 ps, hold -2 ps, 114234 cells
    shift_repair: shift hold 1 ps, setup 679 ps, 926 buffers added

The setup repair of ``detail_place`` ends at +0.6 ps with ``scan_en``
low; its closing line reads with ``scan_en`` free. The tree and its repairs
come out close to route-3's (542 gates split and 2,041 clones there;
-20 ps and 109,679 cells after the hold repair).

Global route
------------

The global route converged only after 41 rounds of its 50, against 12 on
route-3, and drew 10% more wire:

::

    [INFO GRT-0018] Total wirelength: 1549566 um
    global_route: before repair: func setup -1547 ps, TNS -1376647 ps, hold -349 ps, 115160 cells
    (setup repair)  final | ... | -254.962 | -6327.9 | -69912.4 | 1937 | u_sched/s2_bytes_in[8]
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (148, 362) usage=65535 limit=3300

After the repair (setup -255 ps on 1,937 endpoints, against -93 ps on
route-3) the incremental route of the changed nets stopped on GRT-0228,
with a usage of 65,535, the largest 16-bit count, and the stage failed.
Why the router reached that count was not looked into. The detailed route
was not started.

A two-round probe of the same stage on the ``shift_repair`` database
(scratch script, 4 threads) gave 1,941 overflow and 1,389,540 um, against
170 overflow on route-3's fourth database. Nearly all of it is horizontal,
in one window:

.. list-table::
   :header-rows: 1

   * - 20 um bin (x, y)
     - overflow
   * - 40, 220
     - 623
   * - 40, 200
     - 262
   * - 60, 200
     - 259
   * - 60, 220
     - 214
   * - 60, 180
     - 196
   * - 40, 240
     - 124
   * - other bins
     - 263

The nets there are the count gate clones and leaf clock nets of the
enqueue's count array, its gate enables and data. The global placer put
the count array (5,888 cells) in the north-west corner, centre (56.2,
199.5) um, x 18.5 to 88.7 and y 123.5 to 241.5, above the two columns of
buffer macros (which end at y 173.8) and round the link table macro (x 44.9
to 53.3, y 179.3 to 207.3). On route-3 it lay at x 60 to 100 and y 100 to
180 um. The scheduler's registers are centred at (146.0, 210.3) and its
claim registers at (125.2, 107.9). The worst path after the repair runs
from the count array to ``u_sched/s2_bytes_in[8]``.

Placement density
-----------------

Three scratch copies of the flow from the placement on, each with one
change to ``place.tcl`` or ``settings.tcl``, were run to the tree:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - x1
     - target density 0.56 in place of 0.62
     - count array centre (51.8, 194.5) um, spread wider; after
       ``shift_repair`` a two-round probe of the global route gives 172
       overflow and 1,438,714 um (0.62: 1,941 and 1,389,540 um)
   * - x2
     - padding of two sites on each side of the 5,888 count array cells
       (``set_placement_padding``)
     - the global placement came out identical to 0.62 (-81 ps, TNS
       -3,647 ps), so the placer does not read that padding; stopped
   * - x3
     - ``-routability_use_grt``
     - the placer stopped on signal 8 in its timing-driven repair; stopped

x1's tree and repairs:

::

    place: worst slack -188 ps, total negative slack -6651 ps, utilization 53.2%
    cts: 553 clock gates split, 2120 clones added
    cts: after pass 2, 218 delay buffers: register latency of the synchronous clocks 28 to 480 ps, 5% 433, 95% 453
    cts: setup -1813 ps, hold -57 ps at SS
    cts_repair: after setup repair: func setup -5 ps, TNS -5 ps, hold -68 ps, 109065 cells
    cts_repair: after functional hold repair: func setup -5 ps, TNS -5 ps, hold -1 ps, 114169 cells
    shift_repair: shift hold 4 ps, setup 482 ps, 1158 buffers added

The flow now places at 0.56 (``flow/scripts/settings.tcl``). x1's copy of
the scripts is the flow's own with that one change, so its stamps stand,
and ``make final CORES=12 BUILD=/var/cache/ilkn_tx/x1/build`` went on from
its ``shift_repair`` database as claims-2. Its stages up to ``cts`` ran
at 6 threads and ``cts_repair`` and ``shift_repair`` at 8, so a run from
an empty build folder at 12 threads will not give the same database.

claims-2: global route at 0.56
------------------------------

::

    [INFO GRT-0018] Total wirelength: 1479595 um
    global_route: before repair: func setup -226 ps, TNS -22883 ps, hold -28 ps, 115327 cells
    global_route: after repair: func setup -68 ps, TNS -803 ps, hold 1 ps, 115921 cells
    [INFO ANT-0002] Found 0 net violations.
    global_route: 1396 s

The route converged with 0 overflow after 17 rounds. After the repair on
global-route parasitics setup is 68 ps short (route-3: -93 ps, TNS -1.37
ns) and hold is met, so the detailed route was started on it at 12
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - claims-1 (0.62)
     - claims-2 (0.56)
     - route-3 (RTL 8194512)
   * - global route rounds
     - 41
     - 17
     - 12
   * - wire
     - 1,549,566 um
     - 1,479,595 um
     - 1,406,234 um
   * - setup before repair
     - -1,547 ps
     - -226 ps
     - -253 ps
   * - setup after repair, TNS
     - -255 ps, -69.9 ns (stage failed)
     - -68 ps, -0.80 ns
     - -93 ps, -1.37 ns
   * - hold after repair
     - not reached
     - +1 ps
     - +1 ps

claims-2: detailed route
------------------------

::

    [INFO DRT-0199]   Number of violations = 42317.   (first round; route-3: 47,850)
    [INFO DRT-0199]   Number of violations = 7273.
    [INFO DRT-0199]   Number of violations = 5654.
    [INFO DRT-0199]   Number of violations = 203.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1239020 um.
    Total number of vias = 1423891.
    [INFO DRT-0267] cpu time = 11:19:30, elapsed time = 01:04:04, memory = 37230.83 (MB), peak = 44162.73 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    detail_route: 4172 s

The first full route of the claims RTL is clean after eight rounds, in 70
minutes at 12 threads, with a peak of 44.2 GB (route-3: 14 rounds, 77
minutes, 1,174,832 um). ``make final`` went on into the ECO stages
(``eco_prepare`` onwards). Its timing on the routed wires, the ECO routes,
the swap stages, ``eco_close``, the GDS, sign-off and the hand-off views
of the new RTL were not reached in this record.
