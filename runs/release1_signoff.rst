Release 1.0: make signoff and the release run on one commit
===========================================================

Release 1.0 was first marked on commit 97c457c, whose release run used run G3's build folder (record "Release 1.0"). ``make signoff`` had not been run on that commit, and it would not rebuild run G3, because its final ECO ran at six threads where run G3's ran at eight. This record covers ``make signoff`` on commit f4509e0, the first commit whose ``make signoff`` rebuilds run G3 with the bench as it now stands, and the release run of ``signoff`` on the build that it left. Release 1.0 is now marked on commit f4509e0.

``make signoff``
----------------

A clean checkout of commit f4509e0, with ``build`` linked to the folder of the rebuild from an empty build folder (record "Rebuild from an empty build folder", commit f3db852), from 12:49 machine time. Between commits f3db852 and f4509e0 only the bench, the documents and the wording of the pending routing row changed, so every stage digest kept its stage:

.. code-block:: text

   stage_state: synth unchanged, kept
   ...
   stage_state: finish unchanged, kept
   layout: parasitics in build/signoff/eco-final-parasitics come from this 5_4_eco.odb, kept

The stage recipes still ran the steps that the flow's own make rules do not skip: the scan hold repair after the clock tree (``[INFO RSZ-0033] No hold violations found``, no cell moved, ``4_cts.odb`` written again), the tree and timing reports, the finish reports, and the GDS merge and the tapeout GDS with seal ring and fill. This took 17 minutes. The final database ``6_final.odb`` is unchanged, sha256 7d9f16c63157e1ed8e322c79c6cc3a2deb7456f8a38d8fc5e2eebc8b12555d5f. The tapeout GDS has a new sha256 (1816c1bf...), because a GDS file carries the time at which it was written in its library and cell headers (``BGNLIB`` and ``BGNSTR`` read 2026-12-27 13:06:38 in this one). So the GDS digest that the rebuild record gives cannot be compared between two writes.

The whole ``signoff`` run with ``--record`` went from 13:06 to 15:08 (2 h 2 min) and ended as run G3's and the rebuild's had:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 200 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 495 s
   PASS  gatesim      14 of 14 items passed, 1711 s
   PASS  power        5 of 5 items passed, 1831 s
   OPEN  routing      5 of 6 items passed, 1850 s
           fail top_layer: 66 nets above TopMetal1: ev_clk on TopMetal2 at 105.000 1798.000 um, ...
   PASS  ir           2 of 2 items passed, 2115 s
   PASS  mutants      2 of 2 items passed, 2550 s
   PASS  lvs          27 of 27 items passed, 3677 s
   PASS  drc          3 of 3 items passed, 7304 s
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF OPEN scampi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too: lock, design, size, structure, crossings, coverage, placement, antenna, parasitics, electrical, grid, corners, constrained, exceptions, sdc, macros and rtl. The mutants left the four known survivors (22, 24, 25 and 109), and 105 was proved equivalent. The ``runs/signoff.csv`` that ``--record`` wrote equals the committed one line for line (power 48.642 mW, setup slack +0.19161 ns, hold slack +0.001368 ns, 48,920 timed endpoints), so it is not committed again. The bench's runs took 52 s in all, with the bench of commit 2027f7e, against the 40 s that sign-off asks for (a note, not a failed item).

The own checks of ``make signoff-checks`` followed:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cts-reports-final``
     - pass: core tree 2.180 to 5.130 ns at the slow corner (skew 2.950 ns), 0.985 to 2.392 ns at the fast (1.407 ns); event port hold +0.932 ns slow, +1.145 ns fast; sort port hold +0.764 ns slow, +0.076 ns fast; SRAM leads +0.369 to +1.440 ns; clock pin slew up to 0.139 ns; largest clock net fanout 8
   * - ``make scan-shift``, ``make scan-shift-fault``
     - pass: each of the four chains delivers its marker after 2,568 cycles; the cut chain 2 fails alone
   * - ``make xcheck``, ``make xcheck-fault``
     - pass: no control output unknown after reset; the register without reset fails (``rd_valid`` unknown)
   * - ``make power-windows``
     - pass: core power 55.1 mW in the workload window, counter clear 52.1 mW (0.95 times), BIST 48.5 mW (0.88 times); 62.5, 59.4 and 55.7 mW with the pads (estimates at the typical corner)
   * - ``make current-density``, ``make current-density-fault``
     - pass: 1,609,526 segments and vias, worst 40.4% of the DC limit at 1.25 times peak, in a cell's Metal1 pin at (1335.09, 2029.55) um; the four faults fail
   * - ``make check-tm2``, ``make check-tm2-fault``
     - pass: 0 violations among 454 TopMetal2 parts wider than 5 um; the three faults fail
   * - ``make check-floorplan-final``, ``make check-floorplan-final-fault``
     - pass: supply pads on every side, four chains of 2,568 flops with none outside, 0 signal paths and vias on TopMetal2 in 84,174 routed signal nets; the copy with one TopMetal2 path fails

``make signoff-checks`` printed ``signoff-checks: every check passed``, and ``make signoff`` ended with exit status 0 at 15:36, 2 h 47 min after its start. Every figure equals run G3's and the rebuild's.

``make supply-figures`` on this run's IR folder then gave the lines that the record "Release 1.0" gives for run G3 (VDD 3.890 mV, 0.324% at peak and 0.405% at 1.25 times peak; VSS 0.283% and 0.354%; Metal1 40.4%; the west VSS pad 15.82 mA), and drop maps equal byte for byte to the pictures of the integration notes.

The release run
---------------

A first release run, ``signoff run signoff/scampi.toml -D variant=base --release -j 6 --out build/signoff/release``, started at 13:14 beside the sign-off run of ``make signoff``, on a copy of its build folder taken after the layout steps (the same ``6_final.odb`` and tapeout GDS, by sha256). Its checks passed up to ``grid`` at 792 s. At 13:39 the kernel ended its ``signoff`` process (``Out of memory: Killed process 21585 (python3) ... anon-rss:17830124kB``): each sign-off run holds about 17 GB, and the two with their DRC and LVS tools did not fit in the machine's 47 GB. Two sign-off runs cannot run side by side on this machine.

After the sign-off run of ``make signoff`` had ended, ``signoff run signoff/scampi.toml -D variant=base --release -j 12 --out build/signoff/release`` ran on the copy of the build folder, from 15:08 to 15:59 (51 min), beside the own checks of ``make signoff`` for its first 28 minutes. The release bars hold every check to its limit with nothing pending, so the row of ``signoff/pending`` fails instead of standing open:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 184 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 277 s
   PASS  gatesim      14 of 14 items passed, 948 s
   PASS  power        5 of 5 items passed, 1272 s
   FAIL  routing      5 of 6 items passed, 1422 s
           fail top_layer: 66 nets above TopMetal1: ev_clk on TopMetal2 at 105.000 1798.000 um, ...
   PASS  mutants      2 of 2 items passed, 1487 s
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 2412 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          27 of 27 items passed, 3002 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL scampi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, structure, placement, antenna, crossings, grid, equiv, coverage, parasitics, electrical, corners, macros, constrained, clocks, sdc, exceptions and rtl. The record check passed on the committed ``runs/signoff.csv`` (21 of 21 items), so the release run's figures are run G3's: setup +0.192 ns at the slow corner, hold +0.001 ns at the fast corner, power 48.6 mW, no wire on TopMetal2 and 0 router markers. The mutants left the same four survivors, and 105 was proved equivalent. The release run's DRC leaves out the kit's extra rules on a design of over 10,000 cells, which is why it took 40 minutes; the whole run of ``make signoff`` ran them and passed (7,304 s). The verdict is the one that the first release run gave on commit 97c457c, and it stands on the routing check's ``tool:`` row alone.

Hand-off views and pinout
-------------------------

``make handoff HANDOFF_PARASITICS=$PWD/build/signoff/release/parasitics`` on the copy of the build folder, with the parasitics that the first release run had extracted before it was ended, built the 12 views and read each back:

.. code-block:: text

   handoff_read: PASS slow_1p08V_125C func
   handoff_read: PASS typ_1p20V_25C func
   handoff_read: PASS fast_1p32V_m40C func
   handoff_read: PASS slow_1p08V_125C shift
   handoff_read: GDS .../scampi_chip.gds: top scampi_chip, 3422.88 x 3422.88 um, seal ring on the die edge, 1172893 fill shapes from Activ to TopMetal2
   handoff_read: LEF .../scampi_chip.lef: macro scampi_chip, outline 3422.88 x 3422.88 um, 70 pins on 86 bond pad labels, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   handoff: PASS every view read back, listed in .../views/manifest.txt

``make handoff-fault`` passed: the SPEF cut in half fails to read (``syntax error`` at line 1,864,642) and the abstract without ``rd_ready`` fails against the netlist. ``make pinout PINOUT_COMMIT=2db5479`` wrote ``doc/pinout.rst`` again, equal to the committed page byte for byte (86 pads, 66 signal and 20 supply), and ``make pinout-fault`` passed.

Not run
-------

- ``make signoff`` from an empty build folder on commit f4509e0 itself: the flow's inputs are those of commit f3db852, whose rebuild from an empty folder is the record "Rebuild from an empty build folder".
