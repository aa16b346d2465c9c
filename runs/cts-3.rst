Clock tree trials on the route-2 placement
==========================================

The tree of ``route-2`` gave 514 ps of clk_core insertion and 222 ps of
skew within clk_core on the final layout. Before changing the flow we read
the tree of that run and tried six variants of ``flow/scripts/cts.tcl`` on
the same placed database (``place.odb`` of route-2, RTL f19c607), each in a
scratch folder with ``make pnr-script`` at 4 threads. Figures are register
clock latencies at SS with placement parasitics and the SDC's derates, so
they read about 5% above the derate-free means that the stage prints.

What the route-2 tree does
--------------------------

19,609 of the 23,356 registers sit behind one of the 1,288 clock gates. A
gated clk_core register passed 14 cells from the pin: the port buffer, five
delay buffers that bring clk_core to the divided clocks' mean, five levels of
the main tree, the gate and two levels of the gate's own subtree. The tree
builder takes the gates as macro sinks and adds two delay buffers to the
register tree to balance the two, so ungated registers sat 70 ps behind a
root of their own. Spread at the tree stage: clk_core 366 to 530 ps,
clk_half 410 to 530 ps, clk_qtr 391 to 513 ps.

The divided clocks lose about 100 ps between the divider and their trees:
the tree builder moves each test clock mux to its tree's root, so the
generated-clock buffer drives 150 um of wire through a repair buffer, and the
mux then drives the roots with a 114 ps slew.

Variants
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mean latency before the clk_core balance, core / half / qtr (ps)
     - result
   * - v1
     - the tree builder on the whole clock, no net list
     - 350 / 401 / 403
     - slower; the builder puts a tree under every gate, even of 8 registers
   * - v2
     - as v1 with ``-balance_levels``
     - 350 / 401 / 403
     - same as v1
   * - v3
     - gates sized by their registers (ICGx2, x3, x5), direct drive up to
       32 registers within 50 um
     - 311 / 383 / 386
     - 802 gates drive their registers directly (401 before)
   * - v4
     - as v3 with a BUFx24 root and 100 um between buffers
     - 337 / 397 / 403
     - slower, dropped
   * - v5
     - as v3 with a BUFx24 after each mux and a buffer of their own for
       the divider registers
     - 311 / 393 / 395
     - the mux buffer adds a stage and the mux still moves, dropped; the
       divider buffer kept for the sign-off tree check
   * - v7
     - as v5 without the mux buffer, and a leaf balance: each leaf driver
       whose registers arrive early gets delay buffers at its clock input,
       up to the 95th percentile of the three synchronous clocks
     - 311 / 396 / 399
     - 4,384 BUFx2; spread 5% to 95% from 362-432 to 425-449 ps; means
       438 / 435 / 432 ps; hold at SS -56 ps (-79 before)
   * - v8
     - as v7 with HB delay cells for large steps
     - same
     - 2,540 cells, but the HB cells' delay in place was about 1.5 times
       their table value, so the 95th percentile overshot to 478 ps; the
       stage now uses the measured values

v6 was v7 with the buffers put in by ``insert_buffer``, at about a second
each, and without the rule that a leaf driver drives registers only; it put
25 delay buffers ahead of the divider and was stopped.

Decisions
---------

- Gates are sized by their registers. On v7 at SS, 3,218 register clock
  pins had more than 70 ps of slew, nearly all behind ICGx3 gates that
  drive 14 registers, so the stage now drives at most 20 registers within
  35 um directly, with ICGx5 above eight.
- The leaf balance stays. It trades about 50 ps of mean insertion for a
  spread of 24 ps between the 5th and 95th percentiles across the three
  synchronous clocks, which is what the crossing skew and hold need.
- The clk_core pin moves from over the east strip to beside the ring pins
  near the middle of the north edge, which shortens the trunk to the far
  corners by about 70 um.
- No trunk of our own was built. The tree builder's upper levels already
  run from the pin to the regions, and the insertion of the trials is set by
  the divider path (about 100 ps) and the gate (about 60 ps), not by the
  trunk. Insertion at SS stays above the 350 ps target for clk_core.

Not checked in these trials: routing, the other corners, and shift mode.
