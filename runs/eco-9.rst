Ninth ECO: slow nets split by place, and routes that reach their stubborn tiles round
======================================================================================

eco-8 (runs/eco-8.rst) lost setup behind a placement buffer's long wire
that its rule had left to the flavour swaps, and its ECO round's route
stopped after 24 rounds with 47 violations in the count array window.
This pass, eco-9, is ``make final CORES=12`` at 32f0b0e, from ``eco_fix``
on, with these changes after eco-8:

- 291571a, ``eco_fix``: a slow data net driven by a strong buffer (BUFx6
  or more), or by a buffer with more than 16 loads, is split by place;
  a group of loads over 60 um away gets its buffer halfway along the
  wire. ``eco_fix`` and ``eco_slew`` read register clock pins at TT, and
  ``eco_fix`` moves a leaf clock driver that stands over 20 um from its
  registers to their centre.
- c8506f0, ``eco_fix_route``: the full route may take 24 rounds (16
  before) and the round's route 32 (24 before), so that each reaches its
  stubborn tiles round (below).
- 32f0b0e, ``eco_fix``: on a net of more than 16 loads every group of
  loads gets its buffer again, near the driver too (below).

``eco_fix``'s input is eco-5's ``eco_vt`` database with its extraction,
as for eco-5 to eco-8. Nothing was set by hand: make ran every stage from
``eco_fix`` to the GDS and the route picture at 12 threads.

Why the routes stopped short
----------------------------

Every detailed route of this block, read from its log, runs optimization
rounds until fewer than 100 violations remain, then "guides tiles"
rounds, with a "stubborn tiles" round among them:

.. list-table::
   :header-rows: 1

   * - route
     - first guides tiles round (violations before it)
     - stubborn tiles round: violations before, after
     - cap
   * - route-3's ``drt``
     - 11 (46)
     - 14: 25, 0
     - 16
   * - eco-3a's ``eco_route``
     - 9 (36)
     - 11: 3, 0
     - 16
   * - eco-4's full route
     - 9 (98)
     - 12: 18, 1; 14: 1, 0
     - 16
   * - eco-5's full route
     - 6 (97)
     - 13: 9, 0
     - 16
   * - eco-6's full route (scratch, runs/eco-6.rst)
     - 10 (94)
     - 13: 24, 2; 16: 2, 1
     - 16
   * - eco-6's second route in the same session (scratch)
     - 4 (32)
     - 7, 9, 11, 16: 1 left each time
     - 16
   * - eco-7's round route
     - 14 (77)
     - not reached: 56, 32, 30 after rounds 14 to 16
     - 16
   * - eco-8's full route
     - 11 (67)
     - 16: 5, 0
     - 16
   * - eco-8's round route
     - 21 (96)
     - not reached: 91, 48, 47, 47 after rounds 21 to 24
     - 24

So each stubborn tiles round took what was left to 0 to 2, and the two
round routes that left violations in the count array window stopped
before any stubborn tiles round, eco-8's with the count unchanged over
its last two rounds. The router stops at 0 violations, so a higher cap
costs time only where it is stuck. c8506f0 raises the caps to 24 for the
full route and 32 for the round's. What brings the stubborn tiles round
on was not found in the logs: on eco-9's round route (below) it came at
rounds 28 and 32, not when the count stopped falling.

The first start at 291571a
--------------------------

The first start of this pass (291571a with c8506f0) ran ``eco_fix``, and
its repaired figure read 841 data pins over 300 ps against eco-8's 65 on
the same input:

::

    eco_fix: 149 nets with a data pin over 300 ps, 70 split by place, 317 buffers, 58 of them halfway along the wire, 25 with every load within 20 um of the driver left to the swaps
    eco_fix: repaired, new nets at their pins only: func setup -11 ps, TNS -11 ps, hold 1 ps, hold with scan_en free -85 ps, 11 clock pins over 57 ps, 841 data pins over 300 ps, 116000 cells

The worst were SE pins of the enqueue's count registers (407 ps at
``channels[225].count[4]``) on scan enable nets of 80 and 93 loads,
each driven by a BUFx24 within 20 um of all its loads: the rule of
291571a kept a group within 20 um on its driver on every split net,
which serves a strong driver of few loads in front of a long wire, but
on a net of many loads the load itself makes the slew. The run was
stopped in the global route after ``eco_fix``, and 32f0b0e gives every
group of a net of more than 16 loads its buffer again, as eco-8 did.

The run
-------

``eco_fix`` (507 s):

::

    eco_fix: routed: func setup -11 ps, TNS -11 ps, hold -56 ps, hold with scan_en free -85 ps, 79 clock pins over 57 ps, 2302 data pins over 300 ps, 115296 cells
    eco_fix: 1 leaf drivers over 20 um from their registers moved to them, 2 cells with their feeding buffers
    eco_fix: 30 clock nets with a register pin over 57 ps at TT left to split, 62 buffers
    eco_fix: 149 nets with a data pin over 300 ps, 95 split by place, 509 buffers, 58 of them halfway along the wire, 0 of 16 loads or fewer, all within 20 um of the driver, left to the swaps
    eco_fix: fullest 10 um bin 97.0% of its area, 24 bins over 92%
    eco_fix: repaired, new nets at their pins only: func setup -11 ps, TNS -11 ps, hold 1 ps, hold with scan_en free -85 ps, 11 clock pins over 57 ps, 27 data pins over 300 ps, 116000 cells

``eco_fix_grt``: 0 overflow, 1,447,600 um, 291 s.

``eco_fix_route``, 17,406 s in all, peak 47.3 GB (24 GB swap file on a
47 GB machine):

- First route: 49,370 / 10,945 / 9,675 / 902 / 301 / 121 / 80 violations
  after the optimization rounds 0 to 6, 65 / 55 / 16 / 16 after the
  guides tiles rounds 7 to 10, and 0 after the stubborn tiles round 11;
  1,200,368 um, 1,445,765 vias, 0 antenna violations, 5,989 s (eco-8:
  sixteen rounds, 5,156 s).
- The ECO round (extraction 95 s, ``eco_round_fix`` 540 s,
  ``eco_round_shift`` 224 s):

  ::

      eco_round_fix: routed: func setup -80 ps, TNS -852 ps, hold -61 ps, hold with scan_en free -109 ps, 16 clock pins over 57 ps, 509 data pins over 300 ps, 116000 cells
      eco_round_fix: 0 leaf drivers over 20 um from their registers moved to them, 0 cells with their feeding buffers
      eco_round_fix: 9 clock nets with a register pin over 57 ps at TT left to split, 19 buffers
      eco_round_fix: 68 nets with a data pin over 300 ps, 39 split by place, 197 buffers, 36 of them halfway along the wire, 0 of 16 loads or fewer, all within 20 um of the driver, left to the swaps
      eco_round_fix: 2 scan inputs under 8 ps with scan_en low, 3 hold cells in front of them
      eco_round_fix: fullest 10 um bin 97.2% of its area, 27 bins over 92%
      eco_round_fix: repaired, new nets at their pins only: func setup -54 ps, TNS -236 ps, hold -21 ps, hold with scan_en free -109 ps, 0 clock pins over 57 ps, 14 data pins over 300 ps, 116478 cells
      eco_round_shift: before: shift hold -55 ps, 116478 cells
      eco_round_shift: test clock from clk_delay22817: shift hold -55.0 ps, TNS -16931 ps
      eco_round_shift: test clock from clk_delay22816: shift hold -37.4 ps, TNS -8340 ps
      eco_round_shift: test clock from clk_delay22815: shift hold -22.1 ps, TNS -1007 ps
      eco_round_shift: test clock from clk_core_tree22797: shift hold -29.4 ps, TNS -390 ps
      eco_round_shift: test clock from clk_core: shift hold -44.6 ps, TNS -1016 ps
      eco_round_shift: test clock buffer clkbuf_test22824 (BUFx8_ASAP7_75t_L) takes its input from clk_core_tree22797: shift hold -29.4 ps
      eco_round_shift: repaired: shift hold 8 ps, 116545 cells
      eco_round_shift: 56 hold cells on the links, worst link hold 26 ps
      eco_round_shift: state of 116601 cells written
      eco_round 1: 1061 nets touched, 460 wires cleared

  On the first route's own extraction, setup read -80 ps and TNS
  -0.85 ns, against eco-8's -155 ps and -3.60 ns at the same point, and
  509 data pins were over 300 ps against 1,064. The round added 601
  cells (eco-8: 639).
- Second route, in the same session: 35,771 / 6,299 / 4,397 / 1,457 /
  856 / 632 / 521 / 424 / 320 / 278 / 248 / 232 / 186 / 147 / 90
  violations after the optimization rounds 0 to 14; then guides tiles
  rounds, with optimization rounds at 17 and 25 and stubborn tiles rounds
  at 28 and 32: 61, 54, 54, 59, 34, 22, 20, 20, 20, 20, 20, 14, 14, 8, 8,
  8, 8, 7 after rounds 15 to 32. The stubborn tiles rounds did not come
  when the count stopped falling: it stood at 20 for five rounds (21 to
  25) with none. 1,202,992 um, 1,465,828 vias, 0 antenna violations,
  10,174 s. The seven left lie in one column of the count array window,
  x 67.06 to 67.50 um, y 190.6 to 193.8 um: three M3 spacings to VDD or
  VSS at x 67.31 and 67.50 um, at the edges of the M5 supply stripes
  centred at x 67.26 and 67.45 um, whose via stacks from the M2 rails
  land on M3 there, and four M2
  end-of-line violations between ``_016579_`` and ``net18545``. There is
  no short among them (eco-8: 8 shorts among 47).

The stage's own figures on its extraction (SS and FF loaded):

::

    eco_fix_route: func setup -63 ps, TNS -457 ps, hold -2 ps, hold with scan_en free -102 ps, 116601 cells

After the swap stages (SS and FF loaded, the stage's own extraction):

::

    eco_fix_vt: 229 cells faster, 0 taken back for hold, 3 slower: func setup -24 ps, TNS -57 ps, hold 0 ps, SLVT 9.99% of cells
    eco_slew: round 0: 125 data pins over 300 ps (worst 359), 0 register clock pins over 58 ps at TT (worst 0), func setup -34 ps, hold 0 ps
    eco_slew: after 10 swaps: 123 data pins over 300 ps (worst 359), 0 register clock pins over 58 ps at TT (worst 0), func setup -34 ps, hold 0 ps
    eco_slew: 5 drivers of slow pins with no faster flavour, such as place18209 place20229 clkbuf_test22824 ecofix_477 place20097
    eco_slew_vt: 0 cells faster, 0 taken back for hold, 0 slower: func setup -34 ps, TNS -76 ps, hold 0 ps, SLVT 10.00% of cells
    eco_shift_vt: routed: shift hold -20.3 ps on 61 endpoints, shift setup 676.5 ps
    eco_shift_vt: 62 cells slower: shift hold -20.3 ps on 17 endpoints, shift setup 676.5 ps

``eco_fix_vt`` again printed a better setup figure at its end (-24 ps)
than ``eco_slew`` read on its database (-34 ps); eco-8 showed -100 and
-128 ps. ``finish`` added 130,766 fill and decap cells.

Against eco-8 on the same readings:

.. list-table::
   :header-rows: 1

   * - flow's figure
     - eco-8
     - eco-9
   * - functional setup on the first route, before the round
     - -155 ps, TNS -3.60 ns
     - -80 ps, TNS -0.85 ns
   * - functional setup after the swaps
     - -128 ps, TNS -0.26 ns
     - -34 ps, TNS -0.08 ns
   * - functional hold after the swaps
     - +2 ps
     - 0 ps
   * - shift hold after ``eco_shift_vt``
     - -12.8 ps on 110 endpoints
     - -20.3 ps on 17
   * - data pins over 300 ps after ``eco_slew`` (worst)
     - 275 (733 ps)
     - 123 (359 ps)
   * - register clock pins over the stage's limit after ``eco_slew``
     - 0 over 70 ps at SS
     - 0 over 58 ps at TT
   * - cells the round added
     - 639
     - 601
   * - router violations left
     - 47 after 24 rounds, 8 of them shorts
     - 7 after 32 rounds, no short
   * - first and second detailed route
     - 5,156 s and 9,506 s
     - 5,989 s and 10,174 s

Sign-off
--------

``signoff run signoff/ilkn_tx.toml -j 11 --out build/signoff_eco9`` on
this layout, with the pending file of f9ccf54 (signoff 1.6d). Worst slack
per mode and corner, from the run's timing reports (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - -19.9 / +100.6 / +130.2
     - +0.1 / +8.6 / +3.5
   * - shift
     - +676.5 / +715.3 / +735.8
     - +9.4 / +8.6 / +3.5

- slack: setup misses only at func SS, on 11 of 51,064 endpoints, TNS
  -43.5 ps; the worst is ``u_sched/s1_chan[7]`` into
  ``u_sched/s2_eops_in[6]`` through placement buffers, an XNOR2, an OR3,
  three AND4 and an AO32, with no ECO cell on it and every cell already
  SLVT. Hold is met in both modes at every corner for the first time on
  the current RTL: the flow's shift figure (-20.3 ps on 17 endpoints,
  read with SS and FF loaded in one session) does not appear one corner
  at a time. The pending row for shift hold at FF is stale.
- lvs: clean; the pending row for eco-7's 5 shorts is stale.
- drc: clean in the sampled windows (95 of 475); the pending row for
  eco-7's M6.S.2 markers is stale. The 81,750 markers in the 16 rules
  that stock blocks break are not judged.
- clocks: register clock-pin slew at TT passes in both modes (eco-7: 9
  pins over 60 ps); the pending rows are stale. Port-register skew
  passes.
- electrical: data slew 8 / 23 / 51 pins over 320 ps at SS / TT / FF in
  both modes (eco-7: 59 / 83 / 137), worst 0.359 ns at
  ``eco_round1_fix_80/A`` (SS) and 0.348 ns at
  ``channels[38].mailbox_cell[1]/SE`` (FF).
- ir: passes (static, estimate on the macros' power).
- routing: fails on the router's 7 (1 Lef58SpacingEndOfLine and 3
  Lef58EolKeepOut on M2 between ``_016579_`` and ``net18545`` at x 67.068
  um, 3 Metal Spacing on M3 to VDD and VSS at x 67.312 and 67.499 um);
  the ten pending rows of eco-7's other rules were stale and are
  removed, and one row name had lost its space before the figure
  (``Lef58SpacingEndOfLine/M21,``), which is mended. The check took
  4,870 s.

The run ended ``SIGNOFF FAIL ilkn_tx (not signed off): 22 passed;
failed: routing, drc, lvs, slack, clocks; open: electrical, record``.
lvs, drc and clocks failed only on their stale pending rows, removed
since.

The project's own checks
------------------------

``make checks CORES=4`` on this ``final.odb``: scan shift through all 16
chains PASS; check_cells PASS (SLVT 10.64%, 11,660 of 109,545 cells;
utilization 60.53%); check_clocks fails in every mode and corner:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - limit
     - eco-8
     - eco-9
   * - clk_core insertion / skew
     - 350 / 80 ps
     - 704.4 / 377.9 ps
     - 642.7 / 317.0 ps
   * - clk_half insertion / skew
     - 420 / 80 ps
     - 519.4 / 138.3 ps
     - 507.9 / 114.6 ps
   * - clk_qtr insertion / skew
     - 420 / 80 ps
     - 433.3 / 36.5 ps
     - 431.4 / 37.1 ps
   * - crossing skew, worst pair
     - 80 ps
     - 159.7 ps (clk_core to clk_half)
     - 152.8 ps (clk_core to clk_half); clk_half to clk_core 104.7 ps,
       clk_qtr to clk_core 87.8 ps
   * - east output column
     - 360 ps
     - 408.6 ps
     - 420.7 ps
   * - shift, all registers on clk_core
     - 80 ps
     - 462.3 ps
     - 448.8 ps

The latest clk_core register is ``channels[207].count[19]`` (642.7 ps),
the earliest ``u_sched/burst[6]`` (325.6 ps).

The count array window
----------------------

Every route since eco-6 has had its last violations in one window of the
enqueue's count array, x 62 to 89 um, y 184 to 194 um; eco-8's first
route too, at rounds 10 and 15 (its reports every five rounds: 64 of 67
markers in the 10 um bins at x 60 to 70, y 180 to 200, and all 5 left
after round 15 in the upper one). Read on eco-8's round database
(``11_5_eco_fix_route.odb``; scratch scripts reading only the database):

- Cell area is not what sets the window apart. Its two bins hold 93.5%
  and 89.7% of their area in cells, where the fullest bins of the block
  (x 80 to 120, y 100 to 160) hold 94 to 97% and route clean. On the
  global route database of route-3 the two bins held 92.9% and 86.0%.
- They hold the most leaf balance cells of the block: the tree stage's
  delay chains in front of early leaf drivers (``clkleaf_*``, 3,866 in
  all) number 84 and 66 in the two bins, the first and third most of any
  10 um bin. Most are single BUFx2 cells at the clock inputs of the count
  gate clones, each a clock net of its own, within 1 to 10 um of the
  gate. The same tile also holds thirteen clk_core leaf buffers
  (``clkbuf_leaf_152`` to ``174``, BUFx8) and two of the tree's BUFx16f.
- In and around the window (x 58 to 92, y 180 to 197 um) the round
  added 15 cells (11 ``eco_round1_fix`` and 4 ``eco_round1_link``) and
  ``eco_fix`` 41 before it.

So the window is a crowd of short clock nets from the tree stage's leaf
balance, not of cell area. That is reasoned from the counts; it was not
tried. A tree that needs fewer balance cells at the count gates, or that
spreads them, is a change at the tree stage, and the whole back end from
the tree on would run again.

Swaps and parasitics in one session
-----------------------------------

eco-8's ``eco_fix_vt`` printed -100 ps at its end and ``eco_slew`` read
-128 ps on its database. One possibility left open in runs/eco-8.rst was
that the swapped cells' nets lose their parasitics in the swap session.
A scratch session on eco-8's ``11_5_eco_fix_route`` with its extraction
at SS and FF (scan_en low) read setup -153.0 ps, swapped the 48 cells of
the worst path (``u_sched/s1_chan[1]`` into ``s2_eops_in[7]``) to SLVT and
read -111.3 ps, then read the SPEF again for both corners and read
-111.3 ps again. So the swaps keep their nets' parasitics, and that is not
the cause. What is was not found.

The length of the flow
----------------------

``make signoff`` from an empty build folder would run, from the stage
logs of the current layouts: synthesis 3 minutes, the floorplan to
placement about 15, the tree and its repairs about 30, the global route
10, the first full route (``drt``) 62 to 77, ``eco_prepare`` to ``eco_vt``
with the second full route about 125, ``eco_fix`` and its global route
about 13, ``eco_fix_route`` with the third full route and the round's
route 150 to 260, the swap stages, finish and GDS about 25, and then
sign-off about 58: about 8.5 to 10 hours, more than a session. The
second full route exists only to give ``eco_fix`` a routed extraction,
and the round now repeats ``eco_fix`` on the last full route's own
extraction. A flow that runs ``eco_fix`` on ``drt``'s database, or on the
global route's estimate, would leave one or two full routes out. That is
reasoned, not tried; ``make_signoff_clean`` stays open.

What eco-9 shows, and what is left
----------------------------------

- Splitting a strong driver's slow net by place, with a buffer halfway
  along a long wire, took the first route's setup from -155 to -80 ps and
  the flow's final setup from -128 to -34 ps; the data pins over 300 ps
  fell from 275 to 123, the worst from 733 to 359 ps.
- A higher cap let the round's route reach two stubborn tiles rounds and
  end with 7 violations and no short, against 47 with 8 shorts; but the
  stubborn tiles rounds came late, after five rounds stalled at 20, and
  the route took 10,174 s. The comment in ``eco_round.tcl`` that has the
  stubborn round come once the guides tiles rounds stop falling is
  wrong on this route; it is left as it is until the next change to
  the stage, since any change to it makes the stage run again.
- The flow's shift hold after the swaps read worse (-20.3 ps on 17
  endpoints, against -12.8 ps on 110), but sign-off, one corner at a
  time, meets hold in both modes at every corner; lvs, drc in the
  sampled windows, clock-pin slew and IR pass. What sign-off still
  fails on this layout is setup at func SS (-19.9 ps on 11 endpoints),
  data slew (8 to 51 pins), routing and the record, with the project's
  clock targets. It is the closest layout so far; eco-3a, with a clean
  route and setup met but hold and slew failing, stays the layout of
  record, and the hand-off views are still eco-3a's.
- The count array window holds the most leaf balance cells of the block;
  the tree stage is the place to mend it.

.. image:: eco-9.png

The picture is the route picture of eco-9's ``final.odb``, reduced with
``convert -strip -colors 48``.

Scratch scripts for the readings above are not part of the repository.
