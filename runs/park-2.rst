park-2: the flow from an empty build folder with a timing-driven global route
==============================================================================

The RTL of 8066447 (the parked holds, as in park-1) laid out again from an
empty build folder, at 12 threads in every stage, with a 24 GB swap file in
place for the detailed routes. ``make floorplan`` and ``make repair`` ran on
8066447's flow files; ``make route`` and ``make final`` on e29dc12's, whose
only change to the stages is the global route (flow/scripts/global_route.tcl).

Synthesis to the repair after the tree
--------------------------------------

Every stage up to ``shift_repair`` gave park-1's figures to the last digit,
so the stages repeat exactly at a fixed thread count:

::

    scan_swap: 24253 flops swapped to SDFH, 7 clocking flops kept
    floorplan: utilization 52.23%, aspect 1.3016
    place: worst slack -179 ps, total negative slack -45882 ps, utilization 53.4%
    cts: 581 clock gates split, 2147 clones added
    cts: after pass 2, 171 delay buffers: register latency of the synchronous clocks 28 to 484 ps, 5% 435, 95% 455
    cts_repair: after functional hold repair: func setup -7 ps, TNS -7 ps, hold -24 ps, 117582 cells
    shift_repair: shift hold 3 ps, setup 643 ps, 1028 buffers added

Synthesis took 11 minutes, the floorplan stages 2, ``place`` 467 s,
``detail_place`` 348 s, ``cts`` 1,511 s, ``scan_order`` 222 s,
``cts_repair`` 1,940 s and ``shift_repair`` 189 s: 1 hour 38 minutes from
the RTL to the input of the global route.

Where the route is congested
----------------------------

A scratch reading of the placed database (``8_scan_stitch``, by instance
name, in 8 by 8 bins of the die) puts the enqueue's count array, 5,632
registers that one clock gate a channel loads, in the west third of the die:
over the west strip, the channel between the two columns of buffer macros
and the area above them (x 0 to 71 um, y 30 to 246 um, bins of 23.8 by
30.8 um). Its 256 gates sit at the north edge (x 47 to 95 um, y 215 to
246 um). The mailbox array (2,048 registers) lies east of it (x 71 to
119 um), the record arrays (pos, next) in the north-east, the scheduler in
the north-east and east of the middle, the ingress registers in the west
strip and the packer in the south. The fakeram macros block M1 to M4, so
over the macro columns only M5 to M7 are free.

The count array is bit-sliced: each read port is a 256-to-1 multiplexer
for every bit, whose first levels join the same bit of neighbouring
channels, so each channel's 22 registers spread over the array and its
gated clock spans it (256 ``count_clk`` nets of 214 um on average at
placement; the scratch reading's net half-perimeters). The tree therefore
splits the count gates into clones, one a compact group of registers.

``scripts/congestion_map.tcl`` routes a stage's database as the global route
stage's first route does and writes the usage, the wire by kind of net and a
congestion picture. On the database after the tree (``9_0_scan_order``):

::

    congestion_map: 9_0_scan_order: 105489 nets, wire 1568158 um, clock 199161 um (12.7%)
    congestion_map: clock family    83132 um  u_queue\/u_enqueue\/channels\[#\].count_clk_clone#
    congestion_map: clock family    14365 um  u_queue\/u_records\/cells\[#\].pos_clk
    congestion_map: clock family    13267 um  u_queue\/u_enqueue\/channels\[#\].count_clk
    congestion_map: clock family    10013 um  u_queue\/u_records\/cells\[#\].next_clk
    congestion_map: clock family     9923 um  u_queue\/u_enqueue\/channels\[#\].mailbox_clk

    Layer         Resource        Demand        Usage (%)
    M2              628440        309803           49.30%
    M3             1145051        687621           60.05%
    M4             1050509        391604           37.28%
    M5             1091490        430667           39.46%
    M6              986824        229536           23.26%
    M7             1007136        214928           21.34%
    Total          5909450       2264159           38.31%

The clock nets of the count gates and their clones carry 96,400 um, half of
the clock wire. The picture (runs/park-2-congestion.png) shows the load
over the west half of the die: the west strip, both macro columns, the
channel between them and the area above them up to x of about 100 um, with
the count array in all of them; the east half is moderate. Wires that
cross the columns eastwards share one horizontal layer there, M6, with the
M6 supply stripes.

.. image:: park-2-congestion.png
   :alt: routing congestion of park-2's database after the tree, west half loaded

The picture is congestion_map.tcl's ``congestion.png`` of that run, reduced
by the ImageMagick command that the script now runs itself.

Global route
------------

The stage's route now gives the nets of the worst tenth of the slacks
preference in its congestion rounds (``-critical_nets_percentage 10``, the
slacks read in the functional mode on placement parasitics). Two scratch
copies of the stage ran beside it on the same ``9_2_shift_repair``
database, also at 12 threads: park-1's script, and the new script with the
percentage at 0.

.. list-table::
   :header-rows: 1

   * - route
     - park-1's script (scratch copy)
     - the stage, 10%
     - the new script at 0% (scratch copy)
   * - first route
     - 20 extra rounds, 1,624,625 um
     - 23 extra rounds, 1,629,651 um
     - 24 extra rounds, 1,630,385 um
   * - setup / hold before the repair
     - -502 / -218 ps (TNS -95.3 ns)
     - -732 / -394 ps (TNS -93.3 ns)
     - -872 / -296 ps (TNS -103.9 ns)
   * - repair
     - as park-1
     - setup repair ends at -152 ps on ``u_sched/s2_bytes_in[10]``, hold
       repair at -121 ps on a count register's SI
     - stopped
   * - after the repair
     - stopped before the incremental route; park-1 recorded GRT-0116,
       a second full route and -383 / -169 ps (TNS -13.98 ns)
     - incremental route finished; -195 / -144 ps (TNS -8.75 ns), 120,133
       cells
     - stopped

The scratch copy of park-1's script repeated park-1's first route to the
last digit. The first route of the new stage reads worse than park-1's
before the repair, but its repaired nets routed incrementally without
overflow, so the stage needed no second full route, and it ends 188 ps
better in setup and 25 ps better in hold than park-1 on the same database.
That is one run: whether the preference or the route's luck made the
incremental route pass is not known. The copy at 0% differs from park-1's
script only in the percentage given as 0 and in the slacks read before the
route, yet its first route differs from park-1's and reads worse; so either
the router's default is not 0 or reading the slacks changes the route,
which was not found out. The stage took 4,688 s with the two scratch copies
beside it. Its branch for an incremental route that stops (a second full
route, then a setup repair on that route's wires and an incremental route
that leaves any overflow to the detailed router) did not run.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 47859.
    [INFO DRT-0267] cpu time = 08:04:02, elapsed time = 00:44:24, memory = 40488.92 (MB), peak = 42375.34 (MB)
    [INFO DRT-0199]   Number of violations = 9140.
    [INFO DRT-0267] cpu time = 09:31:20, elapsed time = 00:51:43, memory = 39616.69 (MB), peak = 45354.13 (MB)
    [INFO DRT-0199]   Number of violations = 7889.
    [INFO DRT-0267] cpu time = 05:51:25, elapsed time = 00:31:37, memory = 38149.40 (MB), peak = 45354.13 (MB)

and then 382, 35, 32, 21, 21 and 0 after rounds 3 to 8 (the last a
stubborn tiles round):

::

    Total wire length = 1356494 um.
    Total number of vias = 1522204.
    [INFO DRT-0267] cpu time = 27:57:07, elapsed time = 02:37:24, memory = 37087.37 (MB), peak = 45354.13 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    detail_route: 10290 s

The first full route is clean after nine rounds. Its violations after each
round follow park-1's (46,356, 8,817, 7,750, then 337 and clean after ten
rounds), but the rounds took far longer: park-1's whole route took 66
minutes and 11 hours 44 minutes of processor time, this one 2 hours 37
minutes and 27 hours 57 minutes. Why the rounds are slower (other guides,
or a slower machine: the kernel reported 9 to 16% of the time stolen by the
host during round 1) was not found out.

What is left
------------

- The ECO stages from ``eco_prepare`` to ``eco_close``, ``make final``,
  ``make checks``, the sign-off run and the hand-off views of this RTL:
  not reached when this record was written; ``make final CORES=12``
  was started on the routed database in the same build folder.
- The flow from an empty build folder does not fit in one 8-hour session
  at 12 threads. park-2 took 1 hour 38 minutes to the input of the global
  route, 78 minutes for the global route (with two scratch copies beside
  it) and 2 hours 51 minutes for the first detailed route; by earlier records the
  ECO stages with their two routes take about 4 to 5 hours more
  (``eco_route`` 4,502 to 4,622 s on swap-1 and claims-3, ``eco_fix_route``
  4,508 s on claims-3) and the sign-off run 75 minutes (eco-10). A layout
  of this RTL therefore needs a build folder kept from one session to the
  next, or a shorter ECO ending, which was reasoned about (runs/eco-9.rst)
  and not tried.
- The west load has one cause that the reading names: the count array, a
  256-entry register file of 22 bits a channel, bit-sliced by its read
  multiplexers, with one gated clock a channel across it. Placing each
  channel's registers together would shorten the gated clocks and remove
  most gate clones, but would stretch every bit's 256-to-1 read
  multiplexer over the whole array, on the S1 read that the scheduler's
  worst paths start from; a rough count of the two (by net half-perimeter
  over an array of equal cells) gives about the same total wire either way.
  It was not tried.
- The congestion map of the global route stage's own input
  (``9_2_shift_repair``) was not drawn; the picture is of the database
  before the repairs after the tree, without their 5,119 hold and 1,028 shift
  buffers.
