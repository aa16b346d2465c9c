Closure pass on the RTL after review
====================================

This pass took the RTL of commit 8194512 (idle dequeue lookup in either
phase, room hold, 31-cell burst queue) through the flow of this session:
the outline held at the frozen RTL's 52% outline, the clk_core pin beside
the ring pins, gates sized by their registers, the leaf balance, the scan
chains stitched again after the tree, functional and shift hold repair, and
the global route repair. It was built stage by stage in build/ with the
make targets (``global_place`` and ``cts`` at ``CORES=8``, ``repair`` and
later stages at ``CORES=12``), and two stages were restarted at their cause
on the way, as below.

Placement
---------

Synthesis gave 85,368 cells. ``make global_place CORES=8`` first sized the
core by utilization, which gave a 45,061 um2 die against the 45,000 um2
goal, so the outline is now held at 3,373 sites by 877 rows (commit
6f9e342). On the held outline, with placement parasitics, ideal clocks and
``scan_en`` low:

::

    placed clk_core WNS -8.4 ps
    placed clk_half WNS 40.4 ps
    placed clk_qtr WNS 69.2 ps

That is 95,230 cells at 52.13% utilization at floorplan, and
``make floorplan_check`` passed.

Clock tree
----------

The first tree (commit a1c85ce settings) left 903 register clock pins over
70 ps of slew at SS, behind leaf buffers of gate subtrees that drive 13 or 14
registers over up to 40 um, so the leaves were limited to 16 registers within
25 um (d4b5393). The leaf balance raised the east output registers with every
other early leaf, and the east outputs then missed setup by 130 ps at SS with
placement parasitics, since their budget counts from the clk_half pin; they
are now left out of the balance (9ef370b), which left -63 ps before repair.

The tree of this pass, at SS with placement parasitics:

::

    cts: clk_core mean register latency 287 ps before balancing
    cts: clk_half mean register latency 383 ps before balancing
    cts: clk_qtr mean register latency 371 ps before balancing
    cts: 6 delay buffers ahead of the clk_core side, 2 ps left
    cts: 521 east output registers left out of the leaf balance
    cts: before the leaf balance: register latency of the synchronous clocks 28 to 454 ps, 5% 335, 95% 427
    cts: after pass 2, 107 delay buffers: register latency of the synchronous clocks 28 to 480 ps, 5% 420, 95% 447
    cts: setup -1149 ps, hold -56 ps at SS

The 28 ps registers are the two divider registers, which the balance leaves
out.

Scan order and global route
---------------------------

With every leaf kept together in the chains, functional hold after the tree
needed only 422 buffers on 1,953 endpoints, but global routing did not
converge: after 12 rounds it still had overflow, and a two-round check on the
same database gave 1.57 million um of wire and 24,097 overflow, against
about 1.05 million um on route-2. The overflow sat over the enqueue's count
and mailbox arrays, which are bit-sliced, so that one gate clocks a register
of every slice, and chain links kept within such a leaf crossed the array.
With only leaves within 20 um kept together (a480e68; 1,174 of 2,434) the same
check gave 1.34 million um and 1,621 overflow.

That order brought hold back to a spatial chain's figures:

::

    cts_repair: after setup repair: func setup -4 ps, TNS -7 ps, hold -88 ps, 101739 cells
    [INFO RSZ-0046] Found 9525 endpoints with hold violations.
    cts_repair: after functional hold repair: func setup -102 ps, TNS -861 ps, hold -11 ps, 111350 cells
    shift_repair: shift hold -134 ps before repair
    shift_repair: shift hold 4 ps, setup 665 ps, 721 buffers added

Global routing of that database did not converge either. The flow's stage
ran 13 rounds in 13 minutes and was stopped, and three scratch copies of the
stage on the same database were tried:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - g5
     - M2 0.4 and M3 0.3 in place of 0.5 and 0.35
     - still in overflow after 22 rounds, stopped
   * - g6
     - M2 0.35, M3 0.25, M4 and M5 0.2
     - still in overflow after 24 rounds, stopped
   * - g7
     - as g5, ten rounds and then route with the congestion left
     - 1,824 overflow (M4 719, M6 508), 1,500,657 um; at global-route
       parasitics setup -483 ps and hold -287 ps; the repair then stopped
       on EST-0005

The overflow stayed over the count and mailbox arrays, where each gate's
subtree put a root net and two leaf nets across the array. The tree is now
built with every gate of at most 16 registers driving them directly
(fa48ca0): 1,024 of the 1,288 gates, and 268 tree nets in place of 633.

The third database, with that rule, was repaired as before:

::

    cts_repair: after setup repair: func setup -1 ps, TNS -1 ps, hold -97 ps, 100476 cells
    [INFO RSZ-0046] Found 9910 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8438 hold buffers.
    cts_repair: after functional hold repair: func setup -73 ps, TNS -277 ps, hold -15 ps, 110425 cells
    shift_repair: shift hold -154 ps before repair
    shift_repair: shift hold 4 ps, setup 665 ps, 1022 buffers added

Its global route was stopped after 20 rounds, still in overflow. A
two-round check on it gave 2,814 overflow and 1,337,961 um, again over the
count arrays (x 60 to 100 um, y 100 to 180 um), and the count gates still
had subtrees: they clock more than 16 registers, so the rule did not reach
them. The next tree splits every gate whose registers lie more than 35 um
apart into clones, one at the middle of each compact part, so that each
clone drives its part directly and the tree reaches the clones as sinks.

The fourth database, with the clones (f900c03):

::

    cts: 542 clock gates split, 2041 clones added
    cts: 75 tree nets, 3258 clock gates drive their registers directly
    cts: after pass 2, 162 delay buffers: register latency of the synchronous clocks 28 to 465 ps, 5% 417, 95% 436
    scan_order: 4013 leaves, 1802 kept together
    cts_repair: after setup repair: func setup 4 ps, TNS 0 ps, hold -67 ps, 104089 cells
    [INFO RSZ-0046] Found 4936 endpoints with hold violations.
    cts_repair: after functional hold repair: func setup -20 ps, TNS -26 ps, hold 0 ps, 109679 cells
    shift_repair: shift hold -150 ps before repair
    shift_repair: shift hold 4 ps, setup 665 ps, 846 buffers added

The tree stage of this database ran as a scratch copy of the stage script at
8 threads and its database was taken into the flow, since the script is the
same. The two-round check before repair gave 170 overflow and 1,333,276 um
(1,621 and 1,341,537 um on the second database). The flow's global route of
the repaired database (``make global_route CORES=12``, 832 s) converged:

::

    [INFO GRT-0018] Total wirelength: 1406234 um
    Total          5654030       2009664           35.54%             0 /  0 /  0
    global_route: before repair: func setup -253 ps, TNS -82025 ps, hold -55 ps, 110525 cells
    [INFO RSZ-0046] Found 507 endpoints with hold violations.
    global_route: after repair: func setup -93 ps, TNS -1370 ps, hold 1 ps, 111135 cells
    [INFO ANT-0002] Found 0 net violations.

Setup at global-route parasitics is 93 ps short; detailed routing was
started on it at 12 threads, with the post-route ECO stage to follow.

.. list-table:: Databases of this pass
   :header-rows: 1

   * - database
     - tree
     - hold endpoints after the tree
     - cells after repair
     - global route
   * - 1
     - whole leaves in the chains
     - 1,953
     - 103,817
     - overflow after 12 rounds, stopped
   * - 2
     - leaves within 20 um kept together
     - 9,525
     - 111,350
     - overflow after 13 to 24 rounds, stopped
   * - 3
     - gates of at most 16 registers drive them directly
     - 9,910
     - 110,425
     - overflow after 20 rounds, stopped
   * - 4
     - gates split into clones
     - 4,936
     - 109,679
     - 0 overflow after 12 rounds; setup -93 ps, hold +1 ps after repair

Not finished on any database of this pass when this record was written:
detailed routing, the ECO stage, extraction, the sign-off command and the
project's checks of the final layout.

Detailed route and finish
-------------------------

``make route CORES=12`` on the fourth database routed clean in 4,628 s
(77 minutes; 47,850 violations after the first iteration, 0 after the 14th),
with 43.2 GB peak memory, 1,174,832 um of wire and 1,401,714 vias, and
check_antennas found no violation. ``make final CORES=8 ECO=0`` then added
131,939 fill and decap cells and wrote the GDS; the ECO stage was not run on
this database, for lack of time in the session.

The flow's own timing of the routed database (``11_detail_route.odb``,
extracted with the platform's rules, SS and FF loaded, ``scan_en`` held
low; a scratch script, not the sign-off command):

::

    routed func: setup -152.4 ps, TNS -5,762 ps, hold -8.9 ps
    routed, scan_en free: hold -58.6 ps

The worst setup paths end in the enqueue (``eops_before``) and in S2
(``s2_eops_in``), 134 to 152 ps short on clk_core; clk_half misses by 5 ps at
``pcs_data[270]`` and clk_qtr meets. The worst hold ends are a count
register's scan input and the packet buffer's write data, 7.5 to 8.9 ps
short. These are the violations that the ECO stage is for.

.. image:: route-3.png

No sign-off run of this layout had ended when this record was written.

Sign-off run
------------

``signoff run signoff/ilkn_tx.toml -j 12`` on this layout (commit 2f56455
files, GDS of ``make final ECO=0``). The checks that had ended when this was
written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, grid, design, bench, crossings, coverage, lvs, macros, parasitics, corners, equiv, power, drc, ir, mutants, rtl, routing
     - pass
   * - slack
     - fail: setup func SS -240.1 ps (230 endpoints, worst the ring_clk scan link), TT -97.8 ps and FF -18.7 ps (the same link alone); hold func SS -8.9 ps (4 endpoints), TT -4.9 ps (3), FF -14.1 ps (46); shift SS -20.7 ps (22), TT -4.9 ps (4), FF -12.0 ps (34); shift setup passes
   * - electrical
     - fail: data slew, 850 / 681 / 905 pins over 320 ps at SS / TT / FF, worst 584 ps at the SE pins of the count gate clones; port buffers now pass
   * - structure
     - fail: two clock wire buffers (wire22670, wire22679) with undriven inputs
   * - gatesim
     - fail: every run of the final netlist fails from the second seed, the bench seeing a cell taken one clk_core edge early
   * - antenna, frozen, rebuilt
     - not applicable

The run ended ``SIGNOFF FAIL``, 23 checks passed (sdc, constrained,
exceptions and goals among them); failed gatesim, structure, slack, clocks,
electrical and record. In clocks the tree and the clk_core port skew now
pass, and register clock-pin slew is 233.7 ps at TT on 615 of 23,381 pins
(285 ps on 1,118 on route-2). record fails because runs/signoff.csv holds
route-2's figures. Hold went from -130.6 ps on thousands of endpoints
(route-2) to at most -20.7 ps on at most 46.
