Clock tree rebuilt
==================

These runs rebuilt the core clock tree on release 1.1's placement (the placed database of commit e6cdbde, which every run here reproduced byte for byte), to the plan in the specification's clocking section. Every figure is at the slow corner on the placement's estimates unless a corner or the extracted chip is named. The release 1.1 chip (run G4) is the reference: on the extracted chip its core tree reached the registers from 2.180 to 5.130 ns at the slow corner (skew 2.950 ns, SRAMs included) and from 0.985 to 2.392 ns at the fast one, with 3,633 ``sg13g2_buf_16`` in the tree and a clock power of 27.5 mW in sign-off's power check.

Why the tree was late and uneven
--------------------------------

The tree builder made one register tree over the 2,831 ungated registers and one tree over the 251 clock gates and the SRAMs, with a repeater every 100 um. The register tree had 20 to 21 levels and an average sink wire of 3.2 mm, so that a repeater's own delay, about 0.15 ns for very little wire, made up most of the 4.2 ns. The gate tree clustered the gates four at a time over up to 1,569 um, and its leaves reached gates up to 900 um away. Below each gate the tree builder built a small tree of the gate's own at the gate, and nothing balanced the gated registers against the free ones. A trace of one of the latest registers on release 1.1's placement with the new repeater spacing (trial ``m1`` below):

.. code-block:: text

   sg13g2_buf_16 clkbuf_4_7_0_core_ev_clk       fo  2 at  1527, 1306 arr 2.377
   sg13g2_buf_16 wire36976                      fo  5 at  1814, 1405 arr 2.586
   sg13g2_slgcp_1 u_hist_bank1.g_set[1].u_gate  fo  1 at  2316, 1485 arr 3.306
   sg13g2_buf_16 clkbuf_0_..._g_set[1]...gclk   fo  2 at  2226, 1485 arr 3.510
   sg13g2_buf_16 clkbuf_4_12__f_...gclk         fo  5 at  2238, 1308 arr 4.028

The gate tree's leaf drives five gates spread over 600 um, and the gate's own tree adds 0.7 ns below it.

Tree builder settings
---------------------

Each trial built the tree alone on the placed chip (``make tree-trial``, the flow's tree builder and ``flow/tree_trial.tcl``; the first trials ran the same commands from a scratch copy of that script). Registers are the 10,065 core registers; the SRAM clock pins are left out.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Registers (ns)
     - Free registers (ns)
     - Clock buffers
   * - base
     - release 1.1's: repeaters 100 um apart, leaves of 8
     - 3.656 to 5.598
     - 3.999 to 4.648
     - 3,633 ``buf_16``
   * - d250
     - repeaters 250 um apart
     - 3.021 to 4.671
     - 3.055 to 3.756
     - 2,985 ``buf_16``
   * - d400
     - repeaters 400 um apart
     - 2.860 to 4.615
     - 2.860 to 3.601
     - 2,862 ``buf_16``
   * - bl250, nd250
     - d250 with level balancing, or without dummy loads
     - as d250
     - as d250
     - as d250
   * - s4
     - 300 um, ``buf_4`` leaves, no dummy loads
     - 2.976 to 5.242
     - 2.976 to 3.616
     - 2,003 ``buf_16``, 999 ``buf_4``
   * - s8
     - 300 um, ``buf_8`` leaves, no dummy loads
     - 2.983 to 4.945
     - 2.983 to 3.576
     - 2,003 ``buf_16``, 999 ``buf_8``
   * - m1
     - s8 with gates and SRAMs clustered four within 100 um
     - 2.945 to 4.493
     - 2.945 to 3.539
     - 2,003 ``buf_16``, 1,006 ``buf_8``
   * - m2, m4
     - m1 with eight within 150 um or 50 um
     - 2.945 to 4.725, 2.933 to 4.544
     - 2.945 to 3.538
     - as m1
   * - m5, m6
     - m1 without the long-wire repair, or without obstruction awareness
     - 3.189 to 4.739, 2.947 to 4.507
     - 3.189 to 3.782, 2.947 to 3.462
     - as m1

At 300 um a repeater pays for its delay with wire, and the trunk reaches the core's centre 1.35 ns after the pin against 1.39 ns at 100 um with far fewer levels below it. Leaves of ``sg13g2_buf_8`` cost nothing in spread against ``buf_16`` and take 30% less buffer area, while ``buf_4`` leaves made the gated registers later. Neither level balancing nor leaving out the dummy loads changed the tree. The flow takes m1's settings (``CTS_ARGS``). The tree builder alone still leaves 1.55 ns between the registers, almost all of it in the gated registers, which is why the flow balances the tree after it.

Balancing attempts
------------------

Each attempt ran the balancing step on trial m1's tree in a session of its own.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rule
     - Registers after (ns)
     - Why it was changed
   * - 1
     - target at the free registers' mean; a late gate moves straight onto the net above its driver
     - not finished
     - 120 of 251 gates were held by full branches or by the 600 um reach, and the rounds stalled
   * - 2
     - target at the median; the free tree delayed at its root; early gates delayed, and a delayed gate not moved again
     - 2.927 to 4.766
     - moves and delays chased each other, and every move put up to 600 um of wire on an upper branch, which made the registers below it late
   * - 3
     - as 2, with a tap repeater at the branch's driver for every move
     - stopped
     - still unstable once many gates had moved
   * - 4
     - gates hung on the nearest free leaf, then moved up the register tree
     - 3.035 to 4.655
     - the branches early enough lay too far from the gates
   * - 5
     - target at three quarters of the registers, moves only in the first three rounds, a delayed node not moved again, leaves moved and delayed
     - 2.916 to 4.390
     - the leaves' moves loaded the branches above them
   * - 6
     - as 5 with leaves only delayed, detailed placement every round, and registers still far from the target moved to a nearby leaf
     - 3.208 to 3.936
     - gates that had been delayed turned late and could not be mended
   * - 7
     - as 6, a delayed node that turns late loses its delay once, and leaves more than 0.2 ns late moved once
     - 3.235 to 3.866
     - a gate whose registers spread far was judged by its mean alone
   * - 8
     - as 7, a gate also judged by its latest register
     - 3.172 to 3.674 (0.502 ns), 852 tap and delay buffers
     - taken into the flow (commit c5a6172)

Run J
-----

Run J is the flow of commit c5a6172 (``make synth floorplan place cts grt grt-reports``, six threads) from release 1.1's synthesis, with the reset trees, attempt 8's balancing, the sort clock step, the SRAM step and the tree stage's repair. The balancing left the registers from 3.065 to 3.714 ns (mean 3.404 ns), but the finished tree stage read them from 3.237 to 4.628 ns, every group about 0.7 ns later:

.. code-block:: text

   tree_balance: after, 10065 registers from 3.065 to 3.714 ns, mean 3.404 ns, 931 tap and delay buffers
   sram_clock_lead: u_core.u_hist_ctrl.u_hist_bank0.u_count_b.u_macro 8 levels up, lead 1.170 ns over 58 registers (lead reached)
   sram_clock_lead: u_core.u_hist_ctrl.u_hist_bank3.u_count_b.u_macro 1 levels up, lead 0.060 ns over 58 registers (fanout limit)
   clock_slew: 480 clock pins over 0.12 ns
   clock_slew: 118 registers moved to a nearer leaf, 362 buffered, 41 clock pins still over 0.12 ns
   report_clocks: core_clk tree, 10078 sinks, insertion 2.835 to 4.628 ns, mean 4.115 ns, skew 1.793 ns

The SRAM step had moved the counter macros' gates straight onto branches up to eight levels up, which put up to a millimetre of wire on the upper branches of the gate tree and made everything below them late, and four macros stopped at the fanout limit with leads of 0.06 to 0.65 ns. The slew step then buffered 362 register clock pins after the balancing. The tree builder had also given the drain gate's root net 32 sinks, against the Liberty limit of 8. Global routing reached no overflow, and on its wires the worst setup slack was -0.530 ns at the slow corner (7 endpoints) and hold misses stood on the sort outputs, which get their delay cells only after routing.

What changed after run J
------------------------

- The slew step runs before the balancing as well as after it, and leaves the SRAM clock pins to the SRAM step (commits 5e6b7cf and later).
- The SRAM step hangs each macro through tap repeaters (``sg13g2_buf_16``, one every 400 um) and never straight onto an upper branch (commit 710409e).
- A late node is hung on the branch of its own tree, below the same gate or below the pad, that needs the fewest delays, found over every branch of that tree rather than only those above it, with the taps' delay taken as 0.15 ns each and 0.2 ns/mm of wire, as run J2's taps measured (0.17 ns at 100 um to 0.36 ns at 800 um). Where no branch is early enough, the earliest that gains more than 0.1 ns is taken.
- Clock nets with more than eight sinks are split around a buffer for each eight.
- Gates and registers are balanced to within 0.15 ns of the target, as the plan's skew budget takes them (design review T4).

Run J2
------

Run J2 is the flow of commit 710409e through the tree stage and global routing, with the slew step before the balancing and the SRAM step's taps. Its balancing left the registers from 3.269 to 3.948 ns, and its tree stage, after the repair, from 2.312 to 4.091 ns with the SRAMs. After the repair the clock report read the coefficient macro and edge macro E1 at leads of -0.055 and -0.225 ns, where the SRAM step had left them at 1.145 and 1.089 ns. The second slew step, which then still took the SRAM clock pins, is the only later step that moves clock pins, and with the SRAM pins left out of it in run J3 the same macros kept their leads (E1 1.114 ns after the SRAM step, 1.128 ns in the report). The four counter macros of set B, at the east edge, found no branch early enough (leads -0.020 to 0.267 ns on the step's own count). Global routing reached no overflow, with setup at -0.759 ns on 2 endpoints at the slow corner on its wires.

The taps of run J2 gave the delay model that the next run uses: from a tap's input to its sink, 0.17 ns for 100 um of wire, 0.20 ns for 200 to 400 um, 0.26 ns for 400 to 600 um and 0.31 to 0.36 ns beyond (134 tree taps and 34 SRAM taps, slow corner).

Run J3
------

Run J3 is the flow of commit 6579439 (``make layout``, six threads) from release 1.1's synthesis. Its balancing searched every branch of a node's own tree, split the drain gate's root of 32 sinks with 8 buffers, and left the core registers from 3.290 to 3.631 ns with 1,349 tap and delay buffers. The tree stage's report after the repair, one corner a session on the placement's estimates:

.. code-block:: text

   report_clocks: func mode, slow corner, 4_cts.odb
   report_clocks: core_clk registers, 10065 sinks, insertion 3.262 to 3.731 ns, mean 3.449 ns, skew 0.469 ns (SRAMs left out)
   report_clocks: event port hold slack 0.133 ns
   report_clocks: u_core.u_hist_ctrl.u_hist_bank3.u_count_b.u_macro clock 2.730 ns, 186 driving registers at 3.525 ns mean, lead 0.795 ns, 0 hold buffers at its inputs
   report_clocks: largest clock net fanout 8 (clknet_0_core_spi_sclk_regs)
   report_clocks: func mode, fast corner, 4_cts.odb
   report_clocks: core_clk registers, 10065 sinks, insertion 1.492 to 1.852 ns, mean 1.675 ns, skew 0.360 ns (SRAMs left out)

.. list-table::
   :header-rows: 1

   * - Item (tree stage, estimates)
     - Release 1.1's tree stage
     - Run J3's tree stage
   * - core registers, slow corner
     - 3.120 to 6.103 ns with the SRAMs (skew 2.983 ns)
     - 3.262 to 3.731 ns (skew 0.469 ns), SRAMs from 2.130 ns
   * - core registers, fast corner
     - 1.498 to 3.080 ns with the SRAMs (skew 1.582 ns)
     - 1.492 to 1.852 ns (skew 0.360 ns)
   * - SRAM lead, slow corner
     - 0.247 to 1.357 ns, 225 hold buffers at the macros' inputs
     - 0.795 to 1.330 ns, 1 hold buffer
   * - SRAM lead, fast corner
     - 0.061 to 0.671 ns
     - 0.392 to 0.683 ns
   * - event port hold, slow and fast
     - +0.459 and +0.708 ns, four delay cells
     - +0.133 and +0.656 ns, four delay cells
   * - sort port hold before its delay cells, slow and fast
     - -0.749 and -0.674 ns
     - -1.234 and -0.770 ns
   * - readout and SPI trees' mean, slow corner
     - 4.276 and 4.183 ns against the core's 4.240 ns
     - 3.511 and 3.446 ns against 3.448 ns
   * - largest clock net fanout
     - 8
     - 8
   * - clock group power, typical corner, default activities (``make tree-power``)
     - 53.0 mW
     - 47.0 mW

.. image:: img/tree_release11.png
   :width: 340

.. image:: img/tree_j3.png
   :width: 340

The maps show each core register's clock arrival at the slow corner on the tree stage's database, from blue at 3.0 ns through green at 4.0 ns to red at 5.0 ns and later, with the SRAMs in grey: release 1.1's tree stage first and run J3's second (``make tree-map TREE_MAP_RANGE="3.0 5.0"`` on each, placement estimates). On release 1.1's tree most registers arrive after 4.5 ns and the edge units' gated trees spread over 1.5 ns; on run J3's every register lies between 3.26 and 3.73 ns.

The clock group power is an estimate for comparing the trees: every gated branch toggles at the full clock rate, and the wires are the placement's estimates. Sign-off's ``clock_power_mw`` on the workload is 27.5 mW for release 1.1 and is still to be measured on the new chip.

The four set B counter macros at the east edge keep leads of 0.795 to 0.832 ns against the step's 1.0 ns. They stand up to 2.5 mm from the ``ev_clk`` pad, and no branch within reach of them leaves early enough, so the floorplan sets this figure: the core tree reaches the east edge about 2.2 ns after the pin at the earliest, and with the registers at about 3.45 ns a lead of 1.0 ns needs 2.45 ns at the macro after its taps. A second trunk from the pad along the spine to the east edge, or the counter block nearer the west, would remove it. The sort clock gate hangs on the sort registers' leaf nearest the ``sort_clk`` pad (a slew buffer's leaf), and its clock input arrives with the sort registers' clocks (3.496 ns against 3.349 to 3.551 ns). The gate takes 0.524 ns into its wire to the pad, against about 0.35 ns of clock-to-output at the registers, and the pad rises more slowly than it falls, so the sort port's hold before its delay cells reads -1.234 ns slow and -0.770 ns fast, 0.485 and 0.096 ns worse than on release 1.1's tree stage, where the gate hung on a gate tree leaf ahead of the registers. The two delay cells that the timing ECO adds give about 1.2 ns slow and 0.55 ns fast, so the fast corner needs the ECO's hold repair, which now times the port at each corner.

Run J3's global routing ended with 4 overflows after the repair on its wires, and the flow stopped there (GRT-0116):

.. code-block:: text

   Metal4         1407936        288174           20.47%             0 /  1 /  2
   Metal5         1966878        307912           15.65%             1 /  0 /  1
   Total          5187418       1169954           22.55%             1 /  2 /  4
   violation type: Horizontal congestion
       srcs: net:tree_tap_net_389 ... net:tree_tap_net_1013 net:tree_tap_net_988 net:tree_tap_net_972 ...
       comment: capacity:22 usage:23 overflow:1
       bbox = (770.4000, 1886.4000) - (777.6000, 1893.6000) on Layer -

Three of the four places lie among the regfile's gated trees west of the core's centre, on the tap nets of the balancing. The search took, for each late node, the latest branch that was still early enough, wherever it stood, so that taps from one far branch ran to many gates along the same path. Commit f871902 takes the nearest branch that leaves at most 0.3 ns to delay after it, and the latest one only where none is that near.

Run J4
------

Run J4 is the flow of commit f871902 (``make synth floorplan place cts grt grt-reports``) on run J3's build folder, whose synthesis it kept. Taking the nearest early branch gave shorter taps (1,165 tap and delay buffers against 1,349) and a wider spread: the tree stage's report after the repair reads the core registers from 3.266 to 3.939 ns at the slow corner (0.673 ns) and 1.503 to 1.996 ns at the fast one (0.493 ns), against run J3's 0.469 and 0.360 ns. Only 29 registers lie more than 0.25 ns after the mean, 24 of them on five neighbouring leaves of the free tree (``clknet_leaf_551`` to ``555_core_ev_clk_regs``), so a few late leaves set the skew. The SRAM leads are 0.768 to 1.340 ns at the slow corner and 0.353 to 0.689 ns at the fast one, with 1 hold buffer at the macros' inputs, event port hold +0.132 ns slow and +0.647 ns fast, and sort port hold before its delay cells -0.918 ns slow and -0.608 ns fast.

Global routing reached no overflow (``Total 5187418 1127109 21.73% 0 / 0 / 0``) and added 373 diodes. On its wires, one corner a session (``make grt-reports``), setup read -0.845 ns on 15 endpoints at the slow corner, the worst a path from ``u_sort_unit.sort_valid`` to ``u_regfile.answer_status[1]`` and then the counter read paths of bank 1 (``dout_q[51]`` to ``write_value``, -0.522 ns), with 113 slew and 52 capacitance misses. Hold read -0.975 ns at the slow corner and -0.577 ns at the fast one, on the 11 sort outputs, whose delay cells the timing ECO adds, and on three scan data pins (-0.238 ns). Run G, the last chip routed on release 1.1's tree, read -0.782 ns of setup on its global routing wires in a session of its own (design review C11), which the ECOs then closed. Run J4's detailed routing (``make route``, 41 minutes at six threads) ended its eight passes with 17 router markers and 60 nets over their antenna ratio, which the timing ECO repairs, against 13 markers and 71 nets on release 1.1's routing, with 7.91 m of signal wire against 7.34 m. Its ECOs and finish were not run.

A trial of the balancing on run J4's bare tree with the search also kept off leaf nets and off the nets of other nodes' taps and delays, since the balancing may still delay those (one of the late leaves of run J4 hung below another leaf that was delayed afterwards), left the registers from 3.170 to 3.846 ns (0.676 ns) after the SRAM and slew steps, and the set B counter macros' leads at 0.621 to 0.803 ns. It was no better and was not taken (session of ``flow/tree_balance.tcl`` and the later clock steps on run J4's ``4_1_tree.odb``, scratch copy of ``flow/util.tcl``).

Run J4's ECOs
-------------

Run J4's routed chip then went through the ECOs of the flow (``make layout`` on its build folder, commit 2b9f0fe). The timing ECO, on sign-off's extraction of the routed chip, read and left:

.. code-block:: text

   eco: shift, before, fast: setup 8.185 ns, hold -0.297 ns, 0 slew and 32 capacitance misses off the pads
   eco: shift, after repair, fast: setup 8.185 ns, hold 0.050 ns, 5 slew and 0 capacitance misses off the pads
   eco: func, before, slow: setup -0.330 ns, hold -0.721 ns, 5 slew and 1 capacitance misses off the pads
   eco: func, before, fast: setup 2.757 ns, hold -0.516 ns, 5 slew and 0 capacitance misses off the pads
   sort_delay: 2 delay cells on each of 11 sort outputs, held as they are
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: func, after repair, slow: setup 0.052 ns, hold 0.125 ns, 5 slew and 0 capacitance misses off the pads
   eco: func, after repair, fast: setup 2.757 ns, hold -0.001 ns, 5 slew and 0 capacitance misses off the pads
   eco: 694 nets to route again, 82534 cells held in place

The hold repair stopped on ``sort_right`` in each of its iterations. The final ECO of that commit, on sign-off's extraction of the timing ECO's chip, began at -0.029 ns on ``sort_left`` at the fast corner and ended each of its rounds there (RSZ-0064). A session of one corner on the timing ECO's database with those parasitics (``flow/sort_port.tcl`` left out, so the port is timed against the generated ``sort_clk`` as sign-off times it) read the same slack: ``sort_left`` -0.0292 ns, ``sort_right`` -0.0283 ns and ``sort_tag[7]`` -0.0100 ns. The path shows the cause. The sort registers' leaf arrives at 1.042 ns at the fast corner, and the forwarded clock's gate, on a leaf reached through three taps and a slew buffer, at 1.143 ns; the two delay cells give 0.238 and 0.316 ns, the pad falls in 1.081 ns and ``sort_clk``'s pad rises in 1.561 ns. Every load between a sort register and its pad is a held delay cell or the pad, so the repair has nowhere to add delay. Commit 8001a8f puts another delay cell ahead of the pad of each output still under 0.08 ns at any corner, while its setup keeps over 1.0 ns.

With that, the final ECO's second round showed the next fault: it changed no cell and read +0.080 ns, while on sign-off's parasitics edge unit E3's ``select_y1[3]`` stayed at +0.015 ns at the fast corner. The repair reads each net on which it tried a move by its estimate, so it took those endpoints as mended. Commit 003f59b gives each endpoint that the repair leaves under its margin on sign-off's parasitics a ``sg13g2_dlygate4sd1_1`` at its pin, where setup keeps over 1.0 ns. In a session on the timing ECO's database it added 8 sort delay cells and 17 endpoint cells and read hold +0.080 ns fast, +0.115 ns typical and +0.162 ns slow.

The final ECO of commit 003f59b ran through on run J4 (0 router markers, antenna repair in one round), and sign-off's parasitics, slack, clocks and electrical checks on that chip (``signoff run --only parasitics,slack,clocks,electrical``) gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 132 s
   FAIL  electrical   15 of 19 items passed, 132 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/p2c 1.305 ns (at most 1.2)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout39065/X 324.2 fF (at most 300), fanout39048/X 315.5 fF (at most 300)
   PASS  slack        36 of 36 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 198 s
   figures: period_ns=10 setup_slack_ns=0.10224 hold_slack_ns=0.041741

(the two electrical items of ``shift`` repeat the two of ``func``). Hold was +0.0437 ns in ``func`` at the fast corner, at a counter macro's ``A_DIN[23]`` where the final ECO had read +0.080 ns or more everywhere, and +0.0417 ns in ``shift`` at the fast corner, from the SPI unit's ``hold_address[15]`` to the register file's ``request_address[15]``, a path that only the timing ECO repairs, to 0.050 ns on its own view. The largest port skew was 0.260 ns (``core_clk``, slow), and clock pin slew at most 103.1 ps at the typical corner. The scan_en pad's input cell drove three fanout buffers, one 1.3 mm away, and 12 antenna diodes that the router had put on that wire. The split step of the final ECO takes only load pins and leaves pads out, so neither miss was mended. Commit 1bdb43a gives a driver over its capacitance limit the next stronger cell of its kind, and commit 80bb251 puts an ``sg13g2_buf_16`` beside a pad's core-side output that is over its limits, for the whole net, diodes included, and lets the endpoint patch work to 0.12 ns. On the timing ECO's database that session buffered the scan_en pad's 15 loads, resized the two fanout buffers, added 729 endpoint delay cells and read hold +0.120 ns fast, setup unchanged at +0.103 ns slow, with no slew or capacitance miss off the pads. These runs judged run J4, a build that was first routed before these commits; the release build of the same flow is recorded in "Release 1.2: clock tree rebuilt".
