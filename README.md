# Kalsilite-ILKN transmit interleaver

`ilkn_tx` is the Interlaken transmit burst interleaver of one switch-to-NPU
port. The switch core writes 64-byte cells into it on clk_qtr, a burst
scheduler on clk_core interleaves the channels' packets at BurstMax, and the
egress packer sends eight 64-bit Interlaken words per clk_half cycle to the
PCS. It is one flat block on ASAP7 at 1.125 GHz with 13 SRAM macros.

![routed layout of eco-10, RTL 8194512, the layout of record](runs/eco-10.png)

The design is **not signed off**, and there is no release.

The scheduler keeps room in the burst queue for one claimed channel at a
time (the room hold). Claims are granted in channel order from the last
channel granted. A hold stands across rounds of the calendar that lack its
holder while the next round's macro may name it, and a hold that only the
other calendar macro may name is parked and taken back while the swap that
brings that macro in is armed. A channel that keeps coming back to the
active calendar therefore wins within a bound that counts the ring's early
swaps, however many rounds in a row it misses (doc/spec.rst, "Burst queue
stall"; findings H1 to H5, S1 to S8 and P1 to P7 in doc/design_review.rst).

No finished layout of the current RTL (8066447, whose RTL is that of
160cdff) exists. park-2 (runs/park-2.rst) runs the flow from an empty
build folder on it, with the global route of e29dc12, which gives the
worst tenth of the nets preference in its congestion rounds. Up to the
repair after the tree every stage repeats park-1 (runs/park-1.rst) to the
last digit: the floorplan (52.23%, die 46,832 um2) and placement pass the
floorplan check. The congestion map of the database after the tree
(runs/park-2-congestion.png, `scripts/congestion_map.tcl`) loads the west
half of the die, where the enqueue's bit-sliced count array lies over the
west strip, the channel between the buffer macro columns and the area
above them, and the clock nets of its gates and their clones carry half
the clock wire. At global route the repaired nets now route incrementally,
without park-1's second full route, and setup reads -195 ps and hold -144
ps after the repair (park-1: -383 and -169 ps). The first detailed route
is clean after nine rounds (1,356,494 um, 1,522,204 vias, 0 antenna
violations, peak 45.4 GB), but took 2 hours 37 minutes at 12 threads
against park-1's 66 minutes. The ECO stages, `make checks`, the sign-off
run and the hand-off views of this RTL are not done, so the timing, slew,
clock and sign-off figures below are of earlier layouts, each named in its
row. From an empty build folder the flow needs more than one 8-hour
session at 12 threads (park-2: 1 hour 38 minutes to the input of the
global route, 78 minutes for it, 2 hours 51 minutes for the first detailed
route, and by earlier runs about 4 to 5 hours more for the ECO stages with
their two routes and finish, and 75 minutes for the sign-off run).

The layout of record with a sign-off run is eco-10 (runs/eco-10.rst, the
picture above) of RTL 8194512, which has none of the three room hold rules
above. Its sign-off run meets setup and hold in both modes at every corner
(func SS +1.5 ps, hold +0.1 ps), and lvs, drc, clock-pin slew, port skew
and IR pass. It misses data slew on 8 / 23 / 51 pins at SS / TT / FF
(worst 0.359 ns) and keeps the 7 router violations of its last route in
the count array window (`SIGNOFF FAIL`). The project's clock targets
(insertion, skew, crossing skew, east column) are missed. The hand-off
views (`make handoff`) are built from eco-10. The last finished layout
after it, claims-3 of RTL 950d9af (runs/claims-3.rst), fails timing at
sign-off's reading (func setup -43.9 ps at SS, functional hold -184 to
-190 ps) behind nets that its last ECO route drew far longer than their
pins need, and it was not taken to sign-off. Every miss is listed in
`signoff/pending`.

The ECO stages of the flow need no patch of an earlier layout: every
stage reads its own database and chooses its changes there. The stop pin
list of `eco_fix_route` (flow/scripts/eco_fix_route.tcl) names the pins
that earlier tries on the same database stopped on, and a new layout
starts with none; claims-3 was finished at 19a131e with one such pin.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of f8cf8de
with an empty HOME in 50 minutes at 4 threads, beside a flow run: design,
bench, coverage, mutants, the flow through placement, the early sign-off
run (placement, exceptions, constrained, sdc) and the floorplan check.

**RTL freeze: commit f19c607**, reopened for the review findings A1
and A3 (8194512), for A6, the room hold claims (950d9af), for H2, the
hold across calendar swaps (9b97059), and for S7, the parked holds
(160cdff). From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

| target | limit | measured | commit, run |
|---|---|---|---|
| bench, all 12 run-list entries | BENCH PASS | pass, with slotlat, neighbour, starve15, starve8, starvewide, roomhold, starvecal, holdsweep (with its top windows for channels 248 to 254), swaphold, swapmoved, swapcapped, swapgrowth, swapdrop, swapreturn, swapparked, ringfirst and the reset runs; the runs took 315 s in all, over the 40 s that sign-off asks for | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants` |
| bench from random register states | BENCH PASS | all 12 entries from three random starts and all ones pass (48 of 48); the RTL assertions are held off until rst_n and ring_rst_n have each been applied, so the core-side checks start a few cycles late when ring_rst_n is released last | 105c9ae, `make bench-random` |
| first ring frame after ring_rst_n | the edge of doc/interface.rst | answered on that edge and dropped one edge earlier, at 1.125 GHz and at 16, 10.3 and 5.9 ns, with and without an abandoned access | 4083f4b, ringfirst |
| holder's burst with eight busy channels, from the first refusal | (K + 2) x (L + 68) cycles, 2,880 (starvecal) and 3,240 (roomhold) | starvecal 668 cycles (3.0 rounds, bench bound 3,286 from the ports); roomhold 534 / 538 / 540 cycles at BurstMax 13 / 14 / 15 (bench bound 3,682) | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/room-hold.rst |
| holder in one of two calendars swapped at every wrap, eight busy channels | (K + 1) x (L + 68) + 2L + 68 = 3,496 cycles | swaphold: H = 244 64 bursts in 258 rounds, longest wait 1,044 cycles, H = 199 1,034 (bench bound 4,194 from the ports); swapmoved, with the busy channels' slots moved by the swap, 4,096 (bound 5,791, 6,489 from the ports) | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/room-hold.rst |
| holder in one slot of calendar A, A in for one round and B for three to five, eight busy channels | the hold within 10,920 + 2P cycles of the first refusal, the win in the round of A that the next early swap opens | swapreturn: 26 bursts of H in 70,000 cycles (54 rounds of A), longest gap 3,328 cycles, smallest margin to the deadline 9,283 cycles | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/room-hold.rst |
| parked channel at an early swap, no other channel parked for its macro | wins in the round that the swap opens | swapparked: at the pins 40 cycles after its slot (bench bound 96), after a round with two channels parked for one macro and a return to a macro rewritten without its channel | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/room-hold.rst |
| hold of a channel away from the calendars | within 4L + 5 cycles, 3L + 5 with a swap at each wrap | swapcapped (its slot written and overwritten every round): the other claimant within 1,038 of 3,553 cycles; swapdrop: 922 of 992; swapgrowth (a longer calendar brings H back): 982 of 1,141 | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/room-hold.rst |
| other channels during a room hold, BurstMax 13 / 14 / 15 | not specified | 992 / 993 / 992 cells per kcycle while held; starvecal: others 930, holder 60 cells per kcycle | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/room-hold.rst |
| throughput in / out (workload) | at least 999 cells per kcycle | 1000 / 1000 | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants` |
| slot-to-pin latency | 16 clk_core cycles | 16 after a rise-edge push, 15 after a middle-edge push (slotlat); the monitor on every run sees only idle whole-packet bursts | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants` |
| full burst behind one-cell bursts | within the room-hold bound | starve15 18, starve8 40, starvewide 76 cycles (bounds 94, 103, 103) | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants` |
| line and branch coverage | 90% | 100% of lines (854), 99.78% of branches (447 of 448) | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants` |
| mutants, all / control | 85% / 70% | 96.7% (29 of 30) / 95% (19 of 20); survivor 6 seen only by an RTL assertion, 99 proved equivalent (`make proofs`) | 105c9ae, `signoff run --only lock,design,bench,coverage,mutants`; runs/mutants.rst |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 93,318, 21,575 um2 with the macros | 8066447, synthesis of park-2 (runs/park-2.rst), as park-1 |
| die area (goal) | at most 47,000 um2 | 46,832 um2, 190.188 x 246.240 um: met | 8066447, floorplan stage of park-2, as park-1 |
| utilization at floorplan | 52% | 52.23% (16,372 um2 of cells, 7,116 um2 of macros); the floorplan check passes | 8066447, floorplan stage of park-2, as park-1 |
| placed setup WNS, SS, ideal clocks | -44 / -89 / -178 ps at placement (clk_core / clk_half / clk_qtr) | -179 ps worst over all clocks, TNS -45.9 ns; not read per clock | 8066447, place stage of park-2, as park-1 |
| register clock latency after the tree, SS, placement parasitics | skew 80 ps | 5% to 95% of the synchronous clocks 435 to 455 ps, up to 484 ps (the divider registers at 28 ps left out) | 8066447, cts stage of park-2, as park-1 |
| placed cells (estimate 48,000) | ceiling 96,000 | 117,582 after the tree and its hold repair, 120,133 after the repair at global route | e29dc12, park-2 (runs/park-2.rst) |
| global route overflow | 0 | 0 after 23 extra rounds (1,629,651 um, 39.65% of the resources), and 0 in the incremental route of the repaired nets | e29dc12, park-2 |
| setup / hold at global route, func, SS and FF loaded | 0 | setup -195 ps (TNS -8.75 ns) and hold -144 ps after the repair, on the global route's wires (park-1: -383 / -169 ps); open | e29dc12, park-2 |
| detailed route violations | 0 | 0 after nine rounds, 2 hours 37 minutes at 12 threads (stage 10,290 s), 1,356,494 um, 1,522,204 vias, 0 antenna violations, peak 45.4 GB | e29dc12, park-2 |
| Liberty arcs on signal ports | every signal port | 1,699 of 1,701 in each of the SS, TT and FF views of eco-10; scan_en and test_mode held constant | 4872824 layout, runs/eco-10.rst (`make handoff`) |
| SLVT share | at most 25% of cells | 10.66% (11,681 of 109,545) on eco-10 | 4872824 layout, runs/eco-10.rst (`make checks`) |
| gate-level simulation, synthesized and final netlists, three random starts and all ones | pass | 24 of 24 on eco-10 (RTL 8194512); not run on the current RTL | 4872824 layout, runs/eco-10.rst (sign-off run) |
| setup / hold, claims-3 (RTL 950d9af), `eco_close`'s reading (one corner a session, extraction first) | 0 | setup func SS -43.9 ps (TNS -80.2 ps), TT +86.2, FF +157.9 ps; hold func -184.1 / -186.4 / -189.6 ps at SS / TT / FF behind long rerouted nets; shift setup +478.4 ps or more, shift hold +17.5 / +6.8 / -1.4 ps; 21 data pins over 300 ps; not taken to sign-off; open | 19a131e, runs/claims-3.rst (`make final`) |
| ECO route among kept wires, claims-3 | 0 | 0 violations after seven rounds, 1,254,623 um, 0 antenna violations, one stop on `DRT-1231` | 19a131e, runs/claims-3.rst |
| setup / hold WNS, eco-10 (layout of record) | 0 | setup func +1.5 / +100.6 / +130.4 ps at SS / TT / FF, shift +676.5 / +715.3 / +735.8 ps; hold func +0.1 / +8.6 / +3.5 ps, shift +9.4 / +8.6 / +3.5 ps: met | 4872824 layout, runs/eco-10.rst (sign-off run) |
| slew, lvs, drc, routing, IR, eco-10 | 320 ps, 60 ps, 0, 0, 3% | data slew 8 / 23 / 51 pins over 320 ps at SS / TT / FF, worst 0.359 ns (open); clock-pin slew 57.7 ps and port skew pass; lvs clean; drc 0 in the sampled windows; 7 router violations in the count array window (open); IR 2.70% (18.9 mV, estimate); power 117.5 mW (estimate); die 44,958 um2; `SIGNOFF FAIL` | 4872824 layout, runs/eco-10.rst (sign-off run) |
| clock targets, eco-10, SS | 350 / 420 / 80 / 360 ps | as eco-9 to the tenth of a ps: clk_core insertion 642.7 ps, skew 317.0 ps; clk_half 507.9 / 114.6 ps; clk_qtr 431.4 / 37.1 ps; crossing 152.8 ps; east column 420.7 ps; shift 448.8 ps; SLVT 10.66%, utilization 60.53%, scan shift pass; open | 4872824 layout, runs/eco-10.rst (`make checks`) |
| setup at sign-off's reading, eco-9's database, `eco_close` | 0 | -19.9 ps, TNS -43.5 ps on 11 endpoints before the swaps, +1.5 ps, TNS 0 after (24 cells swapped); its child sessions read hold func TT +8.6, FF +3.5 ps, shift SS +22.1, TT +13.5, FF -2.1 ps (sign-off: +3.5 ps) | 4872824, runs/eco-10.rst (`make final`) |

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
    make eco_fix      # the flow up to the last ECO repair on the routed database
    make final        # clock tree, routing, fill, final database and GDS
    make handoff      # LEF, Liberty, SPEF, netlists and SDCs for integration
    make proofs       # equivalence proofs of two mutants (runs/mutants.rst)
    make signoff      # GDS, then the sign-off command and the project's own checks

The test command of CI is `make ci`.

The stages repeat exactly at a fixed thread count (`CORES`, 4 by default).
The layout of runs/route-2.rst was built with `make cts CORES=8`, then
`make final CORES=12`; detailed routing then needs about 41 GB.
After detailed routing, `make final` runs the ECO stages (`eco_prepare`,
`eco`, `eco_grt`, `eco_route`, `eco_vt`, runs/eco-3.rst, then `eco_fix`,
`eco_fix_route` and `eco_fix_vt`; `eco_fix_route` runs `eco_fix_shift`
and then routes the changes of both among `eco_route`'s wires in new
sessions, followed by one ECO round on that route's own extraction,
runs/claims-3.rst; and last the threshold swaps on the routed wires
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
