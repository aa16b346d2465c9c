# Kalsilite-ILKN transmit interleaver

`ilkn_tx` is the Interlaken transmit burst interleaver of one switch-to-NPU
port. The switch core writes 64-byte cells into it on clk_qtr, a burst
scheduler on clk_core interleaves the channels' packets at BurstMax, and the
egress packer sends eight 64-bit Interlaken words per clk_half cycle to the
PCS. It is one flat block on ASAP7 at 1.125 GHz with 13 SRAM macros.

The design is **not signed off**. See the table below and `signoff/pending`.

![placed layout](runs/layout.png)

## Targets and results

| target | limit | measured | commit, run |
|---|---|---|---|
| to be filled from the first runs | | | |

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
    make place        # scan swap, floorplan, power grid, taps, placement
    make bench        # the testbench under Verilator
    make ci           # what CI runs
    make signoff      # every level from a clean checkout to GDS and sign-off

The test command of CI is `make ci`.
