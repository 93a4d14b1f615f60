# SCAMPI-SRT

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter: one flat chip in IHP SG13G2 at 100 MHz, with 13 SRAM macros and 86 pads. It takes each event of 32 detector words from the digitizer, unmixes it through a 32x32 coefficient matrix in two multiply-accumulate lanes, scales the results to 10-bit channels, tests them against 32 hierarchical polygon gates, and sends a left, right or no-sort decision with an 8-bit tag. Sixteen histogram descriptors count each event into one of two counter sets, and the host drains the idle set through a 16-bit readout port. SPI configures the chip and starts memory BIST.

![Run F's tapeout GDS after its ECO](runs/img/closure3_final.png)

**The design is not signed off, and release 1.0 has not been made.** The figures below come from run F, the second floorplan taken to a tapeout GDS: its flow up to detailed routing is that of commit 061f866, its timing ECO that of commit 67f6800, and the supply step of its ECO database that of commit 1c36ef3. The whole `signoff` run on that chip, `signoff run signoff/scampi.toml -j 10 --record` on commit 87e4801, ended `SIGNOFF FAIL scampi (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record`, where drc failed only on its pending row, which had nothing left to fail ([closure, run F's ECO, finish and sign-off](runs/closure3.rst)). Compared with the first chip, equivalence, antennas, DRC and the routing rules now pass, LVS is not known (its extraction ran into its time-out), setup misses by 1.702 ns where it missed by 4.902, and shift hold passes at the slow corner and misses by 0.001 ns at the fast. What still misses is listed in `signoff/pending` and under "What is open": setup and recovery at the slow corner, sort output hold, 50 slew and 12 capacitance misses, `core_clk` port skew, clock slew on 5 pins, LVS, the power windows, and one Metal1 piece of the supply grid at 73.7% of its current limit. `make signoff` from a clean checkout of the present `main` builds with the measured wire and via RC of commit 400194a, as run G did, and so does not rebuild run F; run G's ECO ran with the supply fix of commit 1c36ef3 and left no open supply pin, and its sign-off is to come.

The first chip (first floorplan, commit 3005810) is superseded; its record is [the first sign-off run](runs/signoff1.rst).

## RTL freeze

The RTL is frozen on the RTL of commit 191b2e7, declared at the commit that adds this section. Every later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message. Three changes have been made since, in two commits. Commit ac3ffd0 paces memory BIST to one access in four core cycles, for the power run on the BIST window (design review finding L5, `make power-windows`), which gave BIST 1.82 times the workload's power on the placed netlist and 1.34 times on the final netlist of the first chip. BIST now takes 184,361 core cycles (1.84 ms). Commit ce88283 gives each counter macro a clock gate of its own, because sign-off's equivalence check found no partner for the gate copies that the layout added (design review finding C1), and takes the MISO enable from a register, because the path from `spi_cs_n` through the pad enable missed its budget by 0.743 ns (finding C2).

The placed and clock-tree design of commit 6964177 has 1.445 mm2 of standard cells (clock tree, hold and delay cells included) and 2.393 mm2 of macros. At the specification's 53% this needs a core of 7.24 mm2, 2.69 mm a side, and with the pad ring's 362 um on each side a die of 3.41 mm square (11.7 mm2). The second floorplan sizes the core for 1.30 times the cell area that the floorplan counts, the growth measured to the first routed chip: a core of 2,704 um and a die of 3,426 um square (11.74 mm2), the figure for the limits.

## Targets and results

Figures marked "run F" come from run F's final chip and the whole `signoff` run of commit 87e4801 on it ([closure, run F's ECO, finish and sign-off](runs/closure3.rst)), or from the own checks named in the row on that chip. "First chip" is `make signoff` on commit 3005810.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane count | `logic_cells` nearest 32,000 | 68,887 at four lanes, 64,346 at two: two lanes | [trial synthesis](runs/trial_synthesis.rst), run 1 |
| Cells | about 32,000 estimated in the plan; `cells` = 64,000 in the limits | 57,948 `logic_cells` at two lanes, about 1.8 times the estimate, because the kit has no full-adder cell and every adder and counter bit is built from several gates; size passes | `make synth` in run D (commit ce88283's RTL); run F |
| Throughput | event time times lanes at most 1,024 cycles | 512 x 2 = 1,024 | bench `+test=workload` (`FIGURE event_cycles 512`) |
| Sort latency | at most 1,024/LANES + 64 = 576 cycles, equal for every event | 572 in every run | bench, every sorting run |
| Function | bench passes on RTL | 12 of 12 items pass, the carry case and the faulty BIST included | run F |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass, with survivors 22, 24, 25 and 109, which no test can reach (specification, Test plan); under load a fifth, a drain clock gate enable stuck at 1 that changes no output, survived where its proof did not finish in time (18 of 20) | run F; CI on commits c930803 and 3c14135 for the fifth |
| Coverage | 90% of lines and branches | pass (99.65% of lines and 98.7% of branches with the carry case) | run F; `make coverage` |
| Bench time | the bench's runs under 40 s together | 57 s in run F's sign-off beside detailed routing of run G, 54 s in CI on commit 88b8632 (missed) | run F; [bench time](runs/bench_time.rst) |
| Gate-level bench, memory BIST on the final netlist | every run on the synthesized and the final netlist, three random starts and all ones | 14 of 14 items pass, the bist run among them: memory BIST through all 13 SRAMs, started from SPI, passes on the final netlist | run F (gatesim) |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items pass; the first chip failed on the layout's clock gate copies | run F |
| RTL match, structure, crossings, size, placement, macros, grid, constraints, exceptions, SDC, corners, parasitics, antennas | pass | all pass | run F |
| Power and IR drop | power on the workload, static drop within the limit | power and IR pass: 49.3 mW at the typical corner; worst static drop at 1.25 times peak 0.535% on VDD and 0.344% on VSS against 2% (estimates: typical corner, activity without cell delays) | run F; `make supply-figures` on its sign-off run |
| Early sign-off (constraints) | lock, sdc, constrained, exceptions pass | all pass on the placed database of run D | `make early`, commit 065ca2c |
| Utilization | 53% of the core | 53.3% (cells 1.492 mm2, macros 2.393 mm2, core 7.295 mm2); the first chip had 58.0% | `make check-floorplan-final`, run F |
| Die | square, at most 11.8 mm2 | 3,422.88 um square, 11.72 mm2 | run F |
| Setup, extracted | no miss | -1.702 ns at the slow corner on 219 endpoints (counter macro read flops to write value registers); recovery -1.781 ns on 686 endpoints (core reset tree); the first chip missed setup by 4.902 ns (missed) | run F |
| Hold, extracted | no miss | sort outputs -1.207 ns slow, -1.256 ns typical, -1.151 ns fast; func -0.006 ns fast on 2 endpoints; shift -0.001 ns fast on 1 endpoint, shift slow passes; the first chip had shift hold -1.875 ns and removal -1.737 ns (missed) | run F |
| Slew and capacitance | no miss | 50 slew and 12 capacitance misses at the slow corner, worst 4.446 ns and 657.9 fF; fanout passes; the first chip had 581 and 302 (missed) | run F |
| Clocks | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps at the typical corner, fanout 8 | `core_clk` port skew 1.137 ns slow on 2 of 33 port registers; clock pin slew 183 ps at the typical corner on 5 pins; `scan_clk` port skew passes; largest clock net fanout 8; core tree skew 4.137 ns at the slow corner (missed) | run F; `make cts-reports-final` |
| Scan shift, final netlist | every chain shifts its length | four chains of 2,568 flops, each marker after exactly its length; the cut chain fails | `make scan-shift scan-shift-fault`, run F |
| No unknown control output after reset, final netlist | pass | pass; the fault copy fails | `make xcheck xcheck-fault`, run F |
| Event port hold (R8) | no miss at either corner | +0.874 ns slow, +1.132 ns fast | `make cts-reports-final`, run F |
| SRAM clock lead (R7) | 0.8 ns at the slow corner | -0.098 to +2.123 ns at the slow corner; counter macro A2 is clocked 0.098 ns after its driving registers, with 135 hold buffers at its inputs (missed) | `make cts-reports-final`, run F |
| Global routing | no overflow | run F: 0 overflow, 21.05%; run G: 0 overflow, 19.86% | [closure, runs E and F](runs/closure2.rst); [closure, run F's ECO](runs/closure3.rst) |
| Detailed routing | no marker | run F: 0 router markers after its ECO, no rule break and no short in sign-off's routing check; only the check's `top_layer` item fails, on the 66 port pins over the bond pads, and stands as `tool:` (first chip: 946 rule breaks and 169 shorts) | run F |
| Signals above TopMetal1 | none | 0 signal paths and vias on TopMetal2 in 84,951 routed signal nets; the fault copy with one TopMetal2 path fails | `make check-floorplan-final check-floorplan-final-fault`, run F |
| Antennas | no violation | pass; the ECO went from 204 nets to 15 and to none in two rounds of diodes | run F |
| LVS | every pin on its net | not known on run F: sign-off's extraction with the kit's magic rules stopped at its 60-minute time-out while it wrote the top cell; the same extraction, run alone afterwards on sign-off's own GDS, finished in 3,611 s (60.2 minutes), so `patience = 2` is now set; the first chip had 5 shorts (missed) | run F |
| DRC | no marker | no counted marker in any of the kit's rule groups, density included, in 11,574 s of the run; 1,043 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted; the first chip's DRC had timed out | run F |
| Power, clear and BIST windows (R6) | below the workload | not measured on run F: in the gate-level power bench the workload run printed nothing after 3.9 us and its window at 3,100 us held no decision and no readout word, so the check failed on that window; the RTL build of the same wrapper sends its events from 3,034 us. The first chip gave clear 0.94 and BIST 1.34 times the workload's 55.9 mW, and paced BIST 0.88 times on run C's clock-tree netlist (estimates) (missed) | `make power-windows`, run F |
| Current density | under 70% of the LEF limit at 1.25 times peak | one Metal1 piece 0.26 um wide at (1336.13, 2037.76) um at 73.7%, the next 53.9%, every other layer and cut at most 6.0%; the fault cases fail (missed) | `make current-density current-density-fault`, run F |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 violations on the tapeout GDS; the fault case fails | `make check-tm2 check-tm2-fault`, run F |
| Hand-off views | each view read back | GDS, LEF, both netlists, SPEF and Liberty at three corners and both SDC files read back; the faults fail | `make handoff handoff-fault`, run F |
| Pinout | 86 pads, each on its interface's side, a supply pair on each side | pass, `doc/pinout.rst` | `make pinout pinout-fault`, run F |
| CI time | about 20 minutes | 29 minutes, `ci: 2 passed, 0 failed`, under load from sign-off and detailed routing | `.ci/run` on a clean clone of commit 6e16355 |

## What is open

- **Timing of run F.** Setup misses by 1.702 ns at the slow corner on 219 endpoints, from the counter macros' read flops to the write value registers, and recovery by 1.781 ns on 686 endpoints of the core reset. The ECO read -0.043 ns after its repair, because it estimated the nets that it changed with the platform's wire values, which give about three quarters of the capacitance that sign-off extracts at the slow corner, and a tenth of each via's resistance (design review C11). The core reset leaves its synchronizer through two hold delay cells and a tree of weak buffers from placement, one `sg13g2_buf_1` driving 604 fF.
- **Core tree skew.** The core tree spans 2.583 to 6.719 ns at the slow corner on the final chip (4.137 ns of skew), and puts the launch clock of the worst setup paths up to 1.5 ns after their capture clock. Counter macro A2 is clocked 0.098 ns after its driving registers, against the 0.8 ns lead of R7, with 135 hold buffers at its inputs.
- **Sort output hold** misses by 1.15 to 1.26 ns at every corner: the forwarded `sort_clk` leaves its clock gate 1.36 ns after the sort registers' clock at the fast corner, on a branch of its own, and the two delay cells behind each sort register give 0.55 ns. The gate has to sit on the sort registers' leaf of the tree.
- **Clocks.** `core_clk` port skew 1.137 ns at the slow corner on 2 of 33 port registers (`u_hist_bank1.modify_half`), and clock pin slew up to 183 ps at the typical corner on 5 pins.
- **Electrical.** 50 slew and 12 capacitance misses at the slow corner, on nets that the ECO made or routed again and on the BIST fail flag of counter macro B0 (657.9 fF).
- **Power windows.** `make power-windows` fails on run F's final netlist: its gate-level workload run stops printing after 3.9 us, so the workload window holds no event, while the RTL build of the same wrapper and the sign-off's gate-level runs of the same netlist pass. The cause has not been found; the bench's tests wait on one shared variable since the bench change of commit c183f8b, and the power bench had not run since.
- **Current density.** One Metal1 piece of the supply grid, 0.26 um wide at (1336.13, 2037.76) um, carries 73.7% of its DC limit at 1.25 times peak. It lies 31 um from the clock tree buffer `clkbuf_2_2_0_core_ev_clk`, where VDD also drops most (5.140 mV, `make supply-figures`), which points at the core tree's trunk buffers drawing through one rail; that has not been confirmed.
- **LVS** of run F is not known: its extraction needs just over sign-off's 60 minutes (3,611 s measured alone), and the comparison has not run. `signoff/scampi.toml` now sets `patience = 2`, which doubles every time-out, the DRC deck's 180 minutes included.
- **Run G** (commit 400194a, the measured wire and via RC in every stage) has been through its ECO, finish and tapeout GDS in its own build folder; its sign-off is to come. On sign-off's parasitics of its routed chip it had 137 slew and 50 capacitance misses and func setup -1.442 ns on 20 endpoints before its ECO, where run F had 1,062, 361 and -2.390 ns on 330, and the ECO ended at -0.875 ns on 11 endpoints on its estimates. Its core tree has the same skew as run F's (2.983 ns at the slow corner after the tree), and it keeps the sort clock gate and the reset tree of run F.
- **The ECO and the supply step.** Run F's ECO database had its supply pins joined by `make eco-connect` after its ECO; `make eco` with the fixed `sort_delay.tcl` has run on run G only, where the supply step found no open pin.
- **Release 1.0** has not been made. The release run (`signoff run signoff/scampi.toml --release`) compares its figures with the record that run F's sign-off wrote, and needs a whole run of its own after it.
- **Routing check, `tool:`**: the command counts the 66 port pins over the bond pads as signal routing on TopMetal2. The own check `power_only_top` stands in: no signal wire above TopMetal1 in the database.
- The bench's runs take 54 to 57 s together against the 40 s that sign-off asks for ([bench time](runs/bench_time.rst)).
- Four mutant survivors remain that no test can reach: the stray-word counter's saturation (2^32 words), the readout reset synchronizer's test bypass (no consequence at the pins in zero-delay simulation), the lost reset of the parameter strobe (cleared at the first clock edge while its readers are still in reset), and an inverted BIST read enable at counter macro A2 (the netlist that sign-off mutates turns the counter-pair select of `mbist` into a part-select that starts at a negative index, which Verilator fills with X as a whole; on the RTL the bist test fails with this change). The pacing counter of BIST has no mutant in the draw. Survivor 105 (the drain clock gate's enable stuck at 1) changes no output; under load its proof ran out of time in two CI runs.
- The gap fill lies 0.42 um from signal wires, and sign-off's parasitics come from the database without fill, so its coupling is not in the timing.
- The three SPEF files of the hand-off come from one extraction that sign-off scales by corner, and the chip's timing model cannot time the sort port against `sort_clk`, whose arcs refer to the output itself.
- The cell count is about twice the plan's estimate, because the kit has no full-adder cell; the floorplan was re-derived from the synthesized area.

## Using the repository

You need the machine's installed tools: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with the standard library, and `signoff`, the installed sign-off command, which every check below calls. Make `build` a link to a folder outside the checkout if you want results kept between checkouts.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, the generated cases against the committed ones, `signoff` lock, design, bench, mutants and coverage, and side by side the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), then on to detailed placement, `signoff --early` on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/scampi.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make model-test`, `make cases` | the reference model's self-test; regenerate `tests/cases` |
| `make` or `make signoff` | the whole build from a clean checkout: the flow to the routed chip, `signoff --only parasitics` on it, the timing ECO on those parasitics, the flow's finish and the tapeout GDS with seal ring and fill (`make layout`), then the whole `signoff` run with `--record` and the project's own checks below (`make signoff-checks`); it fails if any of them fails |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow to each stage, restarting from the last stage whose inputs did not change in content |
| `make eco-connect` | joins the supply pins of the ECO's held cells on the ECO's database and puts it in place of the routed one; `make eco` ends with it |
| `make gds-final` | adds the kit's seal ring and the Activ, GatPoly and metal fill to the flow's GDS |
| `make cts-reports`, `make cts-reports-final` | insertion delay, skew, port register arrivals, port slack and SRAM clock leads, one corner a session, after the tree or on the final chip |
| `make scan-shift`, `make xcheck` | scan shift simulation through every chain, and a four-state simulation in which no control output is unknown after reset, both on the final netlist in Icarus Verilog |
| `make power-windows` | power on the counter clear and BIST windows against the workload, on the final netlist |
| `make current-density` | supply current density at 1.25 times the measured currents against 70% of the technology LEF's limits, from sign-off's current files |
| `make check-tm2` | TopMetal2 wide-line spacing (TM2.bR) on the tapeout GDS |
| `make check-floorplan-final`, `make check-floorplan-final-fault` | the floorplan check on the final database, signals above TopMetal1 included, and the same check on a copy with one signal path on TopMetal2, which must fail |
| `make scan-shift-fault`, `make xcheck-fault`, `make current-density-fault`, `make check-tm2-fault` | each own check on a bad input, passing only when the check fails for the expected reason |
| `make macro-models`, `make macro-models-fault` | the bench's SRAM models in `tb/macros` against the kit's, side by side in Icarus Verilog under the same random stimulus with A_DOUT compared in every cycle, and the fault test on a copy of the edge model that ignores mask bit 7 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make handoff` | the hand-off views in `build/handoff/views` (tapeout GDS, LEF abstract, netlists with and without supply pins, SPEF and Liberty model at each corner, SDC of each mode), each read back by OpenSTA or KLayout, with a manifest of sizes and sha256 sums; `HANDOFF_RESULTS` and `HANDOFF_PARASITICS` name the database folder and sign-off's parasitics |
| `make pinout` | regenerates `doc/pinout.rst` from the final database, and fails on a pad on the wrong side, a missing supply pair or a pad count other than 86; give the database's commit as `PINOUT_COMMIT` |
| `make supply-figures` | static drop per rail at peak and 1.25 times peak with its worst place and drop maps, current density by layer, cut and kind of conductor, and the current of each core supply pad, from sign-off's IR run into `build/supply` |
| `make handoff-fault`, `make pinout-fault`, `make supply-figures-fault` | the hand-off reading, the pinout and the supply figures on bad inputs (a SPEF cut in half and an abstract without a pin, a database with two pads swapped and a VSS pad removed, a voltage file cut in a line), each passing only when they fail for the expected reason |
| `make trial-synthesis` | synthesizes at four and two lanes and counts `logic_cells` |

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the pinout in `doc/pinout.rst`, the board and bring-up notes in `doc/integration.rst`, and the run records in `runs/`.
