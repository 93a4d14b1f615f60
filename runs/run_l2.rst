Run L2: the floorplan within the die area goal
==============================================

Run L1 laid out the RTL that mends the readout and sort ports at a soft reset (run record "Run L1: ports at a soft reset"), and its whole sign-off failed one goal, ``die_area_um2: 1.1819e+07 (at most 1.18e+07)``. This record covers the floorplan change that holds the die within the goal and run L2, which lays the same netlist out again from the floorplan.

The cause
---------

The floorplan hook sizes a square core for 53% of 1.30 times the cell area that it counts after synthesis, and took each side up to the next point of its site grid. For run L1's netlist the target side is 2,714.7 um: the sites (0.48 um) gave 2,714.88 um and the rows (3.78 um) 2,717.82 um, and the die, the longer side plus the ring margin of 360 um on each side, came to 3,437.82 um square. The goal allows a square die of 3,435.11 um.

The flow also moves the core's lower edge up to the row grid, since rows lie on the site grid from the die's origin: the core began at 362.88 um where the hook asked for 360 um, and lost a row at its top. So run L1's core had 718 rows, 2,714.04 um, and its sign-off read ``core_area_um2=7.3683e+06``, 2,714.88 by 2,714.04 um.

The floorplan change
--------------------

Commit ee6e6cd took each side to the nearest grid point and capped it at the longest side that the goal allows, 2,715.11 um. Its core came out 2,714.88 by 2,710.26 um, since the flow again dropped a row, and in CI the floorplan check failed on it (``FAIL square_core: core 2714.88 x 2710.26 um``, against 4.0 um). Run L2's first attempt, on that commit from 23:04, was stopped in detailed routing for that reason.

Commit b62a690 counts the core in database units from the first site grid point past the ring margin, so that the flow keeps the core as given. Each side takes the count of sites or rows nearest the target side; no side may reach past the longest one whose square die keeps within the goal, and a side cut to that length cuts the other with it, so that the core stays square to within a site. The specification's floorplan section says so. For the mended netlist the floorplan log reads:

.. code-block:: text

   floorplan: core at 53%             7369774 um2, side 2714.7 um
   floorplan: core on the site grid 2710.08 x 2710.26 um, 5646 sites by 717 rows (the die area goal allows 2715.11 um a side)
   floorplan: die                   3433.14 x 3433.14 um

The die is 11.786 mm², and the core 7.345 mm², 0.3% less than run L1's 7.368 mm². On the floorplan database the check reads ``PASS square_die: die 3433.14 x 3433.14 um`` and ``PASS square_core: core 2710.08 x 2710.26 um``. CI passed on a clean clone of commit b62a690 with an empty home (``ci: 2 passed, 0 failed``).

Run L2
------

``make layout FLOW_THREADS=14 ECO_FINAL_THREADS=14 ECO_ROUTE_THREADS=14`` ran in a clean checkout of commit ee6e6cd whose build folder held a copy of run L1's results, at fourteen threads for every stage, since no other flow ran beside it. Synthesis ran again and gave run L1's netlist byte for byte (``1_2_yosys.v`` and ``1_synth.odb`` have the same sha256). After the first attempt was stopped, the floorplan stage ran again at 00:27 in that checkout with the hook of commit b62a690, before that commit was made, and the checkout was then brought to commit b62a690, whose hook is the same file. ``make layout`` with the same settings began again at 00:32 and kept synthesis and the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 15 min
     - 77,024 standard cells (11,618 buffers), setup +0.095 ns slow on placement estimates
   * - Clock tree
     - 23 min
     - 10,369 core registers, 3.310 to 3.888 ns slow on estimates, skew 0.578 ns; event and sort port registers -0.177 to +0.335 ns from the core mean slow
   * - Global routing and repair
     - 27 min
     - 0 overflow, 20.42% of the resources; setup +0.061 ns slow on the guides after repair; 0 nets over the antenna rule on the guides
   * - Detailed routing
     - 42 min
     - 0 markers after 34,111 in the first pass, 7.51 m of wire; 70 nets over the antenna rule, which the timing ECO repairs
   * - Finish and the timing ECO's parasitics
     - 5 min
     - 
   * - Timing ECO with its parasitics
     - about 46 min
     - before: func setup +0.656 ns slow, hold -1.161 ns slow and -0.687 ns fast at 26 endpoints; after: func setup +0.656 ns slow, hold +0.096 ns slow and -0.168 ns fast at 7 endpoints, left to the final ECO; shift hold +0.050 ns fast; 311 nets routed again, 0 router markers; antenna rounds 3 and 0 nets
   * - Finish, tapeout GDS and the final ECO's parasitics
     - about 12 min
     - 
   * - Final ECO of commit b62a690
     - stopped at 03:44 on its window check
     - on its own view with sign-off's parasitics before its repairs: setup +0.699 ns slow, hold -0.210 ns fast; core_clk's port registers up to -0.416 ns from the mean; ``sort_tag[7]`` moved to a leaf 206 um away, ``sort_left`` and ``sort_right`` had no leaf within reach, and the ECO stopped with ``port registers still outside the window``
   * - Final ECO of commit 1ce4f1f
     - 39 min
     - the same figures before its repairs; ``sort_tag[7]`` moved, ``sort_left`` and ``sort_right`` given a clock buffer each, port registers then within -0.327 ns of the mean; 40 register clock pins given a buffer; 853 delay cells for hold in two patches; after: setup +0.699 ns slow, hold +0.084 ns fast, on its own view with sign-off's parasitics and estimates for new nets; Metal4 band along the pin side of 9 macros; 2,005 nets routed again, 0 router markers, 0 nets over the antenna rule after one antenna round
   * - Routing step (``make eco-route``)
     - under 1 min
     - 0 router markers after the final ECO, so nothing to route
   * - Finish and tapeout GDS
     - 12 min
     - ``6_final.odb`` sha256 73d610cb6b14944094f12b34204e69bf5077b65aa2834bd666a4f682bb56b290; ``make check-floorplan-final`` passes: 52.4% of the core (cells 1,452,725 um2, macros 2,393,246 um2, core 7,345,021 um2), die 3,433.14 um square, core 2,710.08 x 2,710.26 um

The final ECO's port window
---------------------------

The final ECO moves a port register more than 0.40 ns from its clock's mean, at any corner, to a leaf within 250 um whose registers lie within 0.25 ns of the mean and which has room under the fanout limit, and stops if any port register is still outside 0.40 ns after the moves. Sign-off's limit is 0.5 ns. On run L2's timing ECO database the sort port registers ``sort_left`` and ``sort_right`` sat 0.416 ns before core_clk's mean, and no leaf within reach met both conditions, so the ECO stopped:

.. code-block:: text

   eco_final: port register u_core.u_sort_unit.sort_left$_DFF_PN0_/CLK at -0.416 ns has no leaf within reach, left
   eco_final: port register u_core.u_sort_unit.sort_right$_DFF_PN0_/CLK at -0.416 ns has no leaf within reach, left
   eco_final: after the move, core_clk: 33 port registers, farthest -0.423 ns from the mean (u_core.u_sort_unit.sort_left$_DFF_PN0_/CLK)
   Error: eco_final.tcl, 246 eco_final: port registers still outside the window

Commit 1ce4f1f gives such a register, when it is early, a ``sg13g2_buf_1`` of its own on its clock pin, which delays it by the buffer's delay; a late register with no leaf is still left, and the window check after the moves still stops the ECO. On the same database the final ECO of that commit, at fourteen threads from 03:48, read:

.. code-block:: text

   eco_final: port register u_core.u_sort_unit.sort_left$_DFF_PN0_/CLK at -0.416 ns has no leaf within reach, given a sg13g2_buf_1 of its own
   eco_final: port register u_core.u_sort_unit.sort_right$_DFF_PN0_/CLK at -0.416 ns has no leaf within reach, given a sg13g2_buf_1 of its own
   eco_final: after the move, core_clk: 33 port registers, farthest -0.327 ns from the mean (u_core.u_sort_unit.sort_left$_DFF_PN0_/CLK)

These figures read the new buffers' nets on placement estimates, and sign-off's clocks check judges the window on the extracted chip.

After the final ECO of commit 1ce4f1f, ``make eco-route`` and ``make finish gds-final`` ran at fourteen threads in the same checkout at commit 1ce4f1f, and the tapeout GDS was written at 04:38.

.. figure:: img/run_l2.png

   Run L2's tapeout GDS (``make layout-picture``).

Sign-off's slack and clocks checks
----------------------------------

``signoff run signoff/scampi.toml --only slack,clocks -j 6`` ran on run L2's build from 04:41, in the checkout at commit afd3750, beside CI. It is a partial run and signs nothing off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 177 s
   PASS  clocks       16 of 16 items passed, 303 s
   figures: period_ns=10 setup_slack_ns=0.6808 hold_slack_ns=0.057726
   SIGNOFF PARTIAL scampi (not signed off): 2 passed; not run: ...

Its clocks check reads core_clk's port registers within 0.33675 ns of the mean at the slow corner, 0.22108 ns typical and 0.15694 ns fast, the farthest being ``sort_left`` behind its new clock buffer, against 0.5 ns; rd_clk's within 0.030 ns and spi_clk's within 0.153 ns; clock pin slew 90.827 ps typical against 150 ps.

Weaknesses
----------

- The final ECO's hold patch gave 853 endpoints a delay cell (846 and 7 in its two patches) where run L1's gave 3. Its own view read hold at -0.210 ns fast before its repairs and +0.052 ns after the first repair round. Why so many endpoints sat under the patch's 0.12 ns on this chip was not read.
- The clock buffer of commit 1ce4f1f delays a register by one ``sg13g2_buf_1``'s delay, whatever the register's offset. It is enough when the offset is just over the window, as here, and the check after the moves stops the ECO when it is not.
- The run kept run L1's synthesis and ran its stages on three commits: ee6e6cd for synthesis, b62a690 from the floorplan and 1ce4f1f from the final ECO. No stage input changed between the commit that ran a stage and 1ce4f1f, except the final ECO's script, whose stage ran on 1ce4f1f.

Not run yet
-----------

- Run L2's whole ``signoff`` run with ``--record`` and the own checks of ``make signoff-checks``, so the chip is not signed off. Only the slack and clocks figures above are sign-off's, from a partial run.
- The release run, ``make handoff``, ``make pinout`` and ``make supply-figures`` on run L2's chip.
- ``make signoff`` from an empty build folder on one commit.
