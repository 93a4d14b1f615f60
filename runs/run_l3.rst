Run L3: run L2 from an empty build folder, and its sign-off run
===============================================================

Run L2 laid the mended RTL out from the floorplan of commit b62a690 and reached the tapeout GDS, but its build folder was not kept, and its stages had run on three commits (run record "Run L2: the floorplan within the die area goal"). Run L3 is ``make layout`` from an empty build folder on one commit, cd6f572, followed by the whole ``signoff`` run with ``--record``, the project's own checks, and the hand-off views, the pinout and the supply figures on its build.

The layout
----------

``make layout FLOW_THREADS=14 ECO_FINAL_THREADS=14 ECO_ROUTE_THREADS=14`` ran from 06:29 to 10:29 in a clean checkout of commit cd6f572 with ``build`` linked to an empty folder, at run L2's thread counts, with no other run beside it. Commit cd6f572 differs from commit 1ce4f1f, on which run L2's last stages ran, only in documents.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Synthesis and floorplan
     - 06:31
     - core 2,710.08 x 2,710.26 um, 5,646 sites by 717 rows, die 3,433.14 um square, as in run L2
   * - Placement
     - 06:49
     - setup +0.095 ns slow on placement estimates
   * - Clock tree
     - 07:20
     - 10,369 core registers from 3.310 to 3.888 ns at the slow corner on estimates (skew 0.578 ns); sort port registers -0.177 to +0.335 ns from the core mean, as in run L2
   * - Global routing and repair
     - 07:48
     - 0 overflow, 20.42% of the resources
   * - Detailed routing
     - 08:31
     - 0 violations after 34,111 in the first pass, 7.51 m of wire; 70 nets over the antenna rule, which the timing ECO repairs
   * - Timing ECO with its parasitics
     - 09:25
     - func setup +0.656 ns slow; hold before -1.161 ns slow and -0.687 ns fast at 26 endpoints, after +0.096 ns slow and -0.168 ns fast at 7 endpoints; shift hold +0.050 ns fast; 311 nets routed again; as in run L2
   * - Final ECO with its parasitics
     - 10:16
     - ``sort_tag[7]`` moved 206 um, ``sort_left`` and ``sort_right`` given a clock buffer each, core_clk's port registers then within -0.327 ns of the mean; 40 register clock pins given a buffer; 853 delay cells for hold (846 and 7); setup +0.699 ns slow and hold +0.084 ns fast on its own view; 2,005 nets routed again, 0 router markers, 0 nets over the antenna rule
   * - Routing step, finish and tapeout GDS
     - 10:29
     - 0 router markers after the final ECO, so nothing to route

``6_final.odb`` has sha256 73d610cb6b14944094f12b34204e69bf5077b65aa2834bd666a4f682bb56b290, run L2's byte for byte, so run L3's chip is run L2's, and run L2's layout picture (``runs/img/run_l2.png``) shows it. ``6_final.v`` has sha256 34ed96e6f69e658e984ad5794f2d7dd65316283d78cf7a5317f7044c8461679d. Every figure above equals run L2's record.

The final ECO's hold patch
--------------------------

The final ECO gives a delay cell to every endpoint that its hold repair, at a margin of 0.08 ns, leaves under 0.12 ns at any corner on its own view, where setup keeps over 1.0 ns. On this chip its first patch gave 846 endpoints a cell, where run L1's gave 3. Read from ``5_6_eco_final.log``:

- 640 of the 853 endpoints are the scan data pins (``SCD``) of scan flops, 155 are data pins (``D``), and 58 are SRAM inputs (``A_DIN``, ``A_BM``, ``A_ADDR``). By unit: the register file 378, ``scale`` 170, ``event_in`` 73, ``readout`` 34, the SPI unit 24, and the rest 174.
- Their hold slacks were 0.052 to 0.120 ns, and 843 of them 0.080 ns or more: above the repair's margin and under the patch's. The repair does not touch such an endpoint, and the patch gives it a cell.
- The kit's scan flops check hold on ``SCD`` with no condition on the scan enable, so the ECO's view times every chain link in ``func``, though ``scan_en`` is held at 0 there. A chain link is a flop's output straight to the next flop's ``SCD``, so its hold slack is the clock skew between the two and little more.

So the count follows how many chain links and short paths fall between 0.08 and 0.12 ns, which the tree sets; why run L1's tree left only 3 there was not read. The cells cost area and power but no timing: setup stays +0.699 ns at the slow corner on the ECO's view.

The whole sign-off run
----------------------

``signoff run signoff/scampi.toml -D variant=base -j 14 --out build/signoff/scampi --record``, the whole run that ``make signoff-checks`` makes, began at 10:30 in the same checkout. It ended at 13:38 with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 257 s
           note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    7 of 7 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  electrical   19 of 19 items passed, 455 s
   PASS  slack        36 of 36 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 629 s
   PASS  gatesim      16 of 16 items passed, 1824 s
   PASS  routing      6 of 6 items passed, 2388 s
   PASS  power        5 of 5 items passed, 2676 s
   PASS  mutants      2 of 2 items passed, 3058 s
   PASS  rtl          6 of 6 items passed, 3159 s
   PASS  ir           2 of 2 items passed, 3217 s
   PASS  lvs          26 of 26 items passed, 5566 s
   PASS  drc          3 of 3 items passed, 11255 s
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Design, size, structure, placement, antenna, grid, coverage, macros, parasitics, corners, constrained, exceptions and sdc passed as well. The mutants left the survivors 22, 24, 25 and 109, as before. The slack check's reports read setup +0.6808 ns at the slow corner in ``func``, and hold +0.0577 ns in ``func`` and +0.0749 ns in ``shift`` at the fast corner. The goals passed, the die area among them (``die_area_um2=1.1786e+07``), and the run's figures read ``power_mw=44.41`` (an estimate at the typical corner). DRC's groups began at 11:20; the main rules, the density rules (Activ 35.19%, Metal1 39.51% of the chip) and the extra groups 1 to 5 had ended with 0 errors each by 12:45, and the extra group 0 alone ran to about 13:38, over two hours (run K2's took about 91 minutes), with the own checks and the hand-off beside it in its first hour. The run wrote its 19 figures to ``runs/signoff.csv``, which is now run L3's record. Run L3's chip is signed off. The bench's runs took 88 s together, over the 40 s that the bench aims at; sign-off noted it and passed the bench. It ran with the run's other checks fourteen at a time, before the own checks began.

The own checks
--------------

The project's own checks, the steps of ``make signoff-checks`` in its order, ran beside the whole run from 10:41, once its parasitics were written; ``make current-density`` waited for its IR check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make cts-reports-final``
     - core registers 2.582 to 3.359 ns at the slow corner (skew 0.776 ns) and 1.119 to 1.518 ns at the fast (0.399 ns); port registers from the core_clk mean at the slow corner: event -0.151 to +0.177 ns, sort -0.352 to +0.209 ns, scan -0.305 to +0.080 ns; readout registers' mean 3.462 ns and SPI registers' 2.617 ns at the slow corner; event port hold +1.075 ns slow and +1.197 ns fast; sort port hold +0.624 ns slow and +0.061 ns fast; SRAM leads +0.564 to +1.106 ns slow; clock pin slew up to 0.132 ns slow; largest clock net fanout 8
   * - ``make sort-port-check``, fault case
     - 66 slacks within 5 ps of one-corner sessions, worst difference 0.0000 ns; the session without the data checks fails the comparison (66 of 66 slacks apart, worst 4.3061 ns)
   * - ``make readout-reset-bound``, fault case
     - latest fall of ``rd_valid`` or ``rd_last`` 11.951 ns after the opening ``ev_clk`` edge at the slow corner, 6.983 ns typical and 4.502 ns fast, against 15 ns, each from the readout soft reset bit; against 1 ns the slow corner fails
   * - ``make scan-shift``, fault case
     - chains of 2,645, 2,644, 2,645 and 2,644 flops each deliver their marker after exactly their length; the cut chain 2 alone fails
   * - ``make xcheck``, fault case
     - no control output unknown after reset; the register without reset fails on ``rd_valid``
   * - ``make power-windows``
     - workload 50.1 mW, counter clear 48.0 mW (0.96 times), BIST 43.9 mW (0.88 times); 57.5, 55.3 and 51.1 mW with the pads (estimates at the typical corner)
   * - ``make current-density``, fault cases
     - 1,586,977 segments and vias, worst 31.8% of the DC limit at 1.25 times the measured currents, on Metal1, against 70%; the overload, the unreadable line and the layer without a limit fail, and the relieved case passes
   * - ``make check-tm2``, fault case
     - 0 violations among 455 TopMetal2 parts wider than 5 um; the three faults fail
   * - ``make check-floorplan-final``, fault case
     - every item passes, scan chains 2,645 2,644 2,645 2,644 flops, 10,578 flops in chains; the copy with ``u_hist_bank0.u_count_a.u_macro`` turned to R90 fails on ``orientation``, ``halo`` and ``side_by_side``

The loop ended at 11:41 with no check failed. The whole run's figures for the same items are those of its clocks and slack checks above; the own checks read the chip on the whole run's parasitics.

Hand-off views, pinout and supply figures
-----------------------------------------

``make handoff handoff-fault``, ``make pinout pinout-fault`` and ``make supply-figures supply-figures-fault`` ran in the same checkout on run L3's build, with the parasitics of its whole run, beside it from 10:45. The hand-off built the 12 views and read each back:

.. code-block:: text

   handoff_read: GDS .../build/handoff/views/scampi_chip.gds: top scampi_chip, 3433.14 x 3433.14 um, seal ring on the die edge, 1233813 fill shapes from Activ to TopMetal2
   handoff_read: GDS: 66 signal ports with 66 labels, each on TopMetal1 126/25 over a TopMetal1 pin inside one of 86 bond pads; 4 supply ports with 22 labels on 126/25, 134/25
   handoff_read: PASS GDS and LEF
   handoff: PASS every view read back, listed in .../build/handoff/views/manifest.txt

Each timing view was read with the netlist (84,833 instances, 66 ports), its corner's SPEF (118 unannotated drivers, none with a load), the constraints and the Liberty model (91 timing arc sets), and passed at the three corners in ``func`` and at the slow corner in ``shift``. The cut SPEF, the abstract without ``rd_ready`` and the GDS with ``ev_clk`` labelled on TopMetal2 each failed, as they must.

``make pinout`` wrote the pinout table from the final database (sha256 73d610cb...) to a file outside the checkout. Against release 1.3's table, pad order, names, sides, cells, kinds and pin layers are the same, and the coordinates of 61 pads moved, since the die is 3,433.14 um square against 3,434.04 um. ``make pinout-fault`` refused the swapped pads, the missing VSS pad and the count.

``make supply-figures`` reads the whole run's ``report.json``, which the run writes only at its end, so it and its fault case failed on the missing file (``supply_figures: FAIL .../build/signoff/scampi/report.json is missing``); after the whole run ended, ``make supply-figures`` ran again at 13:45 on its IR folder and passed (estimates at the typical corner, with the workload's activity, 44.41 mW in all and 37.1 mW in the core):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at peak
     - At 1.25 times peak
     - Worst place
   * - VDD
     - 2.876 mV, 0.240%
     - 3.595 mV, 0.300%
     - ``clkbuf_3_7_0_core_ev_clk`` (1647.60, 2309.07) um
   * - VSS
     - 2.585 mV, 0.215%
     - 3.231 mV, 0.269%
     - ``clkbuf_leaf_703_core_ev_clk_regs`` (1374.68, 983.10) um

The worst current density at 1.25 times peak is 31.8% of the technology LEF's limit, in a Metal1 rail of VDD 0.26 um wide at (404.32, 1477.86) um, against 70%. The west VSS pad carries the most current, 17.59 mA at 1.25 times peak. ``make supply-figures-fault`` was not run again after the whole run ended, and the drop maps were not committed.

Not run
-------

- ``make supply-figures-fault`` after the whole run ended.
- The release run, ``signoff run signoff/scampi.toml --release``, which compares the whole run's figures with a committed ``runs/signoff.csv``.
- ``doc/pinout.rst`` was written from run L3's database but not committed; it keeps release 1.3's coordinates until the chip is released.
