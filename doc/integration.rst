Integration notes
=================

These notes are for the chip integrator and for the owners of the switch
core, the PCS and the receive block. Ports and registers are in
``interface.rst``.

Clocks and phase
----------------

``clk_core`` comes from the port PLL on the north edge. We divide it by two
and by four inside the block, and the switch core (clk_qtr) and the PCS
(clk_half) run their own dividers from the same ``clk_core``. The divided
clocks of the two sides must rise on the same clk_core edge, because the
port budgets assume it and static timing cannot see a phase slip.

After every ``rst_n`` our divider restarts in a fixed phase against the edge
where the reset is released inside the block. That edge depends on where the
external release falls against ``clk_core``, so it can move by one clk_core
period from one reset to the next. Two outputs carry the phase:

- ``sw_qtr_phase`` (west) is high while our clk_qtr is high, timed as
  clk_core data;
- ``pcs_half_phase`` (east) is high while our clk_half is high, timed as
  clk_core data.

Each neighbour samples the phase output of its side on ``clk_core`` and
restarts its own divider so that its divided clock rises on the clk_core edge
after the one where it sees the phase output rise. This must be done after
every ``rst_n`` and before the first transfer. Transfers cannot start earlier
anyway: ``sw_ready`` rises only after the context clear (about 256 clk_core
cycles after the release), and ``pcs_valid`` rises one clk_half cycle after
the clk_half domain leaves reset.

``ring_clk`` is asynchronous to everything else. In scan shift
(``test_mode`` = 1) every internal clock is ``clk_core``.

Resets
------

- ``rst_n`` is asynchronous to assert and is synchronized inside. Hold it low
  for at least 2 clk_qtr cycles (8 clk_core cycles) with ``clk_core``
  running.
- ``ring_rst_n`` likewise, for at least 4 ring_clk cycles with ``ring_clk``
  running. It leaves the configuration as it is.
- After ``rst_n`` every credit is void. The switch core reloads its credits
  when ``sw_ready`` rises. The configuration and the calendars must be
  written again and a swap armed before any burst leaves; the east carries
  idle words until then.

Credits
-------

The switch core gives each channel that it uses at least
ceil((64 x BurstMax + BurstMin) / 64) credits, taken at the largest
``BURST`` setting it will write, no channel more than 255, and all channels
together at most 256. Every cell is freed once it has been read, so after
traffic stops every credit comes back, and credits can be moved to other
channels as they return.

East pin order
--------------

The east pins are placed in word order from south to north, which is the
order of the PCS lanes. The list that the PCS owner needs is written by the
pin placement step to ``build/pnr/east_pins.tsv`` and is reproduced in
``pin_order.rst``.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database: the GDS, a LEF abstract, the netlist with and without the physical
cells, one SPEF (ASAP7 has one extraction rule set, so the SS, TT and FF
names are links to it), Liberty models at SS, TT and FF, and the SDC of each
mode.

- The mode SDCs (``sdc/func.sdc`` and ``sdc/shift.sdc``) source
  ``flow/sdc/common.tcl`` and the sign-off command's ``sdc.tcl``, so they are
  read from the root of this repository in OpenSTA or OpenROAD. Read the SPEF
  before the SDC, and set ``::clock_tree_built`` to 1 (and ``::SIGNOFF_MODE``
  in the functional mode, which holds ``scan_en`` low).
- ``ilkn_tx_func.sdc`` and ``ilkn_tx_shift.sdc`` are the same constraints
  written out by the timer with the port budgets resolved. They stand alone,
  but name the final netlist's instances, and their values are in ps and fF.
- The Liberty models carry the block's 5% and 10% derates and cover the
  functional mode only. ``write_timing_model`` gives arcs only to ports whose
  clock enters at a port, so the ports on clk_half and clk_qtr (``pcs_*``,
  ``rx_*``, ``sw_*``) have no arcs. Until that is solved those interfaces are
  timed flat, with the netlist, the SPEF and the resolved SDC.
