Release notes
=============

After release 1.3
-----------------

The RTL on main mends the readout and sort ports at the start of a soft reset (commit 61b9952, design review F4). Its first chip, run L1, failed sign-off on one goal, the die area (3,437.82 um square, over the limit of 1.18e+07 um2) (run record "Run L1: ports at a soft reset"). The floorplan of commit b62a690 keeps the die within the goal, and run L2 lays the chip out again from it (run record "Run L2: the floorplan within the die area goal"). Run L3 rebuilt run L2's chip byte for byte from an empty build folder on commit cd6f572, and its whole ``signoff`` run with ``--record`` ended ``SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (run record "Run L3: run L2 from an empty build folder, and its sign-off run"). The release run has not been run on it, so it is not a release.

What will change for you against release 1.3:

- Either soft reset clears ``rd_valid`` and ``rd_last`` at once, and they are low at the pins within 15 ns of the ``ev_clk`` edge that opens the reset's first cycle. Release 1.3 transferred up to four more words of the aborted drain.
- The sort port gives no decision from the first cycle of the core soft reset. Release 1.3 could give one in that cycle.
- The scan chains have 2,645, 2,644, 2,645 and 2,644 flops, where release 1.3 has 2,644 in each, because the readout port's reset synchronizer adds two flops.
- The die is 3,433.14 um square on run L2's floorplan (3,434.04 um), so every bond pad's coordinates will move. ``doc/pinout.rst`` still gives release 1.3's, until it is made from a signed-off chip.
- The interface now says what BIST_FAIL reads while BIST runs: it is cleared when BIST is accepted, and a macro's bit is set as soon as a fault in it is found, as release 1.3's chip already does.

Release 1.3
-----------

Release 1.3 is commit cea5410, and the chip is signed off. Run K2's whole ``signoff`` run with ``--record`` ended ``SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and the release run, ``signoff run signoff/scampi.toml --release`` on the build that it left, in a checkout of commit cea5410, ended ``SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (run record "Release 1.3: RTL repairs"). The chip was laid out again from synthesis with release 1.2's flow, floorplan, pads and constraints (run K1), and its final ECO moved two scan chain heads to clock leaves near the core mean (commit a80d478, run K2). The chip has not been rebuilt from an empty build folder on one commit.

What changed for you (figures in brackets are release 1.2's):

- A HIST_DESC write served while an event's bins are formed gives the old or the new value of each field. Release 1.2 could count the event in a bin that neither value gives.
- A DRAIN during the readout soft reset is refused with BUSY and FLAGS.DRAIN_REFUSED. Release 1.2 answered OK and never ran it. A SWAP there is accepted, as before.
- A COMMAND write with more than one bit set anywhere in the word is answered ERROR. Release 1.2 carried out a write with one listed and one unlisted bit.
- The die is 3,434.04 um square (3,422.88 um), so every bond pad's coordinates in ``doc/pinout.rst`` moved. Pad order, sides, cells and pin layers are release 1.2's.
- The netlist is new, so integration must use the new hand-off views. Each scan chain has 2,644 flops (2,568), with two lockup latches as before, so a scan test program must shift 76 more cycles.
- Power on the workload is 44.98 mW at the typical corner (43.5 mW), of which the clock takes 23.84 mW (22.43 mW). These are estimates.
- Setup slack is +0.1125 ns at the slow corner (+0.367 ns). The smallest hold slack is +0.0438 ns at the fast corner, in both modes (+0.0339 ns).
- Sort output hold is +0.096 ns at the fast corner (+0.133 ns), and event port hold +0.439 ns slow and +0.906 ns fast.

Figures of release 1.3, from run K2's whole sign-off run, its own checks and ``make supply-figures`` on its build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, func
     - +0.1125 ns
   * - Hold, fast corner, func and shift
     - +0.0438 ns
   * - Sort output hold, fast corner
     - +0.096 ns
   * - Recovery, slow corner; removal, fast corner
     - +2.956 ns; +0.905 ns
   * - Port registers of core_clk from the mean, slow corner
     - within 0.396 ns (limit 0.5 ns)
   * - Power at the typical corner, workload; clock
     - 44.98 mW; 23.84 mW (estimates)
   * - Static drop at peak; at 1.25 times peak
     - 0.246%; 0.308% (estimates)
   * - DRC and LVS
     - no counted marker; every pin on its net
   * - Utilization of the core
     - 52.5%

What you should know before you use the chip:

- The clock tree misses its own targets on the extracted chip: register skew is 1.345 ns at the slow corner (target 0.5 ns), the worst insertion 3.884 ns (3.7 ns), five counter macros lead their driving registers by 0.375 to 0.731 ns (0.8 ns), and the readout and SPI trees' means sit +0.177 and -0.575 ns from the core's (0.15 ns). Timing is met at every corner in both modes despite this.
- Hold inside the chip is met by 0.0438 ns at the fast corner, under the 0.050 ns that the tree plan aims at.
- Activ covers 35.10% of the chip against the kit's minimum of 35%.
- Up to four words of an aborted drain can still be transferred at the first ``rd_clk`` edges of a soft reset, as in release 1.2, and the sort port can show a decision in the first cycle of the core soft reset. The RTL of commit 61b9952 mends both.
- Power, drop and current density are estimates at the typical corner, from a simulation without cell delays.
- Views for chip integration come from ``make handoff`` on the release's database. None of them is in the repository.

Release 1.2
-----------

Release 1.2 is commit 5156833, and the chip is signed off. ``make signoff`` from an empty build folder on a clean checkout of commit 3a67e6c ended without error: its whole ``signoff`` run ended ``SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every own check passed. The release run, ``signoff run signoff/scampi.toml --release`` on the build that it left, in a checkout of commit 5156833, which adds that run's ``runs/signoff.csv`` and changes only documents, ended ``SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (run record "Release 1.2: clock tree rebuilt"). Its RTL carries the faults that release 1.3 repairs (design review F1 to F3).

The RTL, the floorplan, the pads, the pinout's coordinates and the constraints are release 1.1's. What changed is the clock tree and the ECOs that the new tree needed, as the specification's clocking section plans, and the Metal1 fill.

What changed for you (figures in brackets are release 1.1's):

- Function, ports, pads and pin layers are release 1.1's. ``doc/pinout.rst`` changed only in its header, which names the new database.
- The netlist is new: the clock tree, the reset buffer trees and the ECOs' buffers and delay cells differ, so integration must use the new hand-off views.
- Power on the workload is 43.5 mW at the typical corner (release 1.1: 48.6 mW), of which the clock takes 22.43 mW (27.52 mW). These are estimates.
- Setup slack is +0.367 ns at the slow corner (+0.192 ns). The smallest hold slack is +0.0339 ns at the fast corner, in both modes (+0.0014 ns).
- Sort output hold is +0.133 ns at the fast corner (+0.076 ns), and event port hold +0.600 ns slow and +1.006 ns fast.
- The tapeout GDS carries more Metal1 fill: it now enters the filler cells between their rails. Metal1 covers 39.51% of the chip.

Figures of release 1.2, from the whole sign-off runs on its database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, func
     - +0.367 ns
   * - Hold, fast corner, func and shift
     - +0.0339 ns
   * - Sort output hold, fast corner
     - +0.133 ns
   * - Recovery, slow corner; removal, fast corner
     - +4.568 ns; +0.660 ns
   * - Power at the typical corner, workload; clock
     - 43.5 mW; 22.43 mW (estimates)
   * - Static drop at peak
     - 0.300% (estimate)
   * - DRC and LVS
     - no counted marker; every pin on its net
   * - Utilization of the core
     - 52.4%

What you should know before you use the chip:

- The clock tree misses four of its own targets on the extracted chip. Register skew is 1.709 ns at the slow corner (target 0.5 ns), and the worst insertion 4.236 ns (3.7 ns). Five counter macros lead their driving registers by 0.259 to 0.612 ns (0.8 ns), and the readout and SPI trees' means sit +0.348 and -0.391 ns from the core's (0.15 ns). Timing is met at every corner in both modes despite this.
- Hold inside the chip is met by 0.0339 ns at the fast corner, under the 0.050 ns that the tree plan aims at.
- Activ covers 35.33% of the chip against the kit's minimum of 35%.
- Power, drop and current density are estimates at the typical corner, from a simulation without cell delays.
- Views for chip integration come from ``make handoff`` on the release's database. None of them is in the repository.

You can rebuild the chip from the repository alone. ``make signoff`` from an empty build folder on commit 3a67e6c writes the final database ``6_final.odb`` with sha256 d74a3b8bc7f69ca16cb0a8ea58d431b120d65d52b81332957f9f5f1a649871ac. The tapeout GDS's own sha256 differs at each write, since the file carries the time at which it was written.

Release 1.1
-----------

Release 1.1 is commit e6cdbde, and the chip is signed off. Its chip is run G4: run G3's flow, stage for stage, with each of the 66 signal port pins drawn on the TopMetal1 shape of its bond pad instead of on TopMetal2. The specification keeps TopMetal2 for power, and sign-off's routing check counts port pins as well as wires; release 1.0 failed that one item.

``make signoff`` from an empty build folder on a clean checkout of commit e6cdbde ended without error: its whole ``signoff`` run ended ``SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every own check passed. The release run, ``signoff run signoff/scampi.toml --release`` on a copy of the build that it left, ended ``SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (run record "Release 1.1: signal port pins on TopMetal1").

What changed for you:

- The bond pads, their openings, the pad cells and the pinout's coordinates are those of release 1.0. The bond wire lands on the same pad.
- In the database, the LEF abstract and the GDS labels, each signal port's pin is on TopMetal1 (label layer 126/25) over its bond pad, and each supply port's pin on TopMetal2 as before. ``doc/pinout.rst`` gives each pad's pin layer. A tool that looks for the signal labels on TopMetal2 must now look on TopMetal1.
- The netlist, the constraints and the timing are release 1.0's: ``6_final.v`` and ``6_final.sdc`` are run G3's byte for byte, and the figures of release 1.0 below hold for release 1.1: the record that the whole run wrote equals release 1.0's line for line, and the release run's record check passed on it.
- The final database's sha256 is d13137f890df2f8e2d5142e3d4761bda3719eb4c904baf5c86a2a956cba832e7. ``make signoff`` from an empty build folder on commit e6cdbde rebuilds it.

The cautions of release 1.0 below still apply: hold at the fast corner is met by 0.001 ns, four SRAMs lead their driving registers by less than 0.8 ns, and power, drop and current density are estimates.

Release 1.0
-----------

Release 1.0 is commit f4509e0. Its chip is run G3: the second floorplan, 3,422.88 um square, built with the measured wire and via RC, its timing ECO and its final ECO on sign-off's parasitics. The tapeout GDS carries the kit's seal ring and the project's fill.

The chip is not signed off. ``make signoff`` on commit f4509e0 ended without error: its whole ``signoff`` run ended ``SIGNOFF OPEN scampi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record``, and every own check passed. The release run, ``signoff run signoff/scampi.toml --release`` on a copy of the build that it left, ended ``SIGNOFF FAIL scampi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults``. Every check passed except the routing check, whose one failing item counts the 66 port pins over the bond pads as signal routing on TopMetal2. That item is listed in ``signoff/pending`` with a ``tool:`` reason, and the release bars allow nothing pending. The project's own check finds no signal wire or via on TopMetal2 in the routed database. The item was the design's, since the check counts port pins as the specification's layer rule does; release 1.1 draws those pins on TopMetal1.

Release 1.0 was first marked on commit 97c457c, with a release run on run G3's build folder that ended the same way. No ``make signoff`` was run on that commit, and its final ECO ran at six threads where run G3's ran at eight, so it would not rebuild run G3. The mark now stands on commit f4509e0, whose ``make signoff`` rebuilds run G3 and is the run that these notes give (run record "Release 1.0: make signoff and the release run on one commit").

Figures of release 1.0 on run G3, from the sign-off run of ``make signoff`` and the release run on commit f4509e0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, func
     - +0.192 ns
   * - Hold, fast corner, func and shift
     - +0.001 ns
   * - Sort output hold, fast corner
     - +0.076 ns
   * - Recovery, slow corner
     - +1.729 ns
   * - Power at the typical corner, workload
     - 48.6 mW (estimate)
   * - Static drop, VDD and VSS, at peak
     - 0.32% and 0.28% (estimates)
   * - DRC and LVS
     - no counted marker; every pin on its net
   * - Utilization of the core
     - 53.0%

What you should know before you use the chip:

- Hold inside the chip is met by 0.001 ns at the fast corner, and the sort outputs are held 0.076 ns beyond their output delays there. Keep the traces of ``sort_clk`` and the sort outputs matched.
- Four of the 13 SRAMs lead their driving registers by less than the 0.8 ns that the design review asks for at the slow corner. Hold at every macro pin passes.
- Power, drop and current density are estimates at the typical corner, from a simulation without cell delays.
- Views for chip integration come from ``make handoff`` on the release's database. None of them is in the repository.

You can rebuild the chip from the repository alone. ``make signoff`` from an empty build folder on a commit from f3db852, whose final ECO runs at the eight threads of run G3's, up to the last before e6cdbde (which draws the port pins on TopMetal1), writes a final database equal to run G3's byte for byte (``6_final.odb``, sha256 7d9f16c63157e1ed8e322c79c6cc3a2deb7456f8a38d8fc5e2eebc8b12555d5f), as the run record "Rebuild from an empty build folder" shows. Commit f4509e0 differs from commit f3db852 in the bench's reset tests, the wording of the pending routing row and the documents, and in nothing else that the flow reads. The tapeout GDS's own sha256 differs at each write, because the file carries the time at which it was written.

The README lists every open item, the run record "Release 1.0: make signoff and the release run on one commit" gives the runs of this release, and the run record "Release 1.0" the first release run, the bench fix that went in ahead of it, and what was not run then.
