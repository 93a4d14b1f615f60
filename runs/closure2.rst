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
