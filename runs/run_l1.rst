Run L1: ports at a soft reset
=============================

The RTL after release 1.3 mends the readout and sort ports at the start of a soft reset (design review F4), with a bench test that fails on release 1.3's RTL, and run L1 lays the chip out again from synthesis with release 1.3's flow, floorplan, pads and constraints. This record covers the mend, the test, run L1 from an empty build folder, the router markers that its ECOs left at the counter macros' pin edge, and the routing step after the final ECO that removed them.

The fault
---------

Release 1.3's readout port learned of either soft reset only through the flush request, a ``core_clk`` level that rises one cycle after the reset bit and reaches ``rd_clk`` through a two-flop synchronizer. ``rd_valid`` fell only at the ``rd_clk`` edge after the synchronizer's output rose, so with a held drain and ``rd_ready`` raised just before the reset, the port transferred 3 or 4 words of the aborted drain after the ``ev_clk`` edge that opens the reset's first cycle: 4 when the first ``rd_clk`` edge came up to 8 ns after it, 3 from 10.5 ns on, with either reset. The sort port registers took the core soft reset at the edge after that one, so a decision due in the reset's first cycle was still shown. The interface described the readout fault as "``rd_valid`` is low, after a soft reset from 4 ``rd_clk`` cycles after its start", and the README and the release notes said "up to three words".

The mend
--------

Commit 61b9952 changes four RTL files, the constraints, the crossing list and the reset tree step:

- ``readout``: ``rd_valid`` and ``rd_last`` take a reset of their own, asserted at once by ``rst_n`` or either soft reset bit and released through a new two-flop reset synchronizer in ``rd_clk`` (``u_rd_port_reset``). In test mode it is ``rst_n`` alone. The flush handshake and the Gray read pointer are unchanged, and words taken from the FIFO while the port's reset holds ``rd_valid`` low are dropped as in a flush.
- ``sort_unit``, ``regfile``, ``scampi_core``: the sort port registers also clear on the CONTROL write that starts the core soft reset, so they are low from its first cycle.
- ``func.sdc``: the path from the two soft reset bits to the port's reset synchronizer has ``set_max_delay 5.0 -ignore_clock_latency`` and no hold check.
- ``signoff/scampi_flow.toml``: the crossing is listed as a reset scheme in ``func``.
- ``flow/reset_tree.tcl``: a clock may now have more than one reset synchronizer. The chip reset's tree is built for the one with the most reset pins, and the port's synchronizer, with two reset pins, is left as synthesis built it.

``make readout-reset-bound`` (commit 158a87f) reads the latest fall of the two flags at their pins after the ``ev_clk`` edge, through the clear arcs of the synchronizer and the port registers, which OpenSTA leaves out unless ``sta_preset_clear_arcs_enabled`` is set, at each corner in a session of its own on sign-off's parasitics, against the interface's 15 ns.

The test
--------

Commit d3ffd52 adds ``reset_ports``, which runs after ``reset_readout`` in the same simulation (specification, Test plan). With it, the run on release 1.3's RTL (commit cea5410) ended with 18 errors, among them:

.. code-block:: text

   BENCH ERROR [reset_ports] at 1315395.0 ns: core reset, decision due in cycle S: sort_valid high after E_S at 1 edges, the first at E_S + 1
   BENCH ERROR [reset_ports] at 1600702.5 ns: core reset, rd_clk edge 0.5 ns after E_S: transfers after E_S 4, the first 0.5 ns after it
   BENCH ERROR [reset_ports] at 1988377.7 ns: core reset, rd_clk edge 10.5 ns after E_S: transfers after E_S 3, the first 10.5 ns after it
   BENCH ERROR [reset_ports] at 2439583.8 ns: readout reset, rd_clk edge 0.5 ns after E_S: transfers after E_S 4, the first 0.5 ns after it
   [reset_ports] 2843.9 us: 19 soft resets: 56 words transferred and 1 decisions shown after E_S
   BENCH FAIL 18 errors in reset_readout,reset_ports

On the mended RTL it passes (``19 soft resets: 0 words transferred and 0 decisions shown after E_S``), and ``make bench`` passed 13 of 13 items. ``make mutants`` on commit d3ffd52 kept the four known survivors (22, 24, 25 and 109) and ``make coverage`` read 99.66% of lines and 98.73% of branches.

Weaknesses of the test: it shows the rule only in zero-delay simulation, where the port's reset acts in the same instant as the ``ev_clk`` edge, and leaves the 15 ns at the pins to ``make readout-reset-bound``; the bins that the aborted drains reach hold zeros, so a stale word in the next drain would change no value, and only the watch up to that drain and the final whole drain catch one; and both soft resets together, ``rd_ready`` rising inside the reset and a stopped ``rd_clk`` are not covered. The port reset is asserted from an OR of the two soft reset bits, which can fall for an instant when one reset ends at the edge where the other starts. That releases the synchronizer's asynchronous input for that instant, which its two stages absorb, and no test covers it.

Run L1
------

``make signoff FLOW_THREADS=10 ECO_FINAL_THREADS=10 SIGNOFF_JOBS=10`` began at 05:44 on a clean checkout of commit 61b9952 with ``build`` linked to an empty folder, at ten threads for every stage, since no other flow ran beside it. At 06:17, during the clock tree stage, the checkout was brought to commit d3ffd52, which adds the bench test, the bound check, the model's BIST_FAIL and documents, and changes no input of a flow stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 4 min
     - 
   * - Placement
     - 19 min
     - 76,840 standard cells (11,434 buffers), setup +0.112 ns slow on placement estimates; 10,578 scan flops in chains of 2,645, 2,644, 2,645 and 2,644 with 2 lockup latches
   * - Clock tree
     - 32 min
     - 10,369 core registers, 3.265 to 3.789 ns slow on estimates; event and sort port registers -0.074 to +0.306 ns from the core mean slow
   * - Global routing and repair
     - 31 min
     - 0 overflow, 20.13% of the resources; one net left over the antenna rule on its guides (Metal3 ratio 233 against 200)
   * - Detailed routing
     - 58 min
     - 45 markers after 37,426 in the first pass, 7.46 m of wire; 66 nets over the antenna rule, which the ECO repairs
   * - Timing ECO with its parasitics
     - 78 min
     - func setup +0.040 ns slow, hold -0.012 ns fast at two endpoints (``sort_tag[2]`` the worst); shift hold +0.050 ns fast; antenna rounds 77, 5 and 0 nets; 21 router markers
   * - Finish, tapeout GDS and the final ECO's parasitics
     - 13 min
     - 
   * - Final ECO, first attempt
     - 33 min, stopped
     - setup +0.003 ns slow before and after its repairs, hold +0.092 ns fast, on its own view with sign-off's parasitics; 18 register clock pins given a buffer; 4 router markers, stopped in its antenna rounds
   * - Final ECO of commit 6b23add
     - 62 min
     - the same repairs and figures; 3 delay cells for hold; Metal4 band along the pin side of 9 macros; 1,889 nets routed again, 10 router markers, then 15 after the antenna round (0 nets over the antenna rule)
   * - Routing step of commit c8c6409 (``make eco-route``)
     - 30 min
     - 5 nets split, 10 nets routed again, 0 router markers; no net over the antenna rule

The routing markers
-------------------

Every marker that the timing ECO left lies at the pin edge of the two counter macros of bank 2, whose pins face up (y 2,262 to 2,268 um), on nine nets that each join an ``A_DIN`` pin in the west half of a macro to its twin 430 um east:

.. code-block:: text

   violation type: Short
   	srcs: net:net34129 net:VDD
   	bbox = (2524.7000, 2263.2350) - (2524.9000, 2267.9750) on Layer Metal4
   violation type: Short
   	srcs: net:net34177 net:VSS
   	bbox = (1695.7400, 2263.2350) - (1695.9400, 2267.9750) on Layer Metal4

The router dropped Metal4 wires into the macro, between its Metal4 supply stripes, which run the macro's whole height 11 um apart and reach the pin edge, and left shorts to VDD and VSS there, with Metal5 spacing markers beside them. The edge macros have had Metal4 blocked over them since the first routed chip for the same cause, while the counter and coefficient macros kept it, because blocked whole they sent crossing nets round them. The final ECO's router routes only the nets that the ECO touches, so its first attempt cut the markers to 4, shorts on two of the nine nets:

.. code-block:: text

   violation type: Short
   	srcs: net:net34177 net:VSS
   	bbox = (1696.7000, 2263.2350) - (1696.9000, 2267.9750) on Layer Metal4
   violation type: Short
   	srcs: net:net34186 net:VDD
   	bbox = (1747.1000, 2262.8150) - (1747.3000, 2267.9750) on Layer Metal4

Commit 6b23add stopped that attempt. The final ECO now blocks Metal4 over a 10 um band along the pin side of the coefficient macro and the eight counter macros, and routes again every signal net that the timing ECO's marker report names, besides the nets that it changes. On run L1's timing ECO database it blocks 9 bands and finds 9 nets. The same ECO ran again from 10:13 on run L1's build, in the checkout brought to commit 6b23add, whose only change to a stage input is ``flow/eco_final.tcl``.

The final ECO with the band ran to its end at 11:15 and left 15 markers, all on Metal5 at y 2,262.4 to 2,263.5 um, inside the pin edge of bank 2's counter macro A, among five nets that each join ``A_DIN[k]`` and ``A_DIN[k+32]`` (k 17 to 21):

.. code-block:: text

   violation type: Short
   	srcs: net:net34183 net:net34179
   	bbox = (1910.5000, 2263.2800) - (1917.2600, 2263.4800) on Layer Metal5
   violation type: Metal Spacing
   	srcs: net:net34177 net:net34179
   	bbox = (1690.5300, 2262.4300) - (1691.1500, 2262.4400) on Layer Metal5

The guides that global routing drew for these nets in a trial on that database, before and after an extra Metal5 obstruction over the same band, were the same: each net's trunk runs on Metal5 in the routing row from y 2,260.8 to 2,268.0 um, which lies inside the macro. Global routing in incremental mode does not see an obstruction made after the database is read, so the band took Metal4 from the router in that row without moving the guides, and the five trunks crowded Metal5 there.

The routing step after the final ECO
------------------------------------

Two trials on the final ECO's database, at six threads each, routed the five nets again:

- with the bands removed, and nothing else changed: 0 markers after 8 iterations;
- with the bands kept, and each net given a ``sg13g2_buf_4`` beside its west pin, just outside the macro, which drives that pin alone: 0 markers. The five buffers were placed 41 to 53 um above the pin edge, and the nets' guides then ran their trunks on Metal5 in the row from y 2,318.4 to 2,325.6 um, among the standard cells.

Commit c8c6409 adds the second as a flow stage of its own, ``make eco-route`` (``flow/eco_route.tcl``), between the final ECO and the finish. It reads the final ECO's marker report, gives each marker net whose loads hold two pins of one macro more than 100 um apart a buffer beside the pin farther from its driver, routes every marker net again, in up to three rounds, then repairs antennas with diodes alone, and its database takes the place of the routed one. It runs at six threads, the count of the trial. The band stays in the final ECO, since the chip was built with it; the stage's buffers, not the band, move the trunks.

Weaknesses of the step: its buffers fix the nets that the router has already failed on and do not keep the final ECO's guides off a macro's pin edge, so a later chip can need the step again; the band stays in the final ECO although the trials show that it crowds Metal5 in that row; and the step's fill and antenna lines repeat the final ECO's, since moving them into the shared flow file would change an input of the floorplan stage and rebuild the chip.

.. figure:: img/run_l1.png

   Run L1's tapeout GDS, after the routing step (``make layout-picture``).

Sign-off of run L1's chip
-------------------------

After the routing step, ``make finish gds-final FLOW_THREADS=10`` and ``make signoff-checks SIGNOFF_JOBS=14`` began at 18:38 on run L1's build, in the checkout at commit c8c6409. The whole ``signoff`` run with ``--record`` began at 18:50 and ended at 21:55, after DRC's 11,261 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11261 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.1819e+07 (at most 1.18e+07)
   figures: ... die_area_um2=1.1819e+07 core_area_um2=7.3683e+06 cell_area_um2=1.4482e+06 wire_length_um=7.4226e+06 power_mw=43.031 period_ns=10 setup_slack_ns=0.003893 hold_slack_ns=0.062191 timed_endpoints=50149
   SIGNOFF FAIL scampi (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The floorplan sizes a square core for 53% of 1.30 times the cell area that it counts after synthesis, and the mend's cells raised that count: the floorplan log gives 960,124 um2 of standard cells, a core of 2,714.88 by 2,717.82 um on the site grid and a die of 3,437.82 um square, where release 1.3's was 3,434.04 um. The limit holds the die to 1.18e+07 um2, 3,435.11 um square. So run L1 is not signed off. The run's ``runs/signoff.csv`` is a failed run's record, and it was not committed. Every other check passed:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  crossings    7 of 7 items passed, 360 s
   PASS  electrical   19 of 19 items passed, 426 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  clocks       16 of 16 items passed, 600 s
   PASS  gatesim      16 of 16 items passed, 1531 s
   PASS  routing      6 of 6 items passed, 1547 s
   PASS  power        5 of 5 items passed, 2508 s
   PASS  mutants      2 of 2 items passed, 2958 s
   PASS  ir           2 of 2 items passed, 3031 s
   PASS  lvs          27 of 27 items passed, 5444 s

The other items (lock, design, size, structure, antenna, placement, grid, macros, coverage, parasitics, corners, constrained, exceptions, sdc, rtl) passed too.

The own checks of ``make signoff-checks`` ran from 20:58 in the same order, by the same make targets, beside the whole run once every item but DRC had ended, so that they would not wait for it, and the ``make signoff-checks`` loop was stopped when the whole run ended; each passed, and each fault case failed as it must:

- ``make readout-reset-bound``: the latest fall of ``rd_valid`` and ``rd_last`` at their pins is 11.592 ns slow, 6.765 ns typical and 4.367 ns fast after the ``ev_clk`` edge, against the interface's 15 ns; the fault case fails at its 1 ns bound.
- ``make cts-reports-final``: core_clk registers 2.624 to 3.479 ns slow, skew 0.855 ns; event port hold +0.682 ns, sort port hold +0.858 ns; clock pin slew up to 0.136 ns; largest clock net fanout 8.
- ``make sort-port-check``: 66 slacks within 5 ps.
- ``make scan-shift``: 10,578 scan flops, every chain delivers its marker after exactly its length.
- ``make xcheck``, ``make check-tm2``, ``make check-floorplan-final``: pass.
- ``make power-windows``: workload 48.6 mW, counter clear 47.2 mW, BIST 43.0 mW (estimates at the typical corner).
- ``make current-density``: worst 31.1% of the DC limit (estimate).

Not run yet
-----------

- A layout whose floorplan holds the die within the limit, and its whole sign-off.
- The release run, ``make handoff``, ``make pinout`` and ``make supply-figures`` on run L1's chip.
- ``make signoff`` from an empty build folder on one commit: run L1's stages through the timing ECO ran on commits 61b9952 and d3ffd52, its final ECO on 6b23add and its routing step on c8c6409.
