Release 1.2: clock tree rebuilt
===============================

Release 1.2 gives the chip the clock tree that the specification's clocking section plans ("Clock tree"), and the ECOs that the new tree needed on the routed chip. The RTL, the floorplan, the pads and the constraints are release 1.1's. This record covers the release build (runs J5 and J6), the Metal1 fill that run J6's DRC asked for, ``make signoff`` from an empty build folder on a clean checkout of commit 3a67e6c (run J7), the release run, and each row of the tree's targets before and after. Release 1.2 is commit 5156833, on which the release run ran; its flow is that of commit 3a67e6c, from which ``make signoff`` built the chip. Run J5's stages up to the timing ECO repeat run J4's (record "Clock tree rebuilt"), and its final ECO is that of commit 80bb251.

What changed since release 1.1
------------------------------

The tree stage (run record "Clock tree rebuilt" gives each step and its trials):

- ``CTS_ARGS``: repeaters 300 um apart, ``sg13g2_buf_8`` leaves of at most eight registers, no dummy loads, gates and SRAMs clustered four within 100 um.
- ``flow/reset_tree.tcl`` before the tree: a buffer tree for each synchronized reset, found by structure.
- ``flow/tree_balance.tcl``: nets of more than eight sinks split, the target at the 75th percentile, the free tree delayed at its root, late gates and leaves hung from the nearest early branch through tap repeaters, early ones delayed, the last far registers moved to a nearby leaf of the same gate.
- ``flow/sort_clock.tcl``: the forwarded clock's gate on the sort registers' leaf nearest the ``sort_clk`` pad (design review C12).
- ``flow/sram_clock_lead.tcl``: the SRAMs' lead through ``sg13g2_buf_16`` taps, judged over every driving register.
- The slew step before and after the balancing, leaving SRAM clock pins alone.

The ECOs:

- Both ECOs time the sort port by data checks from the ``sort_clk`` pin (``flow/sort_port.tcl``, design review C15).
- The final ECO reads sign-off's parasitics again after each repair round and estimates new nets at 1.3 and 1.4 ohm/um.
- The final ECO adds a delay cell ahead of the pad of each sort output still under 0.08 ns of hold (commit 8001a8f), a delay cell at each endpoint that the repair leaves under 0.12 ns on sign-off's parasitics where setup keeps over 1.0 ns (commits 003f59b and 80bb251), the next stronger cell for a driver over its capacitance limit (commit 1bdb43a), and an ``sg13g2_buf_16`` beside a pad's core-side output over its limits (commit 80bb251). Run J4's ECOs showed the fault behind each of these (run record "Clock tree rebuilt", "Run J4's ECOs").

Reports: ``make cts-reports(-final)`` gives a line for the core registers with the SRAMs left out, and ``make sort-port-check`` and its fault case are among the own checks.

The build
---------

``make signoff`` began on a clean checkout of commit 2b9f0fe with ``build`` linked to an empty folder, at 02:44 machine time, at the thread counts of run J4 (six, and eight for the final ECO). Synthesis and the floorplan took 2 minutes, placement 6, the tree 13, global routing 25, detailed routing 43, the timing ECO with its parasitics 60. Every stage log up to detailed routing equals run J4's apart from paths, times and memory, and the timing ECO's log lines equal run J4's line for line, so the chip up to the timing ECO is run J4's.

While the build ran, run J4's ECOs (run record "Clock tree rebuilt", "Run J4's ECOs") showed the faults that commits 8001a8f, 003f59b, 1bdb43a and 80bb251 answer, in the final ECO alone. The build's checkout was brought to each of the first three before its final ECO began, and its final ECO ran on commit 1bdb43a. That chip would have failed sign-off on the scan_en pad's slew, so the run was stopped at 05:55, the checkout brought to commit 80bb251, and ``make signoff`` started again at 05:56. It kept every stage through the timing ECO by its digest, ran the flow's always-run steps again, and ran the final ECO, the finish and the tapeout GDS on commit 80bb251 (run J5). This is not a build from an empty folder on one commit: the stages up to the timing ECO ran on commit 2b9f0fe, and their inputs are the same in every later commit.

Run J5's whole sign-off run (``--record``, from 06:52) passed every check that it finished, bench, equivalence, gate-level simulation, power, routing, IR, mutants, slack and clocks among them, and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 189 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  gatesim      14 of 14 items passed, 917 s
   PASS  routing      6 of 6 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1829 s

The two failed items were one pin in each mode, ``place27798/X`` at 0.308 pF against 0.300 pF at the slow corner, a net that the final ECO's hold patch had changed and that the ECO had read at 0.29 pF on its estimate. At 07:25, during LVS and DRC, the kernel ended that run for want of memory (``Out of memory: Killed process ... (python3) ... anon-rss:17068292kB ... oom_score_adj:800``), beside the final ECO of run J6 below, which had been started with the run's processes marked to go first. Its LVS, DRC and record were not reached. Of the own checks that followed before the run was stopped, ``make cts-reports-final`` and ``make sort-port-check`` (66 slacks within 5 ps) passed on run J5.

Commit 06f6b81 resizes each driver within a tenth of its capacitance limit. Run J6 is run J5's build folder, copied with its stages and parasitics but without its sign-off run, on a clean checkout of commit 06f6b81: ``make eco-final`` (every stage through the timing ECO kept by its digest, the final ECO's parasitics kept as those of the same timing ECO database), then ``make finish gds-final``, from 07:02 to 07:46. Its final ECO resized 32 drivers, added 8 sort delay cells and 729 endpoint delay cells, buffered the scan_en pad, routed 1,838 nets again and ended with 0 router markers after two antenna rounds, reading setup +0.350 ns slow and hold +0.120 ns fast on its own view. ``make signoff-checks`` on run J6 began at 07:46.

Run J6's tapeout GDS (``make layout-picture``):

.. image:: img/run_j6.png
   :width: 400

Run J6's sign-off
-----------------

``make signoff-checks`` on run J6 ran ``signoff run signoff/scampi.toml -D variant=base -j 8 --out build/signoff/scampi --record`` from 07:46 to 09:15 (1 h 29 min), with no other sign-off run beside it:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  antenna      1 of 1 items passed, 225 s
   PASS  clocks       16 of 16 items passed, 320 s
   PASS  gatesim      14 of 14 items passed, 1126 s
   PASS  power        5 of 5 items passed, 1136 s
   PASS  routing      6 of 6 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1763 s
   PASS  lvs          27 of 27 items passed, 2678 s
   FAIL  drc          3 of 4 items passed, 5095 s
           fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in scampi_chip
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scampi (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too: lock, design, size, structure, crossings, placement, parasitics, corners, grid, coverage, macros, constrained, sdc, exceptions, rtl and goals. Run J6's first tapeout GDS was therefore not signed off. The density deck's report gives the window from (400, 400) to (1200, 1200) um with 158,935 um2 of Metal1 and its fill, 24.834% against 25%, 1,065 um2 short. The fill step (``flow/finish_gds.py``) placed the same Metal1 fill as on release 1.1's chip (94,097 tiles and 2,309 gap pieces, 0.022 mm2), whose sign-off passed this rule; in this window it is the cells and wires of the new tree and ECOs that carry less Metal1. The gap fill aims each 108 um bin at 40% of the area that may take fill, counting only the metal in that area, so it does not see a window that the cells leave short. Not done: the fix (a higher Metal1 target for the gap fill, or a target set per 800 um window of the whole layer), a new tapeout GDS, and sign-off's DRC on it; the release run was not started, since the whole run failed. The ``runs/signoff.csv`` that ``--record`` wrote in the build's checkout is not committed: the committed one stays release 1.1's record.

The bench's runs took 34.9 s (``rtl_simulation_s``), under the 40 s asked for. The mutants left the four known survivors (22, 24, 25 and 109). Sign-off's figures for run J6: power 43.5 mW (release 1.1: 48.6 mW), setup slack +0.367 ns (+0.192 ns), hold slack +0.0339 ns (+0.0014 ns), wire 7.85 m (7.29 m), 84,010 placed cells (84,739), utilization 52.4% (53.0%), IR drop 0.300% (0.324%), 0 router violations.

The own checks of ``make signoff-checks`` followed on run J6. Those read before this record was written: ``make cts-reports-final`` (figures below), ``make sort-port-check`` (66 slacks within 5 ps, worst difference 0.0000 ns) and its fault case, ``make scan-shift`` (every chain delivers its marker after exactly its length) and its fault case (the cut chain 2 fails alone), ``make xcheck`` and its fault case, ``make power-windows`` (workload 49.1 mW, clear 47.2 mW, BIST 43.0 mW; 56.5, 54.5 and 50.2 mW with the pads; estimates at the typical corner), ``make current-density`` (worst 35.7% of the DC limit) and its three fault cases all passed. The TopMetal2 spacing and final floorplan checks were still running and are not recorded here.

The tree's targets
------------------

Each row gives release 1.1's final chip (run G4, whose figures are run G3's) and run J6's final chip. The project's figures come from ``make cts-reports-final`` with sign-off's parasitics (for release 1.1 with the register line added, on commit e6cdbde's database), the sign-off figures from each whole run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Run J6
     - Target
   * - ``core_clk`` skew over register clock pins, SRAMs left out, slow corner
     - 1.999 ns (3.131 to 5.130 ns); 2.950 ns with the SRAMs
     - 1.709 ns (2.527 to 4.236 ns), 0.778 ns at the fast corner; 99% of the registers within 2.717 to 3.320 ns; 2.453 ns with the SRAMs
     - at most 0.5 ns: **not met**
   * - ``core_clk`` insertion delay, worst register
     - 5.130 ns slow, 2.392 ns fast
     - 4.236 ns slow, 1.906 ns fast
     - at most 3.7 ns slow (**not met**), 1.95 ns fast (met)
   * - SRAM lead over driving registers, slow corner
     - +0.369 to +1.440 ns, four macros under 0.8 ns
     - +0.259 to +1.236 ns, five counter macros under 0.8 ns (bank 3 set B 0.259, bank 0 set B 0.357, bank 2 set B 0.423, bank 1 set B 0.606, bank 2 set A 0.612); 211 hold delay cells at macro inputs
     - at least 0.8 ns on every macro: **not met**
   * - event port hold, slow / fast
     - +0.932 / +1.145 ns
     - +0.600 / +1.006 ns (setup +2.344 / +2.934 ns)
     - met at both: met
   * - sort port hold, slow / fast
     - +0.764 / +0.076 ns
     - +0.748 / +0.133 ns (setup +3.051 / +4.570 ns)
     - met at both: met
   * - smallest hold slack in sign-off, every corner and mode
     - +0.0014 ns (fast, ``shift``)
     - +0.0339 ns (fast, in both modes: register file descriptor 8 to descriptor 2 through a scan input, captured behind a clock pin buffer of the final ECO); +0.0419 ns in ``shift`` from the SPI unit's ``hold_address[15]``
     - at least +0.050 ns: **not met**
   * - ``clock_power_mw`` in sign-off's power check, same workload
     - 27.52 mW
     - 22.43 mW
     - lower: met
   * - readout and SPI trees' mean arrival against the core's (``make cts-reports-final``)
     - slow: ``rd_clk`` +0.412 ns, ``spi_clk`` -0.302 ns
     - slow: ``rd_clk`` +0.348 ns, ``spi_clk`` -0.391 ns; fast: +0.032 and -0.199 ns; sign-off's ``shift`` arrivals 2.743 ns slow and 1.218 ns fast (release 1.1: 3.452 and 1.534 ns), scan hold met
     - within 0.15 ns: **not met**
   * - clock pin slew (sign-off, typical corner) and clock net fanout
     - 139 ps slow (report), fanout 8
     - 102.1 ps typical (sign-off), 137 ps slow (report), fanout 8
     - at most 150 ps, fanout 8: met

The arrival map shows run J6's core registers at the slow corner on sign-off's parasitics, from blue at 2.5 ns through green to red at 4.0 ns, with the SRAMs in grey (``make tree-map TREE_MAP_STAGE=6_final REPORT_PARASITICS=...``):

.. image:: img/tree_j6.png
   :width: 340

Why the tree missed its targets on the extracted chip
-----------------------------------------------------

The balancing works on the placement's estimates, and on run J4's tree stage it left the registers from 3.266 to 3.939 ns (0.673 ns). The extraction of the routed chip moves branches by different amounts. The registers' mean went from 3.455 ns on the tree stage's estimates to 2.912 ns on the extracted chip. For counter macro bank 3 set B, the path from the pin to the macro's clock read 2.735 ns on the estimates and 2.651 ns extracted: the pad's buffer 0.22 ns faster, but one 400 um tap wire of the SRAM step (``sram_tap_44`` to ``sram_tap_45``) 0.195 ns slower than its estimate. So the register tree, with many short wires that the stage-wide 2.49 ohm/um reads slow, gained about 0.5 ns, while the long tap wires of the SRAM step and of late branches gained little or lost. The SRAM leads shrank by that difference, and the few registers hung through long taps became the late ones: 26 registers lie more than 0.5 ns after the mean, and the latest two at 4.236 ns. The readout and SPI root delays, set on the same estimates, moved the same way. Three well-founded attempts at the balancing (runs J3 and J4, and the trial on run J4's bare tree, record "Clock tree rebuilt") all judged the tree on these estimates. The next step is to calibrate the tree stage's clock wire resistance by net length against run J6's extraction (about 1.4 ohm/um on nets over 150 um), or to balance again on the timing ECO's extraction by moving taps, before the skew, insertion and lead targets can be judged.

The smallest hold slack sits behind one of the final ECO's 40 clock pin buffers, whose input net the ECO reads on its estimate: sign-off puts that capture clock 0.18 ns later than the ECO's view. The ``shift`` path from the SPI unit is repaired only by the timing ECO, since the final ECO times ``func`` alone.

The Metal1 fill
---------------

Run J6's low window lies in the logic west of the macros, where the rows carry many filler cells. The fill step kept every cell whole, filler cells too, so Metal1 fill could go only where no cell stands: a KLayout reading of run J6's tapeout GDS, with 800 um windows at 100 um steps and the windows along the top and right edges, found the smallest window at 23.203% (at (300, 500) um), 28 windows under 25% that the deck's 400 um grid does not meet, and the chip's Metal1 at 35.15% against the 35% of M1.j. Commit 3a67e6c opens the filler cells (``sg13g2_fill_*``, 227,605 on this chip) to Metal1 fill. They hold no device and no Metal1 but the supply rails; the rails count as drawn metal, the fill keeps the kit's 0.42 um off them and Metal1's 1.0 um cell clearance off the cells beside them, which also keeps it 1.0 um from any transistor (M1Fil.d), and the gap fill then aims these bins at the same 40%. On run J6's routed GDS the step placed 94,276 Metal1 tiles and 61,567 of 128,090 gap pieces (0.531 mm2, against 2,309 pieces and 0.022 mm2 before); the same reading then gave the smallest window at 33.589% and the chip's Metal1 at 39.51%. The other layers' fill is unchanged.

``make gds-final`` and ``make signoff-checks`` then ran on run J6's build folder on a checkout of commit 3a67e6c, from 10:26 to 12:19 (the whole run ended at 11:59), beside run J7's flow stages. The whole run with ``--record`` ended:

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 1021 s
   PASS  power        5 of 5 items passed, 1070 s
   PASS  routing      6 of 6 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  lvs          27 of 27 items passed, 2704 s
   PASS  drc          3 of 3 items passed, 5404 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench, crossings, equiv, placement, parasitics, electrical, slack, antenna, corners, clocks, constrained, sdc, exceptions, grid, coverage, macros, rtl and goals. The density deck's log gives Metal1 at 39.51% of the chip (35% to 60%), Metal2 38.16%, Metal3 48.48%, Metal4 49.72%, Metal5 48.95%, TopMetal1 42.76%, and Activ 35.33% against its minimum of 35%, a margin of 0.33 points that this change did not touch. The record's figures are those of the first run J6 sign-off above (setup +0.366675 ns, hold +0.033894 ns, power 43.5451 mW, wire 7.84763 m), and this ``runs/signoff.csv`` is the one committed with this record. Every own check of ``make signoff-checks`` passed again, each fault case failing as it must: the tree reports, the sort port check (66 slacks within 5 ps), scan shift, xcheck, power windows (49.1, 47.2 and 43.0 mW, estimates), current density (35.7%), the TopMetal2 spacing check (0 violations) and the final floorplan check.

Run J7: ``make signoff`` from an empty build folder
-------------------------------------------------

``make signoff`` began at 10:25 on a clean checkout of commit 3a67e6c with ``build`` linked to an empty folder, at six threads and eight for the final ECO, beside the sign-off above for its first two hours. Its ``6_final.odb`` and ``6_final.v`` are run J6's byte for byte (sha256 d74a3b8bc7f69ca1... and 5e09a408cbb7c6ae...), and ``strmcmp`` finds no difference between its tapeout GDS and the one of the sign-off above; the two files differ only in the dates of their BGNLIB record and 385 BGNSTR records. The stage logs compared, of the floorplan, global and detailed placement, the tree, global and detailed routing, the fill cells, both ECOs and the final report, equal run J6's apart from lines of time, memory and paths and the sha1 of the global routing database. The global routing database differs from run J5's by its sha1 but equals run J4's; the detailed routing database equals both. Its whole sign-off run, ``signoff run signoff/scampi.toml -D variant=base -j 8 --out build/signoff/scampi --record``, ran from 14:03 to 15:31, with no other sign-off run beside it:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 99 s
   PASS  gatesim      14 of 14 items passed, 1027 s
   PASS  routing      6 of 6 items passed, 1059 s
   PASS  power        5 of 5 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1528 s
   PASS  lvs          27 of 27 items passed, 2417 s
   PASS  drc          3 of 3 items passed, 4934 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, crossings, equiv, placement, antenna, parasitics, slack, corners, coverage, electrical, grid, clocks, constrained, sdc, exceptions, macros, rtl and goals. The ``runs/signoff.csv`` that it wrote equals the one committed from run J6's sign-off above line for line. Its power figures equal run J6's (43.5451 mW, clock 22.43 mW); the bench's runs took 28.7 s.

Its layout picture (``make layout-picture``) equals run J6's above byte for byte, since the picture does not draw the fill. Every figure in its ``report.json`` equals that of run J6's second sign-off, apart from the bench's run time (28.7 s against 29.1 s). The own checks followed, and ``make signoff`` ended with exit status 0 at 15:53, 5 h 27 min after it began, beside other runs for most of that time. Every own check passed and each fault case failed as it must: ``make cts-reports-final`` (its ``report_clocks`` lines equal run J6's line for line), the sort port check (66 slacks within 5 ps), scan shift, xcheck, power windows (49.1, 47.2 and 43.0 mW; 56.5, 54.5 and 50.2 mW with the pads; estimates), current density (35.7%), the TopMetal2 spacing check and the final floorplan check.

The release run
---------------

The release run, ``signoff run signoff/scampi.toml -D variant=base --release -j 10 --out build/signoff/release``, ran in run J7's checkout brought to commit 5156833, which adds run J6's ``runs/signoff.csv`` (equal to run J7's) and changes only documents, on the build folder that ``make signoff`` left, from 15:32 to 16:15 (43 min), beside the own checks of ``make signoff`` for its first 21 minutes:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 145 s
   PASS  slack        36 of 36 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 400 s
   PASS  gatesim      14 of 14 items passed, 770 s
   PASS  power        5 of 5 items passed, 1075 s
   PASS  routing      6 of 6 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 2044 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          27 of 27 items passed, 2551 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, structure, crossings, equiv, placement, antenna, parasitics, corners, coverage, electrical, grid, constrained, sdc, exceptions, macros, rtl and goals. The record check passed on the committed ``runs/signoff.csv`` (21 of 21 items). The mutants left the same four survivors (22, 24, 25 and 109). The bench's runs took 38.9 s beside the own checks, under the 40 s asked for. The release run's DRC leaves out the kit's extra rules on a design of over 10,000 cells; the whole runs on runs J6 and J7 ran them and passed. **Release 1.2 is signed off:** ``make signoff`` from an empty build folder on commit 3a67e6c ended with exit status 0, its whole run with ``--record`` ended SIGNOFF PASS, every own check passed, and the release run passed on the build that it left. Its chip still misses the tree plan's skew, slow insertion, SRAM lead, hold margin and readout and SPI mean targets, as the table above gives.

Hand-off views and pinout
-------------------------

``make handoff handoff-fault`` and ``make pinout pinout-fault`` ran on commit 3a67e6c on run J6's build folder with its second sign-off's parasitics, from 15:01 to 15:05. The database is run J7's byte for byte. The hand-off built the 12 views and read each back:

.. code-block:: text

   handoff_read: GDS ...: top scampi_chip, 3422.88 x 3422.88 um, seal ring on the die edge, 1219071 fill shapes from Activ to TopMetal2
   handoff_read: GDS: 66 signal ports with 66 labels, each on TopMetal1 126/25 over a TopMetal1 pin inside one of 86 bond pads; 4 supply ports with 22 labels on 126/25, 134/25
   handoff_read: PASS GDS and LEF
   handoff: PASS every view read back, listed in .../build/handoff/views/manifest.txt

Each timing view was read with the netlist (84,175 instances, 66 ports), its corner's SPEF (162 unannotated drivers, none with a load), the constraints and the Liberty model (91 timing arc sets), and passed at the three corners in ``func`` and at the slow corner in ``shift``. The cut SPEF, the abstract without ``rd_ready`` and the GDS with ``ev_clk`` labelled on TopMetal2 each failed, as they must. ``make pinout`` wrote ``doc/pinout.rst``, which differs from release 1.1's only in its header, the database's sha256 and commit; ``make pinout-fault`` refused the swapped pads, the missing VSS pad and the count.

Not run
-------

- ``make supply-figures`` and the drop maps on release 1.2's chip; sign-off's IR check gives the worst static drop, 0.300%.
- A fourth attempt at the tree's missed targets: the calibration of the tree stage's clock wires by length, or balancing on the timing ECO's extraction, is not started.
