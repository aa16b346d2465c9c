Choice of BURST_STARTS
======================

The plan asks for the value of ``BURST_STARTS`` (1 to 3) that comes nearest
the 48,000-cell estimate. We synthesized the full RTL at each value with the
flow's settings (``make synth BURST_STARTS=N``, flat, LVT RVT SLVT, WC
corner):

.. list-table::
   :header-rows: 1

   * - BURST_STARTS
     - cells
     - area with macros (um2)
     - SLVT
   * - 1
     - 82,901
     - 20,361
     - 14.7%
   * - 2
     - 91,320
     - 21,266
     - 15.9%
   * - 3
     - 105,500
     - 22,717
     - 14.6%

Every value is well above the estimate, and 1 is nearest, so the RTL default
is 1. The excess comes from the per-channel and per-cell flip-flop tables of
the queue (about 16,800 flip-flops and their 256-entry read ports). An
earlier queue with a hold mux on every table bit was about 115,000 cells on
its own; one clock gate per table entry took it to about 47,000.

With BurstShort of at least four words no clk_half cycle can carry three
burst control words, so a value of 3 only adds cell slots after the tail of a
multi-cell burst. At 1, two short bursts after a stall go out in two cycles
instead of one.
