Project checks on the first tree
================================

The project's own checks (``make checks``: scan shift simulation, clock
figures, SLVT share and utilization) ran on the placed database and on the
first clock tree of ``cts-1``, before any routed database existed. Clock
figures here rest on placement parasitics, with the derates off, so none of
them is final.

.. list-table::
   :header-rows: 1

   * - figure (SS, func unless noted)
     - place.odb
     - 9_cts.odb of cts-1
     - limit
   * - scan shift simulation
     - pass, 16 chains of 1,436 to 1,437 flops, 22,987 flops, 3 lockups
     - pass, 0 mismatches
     - pass
   * - clk_core insertion / skew (ps)
     - no tree
     - 487.7 / 128.6
     - 350 / 80
   * - clk_half insertion / skew (ps)
     - no tree
     - 744.0 / 117.8
     - 420 / 80
   * - clk_qtr insertion / skew (ps)
     - no tree
     - 603.3 / 34.6
     - 420 / 80
   * - crossing skew, core to half, half to core, qtr to core, core to qtr (ps)
     - no tree
     - 339.7, 324.4, 212.7, 166.7
     - 80
   * - east output column latency (521 registers, ps)
     - no tree
     - 688.8
     - 360
   * - clk_core skew in shift (ps)
     - no tree
     - 341.2
     - 80
   * - SLVT share
     - 11.57% (9,901 of 85,599)
     - 10.96% (9,903 of 90,357)
     - 25%
   * - utilization
     - 53.51%
     - 56.84%
     - 75%

Shift skew is taken over every register on clk_core, as the test clock muxes
make it one clock. The ring tree arrives at about 207 ps and the clk_half
tree at up to 548 ps at SS, so this figure follows the tree design of the
func mode. The scan shift simulation also passed in Icarus (four-state) on
the placed netlist, with no unknown bit after loading.

Each check was seen to fail once, by ``tests/checks/run.sh`` on the
``cts-1`` database:

::

    break_chain: \u_queue/u_enqueue/channels[208].count[6]$_DFF_P_ SI moved from _012375_ to net16301
      scan_shift: FAIL chain 2 meets _116270_ (AND3x1_ASAP7_75t_R) at pin Y
      scan_shift: FAIL 464 of 22987 scan flops are in no chain
      scan_shift: chain 2: 973 flops, 1918 bits unloaded, 985 mismatches, 0 unknown
    checks_test: scan_shift on a broken chain fails as expected (exit 1)
      check_clocks: ss func clk_core insertion 487.7 ps, limit 100: FAIL
    checks_test: check_clocks with a 100 ps clk_core insertion target fails as expected (exit 1)
    slvt_copy: 42656 RVT cells swapped to SLVT
      check_cells: FAIL SLVT share 58.17%, limit 25%
    checks_test: check_cells on an SLVT copy fails as expected (exit 1)
      check_cells: FAIL utilization 56.84%, limit 40%
    checks_test: check_cells with a 40% utilization limit fails as expected (exit 1)
    CHECKS TEST PASS

The clock check already fails at its own limits on this database, so the
lowered-limit case shows little until a database passes. Verilator runs the
scan simulation in two states, so an open scan input shows as mismatches and
not as unknowns; the Icarus run (about 12 minutes) covers that. Run times:
scan shift about 4 minutes, clock figures about 6 minutes (six sessions, one
for each corner and mode), cells 4 seconds.

On the final layout
-------------------

``make checks CORES=4`` on ``build/pnr/final.odb`` of ``route-2`` (commit
0f30092), with parasitics extracted from the routing by the platform's
rules. The scan shift simulation loaded and unloaded every chain of the
final netlist (23,341 flops in 16 chains) with no mismatch and no unknown
bit, in 207 s. The clock check failed, so ``make checks`` ended with an
error, as it should.

.. list-table::
   :header-rows: 1

   * - figure (SS, func unless noted)
     - final.odb
     - limit
   * - insertion clk_core / clk_half / clk_qtr
     - 514.2 / 414.1 / 403.9 ps
     - 350 / 420 / 420
   * - skew within clk_core / clk_half / clk_qtr / ring_clk
     - 222.0 / 75.6 / 107.2 / 5.3 ps
     - 80
   * - crossing skew core to half / core to qtr / half to core / qtr to core
     - 70.2 / 93.5 / 97.0 / 127.1 ps
     - 80
   * - skew over all clk_core registers in shift
     - 286.5 ps
     - 80
   * - east output column latency (521 registers)
     - 370.0 ps
     - 360
   * - SLVT share
     - 11.35% (10,336 of 91,078 cells)
     - 25%
   * - utilization
     - 55.96%
     - floorplan 52%, reported
   * - scan shift, 16 chains
     - pass
     - pass

The clk_core figures take in the macro clock pins, which the tree reaches
from 180.5 ps (``u_queue/u_link_table/u_macro/rclk``) at FF, ahead of the
registers, and the enqueue count registers behind their gate subtrees,
which are the latest (357.7 ps at FF). Macro latencies rest on the
typical-only views.
