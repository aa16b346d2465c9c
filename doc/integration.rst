Integration notes
=================

These notes are for the chip integrator and for the owners of the switch
core, the PCS and the receive block. Ports and registers are in
``interface.rst``.

Clocks and phase
----------------

``clk_core`` comes from the port PLL. The ``clk_core`` and ``rst_n`` pins sit
beside the ring pins near the middle of the north edge, and our divider is
placed at the ``clk_core`` pin. We divide ``clk_core`` by two and by four
inside the block, and the switch core (clk_qtr) and the PCS (clk_half) run
their own dividers from the same ``clk_core``. The divided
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

Each neighbour samples the phase output of its side with a flop on
``clk_core``. Number the clk_core edges so that our divided clock rises on
edge k. The phase output is launched high from a clk_core flop on the same
edge k, so the neighbour's flop captures it low on edge k and high on edge
k + 1. The neighbour's divided clock must then rise on edge k + N, which is
N - 1 edges after that capture edge, and every N edges from there. Our own
clock rises on k + N too.

.. list-table::
   :header-rows: 1

   * - neighbour
     - phase output
     - N
     - captured low, then high
     - neighbour clock rises on
   * - switch core (clk_qtr)
     - ``sw_qtr_phase``, high 2 of every 4 cycles
     - 4
     - k, k + 1
     - k + 4, k + 8, ...
   * - PCS (clk_half)
     - ``pcs_half_phase``, high 1 of every 2 cycles
     - 2
     - k, k + 1
     - k + 2, k + 4, ...

A clock that rises on the capture edge k + 1 itself, or on k + 2 for
clk_qtr, is off by one or two clk_core periods, and block timing cannot see
it.

Our divider restarts on the edge where ``rst_n`` is released inside the
block, which the neighbour cannot see. The neighbour therefore keeps
aligning on every low-to-high capture from the assertion of ``rst_n`` until
``sw_ready`` (switch core) or ``pcs_valid`` (PCS) rises after the release.
Both rise only after the restart, so the phase is final by then, and no
transfer is missed: ``sw_ready`` rises after the context clear (about 256
clk_core cycles after the release), and ``pcs_valid`` one clk_half cycle
after the clk_half domain leaves reset.

Both flops have a synchronous reset, so after power-up they hold an
arbitrary value until the first clk_qtr or clk_half edge in ``rst_n``. The
neighbour must ignore them while ``rst_n`` is asserted.

The Liberty views count every arc of a port on clk_half or clk_qtr from
edge k at the ``clk_core`` pin, so a top that times the block by them
applies the multicycles given under Hand-off views.

``ring_clk`` is asynchronous to everything else. In scan shift
(``test_mode`` = 1) every internal clock is ``clk_core``. It reaches the
divided and ring trees from a point on the clk_core root delay chain whose
arrival matches the generated clocks, so the trees keep their functional
balance in shift.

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
mode. Each view is made in an OpenROAD session of its own, and so is each
Liberty corner, because a session with several corners loaded gives the fast
view the slow delays.

Constraints
~~~~~~~~~~~

- ``ilkn_tx_func.sdc`` and ``ilkn_tx_shift.sdc`` are the mode constraints
  written out by the timer at SS, with every procedure and port budget
  resolved. They source nothing, but they name the final netlist's instances,
  and their values are in ps and fF. The hand-off target reads each one alone
  onto ``ilkn_tx.v`` with the SPEF, from the hand-off folder, and keeps it
  only if it reads without a warning and gives the worst and total slacks of
  the mode SDC on the database.
- ``ilkn_tx_shift_gates.sdc`` is the shift mode with ``scan_en`` left free,
  written and checked the same way. Time shift with it in a timer that, like
  OpenSTA, passes no clock edge through a clock gate whose SE is held at 1
  (see below). The functional paths are then timed at the shift period too,
  which is harmless at 10 ns.
- ``sdc/func.sdc``, ``sdc/shift.sdc`` and ``sdc/common.tcl`` are the mode
  SDCs as the flow reads them. They source ``flow/sdc/common.tcl`` by a path
  from the root of this repository, and the port budget procedures from
  ``/opt/signoff/sdc.tcl``, where the sign-off command documents them. They
  therefore read only from a checkout on a machine with that command. Read
  the SPEF before the SDC, and set ``::clock_tree_built`` to 1 (and
  ``::SIGNOFF_MODE`` in the functional mode, which holds ``scan_en`` low).

Liberty models
~~~~~~~~~~~~~~

The models describe the functional mode. ``write_timing_model`` makes each
corner's model from the extracted SPEF, but it relates arcs only to clocks
that are defined on a port. It models the ports on ``clk_core`` and
``ring_clk`` and leaves every port on clk_half and clk_qtr bare, so we add
those arcs in the same session from the timer. Each added arc is related to
the ``clk_core`` pin and counts from the clk_core edge on which our divided
clock rises (edge k above):

- an input's ``setup_rising`` and ``hold_rising`` constraints are its data
  delay to the capturing register against the clock latency from the
  ``clk_core`` pin through the divider to that register, plus the register's
  setup or hold time;
- an output's ``rising_edge`` delay is the arrival at the port from the
  ``clk_core`` pin through the divider and the launching register, in a
  table over the load on the port (template ``port_load``, 1.44 to 92.16 fF).

A comment in each such pin group names the clock and its multicycle. The same
steps are run on the ports that ``write_timing_model`` models, and the target
fails unless they give its constraints within 1 ps. Every signal port must
then have an arc in all three views (``scripts/check_liberty_arcs.tcl``), and
``make liberty-arcs-test`` shows that check failing on a view with one
port's arcs removed.

A top that times the block by these models gives each port on a divided
clock the edge relation of that clock: N clk_core cycles for setup and
N - 1 for hold, counted on the clk_core side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - N
     - multicycle at the top
   * - ``sw_valid``, ``sw_data``, ``sw_chan``, ``sw_sop``, ``sw_eop``,
       ``sw_bytes``
     - clk_qtr
     - 4
     - ``-setup 4 -end``, ``-hold 3 -end``, to the pins
   * - ``sw_ready``, ``sw_crd_valid``, ``sw_crd_chan``
     - clk_qtr
     - 4
     - ``-setup 4 -start``, ``-hold 3 -start``, through the pins
   * - ``pcs_ready``, ``rx_*``
     - clk_half
     - 2
     - ``-setup 2 -end``, ``-hold 1 -end``, to the pins
   * - ``pcs_data``, ``pcs_ctrl``, ``pcs_valid``
     - clk_half
     - 2
     - ``-setup 2 -start``, ``-hold 1 -start``, through the pins
   * - ``sw_qtr_phase``, ``pcs_half_phase``, ``rst_n``
     - clk_core
     - 1
     - none
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ring_clk
     - 1
     - none, related to ``ring_clk``

For the east words, for example::

    set_multicycle_path -setup 2 -start -through [get_pins u_tx/pcs_data*]
    set_multicycle_path -hold 1 -start -through [get_pins u_tx/pcs_data*]

The relation holds only while the neighbour's divided clock rises on the same
clk_core edges as ours, which the phase outputs set up after every reset.
Without the multicycles, setup is checked one clk_core cycle apart, which is
pessimistic, and hold is checked as above. Note the following about the
models:

- The scan ports are timed as the functional mode sees them. A chain that
  starts or ends on a clk_half or clk_qtr register gives its ``scan_in`` or
  ``scan_out`` bit an arc of that clock, and the others have clk_core arcs.
  Shift is not modelled, and is timed with the netlist and the SPEF.
  ``ilkn_tx_shift.sdc`` holds ``scan_en`` at 1, and OpenSTA passes no clock
  edge through an ICG cell whose SE is held at 1, so OpenSTA leaves every
  register behind a clock gate untimed with it: on eco-3a it read shift
  hold +22.7 ps at SS where the sign-off command, which times those
  registers, read -47.8 ps on count register scan links. With
  ``ilkn_tx_shift_gates.sdc`` OpenSTA read -47.8 ps on 10 endpoints, TNS
  -229.8 ps, at SS on eco-3a, which is the sign-off command's shift figure
  at SS. Use that file with such a timer. On eco-10 the two files read
  shift hold +22.1 and -10.9 ps at SS, where the sign-off command read
  +9.4 ps; the -10.9 ps is one path from ``scan_in[13]`` to the SI pin of
  a clk_qtr register, with its input budget counted from a register clock
  arrival of 357.6 ps. Why the figures part was not found
  (runs/eco-10.rst).
- ``scan_en`` and ``test_mode`` have no arcs, since the functional mode holds
  both low.
- The clock pins carry no ``min_clock_tree_path`` or ``max_clock_tree_path``
  group. OpenSTA takes those off the clock arrival at every setup and hold
  check of the cell, while the constraints already count from the clock pin,
  so a top would see hold about one insertion delay too early. The insertion
  delays that ``write_timing_model`` gave are in the table below.
- The models carry no derate. ``write_timing_model`` leaves the block's 5%
  and 10% derates out of its arcs, and the added arcs are timed without them
  to match. A top's derate scales the delays, but not the setup and hold
  constraints, so those leave out the block's own variation on its clock
  latency.
- Each output has one delay, the latest arrival, as ``write_timing_model``
  writes it. A hold check on the outputs at the top reads that late delay at
  FF.
- The added output delays are the timer's arrivals with the load on the
  port, so they include the wire inside the block. The delays that
  ``write_timing_model`` writes for the clk_core and ring_clk outputs take
  the load on the driver alone. At SS they lie 9 ps above the timer on
  ``pcs_half_phase`` at small loads, and 363 ps below it on the long
  ``scan_out[10]`` net at 92 fF.

``make handoff`` on the eco-10 layout (RTL 8194512, runs/eco-10.rst),
which is not signed off, left out these insertion delays
(``max_clock_tree_path``, rise):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion left out
     - 627.7
     - 471.9
     - 388.9
   * - ``ring_clk`` insertion left out
     - 94.1
     - 70.0
     - 56.7

The port figures below were read from ``make handoff`` on the route-2
database (RTL f19c607), whose clock tree had no leaf balance and had the
``clk_core`` pin over the east strip. They were not read again on eco-3a,
nor on eco-10, and will move with the final layout.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion left out (``max_clock_tree_path``, rise)
     - 499.7
     - 403.7
     - 351.2
   * - ``ring_clk`` insertion left out (``max_clock_tree_path``, rise)
     - 95.0
     - 70.9
     - 57.6
   * - ``pcs_ready`` setup, hold
     - 136.9, 190.8
     - 100.1, 157.3
     - 85.0, 136.8
   * - ``rx_*`` setup, hold, worst bit
     - -130.3, 269.5
     - -101.9, 216.5
     - -86.8, 189.3
   * - west inputs setup, hold, worst bit
     - 136.3, 380.6
     - 76.9, 294.9
     - 57.9, 247.0
   * - east outputs, latest delay at 5.76 fF
     - 606.5
     - 450.4
     - 368.6
   * - west outputs, latest delay at 5.76 fF
     - 529.8
     - 382.5
     - 300.3
