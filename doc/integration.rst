SCAMPI-SRT integration notes
============================

SCAMPI-SRT sits on the sorter's board beside the digitizer FPGA. The FPGA sends each event on the west side with its 100 MHz sample clock, the sort decisions leave on the north side with a forwarded copy of that clock, the host drains the histograms through the readout port on the east side, and the host configures the chip over SPI on the south side. These notes tell you what the board must provide and how you bring the chip up. The pads, their places and supplies are listed in the SCAMPI-SRT pinout, and the behaviour at the ports and the register map are specified in the SCAMPI-SRT interface.

These notes describe release 1.3 (commit cea5410), whose chip is run K2 and is signed off (run record "Release 1.3: RTL repairs"). The figures below come from run K2's whole sign-off run, its own checks and ``make supply-figures`` on its build, unless a figure names another chip. The RTL after release 1.3 mends the readout and sort ports at the start of a soft reset (commit 61b9952). The chip of that RTL is not yet signed off, and where it differs at the board these notes say so. Where a limit of release 1.3's chip matters on the board, it is noted under Limits of release 1.3's chip.

Supplies
--------

The core runs at 1.2 V and the pad ring at 3.3 V.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Feeds
   * - VDD, VSS (1.2 V)
     - six pairs: one west, two north, one east, two south
     - the core ring and grid, and nothing else
   * - IOVDD, IOVSS (3.3 V)
     - one pair on each side
     - the pad ring, which joins the four pairs

Core power enters only through the twelve VDD and VSS pads, so every one of them must be bonded. The design sets no order for switching on the two supplies, and the I/O cell library's own rules apply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
     - Use
   * - ``ev_clk``
     - the digitizer's forwarded sample clock
     - 100 MHz
     - the core clock: event port, datapath, all SRAMs, registers, BIST and the write side of the readout FIFO
   * - ``rd_clk``
     - the host
     - 50 MHz
     - the readout port and the read side of its FIFO
   * - ``spi_sclk``
     - the host
     - up to 20 MHz
     - the SPI frame logic in mode 0, only during frames
   * - ``sort_clk`` (output)
     - a copy of ``ev_clk`` from the chip's clock tree
     - 100 MHz
     - the clock that the sort port's receiver captures with

The three input clocks are asynchronous to each other. The constraints allow 0.3 ns of setup uncertainty and 50 ps of hold uncertainty on every clock, which must cover the board's jitter. ``ev_clk`` must run whenever you expect an SPI answer, a reset to end or BIST to progress, because the register file and BIST run on it. A request made while it is stopped gets no response (status 0x00).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - How
     - Minimum length
     - Afterwards
   * - ``rst_n`` low
     - pin, asynchronous, clears the whole chip including configuration
     - 100 ns, with ``ev_clk`` and ``rd_clk`` running so that their reset synchronizers release
     - Wait 100 ns after ``rst_n`` rises before the first SPI frame. The counter clear then runs for 8,192 core cycles (82 us).
   * - CONTROL.CORE_RESET
     - write CONTROL (0x0001) with bit 1 set
     - timed by the chip at 16 core cycles, and the bit reads 1 until it ends. ``rd_clk`` must run at 50 MHz meanwhile.
     - The counter clear runs again, and the configuration is kept.
   * - CONTROL.READOUT_RESET
     - write CONTROL with bit 2 set
     - timed by the chip at 16 core cycles. ``rd_clk`` must run at 50 MHz meanwhile.
     - The readout FIFO and port are empty, and a drain in progress is aborted.
   * - ``spi_cs_n`` high
     - pin, clears the SPI frame logic
     - 50 ns between frames
     - The next frame may start.

On the chip of the mended RTL, either soft reset clears the readout port without waiting for ``rd_clk``: ``rd_valid`` and ``rd_last`` are low at the pins within 15 ns of the ``ev_clk`` edge that opens the reset's first cycle, so no word of the aborted drain is transferred at a later ``rd_clk`` edge, and the sort port gives no decision from that cycle on. Release 1.3's readout port can still transfer up to four words of the aborted drain at the first ``rd_clk`` edges of a soft reset, and its sort port can give a decision in the reset's first cycle, so a host that counts a drain's words must allow for them. At other times after ``rst_n``, ``rd_clk`` may stop, and a drain then waits. While ``rst_n`` is low, no SPI frame is answered and no event is accepted. During the counter clear, STATUS.CLEARING is set and events are ignored, so RUN takes effect only once the clear has ended.

Port timing at the pins
-----------------------

The constraints judge every port at its pin against the clock at its own pin. They assume that the board drives each input with the edge rate of an ``sg13g2_buf_4`` cell and loads each output with 5 pF. An input delay gives the window in which the board may change the input after the clock edge. An output delay gives the time that the board's receiver needs before its capturing edge (maximum) and after it (minimum), so the output is valid that much before the next edge and holds until that long after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock edge at the pin
     - Input delay (min, max)
     - Output delay (min, max)
     - What the board sees
   * - ``ev_data``, ``ev_valid``, ``ev_first``
     - ``ev_clk`` rising
     - 1.5, 6.5 ns
     -
     - inputs stable from 3.5 ns before each edge until 1.5 ns after it
   * - ``sort_valid``, ``sort_left``, ``sort_right``, ``sort_tag``
     - ``sort_clk`` rising
     -
     - 0.0, 4.0 ns
     - outputs valid 6.0 ns after a ``sort_clk`` edge, which leaves the receiver 4.0 ns before the next one, and held until that next edge
   * - ``rd_ready``
     - ``rd_clk`` rising
     - 2.0, 10.0 ns
     -
     - input stable from 10 ns before each edge until 2 ns after it
   * - ``rd_valid``, ``rd_last``, ``rd_data``
     - ``rd_clk`` rising
     -
     - 0.0, 8.0 ns
     - outputs valid 12 ns after an edge, which leaves the host 8 ns, and held until the next edge
   * - ``spi_mosi``
     - ``spi_sclk`` falling
     - 0.0, 22.0 ns
     -
     - the host changes MOSI on the falling edge, and it must be stable 3 ns before the rising edge that samples it
   * - ``spi_cs_n``
     - ``spi_sclk`` rising
     - 0.0, 22.0 ns
     -
     - CS_N may change up to 22 ns after a rising edge, so it settles 28 ns before the next one, which the chip times as recovery and removal of the frame logic's clear
   * - ``spi_miso``
     - ``spi_sclk`` rising
     -
     - 0.0, 22.0 ns
     - each bit is launched on a rising edge and valid 28 ns later, 22 ns before the rising edge at which the host samples it

Note that the sort outputs are timed against ``sort_clk`` at its pin, not against ``ev_clk``, so you must route ``sort_clk`` and the sort outputs to their receiver with matched delays. ``test_mode`` and ``scan_en`` must be tied low in use. Tie ``scan_in`` to a fixed level as well, since its pads have no pull resistor. ``scan_out`` stays low in use.

SPI
---

Every frame is 72 bits long, most significant bit first, in mode 0: an 8-bit command (0x02 for a write, 0x03 for a read), a 16-bit address, the 32 data bits and a status byte from the chip. A read has eight dummy bits between the address and the data, which give the core time to answer, and a write has eight after the data. The bit positions, the status codes and the register map are given in the SCAMPI-SRT interface, SPI and Register map.

``spi_miso`` is high impedance while ``spi_cs_n`` is high. The chip drives it from the first rising edge of ``spi_sclk`` after ``spi_cs_n`` falls until ``spi_cs_n`` rises, so a pull resistor on the board keeps the line at a defined level between frames. Only one request can be outstanding. A frame that returns no response (0x00) leaves an earlier request pending, and that request may still be carried out once the core clock runs.

A read frame in the host's view:

1. Pull ``spi_cs_n`` low and clock out 0x03 and the 16-bit address on MOSI.
2. Clock eight more bits, during which the core serves the request.
3. Clock 32 bits of data and then the status byte in on MISO.
4. Check that the status is 0x01 (OK) before you use the data, then raise ``spi_cs_n`` for at least 50 ns.

A write sends 0x02, the address and the 32 data bits, and then reads the status byte in the last eight bits. The write is carried out even if you raise ``spi_cs_n`` half a period after the last data bit, but then you receive no status.

Bring-up
--------

BIST leaves the coefficient and edge memories with undefined contents, so you run it before you load them.

1. Apply both supplies, tie ``test_mode`` and ``scan_en`` low, hold ``spi_cs_n`` high and start ``ev_clk`` and ``rd_clk``.
2. Hold ``rst_n`` low for at least 100 ns, release it and wait at least 100 ns.
3. Read ID (0x0000), which must return 0x5CA30002 with status OK. Poll STATUS (0x0002) until CLEARING (bit 2) is low, about 82 us after the reset.
4. Run memory BIST as given below and check that it passes.
5. Load the coefficient window (0x1000 to 0x11FF) and the edge window (0x2000 to 0x21FF). STATUS.IDLE (bit 0) must be set, or the chip answers BUSY and sets FLAGS.WINDOW_REFUSED. Read a few words back.
6. Write the scaling, offset, ancestor, rule and histogram descriptor registers (0x0100 to 0x019F).
7. Set CONTROL.RUN (write 0x00000001 to 0x0001) and check that STATUS.RUNNING (bit 1) is set. Events that start from then on are accepted.
8. Swap the counter sets with COMMAND.SWAP and drain the idle set with COMMAND.DRAIN, and read 16,384 words from the readout port. ``rd_last`` marks the final word.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 13 SRAMs through their BIST ports and takes 184,361 core cycles (1.84 ms at 100 MHz).

1. Check that STATUS.IDLE is set and STATUS.DRAIN_BUSY (bit 4) is clear. Clear RUN first if it is set and wait for IDLE.
2. Write 0x00000004 to COMMAND (0x0004). A refused start answers BUSY and sets FLAGS.BIST_REFUSED (bit 2).
3. Poll STATUS. BIST_BUSY (bit 3) is set while BIST runs, and BIST_DONE (bit 8) is set when it has finished.
4. Read BIST_PASS (STATUS bit 9), which is set when BIST_DONE is set and BIST_FAIL is 0. If it is clear, read BIST_FAIL (0x0005), which has one bit per macro: bit 0 the coefficient SRAM, bits 1 to 4 the edge SRAMs of units 0 to 3, and bits 5 to 12 the counter SRAMs A0, B0, A1, B1, A2, B2, A3 and B3.
5. Wait for CLEARING to fall. BIST is followed by a counter clear of 82 us, and RUN has no effect until it ends.

Scan test
---------

The chip has four scan chains, from ``scan_in[k]`` to ``scan_out[k]``. On release 1.3's chip each has 2,644 flops. Where a chain passes from one clock tree to another, it goes through a lockup latch (``sg13g2_dllrq_1``, two in all), which adds no shift cycle, so a bit applied to ``scan_in[k]`` appears at ``scan_out[k]`` after exactly as many rising clock edges as the chain has flops. The chain length changes with the netlist:

.. list-table::
   :header-rows: 1

   * - Chip
     - Flops in chains 0 to 3
     - Lockup latches
   * - Releases 1.1 and 1.2
     - 2,568 each (2,567 on the first chip)
     - 2
   * - Release 1.3
     - 2,644 each
     - 2
   * - Mended RTL of commit 61b9952 (not signed off)
     - 2,645, 2,644, 2,645 and 2,644
     - 2

Release 1.3's figures come from its netlist as the flow stitches it at placement, rebuilt from commit cea5410 at the thread count of its build, and the mended RTL's from the same step of its own layout run. The mended RTL adds the two flops of the readout port's reset synchronizer.

1. Set ``test_mode`` to 1 and keep it there for the whole test. It bypasses the reset synchronizers, so that ``rst_n`` reaches every flop's reset directly, takes the SPI frame clear from ``rst_n`` instead of ``spi_cs_n``, and holds the SRAMs disabled.
2. Keep ``rst_n`` high while you shift, because in test mode a low ``rst_n`` clears every flop at once.
3. Set ``scan_en`` to 1 to shift. It selects the scan inputs of every flop and holds every clock gate open.
4. Drive ``ev_clk``, ``rd_clk`` and ``spi_sclk`` with one clock of at most 25 MHz (40 ns). Change ``scan_in`` and the other inputs within 10 ns after each rising edge, and move ``rst_n`` only while the clock is stopped. Each ``scan_out`` is valid 30 ns after an edge and holds until the next one.
5. For a capture, set ``scan_en`` to 0 with ``test_mode`` still 1 and pulse the clock.
6. After the test, set ``test_mode`` and ``scan_en`` to 0 and reset the chip with ``rst_n``, since scan leaves every flop in an arbitrary state.

Only shift is constrained and signed off. Capture has no constraints of its own, so run it at a slow clock. The SRAMs are not covered by scan, and memory BIST tests them. ``make scan-shift`` shows on the final netlist of run K2 that each chain delivers a marker after exactly 2,644 cycles.

Power and supply currents
-------------------------

All figures in this section are estimates for release 1.3's chip (run K2). They come from sign-off's power and IR checks of its whole run on commit a80d478, at the typical corner with extracted parasitics and with the activity of the testbench's ``+test=workload`` run (seed 1): events back to back every 512 cycles, every gate and descriptor enabled, random detector data and the readout streaming. The activity comes from a simulation without cell delays, so glitch power is left out. The drop, the current density and the supply pad currents are read from sign-off's IR run by ``make supply-figures`` (on run K2's database and that run's IR folder).

.. list-table::
   :header-rows: 1

   * - Figure
     - At peak
     - At 1.25 times peak
   * - Chip power (sign-off's power check)
     - 44.98 mW
     - 56.2 mW
   * - Core power through VDD and VSS
     - 37.7 mW (31.4 mA)
     - 47.1 mW (39.3 mA)
   * - Pad cells
     - 7.3 mW
     - 9.1 mW
   * - Static drop on VDD, worst
     - 2.955 mV (0.246%)
     - 3.694 mV (0.308%)
   * - Static rise on VSS, worst
     - 2.929 mV (0.244%)
     - 3.661 mV (0.305%)
   * - Worst current density (Metal1, a VSS rail 0.26 um wide)
     - 32.5% of the LEF limit
     - 40.6% of the LEF limit

The specification allows 2% of static drop per rail and 70% of the DC current limit at 1.25 times peak, and both are met. The worst VDD drop is at ``sram_tap_38`` at (1670.64, 1758.21) um and the worst VSS rise at ``tree_tap_423`` at (1379.48, 1950.78) um, both near the counter block. The worst current density is in a Metal1 rail of VSS 0.26 um wide at (950.04, 1791.87) um. The pad cells' row is the chip power less the core power. ``make power-windows`` gives 50.8 mW of core power in the workload window, 48.8 mW (0.96 times) for the counter clear and 44.3 mW (0.87 times) for BIST.

.. figure:: ../runs/img/supply_k2_vdd.png
   :width: 60%

   Static VDD drop of run K2 at peak, with the worst place as a black square (drawn by ``make supply-figures``).

.. figure:: ../runs/img/supply_k2_vss.png
   :width: 60%

   Static VSS rise of run K2 at peak, drawn the same way.

The current of each core supply pad and the current density from Via1 up were not recorded for release 1.3. The west VSS pad carries the most current, 17.98 mA at 1.25 times peak. The west and east pads meet the ends of the 10 um TopMetal2 straps, which run east to west, while the north and south pads feed the 6 um TopMetal1 straps. Sign-off's power figure does not split the pad cells' power between the 1.2 V and 3.3 V supplies, and the IR check does not analyse IOVDD and IOVSS.

Views for chip integration
--------------------------

``make handoff`` writes the views of the chip into ``build/handoff/views`` from the final database (``HANDOFF_RESULTS``, by default the flow's results folder) and from sign-off's parasitics (``HANDOFF_PARASITICS``, by default ``build/signoff/scampi/parasitics``). It reads every view back with a tool that uses it and lists the files with their sizes and sha256 sums in ``manifest.txt``. The target fails if any view cannot be read. ``make handoff-fault`` shows that the reading fails on a SPEF cut in half and on an abstract that has lost a pin.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``scampi_chip.gds``
     - the tapeout GDS with the kit's seal ring and the fill
     - KLayout: one top cell, the seal ring on the die edge, fill on every layer from Activ to TopMetal2, each signal port labelled on TopMetal1 (126/25) over a TopMetal1 pin inside its bond pad
   * - ``scampi_chip.lef``
     - abstract from ``write_abstract_lef``: outline, a pin on each bond pad (TopMetal1 for the signal ports, TopMetal2 for the supplies), and every routing layer blocked inside the seal ring
     - KLayout: outline equal to the GDS, a pin for every port of the netlist, obstructions on Metal1 to TopMetal2
   * - ``scampi_chip.v``, ``scampi_chip.pg.v``
     - the final netlist without and with supply pins, the second with the supply pads
     - OpenSTA, with the cell libraries of each corner
   * - ``scampi_chip_<corner>.spef``
     - sign-off's parasitics of the slow (maximum RC), typical and fast (minimum RC) corners
     - OpenSTA: no error, and every driver of a net with a load annotated
   * - ``scampi_chip_<corner>.lib``
     - timing model of the chip in func mode from ``write_timing_model``, one OpenROAD session per corner, from the func constraints without their ``set_driving_cell`` line
     - OpenSTA: a pin for every port and timing arcs
   * - ``scampi_chip_func.sdc``, ``scampi_chip_shift.sdc``
     - the constraints of each mode as sign-off reads them, with the clock trees marked as built
     - OpenSTA, func at each corner and shift at the slow corner

Note these limits of the views:

- The three SPEF files come from one extraction with the kit's pattern rules, which sign-off scales by corner: they differ in their capacitance unit (1.12, 1.0 and 0.88 pF) and share their resistances.
- The VDD and VSS pins of the abstract carry the ring and the grid straps as well as the bond pads. Power enters only at the bond pads.
- The bond pads are in both netlists as ``bondpad_70x70`` instances, which OpenSTA links as black boxes.
- In the timing model, the arcs of the sort outputs refer to ``ev_clk``, and the arcs of ``sort_clk`` refer to ``sort_clk`` itself, which OpenSTA warns about and leaves out. The model therefore cannot time the sort port against ``sort_clk``. Use the output delays above for that port.
- The model is written in func mode only.
- The model is written without the constraints' driving cell on the inputs, because ``write_timing_model`` would count that cell's delay into every arc from the pin, the clock pins' latency too. Its arcs are scalar values for a sharp edge at the pin, so allow for the board's edge rates on top.

Limits of release 1.3's chip
----------------------------

Release 1.3 meets the specification's timing at every corner in both modes, with little to spare in places that a board designer should know. The README and the run record list everything that is open.

- At the fast corner the sort outputs are held only 0.096 ns longer than the output delays above require (0.804 ns at the slow corner). Skew between the traces of ``sort_clk`` and the sort outputs eats into that, so keep those traces matched.
- Hold inside the chip is met by 0.0438 ns at the fast corner, in both modes.
- Up to four words of an aborted drain can be transferred at the first ``rd_clk`` edges of a soft reset, as described under Resets.
