claims-3: the ECO stages of claims-2, with an ECO route among kept wires
=========================================================================

claims-2 (runs/claims-1.rst) is the flow on the room hold claims RTL
(950d9af) at a placement density of 0.56, whose first detailed route is
clean. This record goes on from its routed database in the same build
folder: ``eco_prepare`` to ``eco_route`` ran under ``make final CORES=12``
on b4352d4's flow files, and ``eco_vt`` and ``eco_fix`` under the same
command on 86e8426's. From there the flow's last full route
(``eco_fix_grt`` and the full route of ``eco_fix_route``) was replaced by
a route of ``eco_fix``'s changes among ``eco_route``'s wires, and
``make final CORES=12`` went on with that stage at @COMMIT@.

The ECO stages on the first route
---------------------------------

::

    eco_prepare: routed: shift hold -11 ps, 3486 clock pins over 60 ps at SS
    eco_prepare: 188 clock nets split after 1314 gates were sized, 492 buffers, 0 port registers left on their nets
    eco_prepare: shift hold 10 ps, 119418 cells
    eco: routed: func setup -91 ps, TNS -2530 ps, hold -5 ps, hold with scan_en free -41 ps, 119418 cells
    eco: repaired, unrouted nets at their pins only: func setup 5 ps, TNS 0 ps, hold -5 ps, hold with scan_en free -41 ps, 119541 cells
    eco_grt: wires of 110270 nets cleared
    eco_route: func setup -101 ps, TNS -5619 ps, hold -37 ps, hold with scan_en free -118 ps, 119541 cells
    eco_route: 4622 s
    eco_vt: 1227 cells faster, 1 taken back for hold, 0 slower: func setup -4 ps, TNS -7 ps, hold -44 ps, SLVT 10.15% of cells
    eco_fix: routed: func setup -4 ps, TNS -7 ps, hold -44 ps, hold with scan_en free -111 ps, 13 clock pins over 57 ps, 2661 data pins over 300 ps, 119541 cells
    eco_fix: 9 clock nets with a register pin over 57 ps at TT left to split, 19 buffers
    eco_fix: 129 nets with a data pin over 300 ps, 86 split by place, 453 buffers, 64 of them halfway along the wire, 0 of 16 loads or fewer, all within 20 um of the driver, left to the swaps
    eco_fix: repaired, new nets at their pins only: func setup 3 ps, TNS 0 ps, hold -7 ps, hold with scan_en free -111 ps, 0 clock pins over 57 ps, 26 data pins over 300 ps, 120297 cells

``eco_route``, the second full route, was clean after seven rounds:
1,242,246 um, 0 antenna violations, 67 minutes of routing, peak 45.8 GB.
As on every earlier pass, the full route moved hold (``eco``'s -5 ps
became -37 ps). ``eco_vt``'s swaps took setup from -101 to -4 ps; its
hold swaps made hold worse (-44 ps) and were taken back. ``eco_fix``
left 0 register clock pins over 57 ps and 26 data pins over 300 ps, and
functional hold at -7 ps, at the pins of its new nets.

The ECO route
-------------

The flow's old ending routed the whole block twice more
(``eco_fix_grt`` and the full route of ``eco_fix_route``, then an ECO
round routed in that session): 17,406 s on eco-9, more than the rest of a
session. ``eco_fix_route`` now routes only what ``eco_fix`` and the shift
repair changed, among ``eco_route``'s wires (flow/scripts/eco_fix_route.tcl):

1. ``eco_fix_shift`` runs on ``eco_fix``'s database and ``eco_route``'s
   extraction, with the margins of an ECO round (8 ps, links 20 ps), and
   the state of its result is written (eco_fix_route_state.tcl);
2. each try (eco_fix_route_try.tcl) is a session of its own that reads
   ``eco_vt``'s database, applies that state (eco_state.tcl), clears the
   wires of the nets whose pins changed and of the pins that earlier tries
   stopped on, gives them guides by one incremental global route and runs
   the detailed router for up to 32 rounds;
3. a try that stops on ``DRT-1231`` (a pin of a kept net without an access
   point) is followed by another with that pin's net cleared too; any
   other stop ends the stage.

::

    eco_fix_shift: before: shift hold -29 ps, 120297 cells
    eco_fix_shift: test clock buffer clkbuf_test24424 (BUFx8_ASAP7_75t_SL) takes its input from clk_delay24414: shift hold -0.4 ps
    eco_fix_shift: 66 hold cells on the links, worst link hold 28 ps
    eco_fix_shift: shift hold 8 ps, new nets at their pins only, 120658 cells
    eco_apply_state: nets 1117 cells 1117 masters 1 moves 0 removed 0 pins 8943 ports 0 nets_removed 0, 1903 nets touched
    eco_fix_route: try 1 stopped on DRT-1231 at u_queue\/u_records\/cells\[8\].pos\[1\]$_DFF_P_/SE
    eco_fix_route: try 1 stopped on DRT-1231 at u_packer\/u_skid\/entries\[0\].used.data\[49\]$_DFF_P_/SE
    eco_fix_route_try: 1905 nets touched (2 from stop pins), 788 wires cleared
    eco_fix_route_try: detailed route 2636 s
    eco_fix_route_try: func setup -155 ps, TNS -983 ps, hold -228 ps, hold with scan_en free -228 ps, 120658 cells
    eco_fix_route: 4508 s

The first stop (the SE pin of a ``u_records`` register, on a scan
enable net of 80 pins) came from a run before the stop pattern of the
driver was corrected; that pin is listed in eco_fix_route.tcl, so the
recorded run had one stop, at 40% of round 0 on the SE pin of a
``u_skid`` register (86 pins), and then routed clean: 13,600 / 992 / 612
/ 30 / 9 / 2 / 2 / 0 violations after rounds 0 to 7, 1,254,623 um,
1,464,601 vias, 0 antenna violations, 44 minutes of routing, peak
46.2 GB. The stage took 75 minutes in all, against about 4.8 hours for
the two full routes it replaces (eco-9).

The route is clean, but its timing is not what ``eco_fix`` read. On the
stage's extraction (SS and FF loaded) setup is -155 ps and hold -228 ps.
Scratch readings of the routed database at SS name the cause: some nets
that the route drew again came out far longer than their pins need.

- ``u_queue/u_enqueue/channels[12].count_clk_clone334``, the clock net of
  a count gate clone that ``eco_fix`` split, has 59.6 fF of wire for two
  loads about 10 um from the gate; the gate's output slew is 258 ps and
  the wire to ``ecofix_8`` adds about 300 ps, so the count register behind
  it is clocked 780 ps after the edge and its scan link misses hold by
  228 ps at SS.
- ``ecofix_net_271`` (14 loads, a data split of ``eco_fix``) has 77 fF of
  wire, and 414 ps of wire delay to one load, on the S1 to S2 paths of
  the scheduler (-155 ps).
- 63 of the 742 nets on ``eco_fix``'s and the shift repair's new cells
  have over 20 fF of wire.

Why the incremental global route and the router among kept wires drew
these nets so long was not read: the guides and the wires of these nets
were not looked at layer by layer. Remedies to try are a route of these
nets alone in a further session, or guides from a global route that sees
the kept wires' usage.

The stages after the route
--------------------------

::

    eco_fix_vt: 29 cells faster, 0 taken back for hold, 12 slower: func setup -64 ps, TNS -127 ps, hold -202 ps, SLVT 10.08% of cells
    eco_slew: after 7 swaps: 21 data pins over 300 ps (worst 793), 0 register clock pins over 58 ps at TT (worst 0), func setup -64 ps, hold -190 ps
    eco_slew: 5 drivers of slow pins with no faster flavour, such as ecofix_271 hold35765 hold35696 {u_queue/u_enqueue/channels[12].u_count_gate/u_icg_clone334} {u_queue/u_enqueue/channels[147].count[7]$_DFF_P_}
    eco_slew_vt: 0 cells faster, 0 taken back for hold, 0 slower: func setup -64 ps, TNS -127 ps, hold -190 ps, SLVT 10.08% of cells
    eco_shift_vt: 0 cells slower: shift hold -189.5 ps on 7 endpoints, shift setup 478.4 ps
    eco_close: read: func setup -64.0 ps, TNS -127.1 ps, hold -184.1 ps
    eco_close: check 0, func TT: setup 86.2 ps, hold -186.4 ps, 6 path ends under 1 ps
    eco_close: check 0, func FF: setup 157.9 ps, hold -189.6 ps, 8 path ends under 1 ps
    eco_close: check 0, shift SS: setup 478.4 ps, hold 17.5 ps, 0 path ends under 1 ps
    eco_close: check 0, shift TT: setup 570.6 ps, hold 6.8 ps, 0 path ends under 1 ps
    eco_close: check 0, shift FF: setup 623.8 ps, hold -1.4 ps, 1 path ends under 1 ps
    eco_close: 0 data cells faster, 0 hold cells and 6 clock cells swapped: func setup -43.9 ps, TNS -80.2 ps, 3 endpoints under 2 ps, hold -184.1 ps, SLVT 10.08% of cells
    finish: 143508 fill and decap cells

``eco_close`` reads the layout at one corner a session with the
extraction first, as sign-off does (runs/eco-10.rst). At that reading
the finished layout, claims-3, misses setup at func SS by 43.9 ps (TNS
-80.2 ps) and functional hold by 184 to 190 ps at every corner, behind
the long nets above; shift hold is met at SS and TT and misses by 1.4 ps
at FF. 21 data pins stay over 300 ps (worst 793 ps). The GDS and the
route picture were written.

Not run on claims-3: the sign-off command, ``make checks``, gate-level
simulation of the final netlist and ``make handoff``. It is not the
layout of record, since it fails hold by far more than eco-10.

The design-side checks ran at 2ca8cdd (``signoff run ... --only
lock,design,bench,coverage,mutants -j 3``): all pass; the bench runs took
228 s on a machine that was also routing; mutants caught 29 of 30 and 18
of 20, survivors 5, 96 and 109 as before.

Comments left stale
-------------------

eco_grt.tcl, eco_route.tcl and eco_fix.tcl still say that
``eco_fix_grt`` runs ``eco_grt.tcl`` again and that ``eco_fix_route``
routes the whole block. Editing them would change the stamps of
``eco_grt`` onwards and route the block again, so they were left until
those stages next rerun.

Guides of the rerouted nets
---------------------------

Scratch readings after the record, at 1 and 2 threads on claims-3's
databases, compare each net's global-route guides with the box of its
pins:

.. list-table::
   :header-rows: 1

   * - database and guides
     - nets with guides
     - guides over 10 um beyond their pins
   * - ``11_3_eco_route``, guides of ``eco_grt`` (a full global route)
     - 113,909
     - 685, none of them new
   * - ``11_5_eco_fix_route``, after the incremental global route
     - 115,026
     - 712, 50 of them ``ecofix`` nets
   * - ``11_4_eco_vt`` with ``eco_fix``'s changes, touched nets only,
       incremental global route (as the stage)
     - 1,903
     - 88, mean 2.1 um beyond
   * - the same, full global route in the session
     - 1,903
     - 58, mean 1.6 um beyond

The guides of the nets around the macro columns in the west half run out
of their boxes by up to 66 um, many down to the die's south edge, in the
full global route as well as in the incremental one. So the long rerouted
nets follow congestion that the global router already saw in eco_grt, and
a full global route in the session shortens only some of them. The next
ECO round on such a database needs either room for its new cells away
from those columns or a further repair on the extraction of its own
route.

