Release 1.1: signal port pins on TopMetal1
==========================================

Release 1.0 passed every sign-off check but one item: the routing check's ``top_layer``, which counts port pins as well as wires, found the 66 signal port pins on TopMetal2, where ``place_bondpad`` draws them over the bond pads. The specification keeps TopMetal2 for power, so the item was the design's and not the tool's. The bond pad cell ``bondpad_70x70`` has its one pin ``pad`` over the same 70 x 70 um on Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, under one passivation opening, so a port pin on its TopMetal1 shape is the same pad to the bond wire.

This record covers the change, two runs on a patched copy of run G3 that tried it first, ``make signoff`` from an empty build folder on a clean checkout of commit e6cdbde, and the release run on the build that it left. The chip of that build is called run G4 below: run G3's flow, stage for stage, with the signal port pins on TopMetal1. Release 1.1 is commit e6cdbde.

The change
----------

- ``flow/pads.tcl``, after ``place_bondpad``: for each port whose net is not a supply, the script finds the one ``bondpad_70x70`` on the port's net, takes the bond pad's TopMetal1 pin shape (the whole pad outline, so it holds in any orientation), checks that the port's pin is that same box, and draws the pin again on TopMetal1. It stops if a port has no bond pad, more than one, a pin elsewhere, or if fewer pins were drawn than there are signal ports. The floorplan log of the build reads ``pads: 66 signal port pins on TopMetal1 over their bond pads``. Supply ports stay on TopMetal2.
- ``signoff/pending`` is removed: its only row was the ``tool:`` row on this item.
- The floorplan check's ``power_only_top`` item, which walked every signal wire for TopMetal2, is dropped, since sign-off's routing check judges the same rule. ``make check-floorplan-final-fault`` now turns a macro to R90 in a copy of the final database, as ``make check-floorplan-fault`` does on the placed one, so the final check still has a fault case; it fails on ``orientation``, ``halo`` and ``side_by_side``.
- The hand-off reading (``make handoff``) checks in the tapeout GDS that every signal port has a label, that each label is on TopMetal1's label layer 126/25, inside a bond pad and on a TopMetal1 pin shape (126/2), and that every supply port has a label. ``make handoff-fault`` has a third case, a copy of the GDS with the label of ``ev_clk`` moved to TopMetal2 (134/25). The pinout table gains a pin layer column.
- The specification's floorplan section states the pin layers and the reason.

Trial on a patched copy of run G3
---------------------------------

Before the rebuild, the same script ran on a copy of run G3's ``6_final.odb``, and a KLayout script moved the 66 signal labels and pin shapes of run G3's tapeout GDS from TopMetal2 to TopMetal1 in a copy (66 labels, 66 pin boxes). On that copy, with commit e6cdbde:

- ``signoff run --only routing``: ``PASS routing 6 of 6 items passed, 518 s``, ``top_layer``: 0 nets above TopMetal1.
- ``signoff run --only lvs -j 4``: ``PASS lvs 27 of 27 items passed, 2330 s``; ``ports``: 0 port faults; the top compared 308,603 instances, 85,222 nets and 70 ports.
- ``signoff run --release -j 8``, 17:31 to 18:15: ``SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults``, record 21 of 21.
- The hand-off reading's new label check failed on run G3's own GDS (``FAIL GDS: port ev_clk is labelled on 134/25, not on TopMetal1 126/25``) and passed on the patched copy.

These runs judged a patched database and a patched GDS, not a build; they only showed that nothing else stood in the way. The figures below come from the build.

``make signoff`` from an empty build folder
-------------------------------------------

A clean checkout of commit e6cdbde, with ``build`` linked to an empty folder, from 16:33 machine time. The flow reached the tapeout GDS at 18:57, after 2 h 24 min: synthesis and the floorplan took 2 minutes, placement 7, the tree 14, global routing 16, detailed routing 37, the timing ECO with its parasitics 39, the final ECO with its parasitics 25, and the finish and tapeout GDS 4. Every stage ran at the thread counts of run G3 (six, and eight for the final ECO).

Each stage's log was compared with the log of the same stage in the rebuild of run G3 (record "Rebuild from an empty build folder"), leaving out paths, times and memory:

.. list-table::
   :header-rows: 1

   * - Stage
     - Against the rebuild of run G3
   * - Floorplan
     - one line more: ``pads: 66 signal port pins on TopMetal1 over their bond pads``
   * - Placement (global, repair, detailed), clock tree
     - no line differs; the scan hold repair after the tree found the same 39 endpoints (-0.454 ns) and inserted the same 49 hold buffers as in the rebuild's log
   * - Global routing
     - the router's pin access counts 25,313 shapes on TopMetal1 and 5,083 on TopMetal2, against 25,247 and 5,149: the 66 pins; no other line differs
   * - Detailed routing, timing ECO, final ECO
     - the same two shape counts in each, and no other line differs: the same violation counts in every iteration of detailed routing down to 13 markers, and the same repairs, reroutes and markers in both ECOs
   * - Final database
     - ``6_final.v`` and ``6_final.sdc`` equal run G3's byte for byte (sha256 b34f80e6... and 0810ac94...); ``6_final.def`` differs from run G3's in 66 lines, each a signal pin's ``+ LAYER TopMetal2`` that now reads ``+ LAYER TopMetal1``

So the new pin layer changed nothing that the router or the ECOs did, and there was nothing to close. The digests of run G4's files:

.. code-block:: text

   d13137f890df2f8e2d5142e3d4761bda3719eb4c904baf5c86a2a956cba832e7  6_final.odb
   b34f80e684f3fdb5ee2e9f484d4d56fd49b901540d99f917c3db3275f5256d2b  6_final.v
   0810ac940313b15874167d11e20f40b47a4399960ac60569398416c2dc863e95  6_final.sdc

The layout picture shows the signal bond pads in TopMetal1's colour and the supply pads in TopMetal2's:

.. image:: img/release11.png

The whole ``signoff`` run, ``signoff run signoff/scampi.toml -j 8 --out build/signoff/scampi --record``, went from 18:57 to 20:17 (1 h 20 min):

.. code-block:: text

   PASS  bench        12 of 12 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  routing      6 of 6 items passed, 1053 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      14 of 14 items passed, 2260 s
   PASS  power        5 of 5 items passed, 2280 s
   PASS  mutants      2 of 2 items passed, 2284 s
   PASS  lvs          27 of 27 items passed, 2396 s
   PASS  ir           2 of 2 items passed, 2427 s
   PASS  drc          3 of 3 items passed, 4780 s
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routing check, before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Run G3 (release 1.0, ``make signoff`` on commit f4509e0)
     - Run G4 (release 1.1, ``make signoff`` on commit e6cdbde)
   * - ``top_layer``
     - fail: 66 nets above TopMetal1, ``ev_clk on TopMetal2 at 105.000 1798.000 um``, ...; shape list ``port ev_clk TopMetal2 70000 1763000 140000 1833000``
     - pass: 0 nets above TopMetal1; shape list ``port ev_clk TopMetal1 70000 1763000 140000 1833000``, 66 signal ports on TopMetal1 and 4 supply ports on TopMetal2
   * - The check
     - OPEN, 5 of 6 items passed (FAIL in the release run)
     - PASS, 6 of 6 items passed, 1053 s (and in the release run)

Every other check passed too: lock, design, size, structure, crossings, placement, parasitics, corners, antenna, grid, electrical, coverage, constrained, exceptions, macros, sdc and rtl. The mutants left the four known survivors (22, 24, 25 and 109), and 105 was proved equivalent. The bench's runs took 27.8 s in all (``rtl_simulation_s``), under the 40 s that sign-off asks for, and the check gave no note on its time; the machine ran only this run then. The ``runs/signoff.csv`` that ``--record`` wrote equals the committed one line for line (``git status`` of the checkout was clean after the run): power 48.642 mW, setup slack +0.19161 ns, hold slack +0.001368 ns, wire length 7,294,304 um, so it is not committed again.

The own checks of ``make signoff-checks`` followed, from 20:17 to 20:39, and each gave run G3's figures:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cts-reports-final``
     - pass: core tree 2.180 to 5.130 ns at the slow corner (skew 2.950 ns), 0.985 to 2.392 ns at the fast (1.407 ns); event port hold +0.932 ns slow; sort port hold +0.764 ns slow; SRAM leads +0.369 to +1.440 ns; clock pin slew up to 0.139 ns; largest clock net fanout 8
   * - ``make scan-shift``, ``make scan-shift-fault``
     - pass: each of the four chains delivers its marker after 2,568 cycles; the cut chain 2 fails alone
   * - ``make xcheck``, ``make xcheck-fault``
     - pass; the register without reset fails (``rd_valid`` unknown)
   * - ``make power-windows``
     - pass: workload 55.1 mW, clear 52.1 mW (0.95), BIST 48.5 mW (0.88); 62.5, 59.4 and 55.7 mW with the pads (estimates at the typical corner)
   * - ``make current-density``, ``make current-density-fault``
     - pass: 1,609,526 segments and vias, worst 40.4% of the DC limit (Metal1); the four faults fail
   * - ``make check-tm2``, ``make check-tm2-fault``
     - pass: 0 violations among 454 TopMetal2 parts wider than 5 um; the three faults fail
   * - ``make check-floorplan-final``, ``make check-floorplan-final-fault``
     - pass, every item; the copy with ``u_core.u_hist_ctrl.u_hist_bank0.u_count_a.u_macro`` turned to R90 fails on ``orientation`` (and on ``halo`` and ``side_by_side``)

``make signoff-checks`` printed ``signoff-checks: every check passed``, and ``make signoff`` ended with exit status 0 at 20:39, 4 h 6 min after its start.

The release run
---------------

A first attempt, ``signoff run signoff/scampi.toml -D variant=base --release -j 7 --out build/signoff/release`` on a copy of the build folder (the same ``6_final.odb`` and tapeout GDS by sha256), started at 19:37, once the whole run's LVS had passed and only its DRC was left. It was started with ``oom_score_adj`` 1000, so that the kernel would end it rather than the whole run if memory ran out. At 19:49, in its gate-level runs, the kernel ended it (``Out of memory: Killed process ... (python3) ... anon-rss:22323096kB ... oom_score_adj:1000``), and the whole run went on unharmed. As in release 1.0, two sign-off runs do not fit beside each other in 47 GB, even with one of them in DRC alone.

The release run then ran on the same copy, ``signoff run signoff/scampi.toml -D variant=base --release -j 12 --out build/signoff/release``, from 20:17, when the whole run had ended, to 20:57 (40 min), beside the own checks of ``make signoff`` for its first 22 minutes:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 96 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 235 s
   PASS  gatesim      14 of 14 items passed, 847 s
   PASS  power        5 of 5 items passed, 973 s
   PASS  routing      6 of 6 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1917 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          27 of 27 items passed, 2417 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, structure, placement, antenna, grid, crossings, equiv, parasitics, electrical, corners, macros, coverage, constrained, sdc, exceptions and rtl. The record check passed on the committed ``runs/signoff.csv`` (21 of 21 items), so the release run's figures are run G3's. The mutants left the same four survivors. The bench's runs took 28.9 s. The release run's DRC leaves out the kit's extra rules on a design of over 10,000 cells; the whole run of ``make signoff`` ran them and passed.

``make supply-figures`` on the whole run's IR folder gave run G3's lines (VDD 3.890 mV, 0.324% at peak and 0.405% at 1.25 times peak; VSS 0.283% and 0.354%; Metal1 40.4%), and drop maps equal byte for byte to ``runs/img/supply_g3_vdd.png`` and ``runs/img/supply_g3_vss.png``.

Hand-off views and pinout
-------------------------

``make handoff`` on commit 2502280, on a copy of the build folder with the parasitics of the whole run, built the 12 views and read each back. The GDS lines:

.. code-block:: text

   handoff_read: GDS .../scampi_chip.gds: top scampi_chip, 3422.88 x 3422.88 um, seal ring on the die edge, 1172893 fill shapes from Activ to TopMetal2
   handoff_read: GDS: 66 signal ports with 66 labels, each on TopMetal1 126/25 over a TopMetal1 pin inside one of 86 bond pads; 4 supply ports with 22 labels on 126/25, 134/25
   handoff_read: LEF .../scampi_chip.lef: macro scampi_chip, outline 3422.88 x 3422.88 um, 70 pins, 68 of them labelled on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   handoff_read: PASS GDS and LEF
   handoff: PASS every view read back, listed in .../views/manifest.txt

The supply ports carry labels on TopMetal1 too, on the core ring's and straps' TopMetal1 shapes, which are part of their pins. ``make handoff-fault`` passed its three cases: the cut SPEF (``syntax error`` at line 1,864,642), the abstract without ``rd_ready``, and the GDS with ``ev_clk`` labelled on TopMetal2 (``FAIL GDS: port ev_clk is labelled on 134/25, not on TopMetal1 126/25``). ``make pinout PINOUT_COMMIT=e6cdbde`` on run G4's database wrote ``doc/pinout.rst`` again, with the new pin layer column (TopMetal1 for the 66 signal pads, TopMetal2 for the 20 supply pads) and the new database digest; the coordinates are unchanged. ``make pinout-fault`` passed.

Not run
-------

- ``.ci/run`` on commit e6cdbde itself: it ran on commit 2502280, which adds the specification's text, the pinout fix and the hand-off recipe to it (``ci: 2 passed, 0 failed``), on a clean clone with an empty home.
- No timing exception, limit or check was changed for this release; the sign-off limits are the locked ones.
