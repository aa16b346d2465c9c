Sizes and budgets
=================

The main sizes and margins of ``ilkn_tx`` are derived here. Times are at the
slow corner (SS, 0.63 V, 100 C) unless stated. Figures that rest on the
macros' typical-only timing view are estimates.

Rates
-----

- One cell in and one cell out per clk_half cycle (562.5 MHz) is 36 GB/s of
  cells each way. The west delivers two cells per clk_qtr cycle, which is the
  same rate.
- The east carries eight 8-byte words per clk_half cycle, 36 GB/s. A 56-byte
  packet takes one control word and seven data words, so the workload fills
  every east cycle exactly.
- A burst of n full cells needs 8n + 1 words, so with long packets the east
  is the bottleneck by one word a burst: at BurstMax 4 cells the east runs
  at 32/33 of the cell rate, and the skid buffer and the burst queue absorb
  the difference.
- The scheduler makes one decision per clk_core cycle, two per clk_half
  cycle. One win in two decisions keeps the buffer read busy with one-cell
  bursts.

Credits and counters
--------------------

- The eligibility threshold is T = ceil((64 x BurstMax + BurstMin) / 64)
  cells. Each channel needs T credits. With 256 cells, the number of
  channels that can be active at once is floor(256 / T): 85 channels at
  BurstMax 2 and BurstMin 64 (T = 3), 51 at the reset values (BurstMax 4,
  BurstMin 64, T = 5). A channel that stops returns all its credits, so the
  active set can change at any time.
- The byte counters are 14 bits. A channel holds at most 255 cells, so the
  difference between bytes in and bytes scheduled is at most 255 x 64 =
  16,320, below 2^14 = 16,384.
- The EOP counters are 8 bits. A channel holds at most 255 EOP cells, so the
  difference fits.

Burst queue
-----------

The burst queue holds 8 bursts and 31 cells (``BQ_ENTRIES`` and
``BQ_CELLS``). 31 is the largest count of the 5-bit free figure, and it is
2 x 15 + 1, so at BurstMax 15 a BurstMax burst of another channel still fits
beside the room held for a waiting channel once at most one cell is queued.

At one cell per clk_half cycle the 31 cells are 62 clk_core cycles of work.
That covers a stall of the dequeue behind the packer while the scheduler
keeps deciding for other channels, and with ``pk_ready`` high it bounds the
time from a channel going XOFF to its last burst leaving at 62 clk_core
cycles.

Latency
-------

The table counts from the S0 cycle of a slot to its control word at the
east pins, with ``pcs_ready`` high, the dequeue idle and the packer empty.
The middle step
depends on the clk_core edge of the push into the burst queue, since cells
are read on middle edges only:

.. list-table::
   :header-rows: 1

   * - step
     - push on a rise edge
     - push on a middle edge
   * - S0 to S4 with C, ending with the push
     - 6
     - 6
   * - lookup, buffer read, read register
     - 4
     - 3
   * - packer stage and output register
     - 6
     - 6
   * - total (limit 16)
     - 16
     - 15

Clock-path budgets
------------------

East outputs (``pcs_data``, ``pcs_ctrl``, ``pcs_valid``) are budgeted at 65%
of the clk_half period against the clock pin, so the output delay is 1,156
ps:

- 1,777.8 - 1,156 - 50 (setup uncertainty) = 571.8 ps for the clock path,
  clock to output and the port buffer;
- with 5% late derate, a 360 ps output-column latency is 378 ps, an LVT
  scan flop's clock to output about 80 ps and a BUFx4 port buffer about 45
  ps, which leaves about 69 ps;
- the chain ahead of the clk_half tree (pin, divider buffer, divider
  register, generated-clock buffer, test mux) takes about 300 ps of the 360,
  so the divider registers take clk_core from a buffer of their own ahead of
  every tree buffer, and the clocking cells are placed at the clk_core pin
  on SLVT masters.

The leaf balance of the clock tree delays every leaf whose registers arrive
early up to the 95th percentile of the three synchronous clocks. In the trial
that led to it (variant v7 in ``runs/cts-3.rst``, on the route-2 placement at
RTL f19c607) that percentile was 449 ps at SS with the SDC's derates, against
the 378 ps above, and on the first tree of the current netlist the east
outputs missed setup by 130 ps with placement parasitics. The registers that
drive the east outputs are therefore left out of the leaf balance and keep
the latency that the tree builder gives them.

``pcs_ready`` arrives 1,156 ps into the clk_half cycle against the mean
register arrival. It leaves 1,777.8 - 1,156 - 50 = 571.8 ps, less the flop
setup (about 25 ps) and 5% derate, for the input buffer, a fanout tree to
about 530 output flip-flops (four levels) and the hold mux of each.

West ports are at 50% of the clk_qtr period, 1,777.8 ps each way, less 90
ps of uncertainty. The segment registers load straight from the pins. The
hand-off from the clk_qtr segment registers to the buffer macros is timed as
a clk_qtr to clk_core path of one clk_core period (888.9 ps), because the
timer takes the tightest edge pair.

The scheduler's S3 loop has 888.9 - 30 (uncertainty) - 25 (setup) - 60
(clock to output) = about 774 ps, or 737 ps of logic after the 5% derate.
The macro paths carry the 10% derate on a 218 ps clock to output and 50 ps
setup, 270 ps of the cycle.

Floorplan
---------

The macros take 7,116 um2: eight 16.72 x 42 um buffer macros, two 8.36 x 42
um calendars, one 8.36 x 28 um link table and two 8.36 x 33.6 um context
macros.

The outline is sized on the current RTL as (cell area + macro area) / 0.52,
1.3 times as high as it is wide, in whole sites and rows, and held there as
numbers in ``flow/scripts/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 3,442 sites by 896 rows, 185.868 x 241.920 um (44,966 um2)
   * - margin
     - 2.16 um on each side (eight rows, forty sites)
   * - die
     - 190.188 x 246.240 um (46,832 um2)
   * - aspect, core height over width
     - 1.3016
   * - utilization at floorplan, current netlist
     - 52.23% (16,372 um2 of cells, 7,116 um2 of macros)

The figures are from the floorplan stage (``flow/scripts/floorplan.tcl``)
of run park-1 (runs/park-1.rst), on the synthesized netlist of the current
RTL, with the room hold claims, the hold across calendar swaps and the
parked holds. The outline is the one that 52% utilization gives that
netlist, and it starts within the 0.5 points that the floorplan check
allows either side of 52%. The die is within the area goal of 47,000 um2.

Power grid
----------

The grid is sized for 3% static drop per rail. The macros count 3 mW each for
the packet buffer (24 mW) and 1.5 mW for the other five (7.5 mW).
