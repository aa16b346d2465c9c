Fourth ECO: mending eco-3a on its own wires
===========================================

eco-3a (runs/eco-3.rst) routed clean and met setup, but its sign-off run
found hold misses on 10 to 23 count register scan links, 69 register clock
pins over 60 ps of slew at TT and 938 to 1,246 data pins over 320 ps. This
pass reads eco-3a's routed database (``11_4_eco_vt``) with eco_route's
extraction, mends those pins with new cells only, and routes again. The
stages are ``eco_fix`` (the new cells), ``eco_fix_grt`` and
``eco_fix_route`` (the scripts of ``eco_grt`` and ``eco_route`` on its
database) and ``eco_fix_vt`` (``eco_vt``'s threshold swaps on the new
wires), all under ``make final CORES=12`` in build/ (flow of commit 7ae17a7;
eco-4 below).

The stamps of ``eco_prepare`` to ``eco_vt`` in build/ were renamed by hand to
the names of this commit's scripts, since their databases are eco-3a's:
``eco_grt``, ``eco_route`` and ``eco_vt`` changed only in taking their
input and output names from the stage that sources them (and
``eco_route``'s router report is now ``eco_route_drc.rpt``).

What the flow's extraction of eco-3a shows
------------------------------------------

The flow's own extraction of eco-3a (``eco_after.spef``, SS and FF loaded)
against sign-off's run on the same layout:

.. list-table::
   :header-rows: 1

   * - item
     - flow, SS and FF
     - sign-off
   * - hold, scan_en low
     - -56 ps
     - -47.8 / -49.2 / -56.5 ps at SS / TT / FF
   * - register clock pins over 60 ps
     - 738 at SS on 257 nets, 262 ps at ``channels[195].count[0]``
     - 69 at TT, 213.5 ps at the same pin
   * - data pins over 320 ps
     - 1,431 at SS on 103 nets, worst 819 ps
     - 1,153 / 938 / 1,246 at SS / TT / FF, worst 0.80 ns

The slow data nets are mostly the scan enable tree of the count array:
buffers of the earlier repairs (BUFx16f and BUFx24, named ``wire*`` and
``load_slew*``) that drive 70 to 117 scan enables each across the array,
with 320 to 819 ps at the far pins. The rest are register outputs of the
packer's ``read_data`` and a few gates, with 1 to 9 loads and a long
wire. The clock nets are the count gate clones that eco-3a's legalization
moved away from their registers (59 ICGx2, 138 ICGx3, 14 ICGx4 and 26
ICGx5 nets over 60 ps at SS).

eco_fix
-------

The stage takes the pins from the extraction and adds:

- on each clock net with a register pin over 68 ps at SS (eco-3a: 262 ps
  at SS where sign-off read 213.5 ps at TT), a BUFx4f per group of its
  registers within 20 um, at the group's centre; port registers stay on
  the driver, as in ``eco_prepare``;
- on each net with a data pin over 300 ps, a buffer per group of at most
  32 loads within 15 um when a buffer drives more than 16 loads, and
  otherwise one BUFx6f beside the driver;
- hold buffers to a 5 ps margin, with scan_en low and then free.

New cells are legalized with every other cell locked.

A first try with tighter settings (64 ps, 290 ps, groups of 12 within 8 um,
a 15 ps hold margin) added 335 clock buffers, 1,132 data buffers and 3,452
hold buffers and was stopped before routing. The second (these settings,
but groups of 24 within 12 um) routed only the nets that it had touched,
in the same session: the incremental global router gave them guides, and
the detailed router was to route them among the kept wires. It stopped in
its first round with ``DRT-1231`` (``channels[4].count[14]`` SE without an
access point) at 45.8 GB. The third cleared every wire after the
incremental global route and routed the block from those guides; it stood
at 61,115 / 19,835 / 18,784 / 9,529 violations after rounds 0 to 3
(eco-3a's own route: 48,936 / 10,622 / 9,624 / 945), at 19 minutes a round
and 47.8 GB, and was stopped. The stage now only adds the cells, and
``eco_fix_grt`` routes the block globally from scratch as ``eco_grt`` did
for eco-3a.

::

    eco_fix: routed: func setup -11 ps, TNS -11 ps, hold -56 ps, hold with scan_en free -85 ps, 173 clock pins over 68 ps, 2302 data pins over 300 ps, 115296 cells
    eco_fix: 76 clock nets with a register pin over 68 ps, 158 buffers
    eco_fix: 149 nets with a data pin over 300 ps, 82 split by place, 475 buffers
    [INFO RSZ-0032] Inserted 121 hold buffers.
    eco_fix: fullest 10 um bin 97.2% of its area, 24 bins over 92%
    eco_fix: repaired, new nets at their pins only: func setup -11 ps, TNS -11 ps, hold 1 ps, hold with scan_en free -85 ps, 0 clock pins over 68 ps, 27 data pins over 300 ps, 116050 cells

754 cells were added; the legalization moved them 21.4 um at most. The
same bin count on eco-3a's ``11_4_eco_vt`` gives 96.5% and 19 bins over
92%. The hold with scan_en free (-85 ps) is on paths from the scan_en
port to SE pins, which no sign-off mode has.

``eco_fix_grt``: 0 overflow, 1,445,794 um (eco-3a: 1,431,513 um), 231 s.

``eco_fix_route`` (sixteen rounds allowed, 1,198,437 um, 1,444,303 vias,
0 antenna violations, 5,383 s, peak 45.8 GB):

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
     - 14
   * - eco-4
     - 49,526
     - 11,168
     - 9,867
     - 997
     - 328
     - 206
     - 130
     - 105
     - 98
     - 25
     - 18
     - 18
     - 1
     - 1
     - 0
   * - eco-3a
     - 48,936
     - 10,622
     - 9,624
     - 945
     - 252
     - 137
     - 120
     - 117
     - 36
     - 10
     - 3
     - 0
     -
     -
     -

The route finished clean in fourteen rounds; after round 10 all 18
violations lay at x 64 to 68 um, y 185 to 198 um, the window where eco-2's
and eco-3b's routes stalled. On the flow's extraction:

::

    eco_fix_route: func setup -69 ps, TNS -729 ps, hold -116 ps, hold with scan_en free -116 ps, 116050 cells
    eco_fix_vt: 337 cells faster, 1 taken back for hold, 63 slower: func setup -3 ps, TNS -3 ps, hold -95 ps, SLVT 10.13% of cells

and, read with a scratch script on ``11_6_eco_fix_vt`` and the same
extraction (SS and FF loaded, scan_en free):

.. list-table::
   :header-rows: 1

   * - item
     - eco-3a
     - eco-4
   * - data pins over 320 ps
     - 1,431
     - 346: 162 count register D pins, 50 scan enables of count gates and
       count registers, the rest gate inputs of the count logic
   * - register clock pins over 60 ps at SS
     - 738 clock pins over 60 ps, gates' CLK pins among them
     - 594, worst 196 ps (eco-3a: 262 ps)
   * - hold, scan_en low
     - -56 ps
     - -95 ps; before eco_fix_vt -116 ps

Why hold fell: the stage counted the clock gates' own CLK pins with the
registers, and split every load of a net with a pin over the limit, tree
buffers and gates too. The worst path, ``commit_count[3]`` into
``channels[126].count[3]/D`` at SS, has its capture clock through
``clkbuf_leaf_24_clk_core``, then ``ecofix_139`` (a split buffer on the
leaf net, above the leaf delay cell and the split buffer of eco-3a),
``ecofix_144`` (a split buffer in front of the gate clone's CLK pin),
the clone ``u_icg_clone300`` (41 fF, 184 ps of slew) and ``ecofix_21`` (the
registers' own split buffer): 778 ps of clock latency against 410 ps at the
launch. The hold repair had read these new nets without wires.

Why data slew is left: the slow nets were chosen on eco-3a's wires, and
routing every net again moved others over the limit, mostly the bit nets
of the commit count that a repair buffer drives to 70 to 117 count
registers' D pins (``place21244``, BUFx5, 77 loads). Those nets broadcast
the count to all 256 channels' registers, so their trees need the fanout
and slew limit at placement, or duplicated commit registers in the RTL,
rather than a split after routing.

eco-4 is not a sign-off candidate, and no sign-off run was made of it.
``eco_fix`` now counts and moves register clock pins only (commit
7ca81c4).

.. image:: eco-4.png

The picture is the route picture of eco-4's ``final.odb``, reduced with
``convert -strip -colors 48``.

eco-5: register clock pins only (7ca81c4)
-----------------------------------------

The same stages with ``eco_fix`` counting and moving register clock pins
only (``make final CORES=12`` from ``eco_fix`` on, on eco-3a's
``11_4_eco_vt`` again):

::

    eco_fix: routed: func setup -11 ps, TNS -11 ps, hold -56 ps, hold with scan_en free -85 ps, 156 clock pins over 68 ps, 2302 data pins over 300 ps, 115296 cells
    eco_fix: 64 clock nets with a register pin over 68 ps, 139 buffers
    eco_fix: 149 nets with a data pin over 300 ps, 82 split by place, 475 buffers
    [INFO RSZ-0032] Inserted 141 hold buffers.
    eco_fix: fullest 10 um bin 97.2% of its area, 24 bins over 92%
    eco_fix: repaired, new nets at their pins only: func setup -11 ps, TNS -11 ps, hold 1 ps, hold with scan_en free -85 ps, 0 clock pins over 68 ps, 27 data pins over 300 ps, 116051 cells

``eco_fix_grt``: 0 overflow, 1,449,010 um. ``eco_fix_route``: clean in
thirteen rounds (49,232 / 11,012 / 10,120 / 1,083 / 294 / 97 / 58 / 27 /
15 / 15 / 10 / 9 / 9 / 0), 1,200,834 um, 1,444,826 vias, 0 antenna
violations, 4,737 s, peak 45.1 GB. ``finish`` added 131,071 fill and decap
cells.

::

    eco_fix_route: func setup -73 ps, TNS -1297 ps, hold -50 ps, hold with scan_en free -81 ps, 116051 cells
    eco_fix_vt: 283 cells faster, 0 taken back for hold, 28 slower: func setup 3 ps, TNS 0 ps, hold -50 ps, SLVT 10.09% of cells

Hold before the route was +1 ps and after it -50 ps. The worst path is
again ``commit_count[3]`` into ``channels[126].count[3]/D``: that count
register's clock arrives 725 ps after the edge at SS, against 418 ps at the
launch (the clock path of this run was not read stage by stage; the
channel's gate clone ``u_icg_clone300`` is the one that eco-3a's
legalization moved farthest, 28.9 um). The other misses are count register
scan links, as on eco-3a. The reading, not yet checked net by net: each
new route of the whole block draws the long wires of the moved gate clones
again, and the hold repair before it read the new nets without wires, so
the repair and the route do not meet. The misses then need the gates back
beside their registers (at the tree stage, before the first route) or hold
buffers routed among the kept wires.

Sign-off run on eco-5
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ilkn_tx.toml -j 11 --out build/signoff_eco5`` on
this layout (checkout of e7d6160, no ``--record``), 65 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - eco-5
     - eco-3a
   * - slack, setup
     - met in every mode and corner, func +1.5 ps at SS
     - met, func +4.2 ps at SS
   * - slack, hold func SS / TT / FF
     - -45.8 / -44.9 / -50.3 ps on 2 / 8 / 18 endpoints, count register
       scan links (``channels[72].count[16]`` into
       ``channels[207].count[19]``)
     - -47.8 / -49.2 / -56.5 ps on 10 / 14 / 23
   * - slack, hold shift SS / TT / FF
     - -76.6 / -61.3 / -71.7 ps on 691 / 1,098 / 1,235 endpoints, worst a
       packet buffer macro into the packer's ``read_data`` (SS) and
       ``sw_bytes[3]`` into the ingress (TT, FF); output hold
       ``ring_out_valid`` -5.5 ps at FF
     - -47.8 / -49.2 / -56.5 ps, as in func
   * - electrical, data slew SS / TT / FF
     - 258 / 189 / 258 pins over 320 ps, worst 0.59 ns at count gate
       clones' scan enables
     - 1,153 / 938 / 1,246, worst 0.82 ns
   * - clocks, register clock-pin slew at TT
     - 182.5 ps on 22 of 23,381 pins (``channels[78].count[15]``)
     - 213.5 ps on 69
   * - routing, drc, lvs
     - pass: 0 router violations, 0 shorts, 0 opens, 0 DRC violations in
       the 95 sampled windows
     - clean
   * - ir, power
     - 2.70% (estimate), 117.5 mW at TT (estimate)
     - the same

Verdict: ``SIGNOFF FAIL ilkn_tx (not signed off): 25 passed; failed:
slack; open: clocks, electrical, record``. The shift hold misses are new:
``eco_fix`` repaired hold only under the functional SDC, with scan_en low
and free, while ``eco_prepare`` repairs shift hold under the shift SDC,
whose clocks differ (every tree on clk_core through the test muxes). The
stage needs the shift repair too.

The project's checks (``make checks CORES=3``): scan shift through all 16
chains passes; check_cells passes (SLVT 10.74%, utilization 60.37%);
check_clocks fails at SS: clk_core insertion 665.0 ps and skew 347.9 ps
(eco-3a: 607.4 and 253.8), clk_half 502.1 and 132.2 ps, clk_qtr 438.1 and
37.5 ps, crossing clk_core to clk_half 157.4 ps, east column 396.4 ps, shift
skew 430.5 ps. The split buffers add their delay to the registers behind
them, which raises the latest register.

eco-5 has fewer sign-off misses in the functional mode than eco-3a and
more in shift, and misses the clock targets by more, so eco-3a stays the
layout of record. ``make final`` at this commit builds eco-5.

.. image:: eco-5.png

The picture is the route picture of eco-5's ``final.odb``, reduced the same
way.
