Release 1.3: RTL repairs
========================

Release 1.3 repairs three faults of release 1.2's RTL that show at the pins from legal inputs (design review F1 to F3), adds bench tests that fail on the old RTL, and lays the chip out again from synthesis with release 1.2's flow, floorplan, pads and constraints. This record covers the repairs, the tests, the layout run (run K1) and its sign-off, the final ECO step that holds every port register to the port window (commit a80d478), and run K2, the final ECO of that commit on run K1's timing ECO database, with its sign-off and the release run.

The repairs
-----------

Commit 6e659ca changes two RTL files:

- ``hist_ctrl``: each event forms its bins from one copy of every descriptor's dimension, parameters and bit counts, taken in the cycle of ``params_strobe`` by 304 flops behind one clock gate. Before, each generator compared the live parameter numbers with the scan index in each of the 32 scan cycles and read the live bit counts in each of the 16 shift cycles, so a HIST_DESC write in that window gave a bin that neither value gives, and a parameter moved to a lower number kept the last event's shifted-out value. The base, the enable and the gate are each read in one cycle, and so are the other configuration registers (scale, offset, ancestors and rules), so none of them needed a copy.
- ``regfile``: a DRAIN is refused with BUSY and DRAIN_REFUSED during the readout soft reset. Before, the register file answered OK and pulsed the start, which the histogram unit dropped during either soft reset, so the drain never ran and no flag was set. The rule that a SWAP needs is the same as before, so a SWAP during the readout soft reset is still accepted.
- ``regfile``: a COMMAND write with more than one bit set anywhere in its 32 bits is an ERROR. Before, only pairs among bits 2 to 0 counted.

The bench's existing seven runs passed on commit 6e659ca (``rtl_simulation_s`` 36.0 s).

The tests
---------

Commit 3510351 adds the ``descriptors`` run and new checks at the end of ``reset_readout`` and in ``spi`` (specification, Test plan). With the tests of that commit, sign-off's bench check on the RTL of release 1.2 (commit f47da0a) passed 10 of 13 items and failed these three runs:

.. code-block:: text

   descriptors: event 9, y side, HIST_DESC[0] 00026f01 to 00056083 with bit 55 at cycle 492 after the last word: no count in its allowed bins (13 973 77)
   reset_readout: DRAIN answered 01, expected 02
   reset_readout: FLAGS 00000000, expected bits 00000002 set
   spi: write of 80000001 to 0004 answered 01, expected 03
   spi: COMMAND 80000001 with two bits changed STATUS from 00000341 to 00000321

The ``descriptors`` run found no count in the allowed bins for 40 of its 118 events there (46 errors). On commit 3510351 all 13 items passed in 35.1 s of ``rtl_simulation_s``, the ``descriptors`` run taking 2.0 s for 1.27 ms simulated. On the repaired RTL the sweep's events change from the new value to the old between writes served at bit-55 cycles 487 and 488 after the last word, with no mixed bin.

Weaknesses of these tests: each sweep alternates the direction of the move, so a move to a lower parameter number is written only in every second cycle and always together with a change of bit counts or of dimension; only descriptor 0 is rewritten; base, enable and gate are not changed while an event is in flight; and the bench cannot see from outside that a command was served inside the readout soft reset, so a drift of that timing would show in the DRAIN cases but not in the SWAP case.

Run K1
------

``make signoff`` began at 16:02 on a clean checkout of commit 6e659ca with ``build`` linked to an empty folder, at the thread counts of release 1.2 (six, and eight for the final ECO). At 17:36 and 17:37, during detailed routing, the checkout was brought to commits 3510351 and c5ea154, which change only the bench, its list of runs in ``design.json``, the documents and the model. None of these is an input of a flow stage, so the layout is the one that ``make signoff`` builds on commit c5ea154, and the whole sign-off run ran with that commit's bench.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 1 min
     - 119,499 cells before the flow's buffer removal
   * - Placement
     - 8 min
     - 76,906 standard cells (11,689 buffers), setup +0.146 ns slow on placement estimates
   * - Clock tree
     - 20 min
     - 10,369 core registers, 3.160 to 4.012 ns slow on estimates; event and sort port registers -0.059 to +0.137 ns from the core mean fast
   * - Global routing and repair
     - 56 min
     - 0 overflow, 21.54% of the resources, after three rounds of 30 congestion iterations that took the non-default rule off two clock nets; setup repaired to within 0.028 ns of its 0.05 ns margin, antennas 0
   * - Detailed routing
     - 51 min
     - 0 violations after 35,880 in the first pass; 7.90 m of wire
   * - Timing ECO with its parasitics
     - 48 min
     - func setup +0.253 ns slow, hold -0.004 ns fast on one endpoint; shift hold +0.051 ns fast; 0 router markers
   * - Final ECO with its parasitics, finish
     - 51 min
     - 50 register clock pins given a buffer, 53 delay cells at endpoints under the hold margin; setup +0.100 ns slow, hold +0.095 ns fast on its own view; 0 router markers
   * - Tapeout GDS
     - 5 min
     - seal ring and fill

Global routing took 39 minutes against release 1.2's 25. Its first round left overflow at the west mouths of the channels between the counter macros A1, A2 and A3, where the histogram unit's logic meets the macro column (x 1,375 to 1,455 um, y 1,630 to 1,960 um in the congestion reports). The 304 new descriptor flops stand west of there, at x 921 to 1,224 um in the placed design; how much of the overflow their wires made was not measured. The router cleared the overflow in its third round.

The whole sign-off run
----------------------

``signoff run signoff/scampi.toml -D variant=base -j 8 --out build/signoff/scampi --record`` began at 20:03 on the finished chip:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 356 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.57756 ns (at most 0.5), u_core.u_hist_ctrl.u_hist_bank1.modify_half$_DFF_P_/CLK at 3.44, mean 2.862; 1 of 33 port registers over
   PASS  routing      6 of 6 items passed, 1347 s
   PASS  power        5 of 5 items passed, 3099 s
   PASS  gatesim      16 of 16 items passed, 3524 s
   PASS  ir           2 of 2 items passed, 3543 s
   PASS  mutants      2 of 2 items passed, 3578 s
   PASS  lvs          27 of 27 items passed, 4352 s

Lock, design, size, structure, bench (13 of 13), crossings, equivalence, placement, antenna, parasitics, slack (36 of 36), corners, coverage, electrical, grid, exceptions, constrained, macros, sdc and rtl passed as well. The mutants left the four survivors of release 1.2 (22, 24, 25 and 109). The worst slacks that its timing check read are these (release 1.2 in brackets):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.195 (+0.367)
     - +0.120
   * - func, typical
     - +2.505
     - +0.104
   * - func, fast
     - +2.710
     - +0.0438 (+0.0339)
   * - shift, slow
     - +4.836
     - +0.241
   * - shift, fast
     - +8.044
     - +0.0438 (+0.0339)

The failing item is the clock of a scan chain's first flop. The functional constraints give ``scan_in`` an input delay on ``core_clk`` (the scan inputs reach only scan data pins, which ``scan_en`` = 0 leaves unselected), so sign-off counts each chain's first flop among the 33 port registers of ``core_clk``, beside the 18 of the event port and the 11 of the sort port. The scan stitch picks each chain's first flop by location after global placement (``scan_stitch: chain 1 starts at u_core.u_hist_ctrl.u_hist_bank1.modify_half$_DFF_P_``), and the tree stage and ``make cts-reports`` look only at the event and sort port registers: on the tree stage's estimates those were -0.059 to +0.137 ns from the core mean at the fast corner. Chain 1's first flop sits on a leaf 0.578 ns later than the mean at the slow corner on the extracted chip. The next step is to hold the four chain heads to the port window in the tree stage, or to move a late head's clock pin to a leaf near the mean in the final ECO, and to run the whole sign-off again.

DRC had not ended at 21:50, when the run was stopped: the kit's extra rule group that ran first (``extra0``) was still running after 86 minutes, while the other groups (front end, back end, wells, density and extra groups 1 to 5) had written their reports. So the whole run has no DRC result, no ``runs/signoff.csv`` (which stays release 1.2's record) and no final line, and the project's own checks that ``make signoff`` runs after it did not run. The failed clocks item alone keeps run K1 from sign-off.

Port registers in the final ECO
-------------------------------

Commit a80d478 adds a step to the final ECO, ahead of its clock pin buffers. Every port register of ``core_clk``, ``rd_clk`` and ``spi_clk`` (the capture registers of the inputs and the launch registers of the outputs, the scan chains' first flops among them; ``flow/port_registers.tcl``) more than 0.40 ns from its clock's mean arrival at any corner is moved to the nearest leaf of the same tree within 250 um whose registers lie within 0.25 ns of the mean at the slow corner and which drives fewer than eight sinks. The latencies are sign-off's own measure (``::clock_arrival::measure`` of the sign-off SDC library), midway between early and late, with the macros left out, so that the step reads the figures that the clocks check reads. On run K1's timing ECO database it read chain 1's first flop at +0.582 ns, where the clocks check had read +0.578 ns on the final chip. The step stops the ECO if any port register is still outside 0.40 ns after the move, and the ECO reports the window again at its end. ``make cts-reports`` now reports the scan group too. The step leaves the tree stage as it is; holding the chain heads to the window there is not done.

Run K2
------

Run K2 is run K1's build folder in the same checkout, brought to commit a80d478 at 01:32: ``make eco-final`` (every stage through the timing ECO kept by its digest, and the final ECO's parasitics kept as those of the same timing ECO database), ``make finish gds-final`` and ``make signoff-checks``, as ``make signoff`` runs them. The final ECO ran at eight threads from 01:32 to 02:17, the finish and the tapeout GDS to 02:22.

.. code-block:: text

   eco_final: before, core_clk: 33 port registers, farthest +0.582 ns from the mean (u_core.u_hist_ctrl.u_hist_bank1.modify_half$_DFF_P_/CLK)
   eco_final: port register u_core.u_edge3.u_edge_ram.dout_q[59]$_DFF_P_/CLK at -0.422 ns moved from clknet_leaf_621_core_ev_clk_regs to clknet_leaf_622_core_ev_clk_regs (149 um, registers at +0.100 ns)
   eco_final: port register u_core.u_hist_ctrl.u_hist_bank1.modify_half$_DFF_P_/CLK at +0.582 ns moved from clknet_leaf_594_core_ev_clk_regs to clknet_leaf_573_core_ev_clk_regs (174 um, registers at +0.037 ns)
   eco_final: after the move, core_clk: 33 port registers, farthest -0.397 ns from the mean (u_core.u_sort_unit.sort_valid$_DFF_PN0_/CLK)
   eco_final: after the move, rd_clk: 28 port registers, farthest -0.046 ns from the mean (u_core.u_readout.read_gray[0]$_DFFE_PN0P_/CLK)
   eco_final: after the move, spi_clk: 5 port registers, farthest +0.350 ns from the mean (u_core.u_spi_slave.spi_miso_enable$_DFF_PN0_/CLK)

The rest of the final ECO did what it did in run K1: 50 register clock pins given a buffer, 25 drivers resized, 985 and then 53 delay cells at endpoints under the hold margin, 2,525 nets routed again (run K1: 2,521) with 0 router markers, and one antenna round. On its own view it ended with setup +0.024 ns slow (run K1: +0.100 ns) and hold +0.095 ns fast (the same). The setup that it lost is at the moved flop: its clock now arrives about 0.35 ns earlier, its hold to the registers that it feeds shrank by as much, and the hold repair put a delay cell (``hold39751``, ``sg13g2_dlygate4sd3_1``) on its output, which its slowest path also passes. The first stage of the ECO after the move had read setup +0.220 ns slow, as in run K1.

Run K2's tapeout GDS (``make layout-picture``):

.. image:: img/run_k2.png
   :width: 400

Run K2's sign-off
-----------------

``make signoff-checks`` began at 02:22 with ``signoff run signoff/scampi.toml -D variant=base -j 8 --out build/signoff/scampi --record``, with no other sign-off run beside it:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 124 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 722 s
   PASS  gatesim      16 of 16 items passed, 1425 s
   PASS  routing      6 of 6 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 2520 s
   PASS  lvs          27 of 27 items passed, 4234 s
   PASS  drc          3 of 3 items passed, 6893 s
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, structure, crossings, equivalence, antenna, placement, coverage, parasitics, electrical (19 of 19), corners, constrained, sdc, exceptions, grid, macros (15 of 15), power, rtl and goals passed as well. The run ended at 04:17, 1 h 55 min after its start. DRC's ``extra0`` group alone ran from 02:46 to about 04:17. The mutants left the four survivors of release 1.2 (22, 24, 25 and 109). The run wrote its 19 figures to ``runs/signoff.csv``, the record of release 1.3.

The worst slacks that its timing check read (run K1 in brackets):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.1125 (+0.195)
     - +0.122 (+0.120)
   * - func, typical
     - +2.505 (+2.505)
     - +0.108 (+0.104)
   * - func, fast
     - +2.710 (+2.710)
     - +0.0438 (+0.0438)
   * - shift, slow
     - +4.836 (+4.836)
     - +0.241 (+0.241)
   * - shift, fast
     - +8.044 (+8.044)
     - +0.0438 (+0.0438)

The slowest path is the moved flop's: ``u_hist_bank1.modify_half`` to ``u_hist_bank1.write_value[0][6]``, launched at 3.092 ns from leaf 573 and passing ``hold39751`` (0.823 ns), +0.1125 ns. The next is the same flop's path to another bit (+0.124 ns), and the third is run K1's slowest, ``u_gate_combine.mask_valid`` to ``u_regfile.edge_win_req[3]`` (+0.192 ns).

The bench's runs took 41 s together in this run (run K1: 35.1 s), over the 40 s that the bench aims at; sign-off noted it and passed the bench.

The own checks
--------------

``make signoff-checks`` went on with the project's own checks after the sign-off run, from 04:17 to 04:56, and printed ``signoff-checks: every check passed`` (exit status 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make cts-reports-final``
     - core registers 2.538 to 3.884 ns at the slow corner (skew 1.345 ns) and 1.114 to 1.779 ns at the fast (0.665 ns); port registers from the core_clk mean at the slow corner: event -0.185 to +0.195 ns, sort -0.415 to +0.065 ns, scan -0.023 to +0.118 ns; event port hold +0.439 ns slow and +0.906 ns fast; sort port hold +0.804 ns slow and +0.096 ns fast; SRAM leads +0.375 to +1.238 ns slow; clock pin slew up to 0.126 ns slow
   * - ``make sort-port-check``, fault case
     - 66 slacks within 5 ps of one-corner sessions, worst difference 0.0000 ns; the session without the data checks fails the comparison
   * - ``make scan-shift``, fault case
     - each of the four chains of 2,644 flops delivers its marker after exactly its length; the cut chain 2 alone fails
   * - ``make xcheck``, fault case
     - no control output unknown after reset; the register without reset fails
   * - ``make power-windows``
     - workload 50.8 mW, counter clear 48.8 mW (0.96 times), BIST 44.3 mW (0.87 times); 58.2, 56.0 and 51.5 mW with the pads (estimates at the typical corner)
   * - ``make current-density``, fault cases
     - worst 40.6% of the DC limit at 1.25 times peak, on Metal1, against 70%; the overload, the unreadable line and the layer without a limit fail, and the relieved case passes
   * - ``make check-tm2``, fault case
     - 0 violations among 455 TopMetal2 parts wider than 5 um; the three faults fail
   * - ``make check-floorplan-final``, fault case
     - every item passes, scan chains 2,644 2,644 2,644 2,644 flops; the copy with ``u_hist_bank0.u_count_a.u_macro`` turned to R90 fails on ``orientation``, ``halo`` and ``side_by_side``

The report's largest clock net fanout, 11, is a gated leaf with 5 clock buffers and 6 antenna diodes, since ``flow/report_clocks.tcl`` counts every input pin; sign-off's electrical check, which leaves diodes aside, passed.

Hand-off views, pinout and supply figures
-----------------------------------------

``make handoff handoff-fault``, ``make pinout pinout-fault`` and ``make supply-figures supply-figures-fault`` ran on commit a80d478 in run K2's build, with the parasitics of its whole run, from 03:46 to 04:31, beside the end of its DRC and its own checks. The hand-off built the 12 views and read each back:

.. code-block:: text

   handoff_read: GDS ...: top scampi_chip, 3434.04 x 3434.04 um, seal ring on the die edge, 1229154 fill shapes from Activ to TopMetal2
   handoff_read: GDS: 66 signal ports with 66 labels, each on TopMetal1 126/25 over a TopMetal1 pin inside one of 86 bond pads; 4 supply ports with 22 labels on 126/25, 134/25
   handoff_read: PASS GDS and LEF
   handoff: PASS every view read back, listed in .../build/handoff/views/manifest.txt

Each timing view was read with the netlist (85,596 instances, 66 ports), its corner's SPEF (136 unannotated drivers, none with a load), the constraints and the Liberty model (91 timing arc sets), and passed at the three corners in ``func`` and at the slow corner in ``shift``. The cut SPEF, the abstract without ``rd_ready`` and the GDS with ``ev_clk`` labelled on TopMetal2 each failed, as they must.

``make pinout`` wrote ``doc/pinout.rst`` from the final database (sha256 eea5a0ac...). Against release 1.2's table, pad order, names, sides, cells, kinds and pin layers are the same, and every coordinate moved, since the die is 3,434.04 um square against 3,422.88 um: synthesis of the repaired RTL gave a larger cell area, from which the floorplan sizes the core. ``make pinout-fault`` refused the swapped pads, the missing VSS pad and the count.

``make supply-figures`` on the whole run's IR folder (estimates at the typical corner, with the workload's activity, 44.98 mW in all and 37.7 mW in the core):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at peak
     - At 1.25 times peak
     - Worst place
   * - VDD
     - 2.955 mV, 0.246%
     - 3.694 mV, 0.308%
     - ``sram_tap_38`` (1670.64, 1758.21) um
   * - VSS
     - 2.929 mV, 0.244%
     - 3.661 mV, 0.305%
     - ``tree_tap_423`` (1379.48, 1950.78) um

The worst current density at 1.25 times peak is 40.6% of the technology LEF's limit, in a Metal1 rail of VSS 0.26 um wide at (950.04, 1791.87) um, against 70%. The west VSS pad carries the most current, 17.98 mA at 1.25 times peak. ``make supply-figures-fault`` refused a copy whose VSS voltage file is cut in a line (``supply_figures: FAIL VSS.voltage.csv:157361: line not read``). The drop maps at peak:

.. image:: img/supply_k2_vdd.png
   :width: 300

.. image:: img/supply_k2_vss.png
   :width: 300

The release run
---------------

``signoff run signoff/scampi.toml -D variant=base --release -j 10 --out build/signoff/release`` ran on run K2's build in the checkout brought to commit cea5410, which adds run K2's ``runs/signoff.csv`` to commit a80d478 and changes only documents, from 04:30 to 05:40, beside the own checks of ``make signoff-checks`` to 04:56 and a CI run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  gatesim      16 of 16 items passed, 1302 s
   PASS  power        5 of 5 items passed, 1410 s
   PASS  routing      6 of 6 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  mutants      2 of 2 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 2627 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          27 of 27 items passed, 4107 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well. The record check passed on the committed ``runs/signoff.csv`` (21 of 21 items). The mutants left the same four survivors. The release run's DRC leaves out the kit's extra rules on a design of over 10,000 cells; the whole run ran them and passed.

Not run
-------

- On run K1's chip: the release run (``signoff run --release``), because the whole run failed, and ``make handoff``, ``make pinout`` and ``make supply-figures``; run K2's chip replaced it.
- ``make signoff`` from an empty build folder on one commit. Run K2's stages through the timing ECO ran on commit 6e659ca (detailed routing on c5ea154 from its start), and its final ECO on commit a80d478. The inputs of those stages are the same in every later commit, but the chip has not been rebuilt from an empty folder on the release commit.
