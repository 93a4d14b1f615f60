Routing fixes and the ECO
=========================

These runs took the first routed chip through its timing ECO, found the cause of its router markers, and tried a second floorplan at global routing with the fixes. Every run used six threads. Timing at global routing comes from ``make grt-reports`` (or, for runs B1 and B2, the same commands typed in a session before that target existed), which loads one corner a session, reads the functional constraints with propagated clocks and estimates parasitics from the global routes.

Router markers of the first chip
--------------------------------

The 2,840 markers left after the antenna rounds (flow of commit b4728b2) all lie between y = 2,600 and 2,800 um, over the pin side of the edge macros E2 and E3 (MX, pins up at y = 2,720 um). Sorted by kind:

.. list-table::
   :header-rows: 1

   * - Markers
     - Kind
     - Layer
     - Between
   * - 904, 106
     - short, spacing
     - Metal4
     - signal and VDD or VSS
   * - 652
     - spacing
     - TopMetal1
     - two signals
   * - 440
     - short
     - TopMetal1
     - two signals
   * - 146, 106
     - short, spacing
     - Metal5
     - signal and VDD or VSS
   * - 120
     - cut spacing
     - Via4
     - signal and VDD or VSS
   * - 205
     - short, spacing
     - Metal4
     - signal and a macro obstruction

The other 161 are TopMetal1 spacing to the supply straps (88), Metal2 spacing (52) and signal shorts on Metal4 and Metal5 (21).

Two causes account for them. The TopMetal1 spacing markers are 0.64 um wide, which is the technology LEF's track pitch of 2.28 um less the layer's width of 1.64 um. With a spacing of 1.64 um, wires on next tracks always break the rule, and global routing counted 44% too much capacity on the layer that carries signals across the macros. The Metal4 and Via4 markers come from wires between the macros' Metal4 supply pins, which stand 2.8 um apart full height under the Metal5 macro grid (2 um stripes on a 5 um pitch), where the router can neither reach Metal5 nor keep its spacing.

The fix puts the TopMetal1 tracks at 3.28 um (``flow/make_tracks.tcl``) and blocks Metal4 over the edge macros (``flow/route_layers.tcl``). A first try blocked Metal4 over every SRAM, and nets that cross a counter macro then went round it: one net from (2,280, 2,325) to (2,282, 2,778) um had 2.2 mm of guides, round the east end of macro B3, for 0.46 mm of distance, and its ``sg13g2_a22oi_1`` drove 354 fF with a 4.6 ns slew. The counter and coefficient macros showed no marker on the first chip, so they keep Metal4.

ECO on the first chip
---------------------

``make signoff`` on commit 3005810 ran the ECO on the first routed chip with sign-off's parasitics of that chip (``flow/eco.tcl``). From the ECO's log:

.. code-block:: text

   eco: before: 1294 slew and 543 capacitance misses
   worst slack max -5.443    tns max -718.549
   worst slack min -1.596    tns min -146.420
   [INFO RSZ-0038] Inserted 93 buffers in 633 nets.
   [INFO RSZ-0039] Resized 270 instances.
       final |  0 | 385 | 0 | 0 | 128 | +0.0% | -3.293 | -54.5 | -56.3 | 86 | u_core.u_edge1.product_edge\[22\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1248 hold buffers.
   eco: 4048 nets to route again, 82200 cells held in place
   [INFO DRT-0199]   Number of violations = 922.
   [INFO ANT-0002] Found 134 net violations.

Buffering failed on the worst drivers (``RSZ-0075 makeBufferedNet failed``, 1,001 times), so setup repair stopped at -3.293 ns. The incremental route of the 4,048 changed nets took 35 minutes on one thread before detailed routing, whose eight passes took the chip from 18,654 markers to 922, all of them again over E2 and E3. The ECO has no antenna repair, and 134 nets that it routed again break the antenna rule. The whole sign-off run on the result is recorded in the sign-off run record.

Second floorplan at global routing
----------------------------------

The second floorplan sizes the core for 1.30 times the cell area that the floorplan counts (the growth to the first routed chip was 1.27), so that 53% holds on the final chip: a core of 2,704 um and a die of 3,426 um. It keeps the macro arrangement. The placed design holds 49.4% of the core (``make check-floorplan``, every item passes).

.. list-table::
   :header-rows: 1

   * - Run
     - Metal4 blocked over
     - Repair on global routing
     - Overflow
     - Setup, slow
     - Hold, slow / fast
     - Slew, capacitance misses (slow)
     - Time
   * - B1, RTL of commit 191b2e7
     - every SRAM
     - no
     - 0
     - -3.395 ns, 289 endpoints
     - -1.725 / not read
     - 336, 241
     - 13 min
   * - B2, RTL of commit 191b2e7
     - every SRAM
     - yes
     - 0
     - -2.897 ns, 130 endpoints
     - -1.098 / -1.013 ns
     - 95, 55
     - 33 min
   * - C, paced BIST (commit bc97933)
     - edge macros
     - yes
     - 0
     - -0.743 ns, 3 endpoints
     - -0.427 / -0.644 ns
     - 57, 37
     - 40 min

Usage was 19.4% of the routing resources in run C, 2.4% on TopMetal1. In runs B1 and B2 the worst paths ran through nets that went round the counter macros. In run C the three setup misses are the SPI path from ``spi_cs_n`` to ``spi_miso`` (-0.743 ns) and two scan data pins, which the functional mode of sign-off holds out by case analysis, and the hold misses at the fast corner (-0.644 ns, 32 endpoints) are scan connections between the edge units and the readout flush synchronizer. Run C went on to detailed routing.

Power with paced BIST
---------------------

``make power-windows`` on the clock-tree netlist of run C, with parasitics estimated from placement at the typical corner (an estimate), with the window on BIST moved to the second counter pair:

.. code-block:: text

   power_windows: bist: 0 counter macros enabled, 2 under BIST, 0 other macros under BIST
   power_windows: bist: macro 4.59 mW
   power_windows: workload 54.0 mW, clear 50.7 mW (0.94), bist 47.7 mW (0.88)
   power_windows: PASS the counter clear and BIST stay within the workload power

On the first chip's final netlist, before pacing, the BIST window drew 29.4 mW in the macros and 75.0 mW in all (1.34 times the workload). Clock power is about half of every window (27.9 to 29.7 mW).

Detailed routing of run C
-------------------------

A first start was stopped in its first pass, to keep memory for the whole sign-off run of the first chip, which needed 17 GB. The second start (``make route`` on commit bc97933's flow, six threads) took 70 minutes for its eight passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30189.
   [INFO DRT-0199]   Number of violations = 8242.
   [INFO DRT-0199]   Number of violations = 7249.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO ANT-0002] Found 76 net violations.

The report that the router writes at the end holds 4 markers, two Metal5 spacing markers between signals and two Metal4 shorts to a supply net, near (1,792, 2,190) and (1,840, 2,190) um at the top edge of counter macro A2. None is over the edge macros, where the first chip had 694 after the same eight passes. Without a repair round after detailed routing, 76 nets break the antenna rule, although the repair after global routing with a 30% margin left none there. The ECO of this floorplan must repair antennas and route again.

Not run
-------

The ECO, the finish and a sign-off run on the second floorplan have not been made, so its extracted timing, its antenna count after repair and its final utilization are not known.
