Second ECO of the routed route-3 database
=========================================

This pass repeats the ECO of runs/eco-1.rst on route-3's routed database
(``11_detail_route``, RTL 8194512) with the flow changes that eco-1 called
for: every signal net routed again from a full global route (8f85978), the
design repair on placement estimates (ca6350a), the databases written
before extraction (f4d6a7d), the port registers left on their clock nets'
drivers and a hold margin of 10 ps (cd034f3), and the global route as a
stage of its own (95ed440). The stages ran under ``make final`` at
``CORES=12``, ``eco_grt`` at ``CORES=8``.

ECO stages
----------

``eco_prepare`` (shift constraints, ``scan_en`` free):

::

    eco_prepare: routed: shift hold -34 ps, 3357 clock pins over 60 ps at SS
    eco_prepare: 6 buffers without a driver removed
    eco_prepare: 1746 port registers stay on their clock nets' drivers
    eco_prepare: 992 clock nets split, 2605 buffers, 12 port registers left on their nets
    eco_prepare: shift hold 10 ps, 117268 cells

With the 10 ps margin the shift hold repair took 3,534 buffers, where
eco-1 took 767 at 3 ps.

``eco`` (functional constraints):

::

    eco: routed: func setup -152 ps, TNS -22856 ps, hold -8 ps, hold with scan_en free -84 ps, 117268 cells
    eco: repaired, unrouted nets at their pins only: func setup 5 ps, TNS 0 ps, hold 4 ps, hold with scan_en free -84 ps, 117581 cells

On placement estimates the design repair found 14 slew violations and
took 22 buffers. Setup repair resized 268 cells (201 by threshold
flavour), removed 9 buffers, inserted 4 and cloned 1. Functional hold took
294 buffers and stopped at +3.6 ps, short of the 10 ps margin
(RSZ-0064), where more delay would have cost setup.

``eco_grt``: every signal wire cleared (105,593 nets), 112,056 nets
routed globally with 0 overflow, 1,532,421 um, 15 minutes at 8 threads.

Detailed route
--------------

The first ``eco_route`` at 12 threads was killed by the kernel in the
router's second round, at 49 GB of anonymous memory on a machine of 47 GB
with no swap (56,190 violations after the first round). A second try at
8 threads with ``MALLOC_ARENA_MAX=4`` held 30 GB where the first had held
33 GB at the same point, but ran 2.4 times slower, and was stopped. The
third ran at 12 threads with a 24 GB swap file on the machine. It peaked at
46.2 GB in the second round and used no swap.

Violations after each round of the third try:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - violations
     - 57,582
     - 15,548
     - 14,631
     - 2,146
     - 986
     - 818
     - 615
     - 493
     - 452
     - 435
     - 285
     - 257
     - 221
     - 136

From the fifth round on nearly all of them lie in one window of the
enqueue array, x 60 to 80 um and y 180 to 200 um (273 of 285 in the
report after round 10), mostly end-of-line keep-out, shorts and spacing on
M2 to M4. That is the area where eco-1's drc misses clustered, and the
area of the count registers whose scan links took most of the new hold
buffers. The rounds there took 3 to 12 minutes each on one or two
threads.

The cells of that window on the ``eco`` database (``11_2_eco.odb``, cell
boxes by centre) cover 371.9 of its 400 um2: 402 scan flip-flops, 223 of the
ECO's HB4 hold buffers, 211 clock split buffers, 175 gate clones (ICGx2) and
the enqueue's count logic. The ECO filled the count array to about 93%, and
the router has to reach every pin of it on M2 and M3.

The rounds after the thirteenth did not converge:

::

    round 13: 133 violations, 12 minutes
    round 14: 134 violations, 9 minutes

That run was stopped. ``eco_route`` now ends the router after twelve
rounds, so that the stage writes a complete layout with its remaining
violations, and the ECO's timing, slew and clock figures can be read with
every net routed. The layout from it is not clean: its violations in the
count array stay open until the array has room again.

What the array needs, for the next pass:

- room before the ECO, by placement padding or a density limit in the
  count array. On route-3's routed database the same window held 342.5
  um2 of cells (86%, with 176 hold buffers of the tree stage's repair),
  and the router cleared it; the ECO's 211 split buffers and 47 more hold
  buffers took it to 93%;
- hold on the count registers' scan links fixed in the chain order (links
  that join registers of one gate clone, which share their clock), rather
  than by a delay buffer per link;
- clock split buffers only where a group's registers lie outside the
  array.

Twelve-round route
------------------

With the round limit (64ebd86) the route repeats the third try exactly up
to round 12 and ends there with 221 violations, 0 antenna violations and
every net wired, in 94 minutes at 12 threads. On the flow's extraction:

::

    eco_route: func setup -549 ps, TNS -80922 ps, hold -151 ps, hold with scan_en free -151 ps, 117581 cells

The worst setup path (``u_sched/s1_chan[5]`` to ``s2_eops_in[0]``) spends
694 ps in one hop of 44 um, from a BUFx8 at (97.8, 154.2) um to a BUFx3 at
(53.9, 154.7) um on a 105 fF net, which is more than the path's miss.
The route of that net was not read in this session. With 221 violations
left these figures do not judge the ECO's repairs, and this layout is not
a candidate for sign-off.

Threshold swaps and finish on that route (``make final CORES=12``):

::

    eco_vt: routed: func setup -549 ps, TNS -80922 ps, hold -151 ps
    eco_vt: round 7: 71 endpoints under 3 ps, 0 cells swapped, setup -420 ps
    eco_vt: hold round 2: 442 endpoints under 0 ps, 0 cells slowed, 0 back for setup, hold -127 ps, setup -420 ps
    eco_vt: 3233 cells faster, 17 taken back for hold, 214 slower: func setup -420 ps, TNS -4242 ps, hold -127 ps, SLVT 11.29% of cells
    finish: 129497 fill and decap cells

The swaps took TNS from -80.9 to -4.2 ns, and 71 setup endpoints are left.
The layout picture is runs/eco-2.png (``build/pnr/final.png``, reduced
with ``convert -strip -colors 48``).

Sign-off run
------------

``signoff run signoff/ilkn_tx.toml -j 12`` on this layout (tree of
0e9c509, the eco-2 databases above, without ``--record``), to read what the
full route changed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics
     - pass: every net has parasitics (eco-1: 3,812 without)
   * - lvs
     - 0 opens and no database shape missing from the GDS (eco-1: 3,812
       opens and 21 shapes); 23 shorts, the router's unresolved
       violations
   * - drc
     - the rule misses of eco-1 (V1.M2.EN.2, M2.S.6, M3.S.6 and others)
       are gone, so they were the dropped patch wires; what is left is M4,
       M6, M7, V4 and V6 spacing at x 62 to 67 um and y 183 to 193 um, in
       the count array window
   * - slack
     - setup -419.7 ps at SS on 111 endpoints (TNS -4.24 ns), -234.0 ps at
       TT and -126.2 ps at FF on one, all through the long hop of
       ``s1_chan`` to ``s2_eops_in``; hold -126.6 / -104.1 / -101.9 ps at
       SS / TT / FF on 155 / 51 / 87 endpoints in the functional mode and
       539 / 220 / 322 in shift, the worst count register scan links
       (``channels[155].count[18]`` into ``channels[111].count[13]``);
       output hold now passes
   * - electrical
     - 1,952 / 1,652 / 1,835 pins over 320 ps at SS / TT / FF, worst
       1.568 ns at the BUFx3 of the long hop
   * - clocks
     - clock-pin slew 80.4 ps at TT on 25 pins (limit 60) with the split
       nets routed; clk_core port skew 58.3 ps (at most 44.4), an enqueue
       count register at 479.6 ps against a mean of 421.3 ps, now without
       a split buffer, so its latency comes from the gate and its wire
       and not from the split
   * - routing
     - 0 opens (eco-1: 3,812); 33 shorts and 24 other rule items
       (end-of-line, cut spacing, metal spacing on M2 to M7), every listed
       one in the count array window; eco-1's minimum-area and corner
       spacing misses are gone
   * - record
     - open: runs/signoff.csv keeps route-2's figures, since this layout
       is not a candidate
   * - gatesim, structure, size, bench, placement, grid, design,
       coverage, equiv, crossings, power, mutants, rtl, corners, ir,
       macros, sdc, constrained, exceptions, goals, lock
     - pass

The run ended ``SIGNOFF FAIL`` with 21 checks passed; failed routing, drc,
lvs, parasitics (only on pending rows that no longer fail), slack and
clocks; electrical and record open.

The project's clock check on the same layout (``make check-clocks
CORES=3``) reads clk_core insertion 709.9 ps at SS (514.2 on route-2),
skew within clk_core 385.9 ps, and the east column at 433.8 ps. These rest
on the same unfinished route.
