Clock trees and routing
=======================

These runs took the placed chip of commit 963c567 through the clock trees and global routing, on commit 6964177 (flow settings of commit 52c5439 for global routing), six threads each. They decided how the SRAM clock lead, the event port delay and the sort port hold are built, that global routing skips the flow's own repair, and that detailed routing stops after eight passes.

Clock tree runs
---------------

The first run built the stock tree and stopped in the flow's hold repair. After the tree the worst hold slack was -4.669 ns, on every sort output:

.. code-block:: text

   sort_tag[6] (output)                    7.979    3.310   -4.669 (VIOLATED)
   sort_right (output)                     7.979    3.325   -4.654 (VIOLATED)

The session loads both corners, and ``sort_clk`` is a clock generated on an output port, so its latency came from the slow corner while the data came from the fast one. Hold repair would have put about 4.7 ns of buffers on each sort output. The clock tree hook now leaves the sort port's hold to ``report_clocks``, which loads one corner a session. Timed that way, the sort outputs miss hold by 0.47 ns at the slow corner and 0.52 ns at the fast one, which two delay cells behind each sort register fix in the ECO after routing.

The same run showed that the tree builder had put each counter macro on a small tree of its own below the set's clock gate, so that a macro could only move up to the gate, 0.24 to 0.37 ns ahead of its registers. The SRAM lead step now gives each counter macro a copy of its set's clock gate at its clock pin after the tree is built, and moves the copy's clock input up the tree until the macro leads the registers that drive it by 0.8 ns at the slow corner. The second run stopped in the event delay step on a Tcl error. A third version, which moved all macros in rounds, overshot and reached the fanout limit on shared branches, and was not used. The third flow run, one macro at a time, is the one kept.

.. list-table::
   :header-rows: 1

   * - Figure (``make cts``, commit 6964177)
     - Slow corner
     - Fast corner
   * - ``core_clk`` insertion delay, every sink
     - 3.00 to 6.23 ns, mean 4.06 ns
     - 1.63 to 3.28 ns, mean 2.13 ns
   * - ``rd_clk`` insertion delay
     - 2.32 to 2.96 ns
     - 1.26 to 1.75 ns
   * - ``spi_clk`` insertion delay
     - 2.26 to 2.61 ns
     - 
   * - Event port registers from the ``core_clk`` mean
     - -0.363 to +0.045 ns
     - -0.189 to +0.105 ns
   * - Sort port registers from the ``core_clk`` mean
     - -0.218 to +0.443 ns
     - 
   * - SRAM clock lead over the driving registers, after repair
     - 0.55 to 1.44 ns
     - 0.19 to 0.74 ns
   * - Event port, four delay cells on each input: setup, hold
     - +2.454, +0.132 ns
     - +3.269, +0.405 ns
   * - Sort port: setup, hold
     - +3.830, -0.470 ns
     - +4.640, -0.521 ns
   * - Largest clock net fanout
     - 8
     - 

The tree's repeaters are ``sg13g2_buf_16`` cells every 100 um, about 0.12 ns each, so the insertion delay is about twice what the plan assumed for the event port. The event inputs therefore take four delay cells where the plan expected one or two. Setup still keeps 2.45 ns. Hold repair after the tree added 3,097 buffers, and the worst setup slack left was -1.507 ns on the one path from scan lockup latch ``scan_lockup_0`` (``core_clk``) into an SPI flop's scan data pin. That path only carries shift data, and the functional constraints now take it out of timing with a written reason. The SRAM leads after repair are those of the registers that drive each macro, repair buffers included, and they fall below 0.8 ns at four counter macros, where hold repair added what was missing.

Global routing
--------------

The first global routing run reached zero overflow, but its repair on global routing's wires had covered 30,000 of 83,000 nets in its slew pass after about 15 minutes. It was stopped, and the flow now skips that repair (``SKIP_INCREMENTAL_REPAIR``). The tree's repair had left setup and hold met but for the lockup path, and the ECO after detailed routing repairs on extracted wires.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          518799        178419           34.39%             0 /  0 /  0
   Metal3          942729        328748           34.87%             0 /  0 /  0
   Metal4         1265709        248174           19.61%             0 /  0 /  0
   Metal5         1772427        247669           13.97%             0 /  0 /  0
   TopMetal1         283315         12996            4.59%             0 /  0 /  0
   Total          4782979       1016006           21.24%             0 /  0 /  0

The overflow left after the first pass (662 places after five extra iterations) lay in the band under the edge macros E2 and E3 and in the 40 um gap between them, and the router cleared it by its twenty-first iteration. Antenna repair added 308 diodes and left no violation. On the placement's wire estimates the routed database had setup slack +0.010 ns and hold slack +0.040 ns at both corners with the lockup exception.

Detailed routing
----------------

.. image:: img/route1.png
   :width: 600

The picture shows the tapeout GDS of the second run's routed chip (Metal4, Metal5, TopMetal1 and TopMetal2 over the macros, fill hidden), written by ``make gds-final`` and drawn by ``make layout-picture`` on commit 43ce44d.

The first detailed routing run used the router's default of 64 passes. It cleared 31,232 markers after its first pass to 734 after its sixth, with about 4% fewer on each pass after the third, and was stopped at that rate. Nearly every marker in its report after the fifth pass lay in the band of the edge macros E2 and E3 (y 2,600 to 2,800 um, 726 of 765 markers), on Metal4 (341), TopMetal1 (276) and Metal5 (72):

.. code-block:: text

   violation type: Short
       srcs: net:u_core.u_edge2.u_edge_ram.dout\[22\] net:VSS
       bbox = (618.1400, 2718.0950) - (618.3400, 2720.2600) on Layer Metal4
   violation type: Short
       srcs: net:_106675_ inst:u_core.u_edge2.u_edge_ram.u_macro
       bbox = (679.0950, 2688.2750) - (679.1400, 2688.5650) on Layer Metal4

These are signal wires to the pins along the edge macros' pin edge, which run beside the macros' own Metal4 supply pins and under the Metal5 stripes of the macro grid. More passes do not clear them, so the second run stops after eight passes (``DETAILED_ROUTE_END_ITERATION``) and leaves them for the sign-off routing check and for the next floorplan.

The second run ended its eight passes with 694 markers. The flow's antenna repair after detailed routing then found violations and routed again after each round, three rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT``), and each round raised the marker count where the new diodes went into the crowded pin edges:

.. list-table::
   :header-rows: 1

   * - Step of the second run
     - Antenna violations found
     - Diodes added
     - Router markers after it
   * - eight passes
     - 
     - 
     - 694
   * - first antenna round and eight passes
     - 63
     - 102
     - 1,410
   * - second antenna round and eight passes
     - 7
     - 10
     - 2,126
   * - third antenna round and eight passes
     - 1
     - 
     - 2,840

The routed chip has 7.29 m of signal wire and 627,744 vias, and check_antennas still finds one net over its ratio. The antenna repair after global routing had already added 308 diodes and left no violation on the global routes. The repair after detailed routing should therefore be left out, or given the ratio margin that the global routing repair lacks, so that it does not route the chip again.

Not checked here
----------------

These figures rest on wires estimated from the placement. Extracted timing, IR drop and DRC come from the sign-off run of the routed chip.
