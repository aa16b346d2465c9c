Third ECO of the routed route-3 database
========================================

This pass repeats the ECO of runs/eco-2.rst on route-3's routed database
(``11_detail_route``, RTL 8194512) with the two changes that eco-2 called
for in the enqueue count array: the clock-pin slew is fixed by sizing the
clock gates up rather than by a split buffer beside nearly every count
register, and new and resized cells are legalized with their neighbours
free. It took two tries, eco-3a and eco-3b. Both ran under ``make final
CORES=12`` in build/ from the stage ``eco_prepare`` on.

What the count array held
-------------------------

The cells of the database by their centres, in 10 um bins, in percent of
the bin's area (x 60 to 80 um, y 180 to 200 um is the window where eco-2's
route stalled; read with a scratch script from the databases):

.. list-table::
   :header-rows: 1

   * - database
     - x 60-70, y 180-190
     - x 70-80, y 180-190
     - x 60-70, y 190-200
     - x 70-80, y 190-200
   * - route-3, ``11_detail_route``
     - 93
     - 86
     - 86
     - 77
   * - eco-2, ``11_2_eco``
     - 94
     - 93
     - 92
     - 93
   * - eco-3a, ``11_2_eco``
     - 92
     - 91
     - 88
     - 85

The whole count array (x 60 to 120 um, y 80 to 200 um) lies at 80 to 97%
on route-3 as well, which routed clean. In eco-2's window the ECO had put
211 clock split buffers (BUFx4f, 24.6 um2) and 47 more hold buffers.

Why the split buffers were there
--------------------------------

A trial on route-3's routed database with its extracted wires (shift
constraints, SS and FF loaded) read the nets whose register clock pins
break 60 ps at SS:

::

    3,357 pins over 60 ps; 2,238 over 65; 1,757 over 70; 1,057 over 80
    driver ICGx2    838 nets, mean 3.0 registers, mean half perimeter 45.9 um
    driver ICGx3     32 nets, mean 7.7 registers, 28.1 um
    driver ICGx5     73 nets, mean 14.0 registers, 29.9 um
    driver HB2xp67   45 nets, one register each

The gate clones of the bit-sliced arrays clock about three registers over
some 46 um, so grouping the sinks within 10 um gave nearly every register
its own split buffer. With every one of those 870 gates set to ICGx5 on the
same wires, 821 pins stayed over 60 ps. ICGx5 is 3 sites wider than ICGx2;
a BUFx4f is 8 sites.

eco-3a: gates sized up, everything else locked (7476bd7)
--------------------------------------------------------

``eco_prepare`` sizes each gate whose net breaks 60 ps one step at a time
(ICGx2, ICGx3, ICGx4, ICGx5) and splits only what the largest gate can't
drive:

::

    eco_prepare: 838 clock gates sized to ICGx3_ASAP7_75t_L
    eco_prepare: 254 clock gates sized to ICGx4_ASAP7_75t_L
    eco_prepare: 73 clock gates sized to ICGx5_ASAP7_75t_L
    eco_prepare: 166 clock nets split after 1165 gates were sized, 409 buffers, 12 port registers left on their nets
    eco_prepare: shift hold 10 ps, 115061 cells
    eco: repaired, unrouted nets at their pins only: func setup 5 ps, TNS 0 ps, hold 10 ps, hold with scan_en free -67 ps, 115296 cells

That is 409 split buffers where eco-2 took 2,605, and 870 gates resized.
The shift hold repair took 3,523 buffers at the 10 ps margin. Functional
hold reached the margin (+10 ps; +3.6 ps on eco-2).

``eco_grt``: 0 overflow, 1,431,513 um (eco-2: 1,532,421 um), 203 s.

``eco_route`` (sixteen rounds allowed, 1,186,561 um, 1,429,360 vias,
0 antenna violations, 4,523 s, peak 45.5 GB):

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
   * - violations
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

The route finished clean in eleven rounds. After round 5, 134 of the 137
violations were still in the window x 60 to 70 um, y 180 to 200 um.
On the flow's extraction:

::

    eco_route: func setup -154 ps, TNS -10349 ps, hold -74 ps, hold with scan_en free -85 ps, 115296 cells
    eco_vt: 1358 cells faster, 0 taken back for hold, 49 slower: func setup -11 ps, TNS -11 ps, hold -56 ps, SLVT 9.91% of cells

Hold had fallen from +10 ps to -74 ps. The worst path, read at SS,
is a count register scan link, ``channels[202].count[21]`` into
``channels[51].count[21]``, with the capture clock 140 ps later than the
launch clock: the capture register's gate clone
(``channels[51].u_count_gate/u_icg_clone1592``, ICGx3) drives 41 fF with
181 ps of slew and 57 ps of wire delay. The clone stood at (79.5, 165.2) um
on route-3 and at (75.3, 185.5) um after the ECO. With every unchanged cell
locked, the legalizer found room for the larger gates only in gaps of the
dense array: the 870 resized gates moved 6.4 um on average, 201 of them
more than 10 um and the farthest 28.9 um, and took their clock nets with
them. The worst setup paths end at the enables of such moved clones
(``channels[21].u_count_gate``, -154 ps).

eco-3b: neighbours within 3 um free (5bcb541)
---------------------------------------------

A trial of the legalization alone on route-3's database, the same 870
gates resized:

.. list-table::
   :header-rows: 1

   * - free around each resized gate
     - gates moved, mean / max
     - gates over 10 um
     - other cells moved
   * - none (eco-3a)
     - 6.36 / 28.9 um
     - 201
     - none
   * - 3 um
     - 0.09 / 2.4 um
     - 0
     - 2,562, mean 0.9 um, at most 7.6 um
   * - 6 um
     - 0.09 / 2.4 um
     - 0
     - 2,603, mean 0.9 um, at most 7.6 um

Both ECO sessions now legalize with the unchanged cells within 3 um of a new
or resized cell free (flow/scripts/eco_place.tcl). Every wire is routed
again after the ECO, so the shifted neighbours need no patching.

::

    eco_prepare: legalized: 4802 new or resized cells, 69335 neighbours free, 7379 of them moved, at most 13.28 um
    eco_prepare: shift hold 10 ps, 115061 cells

The resized gates now stand 0.09 um from their place on average (at most
2.4 um), and 88 registers moved, by at most 2.3 um.

``eco``:

::

    eco: legalized: 5336 new or resized cells, 74614 neighbours free, 816 of them moved, at most 4.64 um
    eco: repaired, unrouted nets at their pins only: func setup 5 ps, TNS 0 ps, hold 10 ps, hold with scan_en free -67 ps, 115295 cells

``eco_grt``: 0 overflow, 1,434,574 um, 258 s.

The detailed route converged more slowly than eco-3a's:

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
   * - eco-3b
     - 50,853
     - 11,951
     - 10,865
     - 1,755
     - 823
     - 592
     - 470
     - 422
     - 350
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

Of the 592 markers in its report after round 5, 434 lay in the window x 60
to 70 um, y 180 to 200 um and 158 at x 80 to 90 um, y 150 to 180 um. That
is the course of eco-2's route, which stalled at about 135, so the route
was stopped after round 8 to leave time for a sign-off run of eco-3a. The
cell area by bin on eco-3b's ``11_2_eco`` (same scratch script) shows why:

.. list-table::
   :header-rows: 1

   * - bin
     - eco-3a
     - eco-3b
   * - x 60-70, y 180-190
     - 92
     - 95
   * - x 80-90, y 170-180
     - 89
     - 94
   * - x 80-90, y 160-170
     - 93
     - 95

On eco-3a the larger gates left the densest bins for gaps elsewhere; kept
in place, their growth stays in those bins, which are the two places where
eco-3b's route stuck.
The flow went back to eco-3a's legalization (cad0502), so ``make final``
builds eco-3a.

What the next pass needs: room in the count array for the larger gates
before the ECO (a density limit or padding there at placement, or the
gates sized at the tree stage, before routing), so that they can stay in
place; and the count registers' scan-link hold fixed in the chain order.

Sign-off run on eco-3a
----------------------

The eco-3a layout (``final.odb`` and ``final.gds`` of ``make final
CORES=12`` with the flow of 7476bd7) was copied back into build/pnr after
eco-3b was stopped, and ``signoff run signoff/ilkn_tx.toml -j 12 --out
build/signoff_eco3a`` read it from the checkout of 5bcb541, whose RTL,
bench and sign-off configuration are those of 7476bd7. No ``--record``.
53 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - clean: 0 router violations, 1,186,561 um, 1,429,360 vias; fails
       only on eco-2's 25 pending rows, which nothing fails now
   * - lvs
     - clean, 0 shorts and 0 opens; fails only on eco-2's pending row of
       shorts
   * - drc
     - 0 violations in the 95 sampled windows of 475; 79,090 markers lie
       in the 16 rules that stock blocks break too, which are not judged;
       fails only on eco-2's five pending rule rows
   * - slack
     - setup met in every mode and corner: func +4.2 / +85.8 / +115.0 ps
       at SS / TT / FF, shift +683 ps or more (eco-2's three setup rows
       no longer fail); hold -47.8 / -49.2 / -56.5 ps at SS / TT / FF on
       10 / 14 / 23 of 51,060 endpoints in func, the same in shift, the
       worst ``channels[202].count[21]`` into ``channels[51].count[21]``
       (SS, TT) and ``channels[58].count[3]`` into ``channels[55].count[3]``
       (FF): count register scan links whose capture gate clones the ECO
       moved
   * - clocks
     - the clk_core port skew passes (eco-2's row no longer fails);
       register clock-pin slew 213.5 ps at TT on 69 of 23,381 pins, worst
       ``channels[195].count[0]``
   * - electrical
     - data slew: 1,153 / 938 / 1,246 pins over 320 ps at SS / TT / FF,
       worst 0.82 ns at ``load_slew23529/A`` and the scan enable pin of
       ``channels[16].u_count_gate/u_icg_clone657``; the other pins were
       not read
   * - record
     - open: runs/signoff.csv keeps route-2's figures
   * - gatesim (24 of 24), structure, size, placement, grid, design,
       bench, coverage, equiv, crossings, mutants, parasitics, corners,
       rtl, power, macros, ir, exceptions, constrained, sdc, goals, lock
     - pass

Verdict: ``SIGNOFF FAIL ilkn_tx (not signed off): 22 passed; failed:
routing, drc, lvs, slack, clocks; open: electrical, record``. Figures of
the run: static IR drop 2.70% (18.9 mV), power at TT 117.5 mW of which
81.8 mW the macros (both estimates, since the macros have typical views
and no power of their own), utilization 60.15%, 108,240 placed cells.

The project's checks on the same layout (``make checks CORES=3``,
with the back end's stamps bypassed so that the copied layout was read):

::

    check_clocks: ss func clk_core insertion 607.4 ps, limit 350: FAIL
    check_clocks: ss func clk_core skew 253.8 ps, limit 80: FAIL
    check_clocks: ss func clk_half insertion 487.6 ps, limit 420: FAIL
    check_clocks: ss func clk_half skew 122.5 ps, limit 80: FAIL
    check_clocks: ss func clk_qtr insertion 432.0 ps, limit 420: FAIL
    check_clocks: ss func clk_qtr skew 36.7 ps, limit 80: ok
    check_clocks: ss func clk_core to clk_half skew 107.2 ps, limit 80: FAIL
    check_clocks: ss func east column latency 392.3 ps, limit 360: FAIL
    check_clocks: ss shift clk_core skew 357.5 ps, limit 80: FAIL
    scan_shift: PASS
    check_cells: SLVT 11426 of 108240 cells, 10.56%
    check_cells: utilization 60.15% (floorplan target 52%, +8.15 points), standard cells over the area left by macros 52.28%
    check_cells: PASS

The clk_core maximum (607.4 ps) is ``channels[126].count[3]``; that
channel's clone ``u_icg_clone300`` is the gate that the legalization moved
farthest (28.9 um).

.. image:: eco-3.png

The picture is ``build/pnr/final.png`` of eco-3a, reduced with ``convert
-strip -colors 48``.

Shift SDC with scan_en free
---------------------------

The hand-off's resolved shift SDC holds ``scan_en`` at 1, and OpenSTA
passes no clock edge through an ICG whose SE is held at 1, so it read shift
hold +22.7 ps at SS on eco-3a where sign-off read -47.8 ps. ``make
handoff`` now also writes ``ilkn_tx_shift_gates.sdc``, the shift mode with
``scan_en`` left free (commit 7ae17a7). Made from eco-3a's ``final.odb``
and the hand-off SPEF of eco-3a (``make
build/handoff/ilkn_tx_shift_gates.sdc HANDOFF_AFTER= HANDOFF_GDS_AFTER=
FINAL_ODB=<copy of eco-3a's final.odb> CORES=2``):

::

    handoff sdc shift_gates: setup WNS 683.2 ps TNS 0.0 ps (0 endpoints), hold WNS -47.8 ps TNS -229.8 ps (10 endpoints) at SS
    handoff sdc check shift_gates: read alone, setup WNS 683.2 TNS 0.0 ps, hold WNS -47.8 TNS -229.8 ps as with the original SDC

That is sign-off's shift hold at SS on the same layout (-47.8 ps, 10
endpoints, TNS -0.23 ns), read by OpenSTA from the written file onto the
hand-off netlist.
