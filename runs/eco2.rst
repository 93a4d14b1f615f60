ECO of the second floorplan
===========================

These runs tried the timing ECO (``flow/eco.tcl``) on the routed database of run C in the routing fixes record, which has the paced-BIST RTL of commit bc97933 and the flow of the second floorplan. The ECO now repairs in both modes, buffers drivers on their extracted loads and repairs antennas after its detailed routing. Every run used four threads and stayed under 8.3 GB. The scripts are those of the commit that adds this record, on top of commit c63165b.

Sign-off has not extracted this database, so the ECO and every figure below use the flow's own extraction instead. That is OpenRCX with the platform's rules, which gives one set of parasitics for both corners. All slack, slew and capacitance figures here are therefore estimates. Timing is read one mode and one corner a session, as sign-off reads it, with ``make routed-reports``:

.. code-block:: text

   make routed-reports ROUTED_STAGE=5_3_fillcell FLOW_THREADS=4   # run C before the ECO
   make routed-reports FLOW_THREADS=4                             # the ECO's result, 5_4_eco.odb

The first command also writes ``5_3_fillcell_openrcx.spef``, on which the ECO ran. The ECO was started with the command that ``make eco`` gives to the flow, with both corners' parasitics pointed at that file:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=base \
     NUM_CORES=4 DONT_USE_CELLS='sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*' \
     RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco FUNC_SCAN_SDC_FILE=constraints/func_scan.sdc \
     ECO_SPEF_SLOW=build/flow/results/ihp-sg13g2/scampi/base/5_3_fillcell_openrcx.spef \
     ECO_SPEF_FAST=build/flow/results/ihp-sg13g2/scampi/base/5_3_fillcell_openrcx.spef run

``make eco`` itself was not used, because the build folder held only the copied results of routing, and the stage bookkeeping would have rebuilt the flow from synthesis.

Results
-------

Before is run C as routed, after is the third ECO run. Fanout counts the same at both corners, and the antenna and marker counts belong to the database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func, slow
     - -2.370 ns at 76 endpoints
     - -0.090 ns at 2 endpoints
   * - Setup, func, fast
     - +2.556 ns
     - +1.904 ns
   * - Hold, func, slow
     - -0.128 ns at 3 endpoints
     - +0.079 ns
   * - Hold, func, fast
     - -0.278 ns at 15 endpoints
     - -0.038 ns at 1 endpoint
   * - Hold, shift, slow
     - -2.035 ns at 70 endpoints
     - +0.147 ns
   * - Hold, shift, fast
     - -1.184 ns at 125 endpoints
     - -0.158 ns at 7 endpoints
   * - Slew misses off the pads, slow and fast
     - 305 and 4
     - 3 and 1
   * - Capacitance misses off the pads, slow and fast
     - 174 and 177
     - 2 and 2
   * - Fanout misses
     - 7
     - 21
   * - Nets over the antenna rule
     - 76
     - 0
   * - Router markers
     - 4
     - 4
   * - Sort output delay cells
     - none
     - 22 ``sg13g2_dlygate4sd3_1``, all held with ``set_dont_touch``
   * - ECO run time
     -
     - 95 minutes

Global routing of run C read setup -0.743 ns (``spi_cs_n`` to ``spi_miso``), hold -0.427 ns slow and -0.644 ns fast, and 57 slew and 37 capacitance misses on global routing's own estimate. The extraction of the routed wires finds much more, because some nets go a long way round the macros: the net of ``_201390_/Y`` has 944 um of half-perimeter and 2,524 um of wire, 0.54 pF on an ``sg13g2_inv_1``. The output pads' pins, which carry the 5 pF board load beyond their Liberty limits, miss slew on 35 pins and capacitance on 31 to 35 in every run and are left out of the counts above.

The after figures from ``make routed-reports``:

.. code-block:: text

   report_routed: func slow setup -0.090 ns at 2 endpoints, hold 0.079 ns at 0 endpoints
   report_routed: func slow 3 slew and 2 capacitance misses off the pads (35 and 31 at pad pins), 21 fanout misses
   report_routed: func fast setup 1.904 ns at 0 endpoints, hold -0.038 ns at 1 endpoints
   report_routed: shift slow setup 13.964 ns at 0 endpoints, hold 0.147 ns at 0 endpoints
   report_routed: shift fast setup 16.699 ns at 0 endpoints, hold -0.158 ns at 7 endpoints
   report_routed: 22 sort delay cells (sg13g2_dlygate4sd3_1 22), 22 of them held as they are
   report_routed: 0 nets over the antenna rule

The third run buffered 218 drivers, and repair design added 16 buffers. Hold repair in shift mode added 176 hold buffers and found nothing left to do in func. Setup repair added 14 buffers, removed one and resized three. Then 818 nets were routed again. The antenna rounds went from 105 nets to 7 and then to none, with 213 and 9 diodes:

.. code-block:: text

   eco: 4 router markers
   [INFO ANT-0002] Found 105 net violations.
   [INFO GRT-0015] Inserted 213 diodes.
   eco: 4 router markers
   eco: antenna round 1: 7 nets over the antenna rule
   [INFO GRT-0015] Inserted 9 diodes.
   eco: 4 router markers
   eco: antenna round 2: 0 nets over the antenna rule

Each detailed routing took 8 to 11 minutes of pin access and 15 to 23 minutes of routing. The rest of the run, from loading the database to writing it, took about ten minutes.

First run
---------

The first version extracted the parasitics with OpenRCX in the ECO's own session. Its detailed routing stopped in the first pass, 17 minutes into the run:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(439.12, 554.09) end=(439.2, 554.82), layer Metal2 on net net6572
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(415.265, 2841.09) end=(415.68, 2841.72), layer Metal2 on net net1092
   Error: eco.tcl, 159 DRT-1010

The 60 nets named had not been touched by the ECO, and their wires end at macro pins. Two probes on run C's database settled the cause. Detailed routing alone ran through 30% of its first pass without the error, and the same routing after ``extract_parasitics`` stopped with DRT-1010 on the same nets, so the extraction leaves the wires in a form that the router cannot read back. The extraction now runs in a session of its own (``flow/report_routed.tcl``), and the ECO reads its file like sign-off's.

The same run showed that ``repair_design`` leaves most misses on the extracted wires. After its pass in shift mode, 62 slew and 113 capacitance misses off the pads were left at the slow corner, of 305 and 172. It judges a net by its Steiner tree, which does not see the routes round the macros. The ECO now buffers every driver that is over a slew or capacitance limit on the extracted load at either corner with an ``sg13g2_buf_4`` beside it, clock nets and held cells excepted.

Second and third runs
---------------------

In the second run, new nets had no parasitics while they were repaired. The 192 hold cells came out slower once routed. Three of them on ``spi_mosi`` broke its functional setup by 0.458 ns at the slow corner, while they left 0.31 ns of shift hold slack at the fast corner. Ahead of the driver buffering, ``repair_design`` had put ``sg13g2_buf_1`` repeaters on long wires, and they drove the worst of the 12 slew misses left at SRAM inputs. The third run estimates new and changed nets from placement (``est::set_parasitics_src placement``), which keeps the extracted parasitics of the other nets, and buffers the drivers before ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup, func, slow
     - -0.458 ns at 10 endpoints (``spi_mosi`` to ``hold_address[0]``)
     - -0.090 ns at 2 endpoints (counter bank 3)
   * - Hold, func, fast
     - -0.107 ns at 1 endpoint
     - -0.038 ns at 1 endpoint
   * - Hold, shift, slow and fast
     - +0.203 and -0.107 ns
     - +0.147 and -0.158 ns
   * - Slew misses off the pads, slow and fast
     - 12 and 7
     - 3 and 1
   * - Capacitance misses off the pads, slow and fast
     - 3 and 4
     - 2 and 2
   * - Fanout misses
     - 17
     - 21
   * - Antenna rounds, nets before each
     - 102, 4
     - 105, 7
   * - Run time
     - 89 minutes
     - 95 minutes

What is left
------------

- Shift hold at the fast corner misses at seven endpoints, by up to 0.158 ns on removal from ``rst_n`` at the core reset synchronizer and other flops, and by 0.038 ns at one scan connection from edge unit 1 into counter bank 3, which also misses in func. The ECO's own estimate after its repair read +0.054 ns. The estimates of the new nets differ from the routed wires by up to about 0.2 ns, so a second round on the ECO's own result, with its wires extracted, should close these.
- Setup at the slow corner misses by 0.090 ns on two counter paths in bank 3.
- All 21 fanout misses are nets with at most 8 loads and one to ten antenna diodes, which the antenna repair adds after ``repair_design``. One of them is a clock net (``clknet_7_123_0_core_ev_clk_regs``, 6 loads and 4 diodes). Whether sign-off counts the diodes has not been seen.
- The 4 router markers stand in the same area as in run C, at the top edge of counter macro A2 near (1,800, 2,190) um. Two are Metal4 shorts to VSS and two are Metal5 spacing between signals.
- The remaining slew misses are at the SRAM inputs ``A_BIST_ADDR[8]`` of counter macro A1 and ``A_DIN[39]``, ``A_DIN[33]`` of A3, and the capacitance misses at two ``A_DOUT`` pins of edge macro E3 (69 fF against 64 fF).
- Shift mode times the D pins of scan flops, whose Liberty hold arcs have no condition on ``SCE``, though ``scan_en`` selects the scan input there. Hold repair in shift therefore also delays functional inputs, as the second run showed on ``spi_mosi``. On the first chip, sign-off's shift mode reported misses on such pins too (the readout's synchronizer inputs).
- Sign-off's parasitics, ``make eco`` as a target, the finish and a sign-off run were not run on this database.
