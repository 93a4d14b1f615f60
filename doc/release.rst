Release notes
=============

Release 1.0
-----------

Release 1.0 is commit f4509e0. Its chip is run G3: the second floorplan, 3,422.88 um square, built with the measured wire and via RC, its timing ECO and its final ECO on sign-off's parasitics. The tapeout GDS carries the kit's seal ring and the project's fill.

The chip is not signed off. ``make signoff`` on commit f4509e0 ended without error: its whole ``signoff`` run ended ``SIGNOFF OPEN scampi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record``, and every own check passed. The release run, ``signoff run signoff/scampi.toml --release`` on a copy of the build that it left, ended ``SIGNOFF FAIL scampi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults``. Every check passed except the routing check, whose one failing item counts the 66 port pins over the bond pads as signal routing on TopMetal2. That item is listed in ``signoff/pending`` with a ``tool:`` reason, and the release bars allow nothing pending. The project's own check finds no signal wire or via on TopMetal2 in the routed database.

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

You can rebuild the chip from the repository alone. ``make signoff`` from an empty build folder on commit f3db852 or later, whose final ECO runs at the eight threads of run G3's, writes a final database equal to run G3's byte for byte (``6_final.odb``, sha256 7d9f16c63157e1ed8e322c79c6cc3a2deb7456f8a38d8fc5e2eebc8b12555d5f), as the run record "Rebuild from an empty build folder" shows. Commit f4509e0 differs from commit f3db852 in the bench's reset tests, the wording of the pending routing row and the documents, and in nothing else that the flow reads. The tapeout GDS's own sha256 differs at each write, because the file carries the time at which it was written.

The README lists every open item, the run record "Release 1.0: make signoff and the release run on one commit" gives the runs of this release, and the run record "Release 1.0" the first release run, the bench fix that went in ahead of it, and what was not run then.
