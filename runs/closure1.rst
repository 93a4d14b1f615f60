Closure, run D: clock trees balanced for shift, and global routing stopped by hold repair
=====================================================================================

Run D is the first build of the second floorplan with the closure changes: each counter macro has a clock gate of its own, the MISO enable comes from a register, the readout and SPI trees are delayed to the core tree's mean, shift hold is repaired after the tree, each scan chain starts on an ungated flop, and registers that the tree left on distant branch wires are moved to a near leaf or buffered. It ran with ``make synth floorplan place cts grt`` at eight threads on the flow of commit 065ca2c (the tree stage was run a third time there, after two changes to ``shift.sdc``). Global routing stopped in its timing repair.

.. image:: img/closure1.png
   :width: 480

Placement
---------

The placed design is unchanged in size from run C: 74,333 standard cells (9,799 buffers), 1.213 mm2, 49.4% of the 2,703 x 2,699 um core with the macros, on a die of 3,422.9 um square. ``make check-floorplan`` passes every item, and ``make early`` passes lock, sdc, constrained and exceptions on the placed database. Setup at the slow corner with ideal clocks is +0.241 ns in ``func`` and +16.784 ns in ``shift``. Each chain has 2,568 flops, one more than before for the MISO enable register, and two lockup latches remain.

Clock trees
-----------

::

   clock_balance: ev_clk tree mean 3.913 ns
   clock_balance: rd_clk tree mean 2.235 ns, 15 buffers added, now 3.913 ns
   clock_balance: spi_sclk tree mean 2.503 ns, 12 buffers added, now 3.876 ns
   clock_slew: 218 clock pins over 0.12 ns
   clock_slew: 43 registers moved to a nearer leaf, 175 buffered, 58 clock pins still over 0.12 ns
   shift_hold: before repair    worst slack min -0.474
   [INFO RSZ-0032] Inserted 39 hold buffers.
   shift_hold: after repair     worst slack min 0.080

The eight counter macros' own gates moved two to nine levels up the tree, and every macro reached its lead of 0.8 ns (0.810 to 1.253 ns). The event inputs kept four delay cells each.

.. list-table:: Tree reports, ``make cts-reports`` (placement parasitics)
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - Tree means at the slow corner, core / readout / SPI (ns)
     - 4.025 / 1.885 / 2.539
     - 4.046 / 4.098 / 3.913
   * - Port registers from their clock's mean, slow corner (ns)
     - -0.173 to +0.585
     - -0.337 to +0.603 (readout)
   * - Event port setup / hold, slow (ns)
     - 2.595 / 0.146
     - 2.467 / 0.265
   * - Clock pin slew, slow corner
     - not reported
     - up to 0.141 ns, 0 pins over 0.150 ns
   * - Largest clock net fanout
     - 8
     - 8
   * - ``func`` after repair, setup / hold (ns)
     - 
     - +0.266 / +0.079
   * - ``shift`` after repair, hold (ns)
     - not repaired
     - +0.080

Before the tree was run again, ``shift.sdc`` gave the functional inputs a hold check against ``scan_clk``. Hold repair in shift then put 2.7 ns more behind each event input, and the event port missed setup in ``func`` by 0.545 ns at the slow corner. Cutting only their hold was refused by early sign-off (``fail port_hold: 20 ports are timed against a clock for setup, with hold cut``). The inputs are now bounded as asynchronous ones in shift, with the reason in the constraints, and the early checks pass. After run D, the project's own CI check found the event and SPI input flops unconstrained in shift with the bound alone, so the inputs keep their input delays as well, with hold cut; early sign-off and the CI check then pass on run D's placed database. The bound counts the input delay of 10 ns, though, so no path from these inputs could meet it (-4.867 ns in shift on the next placement), and the input delay is 0 since commit c030aff (run record "Closure, runs E and F"). Run D's tree was built before that change, which leaves the shift timing of its paths as it was.

Global routing
--------------

Global routing reached its repair, but stopped there::

   [INFO RSZ-0046] Found 883 endpoints with hold violations.
          0 |  0 |  0 | 0 | +0.0% | -2.249 | -365.445 | u_core.u_edge3.window_data[3]$_DFFE_PP_/D
        130 |  2 |  3 | 0 | +0.2% | -1.554 | -200.713 | u_core.u_edge3.window_data[6]$_DFFE_PP_/SCD
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Run C met the same repair with 792 hold endpoints from -1.199 ns and passed. A global route of the tree's database without repair, timed once on placement parasitics and once on global routing's, shows where the misses come from::

   lat placement       u_core.u_edge3.window_data[3]$_DFFE_PP_/CLK slow 4.754
   lat global_routing  u_core.u_edge3.window_data[3]$_DFFE_PP_/CLK slow 7.265
   lat placement       u_core.u_edge3.u_clock_gate.u_cell/GCLK slow 3.653
   lat global_routing  u_core.u_edge3.u_clock_gate.u_cell/GCLK slow 3.592

Below its clock gate, edge unit 3's tree arrives 2.5 ns later on global routing's wires. Its level-2 to level-4 nets carry 0.29 to 0.50 pF on global routing against 0.05 to 0.07 pF estimated at placement, and one of them joins buffers at (1336.8, 2638.4) and (1354.6, 2880.4) um, 242 um apart on either side of the row of macros E2 and E3. The macros block the lower metals, so the wire goes round them. The tree builder placed the subtree's buffers across the macro row without seeing it. Narrowing the project's own Metal4 blockage over the edge macros to a 60 um band at their pin side left global routing's wirelength unchanged to the micrometre (8,830,252 um), so the macros' own obstructions make the detour.

The tree stage alone was then run twice more on the placed database, each time followed by a global route without repair, to see whether the tree builder can avoid this. Its default arguments and the same with ``-obstruction_aware`` gave the same tree to the picosecond, so the builder already treats the macros as obstructions for its buffers, and the wires still cross the macro rows. Mean and latest register clock arrival at the slow corner, by unit:

.. list-table:: Tree stage alone, placement parasitics against global routing's
   :header-rows: 1

   * - Unit
     - Placement: mean / latest (ns)
     - Global routing: mean / latest (ns)
   * - edge0
     - 4.215 / 4.332
     - 4.579 / 5.543
   * - edge1
     - 4.430 / 4.650
     - 5.706 / 7.004
   * - edge2
     - 4.208 / 4.339
     - 4.481 / 5.573
   * - edge3
     - 4.294 / 4.457
     - 4.796 / 6.254
   * - hist_ctrl
     - 4.111 / 5.321
     - 4.185 / 5.951
   * - unmix
     - 3.961 / 4.096
     - 4.000 / 4.167

Every edge unit's read flops sit at its macro's pins in the band between the two rows of edge macros, while the unit's logic lies below the lower row, so each edge unit's gated tree crosses the row of E2 and E3, through the 40 um gap between them or round its ends.

The fix is for the tree of edge units 0 to 3: either a floorplan in which each edge unit's logic and its macro's pins are on the same side of every macro row, or a crossing for each gated tree that is built on purpose (a strong buffer at each side of the gap, timed on global routing's wires before the repair), judged again at global routing.

Not run
-------

Detailed routing, the ECO, the finish and sign-off were not reached. The GRT timing reports (``make grt-reports``) were not made, because no global routing database was written.
