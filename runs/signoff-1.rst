First full sign-off run
=======================

``signoff run signoff/ilkn_tx.toml -j 12 --record`` on the routed layout of
``route-2`` (RTL of commit f19c607, flow of commit 0f30092, GDS from
``make final``), both modes at SS, TT and FF. It took 34 minutes and wrote
``runs/signoff.csv``.

::

    SIGNOFF FAIL ilkn_tx (not signed off): 25 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of function, logic, layout and decks passed: lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals.

Timing
------

.. list-table:: Worst slack, failing endpoints and their total (ns)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup endpoints, TNS
     - hold WNS
     - hold endpoints, TNS
   * - func SS
     - -0.1769
     - 55, -0.866
     - -0.1306
     - 3,164, -64.57
   * - func TT
     - -0.0595
     - 1, -0.060
     - -0.1261
     - 4,862, -87.37
   * - func FF
     - +0.0075
     - 0
     - -0.1243
     - 7,328, -114.7
   * - shift SS
     - +4.346
     - 0
     - -0.1306
     - 3,050, -78.47
   * - shift TT
     - +4.524
     - 0
     - -0.1261
     - 4,834, -92.9
   * - shift FF
     - +4.602
     - 0
     - -0.1243
     - 7,349, -118.8

The worst setup path is a scan link:

::

    fail setup/func/SS: -0.1769 ns (at least 0), u_scan_lockup_12_512/Q to u_ring/req_wdata[9]$_DFFE_PP_/SI

Sign-off times the scan input of a flop in the functional mode too, and the
functional constraints bound the links across ring_clk only in the flow.
The functional paths that miss are S1 to S2 of the scheduler, by up to
32.4 ps (``u_sched/s1_chan[5]`` to ``u_sched/s2_eops_in[6]``), and
``pcs_ready`` into the output registers, by 3.5 ps. Nothing was repaired
after detailed routing.

Hold was repaired only in shift, and there the flow did not see the
registers behind clock gates: OpenSTA passes no edge through an ICG whose
SE is held at 1, and sign-off times them. The worst path in both modes is a
scan link into a gated enqueue count register:

::

    fail hold/func/FF: -0.1243 ns (at least 0), u_queue/u_records/cells[124].next[7]$_DFF_P_/QN to u_queue/u_enqueue/channels[105].count[11]$_DFF_P_/SI; 7328 of 48977 endpoints miss, by 114.7 ns in all

Electrical and clocks
---------------------

::

    fail slew/func/SS: 382 pins over; worst u_queue/u_enqueue/channels[188].count[7]$_DFF_P_/D 0.5183 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[14]
    fail tree/func: clk_core: drives 2 registers with no tree between
    fail port_skew/func/SS/clk_core: 0.053774 ns (at most 0.044444), u_queue/u_enqueue/channels[137].count[10]$_DFF_P_/CLK at 0.4423, mean 0.3885; 4 of 27 port registers over
    fail slew/func/TT: 285.45 ps (at most 60), u_queue/u_enqueue/channels[17].count[5]$_DFF_P_/CLK; 1118 of 23359 pins over

The data slew misses are at the count gate enables and count inputs of the
enqueue and the record ``pos`` inputs, which commit registers drive for all
256 entries. The clock slew misses are behind the enqueue's count gates,
whose subtrees lost their spacing rule at global route. The two registers
with no tree are the divider registers, which hang on the port net.
``test_mode`` no longer misses its slew limit.

Layout, power and drop
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC (kit deck, 258 rules)
     - 0 violations; 65,638 markers in 17 rules that stock blocks break too, not judged; the deck ran on 95 of 475 windows
   * - LVS
     - 0 shorts, 0 of 92,982 nets open, 0 of 1,703 ports without a label (metal traced to the cells' pins: the kit has no LVS deck)
   * - routing
     - 0 violations, 1,046,129 um, nothing above M7
   * - IR drop, static
     - VDD 2.39% (16.8 mV), VSS 2.68% (18.8 mV), limit 3%, estimate
   * - power, workload at TT
     - 103.7 mW, of which 81.7 mW are the macros' stated power, estimate
   * - die / core / cell area
     - 44,958 / 43,129 / 16,814 um2
   * - clock latency, mean at SS
     - clk_core 388.5 ps, clk_half 368.9 ps, clk_qtr 374.0 ps

Power and drop rest on the macros' stated power and typical-only views, so
they are estimates.
