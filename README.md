# SCAMPI-SRT

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter: one flat chip in IHP SG13G2 at 100 MHz, with 13 SRAM macros and 86 pads. It takes each event of 32 detector words from the digitizer, unmixes it through a 32x32 coefficient matrix in two multiply-accumulate lanes, scales the results to 10-bit channels, tests them against 32 hierarchical polygon gates, and sends a left, right or no-sort decision with an 8-bit tag. Sixteen histogram descriptors count each event into one of two counter sets, and the host drains the idle set through a 16-bit readout port. SPI configures the chip and starts memory BIST.

![Routed chip after its ECO, Metal4 and above](runs/img/route2.png)

The design is not signed off. `make signoff` has run on commit 3005810 through the flow to the routed chip, sign-off's parasitics, the timing ECO and the tapeout GDS with seal ring and fill, and the whole `signoff` run in both modes with `--record` (`runs/signoff.csv`), which ended `SIGNOFF FAIL scampi (not signed off): 21 passed; failed: equiv, drc, lvs, clocks; open: routing, antenna, slack, electrical`. Its DRC stopped at its time-out. The project's own checks were run on the same chip with the same make targets while that run went on. The misses stand in `signoff/pending` and in the table below, and the record is [the first sign-off run](runs/signoff1.rst). That chip has the first floorplan and the RTL before BIST pacing. The tree at the head of `main` carries the fixes that the run called for: BIST pacing in the RTL, and a second floorplan with a larger die, TopMetal1 tracks at the layer's spacing, no Metal4 over the edge macros, repair on global routing's wires and one antenna repair with margin. With the paced RTL, that flow has been routed in detail with 4 router markers after eight passes, against 694 on the first chip, and 76 nets over the antenna rule. Its ECO, which now repairs both modes and antennas, has been tried on that database with the flow's own OpenRCX extraction in place of sign-off's parasitics: setup -0.090 ns, hold -0.038 ns in func and -0.158 ns in shift at the fast corner, no antenna net and the same 4 markers (estimates, [ECO of the second floorplan](runs/eco2.rst)). Its finish and sign-off run have not been made ([routing fixes](runs/route2.rst), run C).

## RTL freeze

The RTL is frozen on the RTL of commit 191b2e7, declared at the commit that adds this section. Every later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message. One change has been made since: commit ac3ffd0 paces memory BIST to one access in four core cycles, for the power run on the BIST window (design review finding L5, `make power-windows`), which gave BIST 1.82 times the workload's power on the placed netlist and 1.34 times on the final netlist of the first chip. BIST now takes 184,361 core cycles (1.84 ms).

The placed and clock-tree design of commit 6964177 has 1.445 mm2 of standard cells (clock tree, hold and delay cells included) and 2.393 mm2 of macros. At the specification's 53% this needs a core of 7.24 mm2, 2.69 mm a side, and with the pad ring's 362 um on each side a die of 3.41 mm square (11.7 mm2). The second floorplan sizes the core for 1.30 times the cell area that the floorplan counts, the growth measured to the first routed chip: a core of 2,704 um and a die of 3,426 um square (11.74 mm2), the figure for the limits.

## Targets and results

Figures marked "first chip" come from `make signoff` on commit 3005810 and its whole `signoff` run, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane count | `logic_cells` nearest 32,000 | 68,887 at four lanes, 64,346 at two: two lanes | [trial synthesis](runs/trial_synthesis.rst), run 1 |
| Cells | 64,000 planned, 1.5 times that at most | 58,022 `logic_cells` at two lanes; size passes on the first chip | [trial synthesis](runs/trial_synthesis.rst), run 2; first chip |
| Throughput | event time times lanes at most 1,024 cycles | 512 x 2 = 1,024 | bench `+test=workload` (`FIGURE event_cycles 512`) |
| Sort latency | at most 1,024/LANES + 64 = 576 cycles, equal for every event | 572 in every run | bench, every sorting run |
| Function | bench passes on RTL | 17 of 17 items pass, on the RTL of the first chip and on the paced-BIST RTL | first chip; `signoff --only lock,design,bench,mutants,coverage` on commit ac3ffd0's tree |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass on both RTLs, with the same six survivors | the same runs |
| Coverage | 90% of lines and branches | pass on both RTLs (99.7% of lines and 98.7% of branches on commit 45dd3b3) | the same runs, and in CI |
| Bench time | the bench's runs under 40 s together | 56 to 59 s with paced BIST, 62 s before (missed) | the same runs |
| Gate-level bench | every run on the synthesized and the final netlist, three random starts and all ones | 24 of 24 items pass on the final netlist | first chip |
| Equivalence | final netlist equal to the synthesized one | 5 of 6 items; 16 counter macro clock inputs are left unmatched behind the flow's clock gate copies (listed as a fault of the check); the own check of the copies passes and fails on its fault case | first chip; `make check-gate-copies check-gate-copies-fault` |
| RTL match, structure, crossings, size, placement, macros, grid, constraints, exceptions, SDC, corners, parasitics | pass | all pass | first chip |
| Power and IR drop | power on the workload, static drop within the limit | power and IR pass | first chip |
| Early sign-off (constraints) | lock, sdc, constrained, exceptions pass | all pass | `make early`, commit b4728b2 |
| Utilization | 53% of the core | 58.0% on the first chip after its ECO, 1.470 mm2 of cells (missed); 49.4% placed on the second floorplan, sized for 53% once the tree and repairs have added their cells | `check_floorplan` on the final database of the first chip; `make check-floorplan` on the second floorplan |
| Die | square | 3,305.5 um square (first chip), 3,426.5 um square (second floorplan) | [placement](runs/place2.rst), [routing fixes](runs/route2.rst) |
| Setup, extracted | no miss | -4.902 ns at the slow corner on 234 endpoints, after the ECO (missed); second floorplan after its ECO: -0.090 ns on 2 endpoints (OpenRCX, an estimate) | first chip; `make routed-reports` in [ECO of the second floorplan](runs/eco2.rst) |
| Hold, extracted | no miss | func -0.535 ns slow, -0.789 ns fast; sort outputs -1.142 ns slow and -0.965 ns fast; shift -1.875 ns slow, removal from `rst_n` -1.737 ns (missed); second floorplan after its ECO: func +0.079 ns slow, -0.038 ns fast, shift +0.147 ns slow, -0.158 ns fast (OpenRCX, an estimate) | first chip; the same ECO run |
| Slew and capacitance | no miss | 581 slew and 302 capacitance misses at the slow corner after the ECO, worst 6.73 ns and 961 fF (missed); second floorplan after its ECO: 3 and 2 at the slow corner, 1 and 2 at the fast corner, off the output pads (OpenRCX, an estimate) | first chip; the same ECO run |
| Clocks | port registers within 0.5 ns of the mean, sharp edges | port skew 1.61 ns (`core_clk`, a counter macro's read flop) and 3.44 ns (`scan_clk`), clock slew up to 796 ps at the typical corner on 111 pins (missed) | first chip |
| Scan shift, final netlist | every chain shifts its length | four chains of 2,567 flops, two lockups, each marker after exactly 2,567 cycles; the fault copy fails | `make scan-shift scan-shift-fault`, first chip |
| No unknown control output after reset, final netlist | pass | pass; the fault copy fails | `make xcheck xcheck-fault`, first chip |
| Event port hold (R8) | no miss at either corner | +0.736 ns slow, +1.079 ns fast on the final chip | `make cts-reports-final`, first chip |
| Sort port hold | no miss at either corner | -1.142 ns slow, -0.965 ns fast on the final chip: timing repair in the ECO turned the delay cells into buffers (missed); the second floorplan's ECO keeps its 22 delay cells, and no sort output misses hold (OpenRCX, an estimate) | the same run; the same ECO run |
| SRAM clock lead (R7) | 0.8 ns at the slow corner | 0.55 to 1.44 ns after repair, hold repair adds the rest | [clock trees](runs/clock_tree1.rst) |
| Clock fanout | 8 at most | 8 after the tree, 10 on one net after the ECO | [clock trees](runs/clock_tree1.rst); `make cts-reports-final`, first chip |
| Global routing | no overflow | 0 overflow on both floorplans | [clock trees](runs/clock_tree1.rst), [routing fixes](runs/route2.rst) |
| Detailed routing | no marker | first chip: 922 router markers after the ECO's eight passes, all over the edge macros E2 and E3, and sign-off's routing check finds 946 rule breaks and 169 shorts (missed); second floorplan: 4 markers after eight passes, and 4 after its ECO and two antenna rounds | first chip; `make route`, run C in [routing fixes](runs/route2.rst); the same ECO run |
| Antennas | no violation | first chip: 134 nets that the ECO routed again (missed); second floorplan: 76 nets after detailed routing, none after its ECO's two antenna rounds | first chip; run C; the same ECO run |
| LVS | every pin on its net | 25 of 26 items; 5 shorts from the router markers (missed) | first chip |
| DRC | no marker | the GDS matches the database; the kit's deck had not finished after 180 minutes (`patience` 3) in its latch-up rule group, run flat, so the check errs and DRC is not known (missed) | first chip |
| Power, clear and BIST windows (R6) | below the workload | first chip: clear 0.94, BIST 1.34 times the workload's 55.9 mW (missed); paced BIST: clear 0.94, BIST 0.88 times the workload's 54.0 mW (estimates, typical corner) | `make power-windows` on the first chip's final netlist; on the clock-tree netlist of run C in [routing fixes](runs/route2.rst) |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst 43.7% of the DC limit at 1.25 times the measured currents, over 1,520,234 segments and vias; each fault case fails | `make current-density`, first chip |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 violations on the tapeout GDS; the fault case fails | `make check-tm2 check-tm2-fault`, first chip |
| CI time | about 20 minutes | 17 minutes, `ci: 2 passed, 0 failed` | `.ci/run` on a clean clone of commit 7872a94 |

## What is open

- DRC of the first chip is not known: the kit's deck runs flat, and its latch-up rule group had not finished after the 180 minutes that `patience = 3` allows. A longer time-out or a faster deck run is needed.
- Setup misses by up to 4.9 ns on the first chip, through weak cells on long wires (an `sg13g2_xnor2_1` driving 460 fF in edge unit 1), and slew and capacitance miss on 581 and 302 pins. Global routing skipped the flow's repair, and the ECO could not buffer the worst drivers on the routed chip. The second floorplan repairs on global routing's wires, where setup read -0.743 ns on three endpoints.
- Hold misses remain on scan connections between units and on the readout's synchronizer inputs in shift mode, where every clock is `scan_clk` and the trees' latencies differ by up to 3.4 ns. Removal from `rst_n` misses in shift mode by 1.7 ns. The ECO now repairs shift hold before the functional mode. On the second floorplan it left removal from `rst_n` 0.158 ns short at the fast corner, because the estimates of its new nets differ from their routed wires, and a second round on its own result is needed (estimates). Shift mode also times the D pins of scan flops, whose hold arcs do not depend on `SCE`, so its hold repair delays functional inputs too.
- Detailed routing of the first chip leaves its markers over the edge macros E2 and E3 (design review finding L6), and they make LVS find five shorts. The second floorplan's flow, with TopMetal1 tracks at the layer's spacing and no Metal4 over the edge macros, leaves 4 markers, none there.
- On the first chip, 134 nets that the ECO routed again break the antenna rule. The ECO now repairs antennas after its detailed routing, up to three rounds, and on the second floorplan two rounds took 105 nets to none. The diodes push 21 nets of at most 8 loads over the fanout limit of 8, one of them a clock net.
- The sort output delay cells were turned into buffers by the ECO's timing repair on the first chip, so its sort output hold fails. The flow now holds them with `set_dont_touch`, and all 22 stayed as they were in the ECO of the second floorplan.
- BIST on the first chip draws 1.34 times the workload's power. With BIST paced, the estimate on the clock-tree netlist of the second floorplan is 0.88 times. The final netlist of that floorplan has not been measured.
- Utilization of the first chip is 58.0% against 53% after its ECO, with 1.29 times the cell area that the floorplan counted. The second floorplan is sized for 53% on its final chip, which has not been built.
- Sign-off's equivalence check finds no partner for the eight clock gate copies at the counter macros' clock pins and fails on 16 macro clock inputs, though its RTL match passes on the same netlist. This is listed as a fault of the check, and `make check-gate-copies` stands in.
- The routing check counts the 66 pad nets as routed above TopMetal1, at their bond pads, whose pins are on TopMetal2.
- The bench's runs take 56 to 59 s together, over the 40 s that sign-off asks for, because the design simulates at about 0.4 ms of simulated time per second in Verilator (about a third of it in the latch models of the 256 clock gates). Paced BIST lengthens the `bist` run from 4.3 to 9.1 s.
- Mutant survivors: the stray-word counter's saturation (needs 2^32 words), the readout reset synchronizer's test bypass (no consequence at the pins in zero-delay simulation), one bit of the BIST check pipeline cleared by a soft reset, and an inverted BIST read enable at one counter macro. For the last, the netlist that sign-off mutates leaves the counter-pair BIST enables of some macros to X-fill, so that BIST in that run does not reach every counter macro; on the RTL, inverting the read enable of the counter macros makes the bist run fail, as it must. The pacing logic of BIST has not been drawn as a mutant.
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
| `make routed-reports` | setup, hold, slew, capacitance, fanout, sort delay cells and antennas on a routed database, one mode and corner a session, on sign-off's parasitics (`REPORT_PARASITICS`) or else OpenRCX's; `ROUTED_STAGE=5_3_fillcell` reports the chip before the ECO |
| `make cts-reports`, `make cts-reports-final` | insertion delay, skew, port register arrivals, port slack and SRAM clock leads, one corner a session, after the tree or on the final chip |
| `make scan-shift`, `make xcheck` | scan shift simulation through every chain, and a four-state simulation in which no control output is unknown after reset, both on the final netlist in Icarus Verilog |
| `make power-windows` | power on the counter clear and BIST windows against the workload, on the final netlist |
| `make current-density` | supply current density at 1.25 times the measured currents against 70% of the technology LEF's limits, from sign-off's current files |
| `make check-tm2` | TopMetal2 wide-line spacing (TM2.bR) on the tapeout GDS |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make check-gate-copies` | each counter macro's clock gate copy against its set's own gate, on the final netlist |
| `make scan-shift-fault`, `make xcheck-fault`, `make current-density-fault`, `make check-tm2-fault`, `make check-gate-copies-fault` | each own check on a bad input, passing only when the check fails for the expected reason |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make trial-synthesis` | synthesizes at four and two lanes and counts `logic_cells` |

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, and the run records in `runs/`.
