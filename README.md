# SCAMPI-SRT

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter: one flat chip in IHP SG13G2 at 100 MHz, with 13 SRAM macros and 86 pads. It takes each event of 32 detector words from the digitizer, unmixes it through a 32x32 coefficient matrix in two multiply-accumulate lanes, scales the results to 10-bit channels, tests them against 32 hierarchical polygon gates, and sends a left, right or no-sort decision with an 8-bit tag. Sixteen histogram descriptors count each event into one of two counter sets, and the host drains the idle set through a 16-bit readout port. SPI configures the chip and starts memory BIST.

![Routed chip, Metal4 and above, before its ECO](runs/img/route1.png)

The design is not signed off. It has been synthesized, floorplanned with its pad ring, power grid and scan chains, placed, given its clock trees and routed, with router markers left at the edge macros, and its tapeout GDS with seal ring and fill has been written. The timing ECO and a whole sign-off run to its end are the next steps. A whole run on the routed chip before its ECO was started on commit 43ce44d and stopped at the session's end, and the checks that it finished are in the table. Layout figures below come from the flow of commit b4728b2 (the clock trees from commit 6964177, whose clock-tree scripts b4728b2 leaves unchanged), function figures from `signoff` on commit 45dd3b3, and the RTL is that of commit 191b2e7 throughout.

## RTL freeze

The RTL is frozen on the RTL of commit 191b2e7, declared at the commit that adds this section. Every later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message. One change is already called for: the power run on the BIST window (design review finding L5, `make power-windows`) shows BIST drawing 1.82 times the workload's power, so BIST must pace its accesses or test one counter macro at a time.

The placed and clock-tree design of commit 6964177 has 1.445 mm2 of standard cells (clock tree, hold and delay cells included) and 2.393 mm2 of macros. At the specification's 53% this needs a core of 7.24 mm2, 2.69 mm a side, and with the pad ring's 362 um on each side a die of 3.41 mm square (11.7 mm2). The die of this pass is 3.306 mm square with a 2.582 mm core, which the trial synthesis sized, so its utilization is 57.6% after the tree. The die area of 3.41 mm square is the figure for the limits.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane count | `logic_cells` nearest 32,000 | 68,887 at four lanes, 64,346 at two: two lanes | [trial synthesis](runs/trial_synthesis.rst), run 1 |
| Cells | 64,000 planned, 1.5 times that at most | 58,022 `logic_cells` at two lanes | [trial synthesis](runs/trial_synthesis.rst), run 2 |
| Throughput | event time times lanes at most 1,024 cycles | 512 x 2 = 1,024 | bench `+test=workload` (`FIGURE event_cycles 512`) |
| Sort latency | at most 1,024/LANES + 64 = 576 cycles, equal for every event | 572 in every run | bench, every sorting run |
| Function | bench passes on RTL | 12 of 12 runs pass | `signoff --only lock,design,bench,mutants,coverage` (the CI function checks), commit 45dd3b3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 18 of 20 in control logic (six survivors) | the same run |
| Coverage | 90% of lines and branches | 99.7% of lines (1,144 of 1,148), 98.7% of branches (381 of 386) | the same run, now in CI |
| Bench time | twelve runs under 40 s together | 62 s (missed) | the same run |
| Gate-level bench | every run on the synthesized and the placed netlist, three random starts and all ones | 24 of 24 items pass (placed netlist of commit 963c567, before the clock tree) | `signoff --only gatesim` on a configuration that names the placed database |
| Equivalence, RTL match, structure | pass | pass on the placed netlist of commit 963c567 | `signoff --only equiv,rtl,structure` on the placed database |
| Crossings | every crossing listed and of its scheme | 7 of 7 items pass on the placed netlist, after listing the merged Gray pointer bits and the SPI side of `rst_n` | `signoff --only crossings` on the placed database |
| Early sign-off (constraints) | lock, sdc, constrained, exceptions pass | all pass | `make early`, commit b4728b2 |
| Utilization | 53% of the core | 57.6% after the clock tree (cells and macros over the core), missed | `check_floorplan` on the clock-tree database |
| Die | square | 3,305.5 um square, core 2,582 um | [placement](runs/place2.rst) |
| Setup and hold after the tree, both corners | no miss | setup +0.010 ns, hold +0.040 ns (placement wires, sort port hold excepted) | [clock trees](runs/clock_tree1.rst) |
| Setup and hold on the routed chip, extracted, before the ECO | no miss | setup -5.443 ns slow (312 endpoints), hold -1.596 ns slow and -1.378 ns fast, sort output hold -1.142 ns (missed) | whole `signoff` run on commit 43ce44d, stopped at the session's end |
| Slew and capacitance on the routed chip | no miss | 1,259 slew and 512 capacitance misses at the slow corner (missed) | the same run |
| Parasitics, corners, structure, crossings, size, bench, coverage on the routed chip | pass | all pass | the same run |
| Scan shift, final netlist | every chain shifts its length | four chains of 2,567 flops, two lockups, each marker after exactly 2,567 cycles; the fault copy fails | `make scan-shift scan-shift-fault` on commit 43ce44d |
| No unknown control output after reset, final netlist | pass | pass; the fault copy fails | `make xcheck xcheck-fault` on commit 43ce44d |
| Event port hold (R8) | no miss at either corner | +0.132 ns slow, +0.405 ns fast, with four delay cells on each input | [clock trees](runs/clock_tree1.rst) |
| Sort port hold | no miss at either corner | -0.470 ns slow, -0.521 ns fast after the tree, fixed by the ECO's delay cells (not run yet) | [clock trees](runs/clock_tree1.rst) |
| SRAM clock lead (R7) | 0.8 ns at the slow corner | 0.55 to 1.44 ns after repair, hold repair adds the rest | [clock trees](runs/clock_tree1.rst) |
| Clock fanout | 8 at most | 8 | [clock trees](runs/clock_tree1.rst) |
| Global routing | no overflow | 0 overflow, 21% usage | [clock trees](runs/clock_tree1.rst) |
| Detailed routing | no marker | 694 markers after eight passes, nearly all at the edge macros' pin edges, and 2,840 after three rounds of antenna repair that each routed again, with one antenna violation left (missed) | [clock trees and routing](runs/clock_tree1.rst) |
| Power, clear and BIST windows (R6) | below the workload | clear 0.98, BIST 1.82 times the workload's 25.1 mW (estimate, placed netlist), missed | `make power-windows` on the placed netlist |
| CI time | about 20 minutes | 25 minutes, `ci: 2 passed, 0 failed` | `.ci/run` on a clean clone of commit 963c567 |
| IR drop | 1.6% at peak per rail | not run | |
| Current density | under 70% of the LEF limit at 1.25 times peak | not run | |
| DRC and LVS | no marker | not run | |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 violations on the tapeout GDS of the routed chip with seal ring and fill (before the ECO); the fault case fails | `make check-tm2 check-tm2-fault` on commit 43ce44d |

## What is open

- The routed chip has not been through the timing ECO, and no whole sign-off run has finished: the one started on the routed chip was stopped after its first fourteen checks, so gate-level simulation, mutants on this commit, power, IR drop, current density, DRC, LVS, routing and antenna checks and `runs/signoff.csv` are still to come. `make signoff` contains every step, but its ECO and the steps after it have not run end to end.
- Global routing skipped the flow's repair to save an hour, and the routed chip shows the cost: 1,259 slew and 512 capacitance misses and setup down to -5.443 ns on extracted wires. The ECO must run `repair_design` before its timing repair, or global routing must repair again.
- The floorplan check's scan trace on the final database stops at the delay cells that hold repair put on `scan_in`, so it reports every chain open, while the scan shift simulation passes all four chains. The trace must pass through delay cells.
- Detailed routing leaves 694 markers (2,840 once the antenna repair after it has routed again three times) at the pin edges of the edge macros E2 and E3, where signal wires on Metal4 to TopMetal1 meet the macros' Metal4 supply pins and the Metal5 macro grid (design review finding L6). The macro grid or the edge macros' placement must change.
- BIST draws 1.82 times the workload's power (finding L5). The counter clear draws 0.98 times. Both figures are estimates on the placed netlist at the typical corner.
- Utilization is 57.6% after the clock tree against the specification's 53%, because the tree, hold repair and the event delay cells added 0.22 mm2 to a core that the trial synthesis sized. A die of 3.41 mm square gives 53%.
- The bench's twelve runs take about 62 s together, over the 40 s that sign-off asks for, because the design simulates at about 0.4 ms of simulated time per second in Verilator (about a third of it in the latch models of the 256 clock gates). This makes gate-level simulation and mutants slow.
- Mutant survivors: the stray-word counter's saturation (needs 2^32 words), the readout reset synchronizer's test bypass (no consequence at the pins in zero-delay simulation), one bit of the BIST check pipeline cleared by a soft reset, and an inverted BIST read enable at one counter macro. For the last, the netlist that sign-off mutates leaves the counter-pair BIST enables of some macros to X-fill, so that BIST in that run does not reach every counter macro; on the RTL, inverting the read enable of the counter macros makes the bist run fail, as it must.
- Two survivors in the control-logic draw: the y-axis shift of address generator 6 stuck off, which no run's configuration exposed (not analysed further), and the lost reset of the parameter strobe.
- Counter saturation at 0xFFFFFFFF and the counters' high halves are not reached by any test, since no host path preloads a counter.
- The hand-off views other than the GDS and the netlist (LEF, Liberty, SPEF for each corner) have no make target yet.
- The cell count is about twice the plan's estimate, because the kit has no full-adder cell; the floorplan was re-derived from the synthesized area.

## Using the repository

You need the machine's installed tools: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with the standard library, and `signoff`, the installed sign-off command, which every check below calls. Make `build` a link to a folder outside the checkout if you want results kept between checkouts.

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
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make trial-synthesis` | synthesizes at four and two lanes and counts `logic_cells` |

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, and the run records in `runs/`.
