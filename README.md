# Kalsilite-ILKN transmit interleaver

`ilkn_tx` is the Interlaken transmit burst interleaver of one switch-to-NPU
port. The switch core writes 64-byte cells into it on clk_qtr, a burst
scheduler on clk_core interleaves the channels' packets at BurstMax, and the
egress packer sends eight 64-bit Interlaken words per clk_half cycle to the
PCS. It is one flat block on ASAP7 at 1.125 GHz with 13 SRAM macros.

![routed layout of claims-3, RTL 950d9af](runs/claims-3.png)

The design is **not signed off**. The finished layout of the current RTL,
claims-3 (runs/claims-3.rst, runs/claims-3.png), fails timing and was not
taken to sign-off. The RTL changed at 950d9af: the room hold of the scheduler now
keeps a claim for every channel refused for room and grants the hold to
the claims in channel number order, so that a channel in one slot of a
calendar full of busy channels is no longer starved (doc/spec.rst, "Burst
queue stall"; runs/room-hold.rst). A flow from an empty build folder on
that RTL (claims-1, runs/claims-1.rst) stopped in global routing: the
placer put the enqueue's count array in the north-west corner, where its
clock and data nets overflowed, and setup read -255 ps after the repair
on global-route parasitics. Placed at a density of 0.56 in place of 0.62
(claims-2), the global route converged in 17 rounds with setup -68 ps and
hold met after its repair, and the first detailed route is clean after
eight rounds. claims-3 took that database through the ECO stages to the
GDS, with a new last route: `eco_fix_route` now routes only the changes of
`eco_fix` and the shift repair among the second full route's wires, in new
sessions that clear the nets of pins the router stopped on (`DRT-1231`).
It routed clean in 75 minutes, against about 4.8 hours for the two full
routes it replaces, but some rerouted nets came out far longer than their
pins need, and at sign-off's reading (`eco_close`) setup misses by
43.9 ps at func SS and functional hold by 184 to 190 ps at every corner.
Sign-off, `make checks` and the hand-off views were not run on it. Every
other layout figure below, except the die area and the utilization at
floorplan, is of RTL 8194512, before the claims, and so are the hand-off
views.

The layout of record of RTL 8194512 is eco-10
(runs/eco-10.rst, below): eco-9's routed database with 24 cells swapped to
other flavours of the same cells at sign-off's own reading, so its wires
are eco-9's. Its sign-off run meets setup and hold in both modes at every
corner (func SS +1.5 ps, hold +0.1 ps), and lvs, drc, clock-pin slew, port
skew and IR pass. It misses data slew on 8 / 23 / 51 pins at SS / TT / FF
(worst 0.359 ns) and keeps the 7 router violations that eco-9's last route
left in the count array window (`SIGNOFF FAIL`). The project's clock
targets (insertion, skew, crossing skew, east column) are missed. The
hand-off views (`make handoff`) are built from eco-10, and there is no
release. Every miss is listed in `signoff/pending`.

The layout of record before it was eco-3a (runs/eco-3.rst): the third ECO
pass on route-3's routed database (RTL 8194512), which sizes the clock
gates up before it splits any clock net and then routes every net again.
Its route is clean, and its sign-off run ended `SIGNOFF FAIL` with 22
checks passed: lvs, drc and routing are clean, setup is met in every mode
and corner (+4.2 ps at SS), and the clk_core port skew passes. Left are
hold (-47.8 / -49.2 / -56.5 ps at SS / TT / FF on 10 / 14 / 23 enqueue
count register scan links), clock-pin slew (213.5 ps at TT on 69 count
register pins) and data slew (938 to 1,246 pins, worst 0.82 ns at the
scan enables of the count gate clones), behind gate clones that the
ECO's legalization moved up to 29 um. A try that kept them in place
(eco-3b) did not finish its route. eco-3a is the last layout with a clean
route.

A fourth ECO pass, eco-4 (runs/eco-4.rst), mended eco-3a on its own
extracted wires (the new `eco_fix` stages: split buffers on the slow clock
and data nets, hold buffers, a full route again). Its route is clean, but
on the flow's extraction hold fell to -95 ps, since the stage also split
tree nets above the clock gates, and 346 data pins stayed over 320 ps; it
was not taken to sign-off. The stage now moves register clock pins only
(7ca81c4). That pass, eco-5, routed clean too, and its sign-off run
ended `SIGNOFF FAIL` with 25 checks passed: routing, drc and lvs clean,
setup met everywhere (+1.5 ps at SS), data slew down to 189 to 258 pins
and clock-pin slew to 22 pins (182.5 ps at TT), functional hold -50.3 ps
on 18 endpoints at FF; but shift hold fell to -76.6 ps on up to 1,235
endpoints, since `eco_fix` repairs hold under the functional constraints
only, and the clock targets are missed by more (clk_core insertion
665.0 ps).

A sixth pass, eco-6 (runs/eco-6.rst), added a shift hold stage before the
last route and flavour swaps on the routed wires after it. On the flow's
extraction it is worse than eco-5 (setup -29 ps, functional hold -29 ps,
shift hold -78.9 ps on 1,586 endpoints, 670 data pins over 300 ps, one
router violation left), so it was not taken to sign-off. The record shows
why repairs before a full route don't hold: each route of the whole block
draws the long nets again, and the test clock net to the clock muxes came
out at 46.5, 62.7 and 71.1 fF on eco-3a, eco-5 and eco-6, which moved every
clk_half and clk_qtr register by up to 100 ps in shift. Routing only the
touched nets among kept wires stopped on a missing pin access point in
each of five tries in a new session; but a second route in the session of
the first routed 46 hold buffers in 36 minutes and kept the timing of the
other wires (setup unchanged at -86.4 ps, hold at the repair's own
-17.1 ps), which gives the next pass its ECO route.

The seventh pass, eco-7 (runs/eco-7.rst), makes that the flow's last
route: after its full route, `eco_fix_route` extracts the route, chooses
the functional and the shift repairs on it in sessions of their own, and
routes them in the route's own session. The shift repair first takes the
test clock buffer's input from the clk_core port and sizes it, since the
test path to the clock muxes had been late by more than its whole delay
chain. Its sign-off run ended `SIGNOFF FAIL`: hold is met in the
functional mode at every corner and in shift at SS and TT for the first
time on the current RTL (shift FF -4.4 ps on 7 macro data inputs),
clock-pin slew is down to 63.6 ps on 9 pins and data slew to 59 to 137
pins; but setup fails at SS (-112.7 ps on 53 endpoints, behind two of the
round's data buffers placed beside strong drivers in front of long
wires), and the second route left 30 violations in the count array
window, which sign-off reads as 5 shorts and 2 M6 spacing markers. The
clock targets are missed by more than on eco-3a. eco-3a stays the layout
of record, the only one with a clean route and setup met; eco-7 is the
best in hold and slew (runs/eco-7.png).

The eighth pass, eco-8 (runs/eco-8.rst, `make final` at c618f52), gave
no buffer to a slow net whose driver is already a strong buffer and let
the round's route take 24 rounds. Its first route drew a placement
buffer's net long, and setup on the flow's extraction, which gives the
same parasitics and slews as sign-off's, read -128 ps after the swaps;
the round's route left 47 violations in the same count array window;
shift hold read -12.8 ps on 110 endpoints. It was not taken to sign-off.

The ninth pass, eco-9 (runs/eco-9.rst, `make final` at 32f0b0e), splits
such nets by place, with a buffer halfway along a long wire, reads
register clock pins at TT, and lets both routes of `eco_fix_route` run
longer (24 and 32 rounds). On the flow's extraction setup reads -34 ps
(TNS -0.08 ns) after the swaps, functional hold 0 ps, shift hold
-20.3 ps on 17 endpoints, 123 data pins over 300 ps (worst 359 ps) and no
register clock pin over 58 ps at TT; the round's route left 7 violations
(no short) in the count array window after 32 rounds. Its sign-off run
meets hold in both modes at every corner, and lvs, drc, clock-pin slew,
port skew and IR pass; setup misses by 19.9 ps at func SS on 11
endpoints (TNS -43.5 ps) at the scheduler's S1 to S2 logic, and 8 / 23 /
51 data pins stay over 320 ps at SS / TT / FF (worst 0.359 ns). The
clock targets are still missed (clk_core insertion 642.7 ps, skew
317.0 ps). `make final` from `eco_fix` on took about six hours at 12
threads.

The tenth pass, eco-10 (runs/eco-10.rst, `make final` at 4872824), adds
the stage `eco_close` after the swaps. The stages before it read the SDC
before the extraction, so their port budgets, which count from the
register nearest the mean clock arrival as the SDC finds it, rested on
estimated arrivals, and they load two corners at once: they read eco-9's
setup at -24 to -34 ps. One session at SS that reads the extraction first
gives sign-off's figures to the tenth of a ps (-19.9 ps, TNS -43.5 ps on
11 endpoints, hold +0.1 ps). `eco_close` reads that way and closes setup
with flavour swaps only: 20 data cells to SLVT (two placement buffers on
the `pcs_ready` fanout and 18 AO21, OA21 and AND2 gates),
one hold cell on the `scan_in[0]` path to LVT, and skew on the S1 to S2
paths from their leaf clock cells (launch driver to SLVT, capture driver
and its delay cell to RVT); child sessions then read hold at TT and FF
and in shift. Data slew and the router's 7 violations need new cells and
a route. A route of a few nets among kept wires in a new session stopped
again on a missing pin access point (`DRT-1231`) at pins of untouched
nets; a scratch loop of new sessions that clears those nets too routed
two resized drivers and the nets of the 7 violations clean after 32
rounds (64 minutes, setup within about 1 ps of before), which gives the
next pass its ECO route after the swaps.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of 5fe0888
with an empty HOME in 25 minutes at 4 threads: design, bench,
coverage, mutants, the flow through placement, the early sign-off run
(placement, exceptions, constrained, sdc) and the floorplan check.

**RTL freeze: commit f19c607**, reopened for the review findings A1
and A3 (8194512) and for A6, the room hold claims (950d9af, with their own
review H1 to H5, doc/design_review.rst). From here an RTL change needs a
reason from a report, a review finding or a failing test.

eco-10's layout is in runs/eco-10.png. The earlier layouts are in runs/eco-3.png (eco-3a), runs/eco-9.png (eco-9, whose wires eco-10 keeps), runs/route-3.png (route-3 before its ECO),
runs/eco-1.png (3,812 nets unrouted) and runs/eco-2.png (221 router
violations left in the count array).

## Targets and results

| target | limit | measured | commit, run |
|---|---|---|---|
| bench, all 12 run-list entries | BENCH PASS | pass, with slotlat, neighbour, starve15, starve8, starvewide, roomhold, starvecal, holdsweep (with its top windows for channels 248 to 254), ringfirst and the reset runs; 228 s together on a loaded machine (about 125 s before the top windows, on an idle one), over the 40 s that sign-off asks for | 2ca8cdd, `signoff run --only lock,design,bench,coverage,mutants` |
| bench from random register states | BENCH PASS | all 12 entries from three random starts and all ones pass (48 of 48); the RTL assertions are held off until rst_n and ring_rst_n have each been applied, so the core-side checks start a few cycles late when ring_rst_n is released last | aed7f14, `make bench-random` |
| first ring frame after ring_rst_n | the edge of doc/interface.rst | answered on that edge and dropped one edge earlier, at 1.125 GHz and at 16, 10.3 and 5.9 ns, with and without an abandoned access | 4083f4b, ringfirst |
| holder's burst with eight busy channels, from the first refusal | (K + 2) x (L + 68) cycles, 2,880 (starvecal) and 3,240 (roomhold) | starvecal 668 cycles (3.0 rounds, bench bound 3,286 from the ports); roomhold 534 / 538 / 540 cycles at BurstMax 13 / 14 / 15 (bench bound 3,682); on 8194512's RTL 65,687 and up to 24,576 cycles | 950d9af, runs/room-hold.rst |
| other channels during a room hold, BurstMax 13 / 14 / 15 | not specified | 994 / 995 / 984 cells per kcycle on RTL 8194512; starvecal on 950d9af: others 930, holder 60 cells per kcycle | 4083f4b and 950d9af, runs/room-hold.rst |
| throughput in / out (workload) | at least 999 cells per kcycle | 1000 / 1000 | 4ca0508, same checks |
| slot-to-pin latency | 16 clk_core cycles | 16 after a rise-edge push, 15 after a middle-edge push (slotlat); the monitor on every run sees only idle whole-packet bursts | 4ca0508, `+test=latency,slotlat,...` |
| full burst behind one-cell bursts | within the room-hold bound | starve15 18, starve8 38, starvewide 82 cycles (bounds 94, 103, 103) | da72e0d, same checks |
| line and branch coverage | 90% | 100% of lines, 99.76% of branches | 4ca0508 working tree, `signoff --only ...,coverage` |
| mutants, all / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20) with the claims; survivor 5 seen only by an RTL assertion, 96 and 109 proved equivalent (`make proofs`); four claim mutants caught by holdsweep | aed7f14 and 2ca8cdd, runs/mutants.rst |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 89,486, 21,097 um2 with the macros | this record's commit, synthesis of swap-1 |
| die area (goal) | at most 47,000 um2 | 46,092 um2, 188.838 x 244.080 um: met | this record's commit, floorplan stage of swap-1 (runs/swap-1.rst) |
| utilization at floorplan | 52% | 51.92% (15,855 um2 of cells, 7,116 um2 of macros) | this record's commit, floorplan stage of swap-1 |
| placed setup WNS, SS, ideal clocks, clk_core / clk_half / clk_qtr | -44 / -89 / -178 ps at placement | -8.4 / +40.4 / +69.2 ps | 6f9e342, runs/route-3.rst |
| placed cells (estimate 48,000) | ceiling 96,000 | 95,230 with taps; 111,350 after the tree and hold repair | 6f9e342; a480e68, runs/route-3.rst |
| register clock latency after the tree, SS, placement parasitics | skew 80 ps | 5% to 95% of the synchronous clocks 417 to 436 ps, up to 465 ps (the divider registers at 28 ps left out) | f900c03, runs/route-3.rst |
| Liberty arcs on signal ports | every signal port | 1,699 of 1,701 in each of the SS, TT and FF views of eco-10; scan_en and test_mode held constant | 4872824 layout, runs/eco-10.rst (`make handoff`) |
| SLVT share | at most 25% of cells | 10.66% (11,681 of 109,545) on eco-10 | 4872824 layout, runs/eco-10.rst (`make checks`) |
| insertion delay at SS, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | eco-3a: 607.4 / 487.6 / 432.0 ps; open | 7476bd7 layout, runs/eco-3.rst (`make checks`) |
| skew within a clock and at crossing flops, SS | 80 ps | eco-3a: within clk_core 253.8, clk_half 122.5, clk_qtr 36.7 ps; crossing up to 107.2 ps (clk_core to clk_half); shift 357.5 ps; east column 392.3 ps (limit 360); open | 7476bd7 layout, runs/eco-3.rst (`make checks`) |
| scan shift through all 16 chains | pass | pass on the eco-3a netlist (23,363 scan flops) | 7476bd7 layout, runs/eco-3.rst (`make checks`) |
| global route overflow | 0 | 0 after 12 rounds on the fourth database of the current RTL (1,406,234 um), after three that overflowed | f900c03, runs/route-3.rst |
| setup / hold at global route, func, SS and FF loaded | 0 | setup -93 ps, TNS -1.37 ns; hold +1 ps | f900c03, runs/route-3.rst |
| detailed route violations | 0 | 0 after 77 minutes at 12 threads, 1,174,832 um, 0 antenna violations | f900c03, runs/route-3.rst |
| ECO route violations | 0 | eco-3a: 0 after eleven rounds, 1,186,561 um, 0 antenna violations, global route 0 overflow (eco-2: 221 after twelve; eco-3b: 350 after eight, stopped) | 7476bd7 layout, runs/eco-3.rst |
| setup / hold after routing, func, flow's own extraction, no ECO | 0 | setup -152.4 ps, TNS -5.76 ns; hold -8.9 ps (-58.6 ps with scan_en free); open | f900c03, runs/route-3.rst |
| setup / hold WNS, func and shift, SS, TT, FF | 0 | eco-3a: setup +4.2 / +85.8 / +115.0 ps (func), +683 ps or more (shift); hold -47.8 / -49.2 / -56.5 ps on 10 / 14 / 23 count register scan links; open | 7476bd7 layout, runs/eco-3.rst (sign-off run) |
| gate-level simulation, synthesized and final netlists, three random starts and all ones | pass | pass, 24 of 24 on eco-3a | 7476bd7 layout, runs/eco-3.rst (sign-off run) |
| data slew, clock-pin slew at TT, eco-5 | 320 ps, 60 ps | 258 / 189 / 258 pins over 320 ps at SS / TT / FF, worst 0.59 ns at count gate scan enables; clock-pin slew 182.5 ps on 22 pins; open | 7ca81c4 layout, runs/eco-4.rst (sign-off run) |
| setup / hold WNS, eco-5 | 0 | setup met in every mode and corner (+1.5 ps func SS); hold func -45.8 / -44.9 / -50.3 ps on 2 / 8 / 18 endpoints, shift -76.6 / -61.3 / -71.7 ps on 691 / 1,098 / 1,235; open | 7ca81c4 layout, runs/eco-4.rst (sign-off run) |
| setup / hold WNS, eco-7 | 0 | setup func -112.7 ps at SS on 53 endpoints (TNS -1.08 ns), met at TT and FF and in shift; hold met in func at SS / TT / FF (+8.1 / +4.4 / +0.5 ps) and in shift at SS and TT, shift FF -4.4 ps on 7 endpoints; open | cf887cf layout, runs/eco-7.rst (sign-off run) |
| slew, routing, eco-7 | 320 ps, 60 ps, 0 | data slew 59 / 83 / 137 pins over 320 ps at SS / TT / FF, worst 0.70 ns; clock-pin slew 63.6 ps at TT on 9 pins; 30 router violations in the count array window, read by sign-off as 5 shorts (lvs) and 2 M6.S.2 markers (drc); open | cf887cf layout, runs/eco-7.rst (sign-off run) |
| clock targets, eco-7, SS | 350 / 420 / 80 / 360 ps | clk_core insertion 717.3 ps, skew 335.8 ps; clk_half 525.8 / 131.9 ps; clk_qtr 461.7 / 37.8 ps; crossing 127.2 ps; east column 420.8 ps; shift 505.2 ps; SLVT 11.17%, utilization 60.71%, scan shift pass; open | cf887cf layout, runs/eco-7.rst (`make checks`) |
| setup / hold / slew / routing, eco-8, flow's extraction (SS and FF; clock pins at SS) | 0, 320 ps, 0 | setup -128 ps, TNS -0.26 ns after the swaps; hold func +2 ps; shift hold -12.8 ps on 110 endpoints; 275 data pins over 300 ps (worst 733 ps); 0 register clock pins over 70 ps at SS; 47 router violations in the count array window; not taken to sign-off | c618f52, runs/eco-8.rst (`make final`) |
| setup / hold WNS, eco-9 | 0 | setup func -19.9 / +100.6 / +130.2 ps at SS / TT / FF (11 endpoints, TNS -43.5 ps at SS), shift +676.5 ps or more; hold func +0.1 / +8.6 / +3.5 ps, shift +9.4 / +8.6 / +3.5 ps: met | 32f0b0e layout, runs/eco-9.rst (sign-off run) |
| slew, lvs, drc, eco-9 | 320 ps, 60 ps, 0 | data slew 8 / 23 / 51 pins over 320 ps at SS / TT / FF, worst 0.359 ns; clock-pin slew at TT passes; lvs clean; drc clean in the sampled windows; IR passes; the router left 7 violations in the count array window | 32f0b0e layout, runs/eco-9.rst (sign-off run) |
| clock targets, eco-9, SS | 350 / 420 / 80 / 360 ps | clk_core insertion 642.7 ps, skew 317.0 ps; clk_half 507.9 / 114.6 ps; clk_qtr 431.4 / 37.1 ps; crossing 152.8 ps; east column 420.7 ps; shift 448.8 ps; SLVT 10.64%, utilization 60.53%, scan shift pass; open | 32f0b0e layout, runs/eco-9.rst (`make checks`) |
| setup / hold, claims-3 (RTL 950d9af), `eco_close`'s reading (one corner a session, extraction first) | 0 | setup func SS -43.9 ps (TNS -80.2 ps), TT +86.2, FF +157.9 ps; hold func -184.1 / -186.4 / -189.6 ps at SS / TT / FF behind long rerouted nets; shift setup +478.4 ps or more, shift hold +17.5 / +6.8 / -1.4 ps; 21 data pins over 300 ps; not taken to sign-off; open | this record's commit, runs/claims-3.rst (`make final`) |
| ECO route among kept wires, claims-3 | 0 | 0 violations after seven rounds, 1,254,623 um, 0 antenna violations, one stop on `DRT-1231` | this record's commit, runs/claims-3.rst |
| setup / hold WNS, eco-10 (layout of record) | 0 | setup func +1.5 / +100.6 / +130.4 ps at SS / TT / FF, shift +676.5 / +715.3 / +735.8 ps; hold func +0.1 / +8.6 / +3.5 ps, shift +9.4 / +8.6 / +3.5 ps: met | 4872824 layout, runs/eco-10.rst (sign-off run) |
| slew, lvs, drc, routing, IR, eco-10 | 320 ps, 60 ps, 0, 0, 3% | data slew 8 / 23 / 51 pins over 320 ps at SS / TT / FF, worst 0.359 ns (open); clock-pin slew 57.7 ps and port skew pass; lvs clean; drc 0 in the sampled windows; 7 router violations in the count array window (open); IR 2.70% (18.9 mV, estimate); power 117.5 mW (estimate); die 44,958 um2; `SIGNOFF FAIL` | 4872824 layout, runs/eco-10.rst (sign-off run) |
| clock targets, eco-10, SS | 350 / 420 / 80 / 360 ps | as eco-9 to the tenth of a ps: clk_core insertion 642.7 ps, skew 317.0 ps; clk_half 507.9 / 114.6 ps; clk_qtr 431.4 / 37.1 ps; crossing 152.8 ps; east column 420.7 ps; shift 448.8 ps; SLVT 10.66%, utilization 60.53%, scan shift pass; open | 4872824 layout, runs/eco-10.rst (`make checks`) |
| setup at sign-off's reading, eco-9's database, `eco_close` | 0 | -19.9 ps, TNS -43.5 ps on 11 endpoints before the swaps, +1.5 ps, TNS 0 after (24 cells swapped); its child sessions read hold func TT +8.6, FF +3.5 ps, shift SS +22.1, TT +13.5, FF -2.1 ps (sign-off: +3.5 ps) | 4872824, runs/eco-10.rst (`make final`) |
| setup / hold / slew / routing, eco-9, flow's extraction (SS and FF; clock pins at TT) | 0, 320 ps, 60 ps, 0 | setup -34 ps, TNS -0.08 ns after the swaps; hold func 0 ps; shift hold -20.3 ps on 17 endpoints; 123 data pins over 300 ps (worst 359 ps); 0 register clock pins over 58 ps at TT; 7 router violations in the count array window, no short; sign-off in the rows above | 32f0b0e, runs/eco-9.rst (`make final`) |
| setup / hold / slew, eco-6, flow's extraction (SS and FF) | 0, 320 ps | setup -29 ps; hold func -29 ps, shift -78.9 ps on 1,586 endpoints; 670 data pins over 300 ps; 22 register clock pins over 70 ps at SS; 1 router violation; not taken to sign-off | 194d267, runs/eco-6.rst |
| data slew, clock-pin slew at TT | 320 ps, 60 ps | eco-3a: 938 pins over 320 ps at TT (1,246 at FF), worst 0.82 ns at count gate scan enables; clock-pin slew 213.5 ps on 69 pins; clk_core port skew within 44.4 ps (passes); open | 7476bd7 layout, runs/eco-3.rst (sign-off run) |
| IR drop, static | 3% | eco-3a: 2.70% (18.9 mV, estimate) | 7476bd7 layout, runs/eco-3.rst (sign-off run) |
| DRC, LVS, routing | 0 | eco-3a: 0 DRC violations in the sampled windows (79,090 markers in the 16 rules that stock blocks break, not judged), 0 shorts, 0 opens, 0 router violations | 7476bd7 layout, runs/eco-3.rst (sign-off run) |
| power at TT | | eco-3a: 117.5 mW, 81.8 mW of it the macros (estimate) | 7476bd7 layout, runs/eco-3.rst (sign-off run) |

Figures at the slow corner rest on the macros' typical-only views with the
10% derate, so they are estimates. The block is flat, so there is no
hierarchy to time flat.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cells/` and `mem/` hold the wrappers of kit cells and macros |
| `models/` | behavioural models of the four macro types |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the message protocol and the pipelines |
| `flow/` | synthesis settings, constraints by mode, and the back-end Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, budgets and integration notes |
| `runs/` | run table and records |
| `tests/` | the project's own checks and their inputs |

## Tools

The project needs the installed OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff` counts as signed off. `make model` also needs
Debian's `rumur`, and `make proofs` SymbiYosys with abc.

## Use

    make synth        # ORFS synthesis
    make global_place # scan swap, floorplan, power grid, taps, placement, scan chains
    make floorplan_check
    make model        # Murphi models (needs Debian's rumur)
    make bench        # the testbench under Verilator
    make bench-random # every bench run again from three random starts and all ones
    make ci           # what CI runs
    make final        # clock tree, routing, fill, final database and GDS
    make handoff      # LEF, Liberty, SPEF, netlists and SDCs for integration
    make proofs       # equivalence proofs of mutants 96 and 109
    make signoff      # GDS, then the sign-off command and the project's own checks

The test command of CI is `make ci`.

The stages repeat exactly at a fixed thread count (`CORES`, 4 by default).
The layout of runs/route-2.rst was built with `make cts CORES=8`, then
`make final CORES=12`; detailed routing then needs about 41 GB.
After detailed routing, `make final` runs the ECO stages (`eco_prepare`,
`eco`, `eco_grt`, `eco_route`, `eco_vt`, runs/eco-3.rst, then `eco_fix`,
`eco_fix_route` and `eco_fix_vt`; `eco_fix_route` runs `eco_fix_shift`
and then routes the changes of both among `eco_route`'s wires in new
sessions, runs/claims-3.rst; and last the threshold swaps on the routed wires
`eco_slew`, `eco_slew_vt` and `eco_shift_vt`, runs/eco-6.rst; then
`eco_close`, which reads the layout as sign-off does and swaps flavours
on the paths it still fails, runs/eco-10.rst);
`ECO=0` finishes the routed database without them. `eco_route` routes
the whole block again in 75 to 95 minutes at 12 threads, and
`eco_fix_route` took 75 minutes on claims-3, each stop on `DRT-1231`
costing about 14 to 19 minutes more. It peaked at 45.5 GB on eco-3a and
46 GB on eco-2, and passed 49 GB in an earlier run, where the kernel
stopped it, so a machine of 48 GB needs swap for it (a 24 GB swap file on
this one).
