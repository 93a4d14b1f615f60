SCAMPI-SRT specification
========================

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter. It sits beside the digitizer FPGA and takes each event of 32 detector words, unmixes it into 32 parameters, scales them to 10-bit channels, tests them against 32 polygon gates, sends a sort decision with a tag, and counts each event into up to 16 histograms. The chip is one flat design in IHP SG13G2, with the top module ``scampi_chip`` (pad ring and core) and the core module ``scampi_core``. It runs at 100 MHz, contains 13 SRAM macros and has 86 pads. The lane count ``LANES`` in ``scampi_pkg`` is 2, chosen by trial synthesis as given under Lane count.

Everything that you can observe at the pins and in the register map is given in the SCAMPI-SRT interface, and is not repeated here.

Data flow
---------

Data moves from west to east across the die. An event enters on the west side with the digitizer's forwarded sample clock ``ev_clk``, which is the core clock. The event input registers the words and keeps them in a 32-word buffer of flops. Two multiply-accumulate lanes unmix the event through the 32x32 coefficient matrix held in the coefficient SRAM. The scaler applies gain, shift, offset and the optional logarithm to each result and writes the 10-bit channels, one a cycle, into a staging copy of the 320-bit parameter set. When the set is complete, it is copied in one cycle into the held set, which feeds every later stage for one event time.

Four edge units each scan their 64 edges against the held set and give a crossing parity per gate. The gate combiner ANDs each gate's inside bit with those of its ancestors and gives the 32-bit gate mask. The sort unit takes the first matching rule and drives the sort port on the north side.

Sixteen address generators turn the held set and the gate mask into at most 16 bin numbers. Four bank engines update the counters of the active set by read, increment and write, and drain the idle set for the readout FIFO, which leaves through the readout port on the east side. SPI, the register file, memory BIST and the reset and test control sit on the south side.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Storage
   * - Event input
     - ``event_in``
     - 32-word buffer in flops
   * - Unmixing
     - ``unmix``, ``unmix_lane``
     - coefficients, one 512x32 SRAM
   * - Scaling and parameter sets
     - ``scale``
     - gains, offsets and log flags in flops
   * - Edge units
     - ``edge_unit`` x4
     - edges, one 64x64 SRAM each
   * - Gate hierarchy
     - ``gate_combine``
     - 32 ancestor masks
   * - Sort
     - ``sort_unit``
     - 8 rules
   * - Histograms
     - ``hist_addr`` x16, ``hist_bank`` x4, ``hist_ctrl``
     - two sets of four 1024x64 SRAMs
   * - Readout
     - ``readout``
     - 16x17 FIFO in flops
   * - SPI and registers
     - ``spi_slave``, ``regfile``
     -
   * - Memory BIST
     - ``mbist``
     -

Lane count
----------

The lane count sets the size of the unmixing datapath and the cut of the coefficient store, and the event time is 1,024/``LANES`` cycles. The rule is to synthesize the design at ``LANES`` = 4 and at ``LANES`` = 2, to count the cells of each netlist without buffers and tie cells (sign-off's ``logic_cells``), and to keep the lane count whose count comes nearest 32,000. The trial synthesis runs the flow's Yosys with the ABC area script against the slow corner (``make trial-synthesis``). On the RTL as placed it gives these figures, which the trial synthesis run record keeps with an earlier run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - ``logic_cells``
     - 62,133
     - 58,022
   * - Cells with buffers and ties
     - 127,150
     - 118,750
   * - Registers
     - 10,539
     - 10,268

Two lanes come nearer 32,000, so ``LANES`` is 2. Both counts are well above the plan's estimate of about 32,000 cells, at close to twice it, and below the planned ceiling of 64,000 cells. The estimate was low because the kit has no full-adder cell, so every adder and multiplier bit costs several gates. Halving the lanes saves only about 4,100 cells, because only the lanes and their coefficient path depend on the lane count.

At two lanes the coefficient store is one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macro (416.6 x 191.3 um, read in 6.45 ns at the slow corner), which holds the two coefficients of one step in each word. It is taken from the kit's SRAM library because the flow platform does not carry it, and the chip keeps 13 SRAMs. Eight lanes would need 128-bit coefficient words and two macros, and were not tried.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - pad ``ev_clk``
     - 10 ns
     - event capture, datapath, all 13 SRAMs, register file, BIST, write side of the readout FIFO
   * - ``sort_clk``
     - generated on the output ``sort_clk``
     - 10 ns
     - forwarded copy of ``core_clk`` for the sort port
   * - ``rd_clk``
     - pad ``rd_clk``
     - 20 ns
     - read side of the readout FIFO and the readout port
   * - ``spi_clk``
     - pad ``spi_sclk``
     - 50 ns
     - SPI frame logic
   * - ``scan_clk``
     - pads ``ev_clk``, ``rd_clk`` and ``spi_sclk`` together
     - 40 ns
     - every flop, in shift mode only

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps on every clock. Timing is closed at the slow corner (1.08 V, 125 C, maximum RC) and for hold at the fast corner as well, with 5% OCV.

There are two modes. In ``func``, the functional mode in which memory BIST also runs, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In ``shift``, both are 1, and the tester drives the three clock pads with one 25 MHz clock, so the four scan chains are synchronous. A chain passes from one functional domain to another only through a lockup latch (``sg13g2_dllrq_1`` with RESET_B tied high), and no chain ends on the first stage of a synchronizer. In ``test_mode`` the reset synchronizers are bypassed so that the tester controls every flop, and the SPI clear is taken from ``rst_n``. The tester holds ``rst_n`` high throughout shift and changes it only while the clocks are stopped, so ``rst_n`` is held at 1 by case analysis in ``shift`` and its recovery and removal are timed in ``func`` only. The tester changes every other input within 10 ns after the shift clock's rising edge and strobes the outputs 10 ns before the next one. The readout and SPI clock trees are delayed at their roots to the core tree's mean insertion delay, so that the three trees meet in the chains as one.

``core_clk``, ``rd_clk`` and ``spi_clk`` are asynchronous to each other. Every crossing between them is one of the following.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - SPI request
     - ``spi_clk`` to ``core_clk``
     - request toggle through a two-flop synchronizer, with command, address and write data held stable in holding registers
   * - SPI answer
     - ``core_clk`` to ``spi_clk``
     - acknowledge toggle through a two-flop synchronizer, with read data and status in a holding register
   * - Readout data
     - ``core_clk`` to ``rd_clk``
     - 16-entry FIFO of 17 bits (data and last) with Gray-coded pointers
   * - Drain end
     - ``rd_clk`` to ``core_clk``
     - toggle on the transfer of the word with ``rd_last``, through a two-flop synchronizer, so that DRAIN_BUSY stays set until the last word has been transferred
   * - Readout flush
     - ``core_clk`` to ``rd_clk`` and back
     - flush request level through a two-flop synchronizer, and its acknowledge back through another, in a four-phase handshake
   * - Readout port clear
     - ``core_clk`` to ``rd_clk``
     - either soft reset bit, with ``rst_n``, asserts the port's reset at once, and a two-flop reset synchronizer releases it
   * - ``rst_n``
     - pad to every domain
     - asserted at once, released through a two-flop reset synchronizer in ``core_clk`` and another in ``rd_clk``, and taken directly by the SPI frame logic

Each crossing path is constrained with ``set_max_delay -ignore_clock_latency`` of at most one core period (10 ns) and ``set_false_path -hold``. The readout port clear has 5 ns, half a period, so that the port's flags fall soon after the reset starts.

The SPI port is mode 0. The host changes MOSI on the falling edge, so its input delay is referred to that edge. The chip launches each MISO bit on a rising edge and the host samples it on the next one, which leaves the chip 28 ns of the 50 ns period after the specification's 22 ns. A bit launched on the falling edge would leave only 3 ns, which an output pad driving 5 pF cannot meet. The eight dummy bits of a read give the core 8 SPI periods (400 ns, or 40 core cycles at 20 MHz) to synchronize the request, serve it and return the acknowledge.

Every SPI frame is 72 bits long and ends with a status byte (OK, BUSY, ERROR or no response), with write data in bits 24 to 55 (SCAMPI-SRT interface, SPI). While an earlier request is unanswered, a frame hands nothing over and leaves the request toggle and the holding registers as they are. A frame accepts only the answer to its own request, and ``rst_n`` clears both toggles.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. They gate the configuration registers, the edge units between scans, the drain engine, the idle bank and BIST, and each gate that serves flops in the core soft reset's scope is held open while that reset is asserted.

Clock tree
~~~~~~~~~~

The core tree is planned for the die of 3,423 um (3,422.88 um as placed) and its core of 2,704 um a side, with ``sg13g2_buf_16`` repeaters on the thin metals. The figures in this section are for the slow corner unless a corner is named, and come from the tree built on release 1.1's placement with the flow's placement estimates. They are therefore estimates, and the targets at the end of the section are judged on the extracted chip.

``core_clk`` enters at the ``ev_clk`` pad in the middle of the west side. A rising edge reaches the pad's core pin 0.57 ns after the pin, through the board's driver and the pad's input cell, whose own rise delay is 0.13 to 0.22 ns. A trunk of repeaters, one about every 300 um, carries the clock 1.5 mm east to the core's centre, which it reaches 1.35 ns after the pin. At 100 um between repeaters, as on the earlier chips, each repeater drove too little wire to pay for its own delay, and the trunk took 1.39 ns to the centre and the tree 21 levels below it. At 300 um a repeater drives about 90 fF of wire, and the slew at the next one stays under 0.1 ns.

From the centre the tree builder makes two H-trees. The register tree reaches the 2,831 registers that no clock gate serves, in leaves of at most eight registers within 50 um, each driven by an ``sg13g2_buf_8``. The gate tree reaches the 251 clock gates and the five SRAMs that have no gate of their own, in clusters of at most four within 100 um. Below each gate the tree builder makes a small tree of the gate's own at the gate. The register tree reaches its registers about 3.15 ns after the pin. The gate tree reaches the gates earlier, but a gate's own tree adds 0.3 to 0.9 ns to it, by the size and spread of the gate's registers, so that gated registers arrive from 3.0 to 4.5 ns. The tree builder does not balance these against each other, and the balancing step of the flow does.

Before the balancing, clock nets that the tree builder gave more than eight sinks are split around a buffer for each eight, and the slew step moves each register whose clock pin is over 0.12 ns to a nearer leaf of its own tree, or buffers it, so that the balancing sees those buffers. The balancing step then sets the target at the arrival that three quarters of the core registers reach, 3.39 ns. It first delays the register tree at its root by whole repeaters, until its registers' mean arrival meets the target. It then takes the clock gates, each judged by its registers' mean arrival, or by its latest register where that is more than 0.15 ns late. A gate more than 0.1 ns late is hung from the branch of the core tree that needs the fewest delays after it and still leaves early enough, found over every branch with room under the fanout limit, through a tap repeater beside that branch's driver and one more for each 600 um of wire, so that the branches above keep their load. The taps are counted at 0.15 ns each and 0.2 ns/mm of wire, as measured on the taps of an earlier tree, and where no branch is early enough the earliest that gains more than 0.1 ns is taken. A gate more than 0.1 ns early gets an ``sg13g2_buf_4`` ahead of its clock input, one more each round, and is not moved again, while a delayed gate that turns out late loses its last delay buffer, once. The leaf buffers are then taken in the same way within their own gate's tree, except that a leaf is moved only in the first two rounds and only when it is more than 0.15 ns late, since each move loads the branch that it joins. Finally each register that is still more than 0.15 ns from the target moves to a leaf within 150 um that hangs below the same gate, or, for a register that no gate serves, to another leaf of the register tree, whose registers arrive nearer the target. No register changes its gate. On release 1.1's placement the tree builder alone left the core registers from 2.91 to 4.48 ns, and the balancing brought them to 3.29 to 3.63 ns with 1,349 tap and delay buffers (run J3, placement estimates). A slew step at the end mends what the moves left.

The SRAM step runs after the balancing and the sort clock step. The eight counter macros each have a clock gate of their own (``u_macro_gate``), and the step takes each macro in turn and hangs its gate, or its clock pins, on an earlier branch through tap repeaters, as the balancing does, until the macro's clock leads the mean clock of every register that drives its address, data, mask and enable pins by 1.0 ns. That lead covers the 1.02 to 1.07 ns of hold that A_DIN and A_BM need less the driving registers' 0.34 to 0.37 ns of clock-to-output, with OCV (design review R7), and leaves 0.2 ns for the difference between the placement's estimates and the extracted chip, where the lead must be at least 0.8 ns. The taps are ``sg13g2_buf_16``, one every 400 um, so that the macro's clock pin keeps a sharp edge, and the slew step leaves the SRAM clock pins alone. At the fast corner the same branches give a lead of about 0.4 to 0.7 ns. The four counter macros of set B stand at the east edge, up to 2.5 mm from the ``ev_clk`` pad, where no branch leaves early enough for a lead of 1.0 ns after the taps, and they reach about 0.8 ns. The lead is a mean, so a driving register that arrives early, and the fast corner's thinner margin on A_DIN and A_BM, can still leave a pin short, and hold repair then adds delay cells at that pin, which the clock report counts for each macro. The flops that capture each macro's read data at A_DOUT stay on their set's own gate, on the register side, so the read path gains the lead.

The event port has 3.5 ns of window (valid from 6.5 ns after one edge to 1.5 ns after the next) against ``core_clk`` at its pin, and the capture registers are clocked at the target, about 3.4 ns after the pin. Each event input passes its pad's input cell and then a fixed chain of ``sg13g2_dlygate4sd3_1`` cells (0.58 to 0.69 ns each), the same on all 18 inputs. The pad's input cell is fast to rise (0.13 ns) and slow to fall (0.68 to 0.82 ns), so a rising input binds hold and a falling one binds setup. With 5% OCV on the whole capture latency, which has no common point with an input, hold at the slow corner needs 1.5 ns + 0.95 times the pad and the chain to exceed 1.05 times 3.4 ns + the hold time (-0.24 ns) + 50 ps of uncertainty. Three cells miss that by about 0.02 ns, and four meet it by about 0.5 ns, with setup about 2.5 ns. The setup rule of 1 ns stops the chain at six cells. At the fast corner the tree takes about 0.52 times as long as at the slow one and the cells 0.45 times, the capture clock lags the pin by about 1.75 ns, and four cells leave about 0.7 ns of hold. Slow hold binds the window, so the flow adds one cell to every input at a time until event hold is met at both corners with 0.1 ns to spare, while setup keeps at least 1 ns (design review R8), and the chain is expected to have four cells.

The forwarded ``sort_clk`` leaves the core through its own clock gate (``u_sort_clock``), whose enable is tied high. The eleven sort registers have no gate of their own and sit on a few leaves of the register tree near the north pads. The forwarded clock's gate is hung on the one of those leaves that lies nearest the ``sort_clk`` pad and placed beside its buffer, so that the gate's clock input arrives with the sort registers' clocks, and both pass the same kind of output pad. The gate then takes about 0.5 ns into its wire to the pad against the registers' 0.35 ns of clock-to-output, and the pad rises more slowly than it falls, so the data reach the pins about 1.2 ns before the forwarded clock at the slow corner and 0.8 ns at the fast one. The two delay cells behind each sort register, added after routing, give about 1.2 and 0.55 ns. The timing repair cannot add to them, since every load between a sort register and its pad is one of these held cells or the pad itself, so the final ECO puts one more delay cell ahead of the pad of each output whose hold slack is still under 0.08 ns at any corner, two at most, while the output's setup slack keeps over 1.0 ns. With several corners loaded, a timing session gives the generated ``sort_clk`` one source latency for all of them (the latest for hold, the earliest for setup), so the flow's ECO sessions time the sort port by data checks from the ``sort_clk`` pin instead, which follow ``core_clk`` to that pin in each corner and read the same slack as a session of one corner. The flow's clock report (``make cts-reports``) and sign-off judge the sort port one corner at a time. Because the sort clock step runs after the balancing, the forwarded clock's gate follows the sort registers' leaf wherever the balancing left it. Each sort output drives the board's 5 pF, as ``sort_clk`` does.

The first flop of each of the four scan chains is a port register of ``core_clk`` too, since the ``func`` constraints give ``scan_in`` an input delay on that clock, and the scan stitch picks it by location after placement. The tree stage does not balance these four. The final ECO, on sign-off's parasitics, moves every port register of ``core_clk``, ``rd_clk`` and ``spi_clk`` that lies more than 0.40 ns from its clock's mean arrival at any corner to the nearest leaf of the same tree within 250 um whose registers lie within 0.25 ns of the mean, which keeps them inside sign-off's 0.5 ns window.

In ``shift`` the tester drives ``ev_clk``, ``rd_clk`` and ``spi_sclk`` with one clock, so the readout and SPI trees meet the core tree in the scan chains. Their trees are far shorter (43 and 164 registers), so repeaters are added at their roots until each tree's mean arrival at the slow corner is within one repeater of the core registers' mean. A chain crosses between the trees only through a lockup latch held by the launching clock, which gives about half a shift period of margin either way. The other paths between the trees carry no data in shift, but they are timed, and with 5% OCV on two trees that share no common point they miss hold at the fast corner by up to about 0.2 ns, which the shift hold repair after the tree covers. The root repeaters also delay the readout port's input registers, and the functional hold repair after the tree covers ``rd_ready``. Port registers stay within 300 ps of their clock's mean arrival, which sign-off checks, and every clock net keeps the Liberty fanout limit of 8.

These are the tree's targets on the extracted chip, measured by ``make cts-reports-final`` and by sign-off at both corners and in both modes.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``core_clk`` skew over the register clock pins, slow corner, SRAMs outside it
     - at most 0.5 ns
   * - ``core_clk`` insertion delay at every register clock pin
     - at most 3.7 ns slow, 1.95 ns fast
   * - SRAM clock lead over the driving registers' mean, slow corner
     - at least 0.8 ns on every macro
   * - event port hold
     - met at both corners
   * - sort port setup and hold
     - met at both corners
   * - smallest hold slack, every corner and mode
     - at least +0.050 ns
   * - readout and SPI trees' mean arrival against the core's, both corners
     - within 0.15 ns, with scan hold met
   * - clock pin slew and clock net fanout
     - at most 150 ps at the typical corner, fanout 8

The skew target follows from the steps above. The balancing leaves each register within 0.15 ns of the target on the estimates, and each register's extracted arrival may differ from its estimate by up to about 0.1 ns, which gives 0.3 + 2 x 0.1 = 0.5 ns. The insertion target is the target arrival with the same 0.15 + 0.1 ns above it, 3.7 ns at the slow corner, and about 1.95 ns at the fast one, where the tree's buffers take 0.51 to 0.55 times as long. Hold repair works at both corners. With 0.5 ns of skew and OCV on the uncommon branches, the shortest paths (a register driving a register through a wire alone, 0.34 ns of clock-to-output at the slow corner and 0.16 ns at the fast one) miss hold by up to about 0.2 ns before repair at either corner. The final ECO, which times the chip on sign-off's parasitics, puts a delay cell at each endpoint that the repair leaves under its margin of 0.08 ns, where the endpoint's setup slack keeps over 1.0 ns at every corner, since the repair reads a net that it has tried a move on by its placement estimate and can take such an endpoint as mended.

Floorplan
---------

The die is square, and cells and macros fill 53% of the core. Macros stand in R0 or MX only, each with its pin edge facing a logic channel and a halo of at least 40 um. No more than two macros stand side by side across the core.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Area (mm²)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - coefficients
     - 416.6 x 191.3
     - 0.080
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - edges
     - 784.48 x 64.36
     - 0.202
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 8
     - counters, sets A and B
     - 784.48 x 336.46
     - 2.112

The macros take 2.39 mm². The trial synthesis at two lanes gives about 0.97 mm² of standard cells without buffers, and the floorplan step adds about 0.19 mm² for the scan flops that replace the plain ones and for tie cells split to one a load. The core area is then (2.39 + 0.97 + 0.19) / 0.53 = 6.70 mm², a core of about 2.59 mm a side. Each further 0.1 mm² of cells widens the core by about 36 um. The die adds 360 um on each side (the 180 um pad cells, the 70 um bond pads, 70 um to the seal ring and 40 um of clearance for the core ring), which gives a die of about 3.31 mm a side. The pad ring between its corner cells is longer than the core side, and the longest pad row (east, 24 pads of 80 um) needs 1,920 um of it, so the die is not pad-limited. These core and die sizes are estimates. They leave out the buffers and repair cells that placement adds, and they are re-derived from the placed design. On the first routed chip the clock trees, the repairs and the ECO brought the cells to 1.29 times the area that the floorplan step counts, and utilization to 58%. The floorplan therefore sizes the core for 1.30 times that area, which gives a core of 2,704 um and a die of 3,426 um a side for the two-lane netlist. The core starts at the first point of the site grid past the ring margin, and each side takes the count of sites (0.48 um) or rows (3.78 um) nearest the target side. No side may reach past the longest one whose square die keeps within the die area goal of 11.8 mm², and a side cut to that length cuts the other with it, so that the core stays square to within a site. For the mended RTL of commit 61b9952 the target side is 2,714.7 um, the rows are cut to 717 (2,710.26 um) and the sites to 5,646 (2,710.08 um), and the die is 3,433.14 um square. Until the trees and repairs are built, the placed design stays below 53%.

The core is divided into four regions. The figures below are for the 2,703 um core of the two-lane netlist, and the macro placement step derives the positions again from the core that it is given.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - North strip
     - Edge macros E0 and E1 in R0 with pins down along the north edge, and the read side of edge units 0 and 1 in the channel below them. The sort unit and sort port registers to the east.
     - full width, 264 um tall
   * - South strip
     - Edge macros E2 and E3 in MX with pins up along the south edge, and the read side of edge units 2 and 3 in the channel above them. SPI, register file, BIST, reset and test control to the east, below set B.
     - full width, 409 um tall below the counter block
   * - Counter block
     - The counter macros in two columns (set A west, set B east) of four rows. The bank engines in the two engine channels, the drain and the readout FIFO in the spine.
     - 1,649 um wide, 2,026 um tall, in the east of the middle
   * - West column
     - The event input, lanes, scaler, parameter sets, edge units, gate combiner and the 16 address generators. The coefficient macro in R0 with pins down, on the west edge in the spine's row.
     - 1,014 um wide, beside the counter block

The counter block width is two macros (1,569 um) and two 40 um gaps, one between the columns and one to the east edge. Its height is four rows of 336.46 um (1,346 um), two engine channels of 204 um and a spine of 271 um between the backs of the middle rows. The rows face each other in pairs across the engine channels (A3 in R0 with pins down above channel N and A2 in MX with pins up below it, and the same for A1 and A0 around channel S). The spine is as tall as the coefficient macro and its two halos, so that the coefficient macro shares a row with no other macro.

Each edge macro faces the logic of its own edge unit, with no macro between them. The first layout with facing rows of edge macros in the north strip placed every unit's read flops between the rows and the rest of the unit below them, so every edge unit's gated clock tree crossed a row of edge macros, and on global routing's wires one subtree arrived 2.5 ns later than the tree builder had estimated (SCAMPI-SRT design review, Findings of closure). The edge units now sit in the west column between the two strips. The held parameter set feeds all four from the middle of the column, about 1.2 mm from the edge units at either end, and the gate combiner collects their parities there.

The coefficient macro faces the lanes that it feeds. It stands on the west edge and not at the spine's west end, where it would leave the traffic into the spine a gap of 40 um. The event port registers sit within 100 um of their west pads, and the address generators on the west edge of the counter block. Channels beside macros are blocked softly to the placer's density so that the pin escapes and the power grid keep their tracks.

Pads are ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs and ``sg13g2_IOPadTriOut16mA`` for ``spi_miso``. The event port is on the west side, the sort port on the north, the readout port on the east, and SPI, reset and test on the south, each group centred on the logic that it serves. Each side has one I/O supply pair. The core supply pairs, one west, two north, one east and two south, are spread along their sides. Each clock pad sits in the middle of its side's group.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Core pairs
     - I/O pairs
     - Pads
   * - West
     - 19
     - 1
     - 1
     - 23
   * - North
     - 12
     - 2
     - 1
     - 18
   * - East
     - 20
     - 1
     - 1
     - 24
   * - South
     - 15
     - 2
     - 1
     - 21

Each pad cell has a 70 um bond pad just outside its outer edge, between it and the seal ring, and the chip's port pins lie on the bond pads. The bond pad cell has one pin, drawn over the same 70 x 70 um on Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, under one passivation opening, so a port pin on any of these layers is the same pad to the bond wire. Each signal port pin is drawn on the bond pad's TopMetal1 shape, and the supply ports' pins on TopMetal2, because TopMetal2 carries power only (see Power grid). The database, its abstract and the labels of the tapeout GDS then follow that rule as the wiring does. The pad ring script draws these pins, finding each signal port's bond pad through the port's net, and stops if a port has no bond pad or a pin other than that pad's box.

Datapath pipeline
-----------------

An event occupies the lanes for exactly one event time of 1,024/``LANES`` = 512 cycles from its first word. The minimum spacing between events is measured from the first word of the last accepted event, and an event that comes too early is dropped without restarting it (SCAMPI-SRT interface, Event port). The lanes run coefficient rows in the outer loop. In row group *g* (0 to 15), lane *l* computes *y*\ :sub:`2g+l` += *M*\ :sub:`2g+l,i` · *x*\ :sub:`i` for *i* = 0 to 31, and the coefficient word at address 32\ *g* + *i* holds the two coefficients of that step, *M*\ :sub:`2g,i` in bits 15 to 0 and *M*\ :sub:`2g+1,i` in bits 31 to 16. Group 0 takes the words as they arrive, and groups 1 to 15 read them back from the event buffer, so the next event can start its first word one event time after this one. The sum is exact and is shifted right by 14 at the end (SCAMPI-SRT interface, Datapath). Its largest magnitude is 32 · 32,768 · 65,535 / 2\ :sup:`14` = 4,194,240, which fits in 24 bits.

The following table counts cycles from the edge that samples an event's last word at the pins, at two lanes. Cycle *n* ends with the *n*-th rising edge after that one, and each step is given by the cycle in which its result is held.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Address of the last coefficient word at the macro
     - 482
   * - Last two unmixed values registered (macro read, operand register, multiplier tree, accumulate)
     - 486
   * - Staging set complete (five scaler stages, one value a cycle)
     - 492
   * - Held set loaded and edge scan started, after two cycles of padding (``PARAMS_CYCLE`` = 1,024/``LANES`` − 17)
     - 495
   * - Edge *e* of each unit read at the end of cycle ``PARAMS_CYCLE`` + 1 + *e*, the last one
     - 559
   * - Crossing parities complete (``PARAMS_CYCLE`` + 70)
     - 565
   * - Gate mask with hierarchy
     - 566
   * - Rule match, decision registered
     - 567
   * - Decision at the sort pins (``SORT_LATENCY`` = 1,024/``LANES`` + 60)
     - 572

The lanes finish at cycle 486 and the edge scan takes 64 cycles, so the remaining stages share what is left of the specification's limit of 1,024/``LANES`` + 64 = 576 cycles. The staging set is complete three cycles before ``PARAMS_CYCLE``, and the copy into the held set is padded by two cycles so that ``PARAMS_CYCLE`` keeps its rule at every lane count. The sort unit holds the registered decision and a counter releases it to the sort port registers, so that it is at the pins exactly ``SORT_LATENCY`` cycles after the last word for every event. The five cycles between 567 and 572 leave room for the wires to the north port registers, and the decision comes four cycles inside the limit.

The held set must stay unchanged for one event time. The next event's first two parameters reach the staging copy in cycles 523 and 524, 28 cycles after this event's held set is loaded and while its edge scan still reads the set (until cycle 561), and only the copy into the held set at ``PARAMS_CYCLE`` replaces it.

Each edge word holds two vertices in 11-bit fields, each coordinate from 0 to 1,024, so that a gate from 0 to 1,024 on both axes contains every channel. The crossing test compares two products of 12-bit signed factors, (*p*\ :sub:`x` − *x*\ :sub:`0`)(*y*\ :sub:`1` − *y*\ :sub:`0`) against (*p*\ :sub:`y` − *y*\ :sub:`0`)(*x*\ :sub:`1` − *x*\ :sub:`0`), without a division (SCAMPI-SRT interface, Gates). Each edge unit reads one edge word a cycle and accumulates one parity bit per gate, so a scan takes 64 cycles.

The sixteen address generators take the held set one parameter a cycle over a shared bus and then shift their offsets in together, so every bin is ready 51 cycles after ``PARAMS_CYCLE``, well before the gate mask. The mask then qualifies each descriptor's hit. Each event uses one copy of every descriptor's bin fields (two-dimensional flag, parameters and bit counts), taken in the cycle of ``params_strobe`` before the first scan, so a descriptor written during the scan gives the event either its old or its new bin fields. The base is read in the one cycle that adds it to the offset, and the enable and gate in the cycle of the gate mask. Bin *b* lies in bank *b*\ [2:1], word *b*\ [12:3] and half *b*\ [0], so each bank holds 2,048 bins. Each ``hist_bank`` engine serves bank *i* of set A and bank *i* of set B and sits at their pins. It updates the active set by read, forward, saturating 32-bit increment and write, one update every two cycles. The read data is captured at the macro pins, and the increment is a one-cycle loop (read data, forward mux, 32-bit increment) of 3 to 4 ns. When two hits in a row meet one counter, the engine forwards the value in flight instead of the stale read. Sixteen hits on one bank take 32 cycles, far inside the event time.

At the same time each engine drains the idle set for ``hist_ctrl`` by reading each word and writing zero. A drain sends 16,384 words at one word per ``rd_clk`` cycle, 328 us at 50 MHz with ``rd_ready`` high, and the engines read one 64-bit word (four readout words) every eight core cycles on average, which fits beside the updates. A swap takes effect between two events' updates.

The IDLE limit follows from the worst event still in flight when RUN falls. Its first word is sampled one cycle before RUN falls, so its last word comes 30 cycles after and its decision 602 cycles after. Its hits are known with the gate mask at 596. Sixteen hits on one bank leave on every second cycle and each is written four cycles after it leaves, so they end about 38 cycles later, near 634. IDLE therefore rises within 1,024/``LANES`` + 160 = 672 cycles of RUN falling, with some 38 cycles of margin for the status path, as long as no counter clear or BIST is in progress.

Memories and BIST
-----------------

Each macro type has its own wrapper (``sram_coef``, ``sram_edge``, ``sram_count``), which ties A_DLY to 1, captures the read data in flops at the macro pins with nothing in between, and holds A_MEN and A_BIST_MEN low in ``test_mode``. Read data leaves a 1024x64 macro 7.3 ns after its clock at the slow corner, the 512x32 coefficient macro 6.45 ns and a 64x64 edge macro 5.2 ns, and A_DOUT may drive only 64 fF. Hold at the slow corner needs 0.85 to 0.93 ns on A_ADDR and 1.0 to 1.07 ns on A_DIN, A_BM and the BIST data and mask pins, which is what sizes the clock lead given under Clocking. A_CLK and A_BIST_CLK of each macro are on one net.

The kit's datasheet requires A_MEN and A_BIST_MEN to be low around each change of A_BIST_EN. The common ``sram_guard`` registers the BIST select at the macro and keeps both enables low on the edge before, at and after each change, and passes BIST accesses only once the select has been steady for three edges. It also compares the captured read data with the expected solid background and registers a fail bit.

``mbist`` runs March C- (10 operations per word) through the BIST ports. It tests the coefficient macro and the four edge macros together, then the counter macros two at a time (A0 and B0, A1 and B1, and so on). Each read or write takes a slot of four core cycles (``BIST_PACE``), with the macro enables low in the three cycles after it, so that BIST draws less power than the workload. The coefficient and edge group takes 4 · 10 · 512 = 20,480 cycles and the counter pairs 4 · 4 · 10 · 1,024 = 163,840. With 41 cycles of guards around the changes of the select and of sequencing, BIST takes 4 · 10 · (1,024/``LANES`` + 4 · 1,024) + 41 = 184,361 core cycles (1.84 ms). The check of a read comes in the third cycle of its slot, so the shared BIST data line never carries a write value and an expected value at once. The order and the BIST_FAIL bits are given in the SCAMPI-SRT interface, Memory BIST.

A BIST start is accepted only while IDLE is set and no drain is in progress. From the accepted start until the counter clear that follows BIST has ended, the BIST lock is in force. RUNNING then stays low whatever RUN says, and drains and swaps are refused. BIST leaves the memories' contents undefined, so the counter sets are cleared afterwards, and you must load the coefficients and edges again before you set RUN.

After every ``rst_n`` and every core soft reset, and after BIST, the histogram unit clears both counter sets one macro at a time, 8 · 1,024 = 8,192 cycles (82 us). Clearing all eight at once would draw 8 · 110.9 pJ · 100 MHz = 89 mW of SRAM power, about 2.7 times the workload and beyond the grid's margin. One macro at a time draws 11 mW of SRAM power. BIST on two counter macros, each accessed in one cycle of four, draws about 5.5 mW.

Resets
------

The chip has four resets, whose scope and minimum length are given in the SCAMPI-SRT interface, Resets. This section explains how each is built and why its length is enough.

``rst_n`` clears every flop of the chip asynchronously, configuration and the SPI handshake included, and ``core_clk`` and ``rd_clk`` each release it through a two-flop reset synchronizer of their own. Because the assertion needs no clock, the length only has to cover the pad, the reset tree across the die and the synchronizers' recovery. Each synchronized reset (``core_clk`` and ``rd_clk``) drives its RESET_B pins through a buffer tree of its own, which the flow builds on the placed chip before the clock tree: the sinks are split into groups of at most eight, each group gets a buffer at its centre, sized for its load, and wires over 500 um get repeaters. The SPI side has no synchronizer, and its flops take ``spi_cs_n`` or ``rst_n`` directly. The specification's 100 ns covers these with a wide margin, and spans ten core cycles and five readout cycles. While ``rst_n`` is low no SPI frame is answered, and both toggles of the SPI handshake are cleared, so no stale answer survives it.

The core soft reset (CONTROL.CORE_RESET) is synchronous in ``core_clk``. It clears the event input, lanes, scaler, gating, sort, histogram engines, drain, BIST and event counters, and flushes the readout FIFO and port as the readout soft reset does. The register file and the SPI handshake are outside its scope, so SPI requests are answered during it. Every clock gate in its scope is held open while it is asserted, because a flop behind a closed gate would miss a synchronous reset. The chip times it at 16 core cycles (160 ns), which is eight ``rd_clk`` cycles at 50 MHz. A soft reset during BIST stops it, with the enables low around the change of A_BIST_EN, before the counter clear begins.

The readout soft reset (CONTROL.READOUT_RESET) aborts the drain in progress and flushes the readout FIFO and port. After an aborted drain, the idle set counts as not drained, because some of its words have been read and cleared without being transferred. A DRAIN request during the readout soft reset is refused, because the histogram unit would drop its start, while a SWAP is served as at other times.

Either soft reset clears the readout port at once. The soft reset bits of the register file, together with ``rst_n``, assert the port's own reset asynchronously, which clears ``rd_valid`` and ``rd_last`` in the reset's first cycle whatever ``rd_clk`` does, and a two-flop reset synchronizer in ``rd_clk`` releases it two edges after the reset ends. Static timing holds the path from the soft reset bits to that synchronizer to 5 ns without clock latency, and ``make readout-reset-bound`` reads, at each corner on the extracted chip, how late the two flags fall at their pins after the ``ev_clk`` edge that opens the reset's first cycle, against the interface's 15 ns. The rest of the read side keeps its ``rst_n`` reset and sees the soft reset as a flush. The soft reset raises a flush request level in ``core_clk``, which reaches ``rd_clk`` through a two-flop synchronizer. The read side then steps its read pointer up to the write pointer, one entry a cycle so that the pointer stays a Gray code, and raises its acknowledge once the FIFO is empty. Words taken from the FIFO while the port's reset holds ``rd_valid`` low are dropped in the same way. The acknowledge returns through a two-flop synchronizer in ``core_clk``, and the request falls once it is seen and the soft reset has ended. This is a four-phase handshake, and the FIFO takes no write or claim until the acknowledge has fallen again, so no word of the aborted drain can meet a new one. The write pointer is kept through the reset, because a Gray pointer may only step by one. The flush needs ``rd_clk``, which is why the interface asks for ``rd_clk`` to run during a soft reset. The rest of the flush, at most 16 entries and the return of the handshake, may finish after the reset, and a drain accepted meanwhile waits for it.

``spi_cs_n`` high clears the SPI frame logic asynchronously, and its release is timed as recovery and removal against the rising edge of ``spi_clk``. It leaves the holding registers and the handshake alone, so a write whose CS_N rises half a period after its last data bit is still carried out. The specification's 50 ns is one SPI period at 20 MHz.

No port accepts or gives a transfer while the logic behind it is in reset or clearing. Events are ignored and not counted. The sort port registers take the core soft reset one cycle early, from the CONTROL write that starts it, so that ``sort_valid`` is low in the reset's first cycle too. The readout port is cleared as described above.

Power grid
----------

Core power enters only through the six VDD and six VSS pads. Their core-side pins join a core ring on TopMetal1 and TopMetal2, no other pad feeds the ring, and IR analysis is fed at those twelve pads alone. TopMetal2 (horizontal) carries power only, and TopMetal1 carries vertical straps and signals. Metal5 stripes form a grid across each SRAM's VDD!, VDDARRAY! and VSS! pins on Metal4, and Metal1 rails follow the standard cell rows. Where a TopMetal2 line wider than 5 um runs beside another for over 50 um, the two stand at least 5 um apart (the kit's TM2.bR), in straps and rings too.

The specification allows 2% static drop per rail at 1.25 times peak power. Static drop is linear in the load current, so the drop measured at peak power must stay within 2% / 1.25 = 1.6%, which is 19.2 mV at 1.2 V. Sign-off measures at the workload's power and holds this figure. Peak load is the testbench's workload run, with events back to back every event time, every gate and descriptor enabled, random detector data and the readout streaming. An early estimate of that load is about 33 mW, since the counter clear's 89 mW of SRAM power is about 2.7 times the workload. That is 28 mA at 1.2 V, or about 4.6 mA for each of the six VDD pads. At that estimate the grid must keep its effective resistance from the pads to the farthest cell below 19.2 mV / 28 mA = 0.7 ohm per rail. The power run replaces these estimates.

Every stripe, via and pad connection must carry under 70% of its DCCURRENTDENSITY at 1.25 times the measured peak currents, which is 56% at peak. The project's own script checks this from sign-off's current files. The resulting limits at 1.25 times peak are these.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - 70% of it
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 7 mA a cut

Reference model
---------------

The bit-exact reference model gives unmixing, scaling, the crossing test, the gate mask, sorting, the bins, the counter sets with swap and drain, and the drain order, as plain functions that a testbench can mirror. A chip class takes the same register writes as the SPI host and events cycle by cycle, and gives decisions, counters, status and flags. Where the SCAMPI-SRT interface leaves an outcome open, the model either raises an error (a window access or BIST start in the cycles where IDLE may or may not be set, a faulty macro's BIST_FAIL bit read while BIST tests that macro, an undefined bin size, a memory not loaded) or takes the choice below. The testbench must accept either outcome in those places.

.. list-table::
   :header-rows: 1

   * - Open point
     - Model's choice
   * - Remaining words of an event that is ignored or early
     - up to 31 following words with ``ev_valid`` high are skipped, a word with ``ev_first`` starts a new event, and any further words count as stray
   * - Hits of an event whose decision falls within one event time of a swap
     - counted in the set that is active at the decision's cycle
   * - Counters of an aborted drain
     - bins already transferred read 0, later bins are unknown (their old value or 0)
   * - Bits 63 to 60 of an edge word
     - stored as written and returned by a window read

The scaling step limits the sum *u* + offset to 2\ :sup:`24` − 1, but the largest possible sum is 4,194,112 + 8,388,607 = 12,582,719, so the upper limit is never reached. The scaling case reaches that largest sum instead.

The model reads ``LANES`` from the localparam line of ``scampi_pkg``, so its timing figures follow the RTL, and its self-test derives every expected cycle count from the event time. You can set the environment variable ``SCAMPI_LANES`` to try another lane count without editing the package. The case files do not depend on the lane count.

The generator writes the four directed cases (geometry, scaling, histogram and random) from a fixed seed. Each case's writes set every configuration register and both memory windows, so a case does not depend on the one before it, and leave CONTROL alone, so that you set RUN after loading. It then writes the carry case, which the counters run uses: the counter macro words to load (``carry.preload.hex``), sixteen descriptors on fixed bins (``carry.cfg.hex``), four events, and set A's counters after them (``carry.hist.hex``), worked out with the model's bin mapping and saturating count. Without ``--out`` the generator writes into ``tests/cases``. You can check the model, compare a fresh set of cases with the committed one and replay them with these commands.

.. code-block:: sh

   python3 model/scampi_model.py --self-test
   python3 model/make_cases.py --out build/model/cases
   diff -r build/model/cases tests/cases
   python3 model/scampi_model.py --check-cases tests/cases
   SCAMPI_LANES=4 python3 model/scampi_model.py --self-test

Test plan
---------

The self-checking testbench is written from this specification and the SCAMPI-SRT interface. It compares every decision, gate mask and counter with the reference model. A test is selected with ``+test=NAME``, and ``+test=NAME,NAME`` runs several tests in turn in one simulation, each from the state that the one before it left. A test that ends on a drain leaves the drain running behind the next test, and its checks are made once the last word is in. A test that follows another writes the registers it relies on and disables the rules that the earlier test left enabled. A reset test (``reset_core``, ``reset_readout``, ``reset_chip`` or ``reset_all``) also finishes the drains that the earlier test left running and clears RUN before its traffic starts, so it may follow any other test.

.. list-table::
   :header-rows: 1

   * - Test
     - What it covers
     - Findings covered
   * - ``workload``
     - Events back to back every event time with random data, every gate, rule and descriptor enabled, and swaps and drains streaming on the readout port. Every mask, decision and hit is checked. The test prints the FIGURE lines of lane count, event cycles and sort latency, and its run gives the activity for the power run.
     - R1
   * - ``cases``
     - The four directed cases, checking parameters, decisions and masks, and the counters read back by a swap and a drain.
     - interface review 1
   * - ``bist``
     - BIST on all 13 macros, on RTL and on the final netlist, with the datasheet's enable rule asserted at every macro. Starts while running or draining are refused. RUN has no effect and drains and swaps are refused until the following clear ends. BIST_FAIL and BIST_PASS are checked. Before that BIST, a faulty one runs with bit 0 of the read data stuck at 1 in the coefficient and edge macros (``+sram_fault_bist=2``), and must end with BIST_DONE, no BIST_PASS and BIST_FAIL 0x1F. After BIST the idle set is drained and must read zero. The tests after it in its run load the memories again and decide their events on them.
     - R4, interface review 3
   * - ``spi``
     - Frames at 20 MHz with every status byte, and CS_N raised half a period after a write's last data bit. Requests while the core is in reset or its clock is stopped return no response, the following frames leave the holding registers alone, and no stale answer is taken. A COMMAND write with a listed and an unlisted bit (0x80000001 among others) or with two unlisted bits is answered ERROR and leaves STATUS and FLAGS as they were, and one unlisted bit alone is answered OK and does nothing. When the test follows ``bist``, its register and unknown-request checks are made during the faulty BIST. It ends the drains that earlier tests left running before it swaps the sets, and leaves a drain of the set that its swap makes idle running behind the next test.
     - R2, interface review 2
   * - ``windows``
     - Window reads and writes while running and in each cycle after RUN falls, which are answered BUSY and flagged until IDLE, while the events in flight still decide correctly. IDLE must rise within 672 cycles of RUN falling with sixteen hits on one bank in flight.
     - R3, interface review 5
   * - ``events``
     - The acceptance rules and the event counters. Spacings of 511, 512 and 513 cycles from the last accepted event, every second event sorted at 256-cycle spacing, events broken by ``ev_valid`` or ``ev_first``, stray words, events while RUNNING is low, and RUN cleared during an event.
     - interface review 4
   * - ``counters``
     - Carries, saturation and the high halves, from counters loaded by a back door (below), then back-to-back hits on one counter within and across events, two descriptors on one bin, swap timing against decisions and swap refusals.
     -
   * - ``drain``
     - Drain order and length, ``rd_last`` on the last word only, ``rd_ready`` held low for long and random stretches, DRAIN_DONE and IDLE_SET_DRAINED, drains refused during a drain, clear or BIST, and drains while events flow. The sixteen descriptors are two-dimensional on channels 0 and 1, which identity coefficient rows make the event's first two words divided by 64. Their bits are random, with at least two on the y axis, and the axes are swapped in every second one, so that every address generator shifts in several bits of both channels. The set is drained with ``rd_ready`` high 60% of cycles and then again at 85%, when it must read zero.
     -
   * - ``reset_core``
     - The core soft reset in mid-traffic, mid-drain (``rd_valid`` low within 4 ``rd_clk`` cycles, no stale word, DRAIN_ABORTED) and mid-BIST, the clear that follows, and an access in the first cycle after the reset and after the clear.
     - R5, interface review 3
   * - ``reset_readout``
     - The readout soft reset mid-drain, with and without back-pressure and in each cycle of a FIFO transfer. The idle set counts as not drained afterwards, and a new drain is requested in the first cycle after. The reset is then held open by stopping ``ev_clk`` nine cycles after the CONTROL write's bit 55, and commands are served inside it: a DRAIN with the clock restarted at its bit 55 is answered BUSY and sets DRAIN_REFUSED, a SWAP served in the same way with the idle set drained is accepted and sets SWAP_DONE, and a DRAIN frame sent whole while the clock is stopped gets no response and sets DRAIN_REFUSED once the clock runs.
     - R5
   * - ``reset_ports``
     - The ports in the first cycles of a soft reset. The bench finds the first cycle of a CONTROL write from the event port, by the words that EVENTS_BROKEN counts once RUN is set. A decision due in the cycle before the core soft reset's first cycle must be shown, and one due in that cycle or the next must not. A drain is held with ``rd_ready`` low until the FIFO is full, ``rd_ready`` rises 1 to 4 ``rd_clk`` cycles before the reset's first cycle, and no word may be transferred at an ``rd_clk`` edge after the edge that opens it, with either soft reset and with the first ``rd_clk`` edge 0.5 to 19.5 ns after it (eight phases each). Each case's drain, the sorting after the last core reset and a whole drain after the last readout reset must then be correct. Both resets together, ``rd_ready`` rising inside the reset and a stopped ``rd_clk`` are not covered, and the 15 ns bound at the pins is left to ``make readout-reset-bound``.
     - F4
   * - ``reset_chip``
     - ``rst_n`` of 100 ns in mid-traffic, during SPI frames (in every cycle of a read's acknowledge), drains and BIST. Every register returns to its reset value, no transfer is accepted during the reset, and an access follows in the first cycle after.
     - R2, interface review 2
   * - ``reset_all +seed=N``
     - All resets alone and together at their minimum lengths, from a random state, at random offsets including each cycle of a transfer between clocks.
     -
   * - ``descriptors``
     - HIST_DESC[0] is written once in each of 59 back-to-back events, one cycle later in each, so that the writes are served in every cycle from before PARAMS_CYCLE until the bins are ready. One sweep changes the dimension, the y parameter and the y bits, the other the x parameter and the x bits, and every second write moves a parameter to a lower number. The event words give every bin of the old value, of the new value and of any mix of fields to that event alone, in a region of each sweep's own, and after one drain each event must have counted in a bin of the old or the new value.
     - Register map

Sign-off runs the bench eight times. The simulated times are the bench's own. The wall times are the mean of two runs of ``signoff run signoff/scampi.toml --only bench -j 4`` on the commit that chains the tests into these runs (parent f31cee4), taken while other jobs kept about four of the machine's 15 cores busy, when the second run simulated 11.56 ms, before ``spi`` drained the set that its swap leaves idle. The ``descriptors`` row comes from one such run on commit 3510351, beside a layout run, and the total leaves it out. The row of the run with ``reset_ports`` comes from one sign-off bench run beside a layout run, while the total still counts that run as it was before ``reset_ports`` (1.13 ms, 2.9 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - ``+test=workload``
     - 4.04 ms
     - 10.2 s
   * - ``+test=bist,spi,drain,cases,windows,events +sram_fault_bist=2``
     - 11.92 ms
     - 30.6 s
   * - ``+test=counters +counter_preload=tests/cases/carry.preload.hex +counter_preload_ns=150000``
     - 1.68 ms
     - 3.9 s
   * - ``+test=reset_core``
     - 0.82 ms
     - 2.3 s
   * - ``+test=reset_readout,reset_ports``
     - 2.84 ms
     - 12.2 s
   * - ``+test=reset_chip``
     - 1.50 ms
     - 4.0 s
   * - ``+test=reset_all +seed=7``
     - 1.15 ms
     - 3.3 s
   * - ``+test=descriptors``
     - 1.27 ms
     - 2.0 s
   * - All runs
     - 22.22 ms
     - 57.1 s

The order of the second run is chosen so that the slow parts overlap. The register checks of ``spi`` are made while the faulty BIST runs, the two drains of ``drain`` run while the geometry case loads, the last case's drain runs while ``windows`` writes its windows, and the drain of ``windows`` runs behind ``events``. The cases load both memories whole after BIST, so no separate reload follows it. ``workload`` runs alone, because sign-off takes the activity for power from its whole run.

Memory models and the counter back door
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench simulates the three SRAM types with its own models in ``tb/macros``, which sign-off uses in place of the kit's models wherever it simulates the macros. Each does what the kit's behavioural model does (read, masked write, write-through with the new word at A_DOUT, and the BIST port selected by A_BIST_EN), and adds one hook that acts only under its plusarg. Without those plusargs each model must give the same A_DOUT as the kit's functional model in every cycle, X bits included, and ``make macro-models`` checks this in Icarus Verilog with both models side by side under the same random stimulus on every input.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Models
     - Effect
   * - ``+counter_preload=FILE``, ``+counter_preload_ns=T``
     - 1024x64 counter macros
     - At *T* ns every counter macro takes the 1,024 words of FILE (readmemh). This is a back-door load, since no host path writes a counter and 2\ :sup:`32` events cannot be simulated.
   * - ``+sram_fault_bist=N``
     - 512x32 coefficient and 64x64 edge macros
     - During the *N*-th BIST of the run, counted by rises of A_BIST_EN, bit 0 of the read data is 1. The contents are not touched.

In the counters run the load comes at 150 us. The descriptors of the carry case are written during the power-up clear, and the bench fails the run unless a STATUS read before the load shows the clear ended, with nothing started after it. Since all eight macros hold the same words, bin *b* starts at half *b*\ [0] (0 for bits 31 to 0) of word *b*\ [12:3] in either set. The case's targets are listed below, and 63 more words hold random values over the whole address range.

.. list-table::
   :header-rows: 1

   * - Bin (bank, word, half)
     - Start
     - Hits an event
     - What it shows
   * - 0, 0x040, 0
     - 0x0000FFFE
     - 4
     - hits forwarded in a row across the carry into bit 16
   * - 0, 0x041, 1
     - 0x00FFFFFF
     - 1
     - carry into bit 24
   * - 1, 0x080, 1
     - 0xFFFFFFFD
     - 2
     - saturation on a forwarded value, then hits at 0xFFFFFFFF
   * - 1, 0x081, 0
     - 0x7FFFFFFF
     - 1
     - carry through every bit into bit 31
   * - 2, 0x0C0, 0 and 1
     - 0x0000FFFF and 0xFFFEFFFF
     - 2 and 1
     - carry on the read value with a forwarded hit after it, and a carry in the other half of the same word
   * - 3, 0x100, 0 and 1
     - 0xFFFFFFFF and 0xFFFFFFFE
     - 1 and 1
     - saturated from the start, and saturating in the first of four events
   * - 3, 0x101, 0
     - 0x0001FFFF
     - 1
     - carry into bit 17
   * - 3, 0x3FF, 1 and 3, 0x000, 0
     - 0x3FFFFFFF and 0x8000FFFF
     - 1 and 1
     - carries in the last and the first word

While the four events count into set A, set B is drained and must read exactly as loaded, high halves included. After a swap, set A is drained and compared with the model's ``carry.hist.hex`` and with the scoreboard. Each set is drained once more later in the run, so the counters that the drains cleared must count from zero.

Mutant survivors
~~~~~~~~~~~~~~~~

The numbers are those of sign-off's default draw. These survivors cannot be caught by any test, for the reasons given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test reaches it
   * - 22 (all)
     - BIST read enable inverted at counter macro A2
     - In the netlist that sign-off mutates, the pair select of ``group_macros`` in ``mbist`` becomes a part-select that starts at a negative index of a 2-bit constant. Verilator fills the whole select with its X value rather than only the bits out of range, so BIST in those runs does not enable every counter macro, and A2 is one that it misses. On the RTL, the same change makes the run with the ``bist`` test fail with BIST_FAIL 0x200.
   * - 24 (all)
     - ``test_mode`` inverted in the readout reset synchronizer
     - The ``rd_clk`` logic then leaves reset with ``rst_n`` instead of two ``rd_clk`` edges later, when nothing can be queued for the port. The interface leaves this timing open, and zero-delay simulation does not show the metastability that the synchronizer prevents.
   * - 25 (all)
     - saturation of WORDS_STRAY removed
     - It shows only after 2\ :sup:`32` stray words, 43 s of core time, and the counter has no host write.
   * - 109 (control)
     - reset of ``params_strobe`` removed
     - The flop takes the copy pulse, which is 0 in reset, at the first clock edge, and every unit that reads it is still in reset then, since ``rst_n`` is released through a two-flop synchronizer and the core soft reset lasts 16 cycles.

The pacing counter of BIST in ``mbist`` has no mutant in this draw.

Findings that no testbench run covers are covered by these runs and checks.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run or check
   * - R6
     - power run on the counter clear and on BIST, compared with the workload's power and recorded beside the IR figures
   * - R7
     - hold at the slow and fast corners after the clock tree in the first full layout pass, with the count of hold buffers at SRAM inputs in its run record
   * - R8
     - event port hold at both corners in the first full layout pass, with the port registers' clock arrival against the mean
   * - R9
     - the floorplan check in CI (utilization, halos, orientation, pin sides), and the congestion map in the trial netlist's run record
   * - R10
     - the trial synthesis run record with ``logic_cells`` at both lane counts and the choice

The findings themselves, their severity and fixes are kept in the SCAMPI-SRT design review.

Checks of the final chip
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off judges the final netlist and layout. The project's own checks cover what it does not measure, and ``make signoff`` runs them after it. Each has a fault target that passes only when the check fails on a bad copy for the expected reason.

.. list-table::
   :header-rows: 1

   * - Target
     - What passes
   * - ``make scan-shift``
     - The chains are traced in the netlist from each ``scan_in`` pad through the scan flops' SCD and Q pins to its ``scan_out`` pad (lockup latches add no cycle). With one 25 MHz clock on ``ev_clk``, ``rd_clk`` and ``spi_sclk`` in shift mode, a 32-bit marker shifted into each chain appears at its ``scan_out`` after exactly the traced length. The fault copy has one chain cut in the middle.
   * - ``make xcheck``
     - After ``rst_n`` has been low for 100 ns with every clock running, ``sort_valid``, ``sort_left``, ``sort_right``, ``sort_clk``, ``rd_valid``, ``rd_last``, the MISO pad's enable and ``scan_out`` are 0 or 1 at every nanosecond of 400 idle core cycles, in a four-state Icarus simulation. The fault copy has the ``rd_valid`` register without its reset.
   * - ``make power-windows``
     - The counter clear and BIST on two counter macros each draw less core power than the workload, from activity of 10 us windows of the gate-level bench at the typical corner.
   * - ``make current-density``
     - Every stripe, via and pad connection of VDD and VSS carries under 70% of the technology LEF's DCCURRENTDENSITY at 1.25 times sign-off's currents.
   * - ``make check-tm2``
     - No two TopMetal2 lines, one wider than 5 um, run side by side for over 50 um less than 5 um apart, in the tapeout GDS.
   * - ``make check-floorplan-final``
     - Utilization within two points of 53%, a square die and core, macro orientation, halos and pin edges, pads on their sides, balanced chains with lockups, and signal routing layers of Metal1 to TopMetal1, on the final database. The fault copy has one macro turned to R90. Sign-off's routing check judges that no signal wire or port pin lies above TopMetal1.

The netlist simulations give every flop and latch output 10 ps, because with zero delay a flop on a deeper branch of the clock tree takes its neighbour's new value and bits are lost.
