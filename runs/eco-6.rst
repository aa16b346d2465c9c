Sixth ECO: shift hold, scan links across clock nets, and swaps after the route
==============================================================================

eco-5 (runs/eco-4.rst) routed clean and passed setup, routing, drc and lvs
at sign-off, but failed hold in shift on 691 to 1,235 endpoints, hold in
the functional mode on 2 to 18 count register scan links, data slew on 258
pins and clock-pin slew on 22. This record reads why, and gives the pass
that followed (eco-6).

Why eco-5 failed shift hold
---------------------------

Sign-off's clock arrival at every register clock pin (the ``sink`` lines
of its timing tables, SS) on eco-3a and on eco-5, by functional clock:

.. list-table::
   :header-rows: 1

   * - registers (functional clock)
     - count
     - shift mode, eco-5 minus eco-3a, median (5% to 95%)
     - functional mode, median
   * - clk_core
     - 18,050
     - -26 ps (-39 to -23)
     - -26 ps
   * - clk_half
     - 4,128
     - +78 ps (+68 to +83)
     - +5 ps
   * - clk_qtr
     - 1,083
     - +100 ps (+99 to +101)
     - +6 ps
   * - ring_clk
     - 120
     - -15 ps
     - 0 ps

In the functional mode the two layouts' trees agree to a few ps; in shift,
where every tree runs from the clk_core pin and clk_half and clk_qtr come
in through the test inputs of their clock muxes, the clk_half and clk_qtr
registers arrive about 100 ps later on eco-5. The path of the worst shift
miss (a packet buffer macro into the packer's ``read_data[405]``), read on
the flow's extraction with the shift constraints and ``scan_en`` free
(slack +29.8 ps on eco-3a, -76.6 ps on eco-5, as sign-off read both):

.. list-table::
   :header-rows: 1

   * - point
     - eco-3a
     - eco-5
   * - ``clkbuf_test22824`` output (the test clock's last buffer)
     - 146 ps
     - 129 ps
   * - ``u_half_mux/u_mux`` B1, after the test clock net
     - 173 ps (27 ps of wire, 117 ps of slew)
     - 253 ps (124 ps of wire, 384 ps of slew)
   * - ``u_half_mux/u_mux`` output
     - 232 ps
     - 316 ps
   * - ``read_data[405]`` clock pin
     - 479 ps
     - 547 ps

The test clock net ``clk_test22823`` runs from ``clkbuf_test22824`` (a
BUFx8 at 94.4, 177.9 um) to the B1 pins of the three clock muxes (half mux
at 114.9, 115.6 um, quarter mux at 19.3, 125.6 um, ring mux at 113.8,
231.4 um). Its wire, from the two layouts' DEF:

.. list-table::
   :header-rows: 1

   * - layout
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - eco-3a
     - 0
     - 0.2
     - 17.2
     - 18.7
     - 97.4
     - 112.1
     - 245.7 um
   * - eco-5
     - 13.7
     - 38.5
     - 44.5
     - 63.2
     - 116.9
     - 62.1
     - 338.9 um

The route of the whole block that eco-5 made drew this one net 93 um
longer and partly on the thin layers, and shift hold on every crossing into
clk_half and clk_qtr moved with it. ``eco_fix`` had not caused it: read on
eco-3a's wires with its new cells, shift hold was +4 ps (``eco_fix_shift``
below). A repair before a full route can't hold a figure that the route
moves by 100 ps; the test clock needs a distribution that a route can't
stretch, or a route of only the touched nets.

A route of only the touched nets, tried again
---------------------------------------------

On eco-5's routed database, in one session: ``global_route
-start_incremental``, 709 hold buffers (``repair_timing -hold``, 10 ps
margin, scan_en low), the new cells legalized with one free site either
side and every other cell locked, ``global_route -end_incremental``; the
1,418 touched nets then had guides, every other net kept its wire and lost
its guides. The detailed router assigned tracks to those nets only (6,336
vertical and 5,103 horizontal wires, against 610,782 and 472,287 for the
whole block), but stopped in round 0 with ``DRT-1231``: the SE pin of
``channels[237].count[5]`` had no access point. That pin is on an untouched
scan enable net (``net23731``, 77 pins, wire kept, no guides) with no new
cell within 4 um, and every old pin in the database had its preferred
access point. An explicit ``pin_access`` before the router changed
nothing. Memory passed 35 GB at 20% of round 0, as for a full route.

Scratch scripts for these readings are not part of the repository.

eco-6: the pass
---------------

New stages (``make final CORES=12`` at 194d267, from ``eco_fix`` on eco-3a's routed
database; ``eco_fix`` is unchanged, so its database is eco-5's):

- ``eco_fix_shift`` reads ``eco_fix``'s database with the shift
  constraints and ``scan_en`` free, on eco-3a's extraction, and repairs hold
  to a 5 ps margin. It then gives the scan links whose two registers hang
  on different clock nets, with the capture clock more than 15 ps later at
  SS and less than 45 ps of hold, a 45 ps margin of their own, with hold
  cells (HB2xp67) in front of the capture register's SI pin. New cells are
  legalized with the others locked.
- ``eco_fix_grt`` now reads ``eco_fix_shift``'s database.
- After ``eco_fix_vt``, three stages swap flavours on the routed wires and
  add no cell: ``eco_slew`` gives the cell that drives a data pin over
  300 ps at SS or FF, or a register clock pin over 70 ps at SS, its next
  faster flavour (two rounds); ``eco_slew_vt`` runs ``eco_vt``'s setup and
  hold swaps on that and writes the cells on functional paths within 60 ps
  of setup slack; ``eco_shift_vt`` reads the shift constraints and gives
  the other cells of each shift path that misses hold their next slower
  flavour, taking a cell back if shift setup fails.

::

    eco_fix_shift: before: shift hold 4 ps, 116051 cells
    eco_fix_shift: repaired: shift hold 5 ps, 116053 cells
    eco_fix_shift: 18009 scan inputs under 45 ps of hold, 18000 from one register
    eco_fix_shift: 1173 scan links across clock nets with the capture clock over 15 ps later and hold under 45 ps
    eco_fix_shift: 1306 hold cells on the links, worst link hold 45 ps
    eco_fix_shift: shift hold 5 ps, new nets at their pins only, 117359 cells

The link cells raised the fullest 10 um bin of the count array from 97.2%
to 98.4% of its area, and the bins over 92% from 24 to 29.
``eco_fix_grt``: 0 overflow, 1,463,231 um (eco-5: 1,449,010 um), 263 s.

The swap stages were first run on eco-5's routed database (a scratch
directory with its ``11_6_eco_fix_vt`` and extraction):

::

    eco_slew: round 0: 632 data pins over 300 ps (worst 588), 46 register clock pins over 70 ps (worst 200), func setup 3 ps, hold -50 ps
    eco_slew: after 94 swaps: 536 data pins over 300 ps (worst 585), 19 register clock pins over 70 ps (worst 192), func setup 3 ps, hold -50 ps
    eco_slew: 49 drivers of slow pins with no faster flavour, such as load_slew22877 place18118 ecofix_263 place18466 load_slew23162
    eco_slew_vt: hold round 0: 38 endpoints under 0 ps, 0 cells slowed, 0 back for setup, hold -50 ps, setup 3 ps
    eco_slew_vt: 6600 cells on functional paths under 60 ps of setup slack
    eco_shift_vt: routed: shift hold -120.7 ps on 1668 endpoints, shift setup 677.8 ps
    eco_shift_vt: 1193 cells slower: shift hold -95.1 ps on 1660 endpoints, shift setup 677.8 ps

So swaps mend slew where a weak or slow driver is the cause, but not a long
wire behind a driver that is already SLVT, and not a clock arrival 100 ps
apart; the functional scan link misses of eco-5 start at registers that have
no slower flavour left. A first ``eco_shift_vt`` crashed the timer (signal
11 in ``sta::Path::vertex``) by reading path ends after a timing update;
it now reads each path end at once, as ``eco_vt`` does.

``eco_fix_route`` (sixteen rounds allowed): 50,371 / 11,951 / 10,799 /
1,229 / 535 / 343 / 242 / 196 / 115 / 94 / 38 / 24 / 24 / 2 / 2 / 2 / 1
violations after rounds 0 to 16 (eco-5: 0 after thirteen), 1,212,764 um,
1,461,140 vias, 0 antenna violations, 5,709 s, peak 45.2 GB. The one left
is an M3 metal spacing between signal net ``_059804_`` and VDD at x 67.50,
y 192.49 to 192.53 um, in the count array window where eco-2's and eco-3b's
routes stalled. The flow's figures (SS and FF loaded, on the route's own
extraction):

::

    eco_fix_route: func setup -86 ps, TNS -1416 ps, hold -72 ps, hold with scan_en free -99 ps, 117359 cells
    eco_fix_vt: 310 cells faster, 0 taken back for hold, 32 slower: func setup -16 ps, TNS -17 ps, hold -33 ps, SLVT 10.00% of cells
    eco_slew: round 0: 801 data pins over 300 ps (worst 671), 52 register clock pins over 70 ps (worst 206), func setup -15 ps, hold -33 ps
    eco_slew: after 125 swaps: 670 data pins over 300 ps (worst 671), 22 register clock pins over 70 ps (worst 190), func setup -15 ps, hold -29 ps
    eco_slew: 66 drivers of slow pins with no faster flavour, such as ecolink_593 load_slew22913 ecofix_379 ecofix_353 place18388
    eco_slew_vt: 2 cells faster, 0 taken back for hold, 0 slower: func setup -29 ps, TNS -29 ps, hold -29 ps, SLVT 10.08% of cells
    eco_slew_vt: 6828 cells on functional paths under 60 ps of setup slack
    eco_shift_vt: routed: shift hold -110.6 ps on 1598 endpoints, shift setup 676.8 ps
    eco_shift_vt: 1158 cells slower: shift hold -78.9 ps on 1586 endpoints, shift setup 676.8 ps

``finish`` added 130,407 fill and decap cells.

What the route left, read from the figures above and a hold report on
``eco_fix_route``'s database (scan_en low, SS and FF):

- The test clock net came out longer again: 71.1 fF on this route's
  extraction, against 46.5 fF on eco-3a and 62.7 fF on eco-5. Shift hold is
  -110.6 ps on 1,598 endpoints before the swaps and -78.9 ps after them.
- The worst functional hold before the swaps is ``commit_count[3]`` into
  ``channels[126].count[3]/D`` at -71.7 ps, the path of eco-4, behind the
  gate clone ``u_icg_clone300`` that eco-3a's legalization moved 28.9 um;
  the count register scan links follow at -23.6 ps and less (eco-5: -46 to
  -50 ps on such links), then ``u_skid`` entry scan links on clk_half at
  -17 ps.
- Of the 670 data pins over 300 ps after the swaps, 364 are SE pins of the
  scan enable tree; ``ecolink_593`` and ``ecolink_594``, two link cells of
  one chain, have 659 and 671 ps.
- The slew swaps cost setup: -15 ps before ``eco_slew_vt`` and -29 ps
  after it, which ``eco_vt``'s swaps did not mend.

Gate clones and their registers, on ``eco_fix_shift``'s database: 761 of
the 3,329 clock gates lie more than 10 um (Manhattan) from the centre of
their loads, 166 more than 20 um, the mailbox gates of the enqueue up to
90.5 um from their two to four loads.

eco-6 is worse than eco-5 in every class that the flow reads, and no
sign-off run was made of it. ``make final`` at this commit builds it
(runs/eco-6.png).

.. image:: eco-6.png

The picture is the route picture of eco-6's ``final.odb``, reduced with
``convert -strip -colors 48``.

Routing among kept wires
------------------------

Three more tries, each in a session of its own, on the routed databases of
eco-5 and eco-6:

.. list-table::
   :header-rows: 1

   * - database
     - nets with guides
     - result
   * - eco-6's ``eco_fix_route``, every guide cleared
     - none
     - ``DRT-0626`` (guide loading failed) before routing
   * - eco-6's ``eco_fix_route``, guides and wires both kept
     - all 111,834
     - the router assigned tracks to every net again and stopped in round
       0 with ``DRT-1231`` at ``u_dequeue/channels[21].start[1]/SE``
   * - eco-6's ``eco_fix_route``, the wires of every net with an SE pin
       cleared
     - those nets only
     - tracks for 24,060 vertical and 27,728 horizontal wires; stopped in
       round 0 with ``DRT-1231`` at ``channels[107].count[18]/D``, a pin
       of a kept net

So the router of this installation can't route among wires that it did not
draw in the same session: a pin of a kept net loses its access point, and
the router stops when it needs that net. 

A second route in the same session
----------------------------------

The flow scripts of the installation repair antennas by routing a second
time in the session of the first route. A scratch script did the same on
eco-6 (12 threads): the detailed route of ``eco_fix_grt``'s database as
``eco_fix_route`` runs it, then, in the same session, eco-6's extraction
read back, ``global_route -start_incremental``, ``repair_timing -hold``
(5 ps margin, scan_en low), the new cells legalized with the others locked,
``global_route -end_incremental`` and ``detailed_route`` again.

- The first route repeated eco-6's exactly: 50,371 violations after round
  0, the same one left after sixteen, and functional hold -71.7 ps on
  eco-6's extraction. 5,257 s.
- The repair added 46 hold buffers; hold read -17.1 ps with the new nets
  at their pins only.
- The second route passed 4,434 / 390 / 232 / 32 / 5 / 4 / 4 / 1
  violations after rounds 0 to 7 and kept the one left by the first route
  to round 16, with every net wired. 2,147 s; peak 47.7 GB over the
  session, with 24 GB of swap on the machine.

- Read on the extraction of the result (SS and FF, scan_en low): setup
  -86.4 ps and TNS -1,415.4 ps (eco-6's route: -86 ps and -1,416 ps), hold
  -17.1 ps, the figure that the repair read with the new nets at their
  pins only. Every clk_core hold endpoint is at +5.03 ps or more, the
  repair's margin; the two left are ``u_skid`` entry scan links on
  clk_half at -17.1 and -16.7 ps, which the repair did not reach
  (``RSZ-0064``).

So in one session the router routes the changed nets and mends what they
disturb, in 36 minutes against 88 for the whole block, and the wires it
kept keep their timing: the repair's figure held through the route, where
each new session's full route had moved hold by 50 to 100 ps, and a route
among kept wires in a new session stops on ``DRT-1231``. This is the ECO
route that the flow lacked. The next pass puts its repairs (hold in both
modes, the slow scan enable and clock nets) into the session of the last
full route, and repeats repair and route there until they hold. The shift
constraints can't be loaded in the same session as the functional ones,
so the shift repairs need to be chosen in a session of their own on the
same route's extraction (which the route repeats exactly at 12 threads)
and applied in the route's session.
