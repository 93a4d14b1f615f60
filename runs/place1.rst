First placement of the whole chip
=================================

The first placement took the two-lane chip through synthesis, floorplan, pad ring, macro placement, power grid, scan swap and stitching, and global and detailed placement, with RTL as of commit 28b6a93 and the flow of commit 9272b36 (six threads, ``make place``, about 15 minutes). No timing repair ran before the clock tree, because the flow's setting ``REMOVE_ABC_BUFFERS = 1`` skips the floorplan's ``repair_timing``.

.. image:: img/place1.png
   :width: 600

The floorplan derivation printed at the floorplan: 927,741 um2 of cells, 45,810 um2 of tie cells, 144,673 um2 for the scan swap of 9,967 flops and 2,393,246 um2 of macros give 3.51 mm2, so 53% gives a core of 2,574.2 um and a die of 3,294.2 um a side. Utilization after placement was 54.2%. The four scan chains hold 2,492, 2,492, 2,492 and 2,491 flops with two lockup latches.

Timing at the slow corner, ideal clocks, 5% OCV and 0.3 ns setup uncertainty::

   report_timing: func slow setup
   worst slack max -8.253
   tns max -1445.504
   report_timing: shift slow setup
   worst slack max -4.654

Diagnosis
---------

The worst paths were of two kinds. Most were unsized minimum cells behind chains of ``sg13g2_buf_1`` fanout buffers, for example the bank engine's set select, which Yosys had merged into one flop for all four engines, driving 0.12 pF from a ``nand3_1`` with 1.6 ns of slew (-4.71 ns). Timing repair fixes these. Three were structural and needed RTL changes:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``u_regfile.request_address`` to ``u_regfile.answer_data``
     - -8.25 ns
     - a 17.6 ns read path: address decode, then one mux tree over every register
   * - ``u_mbist.bist_data`` to each wrapper's ``bist_fail``
     - -3.98 ns
     - one flop across the die into a 64-bit compare at every macro
   * - ``spi_mosi`` to ``u_spi_slave.frame_read``
     - -0.57 ns
     - logic between the MOSI pad and its flops, with 3 ns left after the 22 ns input delay

In shift mode the one failing path was ``ev_clk`` to the ``sort_clk`` port, the clock as data through the unbuffered pad net before the tree is built.

Fix
---

The register file's read was pipelined, the MOSI pad was made to reach flop D pins only, and the BIST compare was split so that its wide part depends on the macro's read data alone. The flow gained a setup repair stage after placement. The second placement run gives the figures after these fixes.

Not checked
-----------

Hold (there is no clock tree yet), routing congestion and IR drop were not run.
