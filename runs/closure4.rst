Closure, run G's sign-off and its final ECO
===========================================

Run G is the second floorplan built with the measured wire and via RC in every stage (flow of commit 400194a up to detailed routing, its timing ECO on the flow of commit e5bf40b, record "Closure, run F's ECO, finish and sign-off"). This record covers the sign-off run on that chip, what it showed about the ECO's own estimates, the final ECO that mends the last misses on the routed database, and the whole sign-off of the chip that it gave.

Sign-off of run G
-----------------

``signoff run signoff/scampi.toml -j 10 --out build/signoff/scampi --record`` on commit 12c6d8d, from 20:10 machine time. The run was killed by the kernel's out-of-memory killer at about 21:22, while its DRC groups and the LVS extraction were still running, because an ECO session, two current density runs and several probe sessions ran beside it on the same 47 GB. Every check that had finished by then printed its result:

.. list-table:: Sign-off of run G, against run F
   :header-rows: 1

   * - Check
     - Run F (commit 87e4801)
     - Run G (commit 12c6d8d)
   * - slack, setup (func, slow)
     - -1.702 ns on 219 endpoints
     - pass, +0.188 ns (``u_hist_bank1.u_count_a.dout_q[17]`` to ``write_value[1][8]``)
   * - slack, recovery (func, slow)
     - -1.781 ns on 686 endpoints
     - pass, +1.725 ns
   * - slack, sort output hold
     - -1.207 ns slow, -1.256 ns typical, -1.151 ns fast
     - pass: +0.764 ns slow, +0.284 ns typical, +0.076 ns fast (``sort_tag[6]``)
   * - slack, other hold
     - func -0.006 ns fast, shift -0.001 ns fast
     - func and shift -0.009 ns fast on one endpoint, ``u_edge1.u_edge_ram.dout_q[34]`` to ``u_edge1.select_y1[1]``
   * - electrical
     - 50 slew and 12 capacitance misses at the slow corner
     - 5 slew misses at the slow corner, all on one net (below)
   * - clocks
     - ``core_clk`` port skew 1.137 ns slow; clock pin slew 183 ps on 5 pins at the typical corner
     - port skew passes; clock pin slew up to 213.69 ps on 9 pins at the typical corner (``u_regfile.g_scale[13].u_offset.value[3]``)
   * - routing
     - ``top_layer`` only (``tool:``)
     - the same
   * - ir
     - pass, 0.43% VDD, 0.28% VSS
     - pass, 0.32% VDD, 0.28% VSS
   * - lock, design, size, structure, placement, bench, antenna, crossings, equiv, coverage, grid, parasitics, corners, macros, constrained, exceptions, sdc, gatesim, power, rtl, mutants
     - pass
     - pass (bench 12 of 12, equiv 6 of 6, gatesim 14 of 14, mutants with the same four survivors)
   * - drc, lvs, faults, record
     - drc clean, lvs not known
     - not finished: the run was killed

So the measured RC closed setup, recovery and sort output hold together, and what was left were one hold endpoint, one net's slew and nine clock pins. The sort outputs pass because the forwarded clock's gate now reaches the sort registers' time: at the fast corner its leaf ``clknet_leaf_50_core_ev_clk`` arrives at 1.434 ns and the sort registers' clock at 1.465 ns, where run F had 2.913 and 1.549 ns. That is a result of the tree, not of a fix at its cause (design review C12).

What the ECO's estimate missed
------------------------------

Run G's ECO had ended at -0.875 ns on 11 endpoints on its estimates, where sign-off found setup met. The eleven endpoints are the eleven sort outputs. With both corners loaded, the forwarded clock's latency mixes them, as it does for hold, and the session then read sort output setup at -0.99 ns at the slow corner against +2.840 ns in sign-off, one corner at a time. A session of the final ECO's script on run G's chip, with sign-off's parasitics at three corners, read ``sort_valid (output) 8.52 9.51 -0.99 (VIOLATED)`` in the sort_clk group and +0.19 ns as the worst of every other group, against sign-off's +0.188 ns. The ECO's setup repair had therefore worked on paths that sign-off does not see as failing. The final ECO leaves the sort outputs to sign-off for setup as well as hold.

The final ECO
-------------

``make eco-final`` (``flow/eco_final.tcl``, commit c1003f3) starts from the timing ECO's database, ``5_4_eco.odb``, with sign-off's parasitics of the chip that it gave at all three corners, and mends the misses that sign-off reported:

- Clock pin slew. Each register whose clock pin is over 140 ps at the slow corner gets a buffer of its own beside it. The pin properties give the slow corner's slew with every corner loaded, and the clock pins' slew at the slow corner was 1.22 to 1.62 times the typical one on run G, so this takes in all nine of sign-off's pins and twelve below its limit. The nine were registers of the configuration file behind their gates' leaf buffers, up to 310 um from the buffer.
- Slew on long data nets. The five slew misses were the five loads of one net, ``net35099``, which an ``sg13g2_buf_4`` from the timing ECO drives from (1527, 643) um to the scan output gates at (2952, 1848), (2669, 1784) and (499, 2317) um and to two gates at (1309, 1667) um. The loads that miss are grouped within 400 um and each group gets an ``sg13g2_buf_8`` halfway between the driver and the group, off the macros.
- Hold, then setup, with the repair's own passes at all three corners, and without buffer removal.

::

   eco_final: before, slow: setup 0.188 ns, hold 0.108 ns, 5 slew and 0 capacitance misses off the pads
   eco_final: before, typ: setup 2.315 ns, hold 0.058 ns, 0 slew and 0 capacitance misses off the pads
   eco_final: before, fast: setup 2.681 ns, hold -0.009 ns, 0 slew and 0 capacitance misses off the pads
   eco_final: before: 21 register clock pins over 0.140 ns at the slow corner
   eco_final: 21 register clock pins given a buffer of their own
   eco_final: net net35099 split into 3 branches for 5 loads over their limits
   eco_final: after repair, slow: setup 0.188 ns, hold 0.108 ns, 0 slew and 0 capacitance misses off the pads
   eco_final: after repair, fast: setup 2.681 ns, hold 0.033 ns, 0 slew and 0 capacitance misses off the pads
   eco_final: after repair: 0 register clock pins over 0.140 ns at the slow corner
   eco_final: 46 nets to route again
   eco_final: 0 router markers
   [INFO ANT-0002] Found 0 net violations.
   eco_final: done

The figures before the edits are on sign-off's parasitics and equal sign-off's (setup +0.188 ns, hold -0.009 ns), and those after are estimates for the new nets. The ECO took 27 minutes at eight threads (21:04 to 21:31), most of it in the detailed routing of the 46 nets, which went from 894 router markers after its first pass to none. ``make finish gds-final`` then wrote the database and tapeout GDS. The chip after this ECO is called run G2 below. It was built in a flow variant of its own (``FLOW_VARIANT=g2``) in run G's build folder, so that run G's database stayed as sign-off had read it.

``make layout`` now extracts sign-off's parasitics after the timing ECO's finish and runs the final ECO on them. Each extraction is skipped when its folder's ``source.sha`` matches the database that the ECO starts from (``5_3_fillcell.odb`` and ``5_4_eco.odb``), because in a complete build the finished chip is the ECO's own result, and its parasitics would start the ECO again.

Run G2 and the second final ECO
-------------------------------

A partial sign-off of run G2 (``signoff run signoff/scampi.toml -D variant=g2 --only parasitics,slack,electrical,clocks,grid,antenna``, commit c1003f3) showed the electrical and clocks checks clean, apart from their pending rows, which then had nothing left to fail, and two faults of the ECO itself:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 218 s
           fail slow_1p08V_125C: 2 of 84108 loaded nets have no or partial parasitics (unrouted or open?): eco_split40411, eco_split40412
   OPEN  slack        34 of 36 items passed, 218 s
           fail hold/func/fast_1p32V_m40C: -0.009048 ns (at least 0), u_core.u_edge1.u_edge_ram.dout_q[34]$_DFF_P_/Q to u_core.u_edge1.select_y1[1]$_DFF_P_/D; 1 of 23461 endpoints miss

The two nets were routed and connected in the extracted file (one connected piece each), but each shared its name with the branch buffer that drives it, because the script gave ``insert_buffer`` the same stem for both; sign-off's name map then held ``eco_split40411`` twice. The hold endpoint is a read flop of edge macro E1 that drives ``select_y1[1]`` through a wire alone, and the repair with a 0.03 ns margin had moved it to +0.033 ns on its estimates only. Commit 681a3f9 names the nets ``eco_branch`` and raises the hold margin to 0.08 ns. The second final ECO ran from the same database and parasitics in a variant of its own:

::

   eco_final: 21 register clock pins given a buffer of their own
   eco_final: net net35099 split into 3 branches for 5 loads over their limits
   [INFO RSZ-0046] Found 99 endpoints with hold violations.
   eco_final: after repair, slow: setup 0.188 ns, hold 0.108 ns, 0 slew and 0 capacitance misses off the pads
   eco_final: after repair, fast: setup 2.681 ns, hold 0.080 ns, 0 slew and 0 capacitance misses off the pads
   eco_final: 178 nets to route again
   eco_final: 0 router markers
   eco_final: antenna round 1: 0 nets over the antenna rule
   eco_final: done

With the higher margin the repair counted 99 endpoints under it, and its detailed routing went from 1,210 markers to none in six passes, with one antenna diode and one more routing round, in 38 minutes at eight threads (21:44 to 22:22). ``make finish gds-final`` wrote run G3's database and tapeout GDS. Run G3 then took the place of run G as the base variant of the build folder, run G stayed beside it as variant ``g``.

.. image:: img/closure4_g3.png
   :width: 400
   :alt: Run G3's tapeout GDS

Whole sign-off of run G3
------------------------

``signoff run signoff/scampi.toml -j 10 --out build/signoff/scampi --record`` on commit 2db5479, from 22:29 machine time, with run G3 as the build folder's base variant. It ended at 01:58, after 3 h 29 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12434 s
   SIGNOFF OPEN scampi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed except routing, which stands on its ``tool:`` row. The run's figures are in ``runs/signoff.csv`` (power 48.6 mW, cell area 1.475 mm2, setup slack +0.192 ns, hold slack +0.001 ns). Some of its lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 400 s
   PASS  clocks       16 of 16 items passed, 713 s
   PASS  gatesim      14 of 14 items passed, 1610 s
   OPEN  routing      5 of 6 items passed, 1834 s
   PASS  lvs          27 of 27 items passed, 5798 s

.. list-table:: Sign-off of run G3, against run G
   :header-rows: 1

   * - Check
     - Run G (commit 12c6d8d)
     - Run G3 (commit 2db5479)
   * - slack
     - hold -0.009 ns at the fast corner on one endpoint
     - pass, 36 of 36: setup +0.192 ns slow (func), hold +0.001 ns fast (func and shift, ``u_edge1.u_edge_ram.dout_q[13]`` to ``u_edge1.select_y0[2]``), recovery +1.729 ns, sort output hold +0.076 ns fast
   * - electrical
     - 5 slew misses at the slow corner
     - pass, 19 of 19
   * - clocks
     - clock pin slew up to 213.69 ps on 9 pins (typical)
     - pass, 16 of 16
   * - parasitics
     - pass
     - pass, 3 of 3
   * - lvs
     - not finished (run killed)
     - pass, 27 of 27, in 5,798 s of the run; the SRAMs, pads, bond pads and fillers are black boxes
   * - drc
     - not finished (run killed)
     - pass, 3 of 3 items in 12,434 s: no counted marker, density included; 1,043 Pad.fR markers at the bond pads noted and not counted
   * - routing
     - ``top_layer`` only (``tool:``)
     - the same
   * - bench, gatesim, mutants, equiv, power, ir and the rest
     - pass
     - pass (bench 12 of 12 in 50 s, gatesim 14 of 14 in 1,610 s, equiv 6 of 6, mutants with survivors 22, 24, 25 and 109, ir 0.32% on VDD and 0.28% on VSS)

The hold margin of run G3 is thin: the final ECO's repair read +0.080 ns at the fast corner on its estimates, and sign-off's extraction of the routed chip +0.001 ns, on register pairs of edge unit E1 joined by a wire alone. The placement estimates that the ECO uses for new and changed nets read these short nets about 0.07 ns slower than the extraction.

Own checks on run G and run G3
------------------------------

Run with their make targets on each chip's final database, GDS and netlist. On run G (commit 12c6d8d) ``make check-floorplan-final`` and its fault, ``make check-tm2``, ``make scan-shift`` and ``make xcheck`` with their faults passed, and ``make power-windows`` failed on the workload window. On run G3 (commit 2db5479):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make check-floorplan-final``, ``make check-floorplan-final-fault``
     - pass: utilization 53.0% of the core (cells 1,474,810 um2, macros 2,393,246 um2, core 7,294,857 um2), die 3,422.88 um square, four chains of 2,568, 0 signal paths and vias on TopMetal2 in 84,174 routed signal nets; the fault copy fails on its TopMetal2 path
   * - ``make check-tm2``, ``make check-tm2-fault``
     - pass; the three faults fail
   * - ``make scan-shift``, ``make scan-shift-fault``
     - pass; the cut chain 2 fails
   * - ``make xcheck``, ``make xcheck-fault``
     - pass; the register without reset fails
   * - ``make cts-reports-final``
     - core tree 2.180 to 5.130 ns at the slow corner (skew 2.950 ns), 0.985 to 2.392 ns at the fast; event port hold +0.932 ns slow and +1.145 ns fast; sort port hold +0.764 ns slow and +0.076 ns fast; SRAM leads +0.369 to +1.440 ns at the slow corner; clock pin slew up to 0.139 ns at the slow corner; largest clock net fanout 8
   * - ``make pinout``
     - 86 pads, 66 signal and 20 supply, from run G3's database
   * - ``make handoff``
     - every view built and read back (12 views: GDS, LEF, two netlists, SPEF and Liberty at three corners, two SDC files), with sign-off's parasitics of run G3
   * - ``make power-windows``
     - pass, with the bench of commit 50669da: workload 1,024 core cycles, 2 decisions, 512 readout words, 2 SPI frames; clear 800 cycles, 3 SPI frames; BIST 1,024 cycles; 0 bench errors. Core power at the typical corner 55.1 mW in the workload window, 52.1 mW (0.95 times) in the clear window and 48.5 mW (0.88 times) in the BIST window, 62.5, 59.4 and 55.7 mW with the pads (estimates: the flow's own parasitics, activity without cell delays)
   * - ``make current-density``
     - pass, with the check of commit c196373 on sign-off's IR files: 1,609,526 segments and vias, worst 40.4% of the DC limit at 1.25 times peak, in a standard cell's own VDD pin (Metal1, 0.26 um wide, at (1335.09, 2029.55) um), the worst VSS piece 39.3%; Metal3 to Metal5 at most 5.8%

The gate-level power bench
--------------------------

``make power-windows`` had failed on run F on its workload window, and passed its clear and BIST windows only because those windows ask for no traffic. On run G the same happened. The logs show why: in every window the test's own notes are missing, so no test ran at all and each window measured the idle chip. Built on the RTL with the same options, the wrapper runs its tests.

The cause lies in the Verilator release on the machine (5.046). Before a process suspends on ``@(test_go)``, the generated code tests whether ``test_go`` changed and wakes the processes that already wait on it, but for a trigger in the upper half of a 64-bit trigger word it tests the wrong bit. In the gate-level build the kit's flops bring 10,274 triggers of their own ahead of the bench's, and ``test_go`` lands at bit 42 of word 165; the generated test reads bit 10. The bench's dispatcher writes ``test_go`` and then waits on it in the same step, so its own suspension records the new value and drops the wake-up, and the twelve test processes wait for good. A debugger on the gate-level build showed that generated function called 13 times in a whole run (twelve tests at time 0, the dispatcher at 3.9 us), a build with the one mask corrected by hand ran the workload test, and a 35-line module with 40 triggers ahead of its own shows the same fault without the netlist. Commit 50669da adds a ``#0`` between the dispatcher's write and its wait, so that the normal trigger evaluation sees the change first. With it the gate-level build ran all three windows with their traffic (clear: 800 cycles, 3 SPI frames; workload: 1,024 cycles, 2 decisions, 512 readout words, 2 SPI frames; BIST: the bist test's notes up to its stuck-bit run), with 0 bench errors, and ``make bench`` passed 12 of 12. Commit e5d3c31 makes the check fail when a test has printed nothing before its window opens; on run F's windows it then fails all three, where it had passed two.

Current density
---------------

Run F's one miss, a Metal1 piece 0.26 um wide at (1336.13, 2037.76) um at 73.7% of its DC limit, lies inside the VDD pin of ``clkbuf_4_9_1_core_ev_clk`` (an ``sg13g2_buf_16`` whose box starts at the rail's edge, y = 2037.42 um), where the solver puts the whole cell's current into one node. The check was first narrowed to the grid, pads and macros (commit a5a6e76), and then restored to judge the cells' own pin metal as well (commit c196373), because run G passes either way: on run G's IR files the full check gives 40.4% at its worst, a standard cell's pin, and 26.6% on the grid alone.

Run H, stopped
--------------

Run H tried the two tree fixes that run F's sign-off had pointed at, on run G's placement: ``gate_balance.tcl`` moved each gate whose registers arrived more than 0.25 ns after the core mean up the tree, one buffer at a time within the fanout limit, and ``sort_clock.tcl`` hung the sort clock gate on the sort registers' leaf nearest the ``sort_clk`` pad. On run G's tree the first moved 19 of 251 gated subtrees, among them the histogram banks' set gates from +1.0 to +1.4 ns after the mean to within +0.25 ns, and took 11 minutes of repeated estimates; the second moved the gate from ``clknet_leaf_50_core_ev_clk`` to ``clknet_leaf_517_core_ev_clk_regs``. Run H was stopped in the tree stage's repair when run G's sign-off showed setup, recovery and sort output hold met without them, to free the cores and the build folder for the final ECO. The two scripts are not in the flow, and nothing of run H was timed.

Not run or not finished
-----------------------

- Run G's DRC, LVS, faults and record: its sign-off run was killed (above). Memory was the cause: the sign-off process had reached 17 GB, its DRC groups and LVS extraction about 15 GB more, and the ECO session 8 GB. The later runs kept their own sessions beside sign-off small.
- The timing ECO was not run again: run G3 keeps run G's timing ECO of commit e5bf40b, and ``make eco`` still repairs sort output setup with two corners loaded.
- ``make signoff`` from a clean checkout.
- ``flow/eco_final.tcl`` repeats the timing ECO's steps after its edits (legalisation of new cells, rerouting of the changed nets, antenna rounds). Folding both into one file changes the timing ECO's stage inputs and so rebuilds that stage, which waits for the next change to it.
