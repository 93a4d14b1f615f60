# SCAMPI-SRT

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter: one flat chip in IHP SG13G2 at 100 MHz, with 13 SRAM macros and 86 pads. It takes each event of 32 detector words from the digitizer, unmixes it through a 32x32 coefficient matrix in two multiply-accumulate lanes, scales the results to 10-bit channels, tests them against 32 hierarchical polygon gates, and sends a left, right or no-sort decision with an 8-bit tag. Sixteen histogram descriptors count each event into one of two counter sets, and the host drains the idle set through a 16-bit readout port. SPI configures the chip and starts memory BIST.

![Placed chip](runs/img/place2.png)

The design is not signed off. It has been synthesized, floorplanned with its pad ring, power grid and scan chains, and placed; clock trees, routing and GDS come next.

## Targets and results

Layout figures come from the flow of commit 963c567 on the RTL of commit 191b2e7, which later commits leave unchanged; function figures come from `signoff` on commit 191b2e7.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane count | `logic_cells` nearest 32,000 | 68,887 at four lanes, 64,346 at two: two lanes | [trial synthesis](runs/trial_synthesis.rst), run 1 |
| Cells | 64,000 planned, 1.5 times that at most | 58,022 `logic_cells` at two lanes | [trial synthesis](runs/trial_synthesis.rst), run 2 |
| Throughput | event time times lanes at most 1,024 cycles | 512 x 2 = 1,024 | bench `+test=workload` (`FIGURE event_cycles 512`) |
| Sort latency | at most 1,024/LANES + 64 = 576 cycles, equal for every event | 572 in every run | bench, every sorting run |
| Function | bench passes on RTL | 12 of 12 runs pass | `signoff --only lock,design,bench`, commit 191b2e7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 18 of 20 in control logic | `signoff --only mutants`, commit 191b2e7 |
| Bench time | twelve runs under 40 s together | 54 s (missed) | `signoff --only bench`, commit 191b2e7 |
| Utilization | 53% of the core | 54.2% after placement (cells, buffers included, and macros over the core) | [placement](runs/place2.rst) |
| Die | square | 3,305.5 um square, core 2,582 um | [placement](runs/place2.rst) |
| Placed setup slack, func, slow corner | -0.5 ns or better (trial netlist target) | +0.279 ns, no failing endpoint (ideal clocks, 5% OCV, 0.3 ns uncertainty) | [placement](runs/place2.rst) |
| Placed setup slack, shift, slow corner | no miss | +14.464 ns | [placement](runs/place2.rst) |
| CI time | about 20 minutes | 25 minutes, `ci: 2 passed, 0 failed` | `.ci/run` on a clean clone of commit 963c567 |
| Early sign-off (constraints) | lock, sdc, constrained, exceptions pass | lock, sdc, constrained and exceptions pass | `make early` |
| Hold, both corners | no miss | not run: no clock tree yet | |
| IR drop | 1.6% at peak per rail | not run | |
| Current density | under 70% of the LEF limit at 1.25 times peak | not run | |
| DRC and LVS | no marker | not run | |

## What is open

- Clock tree synthesis, routing, fill, seal ring and GDS, and therefore every sign-off check after placement: gate-level simulation, equivalence, crossings on the final netlist, timing with parasitics, hold, power, IR drop, DRC and LVS.
- The bench's twelve runs take about 54 s together, over the 40 s that sign-off asks for, because the design simulates at about 0.4 ms of simulated time per second in Verilator (about a third of it in the latch models of the 256 clock gates). This makes gate-level simulation and mutants slow.
- Mutant survivors: the stray-word counter's saturation (needs 2^32 words), the readout reset synchronizer's test bypass (no consequence at the pins in zero-delay simulation), one bit of the BIST check pipeline cleared by a soft reset, and an inverted BIST read enable at one counter macro. For the last, the netlist that sign-off mutates leaves the counter-pair BIST enables of some macros to X-fill, so that BIST in that run does not reach every counter macro; on the RTL, inverting the read enable of the counter macros makes the bist run fail, as it must.
- Two survivors in the control-logic draw: the y-axis shift of address generator 6 stuck off, which no run's configuration exposed (not analysed further), and the lost reset of the parameter strobe.
- Counter saturation at 0xFFFFFFFF and the counters' high halves are not reached by any test, since no host path preloads a counter.
- The cell count is about twice the plan's estimate, because the kit has no full-adder cell; the floorplan was re-derived from the synthesized area.

## Using the repository

You need the machine's installed tools: Verilator, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with the standard library, and `signoff`, the installed sign-off command, which every check below calls. Make `build` a link to a folder outside the checkout if you want results kept between checkouts.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, the generated cases against the committed ones, `signoff` lock, design, bench and mutants, and side by side the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), then on to detailed placement, `signoff --early` on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/scampi.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make model-test`, `make cases` | the reference model's self-test; regenerate `tests/cases` |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, restarting from the last stage whose inputs did not change |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make trial-synthesis` | synthesizes at four and two lanes and counts `logic_cells` |

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, and the run records in `runs/`.
