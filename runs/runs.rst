Runs
====

Every run below is of the full-size design. WNS and TNS are setup at SS
with placement parasitics and ideal clocks, read with ``scan_en`` held low
as sign-off holds it in the functional mode. Hold is not judged before the
clock tree. Overflow is the global placer's routing estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core / clk_half / clk_qtr (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - synth-bs1
     - dad06d4
     - synthesis
     - not timed
     -
     -
     -
     -
     - 82,901 cells, 20,361 um2 with macros
   * - synth-bs2
     - 5183e45
     - synthesis
     - not timed
     -
     -
     -
     -
     - 91,320 cells, 21,266 um2
   * - synth-bs3
     - 5183e45
     - synthesis
     - not timed
     -
     -
     -
     -
     - 105,500 cells, 22,717 um2
   * - place-1
     - dad06d4
     - detailed placement, no setup repair
     - -301 / +47 / -229
     - not read
     - not judged
     - 0.44% of tiles
     - not run
     - 53.4% utilization
   * - place-2
     - d24e66e
     - detailed placement with setup repair
     - -118 / +47 / -229
     - -143.6
     - not judged
     - 0.44% of tiles
     - not run
     - 85,599 placed cells, 53.5% utilization
   * - cts-1
     - 06a93bc
     - clock tree, no repair
     - setup -1243 ps (all clocks), tree skew between clocks up to 370 ps
     - not read
     - -278 ps before repair; a trial repair put in 18,392 buffers and left -256 ps
     - 
     - not run
     - 90,357 cells, 56.8% utilization
   * - route-1
     - 06a93bc
     - detailed route, stopped in the second iteration
     - global route: setup -390 ps
     - -1,404 at global route
     - -277 ps at global route
     - 0 at global route
     - 45,017 after the first iteration
     - 1,071,487 um of global wire
   * - cts-2
     - 1b95071
     - clock tree on a copy, no repair
     - about -1.27 ns at SS
     - not read
     - -75 ps at FF on 3,136 endpoints before repair
     - 
     - not run
     - 2,907 clock cells
   * - cts-2 in the flow
     - 1b95071
     - clock tree and global route, no repair
     - global route: setup -312 ps
     - -329 at global route
     - -98 ps at global route; a repair trial put in 8,676 buffers and left -22 ps
     - 0 at global route
     - not run
     - 1,052,752 um of global wire
   * - s2-trial
     - scratch, not landed
     - detailed placement with setup repair
     - -2.3 ps worst over all clocks
     - -0.008
     - not judged
     - 
     - not run
     - 
   * - place-3
     - f19c607
     - detailed placement with setup repair
     - -1.35 / +57.6 / +78.5
     - -0.002
     - not judged
     - 
     - not run
     - 94,315 cells with 7,043 taps, 53.4% utilization
   * - route-2
     - 0f30092
     - GDS and a full sign-off run (signoff-1.rst)
     - sign-off SS: -176.9 ps (a scan link), functional paths -32.4 ps
     - -0.866 at sign-off, SS
     - -130.6 ps at sign-off, functional hold not repaired
     - 0 at global route
     - 0 (router and kit deck)
     - 98,134 cells, 44,958 um2 die, 1,046,129 um of wire
   * - cts-3 trials
     - scratch on route-2's placement, a1c85ce
     - clock tree, six variants, no repair
     - not judged
     - not read
     - at SS -79 ps (route-2 tree) to -56 ps (leaf balance)
     - 
     - not run
     - leaf balance: 5-95% register latency 425-449 ps with 4,384 BUFx2
   * - place-4
     - 6f9e342
     - detailed placement with setup repair, outline held
     - -8.4 / +40.4 / +69.2
     - not read
     - not judged
     - 
     - not run
     - 95,230 cells, 52.13% at floorplan, 44,958 um2 die
   * - cts-4
     - 9ef370b
     - clock tree with leaf balance and scan order
     - not judged
     - not read
     - -56 ps at SS before repair
     - 
     - not run
     - 5-95% register latency 420-447 ps, 3,092 leaf delay cells, 2,434 scan leaves
   * - route-3
     - f900c03
     - clock tree, repair and global route of the current RTL, four databases
     - after repair, placement parasitics: setup -20 ps
     - -0.026 after repair
     - 0 ps at FF and SS loaded after repair; 4,936 endpoints repaired
     - databases 1 to 3 overflowed; database 4 0, setup -93 ps and hold +1 ps at global route
     - not run
     - 109,679 cells after repair, 44,958 um2 die
   * - eco-1
     - 902cb93
     - ECO on route-3's routed database, ECO route, threshold swaps, GDS
     - sign-off: setup met in every mode and corner
     - 0
     - sign-off: -14.3 ps at FF on 35 endpoints
     - 0 router violations, but 3,812 new nets never routed
     - lvs 3,812 opens; drc fails (runs/eco-1.rst)
     - 114,941 cells, 129,792 fill, SLVT 9.39%
   * - eco-2
     - 64ebd86
     - second ECO on route-3's routed database, full global and detailed
       route of every net
     - before routing: setup +5 ps, hold +4 ps (func), shift hold +10 ps
     - 0
     - before routing: +4 ps
     - 0 overflow, 1,532,421 um; detailed route stalled at 133 to 136
       violations in the enqueue count array (93% cells); ended after
       twelve rounds with 221, setup -549 ps and hold -151 ps on the
       flow's extraction
     - not run (runs/eco-2.rst)
     - 117,581 cells
   * - eco-3a
     - 7476bd7
     - third ECO on route-3's routed database: clock gates sized up
       before any split, full global and detailed route, threshold
       swaps, GDS
     - sign-off: setup met in every mode and corner
     - 0
     - sign-off: -47.8 / -49.2 / -56.5 ps at SS / TT / FF on 10 / 14 / 23
       count register scan links, behind gates that the legalizer moved
       up to 29 um
     - 0 overflow, 1,431,513 um; detailed route clean in eleven rounds,
       0 antenna violations
     - sign-off: lvs and drc clean but for stale pending rows
       (runs/eco-3.rst)
     - 115,296 cells; SLVT 10.56%; utilization 60.15%
   * - eco-3b
     - 5bcb541
     - as eco-3a, new and resized cells legalized with their neighbours
       within 3 um free
     - before routing: setup +5 ps
     - 0
     - before routing: +10 ps (func and shift)
     - 0 overflow, 1,434,574 um; detailed route at 350 violations after
       eight rounds (eco-3a: 36), stopped
     - not run (runs/eco-3.rst)
     - 115,295 cells
   * - eco-4
     - 7ae17a7
     - fourth ECO, on eco-3a's routed database: buffers on the clock nets
       and slow data nets that eco-3a's extraction showed, hold buffers,
       full global and detailed route, threshold swaps, GDS
     - flow's extraction after the swaps: setup -3 ps
     - 0
     - flow's extraction: -95 ps, behind split buffers that the stage put on
       tree nets above the gates
     - 0 overflow, 1,445,794 um; detailed route clean in fourteen rounds,
       0 antenna violations
     - not run; 346 data pins over 320 ps and 594 register clock pins over
       60 ps at SS on the flow's extraction (runs/eco-4.rst)
     - 116,050 cells; SLVT 10.13%
   * - eco-5
     - 7ca81c4
     - as eco-4, with only register clock pins split
     - flow's extraction after the swaps: setup +3 ps
     - 0
     - flow's extraction: -50 ps on count register D and scan links (+1 ps
       before the route)
     - 0 overflow, 1,449,010 um; detailed route clean in thirteen rounds,
       0 antenna violations
     - sign-off: routing, drc and lvs clean; hold -50.3 ps (func FF),
       -76.6 ps on 1,235 endpoints in shift; 258 data pins and 22 clock
       pins over their slew limits (runs/eco-4.rst)
     - 116,051 cells; SLVT 10.74%; utilization 60.37%
   * - eco-6
     - 194d267
     - as eco-5, with ``eco_fix_shift`` (shift hold, a 45 ps margin on scan
       links across clock nets) before the route and the swap stages
       ``eco_slew``, ``eco_slew_vt`` and ``eco_shift_vt`` after it
     - flow's extraction after the swaps: setup -29 ps
     - 0
     - flow's extraction: func -29 ps; shift -78.9 ps on 1,586 endpoints,
       the test clock net drawn long again (71.1 fF)
     - 0 overflow, 1,463,231 um; detailed route 1 violation after sixteen
       rounds (M3 spacing to VDD in the count array window)
     - not run; 670 data pins over 300 ps and 22 register clock pins over
       70 ps at SS on the flow's extraction (runs/eco-6.rst)
     - 117,359 cells; SLVT 10.08%
   * - eco-7
     - cf887cf
     - as eco-5 up to its full route; then, in the route's session, one
       ECO round chosen on that route's extraction (``eco_fix`` and
       ``eco_fix_shift`` in sessions of their own, the test clock taken
       from the clk_core port, 1,392 cells) and an incremental route;
       swap stages after it
     - sign-off: func SS -112.7 ps on 53 endpoints, behind two of the
       round's data buffers; met elsewhere
     - -1.084 (sign-off, func SS)
     - sign-off: met in func at every corner and in shift at SS and TT;
       shift FF -4.4 ps on 7 macro data inputs
     - first route as eco-5's (clean in thirteen rounds); second route 30
       violations after sixteen rounds, all in the count array window
     - sign-off: SIGNOFF FAIL; lvs 5 shorts and drc 2 markers from those
       violations; clock-pin slew 63.6 ps on 9 pins; 59 / 83 / 137 data
       pins over 320 ps (runs/eco-7.rst)
     - 117,443 cells; SLVT 11.17%; utilization 60.71%
   * - eco-8
     - c618f52
     - as eco-7, with no buffer on a slow net whose driver is a BUFx6 or
       stronger with 16 loads or fewer, and 24 rounds for the round's
       route; ``make final`` from ``eco_fix`` on
     - flow's extraction: -128 ps after the swaps (-155 ps on the first
       route, behind the placement buffer ``place18121``'s 73.8 fF wire)
     - -0.26 (flow, SS)
     - flow's extraction: func +2 ps; shift -12.8 ps on 110 endpoints
     - first route clean after sixteen rounds; the round's route 47
       violations after 24 rounds, all in the count array window
     - not run; 275 data pins over 300 ps, 0 register clock pins over
       70 ps at SS (runs/eco-8.rst)
     - 116,677 cells before fill; SLVT 10.10%
   * - eco-9
     - 32f0b0e
     - as eco-8, with slow strong-driver nets split by place (a buffer
       halfway along a wire over 60 um), register clock pins read at TT,
       and caps of 24 and 32 rounds on the two routes; ``make final``
       from ``eco_fix`` on
     - flow's extraction: -34 ps after the swaps (-80 ps on the first
       route)
     - -0.08 (flow, SS)
     - flow's extraction: func 0 ps; shift -20.3 ps on 17 endpoints
     - first route clean after eleven rounds; the round's route 7
       violations after 32 rounds, no short, all in the count array
       window
     - sign-off: setup -19.9 ps at func SS on 11 endpoints, hold met in
       both modes at every corner, lvs and drc clean, clock-pin slew
       passes, 8 / 23 / 51 data pins over 320 ps (runs/eco-9.rst)
     - 116,601 cells before fill; SLVT 10.00%
   * - eco-10
     - 4872824
     - eco-9's ``eco_shift_vt`` database, then ``eco_close`` (flavour
       swaps at sign-off's reading: 20 data cells to SLVT, one hold cell
       to LVT, three leaf clock cells on the S1 to S2 paths), ``finish``
       and the GDS
     - ``eco_close``, SS alone with the extraction read first: +1.5 ps
       (eco-9 -19.9 ps in the same reading)
     - 0 (SS)
     - ``eco_close``'s child sessions: func TT +8.6, FF +3.5 ps; shift SS
       +22.1, TT +13.5, FF -2.1 ps (-1.7 ps on eco-9 in that reading)
     - eco-9's wires: the round's route left 7 violations in the count
       array window
     - sign-off: setup and hold met in both modes at every corner
       (func SS +1.5 ps), 8 / 23 / 51 data pins over 320 ps, routing as
       eco-9 (runs/eco-10.rst)
     - 116,601 cells before fill; SLVT 10.02%

   * - claims-1
     - ef9d5c8
     - ``make final`` from an empty build folder on the RTL with the room
       hold claims (950d9af), outline sized again at 52%; stopped in
       global routing (GRT-0228 in the incremental route after the repair)
     - placed -81 ps (SS, ideal clocks, ``scan_en`` free); global route
       -1547 ps before and -255 ps after the repair
     - -69.9 at global route after the repair
     - -349 ps at global route before the hold repair
     - 0 after 41 rounds (route-3: 12), 1,549,566 um; 1,941 after a
       two-round probe, in the count array window
     - not routed
     - 90,399 synthesized cells, 115,160 at global route; die 46,092 um2

   * - claims-2
     - b4352d4
     - claims-1 at a placement density of 0.56 (scratch copy x1 to
       ``shift_repair``, then ``make final``); first detailed route
     - global route -226 ps before and -68 ps after the repair
     - -0.80 at global route after the repair
     - +1 ps at global route
     - 0 after 17 rounds, 1,479,595 um; 172 after a two-round probe
     - first detailed route clean after eight rounds (70 minutes,
       1,239,020 um, 0 antenna violations); ECO stages not reached when
       recorded
     - 115,921 cells at global route; die 46,092 um2

   * - claims-3
     - 19a131e
     - claims-2's ECO stages to the GDS; ``eco_fix_route`` routes
       ``eco_fix``'s changes among ``eco_route``'s wires in new sessions
       (one stop on ``DRT-1231``, then clean)
     - ``eco_close`` at sign-off's reading: func SS -43.9 ps
     - -0.08 (SS)
     - func -184 to -190 ps at SS / TT / FF behind long rerouted nets;
       shift +17.5 / +6.8 / -1.4 ps
     - incremental guides only
     - ECO route clean after seven rounds (44 minutes, 1,254,623 um); not
       taken to sign-off (runs/claims-3.rst)
     - 120,658 cells before fill; SLVT 10.08%

   * - swap-1
     - 9b97059 (flow a74b0a0)
     - the flow from an empty build folder on the hold across calendar
       swaps, ``make eco_fix``, stopped after ``eco_route``
     - place -89 ps worst; global route -135 ps before and -84 ps after
       the repair
     - -2.64 at placement, -1.11 at global route after the repair
     - -1 ps at global route
     - 0 after 11 extra rounds, 1,443,875 um
     - first detailed route clean after six rounds (67 minutes,
       1,208,804 um, 0 antenna violations); ``eco_route`` clean after
       eight (1,218,045 um), setup -163 ps on the flow's extraction
     - 89,486 synthesized cells, 114,414 at global route; die 46,092 um2,
       51.92% at floorplan

   * - park-1
     - 160cdff (flow b81eacf)
     - the flow from an empty build folder on the parked holds, ``make
       route`` and ``make final`` at 12 threads, at ``eco`` when recorded
     - place -179 ps worst; global route -383 ps after the repair on the
       second full route's wires (-90 ps with placement parasitics)
     - -45.9 at placement, -13.98 at global route after the repair
     - -169 ps at global route
     - 0 after 24 extra rounds in a second full route, 1,644,168 um; the
       incremental route after the repair overflowed
     - first detailed route clean after ten rounds (66 minutes,
       1,371,338 um, 0 antenna violations)
     - 93,318 synthesized cells, 120,372 at global route; die 46,832 um2,
       52.23% at floorplan

   * - park-2
     - 8066447 (flow e29dc12 from the global route on)
     - the flow from an empty build folder on the parked holds, with the
       timing-driven global route, ``make floorplan``, ``make repair``,
       ``make route`` and ``make final`` at 12 threads, at ``eco_prepare`` when recorded
     - place -179 ps worst; global route -195 ps after the repair (park-1:
       -383 ps)
     - -45.9 at placement, -8.75 at global route after the repair
     - -144 ps at global route
     - 0 after 23 extra rounds, 1,629,651 um; the incremental route after
       the repair passed
     - first detailed route clean after nine rounds (2 hours 37 minutes,
       1,356,494 um, 0 antenna violations)
     - 93,318 synthesized cells, 120,133 at global route; die 46,832 um2,
       52.23% at floorplan

Records: ``bs-choice.rst`` (BURST_STARTS), ``place-1.rst`` and
``place-2.rst`` (first placements), ``cts-1.rst`` and ``cts-2.rst`` (clock
trees), ``route-1.rst`` (first routing pass), ``own-checks.rst`` (the
project's checks on the first tree), ``s2-timing.rst`` (the S2 record read),
``route-2.rst`` (the pass on the landed RTL), ``signoff-1.rst`` (its
sign-off run), ``cts-3.rst`` (tree trials), ``route-3.rst`` (the pass on the current RTL),
``eco-1.rst``, ``eco-2.rst``, ``eco-3.rst``, ``eco-4.rst``, ``eco-6.rst``, ``eco-7.rst``, ``eco-8.rst``, ``eco-9.rst`` and ``eco-10.rst`` (the ECOs of route-3), ``claims-1.rst`` and ``claims-3.rst`` (the flow on the room hold claims), ``swap-1.rst`` (the flow on the hold across calendar swaps), ``park-1.rst`` and ``park-2.rst`` (the flow on the parked holds), ``room-hold.rst``
(the other channels during a room hold) and ``mutants.rst``.
