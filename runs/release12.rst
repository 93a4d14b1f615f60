Release 1.2: clock tree rebuilt
===============================

Release 1.2 gives the chip the clock tree that the specification's clocking section plans ("Clock tree"), and the ECOs that the new tree needed on the routed chip. The RTL, the floorplan, the pads and the constraints are release 1.1's. This record covers ``make signoff`` from an empty build folder on a clean checkout, the release run on the build that it left, and each row of the tree's targets before and after. The chip of this build is called run J5 below. Its stages up to the timing ECO repeat run J4's (record "Clock tree rebuilt"), and its final ECO is that of commit 80bb251.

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
