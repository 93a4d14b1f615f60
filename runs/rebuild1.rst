Rebuild from an empty build folder
==================================

Release 1.0 (run G3) was built stage by stage in one build folder, over several commits and flow variants. This record covers ``make signoff`` from an empty build folder on a clean checkout, which rebuilds the chip from committed files alone, and compares every stage with the figures recorded for runs G and G3.

The run
-------

``make signoff`` in a clean checkout of commit 9b2cc56, with ``build`` linked to an empty folder, from 05:41 machine time. At 06:14, in global routing, it was stopped and started again on commit f3db852, which runs the final ECO at eight threads, the count at which run G3's final ECO routed (every other stage runs at six). Commit f3db852 changes nothing else that the flow reads, and the stage digests kept synthesis, floorplan, placement and the clock tree from the first start. The flow reached the tapeout GDS at 09:12, and the whole ``signoff`` run with ``--record`` began at once.

.. list-table:: Stage figures, the rebuild against runs G and G3
   :header-rows: 1

   * - Stage
     - Runs G and G3, as recorded
     - Rebuild
   * - Synthesis
     - 57,948 ``logic_cells``
     - 57,948 ``logic_cells``, 118,761 cells, 1,445,930 um2 of standard cells
   * - Placement, setup (func, shift)
     - +0.049 ns, +4.789 ns
     - +0.049 ns, +4.789 ns
   * - Tree, core skew at the slow corner
     - 2.983 ns (insertion 3.120 to 6.103 ns)
     - 2.983 ns (insertion 3.120 to 6.103 ns)
   * - Global routing
     - 0 overflow, 19.86%; 258 and 7 diodes
     - 0 overflow, 19.86%; 258 and 7 diodes, 0 antenna nets
   * - Detailed routing
     - 13 markers, 71 antenna nets
     - 13 markers, 71 antenna nets
   * - Timing ECO
     - func setup -1.442 ns before and -0.875 ns after, 270 nets routed again, 0 markers, antenna nets 4 then 0
     - the same lines
   * - Final ECO
     - 21 clock pin buffers, ``net35099`` in 3 branches, hold +0.080 ns fast on its estimates, 178 nets routed again, 0 markers, 0 antenna nets
     - the same lines
   * - ``make check-floorplan-final``
     - 53.0%, cells 1.475 mm2, die 3,422.88 um square, 0 signal paths on TopMetal2 in 84,174 nets
     - 53.0%, cells 1,474,810 um2, die 3,422.88 um square, 0 signal paths on TopMetal2 in 84,174 nets
   * - ``make layout-picture``
     - ``runs/img/closure4_g3.png``
     - the same file, byte for byte

Every figure that the records give for run G and run G3 came out the same. The final database is run G3's, byte for byte: its sha256 is the one that the pinout page gives for run G3's ``6_final.odb`` (``7d9f16c6...``). No other digest of run G3's files was kept. These are the rebuild's, for the next one. The GDS digest cannot be compared between two writes, because a GDS file carries the time at which it was written in its library and cell headers; ``make signoff`` of commit f4509e0 on this build wrote the same database with a GDS of another digest (record "Release 1.0: make signoff and the release run on one commit"):

.. code-block:: text

   7d9f16c63157e1ed8e322c79c6cc3a2deb7456f8a38d8fc5e2eebc8b12555d5f  6_final.odb
   b34f80e684f3fdb5ee2e9f484d4d56fd49b901540d99f917c3db3275f5256d2b  6_final.v
   fdc54ccfd9b683cc440614e9cd9ec7d88f7404fc8a83252b053c19299fa07918  6_final.def
   0810ac940313b15874167d11e20f40b47a4399960ac60569398416c2dc863e95  6_final.sdc
   2855f6300c6e1a62c336e2151bc25c3d4e3e7c0f6a9e757ad1d5ee7d9809a674  6_final.spef
   a531411b5fe617b3b12e4ea47a42c35135cb335176e8a60eb9849b14c1c857e1  scampi_chip.gds

By the flow's logs, synthesis and the floorplan took 2 minutes, placement 11, the tree 15, global routing 24 (after the restart), detailed routing 56, the timing ECO 51 and the final ECO 29, with the finish, the GDS and sign-off's parasitics between them, 3 h 31 min in all to the tapeout GDS.

Sign-off of the rebuild
-----------------------

``make signoff`` went on into ``signoff run signoff/scampi.toml -j 8 --out build/signoff/scampi --record`` at 09:13. The checks ended as on run G3:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 164 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  gatesim      14 of 14 items passed, 1537 s
   PASS  power        5 of 5 items passed, 1739 s
   OPEN  routing      5 of 6 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 2059 s
   PASS  mutants      2 of 2 items passed, 2507 s
   PASS  lvs          27 of 27 items passed, 4078 s
   PASS  drc          3 of 3 items passed, 8773 s
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF OPEN scampi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Routing's one failing item is ``top_layer`` on the 66 port pins over the bond pads, the ``tool:`` row, so that row was tried again here with signoff 1.6d and stands. The mutants gave the four known survivors (22, 24, 25 and 109), and 105 was proved equivalent. The run ended at 11:40, after 2 h 27 min, and the ``runs/signoff.csv`` that its ``--record`` wrote equals the committed one from run G3's whole run line for line (power 48.642 mW, setup slack +0.19161 ns, hold slack +0.001368 ns), so it is not committed again.

The project's own checks of ``make signoff-checks`` run after the sign-off run. They were also run by hand on the rebuild from 10:09, beside the sign-off run, one after another with the same targets, and gave the same lines both times. ``make signoff`` then ended at 11:59 with ``signoff-checks: every check passed`` and exit status 0, 6 h 18 min after its first start:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cts-reports-final``
     - pass: core tree 2.180 to 5.130 ns at the slow corner (skew 2.950 ns), 1.407 ns at the fast; event port hold +0.932 ns slow, +1.145 ns fast; SRAM leads from +0.369 ns; clock pin slew up to 0.139 ns; largest clock net fanout 8
   * - ``make scan-shift``, ``make scan-shift-fault``
     - pass; the cut chain fails
   * - ``make xcheck``, ``make xcheck-fault``
     - pass; the register without reset fails
   * - ``make power-windows``
     - pass: workload 55.1 mW, clear 52.1 mW (0.95), BIST 48.5 mW (0.88), estimates at the typical corner
   * - ``make current-density``, ``make current-density-fault``
     - pass: worst 40.4% of the DC limit at 1.25 times peak, in a cell's Metal1 pin at (1335.09, 2029.55) um; the four faults fail
   * - ``make check-tm2``, ``make check-tm2-fault``
     - pass: 0 violations; the three faults fail
   * - ``make check-floorplan-final``, ``make check-floorplan-final-fault``
     - pass; the TopMetal2 path fails

Each figure equals run G3's.
