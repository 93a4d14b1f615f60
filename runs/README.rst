Runs
====

Each row is one run that decided something. Slack is at the slow corner in ``func`` with ideal clocks unless a column says otherwise. Hold, overflow and DRC are counted once the clock tree, global routing and detailed routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis, four and two lanes
     - working tree before 28b6a93
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.97 mm2 of logic at two lanes
     - `trial_synthesis.rst`
   * - First placement
     - 28b6a93
     - detailed placement
     - -8.253
     - -1445.5
     - not run
     - not run
     - not run
     - die 3.294 mm square, 54.2% of the core
     - `place1.rst`
   * - Second placement
     - 963c567
     - detailed placement
     - +0.279
     - 0
     - not run
     - not run
     - not run
     - die 3.306 mm square, 54.2% of the core
     - `place2.rst`
   * - Clock trees, third run
     - 6964177
     - clock trees with repair
     - +0.010 (placement wires)
     - 0
     - +0.040
     - not run
     - not run
     - 57.6% of the core
     - `clock_tree1.rst`
   * - Global routing, first run (stopped in its repair)
     - 52c5439
     - global routing
     - 
     - 
     - 
     - 0
     - not run
     - 
     - `clock_tree1.rst`
   * - Global routing, second run
     - 52c5439
     - global routing, 308 diodes
     - +0.010 (placement wires)
     - 0
     - +0.040
     - 0
     - not run
     - 21% of the routing resources used
     - `clock_tree1.rst`
   * - Detailed routing, first run (stopped after six passes)
     - 52c5439
     - detailed routing
     - 
     - 
     - 
     - 0
     - 734 router markers
     - 
     - `clock_tree1.rst`
   * - Detailed routing, second run (eight passes)
     - b4728b2
     - detailed routing
     - 
     - 
     - 
     - 0
     - 694 router markers before antenna repair, 2,840 after three rounds of it
     - 
     - `clock_tree1.rst`
   * - ECO and the first whole sign-off run (``make signoff``)
     - 3005810
     - ECO, tapeout GDS, whole sign-off in both modes
     - -4.902 (extracted, propagated clocks)
     - -279.5
     - -0.789 (fast), sort outputs -1.142
     - 0
     - 922 router markers after the ECO, 946 rule breaks and 169 shorts in sign-off's routing check
     - 58.0% of the core
     - `signoff1.rst`
   * - Second floorplan, global routing without repair (B1)
     - working tree of 0c072c9, RTL of 191b2e7
     - global routing
     - -3.395 (global routes, propagated clocks)
     - -467.9
     - -1.725
     - 0
     - not run
     - die 3.426 mm square, 49.4% of the core placed
     - `route2.rst`
   * - Second floorplan, global routing with repair (B2)
     - 0c072c9, RTL of 191b2e7
     - global routing with repair
     - -2.897 (global routes, propagated clocks)
     - -171.7
     - -1.098, -1.013 (fast)
     - 0
     - not run
     - die 3.426 mm square
     - `route2.rst`
   * - Second floorplan, paced BIST, Metal4 blocked over the edge macros (C)
     - bc97933
     - detailed routing
     - -0.743 (global routes, propagated clocks)
     - -0.852
     - -0.427, -0.644 (fast)
     - 0
     - 4 router markers after eight passes, 76 antenna nets
     - die 3.426 mm square, 19.4% of the routing resources used
     - `route2.rst`
   * - Closure run D: own macro gates, registered MISO enable, shift trees balanced, clock pin slew repaired
     - 065ca2c
     - clock trees with repair in both modes; global routing stopped in its hold repair (GRT-0232)
     - +0.266 (after the tree, placement wires)
     - 0
     - +0.079 func, +0.080 shift; -2.249 on global routing's wires before its repair
     - not reached
     - not run
     - die 3.423 mm square, 49.4% of the core placed
     - `closure1.rst`
   * - DRC run time, kit's deck by rule group on the first chip's GDS, fill cells replaced widest first
     - GDS of 3005810, ``FILL_CELLS`` of the working tree on c63165b
     - DRC, every group
     - 
     - 
     - 
     - 
     - 184 metal markers (back), density misses on Metal2 to Metal5, none in the other groups; slowest group 6,540 s
     - 
     - `drc_time.rst`
   * - ECO of the second floorplan on run C, third run (OpenRCX parasitics, an estimate)
     - this record's commit on c63165b, RTL of bc97933
     - ECO with antenna repair
     - -0.090 (extracted by OpenRCX, propagated clocks)
     - -0.169
     - +0.079, -0.038 (fast); shift +0.147, -0.158 (fast)
     - 
     - 4 router markers, 0 antenna nets
     - 
     - `eco2.rst`
   * - Metal fill, tiles along the routing and gap pieces to a target, kit's density deck on the first chip's GDS
     - GDS of 3005810 before ``finish_gds.py``, ``finish_gds.py`` of the working tree on f31cee4
     - tapeout GDS, density and filler rules
     - 
     - 
     - 
     - 
     - Metal1 to Metal5 meet their global and window densities (Metal2 37.90%, before 26.42%); 0 filler markers; Activ and GatPoly under their minimum with the narrow fill cells
     - 
     - `metal_fill.rst`
   * - Bench time, seven runs in place of twelve, against f31cee4 under the same load
     - this record's commit on f31cee4
     - RTL bench, coverage and mutants; the runs take 57.1 s for 21.9 ms simulated, against 75.8 s for 25.2 ms
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`
   * - Closure run E: edge macros split between the north and south edges, coefficient macro at the spine's west end
     - 21d375f
     - global routing, stopped while it overflowed
     - +0.488 (placement)
     - 0
     - +0.074 after the tree
     - 3,364 after 25 passes, rising
     - not run
     - die 3.423 mm square
     - `closure2.rst`
   * - Closure run F: coefficient macro on the west edge in the spine's row
     - 061f866
     - global routing and its repair
     - -0.372 (global routing's wires)
     - -1.927
     - -1.462 at the sort outputs, before their delay cells
     - 0
     - not run
     - die 3.423 mm square
     - `closure2.rst`
   * - Run F's ECO, finish and whole sign-off
     - flow of 061f866, ECO of 67f6800, supply step of 1c36ef3; sign-off on 87e4801
     - tapeout GDS and whole sign-off, extracted
     - -1.702 (slow, sign-off); recovery -1.781
     - -94.7
     - -1.207 at the sort outputs (slow), -1.256 (typical)
     - 0 (run F)
     - 0 router markers, no rule break or short; DRC clean
     - 53.3% of the core, die 3.423 mm square
     - `closure3.rst`
   * - Run G: wire and via RC matched to sign-off's extraction
     - 400194a
     - ECO (func setup -1.442 ns on sign-off's parasitics before it, -0.875 ns on its estimates after it)
     - -0.782 (global routing's wires, own session); +0.051 after global routing's repair
     - -11.393
     - -0.253 at the sort outputs, before their delay cells
     - 0
     - 13 router markers after eight passes, 12 at the pin edge of counter macros A0 and B0
     - 
     - `closure3.rst`
   * - Run G's sign-off
     - flow of 400194a, ECO of e5bf40b; sign-off on 12c6d8d
     - whole sign-off, killed by the out-of-memory killer in its DRC and LVS steps
     - +0.188 (slow, sign-off); recovery +1.725
     - 0
     - -0.009 on one endpoint (fast); sort outputs +0.076 (fast)
     - 0
     - 0 router markers; DRC and LVS not finished
     - 53.0% of the core, die 3.423 mm square
     - `closure4.rst`
   * - Run H: gated subtrees moved up the tree, sort clock gate on the sort registers' leaf
     - working tree on 12c6d8d
     - clock tree, stopped in its repair
     - 
     - 
     - 
     - 
     - 
     - 
     - `closure4.rst`
   * - Run G2: run G with the final ECO, names shared by nets and buffers
     - c1003f3
     - final ECO, finish and partial sign-off
     - +0.191 (slow, sign-off)
     - 0
     - -0.009 on the same endpoint (fast)
     - 0
     - 0 router markers; two nets without parasitics in sign-off
     - 
     - `closure4.rst`
   * - Run G3: run G with the final ECO of commit 681a3f9
     - ECO of 681a3f9; sign-off on 2db5479
     - tapeout GDS and whole sign-off: SIGNOFF OPEN, only routing's ``tool:`` row open
     - +0.192 (slow, sign-off); recovery +1.729
     - 0
     - +0.001 (fast); sort outputs +0.076 (fast)
     - 0
     - 0 router markers, no rule break or short; DRC clean; LVS pass
     - 53.0% of the core, die 3.423 mm square
     - `closure4.rst`
   * - First release run on run G3
     - 97c457c
     - ``signoff --release``: SIGNOFF FAIL on the routing check's ``tool:`` item alone, 29 passed
     - +0.192 (slow, sign-off); recovery +1.729
     - 0
     - +0.001 (fast); sort outputs +0.076 (fast)
     - 0
     - 0 router markers; DRC clean; LVS pass
     - 53.0% of the core, die 3.423 mm square
     - `release1.rst`
   * - Rebuild of run G3 from an empty build folder
     - 9b2cc56, then f3db852
     - ``make signoff`` to the tapeout GDS and the whole sign-off run; SIGNOFF OPEN, only routing's ``tool:`` row open
     - +0.192 (slow, sign-off)
     - 0
     - +0.001 (fast)
     - 0
     - 0 router markers; DRC clean; LVS pass
     - 53.0% of the core; final database equal to run G3's
     - `rebuild1.rst`
   * - Release 1.0: ``make signoff`` and the release run
     - f4509e0
     - ``make signoff`` on the rebuild's folder, every stage kept: SIGNOFF OPEN, only routing's ``tool:`` row open, every own check passed; ``signoff --release``: SIGNOFF FAIL on the routing check's ``tool:`` item alone, 29 passed
     - +0.192 (slow, sign-off); recovery +1.729
     - 0
     - +0.001 (fast); sort outputs +0.076 (fast)
     - 0
     - 0 router markers; DRC clean; LVS pass
     - 53.0% of the core; final database equal to run G3's
     - `release1_signoff.rst`
   * - Release 1.1: signal port pins on TopMetal1 (run G4), ``make signoff`` from an empty build folder and the release run
     - e6cdbde
     - ``make signoff`` to the tapeout GDS, the whole sign-off run and the own checks: SIGNOFF PASS, 29 passed, every own check passed; ``signoff --release``: SIGNOFF PASS, 30 passed; routing 6 of 6 (run G3: ``top_layer`` failed on the 66 port pins)
     - +0.192 (slow, sign-off); recovery +1.729
     - 0
     - +0.001 (fast); sort outputs +0.076 (fast)
     - 0
     - 0 router markers; DRC clean; LVS pass
     - 53.0% of the core; netlist and constraints run G3's, DEF differs in the 66 pins' layer
     - `release11.rst`
   * - Clock tree trials on release 1.1's placement (tree builder settings and eight balancing attempts)
     - c5a6172 and scratch copies before it
     - tree only
     - 
     - 
     - 
     - 
     - 
     - core registers 3.172 to 3.674 ns slow with the balancing, 2.945 to 4.493 ns without (estimates)
     - `clock_tree2.rst`
   * - Run J: the rebuilt tree, tree stage and global routing
     - c5a6172
     - global routing
     - -0.530 (slow, global routing's wires, one corner)
     - -1.010
     - -2.338 (slow, sort outputs before their delay cells)
     - 0
     - not run
     - core registers 3.237 to 4.628 ns slow after the tree stage (estimates): the SRAM step loaded the upper branches
     - `clock_tree2.rst`
   * - Run J2: slew step before the balancing, SRAM taps
     - 710409e
     - global routing
     - -0.759 (slow, global routing's wires, one corner)
     - -1.191
     - -1.014 (slow)
     - 0
     - not run
     - SRAM leads down to -0.225 ns after the second slew step
     - `clock_tree2.rst`
   * - Run J3: whole-tree branch search, wide nets split
     - 6579439
     - global routing, stopped with 4 overflows on the balancing's tap nets
     - +0.060 (tree stage, both corners)
     - 0
     - +0.080
     - 4
     - not run
     - core registers 3.262 to 3.731 ns slow (0.469 ns) and 1.492 to 1.852 ns fast (0.360 ns), SRAM leads 0.795 to 1.330 ns (estimates)
     - `clock_tree2.rst`
   * - Run J4: nearest early branch for the balancing's taps
     - f871902
     - detailed routing, before the ECOs
     - -0.845 (slow, global routing's wires, one corner)
     - -4.169
     - -0.975 (slow, sort outputs before their delay cells)
     - 0
     - 17 router markers, 60 antenna nets
     - core registers 3.266 to 3.939 ns slow (0.673 ns) and 1.503 to 1.996 ns fast (0.493 ns) at the tree stage, SRAM leads 0.768 to 1.340 ns (estimates)
     - `clock_tree2.rst`
   * - Run J4's ECOs and partial sign-off
     - 2b9f0fe, final ECO of 003f59b
     - timing and final ECOs; sign-off's parasitics, slack, clocks and electrical only: electrical FAIL (scan_en pad's core pin 1.305 ns, two buffers over 300 fF)
     - +0.102 (slow, sign-off)
     - 0
     - +0.0417 (fast, ``shift``)
     - 0
     - 0 router markers after the final ECO
     - port skew at most 0.260 ns; clock pin slew 103.1 ps typical
     - `clock_tree2.rst`
   * - Runs J5 and J6: release 1.2 build, whole sign-off
     - 2b9f0fe to the timing ECO; final ECO of 80bb251 (J5) and 06f6b81 (J6)
     - J5: whole run, electrical FAIL (one driver at 0.308 pF), ended by the kernel in LVS and DRC; J6: ``make signoff-checks``, SIGNOFF FAIL on DRC alone (M1Fil.h, 24.834% against 25% in one window), 28 passed
     - +0.367 (slow, sign-off, J6)
     - 0
     - +0.0339 (fast, J6)
     - 0
     - 0 router markers; LVS pass; DRC one density window
     - register skew 1.709 ns slow on the extracted chip, clock power 22.43 mW (release 1.1: 27.52 mW), 52.4% of the core
     - `release12.rst`
   * - Run J6 with the Metal1 fill of 3a67e6c, whole sign-off and own checks
     - 3a67e6c on run J6's database
     - tapeout GDS, ``make signoff-checks``: SIGNOFF PASS, 29 passed, every own check passed
     - +0.367 (slow, sign-off)
     - 0
     - +0.0339 (fast)
     - 0
     - 0 router markers; LVS and DRC pass; Metal1 39.51% of the chip
     - smallest 800 um Metal1 window 33.589% (before 23.203%)
     - `release12.rst`
   * - Run J7, release 1.2: ``make signoff`` from an empty build folder and the release run
     - 3a67e6c; release run on 5156833
     - final database run J6's byte for byte; whole run SIGNOFF PASS (29 passed), every own check passed; release run SIGNOFF PASS (30 passed)
     - +0.367 (slow, sign-off)
     - 0
     - +0.0339 (fast)
     - 0
     - 0 router markers; LVS and DRC pass
     - 52.4% of the core, clock power 22.43 mW
     - `release12.rst`
   * - Run K1, the repaired RTL: ``make signoff`` from an empty build folder
     - 6e659ca; c5ea154 from detailed routing on
     - tapeout GDS; whole sign-off fails the clocks check's port skew on one scan chain head (0.578 ns against 0.5)
     - +0.195 (slow, sign-off)
     - 0
     - +0.0438 (fast)
     - 0
     - 0 router markers; LVS pass; DRC not finished
     - 76,906 standard cells at placement, 304 descriptor flops added
     - `release13.rst`
   * - Run K2, release 1.3: the final ECO of a80d478 on run K1's timing ECO database, whole sign-off, own checks and the release run
     - a80d478; release run on cea5410
     - tapeout GDS; whole run SIGNOFF PASS (29 passed), clocks 16 of 16 with core_clk's port registers within 0.396 ns; release run SIGNOFF PASS (30 passed, record 21 of 21)
     - +0.1125 (slow, sign-off)
     - 0
     - +0.0438 (fast)
     - 0 (run K1)
     - 0 router markers; LVS and DRC pass; Activ 35.10%
     - 52.5% of the core, die 3,434.04 um square, clock power 23.84 mW
     - `release13.rst`
   * - Run L1, the port mend: ``make signoff`` from an empty build folder, the final ECO of 6b23add and the routing step of c8c6409
     - 61b9952; d3ffd52 from the clock tree on; 6b23add and c8c6409 for the last two steps
     - tapeout GDS; whole run SIGNOFF FAIL on the goal die_area_um2 (1.1819e+07 against at most 1.18e+07), 28 passed, LVS and DRC among them; own checks passed
     - +0.0039 (slow, sign-off)
     - 0
     - +0.0622 (fast, sign-off)
     - 0
     - 0 router markers after the routing step
     - 76,840 standard cells at placement
     - `run_l1.rst`
   * - Run L2, the floorplan within the die area goal: ``make layout`` from the floorplan of b62a690, the final ECO of 1ce4f1f
     - ee6e6cd for synthesis; b62a690 from the floorplan on; 1ce4f1f from the final ECO on
     - tapeout GDS; sign-off not run
     - +0.6808 (slow, sign-off's slack check alone)
     - 0
     - +0.0577 (fast, sign-off's slack check alone)
     - 0
     - 0 router markers after the final ECO
     - 77,024 standard cells at placement; die 3,433.14 um square
     - `run_l2.rst`
   * - Run L3, run L2 from an empty build folder: ``make layout`` on one commit, whole sign-off run, own checks, hand-off views and pinout
     - cd6f572
     - tapeout GDS, ``6_final.odb`` equal to run L2's; whole run SIGNOFF PASS (29 passed), DRC 3 of 3 in 11,255 s; own checks, hand-off and pinout passed; release run not run
     - +0.6808 (slow, sign-off)
     - 0
     - +0.0577 (fast, sign-off)
     - 0
     - 0 router markers; LVS and DRC pass; Activ 35.19%
     - 52.4% of the core, die 3,433.14 um square
     - `run_l3.rst`
