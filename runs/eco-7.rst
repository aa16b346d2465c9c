Seventh ECO: the last repairs chosen on the last route and routed in its session
==================================================================================

eco-5 (runs/eco-4.rst) routed clean and met setup at sign-off, but failed
hold in both modes; eco-6 (runs/eco-6.rst) showed why repairs made before
a full route of the block don't hold: each such route draws the long nets
again (the test clock net to the clock muxes, the scan enable tree of the
count gates, the wires of gate clones far from their registers). It also
showed that a second detailed route in the session of the first keeps the
first route's wires and pin access and routes new cells among them. This
pass, eco-7, makes that the flow's last route.

The stage
---------

``eco_fix_route`` (flow/scripts/eco_fix_route.tcl) now:

1. routes the whole block from ``eco_fix_grt``'s guides, as before
   (sixteen rounds allowed, 12 threads);
2. runs one ECO round (flow/scripts/eco_round.tcl):

   - writes its database to ``eco_round1/route.odb`` and extracts it in a
     session of its own (``eco_round_extract.tcl``); an extraction in the
     route session would drop the router's patch wires from the database
     written later;
   - runs ``eco_fix`` on that database and extraction
     (``eco_round_fix.tcl``): a split buffer per group of registers on each
     clock net with a register clock pin over 68 ps at SS, buffers on each
     net with a data pin over 300 ps, hold repair to an 8 ps margin with
     scan_en low and then free, and hold cells in front of any scan input
     that the repair left under the margin, as long as that pin keeps its
     setup margin;
   - runs ``eco_fix_shift`` on the result under the shift constraints
     (``eco_round_shift.tcl``): first the test clock tap (below), then hold
     repair to an 8 ps margin, and a 20 ps margin on scan links across
     clock nets; it writes the state of its database (every cell's master,
     place and status, every signal pin's net; flow/scripts/eco_state.tcl);
   - makes the route session's database agree with that state, clears the
     wires of the nets whose pins changed or moved, and routes again:
     ``global_route -start_incremental`` before the changes,
     ``-end_incremental`` after them, then ``detailed_route``;

3. writes ``11_5_eco_fix_route`` and extracts it, as before.

The repairs run in sessions of their own because a session holds one set
of constraints, and the functional and shift modes need both. The state
list carries their changes into the route session exactly: applied to the
same routed database in a scratch session, it gave back a list identical to
the one written (eco-5's database, 2,044 new cells, 7,541 pin changes).

``eco_fix_grt`` reads ``eco_fix``'s database again; ``eco_fix_shift`` is no
longer a stage of its own before the route. ``eco_fix`` and
``eco_fix_shift`` take their input, extraction, output and name prefix
from a caller, with their old values as defaults.

The test clock tap
------------------

In shift, the clk_half, clk_qtr and ring_clk trees hang on the test clock
buffer ``clkbuf_test22824``, whose net runs to the B1 pins of the three
clock muxes. The buffer took its input after the three delay buffers of the
clk_core chain, which matched eco-3a's wires; the routes since drew its net
long (runs/eco-6.rst), and those trees arrived late. ``eco_fix_shift`` now
tries each net of the chain from the clk_core port to that buffer as its
input, keeps the one with the least total shift hold slack, then tries the
buffer in four sizes the same way. The functional mode doesn't time this
path (B1 disabled, test_mode 0). On eco-7's first route, with
``eco_round_fix``'s cells (shift constraints, scan_en free, SS and FF):

::

    eco_round_shift: before: shift hold -110 ps, 116505 cells
    eco_round_shift: test clock from clk_delay22817: shift hold -110.0 ps, TNS -71178 ps
    eco_round_shift: test clock from clk_delay22816: shift hold -92.9 ps, TNS -59028 ps
    eco_round_shift: test clock from clk_delay22815: shift hold -74.0 ps, TNS -44274 ps
    eco_round_shift: test clock from clk_core_tree22797: shift hold -56.2 ps, TNS -25331 ps
    eco_round_shift: test clock from clk_core: shift hold -42.4 ps, TNS -13082 ps
    eco_round_shift: test clock buffer BUFx8_ASAP7_75t_SL: shift hold -43.9 ps, TNS -10604 ps
    eco_round_shift: test clock buffer BUFx12f_ASAP7_75t_SL: shift hold -49.9 ps, TNS -5911 ps
    eco_round_shift: test clock buffer BUFx16f_ASAP7_75t_SL: shift hold -49.3 ps, TNS -6170 ps
    eco_round_shift: test clock buffer BUFx24_ASAP7_75t_SL: shift hold -46.8 ps, TNS -7289 ps
    eco_round_shift: test clock buffer clkbuf_test22824 (BUFx12f_ASAP7_75t_SL) takes its input from clk_core: shift hold -49.9 ps

The first line is the chain as built (the input after ``clkdelay22818``).
Each step back along the chain takes 15 to 20 ps off the test path, and the
total shift hold slack keeps improving up to the port itself, so the test
path was late by more than the whole delay chain. Taken from the port and
sized up, the test clock left 836 endpoints under 0 ps (TNS -5.9 ns);
on eco-5's swapped database the same repair had found 1,707 (scratch
run, test clock as built). The new tap
changes the trees' balance only in shift. What remains at the top is the ring to
register-file paths (``u_ring/req_wdata[6]`` into ``u_regs/cmd_wdata[6]``,
-49.9 ps at FF, the ring registers on the test clock through the ring
mux) and the shift outputs ``ring_out_*`` (-37 ps against an output delay
of 0 from clk_core's mean arrival).

The same trial on eco-5's own database (its swapped ``11_6_eco_fix_vt``,
a scratch run) gave -130, -115, -98, -76 and -57 ps for the five taps and
then -49 / -42 / -42 / -44 ps for the four sizes.

eco-7: the run
--------------

``eco_fix`` and ``eco_fix_grt`` are eco-5's (``eco_fix``'s database is the
one of eco-5, and ``eco_fix_grt`` was run again from it: 0 overflow).
``eco_fix_route`` then ran at 12 threads with the scripts of cf887cf, its
first route and its ECO round in one session, and its last part (check,
write, extraction, figures) in the same session after them; the session
took its steps from a command file loop, which sourced
``eco_round.tcl`` and then the last part of ``eco_fix_route.tcl``, the same
commands in the same order. The stage stamps of ``eco_fix``,
``eco_fix_grt`` and ``eco_fix_route`` were then set by hand on this
database, and ``make final CORES=12`` ran ``eco_fix_vt`` to the GDS.

First route: 49,232 / 11,012 / 10,120 / 1,083 / 294 / 97 / 58 / 27 / 15 /
15 / 10 / 9 / 9 / 0 violations after rounds 0 to 13, 1,200,834 um, 4,370 s,
0 antenna violations. It repeats eco-5's route: the same counts, and the
round's extraction of it is identical to eco-5's ``eco_fix.spef`` line for
line below the header.

The ECO round (extraction 77 s, ``eco_round_fix`` 303 s,
``eco_round_shift`` 210 s):

::

    eco_round_fix: routed: func setup -73 ps, TNS -1297 ps, hold -50 ps, hold with scan_en free -81 ps, 58 clock pins over 68 ps, 634 data pins over 300 ps, 116051 cells
    eco_round_fix: 26 clock nets with a register pin over 68 ps, 55 buffers
    eco_round_fix: 71 nets with a data pin over 300 ps, 18 split by place, 128 buffers
    eco_round_fix: 2 scan inputs under 8 ps with scan_en low, 2 hold cells in front of them
    eco_round_fix: fullest 10 um bin 97.2% of its area, 27 bins over 92%
    eco_round_fix: repaired, new nets at their pins only: func setup -35 ps, TNS -433 ps, hold -2 ps, hold with scan_en free -81 ps, 0 clock pins over 68 ps, 11 data pins over 300 ps, 116505 cells
    eco_round_shift: repaired: shift hold 8 ps, 117377 cells
    eco_round_shift: 66 scan links across clock nets with the capture clock over 15 ps later and hold under 20 ps
    eco_round_shift: 66 hold cells on the links, worst link hold 28 ps
    eco_round_shift: shift hold 8 ps, new nets at their pins only, 117443 cells
    eco_apply_state: nets 1392 cells 1392 masters 1 moves 1 removed 0 pins 5582 ports 0 nets_removed 0, 2699 nets touched
    eco_round 1: 2699 nets touched, 1307 wires cleared

(The ``hold with scan_en free`` figure of the functional constraints
includes the paths from the scan_en port to SE pins, which neither mode of
sign-off times.) The shift repair added 872 hold cells and 66 link cells.

Second route, in the same session: 38,840 / 6,035 / 4,343 / 1,053 / 634 /
344 / 262 / 229 / 207 / 206 / 155 / 135 / 114 / 77 / 56 / 32 / 30
violations after rounds 0 to 16, 1,206,506 um, 1,474,873 vias, 4,133 s,
0 antenna violations, peak 46.0 GB over the session. All 30 left lie in one
window of the enqueue count array, x 61.8 to 83.5 um, y 189.5 to 193.1 um
(12 end-of-line keep-outs, 7 metal spacings, 6 shorts, 3 cut spacings,
2 end-of-line spacings, on M2 to M6), the window where eco-6 left its one
violation; one of their nets is ``eco_round1_fix_net_104`` (below).

The flow's figures, SS and FF loaded, on the stage's own extraction and
then after each swap stage:

::

    eco_fix_route: func setup -228 ps, TNS -31001 ps, hold -6 ps, hold with scan_en free -98 ps, 117443 cells
    eco_fix_vt: 898 cells faster, 1 taken back for hold, 4 slower: func setup -144 ps, TNS -1281 ps, hold 0 ps, SLVT 10.49% of cells
    eco_slew: round 0: 312 data pins over 300 ps (worst 700), 0 register clock pins over 70 ps (worst 0), func setup -144 ps, hold 0 ps
    eco_slew: after 30 swaps: 267 data pins over 300 ps (worst 700), 0 register clock pins over 70 ps (worst 0), func setup -144 ps, hold 0 ps
    eco_slew_vt: 4 cells faster, 1 taken back for hold, 0 slower: func setup -144 ps, TNS -1281 ps, hold 0 ps, SLVT 10.51% of cells
    eco_shift_vt: routed: shift hold -11.1 ps on 89 endpoints, shift setup 682.2 ps
    eco_shift_vt: 128 cells slower: shift hold -4.4 ps on 7 endpoints, shift setup 682.2 ps

Against eco-5 and eco-6 on the same readings (runs/eco-4.rst,
runs/eco-6.rst):

.. list-table::
   :header-rows: 1

   * - flow's figure
     - eco-5
     - eco-6
     - eco-7
   * - functional hold after the swaps
     - -50 ps
     - -29 ps
     - 0 ps
   * - shift hold after the route
     - -120.7 ps on 1,668 endpoints (scratch run of ``eco_shift_vt``)
     - -110.6 ps on 1,586
     - -11.1 ps on 89
   * - shift hold after ``eco_shift_vt``
     - -95.1 ps on 1,660 (scratch run)
     - -78.9 ps on 1,586
     - -4.4 ps on 7
   * - register clock pins over 70 ps at SS, after ``eco_slew``
     - 19 (scratch run)
     - 22
     - 0
   * - data pins over 300 ps, after ``eco_slew``
     - 536 (scratch run)
     - 670
     - 267
   * - functional setup after the swaps
     - +3 ps
     - -29 ps
     - -144 ps, TNS -1.28 ns
   * - router violations
     - 0
     - 1
     - 30

So the repairs chosen on the route and routed in its session held: the
functional hold repair's own figure was -2 ps and the route left -6 ps
(0 ps after the swaps), and the shift repair's 8 ps margin came out at
-11.1 ps on 89 endpoints. The slow clock pins are gone.

Why setup fell
--------------

Setup was -73 ps (TNS -1.3 ns) on the first route before the swaps, as on
eco-5, and -228 ps (TNS -31.0 ns) after the round. The 403 functional
setup paths under -20 ps at SS on the round's route, read one by one
(``report_checks``, one path an endpoint): 400 of them pass through one or
more of four of the round's data buffers, 390 through one of them:

- ``eco_round1_fix_78``, a BUFx6f that ``eco_fix`` put beside the BUFx6f
  ``ecofix_187`` (eco-5's own data buffer, now driving 1.2 fF), drives the
  46 fF wire to the mailbox gates' enable logic; the next gate,
  ``_111776_`` (OA21x2), takes 317 ps from the slew of that wire. Most
  of those paths end at the enqueue's mailbox gate enables (-70 to
  -109 ps).
- ``eco_round1_fix_104``, a BUFx6f behind the BUFx24 ``place20097``,
  drives 80 fF at 135 ps of slew; the next gate (OAI22x1) takes 306 ps.
  That is the worst path, ``u_sched/s1_chan[5]`` into
  ``s2_head_kept[7]``, -228 ps at SS.

``eco_fix`` gave a net with a data pin over 300 ps one buffer beside its
driver unless the driver was a buffer with more than 16 loads. Where the
driver is already a strong buffer, the slow pin comes from the wire, and a
BUFx6f in front of the same wire only adds its delay. The swaps took the
other paths back to -144 ps; these two buffers have no faster flavour left
(``eco_slew``: ``drivers of slow pins with no faster flavour, such as
eco_round1_fix_78 eco_round1_fix_104``), and the worst data pins (700 ps)
are theirs. The rule was changed after this run (6c36043): a net whose
driver is a BUFx6 or stronger with 16 loads or fewer gets no buffer and
is left to the swaps. eco-8 ran it, and it failed in another way
(runs/eco-8.rst).

The round's own figures read the new nets at their pins only (the
resizer has no estimate of a wire where the extraction is read), so they
do not show such a loss. A guard that reads each new buffer's net at a
placement estimate would have flagged both.

Sign-off run
------------

``signoff run signoff/ilkn_tx.toml -j 11 --out build/signoff_eco7`` on the
checkout of cf887cf with eco-7's ``make final`` output (no ``--record``),
58 minutes: ``SIGNOFF FAIL``, 22 passed; failed: routing, drc, lvs,
slack; open: clocks, electrical, record.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS, endpoints
     - hold WNS
     - hold TNS, endpoints
   * - func SS
     - -112.7 ps
     - -1.084 ns, 53
     - +8.1 ps
     - 0
   * - func TT
     - +28.5 ps
     - 0
     - +4.4 ps
     - 0
   * - func FF
     - +67.3 ps
     - 0
     - +0.5 ps
     - 0
   * - shift SS
     - +682.2 ps
     - 0
     - +1.5 ps
     - 0
   * - shift TT
     - +718.9 ps
     - 0
     - +1.5 ps
     - 0
   * - shift FF
     - +738.3 ps
     - 0
     - -4.4 ps
     - -13 ps, 7

- Hold is met in the functional mode at every corner and in shift at SS
  and TT for the first time on the current RTL (eco-3a: -47.8 to -56.5 ps
  on 10 to 23 endpoints in both modes; eco-5: -76.6 ps on up to 1,235 in
  shift). The seven left in shift at FF end at the packet buffer macros'
  data inputs (``u_ingress/g_segment[1].data[109]`` into
  ``u_queue/u_buffer/words[1].u_ram/u_macro/wd_in[45]``, -4.4 ps), as
  the flow read them after ``eco_shift_vt`` (-4.4 ps on 7 endpoints).
- Setup fails at SS only, on the 53 endpoints of the two data buffers
  above (``u_sched/s1_chan[5]`` into ``s2_head_passed[7]``, -112.7 ps;
  the flow read -144 ps).
- Clock-pin slew: 63.6 ps at TT on 9 of 23,381 pins, the worst
  ``u_ingress/seg_chan[13]`` (a clk_qtr register; eco-3a: 213.5 ps on 69,
  eco-5: 182.5 ps on 22).
- Data slew: 59 / 83 / 137 pins over 320 ps at SS / TT / FF (eco-3a:
  1,153 / 938 / 1,246; eco-5: 258 / 189 / 258), the worst 0.70 ns at
  ``_120725_/A1`` and ``_111776_/B``; ``_111776_`` is the gate behind
  ``eco_round1_fix_78``. The other pins were not read one by one.
- lvs: 5 shorts (VDD to ``_059865_``, ``_059850_`` to
  ``eco_round1_fix_net_104``, ``_016579_`` to ``net18301``, ``_059795_``
  to ``_059797_``, ``_059798_`` to ``_059849_`` to ``_059890_``); drc: 2
  M6.S.2 markers at 67.00, 191.06 um; routing: the 30 router violations
in 12 rules, 3 of 16 items passed. All of them
  are the second route's 30 violations in the count array window.
- IR drop 2.70% (VSS; VDD 2.43%) and power 117.6 mW at TT, estimates,
  since the macros have typical views only.
- Passed: lock, size, structure, bench, placement, design, coverage,
  equiv, crossings, gatesim (24 of 24), grid, mutants, power, parasitics,
  corners, rtl, ir, macros, exceptions, constrained, sdc.
- The five hold rows of signoff/pending that nothing fails under any more
  (func SS, TT and FF, shift SS and TT) fail as stale rows.

``make checks CORES=4`` on the same layout: scan shift through all 16
chains PASS; check_cells PASS (SLVT 11.17%, utilization 60.71%);
check_clocks fails at SS:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - limit
     - eco-3a
     - eco-7
   * - clk_core insertion / skew
     - 350 / 80 ps
     - 607.4 / 253.8 ps
     - 717.3 / 335.8 ps
   * - clk_half insertion / skew
     - 420 / 80 ps
     - 487.6 / 122.5 ps
     - 525.8 / 131.9 ps
   * - clk_qtr insertion / skew
     - 420 / 80 ps
     - 432.0 / 36.7 ps
     - 461.7 / 37.8 ps
   * - crossing skew, clk_core to clk_half
     - 80 ps
     - 107.2 ps
     - 127.2 ps
   * - east output column
     - 360 ps
     - 392.3 ps
     - 420.8 ps
   * - shift, all registers on clk_core
     - 80 ps
     - 357.5 ps
     - 505.2 ps

The clock targets are further off than on eco-3a. clk_core's latest
register is the same (``channels[126].count[3]``, 717.3 ps at SS). Its
clock path on the flow's extraction at SS (functional constraints, eco-3a
against eco-7's route before the swaps, scratch reading):

.. list-table::
   :header-rows: 1

   * - point
     - eco-3a
     - eco-7
   * - ``clk_core`` port net (load, slew, arrival)
     - 3.5 fF, 23.5 ps, 7.4 ps
     - 15.4 fF, 71.0 ps, 25.5 ps
   * - ``clkbuf_port22798`` output
     - 30.1 ps
     - 56.5 ps
   * - ``clkbuf_leaf_24_clk_core`` output
     - 420.5 ps
     - 446.7 ps
   * - ``u_icg_clone300`` output (load, slew)
     - 622.2 ps (19.2 fF, 89.8 ps)
     - 631.6 ps (45.4 fF, 203.3 ps)
   * - ``ecofix_21`` output
     - (none)
     - 753.0 ps
   * - ``channels[126].count[3]`` clock pin
     - 637.8 ps
     - 753.2 ps

Two causes: the test clock buffer, now on the port net, adds 12 fF of
wire there, which delays every clk_core register by about 26 ps; and
eco-5's ``eco_fix`` put a clock split buffer (``ecofix_21``) behind the
gate clone that eco-3a's legalization moved 28.9 um, at the centre of its
registers, so the gate now drives a 45 fF wire to that buffer and the
buffer adds 121 ps. In shift the
test clock from the port brings the ring_clk tree in at 212 ps, before
clk_core's earliest registers (381.5 ps), which widens the spread that the
own check reads while hold improves.

What eco-7 shows, and what is left
----------------------------------

- The last repairs, chosen on the last route's own extraction and routed
  in its session, hold to within a few ps at sign-off in both modes. This
  is the ECO route of the flow now.
- The test clock had been late by more than its whole delay chain. On
  eco-5's swapped database with the round's functional cells (scratch
  runs) the shift repair took 3,689 cells with the test clock as built,
  1,522 with it taken from the port and 1,031 with the port and a
  BUFx12f; on eco-7's first route it took 938 (872 hold and 66 link
  cells).
- Setup is lost to two data buffers that stand beside strong drivers in
  front of long wires; ``eco_fix`` placed no such buffer after this run
  (6c36043, run as eco-8, runs/eco-8.rst).
- The second route left 30 violations in the count array window after
  sixteen rounds (77, 56, 32, 30 in the last four).
- eco-7 is not the layout of record: eco-3a is still the only layout of
  the current RTL with a clean route and setup met at sign-off. eco-7 is
  the best one in hold and slew.

.. image:: eco-7.png

The picture is the route picture of eco-7's ``final.odb``, reduced with
``convert -strip -colors 48``.

Scratch scripts for the readings above (the setup paths, the trials on
eco-5's database, the state list check) are not part of the repository.

For the next pass (reasoned, not tried): the test clock buffer placed
beside the clk_core port, so that the port net keeps a short stub and the
buffer drives the long net to the muxes; and the gate clones placed
beside their registers before any split buffer is drawn behind them.
