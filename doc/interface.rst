SCAMPI-SRT interface
====================

SCAMPI-SRT is seen from outside through four ports: the event port on the west side, the sort port on the north side, the readout port on the east side, and SPI with reset and test on the south side. This document gives everything that is seen at those ports and in the register map. Sizes depend on the lane count ``LANES``, which is 2 in this design. Cycle figures are given for two lanes, with the general rule beside them.

Pins
----

All signal pads use 3.3 V I/O cells. Inputs are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and ``spi_miso`` is ``sg13g2_IOPadTriOut16mA``, driven only during a frame.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``ev_clk``
     - in
     - 
     - Digitizer sample clock, 100 MHz. It is the core clock.
   * - ``ev_data[15:0]``
     - in
     - ``ev_clk``
     - Detector word, unsigned
   * - ``ev_valid``
     - in
     - ``ev_clk``
     - ``ev_data`` holds a word
   * - ``ev_first``
     - in
     - ``ev_clk``
     - The word is the first of an event
   * - ``sort_clk``
     - out
     - 
     - Forwarded core clock
   * - ``sort_valid``
     - out
     - ``sort_clk``
     - One-cycle pulse with each decision
   * - ``sort_left``, ``sort_right``
     - out
     - ``sort_clk``
     - Direction, both low for no sort
   * - ``sort_tag[7:0]``
     - out
     - ``sort_clk``
     - Tag of the matching rule, 0 for no sort
   * - ``rd_clk``
     - in
     - 
     - Readout clock, 50 MHz
   * - ``rd_ready``
     - in
     - ``rd_clk``
     - Host accepts a word
   * - ``rd_valid``
     - out
     - ``rd_clk``
     - ``rd_data`` holds a word
   * - ``rd_last``
     - out
     - ``rd_clk``
     - The word is the last of a drain
   * - ``rd_data[15:0]``
     - out
     - ``rd_clk``
     - Drained counter half
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, up to 20 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - Frame select, low active
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - Host to chip, changed on the falling edge
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - Chip to host, launched on the rising edge
   * - ``rst_n``
     - in
     - 
     - Chip reset, low active, asynchronous
   * - ``test_mode``
     - in
     - 
     - Scan test; 0 in use
   * - ``scan_en``
     - in
     - 
     - Scan shift enable; 0 in use
   * - ``scan_in[3:0]``
     - in
     - 
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 
     - Scan chain outputs, 0 in use

The three clocks are asynchronous to each other. In use, ``test_mode`` and ``scan_en`` must be tied low and ``scan_in`` may be left at any level.

Event port
----------

Each event is 32 words on 32 consecutive rising edges of ``ev_clk``, with ``ev_valid`` high on all of them and ``ev_first`` high on the first word only. Word *i* is the reading of detector *i*. The chip samples the port on the rising edge of ``ev_clk``, with inputs valid from 6.5 ns after one edge until 1.5 ns after the next.

An event is accepted when all of the following hold:

- CONTROL.RUN is set, and no counter clear or BIST lock is in force (STATUS.RUNNING is set) at its first word.
- Its first word comes at least 1,024/``LANES`` cycles (512) after the first word of the last accepted event. Dropped events do not restart this interval.
- All 32 words arrive on consecutive edges, and none of words 2 to 32 carries ``ev_first``.

Each event that is not accepted is dropped whole. It gets no sort decision and no histogram hit. The drop is counted as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - First word while STATUS.RUNNING is low
     - Ignored, not counted, also when it is early
   * - First word less than 512 cycles after the last accepted event's
     - EVENTS_EARLY is incremented; the rest of the event is ignored
   * - ``ev_valid`` low before the 32nd word
     - EVENTS_BROKEN is incremented
   * - ``ev_first`` on words 2 to 32
     - EVENTS_BROKEN is incremented, and the marked word starts a new event, which is judged by the same rules
   * - ``ev_valid`` high with ``ev_first`` low outside an event, whether or not RUNNING is set
     - WORDS_STRAY is incremented once for each such word
   * - 32nd word of an accepted event
     - EVENTS_ACCEPTED is incremented

An event whose first word is sampled while RUNNING is set is completed normally even if RUN is cleared during it. Events may therefore be sent back to back every 512 cycles indefinitely, and every second event is sorted when they come at 256-cycle spacing.

Sort port
---------

Every accepted event gives exactly one decision. ``sort_valid`` is high for one cycle, together with ``sort_left``, ``sort_right`` and ``sort_tag``, in the cycle that ends with the rising edge ``SORT_LATENCY`` = 1,024/``LANES`` + 60 (572) cycles after the edge that sampled the event's 32nd word. The figure is the same for every event. Between decisions the four outputs are low. The outputs are launched by ``sort_clk``, which is a forwarded copy of ``ev_clk``, and change no earlier than its rising edge at the pin and are valid 6.0 ns after it, which leaves the receiver 4.0 ns before the next edge.

Decisions follow the order of the events.

Readout port
------------

The readout port is a 16-bit valid/ready stream on ``rd_clk``. A word is transferred on each rising edge at which ``rd_valid`` and ``rd_ready`` are both high. While ``rd_valid`` is high and ``rd_ready`` is low, ``rd_data`` and ``rd_last`` do not change. ``rd_valid`` stays high until its word is transferred, except in a reset. ``rd_ready`` may be held low for any time, and the drain then waits with no word lost. Inputs are valid from 10 ns after one edge until 2 ns after the next. Outputs change no earlier than the edge and are valid 12 ns after it, which leaves the host 8 ns before the next edge.

A drain sends 16,384 words: for bins 0 to 8,191 in order, the low half of the 32-bit counter and then the high half. ``rd_last`` is high on the 16,384th word only. An aborted drain stops without ``rd_last``.

SPI
---

SPI runs in mode 0 (clock idle low, data sampled on the rising edge) at up to 20 MHz. The host changes ``spi_mosi`` on the falling edge, and the chip launches each ``spi_miso`` bit on a rising edge for the host to sample on the next rising edge. Every frame starts with ``spi_cs_n`` falling and is 72 bits long, most significant bit first. Bit 0 is the first rising edge after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Bits
     - Read frame (command 0x03)
     - Write frame (command 0x02)
   * - 0 to 7
     - Command
     - Command
   * - 8 to 23
     - Address
     - Address
   * - 24 to 31
     - Dummy bits
     - Data bits 31 to 24
   * - 32 to 55
     - Data from the chip, bits 31 to 8
     - Data bits 23 to 0
   * - 56 to 63
     - Data from the chip, bits 7 to 0
     - Dummy bits
   * - 64 to 71
     - Status from the chip
     - Status from the chip

For each bit *n* that the chip sends, the chip launches it on rising edge *n* − 1 and the host samples it on rising edge *n*. The chip drives ``spi_miso`` from rising edge 0 until ``spi_cs_n`` rises, and drives 0 where it sends nothing. The enable comes from a register set on rising edge 0, so ``spi_miso`` is not driven when the host samples bit 0, which carries nothing. A write is complete once bit 55 has been sampled. The host may raise ``spi_cs_n`` from half a period after that edge, and the write is still carried out, but it then receives no status. The host must keep ``spi_cs_n`` high for at least 50 ns between frames.

``spi_miso`` is released as soon as ``spi_cs_n`` rises, through the asynchronous clear of its enable register. The host must not sample ``spi_miso`` after raising ``spi_cs_n``. Static timing does not follow the clear to the pad, so no path runs from ``spi_cs_n`` to ``spi_miso``, and the release time is not given.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x01 OK
     - The request was carried out
   * - 0x02 BUSY
     - A memory window access while STATUS.IDLE is low, or a refused command; nothing was done, and the refusal is flagged in FLAGS
   * - 0x03 ERROR
     - Unknown command or address, or a COMMAND write with more than one bit set anywhere in the 32-bit word; nothing was done
   * - 0x00 no response
     - The core did not answer in time: it is in reset, its clock is stopped, or an earlier request is still unanswered

At bit 23 of a read and bit 55 of a write, the chip copies command, address and data into holding registers and hands them to the core. The core answers within 8 SPI periods when its clock runs. Only one request can be outstanding. If the request of an earlier frame is still unanswered, a frame hands over nothing, leaves the holding registers as they are, and returns no response. Such an earlier request is carried out when the core clock runs again, so a write that returned no response may still take effect later. A frame accepts only the answer to its own request. ``rst_n`` clears both sides of the handshake, and no frame is answered while ``rst_n`` is low.

A read returns the register's value in the core cycle in which the request is served, as one 32-bit value.

Register map
------------

Every address holds one 32-bit register. Bits not listed read 0 and ignore writes. Writes to read-only registers are ignored and answered OK. Addresses that are not listed are answered with ERROR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x5CA30002
     - Project code in bits 31 to 8, ``LANES`` in bits 7 to 0
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - Bit 0 RUN; bit 1 CORE_RESET; bit 2 READOUT_RESET
   * - 0x0002
     - STATUS
     - R
     - 
     - See below
   * - 0x0003
     - FLAGS
     - R, write 1 to clear
     - 0
     - See below
   * - 0x0004
     - COMMAND
     - W
     - 
     - Bit 0 SWAP; bit 1 DRAIN; bit 2 BIST. Reads 0.
   * - 0x0005
     - BIST_FAIL
     - R
     - 0
     - One bit per macro, 1 for a failed macro (see Memory BIST). Cleared when BIST is accepted. A macro's bit is set as soon as a fault in it is found.
   * - 0x0008
     - EVENTS_ACCEPTED
     - R
     - 0
     - Accepted events, saturating at 0xFFFFFFFF
   * - 0x0009
     - EVENTS_EARLY
     - R
     - 0
     - Events dropped as early, saturating
   * - 0x000A
     - EVENTS_BROKEN
     - R
     - 0
     - Events dropped as broken, saturating
   * - 0x000B
     - WORDS_STRAY
     - R
     - 0
     - Words outside an event, saturating
   * - 0x0100 + *p*
     - SCALE[*p*], *p* = 0 to 31
     - RW
     - 0
     - Bits 15 to 0 gain; bits 20 to 16 shift; bit 24 log
   * - 0x0120 + *p*
     - OFFSET[*p*]
     - RW
     - 0
     - Bits 23 to 0 offset, two's complement
   * - 0x0140 + *g*
     - ANCESTORS[*g*], *g* = 0 to 31
     - RW
     - 0
     - Bit *h* set when gate *h* is an ancestor of gate *g*
   * - 0x0160 + *r*
     - RULE_REQUIRE[*r*], *r* = 0 to 7
     - RW
     - 0
     - Gates that must be set
   * - 0x0168 + *r*
     - RULE_VETO[*r*]
     - RW
     - 0
     - Gates that must be clear
   * - 0x0170 + *r*
     - RULE_CONTROL[*r*]
     - RW
     - 0
     - Bit 0 enable; bit 1 right (0 for left); bits 15 to 8 tag
   * - 0x0180 + *d*
     - HIST_DESC[*d*], *d* = 0 to 15
     - RW
     - 0
     - Bit 0 enable; bit 1 two-dimensional; bits 6 to 2 parameter x; bits 11 to 7 parameter y; bits 15 to 12 x bits; bits 19 to 16 y bits; bit 20 gate enable; bits 25 to 21 gate
   * - 0x0190 + *d*
     - HIST_BASE[*d*]
     - RW
     - 0
     - Bits 12 to 0 first bin
   * - 0x1000 to 0x11FF
     - Coefficient window
     - RW while IDLE
     - undefined
     - See Memory windows
   * - 0x2000 to 0x21FF
     - Edge window
     - RW while IDLE
     - undefined
     - See Memory windows

Configuration registers may be written at any time, and take effect in the next core cycle. An event is in flight from its first word until its histogram updates have ended. An event in flight during such a write may use either value for each field, so the host should change them only while STATUS.IDLE is set.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Name
     - Set while
   * - 0
     - IDLE
     - RUNNING is low, and no core soft reset, accepted event, histogram update, counter clear or BIST is in progress; a drain may run
   * - 1
     - RUNNING
     - RUN is set, no counter clear is in progress, and no BIST lock is in force; events are accepted
   * - 2
     - CLEARING
     - The counter clear is in progress
   * - 3
     - BIST_BUSY
     - BIST is running
   * - 4
     - DRAIN_BUSY
     - A drain is in progress, until its last word has left the chip
   * - 5
     - ACTIVE_SET
     - 0 while set A takes the updates, 1 for set B
   * - 6
     - IDLE_SET_DRAINED
     - The idle set has been drained completely since it was last active
   * - 7
     - SWAP_PENDING
     - An accepted swap waits for the end of an event's updates
   * - 8
     - BIST_DONE
     - BIST has completed since it was last started. ``rst_n`` and the core soft reset clear BIST_DONE, BIST_PASS and BIST_FAIL.
   * - 9
     - BIST_PASS
     - BIST_DONE is set and BIST_FAIL is 0

.. list-table::
   :header-rows: 1

   * - FLAGS bit
     - Name
     - Set when
   * - 0
     - SWAP_REFUSED
     - A swap was refused
   * - 1
     - DRAIN_REFUSED
     - A drain was refused
   * - 2
     - BIST_REFUSED
     - A BIST start was refused
   * - 3
     - WINDOW_REFUSED
     - A memory window access was refused
   * - 4
     - DRAIN_ABORTED
     - A drain was ended by a soft reset
   * - 5
     - DRAIN_DONE
     - A drain sent its last word
   * - 6
     - SWAP_DONE
     - A swap took effect

A flag that the core sets in the same cycle as the host clears it stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Length
   * - ``rst_n`` low
     - The whole chip, configuration included. Asserted at once, released through a two-flop synchronizer in ``core_clk`` and another in ``rd_clk``. The SPI handshake is released at once, since ``spi_sclk`` runs only in frames, so no frame may start before ``rst_n`` has been high for 100 ns. A frame in progress when ``rst_n`` falls must end before ``rst_n`` rises, and you must treat it as unanswered.
     - At least 100 ns
   * - CONTROL.CORE_RESET
     - Event input, lanes, scaler, gating, sort, histogram engines, drain, BIST, event counters, and the readout FIFO and port. Not the configuration registers or the SPI handshake.
     - 16 core cycles from the first cycle in which the bit reads 1; a write that sets the bit again during the reset starts the 16 cycles again
   * - CONTROL.READOUT_RESET
     - Readout FIFO and port, and the drain in progress
     - 16 core cycles from the first cycle in which the bit reads 1; a write that sets the bit again during the reset starts the 16 cycles again
   * - ``spi_cs_n`` high
     - SPI frame logic, not the holding registers or the handshake
     - At least 50 ns

During each reset, the logic in its scope accepts nothing and transfers nothing. Events are ignored and not counted. The sort port's outputs are low from the first cycle of the core soft reset, and a decision that has not been given by then is dropped. Either soft reset clears ``rd_valid`` and ``rd_last`` at once, without waiting for ``rd_clk``: both are low at the pins no later than 15 ns after the rising edge of ``ev_clk`` that opens the reset's first cycle, at every corner. An ``rd_clk`` edge more than 15 ns after that ``ev_clk`` edge therefore transfers no word. They stay low until the reset has ended and the FIFO has been flushed. SPI requests are answered during the two soft resets, because the register file is outside their scope, and get no response during ``rst_n``.

After ``rst_n`` or a core soft reset ends, the chip clears both counter sets, one counter macro at a time, in 8,192 core cycles (82 us). STATUS.CLEARING is set meanwhile, and events are not accepted. Set A is then active and set B counts as drained. RUNNING follows RUN from the first cycle after the clear.

A core soft reset during BIST stops BIST, with the macros' enables low around the change of A_BIST_EN, before the counter clear begins. A soft reset during a drain aborts it and sets FLAGS.DRAIN_ABORTED, and the idle set then counts as not drained. No word of the aborted drain is transferred after ``rd_valid`` has fallen.

``rd_clk`` must run at 50 MHz while a soft reset is in progress. At other times after ``rst_n`` it may stop, and a drain then waits.

Datapath
--------

Unmixing
~~~~~~~~

The 32 words *x*\ :sub:`i` of an event are unmixed into 32 values

  *u*\ :sub:`j` = (Σ\ :sub:`i` *M*\ :sub:`j,i` · *x*\ :sub:`i`) >> 14

with *x*\ :sub:`i` unsigned 16-bit, *M*\ :sub:`j,i` signed 16-bit (1.0 is 16,384), the sum exact, and >> an arithmetic shift. *u*\ :sub:`j` fits in 24 bits, two's complement.

Scaling
~~~~~~~

Each value becomes a 10-bit channel *c*\ :sub:`j` with the parameters of SCALE[*j*] and OFFSET[*j*]:

1. *s* = *u* + offset, or 0 where that sum is negative. The sum is always below 2\ :sup:`24`.
2. If log is set, *m* = 0 for *s* = 0, else *m* = 32 · *e* + *f*, where *e* is the position of the leading one of *s* (0 to 23) and *f* the five bits after it (zeros fill in beyond bit 0). Otherwise *m* = *s*.
3. *c* = (*m* · gain) >> shift, limited to 1,023.

Gates
~~~~~

Each edge unit holds 64 edge words. A gate is a polygon drawn from edges in any of the units, each edge tagged with its gate and its pair of parameters.

.. list-table::
   :header-rows: 1

   * - Edge word bits
     - Field
   * - 10 to 0
     - *x*\ :sub:`0`, 0 to 1,024
   * - 21 to 11
     - *y*\ :sub:`0`
   * - 32 to 22
     - *x*\ :sub:`1`
   * - 43 to 33
     - *y*\ :sub:`1`
   * - 48 to 44
     - Gate
   * - 53 to 49
     - Parameter on the x axis
   * - 58 to 54
     - Parameter on the y axis
   * - 59
     - Valid

For the point (*p*\ :sub:`x`, *p*\ :sub:`y`) = (*c*\ :sub:`px`, *c*\ :sub:`py`), a valid edge crosses when exactly one of *y*\ :sub:`0` and *y*\ :sub:`1` is greater than *p*\ :sub:`y`, and

  (*p*\ :sub:`x` − *x*\ :sub:`0`)(*y*\ :sub:`1` − *y*\ :sub:`0`) < (*p*\ :sub:`y` − *y*\ :sub:`0`)(*x*\ :sub:`1` − *x*\ :sub:`0`) for *y*\ :sub:`1` > *y*\ :sub:`0`, or with > for *y*\ :sub:`1` < *y*\ :sub:`0`.

That is the crossing of the ray from the point towards +x, tested in 12-bit signed products. Vertices go up to 1,024, so a gate from 0 to 1,024 on both axes contains every channel, both end channels included. Horizontal edges never cross. A gate is inside when an odd number of its edges cross. Its mask bit is its inside bit and the inside bit of every gate set in ANCESTORS[*g*].

Sorting
~~~~~~~

The first enabled rule *r*, in order 0 to 7, whose RULE_REQUIRE gates are all set in the mask and whose RULE_VETO gates are all clear, gives the decision: ``sort_right`` if its right bit is set, else ``sort_left``, and its tag. With no match, ``sort_valid`` comes with both directions low and a tag of 0.

Histograms
~~~~~~~~~~

Each enabled descriptor whose gate enable is clear, or whose gate is set in the mask, adds one count to one bin. With *kx* the x bits (0 to 10) and *ky* the y bits:

- one-dimensional: bin = base + (*c*\ :sub:`x` >> (10 − *kx*))
- two-dimensional: bin = base + ((*c*\ :sub:`y` >> (10 − *ky*)) << *kx*) + (*c*\ :sub:`x` >> (10 − *kx*)), with *kx* and *ky* up to 6

taken modulo 8,192. Values of *kx* or *ky* above these limits give undefined bins. Counters are 32 bits and stop at 0xFFFFFFFF. Hits of two descriptors on one bin in one event both count.

Counter sets and drain
~~~~~~~~~~~~~~~~~~~~~~

All hits of one event go to the active set. COMMAND.DRAIN starts a drain of the idle set, which sends every counter and clears it. COMMAND.SWAP makes the idle set active and the active set idle.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - DRAIN while no drain, counter clear, BIST or soft reset is in progress
     - Accepted; STATUS.DRAIN_BUSY is set until the last word has been transferred, then FLAGS.DRAIN_DONE and STATUS.IDLE_SET_DRAINED are set
   * - DRAIN during a drain, a counter clear, BIST or either soft reset
     - Refused: BUSY, FLAGS.DRAIN_REFUSED
   * - SWAP with the idle set drained and no drain, counter clear, BIST, core soft reset or pending swap
     - Accepted; SWAP_PENDING until the updates of the event in progress have ended, then the sets change and FLAGS.SWAP_DONE is set
   * - SWAP otherwise, a swap during a drain or the core soft reset included
     - Refused: BUSY, FLAGS.SWAP_REFUSED
   * - BIST while STATUS.IDLE is set and no drain is in progress
     - Accepted; see Memory BIST
   * - BIST otherwise
     - Refused: BUSY, FLAGS.BIST_REFUSED

A DRAIN accepted while a swap is pending starts once the swap has taken effect and drains the set that the swap makes idle. A core soft reset cancels a pending swap, and SWAP_DONE is not set.

An event whose decision leaves the sort port before the swap's SPI frame reaches bit 55 counts in the old set, and one whose decision leaves more than 1,024/``LANES`` cycles after that edge counts in the new set. For the one event between them, either set is possible.

Two hits on one counter, in one event or in consecutive events, are both counted.

Memory windows
--------------

The coefficient and edge memories are read and written in 32-bit halves, only while STATUS.IDLE is set. At other times an access is refused with BUSY and FLAGS.WINDOW_REFUSED, and the memory is not touched.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x1000 + 32 · *k* + *i*, *k* = 0 to 15, *i* = 0 to 31
     - *M*\ :sub:`2k,i` in bits 15 to 0 and *M*\ :sub:`2k+1,i` in bits 31 to 16
   * - 0x2000 + 128 · *n* + 2 · *e* + *h*
     - Half *h* (0 for bits 31 to 0) of edge word *e* (0 to 63) of edge unit *n* (0 to 3)

The memories keep their contents through every reset but lose them in BIST.

Memory BIST
-----------

COMMAND.BIST runs March C- on all 13 macros through their BIST ports: the coefficient macro and the four edge macros together, then the counter macros two at a time (A0 and B0, A1 and B1, and so on), with one access in every four core cycles, so that BIST draws no more power than the workload. It takes 4 · 10 · (1,024/``LANES`` + 4 · 1,024) + 41 core cycles (184,361, or 1.84 ms). BIST_FAIL bit 0 is the coefficient macro, bits 1 to 4 the edge macros, and bits 5 to 12 the counter macros A0, B0, A1, B1, A2, B2, A3 and B3.

From the accepted start until the counter clear that follows BIST has ended, RUNNING is low whatever RUN says, and drains and swaps are refused. After BIST the counter sets are cleared as after a reset, so set A is then active and set B counts as drained. The coefficient and edge memories must then be loaded again.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Event time
     - 1,024/``LANES`` = 512 cycles
   * - Sort latency from the last word
     - 1,024/``LANES`` + 60 = 572 cycles
   * - IDLE after RUN falls, with no clear or BIST in progress
     - at most 1,024/``LANES`` + 160 = 672 cycles
   * - Drain
     - 16,384 ``rd_clk`` cycles with ``rd_ready`` high from its first word, which reaches the port within 64 ``rd_clk`` cycles of the DRAIN frame's bit 55 or of the end of a pending swap
   * - Counter clear
     - 8,192 core cycles
