# Kalsilite-ILKN transmit interleaver

`ilkn_tx` is the Interlaken transmit burst interleaver of one switch-to-NPU
port. The switch core writes 64-byte cells into it on clk_qtr, a burst
scheduler on clk_core interleaves the channels' packets at BurstMax, and the
egress packer sends eight 64-bit Interlaken words per clk_half cycle to the
PCS. It is one flat block on ASAP7 at 1.125 GHz with 13 SRAM macros.

The design is **not signed off**. The last layout that routed clean is
route-3 (RTL 8194512, runs/route-3.rst), whose sign-off run ended `SIGNOFF
FAIL` on gatesim, structure, slack, clocks, electrical and record. A first
ECO pass on its routed database (eco-1, runs/eco-1.rst) passed gatesim,
structure and setup in every mode and corner at sign-off, but left 3,812
new nets unrouted, so that layout is not valid. The second pass (eco-2,
runs/eco-2.rst) routes every net again from a full global route, repairs
design rules on placement estimates, keeps the port registers on their
clock nets' drivers and repairs hold with a 10 ps margin. Its global route
has no overflow. Its detailed route stalls at about 135 violations in one window of
the enqueue count array, which the ECO's clock split and hold buffers
filled to about 93% (86% on route-3). Ended after twelve rounds, it leaves
221 violations, and the flow reads setup -549 ps and hold -151 ps on it,
so it is not a sign-off candidate (runs/eco-2.rst). A sign-off run on it
shows what the full route fixed: every net has parasitics, there are no
opens and no shapes missing from the GDS, and eco-1's drc misses are gone.
Its shorts, spacing misses, slew and timing misses come from the count
array. The clk_core port skew (58.3 ps) stays with the count registers'
gate clones, not with the split buffers. Every miss is listed in
`signoff/pending`.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of 6ecd7f2
with an empty HOME in about 22 minutes at 4 threads: design, bench,
coverage, mutants, the flow through placement, the early sign-off run
(placement, exceptions, constrained, sdc) and the floorplan check.

**RTL freeze: commit f19c607**, reopened once for the review findings A1
and A3 (8194512, doc/design_review.rst). From here an RTL change needs a
reason from a report, a review finding or a failing test.

![routed layout of route-3, RTL 8194512](runs/route-3.png)

The ECO layouts are in runs/eco-1.png (3,812 nets unrouted) and
runs/eco-2.png (221 router violations left in the count array).

## Targets and results

| target | limit | measured | commit, run |
|---|---|---|---|
| bench, all 12 runs | BENCH PASS | pass, 16 items, with slotlat, neighbour, starve15, starve8, starvewide, ringfirst and the reset runs | 6ecd7f2, CI (`make ci` on a clean clone) |
| bench from random register states | BENCH PASS | all 12 runs from three random starts and all ones pass (48 of 48); the RTL assertions are held off until rst_n and ring_rst_n have each been applied, so the core-side checks start a few cycles late when ring_rst_n is released last | 4083f4b, `make bench-random` |
| first ring frame after ring_rst_n | the edge of doc/interface.rst | answered on that edge and dropped one edge earlier, at 1.125 GHz and at 16, 10.3 and 5.9 ns, with and without an abandoned access | 4083f4b, ringfirst |
| other channels during a room hold, BurstMax 13 / 14 / 15 | not specified | 994 / 995 / 984 cells per kcycle; the holder waited up to 96 calendar rounds to take the hold with eight busy channels (open, doc/design_review.rst A6) | 4083f4b, runs/room-hold.rst |
| throughput in / out (workload) | at least 999 cells per kcycle | 1000 / 1000 | 4ca0508, same checks |
| slot-to-pin latency | 16 clk_core cycles | 16 after a rise-edge push, 15 after a middle-edge push (slotlat); 17 on the RTL before 8194512; the monitor on every run sees only idle whole-packet bursts | 4ca0508, `+test=latency,slotlat,...` |
| full burst behind one-cell bursts | within the room-hold bound | starve15 18, starve8 38, starvewide 82 cycles (bounds 94, 103, 103); none within 3,000 cycles before 8194512 | da72e0d, same checks |
| line and branch coverage | 90% | 100% of lines, 99.76% of branches | 4ca0508 working tree, `signoff --only ...,coverage` |
| mutants, all / control | 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20); survivor 5 seen only by an RTL assertion, 96 and 104 proved equivalent (`make proofs`) | da72e0d, runs/mutants.rst |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 85,368 | 8194512, `make synth` |
| die area (goal) | at most 45,000 um2 | 44,958 um2, 186.462 x 241.110 um, held | 6f9e342, floorplan log |
| utilization at floorplan | 52% | 52.13% | 6f9e342, `make floorplan_check` |
| placed setup WNS, SS, ideal clocks, clk_core / clk_half / clk_qtr | -44 / -89 / -178 ps at placement | -8.4 / +40.4 / +69.2 ps | 6f9e342, runs/route-3.rst |
| placed cells (estimate 48,000) | ceiling 96,000 | 95,230 with taps; 111,350 after the tree and hold repair | 6f9e342; a480e68, runs/route-3.rst |
| register clock latency after the tree, SS, placement parasitics | skew 80 ps | 5% to 95% of the synchronous clocks 417 to 436 ps, up to 465 ps (the divider registers at 28 ps left out) | f900c03, runs/route-3.rst |
| Liberty arcs on signal ports | every signal port | 1,699 of 1,701 on the route-2 database; scan_en and test_mode held constant | f284ebd, `make handoff` on route-2 |
| SLVT share | at most 25% of cells | 11.35% on the final layout | 0f30092 (route-2), runs/own-checks.rst |
| insertion delay at SS, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 514.2 / 414.1 / 403.9 ps on route-2; about 430 ps mean for all three after the new tree, before routing | 0f30092, runs/own-checks.rst; 9ef370b, runs/route-3.rst |
| skew within a clock and at crossing flops, SS | 80 ps | route-2: within clk_core 222.0 ps, crossing up to 127.1 ps; eco-2 (unfinished route): clk_core insertion 709.9 ps, skew within clk_core 385.9 ps | 0f30092, runs/own-checks.rst; 0e9c509, runs/eco-2.rst |
| scan shift through all 16 chains | pass | pass on the route-2 netlist | 0f30092, runs/own-checks.rst |
| global route overflow | 0 | 0 after 12 rounds on the fourth database of the current RTL (1,406,234 um), after three that overflowed | f900c03, runs/route-3.rst |
| setup / hold at global route, func, SS and FF loaded | 0 | setup -93 ps, TNS -1.37 ns; hold +1 ps | f900c03, runs/route-3.rst |
| detailed route violations | 0 | 0 after 77 minutes at 12 threads, 1,174,832 um, 0 antenna violations | f900c03, runs/route-3.rst |
| ECO route violations (eco-2) | 0 | 221 after twelve rounds, 133 to 136 from round 13 to 15, in the enqueue count array; 0 antenna violations; global route 0 overflow | 64ebd86, runs/eco-2.rst |
| setup / hold after routing, func, flow's own extraction, no ECO | 0 | setup -152.4 ps, TNS -5.76 ns; hold -8.9 ps (-58.6 ps with scan_en free); open | f900c03, runs/route-3.rst |
| setup / hold WNS, func and shift, SS, TT, FF | 0 | eco-2: setup -419.7 / -234.0 / -126.2 ps at SS / TT / FF through one 694 ps hop of the unfinished route; hold -126.6 / -104.1 / -101.9 ps on count register scan links; output hold passes; open. eco-1 (3,812 nets unrouted): setup met, hold -14.3 ps at FF | 0e9c509, runs/eco-2.rst; 902cb93, runs/eco-1.rst |
| gate-level simulation, synthesized and final netlists, three random starts and all ones | pass | pass, every run (failed from one random start on route-3, a bench fault) | 902cb93, runs/eco-1.rst |
| data slew, clock-pin slew at TT | 320 ps, 60 ps | eco-2: 1,652 pins over 320 ps at TT, worst 1.549 ns at the long hop; clock-pin slew 80.4 ps on 25 pins with every split net routed; clk_core port skew 58.3 ps (at most 44.4) at a count register without a split buffer; open | 0e9c509, runs/eco-2.rst |
| IR drop, static, VDD / VSS | 3% | route-2: 2.39% / 2.68% (estimate) | same |
| DRC, LVS, routing | 0 | route-2: 0 violations, 0 shorts, 0 opens. eco-2: 0 opens and every net with parasitics; 23 shorts and spacing misses in the count array, 221 router violations; open | 0f30092, runs/signoff-1.rst; 0e9c509, runs/eco-2.rst |
| power at TT | | route-2: 103.7 mW (estimate) | same |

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
    make proofs       # equivalence proofs of mutants 96 and 104
    make signoff      # GDS, then the sign-off command and the project's own checks

The test command of CI is `make ci`.

The stages repeat exactly at a fixed thread count (`CORES`, 4 by default).
The layout of runs/route-2.rst was built with `make cts CORES=8`, then
`make final CORES=12`; detailed routing then needs about 41 GB.
After detailed routing, `make final` runs the ECO stages (`eco_prepare`,
`eco`, `eco_grt`, `eco_route`, `eco_vt`, runs/eco-2.rst); `ECO=0` finishes
the routed database without them. `eco_route` routes the whole block again
in about 90 minutes at 12 threads. It peaked at 46 GB in the run of
runs/eco-2.rst and passed 49 GB in an earlier one, where the kernel stopped
it, so a machine of 48 GB needs swap for it (a 24 GB swap file on this
one).
