Second routing pass
===================

This pass takes the RTL of commit f19c607 (the S2 record read) from
synthesis through placement, the clock tree, repair and global routing at
8 and 12 threads, with the flow scripts of commit 0f30092. Figures are at
SS with placement or global-route parasitics, read with ``scan_en`` held low
unless a line says otherwise.

Placement
---------

Placed clk_core WNS is -1.35 ps, within the -44 ps target (the trial had
-1.4 ps), clk_half +57.6 ps and clk_qtr +78.5 ps, with 94,315 cells of
which 7,043 are taps (``runs/s2-timing.rst``).

Clock tree
----------

The first tree of this pass missed setup by 475 ps at the divider:

::

    u_clocking/u_divider/u_qtr_reg/D (DFFHQNx2_ASAP7_75t_SL)  815.32 1290.20 -474.88 (VIOLATED)

The divider registers are clocked from the port net, about 400 ps ahead of
the tree, and the count register that feeds them is a tree leaf (synthesis
merged it with the ``phase`` copy). Left where the placer put it, the path
had four placement buffers and a 211 ps inverter on a long wire. The stage
now moves the logic in front of the divider, and the registers that launch
it, next to the divider, and removes the placement buffers on the way
(``cts: 9 cells in front of the divider moved to it, 9 buffers removed``).

The delay buffers that balance clk_core against the divided clocks went in
with a step measured on the first one (8 ps), so nine went in and clk_core
ended 93 ps late. They now go in one at a time, measured after each. The
test clock taps hung a long wire on a chain net and added 26 ps behind it,
so they now have a buffer of their own:

::

    cts: 5 delay buffers ahead of the clk_core side, -4 ps left
    cts: clk_core mean register latency 390 ps
    cts: clk_half mean register latency 378 ps
    cts: clk_qtr mean register latency 385 ps

Repair
------

A new stage repairs the design rules, setup at SS and hold at FF after the
tree, with both corners loaded, and a second one repairs hold under the
shift constraints. Port buffers went in on ``test_mode`` (with a tree) and
the 16 ``scan_in`` ports.

::

    cts_repair: after the tree: func setup -499 ps, TNS -373546 ps, hold -73 ps, 97829 cells
    cts_repair: after design repair: func setup -135 ps, TNS -44257 ps, hold -71 ps, 97871 cells
    cts_repair: after setup repair: func setup 2 ps, TNS 0 ps, hold -71 ps, 97885 cells
    shift_repair: shift hold -145 ps before repair
    shift_repair: shift hold 5 ps, setup 606 ps, 237 buffers added

Functional hold repair, with the HB delay cells freed, found 11,222
endpoints and put in 10,242 buffers (+4.9% area), left -62 ps at a buffer
macro's ``wd_in`` and cost 78 ps of setup. The violating endpoints, by
kind, read on the first tree of this pass, before the divider change (both
corners loaded, so the divided clocks carry the slow latency up to the
divider at FF too):

.. list-table::
   :header-rows: 1

   * - endpoint
     - -10 to 0 ps
     - -20 to -10 ps
     - -40 to -20 ps
     - below -40 ps
   * - scan input (SI)
     - 4,510
     - 1,020
     - 174
     - 19
   * - data input (D)
     - 36
     - 83
     - 335
     - 529
   * - macro input
     - 2
     - 2
     - 263
     - 119

931 of the D endpoints below -40 ps are clk_qtr ingress registers fed from
the west ports. The macro inputs miss because their clock, taken two levels
above the nearest leaf, reaches the pin through a long wire and a BUFx8 and
arrives about 90 ps after the registers at FF.

Global route
------------

With those hold buffers, global routing with the adjustments below did not
converge: 50 rounds, then the router took the rules off the clock nets and
ran 21 more before the run was stopped. With 0.25 on every layer it stopped
at once:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (193, 245) usage=3426 limit=3400

Functional hold repair was then switched off (``functional_hold_repair`` in
``flow/scripts/route_settings.tcl``), and global routing still overflowed.
The congestion report put the overflow over the enqueue's count registers,
whose 256 clock gates each have a subtree:

::

    comment: capacity:27 usage:28 overflow:1
    bbox = (106.0200, 145.3500) - (106.5900, 145.9200) on Layer -
    srcs: ... clknet_0_u_queue\/u_enqueue\/channels\[103\].count_clk ...

Every net handed to the tree builder gets its double-spacing rule, the
gated subtrees too. With the rule taken off 1,782 gated clock nets and left
on the four clocks' trees, routing converged in 8 rounds.

The layer adjustments came from a comparison on the tree of ``cts-2``: M2
0.5, M3 0.35, M6 and M7 0.1 over 0.25 took 24% of the wire off M2 and 12%
off M3 and left M4 and M5 near where they were.

.. list-table::
   :header-rows: 1

   * - global route
     - cts-2 tree, 0.25
     - this pass
   * - overflow
     - 0
     - 0
   * - wire length
     - 1,052,752 um
     - 1,254,351 um
   * - M2 / M3 usage of the adjusted resource
     - 35.9% / 46.1%
     - 42.2% / 52.2%
   * - setup WNS / TNS after incremental repair
     - -312 ps / -329 ns, no repair
     - -6 ps / -12 ps
   * - hold (SS and FF loaded)
     - -98 ps
     - -107 ps, functional hold not repaired
   * - cells
     - 
     - 98,134

The wire grew by a fifth with the S2 read ports and the moved registers;
it has not been broken down further.

Detailed route and final views
------------------------------

Detailed routing at 12 threads on an otherwise quiet machine ended clean
in 62 minutes, at a peak of 40.7 GB:

::

    [INFO DRT-0199]   Number of violations = 37175.     (first iteration)
    [INFO DRT-0199]   Number of violations = 5906.      (second)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0267] cpu time = 09:40:45, elapsed time = 00:57:05, memory = 33983.84 (MB), peak = 40664.27 (MB)

The first iteration left 37,175 violations against 45,017 in ``route-1``
and took 14 minutes against 92. ``make final`` then placed 134,341 fill and
decap cells, wrote the final database, DEF and netlists, and streamed the
GDS with the kit's cells as instances (40 s). The routed picture is
``runs/route-2.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - violations after the first iteration
     - 45,017
     - 37,175
   * - detailed route
     - stopped in the second iteration
     - 0 violations in 62 minutes
   * - wire length after detailed route
     - 
     - 1,046,129 um

The sign-off run on this layout is ``runs/signoff-1.rst``, and the
project's checks on it are in ``runs/own-checks.rst``.

What this leaves
----------------

Most hold misses are scan links. A trial tree on the same placed database,
with gates driving up to 40 registers within 30 um directly (585 of 1,288
gates, against 401), changed the violating endpoints at placement
parasitics (SS and FF loaded, ``scan_en`` low) only a little:

.. list-table::
   :header-rows: 1

   * - endpoints below 0 ps
     - route-2 tree
     - trial tree
   * - scan input (SI)
     - 5,727
     - 5,559
   * - data input (D)
     - 984
     - 984
   * - macro input
     - 444
     - 444

So hold needs buffers on the scan links, or chains ordered along the tree's
leaves, and room for them at global route. The trial was run in a scratch
folder and is not part of the flow.
