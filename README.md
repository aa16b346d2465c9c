# Kalsilite-ILKN transmit interleaver

`ilkn_tx` is the Interlaken transmit burst interleaver of one switch-to-NPU
port. The switch core writes 64-byte cells into it on clk_qtr, a burst
scheduler on clk_core interleaves the channels' packets at BurstMax, and the
egress packer sends eight 64-bit Interlaken words per clk_half cycle to the
PCS. It is one flat block on ASAP7 at 1.125 GHz with 13 SRAM macros.

The design is **not signed off**. The RTL of commit f19c607 has been taken
at full size through synthesis, scan insertion, floorplan, power grid,
placement, clock tree, repair, routing, fill and GDS, and a full sign-off
run in both modes at SS, TT and FF ended `SIGNOFF FAIL` with 25 checks
passed and three failed: slack, clocks and electrical (runs/signoff-1.rst).
Function, logic, layout and deck checks all pass, DRC and LVS among them.
The misses are functional and shift hold, which the flow has not yet
repaired, a scan link across ring_clk, data and clock slew around the
enqueue's count arrays, and the clock tree's insertion and skew. Every miss
is listed in `signoff/pending`.

**RTL freeze: commit f19c607.** No miss of the first full sign-off run
calls for an RTL change: the bench, gate-level simulation, equivalence,
RTL match, structure and crossings pass, and what fails is in the clock
tree, repair, constraints and port buffers. From here an RTL change needs
a reason from a report, a review finding or a failing test.

![routed layout](runs/route-2.png)

## Targets and results

| target | limit | measured | commit, run |
|---|---|---|---|
| bench, all 12 runs | BENCH PASS | pass, with the cell reuse, hand-over and held-cell cases at exactly T credits | 0f30092, `signoff --only lock,design,bench,coverage,mutants,size` |
| throughput in / out (workload) | at least 999 cells per kcycle | 1000 / 1000 | 0f30092, same run |
| slot-to-pin latency | 16 clk_core cycles | 16 at the worst phase by the spec's stage count (f19c607), asserted by no run; the bench bounds cell-to-pin at 18 + 2 x segment cycles and measured 18 to 20 | 0f30092, `+test=latency` in the run above |
| line and branch coverage | 90% | pass | 0f30092, same run |
| mutants, all / control | 85% / 70% | 93.3% (28 of 30) / 90% (18 of 20), survivors 5, 28, 96, 104 | 0f30092, same run, runs/mutants.rst |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 84,571 at BURST_STARTS 1 | 0f30092, same run (`size`) |
| placed cells (estimate 48,000) | ceiling 96,000 | 94,315 with 7,043 taps; 98,134 after the tree and repair | f19c607, runs/s2-timing.rst; 0f30092, runs/route-2.rst |
| utilization at floorplan | 52% | 52.00% at floorplan, 55.96% on the final layout | f19c607, floorplan log of route-2; 0f30092, runs/own-checks.rst |
| core aspect | 1.3 | 1.3000, 182.1 x 236.8 um core, 186.5 x 241.1 um die | f19c607, `make floorplan` log of route-2 |
| placed setup WNS clk_core (SS, ideal clocks) | -44 ps at placement, 0 at sign-off | -1.35 ps | f19c607, runs/s2-timing.rst |
| placed setup WNS clk_half | -89 ps at placement | +57.6 ps | f19c607, same |
| placed setup WNS clk_qtr | -178 ps at placement | +78.5 ps | f19c607, same |
| SLVT share | at most 25% of cells | 11.35% on the final layout | 0f30092, runs/own-checks.rst |
| insertion delay at SS, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 514.2 / 414.1 / 403.9 ps, clk_core open | 0f30092, runs/own-checks.rst (final layout) |
| skew within a clock and at crossing flops, SS | 80 ps | within clk_core 222.0 ps, clk_qtr 107.2 ps; crossing up to 127.1 ps (clk_qtr to clk_core); open | 0f30092, same |
| scan shift through all 16 chains | pass | pass on the final netlist | 0f30092, runs/own-checks.rst |
| early sign-off on the placed database | pass | lock, placement, sdc, constrained, exceptions pass | 740294c, `signoff --early` on a clean build |
| global route overflow | 0 | 0 | 0f30092, runs/route-2.rst |
| setup and hold at global route (SS and FF loaded) | 0 | setup -6 ps, TNS -12 ps; hold -107 ps, functional hold not repaired (10,242 buffers made routing overflow) | 0f30092, runs/route-2.rst |
| detailed route violations | 0 | 0 after 62 minutes at 12 threads | 0f30092, runs/route-2.rst |
| setup WNS / TNS, func SS, TT, FF | 0 | -176.9 ps / -0.866 ns (a scan link; functional paths -32.4 ps), -59.5 ps / -0.060 ns, +7.5 ps; open | 0f30092, `signoff run` in full, runs/signoff-1.rst |
| hold WNS / TNS, func SS, TT, FF | 0 | -130.6 ps / -64.6 ns, -126.1 ps / -87.4 ns, -124.3 ps / -114.7 ns; not repaired, open | same |
| setup / hold WNS, shift SS, TT, FF | 0 | setup +4.35 ns or more; hold -130.6, -126.1, -124.3 ps; open | same |
| data slew, clock-pin slew at TT | 320 ps, 60 ps | 518 ps on 382 pins; 285 ps on 1,118 clock pins; open | same |
| IR drop, static, VDD / VSS | 3% | 2.39% / 2.68% (estimate) | same |
| DRC, LVS, routing | 0 | 0 violations; 0 shorts, 0 opens; 0 router violations | same |
| die area, power at TT | | 44,958 um2; 103.7 mW (estimate) | same |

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
Debian's `rumur`.

## Use

    make synth        # ORFS synthesis
    make global_place # scan swap, floorplan, power grid, taps, placement, scan chains
    make floorplan_check
    make model        # Murphi models (needs Debian's rumur)
    make bench        # the testbench under Verilator
    make ci           # what CI runs
    make final        # clock tree, routing, fill, final database and GDS
    make handoff      # LEF, Liberty, SPEF, netlists and SDCs for integration
    make signoff      # GDS, then the sign-off command and the project's own checks

The test command of CI is `make ci`.

The stages repeat exactly at a fixed thread count (`CORES`, 4 by default).
The layout of runs/route-2.rst was built with `make cts CORES=8`, then
`make final CORES=12`; detailed routing then needs about 41 GB.
