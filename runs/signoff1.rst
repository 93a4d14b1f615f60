First sign-off run
==================

``make signoff`` ran on commit 3005810, six threads for the flow and ``-j 6`` for ``signoff``, and took 3 hours 41 minutes in ``signoff``. The stages up to detailed routing were kept from the first routed chip, whose inputs were unchanged in content (flow of commit b4728b2, clock trees of commit 6964177). The run took sign-off's parasitics of that chip, made the timing ECO on them, finished the chip, wrote the tapeout GDS with seal ring and fill, and ran the whole ``signoff`` with ``--record`` in both modes at the slow, typical and fast corners. The project's own checks were run by hand with their make targets on the same chip, as given below. The RTL is that of commit 191b2e7, before BIST pacing.

.. image:: img/route2.png
   :width: 600

Verdict
-------

.. code-block:: text

   ERROR drc          2 of 3 items passed, 13255 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scampi (not signed off): 21 passed; failed: equiv, drc, lvs, clocks; open: routing, antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC found the GDS equal to the database in wires and cells, and its deck ran flat on one thread a rule group. The latch-up group had not finished at the time-out, so no marker count of the deck is known.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, bench (17 of 17), crossings, coverage, placement, parasitics, corners, grid, constrained, exceptions, sdc, power, macros, ir, gatesim (24 of 24), rtl, mutants
   * - open, listed in ``signoff/pending``
     - antenna, electrical, slack, routing
   * - fail
     - clocks, lvs, equiv (a fault of the check), drc (time-out)
   * - pass, after DRC
     - goals
   * - not applicable
     - frozen, rebuilt, levels, faults, record (written, not compared)

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ns)
     - Endpoints missed
     - Worst path
   * - func, slow
     - setup
     - -4.902
     - 234 of 23,472
     - ``u_core.u_edge1.span_x[3]`` to ``u_core.u_edge1.product_edge[22]``
   * - func, slow
     - hold
     - -0.535
     - 21
     - ``u_core.u_hist_ctrl.u_hist_bank2.u_count_b.u_guard.bist_fail`` to the scan data pin of ``u_hist_bank3.u_count_b.u_guard.check_zeros``
   * - func, slow
     - output hold
     - -1.142
     - 10 of 30
     - ``u_core.u_sort_unit.sort_tag[1]`` to ``sort_tag[1]``
   * - func, fast
     - setup
     - +2.561
     - 0
     - 
   * - func, fast
     - hold
     - -0.789
     - 323
     - ``u_core.u_edge1.u_edge_ram.dout_q[49]`` to the scan data pin of ``u_core.u_edge3.window_data[25]``
   * - func, fast
     - output hold
     - -0.965
     - 11 of 30
     - ``u_core.u_sort_unit.sort_right`` to ``sort_right``
   * - shift, slow
     - setup
     - +13.534
     - 0
     - 
   * - shift, slow
     - hold
     - -1.875
     - 74
     - ``u_core.u_readout.read_gray[0]`` to ``u_core.u_readout.g_read_sync[0].u_sync.stage1``
   * - shift, slow
     - removal
     - -1.737
     - 75 of 4,538
     - ``rst_n`` to ``u_core.u_edge1.scanning``
   * - shift, fast
     - removal (the worst path of the hold report)
     - -1.498
     - 429 of 4,538
     - ``rst_n`` to ``u_core.u_edge3.select_valid``

The worst setup path runs from an edge unit register through an ``sg13g2_xnor2_1`` that drives 460 fF with a 5.9 ns slew:

.. code-block:: text

     8   52.8304    0.7024    0.6235    9.5183 ^ _111717_/Y (sg13g2_xnor2_1)
     2  459.8336    5.8566    4.5455   14.0639 ^ _127752_/Y (sg13g2_xnor2_1)
     5   74.4352    1.8041    3.0775   17.1413 ^ _127754_/Y (sg13g2_xnor2_1)
                                        20.7586   data arrival time
                                        -4.9017   slack (VIOLATED)

The ECO could not buffer that driver (``RSZ-0075 makeBufferedNet failed for driver _127752_/Y``), and the same kind of net gives the 581 slew and 302 capacitance misses at the slow corner. Global routing skipped the flow's repair on this chip. The second floorplan repairs on global routing's wires instead, where its setup read -0.743 ns on three endpoints (run C, run record "Routing fixes and the ECO").

In shift mode all clocks are ``scan_clk``, so the functional paths between trees of different latency are timed against each other, and the removal checks from ``rst_n`` see the tree's spread of up to 3.4 ns (the ``scan_clk`` port skew). The sort output hold is unchanged from before the ECO, because the ECO's setup repair turned each pair of delay cells into ``sg13g2_buf_1`` and ``sg13g2_buf_8``. The flow now holds those cells with ``set_dont_touch``.

Clocks, routing and LVS
-----------------------

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 1.6089 ns (at most 0.5), u_core.u_hist_ctrl.u_hist_bank2.u_count_b.dout_q[1]$_DFF_P_/CLK at 5.201, mean 3.592; 6 of 33 port registers over
   fail slew/func/typ_1p20V_25C: 796.27 ps (at most 150), u_core.u_sort_unit.sort_tag[6]$_DFF_PN0_/CLK; 111 of 10270 pins over
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 3.4441 ns (at most 1.2), u_core.u_edge1.window_access$_DFF_PN0_/CLK at 6.998, mean 3.554; 126 of 4561 port registers over
   fail shorts: 169 shorts: VDD to u_core.u_regfile.g_rule[6].u_require.gated_clk on Metal2 at 579.345 1523.340 um, ...
   fail top_layer: 66 nets above TopMetal1: ev_clk on TopMetal2 at 105.000 1691.000 um, ...
   fail shorts: 5 shorts: VDD [_107574_/VDD (1225.68, 1185.03)] with VSS [_107574_/VSS (1225.68, 1185.03)] with _027345_ ...

The routing check finds 946 rule breaks and 169 shorts, nearly all over E2 and E3, from the 922 markers that the ECO's detailed routing left. The 66 nets above TopMetal1 are the pad nets at their bond pads (x = 105 um), whose pins are on TopMetal2. LVS finds five shorts where router markers join nets, one of them between VDD and VSS through a signal net at (1,225.68, 1,185.03) um.

The equivalence check fails on 16 clock inputs of the counter macros. The flow gives each counter macro a copy of its set's clock gate (``..._sram``), and the check finds no partner for the eight copies, though the RTL match passes on the same netlist with every macro input proved. ``make check-gate-copies`` stands in: it holds each copy's enable, test enable and clock to those of the set's own gate, through buffers, and its fault case fails.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make cts-reports-final``
     - ``core_clk`` insertion 2.35 to 7.81 ns slow (mean 3.80), 1.03 to 4.09 ns fast; event port hold +0.736 / +1.079 ns; sort port hold -1.142 / -0.965 ns; largest clock fanout 10
   * - ``make scan-shift``, ``scan-shift-fault``
     - pass: four chains of 2,567 flops, each marker after exactly 2,567 cycles; the cut chain fails
   * - ``make xcheck``, ``xcheck-fault``
     - pass; the copy without reset fails
   * - ``make power-windows``
     - fail: workload 55.9 mW, clear 52.2 mW (0.94), BIST 75.0 mW (1.34), estimates at the typical corner on extracted parasitics
   * - ``make current-density``, ``current-density-fault``
     - pass: worst 43.7% of the DC limit at 1.25 times the currents, 1,520,234 segments and vias; each fault case fails
   * - ``make check-tm2``, ``check-tm2-fault``
     - pass: 0 violations on the tapeout GDS; the fault case fails
   * - ``make check-floorplan-final``
     - fail: utilization 58.0% (cells 1.470 mm2, macros 2.393 mm2), and the scan trace of this commit's check stops at hold delay cells. The check of the second floorplan's flow, whose trace passes delay cells, passes every scan item on the same database.
   * - ``make check-gate-copies``, ``check-gate-copies-fault``
     - pass: 8 copies match their gates; the rewired copy fails

The own checks in the table were run with their make targets on the chip of this run while the whole run's DRC went on, because ``make signoff`` starts them only once ``signoff`` has ended, and the run was stopped after ``signoff`` ended. ``make power-windows`` ran in the same way before them. ``make check-gate-copies`` was written during the run and is part of ``make signoff`` from the next commit on.
