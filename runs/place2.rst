Second placement: setup repair and the RTL fixes
================================================

The second placement ran on commit 963c567 (RTL of commit 191b2e7, with the register read pipelined, MOSI reaching flop D pins and the BIST compare split), six threads, ``make place``, 20 minutes. The flow gained a hook after the resize step (``flow/place_repair.tcl``) that estimates wires from the placement with the platform's RC values and runs setup repair, and global placement became timing-driven.

.. image:: img/place2.png
   :width: 600

The hook also repeats the slew and fanout repair with ``scan_en`` and ``test_mode`` freed from case analysis. ``repair_design`` skips nets that case analysis holds, so the first placement had left ``scan_en`` unbuffered on all 10,268 scan flops, with 467 ns of slew. The second pass added 1,873 buffers on seven nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - WNS, func, slow corner
     - -8.253 ns
     - +0.279 ns
   * - TNS, func
     - -1445.5 ns
     - 0
   * - Failing endpoints, func
     - 727
     - 0
   * - WNS, shift, slow corner
     - -4.654 ns
     - +14.464 ns
   * - Die
     - 3,294.2 um square
     - 3,305.5 um square
   * - Core
     - 2,574.2 um square
     - 2,582.4 by 2,581.7 um
   * - Utilization (cells and macros over the core)
     - 54.2%
     - 54.2%
   * - Placed standard cells
     - 73,256
     - 74,651, of them 10,109 buffers
   * - Scan chains
     - 2,492 flops each
     - 4 chains of 2,567 flops, 2 lockup latches

The report lines::

   report_timing: func slow setup
   worst slack max 0.279
   tns max 0.000
   failing endpoints 0
   report_timing: 74651 standard cells, 10109 of them buffers, 1220006 um2
   report_timing: shift slow setup
   worst slack max 14.464

The repair alone, tried on the first run's database with the old RTL and without legalization, reached -3.229 ns with the register file still at -1.085 ns, so both the RTL changes and the repair were needed. Timing-driven global placement took WNS before repair from -5.83 to -1.22 ns.

Worst remaining paths
---------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Clock
     - Path
   * - +0.279 ns
     - ``spi_clk``
     - ``spi_mosi`` to ``u_spi_slave.hold_address[0]``
   * - +0.402 ns
     - ``sort_clk``
     - ``u_sort_unit.sort_valid`` to its pad
   * - +0.417 ns
     - ``core_clk``
     - ``u_hist_bank3.g_set[1].is_active`` to ``u_hist_bank0.write_value[1][20]``
   * - +0.464 ns
     - ``spi_clk``
     - ``spi_cs_n`` to ``spi_miso``

The MOSI paths are tight by their budget: 22 ns of input delay from the falling edge leaves about 3 ns for the pad and the wire. Flat synthesis merged the four bank engines' set select registers into one flop, which now drives all four engines across the die. The sort port gets no credit for the forwarded clock's latency until the clock tree is built.

Other changes
-------------

The ``scan_in`` budget in ``func`` went from 10 ns to 5 ns of input delay, because 10 ns against the 10 ns core clock made its four paths fail; in use the pins rest at one level and reach only scan data pins. In ``shift`` the ``sort_clk`` port now carries a generated clock of its own, so the forwarded clock is no longer timed as data.

Not checked
-----------

Hold is not repaired and not judged (ideal clocks). Setup is expected to read worse at global route. The logic crowds the west column, up to 95% in 20 um bins, while the band below A0 and B0 is nearly empty, and routability has not been judged. 35 slew and load violations remain at output pad outside pins, from the board's 5 pF, which sign-off's ``[[timing.macro_pin]]`` list covers, and one slew violation of 0.01 ns at an SRAM data input.
