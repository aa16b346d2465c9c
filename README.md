# Kalsilite-ILKN transmit interleaver

`ilkn_tx` is the Interlaken transmit burst interleaver of one switch-to-NPU
port. The switch core writes 64-byte cells into it on clk_qtr, a burst
scheduler on clk_core interleaves the channels' packets at BurstMax, and the
egress packer sends eight 64-bit Interlaken words per clk_half cycle to the
PCS. It is one flat block on ASAP7 at 1.125 GHz with 13 SRAM macros.

The design is **not signed off**. The RTL of commit f19c607 (the scheduler's
S2 record read moved behind registers) has been taken through synthesis,
scan insertion, floorplan, power grid, placement, a clock tree, repair in
both modes and global routing at full size, and its detailed route is the
pass recorded in runs/route-2.rst. Functional hold is not repaired in this
pass. The RTL is **not frozen**.
See the table below and `signoff/pending`.

![placed layout](runs/layout.png)

## Targets and results

| target | limit | measured | commit, run |
|---|---|---|---|
| bench, all 12 runs | BENCH PASS | pass, with the cell reuse, hand-over and held-cell cases at exactly T credits | 0f30092, `signoff --only lock,design,bench,coverage,mutants,size` |
| throughput in / out (workload) | at least 999 cells per kcycle | 1000 / 1000 | 0f30092, same run |
| slot-to-pin latency | 16 clk_core cycles | at the bound (E+16 for segment 0) | 5183e45, `+test=latency` |
| line and branch coverage | 90% | pass | 0f30092, same run |
| mutants, all / control | 85% / 70% | 93.3% (28 of 30) / 90% (18 of 20), survivors 5, 28, 96, 104 | 0f30092, same run, runs/mutants.rst |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 84,571 at BURST_STARTS 1 | 0f30092, same run (`size`) |
| placed cells (estimate 48,000) | ceiling 96,000 | 94,315 with 7,043 taps; 98,134 after the tree and repair | f19c607, runs/s2-timing.rst; 0f30092, runs/route-2.rst |
| utilization at floorplan | 52% | 52.02% (53.5% placed, 56.8% with the first tree) | d24e66e, runs/own-checks.rst |
| core aspect | 1.3 | 1.2999, 181.1 x 235.4 um | d24e66e, same |
| placed setup WNS clk_core (SS, ideal clocks) | -44 ps at placement, 0 at sign-off | -1.35 ps | f19c607, runs/s2-timing.rst |
| placed setup WNS clk_half | -89 ps at placement | +57.6 ps | f19c607, same |
| placed setup WNS clk_qtr | -178 ps at placement | +78.5 ps | f19c607, same |
| SLVT share | at most 25% of cells | 11.6% placed, 11.0% with the first tree | 06a93bc, runs/own-checks.rst |
| insertion delay at SS, clk_core / divided clocks | 350 / 420 ps | 488 / 744 ps (first tree); 453 / 447 ps (balanced tree, not routed) | 06a93bc, runs/cts-1.rst; 1b95071, runs/cts-2.rst |
| skew at crossing flops, SS | 80 ps | 340 ps (first tree); 134 ps (balanced tree) | same |
| scan shift through all 16 chains | pass | pass on the placed and first-tree netlists | runs/own-checks.rst |
| early sign-off on the placed database | pass | lock, placement, sdc, constrained, exceptions pass | 740294c, `signoff --early` on a clean build |
| global route overflow | 0 | 0 | 0f30092, runs/route-2.rst |
| setup and hold at global route (SS and FF loaded) | 0 | setup -6 ps, TNS -12 ps; hold -107 ps, functional hold not repaired (10,242 buffers made routing overflow) | 0f30092, runs/route-2.rst |
| detailed route violations | 0 | 45,017 after the first iteration; stopped | 06a93bc, runs/route-1.rst |
| setup and hold at every corner, both modes; IR drop 3%; DRC, LVS | sign-off | not run: no routed database | |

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
