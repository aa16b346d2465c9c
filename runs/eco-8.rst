Eighth ECO: no buffer beside a strong data driver, and a longer round route
============================================================================

eco-7 (runs/eco-7.rst) lost setup at SS to two of its ECO round's data
buffers, each a BUFx6f beside a strong buffer in front of the same long
wire, and its round route left 30 violations in one window of the enqueue
count array after sixteen rounds. This pass, eco-8, is ``make final
CORES=12`` at c618f52, from ``eco_fix`` on, with two changes after eco-7:

- 6c36043, ``eco_fix``: a net with a data pin over 300 ps whose driver is
  a BUFx6 or stronger with 16 loads or fewer gets no buffer; it is left to
  the flavour swaps of ``eco_slew``. (runs/eco-7.rst described the change
  as a split by place of every buffer-driven net; the commit left such
  nets alone, and that is what ran here.)
- c618f52, ``eco_round``: the round's detailed route may take 24 rounds
  (16 before).

``eco_fix``'s input is eco-5's ``eco_vt`` database with its extraction,
as for eco-5 to eco-7. Nothing was set by hand: make ran every stage from
``eco_fix`` to the GDS and the route picture at 12 threads.

The run
-------

``eco_fix`` (266 s):

::

    eco_fix: routed: func setup -11 ps, TNS -11 ps, hold -56 ps, hold with scan_en free -85 ps, 156 clock pins over 68 ps, 2302 data pins over 300 ps, 115296 cells
    eco_fix: 64 clock nets with a register pin over 68 ps, 139 buffers
    eco_fix: 149 nets with a data pin over 300 ps, 82 split by place, 462 buffers, 13 driven by a BUFx6 or stronger with 16 loads or fewer left to the swaps
    eco_fix: fullest 10 um bin 97.2% of its area, 24 bins over 92%
    eco_fix: repaired, new nets at their pins only: func setup -11 ps, TNS -11 ps, hold 1 ps, hold with scan_en free -85 ps, 0 clock pins over 68 ps, 65 data pins over 300 ps, 116038 cells

``eco_fix_grt``: 0 overflow, 1,460,716 um, 347 s.

``eco_fix_route``, 15,606 s in all, peak 46.7 GB (24 GB swap file on a
47 GB machine):

- First route: 49,060 / 10,977 / 10,123 / 1,203 / 296 / 184 / 155 / 135 /
  118 / 101 / 67 / 16 / 6 / 5 / 5 / 5 / 0 violations after rounds 0 to 16
  (the last five went in round 16, the router's stubborn-tiles round),
  1,211,569 um, 1,447,768 vias, 0 antenna violations, 5,156 s. It differs
  from eco-5's and eco-7's route (clean after thirteen rounds), since
  ``eco_fix`` placed other cells.
- The ECO round (extraction 75 s, ``eco_round_fix`` 308 s,
  ``eco_round_shift`` 176 s):

  ::

      eco_round_fix: routed: func setup -155 ps, TNS -3597 ps, hold -102 ps, hold with scan_en free -102 ps, 64 clock pins over 68 ps, 1064 data pins over 300 ps, 116038 cells
      eco_round_fix: 26 clock nets with a register pin over 68 ps, 56 buffers
      eco_round_fix: 135 nets with a data pin over 300 ps, 33 split by place, 199 buffers, 45 driven by a BUFx6 or stronger with 16 loads or fewer left to the swaps
      eco_round_fix: 2 scan inputs under 8 ps with scan_en low, 2 hold cells in front of them
      eco_round_fix: fullest 10 um bin 97.2% of its area, 29 bins over 92%
      eco_round_fix: repaired, new nets at their pins only: func setup -155 ps, TNS -3491 ps, hold -11 ps, hold with scan_en free -96 ps, 0 clock pins over 68 ps, 155 data pins over 300 ps, 116598 cells
      eco_round_shift: before: shift hold -38 ps, 116598 cells
      eco_round_shift: test clock from clk_delay22817: shift hold -38.0 ps, TNS -7587 ps
      eco_round_shift: test clock from clk_delay22816: shift hold -27.6 ps, TNS -1573 ps
      eco_round_shift: test clock from clk_delay22815: shift hold -14.5 ps, TNS -88 ps
      eco_round_shift: test clock from clk_core_tree22797: shift hold -0.6 ps, TNS -1 ps
      eco_round_shift: test clock from clk_core: shift hold -14.5 ps, TNS -29 ps
      eco_round_shift: test clock buffer BUFx8_ASAP7_75t_SL: shift hold -1.3 ps, TNS -2 ps
      eco_round_shift: test clock buffer BUFx12f_ASAP7_75t_SL: shift hold -7.8 ps, TNS -15 ps
      eco_round_shift: test clock buffer BUFx16f_ASAP7_75t_SL: shift hold -7.3 ps, TNS -14 ps
      eco_round_shift: test clock buffer BUFx24_ASAP7_75t_SL: shift hold -5.2 ps, TNS -10 ps
      eco_round_shift: test clock buffer clkbuf_test22824 (BUFx8_ASAP7_75t_L) takes its input from clk_core_tree22797: shift hold -0.6 ps
      eco_round_shift: repaired: shift hold 8 ps, 116606 cells
      eco_round_shift: 71 scan links across clock nets with the capture clock over 15 ps later and hold under 20 ps
      eco_round_shift: 71 hold cells on the links, worst link hold 28 ps
      eco_apply_state: nets 639 cells 639 masters 0 moves 0 removed 0 pins 4450 ports 0 nets_removed 0, 1137 nets touched
      eco_round 1: 1137 nets touched, 498 wires cleared

  On this first route the test clock was close to balanced as built: the
  tap one net before the port (``clk_core_tree22797``) and the buffer's
  own size and flavour gave the least total shift hold slack, and the
  port was worse (-14.5 ps). On eco-7's first route the port had been the
  best tap by far. The shift repair then needed 8 hold cells (eco-7: 872)
  and 71 link cells; the round added 639 cells in all (eco-7: 1,392).
- Second route, in the same session: 37,543 / 6,416 / 4,632 / 1,367 /
  777 / 529 / 450 / 381 / 345 / 345 / 280 / 276 / 160 / 148 / 146 / 134 /
  120 / 120 / 108 / 103 / 96 / 91 / 48 / 47 / 47 violations after rounds
  0 to 24, 1,214,705 um, 1,471,798 vias, 0 antenna violations, 9,506 s.
  From round 10 on the router worked on one or two tiles at a time, four
  to ten minutes a round at about one thread. All 47 left lie in the
  count array window again, x 61.9 to 88.9 um, y 183.7 to 194.1 um (21
  end-of-line keep-outs and 7 end-of-line spacings on M2, 6 keep-outs and
  1 end-of-line spacing on M4, 8 shorts on M2 to M5, 3 metal spacings to
  VSS on M3, 1 cut spacing on V3), the window of eco-6's one violation
  and of eco-7's thirty. Eight more rounds took eco-7's 30 to 47 here,
  on a round with half as many cells.

The flow's figures, SS and FF loaded, on the stage's own extraction and
then after each swap stage:

::

    eco_fix_route: func setup -153 ps, TNS -3540 ps, hold -1 ps, hold with scan_en free -89 ps, 116677 cells
    eco_fix_vt: 327 cells faster, 0 taken back for hold, 1 slower: func setup -100 ps, TNS -196 ps, hold 2 ps, SLVT 10.07% of cells
    eco_slew: round 0: 315 data pins over 300 ps (worst 733), 2 register clock pins over 70 ps (worst 70), func setup -128 ps, hold 2 ps
    eco_slew: after 44 swaps: 275 data pins over 300 ps (worst 733), 0 register clock pins over 70 ps (worst 0), func setup -128 ps, hold 2 ps
    eco_slew: 42 drivers of slow pins with no faster flavour, such as place18121 place17786 place17934 place20256 load_slew22986
    eco_slew_vt: 4 cells faster, 0 taken back for hold, 0 slower: func setup -128 ps, TNS -255 ps, hold 2 ps, SLVT 10.10% of cells
    eco_shift_vt: routed: shift hold -12.8 ps on 121 endpoints, shift setup 675.0 ps
    eco_shift_vt: 19 cells slower: shift hold -12.8 ps on 110 endpoints, shift setup 675.0 ps

``eco_fix_vt`` printed -100 ps at its end, but ``eco_slew`` read -128 ps
on that database before any swap, and a scratch run of the changed
``eco_slew`` (below) read the same; so the -100 ps is the swap stage's
own running figure, not the database's, and the swaps did not change
setup. Why the two differ was not read. Against eco-7 on the same
readings:

.. list-table::
   :header-rows: 1

   * - flow's figure
     - eco-7
     - eco-8
   * - functional setup on the first route, before the round
     - -73 ps, TNS -1.30 ns
     - -155 ps, TNS -3.60 ns
   * - functional setup after the swaps
     - -144 ps, TNS -1.28 ns
     - -128 ps, TNS -0.26 ns
   * - functional hold after the swaps
     - 0 ps
     - +2 ps
   * - shift hold after ``eco_shift_vt``
     - -4.4 ps on 7 endpoints
     - -12.8 ps on 110
   * - data pins over 300 ps after ``eco_slew``
     - 267 (worst 700 ps)
     - 275 (worst 733 ps)
   * - register clock pins over 70 ps at SS after ``eco_slew``
     - 0
     - 0
   * - cells the round added
     - 1,392
     - 639
   * - router violations left
     - 30 after 16 rounds
     - 47 after 24 rounds
   * - first and second detailed route
     - 4,370 s and 4,133 s
     - 5,156 s and 9,506 s

Why setup fell again
--------------------

The functional setup paths on the first route's extraction (the round's
``route.odb`` and ``route.spef``, SS, scan_en low, a scratch reading): 53
endpoints under -20 ps, WNS -155.4 ps, TNS -3.60 ns. None of the 53 paths
passes a cell that ``eco_fix`` or the round added. The worst,
``u_sched/s1_chan[1]`` into ``u_sched/s2_eops_in[7]``, passes the
placement buffer ``place18121`` (BUFx6f, 7 loads), which drives 73.8 fF;
the next gate, ``_115688_`` (OA22x2), takes 376 ps. The round read 722 ps
of slew at ``_115688_/A2`` and left that net to the swaps by the new rule
(``eco_round_fix``: 45 such nets), and ``eco_slew`` found no faster
flavour for ``place18121``. The placement buffers ``place21125``
(BUFx6f) and ``place15671`` (BUFx6f) each lie on 12 of the 53 paths. The
long wire came with this first route: on eco-5's route, where
``eco_fix`` had put a BUFx6f beside such drivers, setup read +3 ps after
the swaps, and on eco_vt's route, ``eco_fix``'s input, ``_115688_/A2``
was not among the 65 data pins left over 300 ps.

So neither rule serves. A buffer beside a strong driver adds its delay in
front of the same wire (eco-7), and no buffer leaves the wire's slew at
its far loads (eco-8). A swap can't shorten a wire.

After eco-8 (flow/scripts/eco_fix.tcl, not yet routed): a net driven by
a strong buffer, or by a buffer with more than 16 loads, is split by
place. Each group of loads more than 20 um from the driver gets a buffer
of its own, halfway along the wire when the group lies over 60 um away,
else at the group's centre; loads within 20 um stay on the driver. A
logic cell or a weak buffer still gets a BUFx6f beside it. A scratch run
of that ``eco_fix`` on the same input, then the global route of
``eco_fix_grt`` on both databases, setup at SS on the global route's
parasitics (scan_en low):

.. list-table::
   :header-rows: 1

   * - global route of
     - data buffers
     - WNS
     - TNS
     - endpoints under -20 ps
     - wire
   * - eco-8's ``eco_fix`` (c618f52)
     - 462
     - -50.3 ps
     - -0.33 ns
     - 5
     - 1,460,716 um
   * - the changed ``eco_fix``
     - 317 (58 halfway along a wire)
     - -49.4 ps
     - -0.75 ns
     - 18
     - 1,450,819 um

Both global routes had 0 overflow. At this stage the changed rule is not
better: the global route's estimate does not show eco-8's -155 ps (the
long wire of ``place18121`` was drawn by the detailed router), and the
changed rule's worst paths end at the enqueue's mailbox gate enables,
eco-7's worst place, behind its new buffers. Whether it holds after a
detailed route is not known.

Clock-pin slew at TT
--------------------

eco-7's sign-off read 9 register clock pins over 60 ps at TT (63.6 ps at
``u_ingress/seg_chan[13]``), though ``eco_slew`` had read none over 70 ps
at SS. On eco-7's final database, one corner at a time in scratch
sessions: sign-off's SS and TT parasitics are the same file, and the
flow's own extraction gives the same SS slews as sign-off's (562 pins
over 60 ps, the ratio 1.000 on every one). The TT to SS ratio on the 52
pins over 50 ps at TT is 0.73 to 0.97 (mean 0.87); the nine over 60 ps
read 0.96 to 0.97, so 70 ps at SS let them through. They are twelve
clk_qtr port registers on one leaf net, ``clknet_3_3__leaf_clk_qtr_regs``,
whose driver ``clkbuf_3_3__f_clk_qtr_regs`` (BUFx16f) and the delay
buffer in front of it (``clkleaf_3694``) stand at y = 187.4 um while the
registers sit at y = 121.0 to 132.3 um: 60 um of leaf wire, whose slew
hardly changes with the corner. ``eco_fix`` does not split nets of port
registers, and a faster flavour of the BUFx16f took 64 ps to 63 ps (a
scratch run of ``eco_slew`` at TT).

After eco-8 (not yet routed; flow/scripts/corners_typ.tcl):

- ``eco_fix`` and ``eco_slew`` read register clock pins at TT, with a
  third corner and the same extraction, to 57 and 58 ps;
- ``eco_fix`` moves a leaf driver that lies over 20 um from the centre of
  its registers to that centre, with the delay buffers that feed it
  alone, unless the net has a clk_core port register (port skew was
  42.4 ps against 44.4 at FF on eco-7).

On eco-8's ``eco_fix_vt`` database, the changed ``eco_slew`` (a scratch
run, 8 threads) read no register clock pin over 58 ps at TT and made the
same data swaps as the stage of c618f52 (315, 286 and then 275 data pins
over 300 ps). In the scratch ``eco_fix`` run above, on eco_vt's route, 79 register
clock pins were over 57 ps at TT; one leaf driver moved with its delay
buffer, and 30 clock nets got 62 split buffers (eco-8's ``eco_fix``: 156
pins over 68 ps at SS, 64 nets, 139 buffers).

The project's own checks
------------------------

``make checks CORES=4`` on eco-8's ``final.odb`` (with the flow scripts
of c618f52 in place, so that make took the layout as built): scan
shift through all 16 chains PASS; check_cells PASS (SLVT 10.75%,
utilization 60.53%); check_clocks fails at SS:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - limit
     - eco-7
     - eco-8
   * - clk_core insertion / skew
     - 350 / 80 ps
     - 717.3 / 335.8 ps
     - 704.4 / 377.9 ps
   * - clk_half insertion / skew
     - 420 / 80 ps
     - 525.8 / 131.9 ps
     - 519.4 / 138.3 ps
   * - clk_qtr insertion / skew
     - 420 / 80 ps
     - 461.7 / 37.8 ps
     - 433.3 / 36.5 ps
   * - crossing skew, worst pair
     - 80 ps
     - 127.2 ps (clk_core to clk_half)
     - 159.7 ps (clk_core to clk_half); clk_half to clk_core 89.0 ps,
       clk_qtr to clk_core 81.2 ps
   * - east output column
     - 360 ps
     - 420.8 ps
     - 408.6 ps
   * - shift, all registers on clk_core
     - 80 ps
     - 505.2 ps
     - 462.3 ps

The latest clk_core register is again ``channels[126].count[3]``
(704.4 ps), behind eco-5's split buffer and the moved gate clone
(runs/eco-7.rst); the earliest is ``u_sched/burst[6]`` at 326.5 ps.

What eco-8 shows, and what is left
----------------------------------

- The rule that gives no buffer to a strong driver's slow net did not
  help setup: the first route drew one such net long, and neither the
  round nor the swaps can mend a long wire without a cell on it. The
  rule has been replaced (above).
- With half as many cells in the round, its route still did not clear
  the count array window; eight more rounds ended with more violations
  there than eco-7's sixteen. The window is where every route since eco-6
  has left its last violations; the full routes clear it in their last
  rounds, the incremental one has not.
- Shift hold after the round was worse than on eco-7 (-12.8 ps on 110
  endpoints against -4.4 on 7), with 8 hold cells in the shift repair
  instead of 872: on this route the test clock stayed at its old tap.
- The clock-pin slew misses of eco-7's sign-off come from one clk_qtr
  leaf wire that the SS reading let through; the stages now read TT.

No sign-off run was made of eco-8: the flow's extraction gives the same
slews and parasitics as sign-off's, and on it eco-8 fails setup and
routing as eco-7 does. eco-3a stays the layout of record.

.. image:: eco-8.png

The picture is the route picture of eco-8's ``final.odb``, reduced with
``convert -strip -colors 48``.

Scratch scripts for the readings above are not part of the repository.
