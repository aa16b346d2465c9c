ECO of the routed route-3 database
==================================

This pass starts from route-3's routed database (``11_detail_route``, RTL
8194512, flow f900c03) and repairs on the extracted wires what its sign-off
run failed on (runs/route-3.rst). The stages are under make: ``eco_prepare``
and ``eco`` at ``CORES=10``, ``eco_route`` at ``CORES=12``, then
``make final``.

What the sign-off run of route-3 showed
---------------------------------------

- Two chains of three clock wire buffers with undriven inputs and no loads,
  left by the tree stage where it moved their driver (structure).
- 615 register clock pins over 60 ps at TT, up to 233.7 ps. A probe at TT
  on sign-off's SPEF put 481 of the drivers on ICGx2 gate clones and 123 on
  ICGx3 gates, each with two to nine registers spread over 50 to 105 um
  (half perimeter), with up to 36 fF of wire. The input slew of those gates
  was 16 to 30 ps, so the wire is the cause and a larger gate would not
  help.
- 850 data pins over 320 ps at SS, the SE pins of the count gate clones:
  each scan enable net of an original gate reaches up to 77 clones across
  the array. The flow had repaired design rules with ``scan_en`` held low,
  which leaves those nets unrepaired.
- The ring_clk scan link at -240.1 ps at SS: the functional constraints'
  bound went ``-through`` the lockup latch's output, which matches no path
  once ``scan_en`` is held low, since the latch starts the path. A bound
  from the launching clock to the other domain's scan inputs matches both
  links with ``scan_en`` low (flow timer on the same database).
- Functional setup -152.4 ps on the enqueue's ``eops_before`` (a BUFx5 on a
  31-load net, 270 ps) and the scheduler's ``s2_eops_in``.
- The gate-level simulation failure from one random start was the bench's
  switch model, which took a power-up ``sw_ready`` for a rise during
  ``rst_n`` (commit ad2d4c4); the netlist was not at fault.

ECO stages
----------

``eco_prepare`` (shift constraints, ``scan_en`` free):

::

    eco_prepare: routed: shift hold -34 ps, 3357 clock pins over 60 ps at SS
    eco_prepare: 6 buffers without a driver removed
    eco_prepare: 992 clock nets split, 2606 buffers
    eco_prepare: shift hold 3 ps, 114502 cells

``eco`` (functional constraints), with the parasitics of the new nets left
at their pins until routing:

::

    eco: routed: func setup -152 ps, TNS -22862 ps, hold -8 ps, hold with scan_en free -84 ps, 114502 cells
    eco: repaired, unrouted nets at their pins only: func setup 5 ps, TNS 0 ps, hold 1 ps, hold with scan_en free -84 ps, 114941 cells

Design rules found 314 slew violations and took 216 buffers; setup
repair resized 601 cells (422 of them by threshold flavour) and cloned 7;
functional hold took 216 buffers. The -84 ps with ``scan_en`` free are hold
checks from the ``scan_en`` port to SE pins, which no sign-off mode has,
since each holds ``scan_en`` constant.

Routing the changes took three tries:

.. list-table::
   :header-rows: 1

   * - try
     - global route
     - detailed route
   * - incremental, changed nets only
     - stopped after 45 minutes still in the overflow rounds
     - not reached
   * - incremental, congestion allowed
     - stopped after 20 minutes in the maze rounds
     - not reached
   * - incremental, congestion allowed, 10 rounds; 7,255 nets
     - a few minutes
     - on top of the old wires: 38 GB at 20% of the first round, killed
       by the kernel at 49 GB (10 threads)
   * - the same global route, then every signal net from its guide
     - a few minutes
     - see below

The last try routed the changed nets globally in a few minutes and then
every signal net from its guide in detail: 0 violations after the router's
iterations (49,012 after the first), 0 antenna violations, 89 minutes at 12
threads in all, with a peak near 43 GB. On the new wires the flow reads:

::

    eco_route: func setup -104 ps, TNS -2259 ps, hold -35 ps, hold with scan_en free -91 ps, 114941 cells

Setup and hold moved from the repair's figures because the first
session's split clock nets and buffers had been timed with no wire, and
every net now has a new route.

Threshold swaps
---------------

``eco_vt`` changes no wire: cells on the paths under 3 ps of setup take
the SLVT flavour of the same cell, and cells on paths that miss hold (the
capturing register aside) the next slower flavour, one step a round; a
swap that breaks the other check goes back. ASAP7's flavours of a cell
share their pin shapes, so the routed wires stay valid. The kit's Liberty
has no footprints, so the resizer could not be held to such swaps.

On the ECO database (``make final CORES=8``, flow of 902cb93 with the
``eco_route`` of 62ffbd8):

::

    eco_vt: routed: func setup -104 ps, TNS -2259 ps, hold -35 ps
    eco_vt: round 0: 136 endpoints under 3 ps, 545 cells swapped, setup -20 ps
    eco_vt: round 1: 2 endpoints under 3 ps, 12 cells swapped, setup 2 ps
    eco_vt: hold round 0: 390 endpoints under 0 ps, 196 cells slowed, 0 back for setup, hold -14 ps, setup 2 ps
    eco_vt: 558 cells faster, 0 taken back for hold, 196 slower: func setup 2 ps, TNS 0 ps, hold -14 ps, SLVT 9.39% of cells
    finish: 129792 fill and decap cells

The 70 hold endpoints left have every cell of their paths at RVT already.
The pin shapes of all 212 cells are the same in the L, R and SL LEFs
(a comparison of the three files' PIN and SIZE statements).

Unrouted nets
-------------

``make handoff`` stopped at its SPEF check: 3,812 of 109,416 signal nets
had no wires in the final database. They are the nets that the two ECO
sessions created (2,531 split clock nets from a BUFx4f to registers, hold
buffer nets, the new scan enable buffers). The incremental global router
had given them no guide, and the detailed router does not count a net that
it never routes, so it reported 0 violations. ``eco_route`` now clears
every signal net, routes globally from scratch with the settings of the
global route stage, then in detail, and fails if a net of two or more
pins has no wire; run on this database, that check stops with 3,812 nets
(8f85978). The new route has not been run.

The layout picture is runs/eco-1.png (``build/pnr/final.png`` of ``make
final``, drawn by flow/scripts/route_picture.tcl and reduced with
``convert -strip -colors 48``).

Sign-off run
------------

``signoff run signoff/ilkn_tx.toml -j 10 --record`` on the ECO layout
(tree of 4b4bd79, the layout above), while ``make handoff CORES=4`` ran
beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - every run passes on both netlists from three random starts and all
       ones (the bench fix of ad2d4c4)
   * - structure
     - the undriven wire buffers are gone
   * - slack
     - setup met in both modes at SS, TT and FF, the ring_clk scan link
       included; hold -5.6 / -10.8 / -14.3 ps at SS / TT / FF on 2 / 7 /
       35 endpoints in both modes, count registers into scan inputs;
       output hold -1.1 ps on ``ring_out_valid`` in shift at FF
   * - clocks
     - clock-pin slew passes at TT, but the split clock nets have no wires;
       clk_core port skew 53.9 ps (at most 44.4), a count register behind
       a split buffer
   * - electrical
     - 247 to 394 pins over 320 ps, the gate clones' SE pins at up to 634
       ps: the ECO's design repair did not see their wires (EST-0027)
   * - parasitics, lvs
     - 3,812 nets without parasitics and open, the unrouted ECO nets; 21
       database shapes missing from the GDS
   * - routing
     - the 3,812 opens, and the router check's misses on every layer (M2
       minimum area 22,547, M3 corner spacing 8,849 and others): eco_route
       and eco_vt wrote their databases after ``extract_parasitics``,
       which drops the router's patch wires
   * - drc
     - rule misses in the sampled windows, most of them V1.M2.EN.2 (25,109)
       and M3.S.6 (2,547) in the enqueue array near x 63 to 69 um, y 184 to
       197 um, likely the same dropped patches
   * - exceptions, constrained, sdc, crossings, corners, equiv, ir, power,
       macros, mutants, coverage, bench, design, rtl, placement, size,
       grid, goals, lock
     - pass

The run ended ``SIGNOFF FAIL`` with 19 checks passed; failed gatesim
(only on pending rows that no longer fail), structure (likewise),
routing, drc, lvs, parasitics, slack, clocks and record; electrical open.

The run's figures were written to runs/signoff.csv by ``--record`` and
that file was put back to route-2's, since these figures rest on the
unrouted nets. What the layout still needs, in order: the full ECO route
(8f85978), the design repair on placement estimates (ca6350a), the
databases written before extraction (f4d6a7d), then the hold misses that
the threshold swaps could not reach.
