Closure, runs E and F: edge macros split between the north and south edges
==========================================================================

In run D every edge unit's clock tree crossed the row of edge macros E2 and E3, because the four macros stood in two facing rows in the north strip with each unit's read flops between the rows and the rest of the unit below them. On global routing's wires one gated subtree arrived 2.5 ns later than the tree builder had estimated, and hold repair stopped with a congestion error (run record "Closure, run D"). Runs E and F place E0 and E1 in R0 along the north edge and E2 and E3 in MX along the south edge, so that each edge macro faces the logic of its own unit with no macro between them. Both ran with ``make floorplan place cts grt grt-reports`` at eight threads, from the synthesis of run D (RTL of commit ce88283).

Run E: the coefficient macro at the spine's west end
----------------------------------------------------

To keep at most two macros on any line across the core, the coefficient macro moved from the south-west corner into the spine's row, whose height grew to 271 um (the macro and its two halos). Run E (commit 21d375f) put it at the spine's west end, against the counter block's halo.

Placement passed ``make check-floorplan``, with func setup at +0.488 ns (run D +0.241 ns). Shift setup read -4.867 ns on 71 endpoints, from ``rd_ready`` to the readout registers: the bound of 10 ns on the functional inputs in shift counted their input delay of 10 ns as well, so no path could meet it. With the input delay at 0 (commit c030aff) shift setup reads +5.133 ns, and ``make early`` passes lock, constrained, sdc and exceptions.

The tree stage gave these figures at the slow corner, on placement parasitics:

::

   clock_balance: rd_clk tree mean 1.831 ns, 21 buffers added, now 4.073 ns
   clock_balance: spi_sclk tree mean 2.350 ns, 16 buffers added, now 4.086 ns
   clock_slew: 102 registers moved to a nearer leaf, 133 buffered, 21 clock pins still over 0.12 ns
   [INFO RSZ-0032] Inserted 1774 hold buffers.
   shift_hold: after repair
   worst slack min 0.080
   report_clocks: sort port, 11 registers, 4.372 to 4.767 ns, +0.259 to +0.654 ns from the core_clk mean
   report_clocks: sort port hold slack -0.480 ns
   report_clocks: clock pin slew up to 0.121 ns (u_core.u_edge2.u_edge_ram.u_macro/A_CLK), 0 pins over 0.150 ns

Global routing did not converge. Its overflow fell from 13,256 after five passes to 2,777 after 15 and rose again to 3,364 after 25, and the run was stopped there. About 60% of the overflow lay in and beside the spine's west end (x 1,200 to 1,600 um, y 1,600 to 2,000 um), where the traffic from the west column into the spine had only the 40 um gap between the coefficient macro and the counter block. Run F moves the macro to the west edge of the core in the same row.

Run F: the coefficient macro on the west edge
---------------------------------------------

Run F (commit 061f866) keeps the split edge rows and puts the coefficient macro on the west edge of the core in the spine's row, with its pins down towards the lanes. The spine's west end is then open to the west column.

.. image:: img/closure2.png
   :width: 480

.. list-table:: Runs D and F, slow corner
   :header-rows: 1

   * - Figure
     - Run D
     - Run F
   * - Placement, func setup (ns)
     - +0.241
     - +0.334
   * - Placement, shift setup (ns)
     - +16.784
     - +5.709
   * - Tree means, core / readout / SPI (ns)
     - 4.046 / 4.098 / 3.913
     - 4.176 / 4.297 / 4.189
   * - Port registers from their clock's mean (ns)
     - -0.337 to +0.603 (readout)
     - -0.141 to +0.327 (core_clk), -0.098 to +0.484 (spi_clk)
   * - Clock pin slew
     - up to 0.141 ns, 0 pins over 0.150 ns
     - up to 0.214 ns, 3 pins over 0.150 ns (edge macro clock pins)
   * - After the tree and repair, func setup / hold (ns)
     - +0.266 / +0.079
     - +0.027 / +0.077
   * - Shift hold after ``shift_hold.tcl`` (ns)
     - +0.080
     - +0.080
   * - Global routing overflow
     - 0
     - 0 (21.05% of the resources used)
   * - Global routing's repair, hold before (ns)
     - -2.249 on 883 endpoints, stopped (GRT-0232)
     - -0.745 on 916 endpoints, -0.204 on one endpoint after
   * - ``make grt-reports``, func setup / hold (ns)
     - not reached
     - -0.372 on 11 endpoints / -1.462, at the sort outputs alone

The shift setup of run D was read with the older bound, before the functional inputs took input delays. In run F the global router needed two rounds of 30 passes. It ended with 0 overflow after it took the non-default rule off one clock net (``GRT-0273 Disabled NDR (to reduce congestion) for net: u_core.u_regfile.g_scale[0].u_offset.gated_clk``). The last overflow sat at the spine's west end and beside the coefficient macro's east edge. Antenna repair found 636 nets, put 674 jumpers on 476 of them and then 387 diodes.

The hold misses in ``make grt-reports`` at the slow corner are the 11 sort outputs, whose delay cells the ECO adds (``sort_delay.tcl``). The setup misses are on the counter banks' macro write and write value registers, the register file's ancestor masks and the SPI shift register, all within 0.372 ns. The core tree's skew is 3.152 ns at the slow corner (insertion 3.130 to 6.282 ns), against the means above, and hold repair after the tree put in 1,078 buffers.

Detailed routing of run F
-------------------------

Detailed routing ran with ``make route`` at eight threads, beside the CI runs of commits c930803 and 3c14135. Its markers after each pass:

::

   [INFO DRT-0195] Start 0th optimization iteration.     Number of violations = 34292.
   [INFO DRT-0195] Start 1st optimization iteration.     Number of violations = 8600.
   [INFO DRT-0195] Start 3rd optimization iteration.     Number of violations = 517.
   [INFO DRT-0195] Start 5th optimization iteration.     Number of violations = 80.
   [INFO DRT-0195] Start 6th guides tiles iteration.     Number of violations = 63.
   [INFO DRT-0195] Start 7th guides tiles iteration.     Number of violations = 63.
   [INFO DRT-0195] Start 8th stubborn tiles iteration.   Number of violations = 5.
   Elapsed time: 1:50:31[h:]min:sec. CPU time: user 41942.27 sys 105.69 (634%). Peak memory: 6682048KB.

.. image:: img/closure2_routed.png
   :width: 480

Of the 80 markers after the fifth pass, 58 are on Metal2 and 4 on Metal3, in three crowded spots of the west column among the register file's gated scale and ancestor registers (near x 875 to 1,030 um, y 1,370 to 1,435 um, and x 620 to 710 um, y 2,185 um). The other 16 are shorts on Metal4 and Metal5 at the pin edge of counter macros A0 and B0 (y 1,102 to 1,108 um), between signal nets and VDD, where the macros' Metal4 supply pins meet the Metal5 macro grid. This is the kind of marker that the edge macros showed on the first chip and that blocking Metal4 over them removed; the counter macros keep Metal4 because nets that cross them would otherwise go round.

The eighth pass left 5 markers: one Metal3 spacing marker at the gated scale register of channel 24 (945.5, 1,435.2 um), and four at the pin edge of A0 and B0, among them a Metal4 short between a signal net and VSS at (1,871.9, 1,104.0 um). The ECO routes its own nets again with the same eight passes, and the markers that it leaves decide whether the counter macros' pin edges need a Metal4 keep-out strip like the edge macros' one.

Sign-off's parasitics of the routed chip (``signoff run signoff/scampi.toml --only parasitics``, 184 s) then fed the ECO of ``make layout``.

Run F before its ECO, extracted
-------------------------------

``make routed-reports ROUTED_STAGE=5_3_fillcell`` with sign-off's parasitics of the routed chip (an OpenSTA session for each mode and corner):

::

   report_routed: func slow setup -3.652 ns at 459 endpoints, hold -2.507 ns at 34 endpoints
   report_routed: func slow 1062 slew and 365 capacitance misses off the pads (35 and 31 at pad pins), 22 fanout misses
   report_routed: func fast setup 2.695 ns at 0 endpoints, hold -1.720 ns at 505 endpoints
   report_routed: shift slow setup 4.264 ns at 0 endpoints, hold -0.283 ns at 18 endpoints
   report_routed: 0 sort delay cells (), 0 of them held as they are
   report_routed: 63 nets over the antenna rule

The extracted wires read far worse than global routing's: 1,062 slew and 365 capacitance misses at the slow corner where ``make grt-reports`` found 103 and 52, and setup 3.3 ns lower. The ECO buffers the drivers of such nets on their extracted loads, and in shift it cleared them (445 drivers buffered, 0 slew and capacitance misses and hold +0.195 ns slow, +0.050 ns fast, on the extracted parasitics with estimates for new nets). Why the routed wires load these drivers so much more than global routing estimated has not been looked into, and no stage before the ECO repairs them.

The ECO was then stopped. After its shift repair it switched to the functional constraints in the same session, but the shift bound on the functional inputs and the case analysis on ``rst_n`` stayed in force, and func setup read -21.454 ns at the slow corner, where the SPI inputs' 22 ns input delay met the 10 ns bound. Commit 0351bfe removes both before the functional repair, and a test session on the same database then timed ``spi_mosi`` against ``spi_clk`` again. The ECO was started again with that change (``make eco`` at six threads). It now reads func setup at -2.390 ns on 330 endpoints before its functional repair, as expected from the routed chip. Its shift repair gave the same figures as before. The functional setup repair then stopped after twelve passes, at -1.663 ns:

::

   eco: func, before, slow: setup -2.390 ns, hold -0.232 ns, 0 slew and 2 capacitance misses off the pads
   eco: func, before, fast: setup 2.695 ns, hold -0.287 ns, 0 slew and 0 capacitance misses off the pads
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 158 GRT-0703

The incremental global routing that the ECO keeps open found a net whose routed segments no longer reach one of its pins. Run F's global routing put 674 jumpers on 476 nets in its antenna repair, which run C's ECO did not meet; whether a jumpered net is the one has not been checked. The finish, the tapeout GDS, the whole sign-off and the own checks on run F's chip are still to come.
