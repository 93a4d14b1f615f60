# SCAMPI-SRT

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter: one flat chip in IHP SG13G2 at 100 MHz, with 13 SRAM macros and 86 pads. It takes each event of 32 detector words from the digitizer, unmixes it through a 32x32 coefficient matrix in two multiply-accumulate lanes, scales the results to 10-bit channels, tests them against 32 hierarchical polygon gates, and sends a left, right or no-sort decision with an 8-bit tag. Sixteen histogram descriptors count each event into one of two counter sets, and the host drains the idle set through a 16-bit readout port. SPI configures the chip and starts memory BIST.

![Run F after detailed routing, before its ECO](runs/img/closure2_routed.png)

The design is not signed off. `make signoff` has run on commit 3005810 through the flow to the routed chip, sign-off's parasitics, the timing ECO and the tapeout GDS with seal ring and fill, and the whole `signoff` run in both modes with `--record` (`runs/signoff.csv`), which ended `SIGNOFF FAIL scampi (not signed off): 21 passed; failed: equiv, drc, lvs, clocks; open: routing, antenna, slack, electrical`. Its DRC stopped at its time-out. The misses stand in `signoff/pending` and in the table below, and the record is [the first sign-off run](runs/signoff1.rst). That chip has the first floorplan and older RTL, and is superseded.

The head of `main` is the second floorplan with the closure changes: each counter macro has a clock gate of its own, the MISO enable comes from a register, the readout and SPI trees are delayed to the core tree's mean for shift, shift hold is repaired after the tree, each scan chain starts on an ungated flop, and clock pins on long branch wires are repaired. Since run F (commit 061f866) the edge macros stand in two rows along the north and south edges, each facing its own edge unit, and the coefficient macro on the west edge in the spine's row ([closure, runs E and F](runs/closure2.rst)). Run F reached global routing with 0 overflow, setup -0.372 ns on 11 endpoints and hold misses only at the sort outputs, whose delay cells the ECO adds, and detailed routing left 5 markers after eight passes. On sign-off's parasitics the routed chip reads setup -3.652 ns on 459 endpoints and 1,062 slew misses at the slow corner, before its ECO. The ECO was stopped, because it kept the shift constraints' bound on the functional inputs when it switched to the functional mode; commit 0351bfe removes it. Run again, the ECO read func setup at -2.390 ns before its functional repair, and that repair stopped with GRT-0703 (a routed net whose segments no longer reach a pin). The finish, tapeout GDS and whole sign-off of run F have not run, so no chip of this floorplan has been through the whole sign-off.

## RTL freeze

The RTL is frozen on the RTL of commit 191b2e7, declared at the commit that adds this section. Every later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message. Three changes have been made since, in two commits. Commit ac3ffd0 paces memory BIST to one access in four core cycles, for the power run on the BIST window (design review finding L5, `make power-windows`), which gave BIST 1.82 times the workload's power on the placed netlist and 1.34 times on the final netlist of the first chip. BIST now takes 184,361 core cycles (1.84 ms). Commit ce88283 gives each counter macro a clock gate of its own, because sign-off's equivalence check found no partner for the gate copies that the layout added (design review finding C1), and takes the MISO enable from a register, because the path from `spi_cs_n` through the pad enable missed its budget by 0.743 ns (finding C2).

The placed and clock-tree design of commit 6964177 has 1.445 mm2 of standard cells (clock tree, hold and delay cells included) and 2.393 mm2 of macros. At the specification's 53% this needs a core of 7.24 mm2, 2.69 mm a side, and with the pad ring's 362 um on each side a die of 3.41 mm square (11.7 mm2). The second floorplan sizes the core for 1.30 times the cell area that the floorplan counts, the growth measured to the first routed chip: a core of 2,704 um and a die of 3,426 um square (11.74 mm2), the figure for the limits.

## Targets and results

Figures marked "first chip" come from `make signoff` on commit 3005810 and its whole `signoff` run, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane count | `logic_cells` nearest 32,000 | 68,887 at four lanes, 64,346 at two: two lanes | [trial synthesis](runs/trial_synthesis.rst), run 1 |
| Cells | about 32,000 estimated in the plan; `cells` = 64,000 in the limits | 57,948 `logic_cells` at two lanes, about 1.8 times the estimate, because the kit has no full-adder cell and every adder and counter bit is built from several gates; size passed on the first chip | `make synth` in run D (commit ce88283's RTL); first chip |
| Throughput | event time times lanes at most 1,024 cycles | 512 x 2 = 1,024 | bench `+test=workload` (`FIGURE event_cycles 512`) |
| Sort latency | at most 1,024/LANES + 64 = 576 cycles, equal for every event | 572 in every run | bench, every sorting run |
| Function | bench passes on RTL | 17 of 17 items pass, on the RTL of the first chip and on the paced-BIST RTL, and with the carry case and the faulty BIST | first chip; `signoff --only lock,design,bench,mutants,coverage` on commit ac3ffd0's tree; `make bench` on the commit that adds the carry case |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20, with four survivors that no test can reach (specification, Test plan); under load a fifth, a drain clock gate enable stuck at 1 that changes no output, survived where its proof did not finish in time (18 of 20) | CI on commit 88b8632; CI on commits c930803 and 3c14135 for the fifth |
| Coverage | 90% of lines and branches | pass on both RTLs (99.7% of lines and 98.7% of branches on commit 45dd3b3, and 99.65% and 98.7% with the carry case) | the same runs, `make coverage`, and in CI |
| Bench time | the bench's runs under 40 s together | 57.1 s for the seven runs (21.9 ms simulated), against 75.8 s for the twelve runs of commit f31cee4 (25.2 ms) measured in turn under the same load from other jobs; about 48 s where the twelve took 59 s (estimate from instruction counts); 58 s in CI on commit 3c14135 beside detailed routing, and 54 s in CI on commit 88b8632 (missed) | `signoff run signoff/scampi.toml --only bench -j 4`, twice on the commit that chains the tests (parent f31cee4) and twice on f31cee4; [bench time](runs/bench_time.rst) |
| Gate-level bench | every run on the synthesized and the final netlist, three random starts and all ones | 24 of 24 items pass on the final netlist | first chip |
| Equivalence | final netlist equal to the synthesized one | first chip: 5 of 6 items, 16 counter macro clock inputs unmatched behind the layout's gate copies; the copies are gone since commit ce88283, and equivalence has not run on a chip without them | first chip |
| RTL match, structure, crossings, size, placement, macros, grid, constraints, exceptions, SDC, corners, parasitics | pass | all pass | first chip |
| Power and IR drop | power on the workload, static drop within the limit | power and IR pass: 48.8 mW at the typical corner, worst drop at 1.25 times peak 0.349% on VDD and 0.366% on VSS against 2% (estimates) | first chip; `make supply-figures` on its sign-off run |
| Early sign-off (constraints) | lock, sdc, constrained, exceptions pass | all pass on the placed database of run D | `make early`, commit 065ca2c |
| Utilization | 53% of the core | 58.0% on the first chip after its ECO, 1.470 mm2 of cells (missed); 49.4% placed on the second floorplan, sized for 53% once the tree and repairs have added their cells; run F after detailed routing, before its ECO: 53% (3.862 mm2 of cells and macros, the flow's own report) | `check_floorplan` on the final database of the first chip; `make check-floorplan` on the second floorplan; `make route`, run F |
| Die | square | 3,305.5 um square (first chip), 3,426.5 um square (second floorplan, run C), 3,422.9 um square (runs D to F) | [placement](runs/place2.rst), [routing fixes](runs/route2.rst), [closure, runs E and F](runs/closure2.rst) |
| Setup, extracted | no miss | -4.902 ns at the slow corner on 234 endpoints, after the ECO (missed) | first chip |
| Hold, extracted | no miss | func -0.535 ns slow, -0.789 ns fast; sort outputs -1.142 ns slow and -0.965 ns fast; shift -1.875 ns slow, removal from `rst_n` -1.737 ns (missed) | first chip |
| Slew and capacitance | no miss | 581 slew and 302 capacitance misses at the slow corner after the ECO, worst 6.73 ns and 961 fF (missed) | first chip |
| Clocks | port registers within 0.5 ns of the mean, sharp edges | first chip: port skew 1.61 ns (`core_clk`) and 3.44 ns (`scan_clk`), clock slew up to 796 ps at the typical corner on 111 pins (missed); run D after the tree: port registers -0.337 to +0.603 ns from their clock's mean at the slow corner (readout over 0.5), tree means 4.046, 4.098 and 3.913 ns, clock pin slew up to 0.141 ns at the slow corner (placement parasitics) | first chip; `make cts-reports`, run D |
| Scan shift, final netlist | every chain shifts its length | first chip: four chains of 2,567 flops, two lockups, each marker after exactly 2,567 cycles; the fault copy fails. Chains have 2,568 flops since commit ce88283 | `make scan-shift scan-shift-fault`, first chip |
| No unknown control output after reset, final netlist | pass | pass; the fault copy fails | `make xcheck xcheck-fault`, first chip |
| Event port hold (R8) | no miss at either corner | +0.736 ns slow, +1.079 ns fast on the final chip | `make cts-reports-final`, first chip |
| Sort port hold | no miss at either corner | -1.142 ns slow, -0.965 ns fast on the final chip: timing repair in the ECO turned the delay cells into buffers, which the flow now prevents (missed) | the same run |
| SRAM clock lead (R7) | 0.8 ns at the slow corner | 0.55 to 1.44 ns after repair, hold repair adds the rest | [clock trees](runs/clock_tree1.rst) |
| Clock fanout | 8 at most | 8 after the tree, 10 on one net after the ECO | [clock trees](runs/clock_tree1.rst); `make cts-reports-final`, first chip |
| Global routing | no overflow | 0 overflow on both floorplans up to run C; run D stopped in global routing's hold repair (GRT-0232); run E did not converge (3,364 after 25 passes) with the coefficient macro at the spine's mouth; run F: 0 overflow, 21.05% of the routing resources used | [clock trees](runs/clock_tree1.rst), [routing fixes](runs/route2.rst), [closure, run D](runs/closure1.rst), [closure, runs E and F](runs/closure2.rst) |
| Detailed routing | no marker | first chip: 922 router markers after the ECO's eight passes, all over the edge macros E2 and E3, and sign-off's routing check finds 946 rule breaks and 169 shorts (missed); second floorplan: 4 markers after eight passes, before its ECO; run F: 5 markers after eight passes | first chip; `make route`, run C in [routing fixes](runs/route2.rst); `make route`, run F in [closure, runs E and F](runs/closure2.rst) |
| Antennas | no violation | first chip: 134 nets that the ECO routed again (missed); second floorplan: 76 nets after detailed routing, with no repair round after it | first chip; run C |
| LVS | every pin on its net | 25 of 26 items; 5 shorts from the router markers (missed) | first chip |
| DRC | no marker | the GDS matches the database; the kit's deck had not finished after 180 minutes (`patience` 3) in two of its groups, run flat, so the check errs (missed). With the widest fill cells first, every group finished within 109 minutes on the first chip's GDS; the back group finds 184 metal markers over the edge macros, the other groups find none. The metal fill of commit 7c234d0 brings Metal1 to Metal5 within their global and local density rules on the same chip (Metal2 37.90% against 35%, worst 800 um window 29.22% against 25%), and the kit's filler rules find no marker (missed) | first chip; [DRC run time](runs/drc_time.rst) and [metal fill](runs/metal_fill.rst), on sign-off's GDS of the first chip |
| Power, clear and BIST windows (R6) | below the workload | first chip: clear 0.94, BIST 1.34 times the workload's 55.9 mW (missed); paced BIST: clear 0.94, BIST 0.88 times the workload's 54.0 mW (estimates, typical corner) | `make power-windows` on the first chip's final netlist; on the clock-tree netlist of run C in [routing fixes](runs/route2.rst) |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst 43.7% of the DC limit at 1.25 times the measured currents, over 1,520,234 segments and vias; each fault case fails | `make current-density`, first chip |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 violations on the tapeout GDS; the fault case fails | `make check-tm2 check-tm2-fault`, first chip |
| CI time | about 20 minutes | 18 minutes, `ci: 2 passed, 0 failed` (bench runs 54 s, mutants 822 s within it) | `.ci/run` on a clean clone of commit 88b8632 |

## What is open

- Run F is routed in detail with 5 markers, four of them on Metal4 and Metal5 at the pin edge of counter macros A0 and B0, one a short to VSS. Its ECO, finish, tapeout GDS, whole sign-off and the own checks on its final chip have not completed, so the closure changes have not been judged by sign-off. The first chip's misses (setup -4.902 ns, hold in both modes, slew and capacitance, routing, LVS shorts, antennas, clocks) stand in `signoff/pending`.
- DRC of the first chip timed out because the kit's deck, run flat, slows down steeply with the 527,417 narrow fill cells along the rows' substrate ties. The flow now places the widest fill cells first, and on the first chip's GDS with its fill cells replaced in that way the slowest group took 109 minutes, within `patience = 3`. That run still finds 184 metal spacing markers over the edge macros ([DRC run time](runs/drc_time.rst)). The metal fill now puts pieces into the gaps between wires, 0.42 um from them, and meets the density rules on the first chip's GDS ([metal fill](runs/metal_fill.rst)). Sign-off's parasitics come from the database without fill, so the coupling of those pieces is not in the timing. Neither change has reached a sign-off DRC run.
- The ECO in `flow/eco.tcl` now repairs shift hold with the shift constraints and then the functional mode, buffers drivers over their slew or capacitance limit on extracted loads, and repairs antennas in up to three rounds of diodes and detailed routing. It has run only on run C's routed database, with OpenRCX parasitics (estimates): setup -2.370 to -0.090 ns, shift hold +0.147 ns slow and -0.158 ns fast (removal from `rst_n`, before that pin was held by case analysis), antenna nets 76 to none, 4 router markers left, and 21 nets over the fanout limit of 8 through the antenna diodes ([ECO of the second floorplan](runs/eco2.rst)). On run F it kept the shift bound on the functional inputs and the case analysis on `rst_n` after switching to the functional mode, and func setup read -21.454 ns; commit 0351bfe removes both, which a test session and the ECO's own report then confirmed (func setup -2.390 ns before repair). The functional setup repair then stopped with GRT-0703 in the incremental global routing, on a net whose routed segments no longer reach one of its pins; run F's global routing had put 674 antenna jumpers on 476 nets, and whether one of those is the cause has not been checked.
- Sort output hold misses on the first chip, where the ECO turned the delay cells into buffers. They are held with `set_dont_touch` since, which has not reached a final chip.
- The power on the BIST window of the paced RTL is an estimate on a clock-tree netlist (0.88 times the workload); the first chip, before pacing, drew 1.34 times.
- Utilization of the first chip was 58.0% against 53%; the second floorplan is sized for 53% on its final chip, which has not been built.
- The routed wires of run F load 1,062 drivers past their slew limit at the slow corner on sign-off's parasitics, where global routing's wires showed 103, and setup falls from -0.372 to -3.652 ns. Only the ECO buffers them, though no stage after global routing should leave such nets to the ECO alone, and the cause of the difference has not been looked into.
- The core tree of run F has 3.152 ns of skew at the slow corner (insertion 3.130 to 6.282 ns), and hold repair after the tree added 1,078 buffers. Three edge macro clock pins see up to 0.214 ns of slew at the slow corner, not yet read at the typical corner that the limit names.
- The four markers at the pin edge of counter macros A0 and B0 (Metal4 and Metal5, one short to VSS) may need a Metal4 keep-out strip along the counter macros' pin edges, as the edge macros have over their whole area, if the ECO's routing leaves them.
- `make power-windows` ran its BIST window without the fault plusarg that the bist test asks for since the faulty BIST was added, so the bench stopped at 274 us, before the window. The script now passes it, and has not run since.
- The gap fill lies 0.42 um from signal wires, and sign-off's parasitics come from the database without fill, so its coupling is not in the timing.
- The routing check counts the 66 pad nets as routed above TopMetal1, at their bond pads, whose pins are on TopMetal2.
- The bench's runs take 57 s together under load from other jobs, where the runs before the change took 76 s, and about 48 s where those took 59 s (an estimate from instruction counts), over the 40 s that sign-off asks for. Verilator steps the design at about 0.45 ms of core time per second whatever its activity, and the seven runs simulate 21.9 ms. Of that, the workload run takes 4.0 ms, 3.0 ms of it its own configuration load, and stays alone because sign-off takes the activity for power from its whole run. The two whole BISTs take 3.7 ms, the four cases 4.9 ms of configuration writes, because each configures the chip whole, and the four reset runs 4.6 ms. With a power window on the workload's events, the workload could count on the random case's configuration in the second run and save 1.5 to 3 ms more (estimate). See [bench time](runs/bench_time.rst).
- Four mutant survivors remain that no test can reach: the stray-word counter's saturation (2^32 words), the readout reset synchronizer's test bypass (no consequence at the pins in zero-delay simulation), the lost reset of the parameter strobe (cleared at the first clock edge while its readers are still in reset), and an inverted BIST read enable at counter macro A2. For the last, the netlist that sign-off mutates turns the counter-pair select of `mbist` into a part-select that starts at a negative index, which Verilator fills with X as a whole, so BIST in those runs does not reach every counter macro. On the RTL the run with the bist test fails with this change. The pacing counter of BIST has no mutant in the draw. A fifth, survivor 105 (the drain clock gate's enable `drain_busy | drain_start` stuck at 1), changes no output, so no simulation can catch it. Sign-off replaced it as proved in a run at low load, and left it a survivor when its proof ran out of time at a load of 13 to 20 (CI on commits c930803 and 3c14135, and the bench change's final runs). CI on commit 88b8632 replaced it as proved again.
- The gate-level bench has not been run with the bench's own SRAM models, the carry case and the faulty BIST.
- The hand-off views, the pinout and the supply figures have been made from the first chip only. Its three SPEF files come from one extraction that sign-off scales by corner, and the chip's timing model cannot time the sort port against `sort_clk`, whose arcs refer to the output itself.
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
| `make gds-final` | adds the kit's seal ring and the Activ, GatPoly and metal fill to the flow's GDS |
| `make cts-reports`, `make cts-reports-final` | insertion delay, skew, port register arrivals, port slack and SRAM clock leads, one corner a session, after the tree or on the final chip |
| `make scan-shift`, `make xcheck` | scan shift simulation through every chain, and a four-state simulation in which no control output is unknown after reset, both on the final netlist in Icarus Verilog |
| `make power-windows` | power on the counter clear and BIST windows against the workload, on the final netlist |
| `make current-density` | supply current density at 1.25 times the measured currents against 70% of the technology LEF's limits, from sign-off's current files |
| `make check-tm2` | TopMetal2 wide-line spacing (TM2.bR) on the tapeout GDS |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make scan-shift-fault`, `make xcheck-fault`, `make current-density-fault`, `make check-tm2-fault` | each own check on a bad input, passing only when the check fails for the expected reason |
| `make macro-models`, `make macro-models-fault` | the bench's SRAM models in `tb/macros` against the kit's, side by side in Icarus Verilog under the same random stimulus with A_DOUT compared in every cycle, and the fault test on a copy of the edge model that ignores mask bit 7 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make handoff` | the hand-off views in `build/handoff/views` (tapeout GDS, LEF abstract, netlists with and without supply pins, SPEF and Liberty model at each corner, SDC of each mode), each read back by OpenSTA or KLayout, with a manifest of sizes and sha256 sums; `HANDOFF_RESULTS` and `HANDOFF_PARASITICS` name the database folder and sign-off's parasitics |
| `make pinout` | regenerates `doc/pinout.rst` from the final database, and fails on a pad on the wrong side, a missing supply pair or a pad count other than 86; give the database's commit as `PINOUT_COMMIT` |
| `make supply-figures` | static drop per rail at peak and 1.25 times peak with its worst place and drop maps, current density by layer, cut and kind of conductor, and the current of each core supply pad, from sign-off's IR run into `build/supply` |
| `make handoff-fault`, `make pinout-fault`, `make supply-figures-fault` | the hand-off reading, the pinout and the supply figures on bad inputs (a SPEF cut in half and an abstract without a pin, a database with two pads swapped and a VSS pad removed, a voltage file cut in a line), each passing only when they fail for the expected reason |
| `make trial-synthesis` | synthesizes at four and two lanes and counts `logic_cells` |

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the pinout in `doc/pinout.rst`, the board and bring-up notes in `doc/integration.rst`, and the run records in `runs/`.
