First clock tree
================

The first clock tree was built on the placed database of ``place-2``
(commit d24e66e netlist) by ``flow/scripts/cts.tcl``. The macros' clock pins,
the divider registers and the test inputs of the clock muxes were kept off
the tree builder and connected afterwards, the macros to the nearest leaf of
clk_core and the others to the net after the root buffer. Clock wires were
estimated on M5. The tree took about 3 minutes at 8 threads.

The tree builder splits each clock into a tree for the 1,280 queue clock
gates, which it treats as macros, and a tree for the registers, and puts
five or six delay buffers (about 80 ps) in front of the register tree to
balance the two:

::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 1280 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2312 sinks.
    cts: setup -1243 ps, hold -278 ps

Hold paths read at FF (with both corners loaded, so the divided clocks carry
the slow corner's delay up to the divider) show where the clocks stand:

.. list-table::
   :header-rows: 1

   * - point
     - arrival at FF (ps)
   * - clk_core root buffer output
     - 95
   * - clk_core gated flop (queue mailbox)
     - 235
   * - clk_core ungated flops
     - 241 to 332
   * - clk_half mux output
     - 345
   * - clk_half flops (packer)
     - 616
   * - clk_qtr flops (ingress)
     - 482

The divided clocks reach their registers 250 to 370 ps after clk_core. The
divider register, its buffer and the AO22 test mux take about 250 ps before
the clk_half tree starts, and that tree then takes another 270 ps, five
delay buffers included. Inside clk_core the gated flops lead the ungated
ones by up to 100 ps.

A trial repair on this tree (setup, then hold with a 10 ps margin) stopped
setup repair at once and inserted 18,392 hold buffers (+5.5% area), leaving
hold at -256 ps on ``u_packer/short_words[2]``. That would take the design
past the 96,000-cell ceiling, so the repair was dropped from the stage. The
tree is routed as it is, to find the remaining faults of the routing, GDS
and sign-off steps in the same pass.

Not yet done: the divided-clock path on faster cells, a delay on the
clk_core root to meet the divided clocks, and a smaller gated to ungated
offset. These are the next work on the clock structure.
