Balanced clock tree
===================

``cts-1`` left the divided clocks 250 to 370 ps behind clk_core and needed
18,392 hold buffers. This run reworked ``flow/scripts/cts.tcl`` on a copy of
the same placed database (``place-2``) and was judged before any repair,
with placement parasitics and the derates off for the latencies. It is the
stage script from this commit on; the routed pass ``route-1`` was made with
the tree of ``cts-1``.

Changes:

- The tree is built and balanced with the slow corner alone, since with two
  corners loaded a divided clock takes the slow latency up to its divider at
  the fast corner too.
- The divider registers, the generated-clock buffers and the test clock
  muxes get SLVT masters (DFFHQNx2, BUFx12f, AO22x2) and are moved to the
  clk_core pin. The divider takes its clock from the port buffer.
- The 1,288 clock gates become ICGx2 LVT. The 601 gates with at most 24
  registers within 20 um drive them directly, and the rest get a subtree.
- After the tree, delay buffers ahead of the clk_core root bring its mean
  register latency to that of the divided clocks (five buffers of about
  18 ps here), and the test inputs of the muxes are tapped from the point of
  that chain whose arrival matches, so that shift keeps the same balance.
- Each macro clock pin gets its own buffer from the parent of its nearest
  leaf.

.. list-table:: Register clock latency, min to max (ps)
   :header-rows: 1

   * - clock
     - cts-1
     - cts-2
   * - clk_core at SS / TT / FF
     - 339-456 / 253-335 / 207-270
     - 384-453 / 287-341 / 232-283
   * - clk_half at SS / TT / FF
     - 587-664 / 435-505 / 350-415
     - 351-447 / 260-340 / 211-282
   * - clk_qtr at SS / TT / FF
     - 557-582 / 418-435 / 338-354
     - 318-418 / 242-318 / 201-262
   * - worst crossing skew at SS (core to half, core to qtr, half to core, qtr to core)
     - 283, 185, 295, 206
     - 63, 104, 88, 134
   * - hold WNS / violating endpoints at FF before repair
     - -175 ps / 4,752
     - -75 ps / 3,136
   * - worst clock-pin slew at TT
     - 263 ps
     - 110 ps
   * - clock cells added
     - 4,758
     - 2,907

Macro latencies rest on the typical-only views, so they are estimates. The
run took 4 minutes at 4 threads.

Still missed: insertion delay at SS (clk_core 453 ps against 350, clk_half
447 ps against 420), crossing skew from clk_qtr to clk_core (134 ps) and
clk_core to clk_qtr (104 ps), where the ungated registers of the divided
clocks sit 35 to 85 ps ahead of the gated ones, and the clock-pin slew on the
long wire from each mux to its tree root (110 ps against 60). Splitting
clock wires over 60 um brought the slew to 85 to 93 ps but broke the
balance, so neither variant was kept. Shift-mode hold at FF was -124 ps on
140 endpoints (-112 ps on 243 before). Nothing of this tree has been routed.

Global route
------------

The stage script of this commit, run in the flow on the ``place-2``
database (8 threads, 4 minutes), gave the same balance (clk_core 415 ps,
clk_half 393 ps, clk_qtr 390 ps mean register latency at SS after five delay
buffers). Global routing then passed with no overflow:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - cts-1 tree
     - cts-2 tree
   * - setup WNS / TNS (func, SS)
     - -390 ps / -1,404 ns
     - -312 ps / -329 ns
   * - hold WNS (SS and FF loaded together)
     - -277 ps
     - -98 ps
   * - wire length
     - 1,071,487 um
     - 1,052,752 um
   * - M2 / M3 usage
     - 36.3% / 46.7%
     - 35.9% / 46.1%

A hold repair trial on that global-route database (SS and FF loaded, a
5 ps margin, at most 10% more buffers, ``scan_en`` free) took hold from
-98 ps to -22 ps with 8,676 buffers (+3.7% area):

::

    final |       9 |    8676 |            0 |    +3.7% | -22.300 | -205.470 | u_packer/u_cell/running[7]$_DFFE_PP_/SE
    trial: hold after -22 ps, setup -1309 ps

That would take the block to about 99,000 cells, over the 96,000 ceiling,
and setup read 1 ns worse afterwards with ``scan_en`` free. The worst
endpoints are scan enable and shift inputs and the macros' write-data pins,
so the next step is to see how much of it the shift paths and the
``scan_en`` input budget take before hold repair joins the flow.
