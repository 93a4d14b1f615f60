Closure, run F's ECO, finish and sign-off
=========================================

Run F (flow of commit 061f866, routed in detail with 5 markers, record "Closure, runs E and F") had its ECO stopped twice. This record covers the cause of the second stop, the ECO that then ran through, the finish and tapeout GDS, the whole sign-off run of that chip, and the run that followed from what the extracted wires showed.

The ECO's stop: buffer removal on a routed database
----------------------------------------------------

The functional setup repair had stopped after twelve passes with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``. Two probe sessions ran the ECO script up to the end of its functional repair on the same routed database and parasitics, four threads each, side by side, with one change each to the setup repair:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - 1
     - ``-skip_buffer_removal``
     - setup repair ran to its end: -2.390 to -0.043 ns, 1 endpoint left, 80 cells sized up, 19 buffers, 18 pin swaps; the hold repair after it then stopped with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core.u_hist_ctrl.u_hist_bank3.macro_address\[0\]\[7\]$_DFFE_PP_/Q'`` after ``insertBufferBeforeLoads: no loads specified``
   * - 2
     - ``-skip_buffering``
     - stopped again with GRT-0703, after 17 passes at -1.106 ns

So the stop comes from buffer removal, the one move that the first twelve passes had not yet made. Removing a buffer joins its input and output nets, and on a routed database the incremental global routing then has to join their routes at the buffer's pins; where a routed net's segments do not reach that pin, it stops. The hold repair's stop came from the cells that the shift repair added, which the ECO holds with ``set_dont_touch`` during the functional repair: a driver whose only loads are held cells has no load left to buffer.

Commit 67f6800 runs the functional setup repair with ``-skip_buffer_removal`` and frees the shift cells before the functional hold repair, which only adds delay. The setup repair's own passes still keep its hold buffers, because it removes no buffer.

The ECO of run F
----------------

``make eco ECO_PARASITICS=.../eco-parasitics/parasitics FLOW_THREADS=8`` on commit 67f6800, 83 minutes (13:58 to 15:21 machine time):

::

   eco: shift, before, slow: setup 4.264 ns, hold -0.283 ns, 1062 slew and 361 capacitance misses off the pads
   eco: 445 drivers buffered on their extracted loads
   eco: shift, after repair, slow: setup 4.264 ns, hold 0.195 ns, 0 slew and 0 capacitance misses off the pads
   eco: shift, after repair, fast: setup 7.867 ns, hold 0.050 ns, 0 slew and 0 capacitance misses off the pads
   eco: 1194 cells added in shift mode, held during the functional repair
   eco: func, before, slow: setup -2.390 ns, hold -0.232 ns, 0 slew and 2 capacitance misses off the pads
   eco: func, after repair, slow: setup -0.043 ns, hold 0.175 ns, 0 slew and 0 capacitance misses off the pads
   eco: func, after repair, fast: setup 2.695 ns, hold 0.050 ns, 0 slew and 0 capacitance misses off the pads
   eco: 2754 nets to route again, 84065 cells held in place
   eco: 0 router markers
   [INFO ANT-0002] Found 204 net violations.
   [INFO GRT-0015] Inserted 500 diodes.
   eco: 0 router markers
   eco: antenna round 1: 15 nets over the antenna rule
   [INFO GRT-0015] Inserted 23 diodes.
   eco: 0 router markers
   eco: antenna round 2: 0 nets over the antenna rule
   eco: func, after, on the parasitics from before the ECO and estimates for new nets: 1 setup and 0 hold endpoints, 32 fanout misses

The figures after repair are on the parasitics extracted before the ECO, with placement estimates for new and changed nets, so they are estimates until sign-off extracts the chip again. Detailed routing of the 2,754 changed nets left no marker, and the five markers of run F's detailed routing went with it, since the router checks the whole chip. The 32 fanout misses are nets that the 523 antenna diodes took past 8 loads.

``make finish gds-final`` then wrote the final database and the tapeout GDS with seal ring and fill (406 s for the GDS).

.. image:: img/closure3_final.png
   :width: 400
   :alt: Run F's tapeout GDS after its ECO

Supply pins of the sort delay cells
-----------------------------------

A first whole sign-off run on that chip found 44 supply pins on no net (grid check): the sort delay cells, which ``flow/sort_delay.tcl`` holds with ``set_dont_touch``, and whose pins the finish's ``global_connect`` then leaves alone. It also failed antenna and equiv only on their pending rows, which had nothing left to fail, and crossings on the shift-mode reset entry, which sign-off no longer searches ("mode shift only shifts scan chains, and was not searched"). That run was stopped. Commit 1c36ef3 joins the delay cells to the supplies before they are held, and adds ``make eco-connect`` (``flow/eco_connect.tcl``), which releases the held cells, runs ``global_connect``, holds them again and writes the ECO's database back; on run F's ECO database it reported ``eco_connect: 44 supply pins on no net before, 0 after, 22 held cells released and held again``. ``make eco`` now ends with that step. The ECO itself was not run again with the fixed ``sort_delay.tcl``: its other steps do not read the supply nets, so the result is expected to be the same, but that has not been shown. Commit 87e4801 drops the two pending rows and the shift-mode crossing entry. ``make finish gds-final`` then built the final database and GDS again.

Whole sign-off of run F
-----------------------

``signoff run signoff/scampi.toml -j 10 --out build/signoff/scampi --record`` on commit 87e4801, beside run G's detailed routing and CI, from 16:06 machine time.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 11574 s
           fail pending/*: nothing fails under the pending row scampi:drc: remove the row
           note: not counted: 1043 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scampi (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC failed only on its pending row, which had nothing left to fail: every rule group of the kit's deck, density included, finished within the time-out and found no counted marker. The row is removed since. The run's figures are in ``runs/signoff.csv`` (power 49.3 mW, die 11.716 mm2, cell area 1.492 mm2, setup slack -1.781 ns, hold slack -1.256 ns).

.. list-table:: Sign-off of run F after its ECO, against the first chip
   :header-rows: 1

   * - Check
     - First chip (commit 3005810)
     - Run F
   * - equiv
     - fail: 16 macro clock inputs behind the layout's gate copies
     - pass, 6 of 6 items, in 384 s
   * - antenna
     - 134 nets
     - pass
   * - grid
     - pass
     - pass (11 of 11), after the supply fix above
   * - crossings
     - pass
     - pass (6 of 6)
   * - routing
     - 946 rule breaks and 169 shorts
     - no rule break and no short; only ``top_layer`` fails, on the 66 port pins on the bond pads (below)
   * - slack, setup (func, slow)
     - -4.902 ns on 234 endpoints
     - -1.702 ns on 219 endpoints
   * - slack, recovery (func, slow)
     - 
     - -1.781 ns on 686 endpoints
   * - slack, sort output hold
     - -1.142 ns slow, -0.965 ns fast
     - -1.207 ns slow, -1.256 ns typical, -1.151 ns fast
   * - slack, other hold
     - func -0.535 ns slow, -0.789 ns fast; shift -1.875 ns, removal -1.737 ns
     - func -0.006 ns fast (2 endpoints), shift -0.001 ns fast (1 endpoint); shift slow passes
   * - electrical, slow
     - 581 slew and 302 capacitance misses
     - 50 slew and 12 capacitance misses; fanout passes (diodes count as capacitance only)
   * - clocks
     - core_clk port skew 1.609 ns, scan_clk 3.444 ns, clock slew 796 ps on 111 pins
     - core_clk port skew 1.137 ns slow (2 of 33 port registers), scan_clk passes, clock slew 183 ps on 5 pins (typical)
   * - lvs
     - 5 shorts
     - not known: the extraction with the kit's magic rules stopped at sign-off's 60-minute time-out while it wrote the top cell (``magic had not finished after 60 minutes``); the same extraction run alone afterwards, on a copy of sign-off's GDS and script, finished in 3,611 s
   * - drc
     - not finished after 180 minutes
     - pass: no counted marker in any rule group (the slowest, extra0, took about 145 minutes from 16:54); 1,043 Pad.fR markers at the bond pads noted and not counted; the first chip's back group had 184 metal markers over the edge macros
   * - bench, gatesim, mutants, coverage, power, ir, macros, placement, size, structure, rtl, corners, parasitics, constrained, exceptions, sdc
     - pass
     - pass (bench 12 of 12, gatesim 14 of 14, mutants with survivors 22, 24, 25 and 109)

The routing check's only failing item names each pad net "on TopMetal2" at the centre of its bond pad, for example ``ev_clk on TopMetal2 at 105.000 1798.000 um``, which is pad 12's bond pad in the pinout. The check's shape list has the net's port pin there and no wire: ``port ev_clk TopMetal2 70000 1763000 140000 1833000``, the 70 um box over the bond pad. So the command counts the chip's port pins as routing, and the row stands in ``signoff/pending`` as ``tool:``. The own check standing in for it, ``power_only_top`` of ``make check-floorplan-final``, walks every routed signal wire in the final database and finds ``0 signal paths and vias on TopMetal2, in 84951 routed signal nets``; ``make check-floorplan-final-fault`` gives one signal net a 20 um TopMetal2 path in a copy of the database, and the check then fails with ``FAIL power_only_top: 1 signal paths and vias on TopMetal2``.

What the misses come from, read from sign-off's path reports:

- Setup: the counter macros' read flops (``u_count_a.dout_q``) to the counter banks' write value registers. The read flops sit on a late branch of the core tree and the write value registers on an early one, so the capture clock comes up to 1.5 ns before the launch clock; the ECO judged these paths on placement estimates with the platform's RC for the nets that it changed, and read -0.043 ns.
- Recovery: the core reset leaves its synchronizer through two hold delay cells (``hold39561``, ``hold39562``, 0.61 and 0.63 ns), and then a tree of weak buffers from placement, one ``sg13g2_buf_1`` driving 604 fF with a slew of 3.80 ns (2.66 ns).
- Sort output hold: at the fast corner the sort registers' clock arrives at 1.549 ns and the forwarded clock leaves its gate at 2.913 ns, through a branch of its own with a 0.64 ns wire buffer, so the two delay cells behind each sort register (0.55 ns) cover less than half of the gap.
- Electrical: the worst pins are on nets that the ECO made or routed again (``hold39011/A``, ``fanout39511/X``), and on the BIST fail flag of counter macro B0.

Own checks on run F's final chip
--------------------------------

Run by hand with their make targets on the same database, GDS and sign-off's parasitics and IR files, commit 87e4801 (the floorplan check and its fault from commit 0754407):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make check-floorplan-final``
     - pass: utilization 53.3% of the core (cells 1,492,057 um2, macros 2,393,246 um2, core 7,294,857 um2), die 3,422.88 um square, 4 chains of 2,568, no signal on TopMetal2
   * - ``make check-floorplan-final-fault``
     - fails on the TopMetal2 path, as it must
   * - ``make scan-shift``, ``make scan-shift-fault``
     - pass; the cut chain fails in the tracer and in simulation
   * - ``make xcheck``, ``make xcheck-fault``
     - pass; the lost reset fails
   * - ``make check-tm2``, ``make check-tm2-fault``
     - pass; the faults fail
   * - ``make current-density``
     - fail: one Metal1 piece 0.26 um wide at (1336.13, 2037.76) um carries 0.153 mA, 73.7% of its DC limit at 1.25 times peak; the next is 53.9%, and every other layer and cut is at most 6.0%; ``make current-density-fault`` passes
   * - ``make power-windows``
     - fail: the gate-level workload run printed nothing after 3.9 us, and its window at 3,100 us held no decision, no readout word and no SPI frame, so the check refused it (``power_windows: FAIL workload: the window misses the events or the readout stream``). The same wrapper built on the RTL with the same plusargs sends its events from 3,034 us and has 2 decisions and 512 readout words in that window. Sign-off's gate-level runs of the same netlist pass, so the fault lies in the power bench's build, which had not run since the bench's tests came to wait on one shared variable (commit c183f8b); it has not been found
   * - ``make supply-figures``
     - pass, after the run had written its report: core power 42.0 mW (35.0 mA); worst static drop at 1.25 times peak 6.43 mV (0.535%) on VDD and 4.13 mV (0.344%) on VSS, against 2%; the same worst Metal1 piece at 73.7%; west and east pads 12.2 to 16.0 mA each at peak
   * - ``make handoff``, ``make handoff-fault``
     - every view read back (GDS, LEF, both netlists, SPEF and Liberty at three corners, two SDC files); the cut SPEF and the LEF without a pin fail
   * - ``make pinout``, ``make pinout-fault``
     - 86 pads, 66 signal and 20 supply; the swapped pads, the missing VSS pad and the count fail

The scan and four-state fault targets had compiled their fault netlists without the SRAM models on a fresh build, because make expands a recipe before the fault netlist exists; commit 0754407 takes the models from the good netlist, and both fault targets then failed for the expected reasons. The floorplan check's TopMetal2 item had never run on a routed database and stopped there (``Invalid method`` on ``getShapes``); the same commit walks each wire with OpenDB's wire decoder.

Why the extracted wires read so much worse than global routing's
-----------------------------------------------------------------

Run F's global routing showed 103 slew and 52 capacitance misses and setup -0.372 ns; the same chip extracted by sign-off before its ECO showed 1,062, 365 and -3.652 ns. The flow's estimates use the platform's per-layer wire values (``setRC.tcl`` of the platform). Sign-off's parasitics of run F's routed chip (``signoff run ... --only parasitics``, before the ECO) and the router's own totals give:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Platform values on the routed lengths
     - Sign-off's extraction
   * - Wire capacitance, typical
     - 1,183.4 pF (Metal2 1,462,754 um, Metal3 2,410,995, Metal4 1,995,497, Metal5 1,901,857)
     - 1,363.76 pF, sum of the nets' totals: 1.152 times
   * - Wire capacitance, slow corner
     - the same 1,183.4 pF
     - 1.12 times the typical (the slow file's capacitance unit): 1.29 times
   * - One via cut, Via1 to Via4
     - 2 ohm
     - 20 ohm (sign-off's cut resistance)
   * - Resistance per um with vias, all nets
     - 2.07 ohm/um (the platform's signal wire value)
     - 2.1 ohm/um (16.50 Mohm over 7,844,945 um, 652,963 vias)

So the flow saw about three quarters of the capacitance that sign-off finds at the slow corner, and a tenth of the resistance of each via, and every stage before the ECO repaired a chip lighter than the one that was built (design review C11). Commit 400194a gives every stage the measured values (``flow/set_rc.tcl``): the platform's capacitance times 1.29 at the slow corner and 1.014 at the fast, the kit's sheet resistance over the minimum width on Metal2 to Metal5 in place of the platform's values, which fold the vias into the wire, and sign-off's cut resistances. The placement estimate keeps the platform's 2.07 ohm/um, which already matches.

Run G: the same floorplan with the measured RC
----------------------------------------------

Run G is ``make synth floorplan place cts grt`` and then ``make route`` on commit 400194a, at six threads, in a build folder of its own, beside the ECO and sign-off of run F.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run F (platform RC)
     - Run G (measured RC)
   * - Placement, func setup
     - +0.334 ns
     - +0.049 ns
   * - Placement, shift setup
     - +5.709 ns
     - +4.789 ns
   * - Placement, standard cells
     - 74,698, 10,164 of them buffers, 1.218 mm2
     - 75,748, 11,214 of them buffers, 1.232 mm2
   * - Tree, core skew at the slow corner
     - 3.152 ns
     - 2.983 ns (insertion 3.120 to 6.103 ns)
   * - Hold buffers after the tree
     - 1,078
     - 2,617
   * - Clock pin slew, slow corner
     - up to 0.214 ns, 3 pins over 0.150
     - up to 0.256 ns, 3 pins over 0.150 (edge macro A_CLK pins)
   * - Global routing
     - 0 overflow, 21.05%
     - 0 overflow, 19.86%, in 35 minutes
   * - Global routing's own repair
     - setup -2.853 to -0.269 ns, hold -0.745 to -0.204 ns
     - setup -1.120 to +0.051 ns, hold -0.166 to +0.080 ns; 258 and 7 diodes, 0 antenna nets
   * - ``make grt-reports``, slow
     - setup -0.372 ns on 11 endpoints, 103 slew and 52 capacitance misses
     - setup -0.782 ns on 40 endpoints, hold -0.253 ns at the sort outputs, 84 slew and 41 capacitance misses
   * - ``make grt-reports``, fast
     - setup +2.737 ns, hold -1.260 ns
     - setup +2.676 ns, hold -0.339 ns on 12 endpoints (sort outputs and one more)
   * - Detailed routing, eight passes
     - 5 markers, 1:50:31
     - 13 markers, 1:26:38, 12 of them shorts and spacing on Metal4 and Metal5 at the pin edge of counter macros A0 and B0 (y 1,103 to 1,108 um), one on Metal2 at (1101.5, 1073.4) um; 71 antenna nets

Global routing's own repair ended at +0.051 ns with both corners loaded, and the report session, one corner at a time, reads -0.782 ns on the same database. Its worst path starts at a counter macro's read flop ``u_hist_bank1.u_count_a.dout_q[34]``, an ``sg13g2_sdfrbpq_1`` that drives 341 fF with a slew of 2.147 ns, and its launch clock arrives 1.51 ns after the capture clock (4.981 against 3.471 ns): the core tree's skew is on that path. Run G went on to detailed routing with those figures (``make route`` at six threads, beside run F's sign-off and CI), against the rule of starting it within about 0.1 ns, because the ECO on sign-off's parasitics repaired 2.3 ns on run F and because a routed database of the measured RC is what the next ECO needs; the choice is listed here as a departure.

``make layout FLOW_THREADS=6 SIGNOFF_JOBS=4`` then took run G on through its finish, sign-off's parasitics of the routed chip and the ECO, in the same build folder, on commit e5bf40b's flow (the ECO fixes above included):

::

   eco: shift, before, slow: setup 4.766 ns, hold 0.022 ns, 137 slew and 50 capacitance misses off the pads
   eco: 70 drivers buffered on their extracted loads
   eco: shift, after repair, slow: setup 4.766 ns, hold 0.053 ns, 5 slew and 0 capacitance misses off the pads
   eco: shift, after repair, fast: setup 8.013 ns, hold 0.051 ns, 5 slew and 0 capacitance misses off the pads
   eco: func, before, slow: setup -1.442 ns, hold 0.083 ns, 5 slew and 2 capacitance misses off the pads
   eco: func, after repair, slow: setup -0.875 ns, hold 0.111 ns, 5 slew and 0 capacitance misses off the pads
   eco: func, after repair: 11 setup and 0 hold endpoints, 0 fanout misses
   eco: 270 nets to route again, 84343 cells held in place
   eco: 0 router markers
   eco: antenna round 1: 4 nets over the antenna rule
   eco: antenna round 2: 0 nets over the antenna rule
   eco_connect: 0 supply pins on no net before, 0 after, 22 held cells released and held again

On sign-off's parasitics of its routed chip, before the ECO, run G had 137 slew and 50 capacitance misses at the slow corner where run F had 1,062 and 361, and func setup -1.442 ns on 20 endpoints where run F had -2.390 ns on 330: the measured RC let the stages before the ECO repair the chip that was built. The ECO then routed 270 nets again (run F: 2,754), and ended at -0.875 ns on 11 endpoints on its estimates. The supply step found no open pin, as expected with the fixed ``sort_delay.tcl``. The 13 markers of its detailed routing went in the ECO's routing. ``make finish gds-final`` within the same target wrote its tapeout GDS (388 s for the GDS). Its sign-off belongs to the next record.

.. image:: img/closure3_run_g.png
   :width: 400
   :alt: Run G's tapeout GDS after its ECO
