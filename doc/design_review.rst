SCAMPI-SRT design review
========================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Ten faults were shown, each with a failing case, and the plan was corrected for every one. The interface specification was then reviewed in the same way, and five more cases were shown and fixed. Cycle numbers count from the edge that samples an event's last word at the pins, at the two lanes that the trial synthesis chose.

Plan review
-----------

Every testbench run named in the tables passed in sign-off's bench check on commit 45dd3b3. The hold runs of R7 and R8 were made on the clock-tree database of commit 6964177, and their figures are in the clock tree run record. The power run of R6 was made on the placed netlist and is given under finding L5. The runs on the final netlist of the first chip belong to the whole sign-off run of commit 3005810, recorded in the first sign-off run record. The floorplan check (R9) runs in CI and passed on the placed design of commit b4728b2.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With events back to back and a single parameter set, the next event's first two parameters overwrite it in cycles 523 and 524, while this event's edge scan reads it until cycle 561. Gates and histograms then use the wrong event's values.
     - high
     - The scaler fills a staging set, which is copied whole into a held set at ``PARAMS_CYCLE``. Only the held set feeds the edge units and address generators, and it stays unchanged for one event time.
     - ``+test=workload``
   * - R2
     - The host raises CS_N half a period after a write's last bit at 20 MHz, and CS_N clears the frame logic before the core has taken the address and data. A read can also take a stale acknowledge after ``rst_n`` or with the core clock stopped.
     - medium
     - Command, address and data go into holding registers that neither CS_N nor a reset clears. Request and acknowledge are toggles, and a frame accepts only the answer to its own request, else it returns no response.
     - ``+test=spi``, ``+test=reset_chip``
   * - R3
     - A coefficient window read while events flow is never served, because that macro is read every cycle, and an edge window read waits up to 640 ns behind a scan. A write just after RUN falls collides with an edge scan on a single-port macro.
     - medium
     - STATUS.IDLE is set only once RUN is low and the pipeline, updates, clear and BIST are quiet. Window accesses are served only while IDLE is set, and others are refused with BUSY and flagged.
     - ``+test=windows``
   * - R4
     - A BIST start while RUN is set raises A_BIST_EN with A_MEN high on the neighbouring cycles, which the kit's datasheet forbids, and the macros then serve BIST patterns to the datapath and drain.
     - medium
     - BIST starts only while IDLE is set and no drain runs. A_BIST_EN comes from a flop at the macro, with both enables low around each change, and A_CLK and A_BIST_CLK share a net. The counters are cleared after BIST, and the coefficients and edges must be loaded again.
     - ``+test=bist`` on RTL and on the final netlist
   * - R5
     - A core soft reset during a drain resets the drain but not the readout FIFO, so ``rd_valid`` stays high for stale words and the stream never ends with ``rd_last``. A flop behind a closed clock gate also misses a synchronous reset.
     - medium
     - The core soft reset also resets the readout path, every clock gate in its scope is held open while it is asserted, and an aborted drain is flagged.
     - ``+test=reset_core``, ``+test=reset_readout``
   * - R6
     - The counter clear after reset writes all eight counter macros every cycle, 8 · 110.9 pJ · 100 MHz = 89 mW of SRAM power, about 2.7 times the workload and beyond the grid's 1.25 times margin. BIST on all 13 macros at once is similar.
     - medium
     - The clear writes one macro at a time (82 us), and BIST tests at most two counter macros at a time.
     - power run on the clear and on BIST, compared with the workload
   * - R7
     - SRAM input hold at the slow corner is 1.0 to 1.07 ns on A_DIN, A_BM and the BIST data and mask pins, not the 0.85 to 0.93 ns of A_ADDR. A clock lead sized from A_ADDR leaves 1,664 pins about 0.1 ns short.
     - medium
     - The SRAM clock lead is sized from the data and mask pins plus OCV, about 0.8 ns at the slow corner and 0.35 ns at the fast one.
     - hold timing run of the first full layout pass, with the count of hold buffers at SRAM inputs
   * - R8
     - Event port hold at the slow corner allows the capture clock to lag its pad path by at most 1.73 ns, but the tree puts the port registers at 1.8 ns or more, so hold fails by 0.4 to 0.7 ns on all 19 inputs.
     - medium
     - The window is budgeted at both corners, and each event input carries a fixed delay ahead of its capture flop, which setup affords with about 3 ns to spare.
     - event port timing run of the first full layout pass at both corners
   * - R9
     - Three macros abreast (coefficient, set A and set B) take 2,353 um of a 2.46 mm core and leave about 107 um for gaps where the 40 um halos alone need 160 um. The case holds for the four-lane 256x64 coefficient macro. At two lanes the 512x32 macro is 416.6 um wide, and three abreast would leave about 600 um of a core near 2.59 mm.
     - medium
     - The coefficient macro moves to the south-west corner, facing the lanes, and no more than two macros stand side by side. The placement is kept at two lanes.
     - floorplan check in CI
   * - R10
     - The choice of lane count flips on bookkeeping. Four lanes is nearer 32,000 cells with about 3,000 tie cells counted, and two lanes is nearer after another 1,000 buffers.
     - medium
     - The count is the synthesized cells without buffers and tie cells (``logic_cells``), taken at both lane counts, and the nearer to 32,000 is chosen. The trial synthesis gave 62,133 at four lanes and 58,022 at two on the RTL as placed (68,887 and 64,346 on an earlier register file), so ``LANES`` is 2. Both counts are close to twice the estimate, because the kit has no full-adder cell and every adder and multiplier bit costs several gates.
     - trial synthesis run record in ``runs/``

Interface review
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Outcome in this design
     - Test or run
   * - 1
     - With vertices of 10 bits and a strict crossing rule, a point in channel 1,023 is never left of an edge or below a vertex, so no polygon gate can contain both end channels.
     - high
     - Vertices run from 0 to 1,024 in 11 bits and the products take 12-bit signed factors, so the square from 0 to 1,024 contains channels 0 and 1,023 on both axes.
     - ``+test=cases`` (geometry case)
   * - 2
     - After one unanswered SPI request, a toggle handshake can take the earlier request's stale answer as its own, or overwrite the holding registers while the core reads them and serve a torn command.
     - high
     - While a request is unanswered, a frame leaves the toggle and the holding registers alone and returns no response. A frame accepts only the answer to its own request, and ``rst_n`` clears both toggles.
     - ``+test=spi``, ``+test=reset_chip``
   * - 3
     - BIST checked for IDLE only at its start, so RUN, a drain, a swap or a soft reset could break in while it ran.
     - medium
     - The BIST lock makes RUN ineffective and refuses drains and swaps from the accepted start until the following clear ends. A core soft reset stops BIST, with the enables low around the change of A_BIST_EN, before its clear.
     - ``+test=bist``
   * - 4
     - The minimum event spacing did not say whether dropped events count. If an early event restarted the interval, a stream at 256-cycle spacing would drop every event after the first and sorting would stop.
     - high
     - The spacing is measured from the first word of the last accepted event, so at 256-cycle spacing every second event is sorted.
     - ``+test=events``
   * - 5
     - The IDLE limit of 1,024/``LANES`` + 100 cycles (612) after RUN falls was shorter than the pipeline and sixteen hits on one bank need, about 634 cycles for an event that started just before RUN fell.
     - medium
     - The limit is 1,024/``LANES`` + 160 (672) cycles with no clear or BIST in progress.
     - ``+test=windows``
   * - 6
     - The plan's 64-bit SPI frames had no place for the answer code that the plan itself called for, so a host could not tell a refused or unanswered request from a served one.
     - high
     - Every frame ends with a status byte (OK, BUSY, ERROR or no response) and is 72 bits long, with write data in bits 24 to 55.
     - ``+test=spi``

Findings of the first layout pass
---------------------------------

The first pass through clock trees, routing and sign-off showed these faults in the plan or in the flow. Each is listed with the run that showed it. Figures marked as estimates rest on the kit's typical SRAM models and on parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The built tree reaches the event capture flops 3.7 to 4.1 ns after ``ev_clk`` at the slow corner, about twice the plan's figure, so one or two delay cells on each event input leave hold failing by about 0.9 ns.
     - medium
     - The flow adds delay cells to all 18 event inputs alike until event hold is met at both corners, which takes four ``sg13g2_dlygate4sd3_1``. Setup keeps 2.45 ns.
     - ``report_clocks`` after the tree, one corner a session
   * - L2
     - A counter macro is clocked behind its set's clock gate, on the gate's own subtree, so moving its clock pin up that subtree gives only 0.24 to 0.37 ns of lead.
     - medium
     - Each counter macro gets its own copy of its set's clock gate at its clock pin, whose clock input moves up the core tree.
     - ``report_clocks``, SRAM leads and hold buffers at SRAM inputs
   * - L3
     - ``sort_clk`` leaves through its clock gate from the same tree as the sort registers and reaches its pad first, so sort output hold fails by 0.47 ns at the slow corner and 0.52 ns at the fast one. A session with both corners loaded reads -4.7 ns, because the generated clock's latency mixes the corners, and its hold repair would add about 4.7 ns to each output.
     - medium
     - Two delay cells behind each sort register, added by the ECO after routing. The flow's two-corner repair leaves the sort port's hold alone.
     - ``report_clocks`` on the final chip, sign-off's slack check
   * - L4
     - ``rst_n`` clears the SPI handshake in ``spi_clk`` without a synchronizer, which ``spi_clk`` cannot have because it runs only during frames. A frame that starts while ``rst_n`` rises can leave the toggles unequal.
     - low
     - The interface requires ``rst_n`` to be high for 100 ns before a frame starts, and sign-off lists the crossing with that reason.
     - sign-off's crossings check
   * - L5
     - BIST on two counter macros at a time draws 45.8 mW against the workload's 25.1 mW (estimate, placed netlist, typical corner, core supply), 1.82 times, because each macro under BIST is accessed every cycle, and 75.0 mW against 55.9 mW (1.34 times) on the final netlist of the first chip. The counter clear draws 0.98 and 0.94 times.
     - medium
     - BIST makes one access in every four core cycles (commit ac3ffd0) and takes 184,361 cycles. On the clock-tree netlist of the second floorplan it draws 47.7 mW against the workload's 54.0 mW, 0.88 times (estimate, placement parasitics, typical corner).
     - ``make power-windows``
   * - L6
     - Detailed routing leaves 694 shorts and spacing markers after eight passes, and 2,840 once the antenna repair has routed again three times, all over the pin side of the edge macros E2 and E3. The TopMetal1 tracks of the technology LEF stand 2.28 um apart for a layer of 1.64 um width and spacing, so wires on next tracks always break the rule, and the router puts Metal4 wires and vias between the macros' Metal4 supply pins under the Metal5 macro grid.
     - medium
     - TopMetal1 tracks at 3.28 um, Metal4 blocked over the edge macros, antenna repair only after global routing with a 30% margin. Global routing of the second floorplan reaches 0 overflow, and its detailed routing leaves 4 markers after eight passes, none over the edge macros, and 76 antenna nets that the ECO must repair.
     - detailed routing report, sign-off's routing check
   * - L7
     - The first chip reaches detailed routing with slew and capacitance misses on long wires, because global routing skipped the flow's repair, and its ECO cannot buffer the worst drivers on the routed database. Setup stays at -4.902 ns after the ECO.
     - high
     - Repair on global routing's wires (second floorplan: setup -0.743 ns on three endpoints, 57 slew misses at global routing).
     - sign-off's slack and electrical checks
   * - L8
     - The ECO's setup repair, with both corners loaded, turned the sort output delay cells into ``sg13g2_buf_1`` and ``sg13g2_buf_8``, so sort output hold stays at -1.142 ns slow and -0.965 ns fast.
     - medium
     - The delay cells are held with ``set_dont_touch`` once inserted. Not run yet.
     - ``report_clocks`` on the final chip, sign-off's slack check
   * - L9
     - A core sized from the synthesized area reaches 58.0% utilization after the tree, the repairs and the ECO, 1.29 times the cell area that the floorplan counted.
     - medium
     - The floorplan sizes the core for 1.30 times that area, a core of 2,704 um and a die of 3,426 um, and the floorplan check holds the final chip to 53% within 2 points.
     - ``make check-floorplan-final``

Findings of closure
-------------------

These came up while the second floorplan was taken towards sign-off. The runs that show them are named in each row.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Equivalence finds no partner for the clock gate copies that the layout put at each counter macro's clock pin, and fails on the 16 macro clock inputs behind them (first chip, ``make signoff`` on commit 3005810). The copies were latches added after synthesis, so the synthesized netlist has nothing to match them with.
     - medium
     - Each counter macro has a clock gate of its own in the RTL (``u_macro_gate``, commit ce88283), with the enable of its set's gate, and the clock script moves that gate up the tree instead of a copy. Synthesis keeps the eight gates apart.
     - sign-off's equiv check: 6 of 6 items pass on run F's final chip
   * - C2
     - ``spi_cs_n`` reached the MISO pad's enable through logic, and the path from pin to pin missed its 6 ns budget by 0.743 ns at global routing (run C).
     - medium
     - The enable comes from a register set on the frame's first rising edge and cleared by ``spi_cs_n`` high (commit ce88283), so no timed path runs from ``spi_cs_n`` to ``spi_miso``. The interface and the bench follow it: ``spi_miso`` floats at bit 0.
     - ``make bench``, sign-off's slack check
   * - C3
     - In shift, ``scan_clk`` drives the core, readout and SPI trees, whose mean insertion delays were 4.0, 1.9 and 2.5 ns at the slow corner (run C), so hold missed by up to 1.875 ns between them, and removal from ``rst_n`` by 1.737 ns (first chip).
     - high
     - ``clock_balance.tcl`` adds buffers at the readout and SPI roots until their means meet the core's (3.913 ns, 3.913 ns and 3.876 ns on the tree of commit ce88283), ``shift_hold.tcl`` repairs hold with the shift constraints after the tree, and ``rst_n`` is held high through shift by case analysis, as the specification now says.
     - ``make cts`` reports, sign-off's slack check in ``shift``: on run G3's final chip shift hold passes at both corners (+0.056 ns slow, +0.001 ns fast) and ``scan_clk`` port skew passes; run F missed shift hold by 0.001 ns at the fast corner
   * - C4
     - The tree leaves some registers on branch wires up to 1.3 mm long, so their clock pins see up to 0.73 ns of slew at the slow corner, 140 pins over 150 ps (tree of commit ce88283). The first chip had 111 pins over 150 ps at the typical corner.
     - medium
     - ``clock_slew.tcl`` moves each such register to a near leaf of its own tree or buffers it beside the register (commit 82e3c86). Tried on the tree of commit ce88283, it left 58 pins over 0.12 ns at the slow corner, the worst a counter macro's read flops behind their gate.
     - ``report_clocks`` on each tree, sign-off's clocks check: on run G3's final chip no pin over 150 ps at the typical corner, after the final ECO gave 21 register clock pins a buffer each (commit 681a3f9); run F had 5 pins, worst 183 ps
   * - C5
     - The worst ``core_clk`` port register of the first chip was a counter macro's read flop, 1.609 ns after the port registers' mean. It was the first flop of a scan chain, which makes it a port register of ``scan_in``, and it sat behind the macro's clock gate.
     - medium
     - Each chain now starts on an ungated flop of its first clock root near its ``scan_in`` pad (commit ce88283).
     - sign-off's clocks check: port skew passes on run G3's final chip; on run F the worst ``core_clk`` port register was ``u_hist_bank1.modify_half``, 1.137 ns after the mean at the slow corner
   * - C6
     - Shift inputs may change at the clock edge (minimum input delay 0, as sign-off requires), so hold repair in shift put 2.7 ns more behind each event input, and the event port then missed setup in ``func`` by 0.545 ns at the slow corner (tree of commit 82e3c86).
     - medium
     - With ``scan_en`` high every flop takes its scan input and every clock gate is open, and ``test_mode`` holds the SRAMs disabled and takes the SPI clear from ``rst_n``, so no functional input reaches a sampled pin in shift. ``shift.sdc`` leaves their hold untimed (``set_false_path -hold``) and keeps their setup bound.
     - sign-off's exceptions and slack checks in ``shift``
   * - C7
     - The four edge macros stood in two facing rows in the north strip. Each edge unit's read flops sat between the rows and the rest of the unit below them, so every gated edge tree crossed the row of E2 and E3. On global routing's wires one subtree arrived 2.5 ns later than the tree builder had estimated, and hold repair at global routing stopped with a congestion error (run D).
     - high
     - E0 and E1 stand in R0 along the north edge and E2 and E3 in MX along the south edge, each facing its own unit with no macro between (commit 21d375f). The coefficient macro moves to the west edge in the spine's row, so that no line across the core meets more than two macros (commit 061f866).
     - ``make grt`` and ``make grt-reports``, runs E and F (run record "Closure, runs E and F")
   * - C8
     - The kit's DRC deck, run flat, had not finished two of its rule groups after 180 minutes on the first chip. Its 527,417 narrow fill cells butt Activ against each row's substrate tie, so the deck merged row-long polygons of up to 19,524 vertices and tested every piece against them (DRC run time record).
     - high
     - The flow places the widest fill cells first (commit 13b7d51). On the first chip's GDS with its fill cells replaced so, every group finished within 109 minutes.
     - sign-off's drc check on run F's chip: every rule group finished, the slowest in about 145 minutes, with no counted marker
   * - C9
     - The metal fill tiles left the logic almost bare, because the free area there lies in strips 1 to 4 um wide between wires. Metal2 missed its global density (26.42% against 35%) and Metal2 to Metal5 their local density in 45 windows of 800 um on the first chip (metal fill record).
     - medium
     - Tiles lie along each layer's routing direction, and a second pass cuts pieces from the free area at the kit's filler limits, to a target share per bin (commit 7c234d0). The kit's density deck then finds no Metal1 to Metal5 marker on the first chip's GDS.
     - sign-off's drc check with the density rules on run F's chip: no marker
   * - C10
     - In shift, the bound of 10 ns on the functional inputs counted their input delay of 10 ns, so no path from them could meet it (-4.867 ns on 71 endpoints at placement, run E). In the ECO, the same bound stayed in force after the switch to the functional mode and read -21.454 ns on the SPI inputs (run F).
     - medium
     - The functional inputs have no input delay in shift (commit c030aff), and the ECO removes the shift exceptions and the case analysis on ``rst_n`` before its functional repair (commit 0351bfe).
     - ``make early`` and ``make place-timing`` (run F, shift setup +5.709 ns); a test session on run F's routed database
   * - C11
     - The flow's estimates read the platform's wire and via RC, which lie below what sign-off extracts from this chip. On run F's routed chip sign-off's typical wire capacitance was 1.152 times what the platform's layer values give for the same routed lengths, 1.29 times at the slow corner, and each single cut has 20 ohm against the platform's 2. Global routing showed 103 slew misses and setup -0.372 ns, and the extracted chip 1,062 and -3.652 ns.
     - high
     - ``flow/set_rc.tcl`` (commit 400194a) gives every stage the platform's capacitance scaled by the measured ratio for each corner, the kit's sheet resistance for each routing layer and sign-off's cut resistances.
     - run G from placement to global routing (setup +0.051 ns after global routing's own repair, -0.782 ns in a session of its own), detailed routing in progress (run record "Closure, run F's ECO, finish and sign-off")
   * - C12
     - The forwarded ``sort_clk`` leaves its clock gate on a branch of its own, 1.36 ns after the sort registers' clock at the fast corner on run F's final chip, so the two delay cells behind each sort register leave sort output hold at -1.151 to -1.256 ns at every corner.
     - high
     - Open at its cause: the gate has to hang on the sort registers' leaf of the tree, so that the forwarded clock and the data leave together, and the delay cells then cover the pads' difference. A script that moves the gate onto that leaf after the tree ran once on run G's tree (run H, stopped before it was timed). On run G the tree happens to bring the gate's leaf to the sort registers' time (1.434 against 1.465 ns at the fast corner).
     - sign-off's slack check on run G: sort output hold passes at every corner, by +0.076 ns at the fast corner (run record "Closure, run G's sign-off and its final ECO"). Since commit 5e6b7cf the tree stage's sort clock step hangs the gate on the sort registers' leaf nearest the ``sort_clk`` pad after the balancing (review finding T10), and the final chip's sign-off is still to run
   * - C13
     - The core reset leaves its synchronizer through two hold delay cells and a tree of weak buffers from placement, one ``sg13g2_buf_1`` driving 604 fF; recovery misses by 1.781 ns on 686 registers at the slow corner on run F's final chip.
     - high
     - With the measured RC (C11) the placement's repair sized the reset net's buffers for the loads that the chip has, and recovery passes on run G by 1.725 ns at the slow corner. The reset net still has no buffer tree of its own. Since commit c5a6172 each synchronized reset (``core_clk`` and ``rd_clk``) gets a buffer tree of its own before the clock tree (``flow/reset_tree.tcl``), which finds the nets by structure from the synchronizers through the test mux: on release 1.1's placement 668 and 12 buffers, fanout 8, worst slew 0.249 and 0.263 ns, and recovery +4.796 ns slow and removal +1.211 ns fast with ideal clocks, against +2.761 and +0.567 ns before (estimates).
     - sign-off's slack check (recovery) on run G; run J3's tree stage; the final chip's sign-off is still to run
   * - C14
     - On the routed database, the ECO's setup repair stopped with GRT-0703 when it removed a buffer, and its hold repair with RSZ-3009 at a driver whose loads were all held. The sort delay cells, held with ``set_dont_touch``, kept their supply pins on no net, because ``global_connect`` leaves held cells alone (sign-off's grid check on run F).
     - medium
     - The setup repair skips buffer removal and the shift cells are freed before the functional hold repair (commit 67f6800); the delay cells are joined to the supplies before they are held, and ``make eco-connect`` does the same on an ECO database (commit 1c36ef3).
     - ``make eco`` on run F; sign-off's grid check on run F (11 of 11 items)
   * - C15
     - With both corners loaded, the forwarded ``sort_clk`` mixes their latencies for setup as well as for hold. Run G's ECO read its last 11 setup misses at -0.875 ns, and they were the 11 sort outputs, which sign-off, one corner at a time, finds met by 2.840 ns; a session with three corners read ``sort_valid`` at -0.99 ns.
     - medium
     - The final ECO leaves the sort outputs to sign-off for setup and hold (``flow/eco_final.tcl``, commit c1003f3). The timing ECO still repairs their setup with both corners loaded. Fixed at its cause since commit c5a6172: with several corners loaded the tool gives the generated ``sort_clk`` one source latency for all of them, the latest for hold and the earliest for setup, so both ECOs delete it and time the sort port by data checks from the ``sort_clk`` pin (``flow/sort_port.tcl``), which follow ``core_clk`` to that pin in each corner.
     - the final ECO's report against sign-off's on run G: +0.188 ns in both; ``make sort-port-check`` on run G4's final chip: 66 slacks at three corners in one session equal to those of one-corner sessions (worst difference 0.0000 ns), and its fault target finds all 66 off by up to 4.212 ns without the data checks
   * - C16
     - After the timing ECO, sign-off still found one hold endpoint at -0.009 ns, one net of 2.7 mm with five loads over their slew limit, and nine register clock pins over 150 ps at the typical corner (run G). The first final ECO named its branch buffers and their nets alike, and sign-off then found two nets without parasitics; its hold margin of 0.03 ns left the same endpoint at -0.009 ns once routed (run G2).
     - medium
     - ``make eco-final`` mends each class on the routed database with sign-off's parasitics of the chip: a buffer beside each register clock pin over 140 ps at the slow corner, branch buffers halfway to each group of failing loads, and hold repair with a 0.08 ns margin; nets and buffers have names of their own (commit 681a3f9).
     - sign-off's whole run on run G3: parasitics, electrical, slack (hold +0.001 ns at the fast corner) and clocks pass
   * - C17
     - The gate-level power bench measures no test. In the Verilator build of the power wrapper on the final netlist the bench's test processes never start, so each window holds the idle chip; the RTL build of the same wrapper with the same options runs them (runs F and G).
     - medium
     - The cause is the Verilator release on the machine: for a trigger in the upper half of a 64-bit trigger word, the generated code tests the wrong bit when a process suspends, and the bench's dispatcher wrote ``test_go`` and waited on it in the same step, so the tests' wake-up was lost. The dispatcher now yields once before it waits (commit 50669da), and ``make power-windows`` fails when a test has printed nothing before its window opens (commit e5d3c31).
     - ``make power-windows`` on run G3: all three windows with their traffic, clear 0.95 and BIST 0.88 times the workload's power (estimates)
   * - C18
     - The bench's ``spi`` test assumed the chip's power-up counter sets. Run after a test that swapped, it expected set A active and failed. Run first, its swap left the idle set undrained, so the next test's swap was refused (``windows: SWAP answered 02``), and ``windows`` then drained the other set and checked none of its 13 events (0 counts). ``+test=spi,windows``, ``windows,spi`` and ``reset_core,spi`` failed on the RTL, and six more orders with ``spi`` did too. The chip answered as the interface specifies in every case.
     - medium
     - ``spi`` ends the drains that earlier tests left running before it swaps, expects ACTIVE_SET from the bench's own count of swaps, and leaves a drain of the set that its swap makes idle running behind the next test (commit 97c457c). No check is weakened.
     - the three orders and six more pass on the RTL, every test passes alone, and sign-off's seven runs pass; in ``spi,windows`` the windows drain now checks 208 counts; an inverted ACTIVE_SET expectation, a missing SWAP_DONE and a wrong drain epoch each fail in those runs (scratch copies of the bench, not committed)
   * - C19
     - The reset tests assumed the chip's power-up state. After another test in the same simulation, 33 of 48 orders failed on the RTL: the earlier test's queued drains made the reset test's swap and drain refused and its words arrive outside any drain the bench knew (watchdog), rules left enabled by ``spi`` needed gates that the unloaded edge memory lacks, ``reset_core`` and ``reset_readout`` checked the aborted drain against set A's epoch, and the event port monitor stopped predicting stray words in a capture window, although the chip counts them there too. The chip answered as the interface specifies in every case.
     - medium
     - Each reset test first finishes the drains that the earlier test left running, with their checks, disables the earlier test's rules and clears RUN, and takes the epochs of the sets it drains from the bench's own swap count. The monitor predicts stray words in capture windows too. No check is weakened.
     - the 48 orders of a reset test after each other test, each reset test alone, ``reset_all`` after each test with seeds 1 to 14, and three longer chains pass on the RTL; sign-off's bench, mutants (survivors 22, 24, 25 and 109) and coverage pass on the changed bench
   * - C20
     - Run J6's tapeout GDS failed rule M1Fil.h in one 800 um window: Metal1 and its fill covered 24.834% of the window from (400, 400) to (1200, 1200) um, against 25%. With windows at 100 um steps the smallest was 23.203%, and the chip's Metal1 was 35.15% against the 35% of M1.j. The fill kept every cell whole, and the filler cells that take much of the rows in sparse logic carry only their rails.
     - high
     - The Metal1 fill also enters the filler cells between their rails, 0.42 um off the rails and 1.0 um off the cells beside them (commit 3a67e6c). On run J6's routed GDS it placed 0.531 mm2 of gap pieces in place of 0.022 mm2; the smallest window read 33.589% and the chip 39.51%.
     - sign-off's drc check on run J6's database with the new fill: 3 of 3 items passed, in a whole run that ended SIGNOFF PASS (run record "Release 1.2: clock tree rebuilt")
   * - C21
     - Run K1's whole sign-off failed the clocks check on one port register: the first flop of scan chain 1 (``u_hist_bank1.modify_half``) at 0.578 ns from core_clk's mean at the slow corner, against 0.5 ns. The ``func`` constraints give ``scan_in`` an input delay on ``core_clk``, so the four chain heads count among its 33 port registers, and neither the tree stage nor ``make cts-reports`` looked at them.
     - high
     - The final ECO moves every port register more than 0.40 ns from its clock's mean, by sign-off's own latency measure, to the nearest leaf of the same tree within 250 um near the mean (``flow/eco_final.tcl``, ``flow/port_registers.tcl``, commit a80d478); ``make cts-reports`` reports the chain heads. The tree stage still does not balance them.
     - sign-off's clocks check on run K2: 16 of 16 items, core_clk's port registers within 0.396 ns of the mean at the slow corner, in a whole run that ended SIGNOFF PASS (run record "Release 1.3: RTL repairs")

Findings on the RTL of release 1.2
----------------------------------

These three faults of the RTL of release 1.2 (commit f47da0a) show at the pins from legal inputs, at two lanes and in the same way at four. Each row's test fails on that RTL and passes on commit 6e659ca, which repairs it, in sign-off's bench check on commit 3510351.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A HIST_DESC write served while an event's bins are formed puts the hit in a bin that neither value gives. HIST_DESC[0] one-dimensional on parameter 0 with 4 x bits and c0 = 1,023 (bin B + 15), rewritten to 0 x bits (B + 0) in cycle 527, 528 or 529, counts in B + 1, B + 3 or B + 7. A parameter moved from 31 to 0 in any of the 31 scan cycles counts in bin 0, a value that no channel of the event has. The generators compared the parameter numbers with the scan index and read the bit counts in each shift cycle.
     - high
     - Each event forms its bins from one copy of every descriptor's dimension, parameters and bit counts, taken through a clock gate in the cycle of params_strobe. The base, the enable and the gate are each read in a single cycle, and every other configuration field (scale, offset, ancestors and rules) is read once for each event.
     - bench ``+test=descriptors``
   * - F2
     - A DRAIN served during the readout soft reset is answered OK and never carried out: no word leaves, DRAIN_BUSY stays clear and FLAGS stays 0, so a host waits for ``rd_last`` for ever. The register file accepted the drain, and the histogram unit dropped its start during either soft reset.
     - high
     - The register file refuses a DRAIN during the readout soft reset with BUSY and DRAIN_REFUSED, which the histogram unit's guard then never overrides. A SWAP there is still accepted.
     - bench ``+test=reset_readout``
   * - F3
     - COMMAND = 0x80000001 with STATUS.IDLE set and set B drained is answered OK and carries out the SWAP, because only pairs among bits 2 to 0 counted as more than one bit.
     - medium
     - More than one bit set anywhere in the 32-bit word is an ERROR, and nothing is done.
     - bench ``+test=bist,spi,drain,cases,windows,events +sram_fault_bist=2`` (``spi``)
   * - F4
     - After either soft reset starts, the readout port transfers 3 or 4 more words of the aborted drain, because the read side learns of the reset only through the flush request, a level one core cycle after the reset bit, behind a two-flop synchronizer in ``rd_clk``. The sort port registers take the core soft reset one cycle late, so a decision can be shown in the reset's first cycle.
     - high
     - Either soft reset bit, with ``rst_n``, asserts a reset of the readout port's own, which clears ``rd_valid`` and ``rd_last`` at once and is released through a two-flop reset synchronizer in ``rd_clk``. The sort port registers also clear on the CONTROL write that starts the core soft reset.
     - bench ``+test=reset_readout,reset_ports`` (``reset_ports``), ``make readout-reset-bound``

Clock tree plan review
----------------------

The clock tree plan in the specification's clocking section was reviewed before the tree was built, by working concrete cases through it with the kit's Liberty tables: the event port's capture window at both corners, a gated histogram bank far from the root, a counter macro with its driving registers, and scan shift across the three trees. Fourteen findings were shown, each with its failing case, and the plan was corrected. Run J is the flow of commit c5a6172 through the tree stage and global routing on release 1.1's placement (run record "Clock tree rebuilt"); runs J2 and later are recorded there too.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The event port's hold budget took about 0.6 ns for the pad's input cell on both edges. The cell rises in 0.13 ns and falls in 0.68 to 0.82 ns at the slow corner, so with OCV on the whole capture latency a rising input with three delay cells missed hold by 0.02 ns, and by 0.34 ns at a capture register 300 ps after the mean.
     - high
     - The plan budgets each edge with OCV and expects four cells (hold about +0.5 ns, setup about +2.5 ns). The flow still adds one cell at a time until hold is met at both corners with 0.1 ns to spare.
     - run J3's tree stage (``make cts-reports``, run record "Clock tree rebuilt"): four delay cells on each event input, event port hold +0.133 ns slow and +0.656 ns fast, setup +2.699 ns; run J6's final chip (``make cts-reports-final``, record "Release 1.2: clock tree rebuilt"): hold +0.600 ns slow and +1.006 ns fast, setup +2.344 and +2.934 ns
   * - T2
     - The insertion targets (3.5 ns slow, 1.6 ns fast) were below what the plan's own balancing allows (target 3.37 ns + 0.2 ns + 0.1 ns of extraction), and the fast figure scaled the tree by the delay cell's 0.45 where the tree's buffers take 0.51 to 0.55 times their slow delay.
     - high
     - The targets are the balancing's target with its window and the extraction allowance above it: 3.7 ns slow and 1.95 ns fast, with the fast figure from the buffers' own ratio.
     - run J3's tree stage (``make cts-reports``, run record "Clock tree rebuilt"): core registers at most 3.731 ns slow and 1.852 ns fast on the estimates; run J6's final chip: 4.236 ns slow, over the target, and 1.906 ns fast (record "Release 1.2: clock tree rebuilt")
   * - T3
     - The last balancing step could move a gated register to a leaf of the free tree, which would take it off its clock gate and change the function.
     - high
     - A register moves only to a leaf below the same gate, and a free register only to another free leaf. The step has done so since it was written; the plan's wording is corrected.
     - ``flow/tree_balance.tcl`` (leaves grouped by the gate or pad above them); sign-off's equivalence check on the final chip
   * - T4
     - The skew derivation counted the extraction error once, where it applies to each register: a window of plus or minus 0.2 ns gives up to 0.6 ns, and with OCV the shortest register-to-register paths miss hold before repair at both corners, not only at the fast one.
     - medium
     - The balancing window is 0.15 ns, which with 0.1 ns of extraction error on each side gives 0.5 ns. The plan states that hold repair works at both corners.
     - run J3's tree stage (``make cts-reports``, run record "Clock tree rebuilt"): core registers from 3.262 to 3.731 ns slow (0.469 ns) and 1.492 to 1.852 ns fast (0.360 ns) on the estimates; run J6's final chip: 2.527 to 4.236 ns slow (1.709 ns), not met, because the extraction moves the register tree and the long taps by different amounts (record "Release 1.2: clock tree rebuilt")
   * - T5
     - Hanging a late gate one branch up gains little, since a tap repeater costs about as much as the level it skips, and a gate whose near branches are full has no fallback.
     - medium
     - The search counts the taps' delay (0.25 ns each) and goes as far up as needed. A gate that no branch can bring within the window is listed in the step's log and its registers stay late. Cloning a gate was not taken, since the synthesized netlist would have no partner for the copy (design review C1).
     - the balancing's log in run J3: every gate within the window after its sixth round
   * - T6
     - The SRAM lead of 0.8 ns is a mean over the driving registers, so an early driver leaves A_DIN and A_BM short of hold at the slow corner, and the plan's 0.35 ns at the fast corner gives +0.013 ns against a floor of +0.050 ns.
     - medium
     - The step aims at 1.0 ns over every driving register, enables included, and hold repair adds delay cells where a pin is still short, which the clock report counts for each macro. The fast lead is about 0.5 ns.
     - run J3's tree stage (``make cts-reports``, run record "Clock tree rebuilt"): leads of 0.795 to 1.330 ns slow and 0.392 to 0.683 ns fast, 1 hold buffer at the macros' inputs in all, against 225 on release 1.1's tree stage; the four set B macros at the east edge stay at 0.795 to 0.832 ns, because no branch within reach leaves early enough; run J6's final chip: leads of 0.259 to 1.236 ns slow, five counter macros under 0.8 ns, 211 hold delay cells at macro inputs, and hold met at every macro pin in sign-off (record "Release 1.2: clock tree rebuilt")
   * - T7
     - The SRAM step moved the clock pins straight onto higher branches without taps, its order against the balancing was not stated, and the read capture flops' clock was not named.
     - medium
     - The step runs after the balancing and hangs each macro through tap repeaters. Run J showed the fault: moved straight up as far as eight levels, the counter macros' gates made the whole tree 0.7 ns later. The capture flops stay on their set's gate.
     - run J, which shows the fault, and run J3, whose tree stage keeps every lead from the SRAM step to the clock report (0.795 to 1.330 ns at the slow corner; run record "Clock tree rebuilt")
   * - T8
     - The readout and SPI trees were balanced at the slow corner only. With OCV on two trees that share no common point, the paths between them miss hold at the fast corner by up to about 0.2 ns in ``shift``, and the specification has no capture mode.
     - medium
     - The shift hold repair after the tree covers those paths, and the chains cross between trees only through lockup latches held by the launching clock. A capture mode is not added, since sign-off's limits name the modes ``func`` and ``shift``.
     - ``flow/shift_hold.tcl`` after the tree; sign-off's slack check in ``shift`` on run J6's final chip passes, smallest hold +0.0339 ns at the fast corner
   * - T9
     - The ``rd_clk`` root delay makes ``rd_ready``, valid until 2 ns after the edge, miss hold in ``func`` by about 1.2 ns at the slow corner unless it is repaired, and ``scan_in`` with no minimum input delay misses hold in ``shift``.
     - medium
     - The functional hold repair after the tree covers ``rd_ready``, and the shift hold repair covers ``scan_in``, as on every earlier chip.
     - the tree stage's hold repair; sign-off's slack check on run J6's final chip passes in both modes
   * - T10
     - The sort port's forwarded clock gate was said to hang on the sort unit's gate, the check was named by a command that only lists clocks, and the table had no sort port row.
     - medium
     - The sort registers have no gate, so the sort clock gate hangs on their leaf nearest the ``sort_clk`` pad, after the balancing. The flow's clock report and sign-off time the port at each corner, and the table has a sort port row.
     - run J3's tree stage (``make cts-reports``, run record "Clock tree rebuilt"): sort port registers within -0.098 to +0.104 ns of the core mean; the gate's clock input arrives with the sort registers' (3.496 ns against 3.349 to 3.551 ns slow), and the port's hold before its delay cells reads -1.234 ns slow and -0.770 ns fast, because the gate takes 0.524 ns into its wire to the pad against the registers' 0.35 ns of clock-to-output; on run J4's routed chip the repair could not reach the port (-0.029 ns fast), and the final ECO now adds a delay cell ahead of the pad; run J6's final chip: sort port hold +0.748 ns slow and +0.133 ns fast, setup +3.051 and +4.570 ns
   * - T11
     - The lockup latch works only if it is held by the launching domain's clock, which the plan did not say.
     - low
     - The scan stitch step clocks each lockup latch from the launching chain's clock, and the plan says so.
     - ``flow/scan_stitch.tcl``; ``make scan-shift`` on the final chip
   * - T12
     - The 0.57 ns given for the ``ev_clk`` pad matches neither edge of the pad's input cell.
     - low
     - It is the rising arrival at the pad's core pin with the board's driver, and the plan says so.
     - the flow's timing reports of the tree stage
   * - T13
     - The clock pin slew limit of 150 ps holds at the typical corner, which is about 0.23 ns at the slow one, while the budgets assume about 0.1 ns.
     - low
     - The flow keeps register clock pins under 0.12 ns at the slow corner on its estimates, before and after the balancing, and the final ECO buffers every one over 140 ps on sign-off's parasitics.
     - sign-off's clocks check on run J6's final chip passes: clock pin slew at most 102.1 ps at the typical corner
   * - T14
     - The die side reads 3,423, 3,424 and 3,426 um in different places.
     - low
     - The floorplan section's 3,426 um is its estimate, and the chip as placed is 3,422.88 um, which the tree plan now gives.
     - the floorplan check on the final chip
