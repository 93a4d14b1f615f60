# SCAMPI-SRT

SCAMPI-SRT is the gating and histogram processor of a spectral cell sorter: one flat chip in IHP SG13G2 at 100 MHz, with 13 SRAM macros and 86 pads. It takes each event of 32 detector words from the digitizer, unmixes it through a 32x32 coefficient matrix in two multiply-accumulate lanes, scales the results to 10-bit channels, tests them against 32 hierarchical polygon gates, and sends a left, right or no-sort decision with an 8-bit tag. Sixteen histogram descriptors count each event into one of two counter sets, and the host drains the idle set through a 16-bit readout port. SPI configures the chip and starts memory BIST.

![Release 1.3's tapeout GDS (run K2)](runs/img/run_k2.png)

**Main's chip, run L3, is signed off; it is not a release yet.** Commit 61b9952 mends the readout and sort ports at the start of a soft reset: release 1.3's readout port went on transferring up to four words of an aborted drain at the first `rd_clk` edges of a soft reset, and its sort port could show a decision in the reset's first cycle. The bench's `reset_ports` test (commit d3ffd52) fails on release 1.3's RTL with 18 errors and passes on the mended RTL. Run L1 laid out the mended RTL from an empty build folder, and its whole `signoff` run with `--record` ended `SIGNOFF FAIL scampi (not signed off): 28 passed; failed: goals`, on one goal, `die_area_um2: 1.1819e+07 (at most 1.18e+07)`: the floorplan had taken the core's sides up to the site grid, and the die came to 3,437.82 um square. Every other check passed, among them slack 36 of 36 (setup +0.0039 ns slow), LVS 27 of 27 and DRC 3 of 3 ([run L1: ports at a soft reset](runs/run_l1.rst)). The floorplan of commit b62a690 keeps the square die within the goal: for the mended netlist the core is 5,646 sites by 717 rows, 2,710.08 x 2,710.26 um, and the die 3,433.14 um square (11.786 mm2). Run L2 lays the same netlist out again from that floorplan, with the final ECO of commit 1ce4f1f, which gives an early port register that no nearby leaf can take a clock buffer of its own ([run L2: the floorplan within the die area goal](runs/run_l2.rst)). Run L2 reached the tapeout GDS at 04:38 on commit 1ce4f1f with 0 router markers and no net over the antenna rule, and `make check-floorplan-final` passes on it (52.4% of the core); a partial `signoff` run of the slack and clocks checks alone passed both, with setup +0.6808 ns at the slow corner, hold +0.0577 ns at the fast corner and core_clk's port registers within 0.337 ns of the mean. Run L3 is `make layout` from an empty build folder on commit cd6f572, and its `6_final.odb` equals run L2's byte for byte ([run L3: run L2 from an empty build folder, and its sign-off run](runs/run_l3.rst)). Its whole `signoff` run with `--record` ended `SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` (slack 36 of 36 with setup +0.6808 ns slow and hold +0.0577 ns fast, clocks 16 of 16, gatesim 16 of 16, LVS 26 of 26, DRC 3 of 3 in 11,255 s, the die area goal at 1.1786e+07 um2), and `runs/signoff.csv` is its record; every own check of `make signoff-checks` passed beside it, `make readout-reset-bound` reading 11.951 ns at the slow corner against 15 ns, and `make handoff` and `make pinout` passed on its build. `make supply-figures` on its IR run reads a worst static drop of 0.240% on VDD at peak (an estimate). The release run and the move of the table, the pinout and the integration notes to this chip have not been done, so release 1.3 below stays the last release, with the port fault, and the table gives release 1.3's figures.

**Release 1.3 is commit cea5410, and the chip is signed off.** It repairs three faults of release 1.2's RTL that showed at the pins from legal inputs (commit 6e659ca, design review F1 to F3): a HIST_DESC write served while an event's bins are formed gave a bin that neither value gives, a DRAIN served during the readout soft reset was answered OK and never carried out, and a COMMAND write with one listed and one unlisted bit was carried out. The bench of commit 3510351 has a test for each, which fails on release 1.2's RTL and passes on the repaired RTL. The chip was laid out again from synthesis: `make signoff` from an empty build folder on commit 6e659ca built it to the timing ECO (run K1), and its whole sign-off failed one clocks item, the first flop of scan chain 1 at 0.578 ns from the core registers' mean against 0.5 ns for a port register. The final ECO of commit a80d478 now moves every port register more than 0.40 ns from its clock's mean to a leaf near the mean, the scan chains' first flops among them. Run K2 is that final ECO on run K1's timing ECO database, then the finish and `make signoff-checks`: its whole `signoff` run with `--record` ended `SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with core_clk's port registers within 0.396 ns of the mean, setup +0.1125 ns at the slow corner and hold +0.0438 ns at the fast corner. The release run, `signoff run signoff/scampi.toml --release` on the build that it left, in a checkout of commit cea5410, which adds that run's `runs/signoff.csv` and changes only documents, ended `SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults` ([release 1.3: RTL repairs](runs/release13.rst), [release notes](doc/release.rst)). The final database, `6_final.odb`, has sha256 eea5a0ac11b8ecf0f748387d2fd03897962279a2e8f6735ae01ecbcc56685841. The chip has not been rebuilt from an empty build folder on one commit: its stages through the timing ECO ran on commits 6e659ca and c5ea154, and its final ECO on a80d478, whose inputs are those of every later commit. The table below is release 1.3's chip.

Release 1.2 is commit 5156833, and its chip is signed off too; it carries the RTL faults F1 to F3. `make signoff` from an empty build folder on a clean checkout of commit 3a67e6c (run J7) ended with exit status 0, its whole `signoff` run with `--record` ended `SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and the release run on commit 5156833 ended `SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults` ([release 1.2](runs/release12.rst)). Release 1.2 gave the chip the clock tree that the specification's clocking section plans and the ECOs that the new tree needed, and a Metal1 fill that also enters the filler cells; release 1.3 keeps that flow. Its final database has sha256 d74a3b8bc7f69ca16cb0a8ea58d431b120d65d52b81332957f9f5f1a649871ac.

Release 1.1 is commit e6cdbde, and its chip is signed off too. `make signoff` from an empty build folder on a clean checkout of that commit rebuilt the chip in 2 h 24 min and ended with exit status 0: its whole `signoff` run with `--record` ended `SIGNOFF PASS scampi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check passed. The release run, `signoff run signoff/scampi.toml --release` on a copy of the build that it left, ended `SIGNOFF PASS scampi: 30 passed; not applicable: frozen, rebuilt, levels, faults` ([release 1.1: signal port pins on TopMetal1](runs/release11.rst), [release notes](doc/release.rst)). The chip is run G4: run G3's flow, stage for stage, with each of the 66 signal port pins drawn on the TopMetal1 shape of its bond pad rather than on TopMetal2, since the specification keeps TopMetal2 for power. The bond pad, its opening and the pad cells are as before. Every stage log of the build matches run G3's rebuild apart from those 66 pins, `6_final.v` and `6_final.sdc` are run G3's byte for byte, and `6_final.def` differs from run G3's only in the 66 pins' layer. The sign-off figures are run G3's, and release 1.1's `runs/signoff.csv` is run G3's record (commit 2db5479, [closure, run G's sign-off and its final ECO](runs/closure4.rst)), which the whole run and the release run of commit e6cdbde repeated. `runs/signoff.csv` is now run L3's record; release 1.3's record (run K2) is the file in commit cea5410. Commits e6cdbde to b73365f changed only the documents, the generated pinout, the pinout script's handling of supply pins and the hand-off fault recipe. Release 1.1 stays buildable from its own checkout of commit e6cdbde.

Release 1.0 (commit f4509e0, run G3) ended SIGNOFF OPEN in the whole run and SIGNOFF FAIL in the release run, on the routing check's `top_layer` item alone, which found the signal port pins on TopMetal2 ([release 1.0: make signoff and the release run on one commit](runs/release1_signoff.rst)). The first chip (first floorplan, commit 3005810) and run F (commit 87e4801) are superseded; their records are [the first sign-off run](runs/signoff1.rst) and [closure, run F's ECO, finish and sign-off](runs/closure3.rst).

## RTL freeze

The RTL is frozen on the RTL of commit 191b2e7, declared at the commit that adds this section. Every later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message. Six changes have been made since, in three commits. Commit ac3ffd0 paces memory BIST to one access in four core cycles, for the power run on the BIST window (design review finding L5, `make power-windows`), which gave BIST 1.82 times the workload's power on the placed netlist and 1.34 times on the final netlist of the first chip. BIST now takes 184,361 core cycles (1.84 ms). Commit ce88283 gives each counter macro a clock gate of its own, because sign-off's equivalence check found no partner for the gate copies that the layout added (design review finding C1), and takes the MISO enable from a register, because the path from `spi_cs_n` through the pad enable missed its budget by 0.743 ns (finding C2). Commit 6e659ca mends the three faults of release 1.2's RTL that design review findings F1 to F3 give, each shown by a bench test that fails on the RTL before it: each event forms its histogram bins from one copy of the descriptors' bin fields, a DRAIN is refused during the readout soft reset, and a COMMAND write with more than one bit set anywhere in the word is an ERROR.

The placed and clock-tree design of commit 6964177 has 1.445 mm2 of standard cells (clock tree, hold and delay cells included) and 2.393 mm2 of macros. At the specification's 53% this needs a core of 7.24 mm2, 2.69 mm a side, and with the pad ring's 362 um on each side a die of 3.41 mm square (11.7 mm2). The second floorplan sizes the core for 1.30 times the cell area that the floorplan counts, the growth measured to the first routed chip: a core of 2,704 um and a die of 3,426 um square (11.74 mm2), the figure for the limits.

## Targets and results

Figures marked "run K2" come from release 1.3's chip: run K2's whole `signoff` run with `--record` and the own checks of its `make signoff-checks`, or `make handoff`, `make pinout` and `make supply-figures` on its build (run record [release 1.3](runs/release13.rst)). Figures marked "run K1" come from the stages of `make signoff` from an empty build folder on commit 6e659ca that run K2 kept. Release 1.2's figures are in its run record ([release 1.2](runs/release12.rst)), and release 1.1's in its own ([release 1.1](runs/release11.rst)); the release notes (`doc/release.rst`) compare them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane count | `logic_cells` nearest 32,000 | 68,887 at four lanes, 64,346 at two: two lanes | [trial synthesis](runs/trial_synthesis.rst), run 1 |
| Cells | about 32,000 estimated in the plan; `cells` = 64,000 in the limits | 58,327 `logic_cells` at two lanes (release 1.2: 57,948), about 1.8 times the estimate, because the kit has no full-adder cell and every adder and counter bit is built from several gates; size passes | `make synth` in run D (commit ce88283's RTL); run K2 |
| Throughput | event time times lanes at most 1,024 cycles | 512 x 2 = 1,024 | bench `+test=workload` (`FIGURE event_cycles 512`) |
| Sort latency | at most 1,024/LANES + 64 = 576 cycles, equal for every event | 572 in every run | bench, every sorting run |
| Function | bench passes on RTL | 13 of 13 items pass, the carry case, the faulty BIST and the `descriptors` run among them; `+test=spi,windows`, `windows,spi` and `reset_core,spi` pass since commit 97c457c, and each reset test after any other test since commit 2027f7e (48 orders); on release 1.2's RTL the `descriptors`, `spi` and `reset_readout` runs of commit 3510351 fail | run K2; run J6; [release 1.3](runs/release13.rst) |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass (90% and 95%), with survivors 22, 24, 25 and 109, which no test can reach (specification, Test plan) | run K2 |
| Coverage | 90% of lines and branches | pass: 99.66% of lines, 98.72% of branches | run K2 |
| Bench time | the bench's runs under 40 s together | 41.0 s in run K2's sign-off with no other sign-off run beside it, over the target (sign-off noted it and passed the bench); 35.1 s in run K1's; 28.7 s in run J7's, before the `descriptors` run; earlier runs beside other work took up to 65 s ([bench time](runs/bench_time.rst)) | run K2; run K1; run J7 |
| Gate-level bench, memory BIST on the final netlist | every run on the synthesized and the final netlist, three random starts and all ones | 16 of 16 items pass, the bist run among them: memory BIST through all 13 SRAMs, started from SPI, passes on the final netlist | run K2 (gatesim) |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items pass | run K2 |
| RTL match, structure, crossings, size, placement, macros, grid, constraints, exceptions, SDC, corners, parasitics, antennas | pass | all pass (grid 11 of 11, crossings 6 of 6, macros 15 of 15, constrained 19 of 19, SDC 24 of 24, corners 12 of 12, parasitics 3 of 3) | run K2 |
| Power and IR drop | power on the workload, static drop within the limit | power and IR pass: 44.98 mW at the typical corner, of which the clock 23.84 mW (release 1.2: 43.5 and 22.43 mW); worst static drop 0.246% (2.955 mV) against 1.6%, 0.308% at 1.25 times peak (`make supply-figures`) (estimates: typical corner, activity without cell delays) | run K2 |
| Early sign-off (constraints) | lock, sdc, constrained, exceptions pass | all pass on the placed database of run D | `make early`, commit 065ca2c |
| Utilization | 53% of the core | 52.5% (cells 1.465 mm2, macros 2.393 mm2, core 7.354 mm2) | run K2 |
| Die | square, at most 11.8 mm2 | 3,434.04 um square, 11.79 mm2 (release 1.2: 3,422.88 um, 11.72 mm2) | run K2 |
| Setup, extracted | no miss | pass: +0.1125 ns at the slow corner in func (run K1: +0.195 ns; release 1.2: +0.367 ns), on the moved chain head's path through a hold delay cell that the final ECO added; +4.836 ns in shift; recovery +2.956 ns | run K2 |
| Hold, extracted | no miss | pass: +0.0438 ns at the fast corner in func and shift, +0.122 ns slow and +0.108 ns typical in func; removal +0.905 ns fast; sort outputs +0.096 ns fast and +0.804 ns slow | run K2 |
| Slew and capacitance | no miss | pass at every corner in both modes (electrical, 19 of 19 items) | run K2 |
| Clocks | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps at the typical corner, fanout 8 | pass (16 of 16 items): core_clk's 33 port registers within 0.396 ns of the mean at the slow corner (run K1: 0.578 ns, a scan chain head), rd_clk's within 0.046 ns, spi_clk's within 0.347 ns; clock pin slew up to 91.0 ps at the typical corner and 126 ps at the slow; fanout within 8 with antenna diodes left out; core register skew 1.345 ns at the slow corner (2.538 to 3.884 ns) and 0.665 ns at the fast, against the tree plan's 0.5 ns | run K2; run K2 (`make cts-reports-final`) |
| Scan shift, final netlist | every chain shifts its length | every chain of 2,644 flops delivers its marker after exactly its length; the cut chain fails | `make scan-shift scan-shift-fault`, run K2 |
| No unknown control output after reset, final netlist | pass | pass; the fault copy fails | `make xcheck xcheck-fault`, run K2 |
| Event port hold (R8) | no miss at either corner | +0.439 ns slow, +0.906 ns fast | `make cts-reports-final`, run K2 |
| SRAM clock lead (R7) | 0.8 ns at the slow corner | +0.375 to +1.238 ns at the slow corner: five counter macros lead their driving registers by less than 0.8 ns, and hold at every macro pin passes in sign-off | `make cts-reports-final`, run K2 |
| Global routing | no overflow | 0 overflow, 21.54% of the resources used, after three congestion rounds | run K1 (`5_1_grt.log`) |
| Detailed routing | no marker | 0 router markers after the final ECO; sign-off's routing check passes, 6 of 6 items: no rule break, no short, no net or port pin above TopMetal1, no net above TopMetal2 | run K2 |
| Signals above TopMetal1 | none; TopMetal2 carries power only | sign-off's routing check, `top_layer`, passes; every signal port's GDS label is on TopMetal1 over a TopMetal1 pin inside its bond pad (`make handoff`); the copy with `ev_clk` labelled on TopMetal2 fails (`make handoff-fault`) | run K2 |
| Antennas | no violation | pass | run K2 |
| LVS | every pin on its net | pass, 27 of 27 items, with the kit's magic extraction, in 4,234 s of the run; the SRAMs, pads, bond pads and fillers are black boxes | run K2 |
| DRC | no marker | pass, 3 of 3 items in 6,893 s of the run: no counted marker in any rule group, density included (Metal1 39.58% of the chip, Activ 35.10% against 35%); 1,043 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted | run K2 (and its density log) |
| Power, clear and BIST windows (R6) | below the workload | pass: core power 50.8 mW in the workload window, counter clear 48.8 mW (0.96 times) and BIST 44.3 mW (0.87 times), 58.2, 56.0 and 51.5 mW with the pads (estimates: typical corner, activity without cell delays) | `make power-windows`, run K2 |
| Current density | under 70% of the LEF limit at 1.25 times peak | pass: worst 40.6% of the DC limit at 1.25 times peak, in a Metal1 rail of VSS 0.26 um wide at (950.04, 1791.87) um (`make supply-figures`); the fault cases fail | `make current-density current-density-fault`, run K2 |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 violations among 455 TopMetal2 parts wider than 5 um on the tapeout GDS; the fault case fails | `make check-tm2 check-tm2-fault`, run K2 |
| Hand-off views | each view read back | built from run K2's database and the whole run's parasitics and read back: tapeout GDS (1,229,154 fill shapes; every signal port labelled on TopMetal1 over its bond pad), LEF abstract, netlists with and without supply pins (85,596 instances), SPEF and Liberty model at three corners (one session a corner, without the constraints' driving cell), SDC of both modes (12 views), read at three corners in func and the slow corner in shift; the cut SPEF, the abstract without a pin and the GDS with a port labelled on TopMetal2 fail | `make handoff handoff-fault` on commit a80d478, run K2 |
| Pinout | 86 pads, each on its interface's side, a supply pair on each side | pass, `doc/pinout.rst` from run K2's database, with each port pin's layer: TopMetal1 for the 66 signal pads, TopMetal2 for the 20 supply pads; pad order, sides, cells and layers are release 1.2's, and the coordinates moved with the die (3,434.04 um); the swapped pads, the missing VSS pad and the count are refused | `make pinout pinout-fault` on commit a80d478, run K2 |
| CI time | about 20 minutes | 15 minutes, `ci: 2 passed, 0 failed`, beside run K2's release run; 11 to 17 minutes on earlier commits | `.ci/run` on a clean clone of commit cea5410 |
| Rebuild | `make signoff` from an empty build folder gives the same chip | not shown for release 1.3: run K1 ran from an empty build folder on commit 6e659ca, and run K2's final ECO ran on commit a80d478 in the same build folder; release 1.2: commit 3a67e6c gave run J6's final database byte for byte | run K1, run K2; [release 1.2](runs/release12.rst), run J7 |

## What is open

Releases 1.1, 1.2 and 1.3 are signed off, and so is main's chip, run L3, which is not a release yet. These items stay open or are known weaknesses of release 1.3 (run K2) unless they name another chip:

- **Release run of run L3's chip.** `signoff run signoff/scampi.toml --release` has not been run on run L3's build, so the chip is signed off but not released. The table, `doc/pinout.rst`, the integration notes and the release notes' figures still describe release 1.3. The whole run and the own checks of run L3 ran as separate commands beside each other, so `make signoff` as one command has not been run on it.
- **Clock tree targets on run L3's chip** (`make cts-reports-final`): register skew 0.776 ns at the slow corner (2.582 to 3.359 ns) and 0.399 ns at the fast, against 0.5 ns; counter macros B0 and B3 lead their driving registers by 0.572 and 0.564 ns at the slow corner (0.8 ns); the readout and SPI registers' means sit +0.504 and -0.341 ns from the core registers' (0.15 ns). The worst insertion (3.359 ns slow) and the smallest hold (+0.0577 ns fast in sign-off, against +0.050 ns) are met. Activ density is 35.19% of the chip against 35%.
- **The final ECO's hold patch.** On run L3's chip (and run L2's) the final ECO gave 853 endpoints a delay cell (run L1: 3). 640 of them are scan data pins (`SCD`), whose hold check in the kit's scan flops has no condition on the scan enable, so the ECO's view times each chain link in `func` though `scan_en` is 0 there; 155 are data pins and 58 SRAM inputs. 843 of them sat at 0.080 to 0.120 ns at the fast corner, above the repair's margin of 0.08 ns and under the patch's 0.12 ns. The cells cost area and power, not timing. Why run L1's chip had only 3 such endpoints was not read ([run L3](runs/run_l3.rst)).
- **The port register clock buffer.** The final ECO gives an early port register that no leaf within reach can take a `sg13g2_buf_1` on its clock pin, whose delay is fixed whatever the register's offset; on run L3's chip it took `sort_left` and `sort_right` from -0.416 to -0.327 ns of core_clk's mean on the ECO's view. The window check after the moves stops the ECO if the buffer is not enough.
- **Bench time on run L3.** The bench's runs took 88 s together in run L3's sign-off, which ran its checks fourteen at a time, over the 40 s that sign-off asks for; sign-off passed the bench with a note.
- **Rebuild of release 1.3 from an empty build folder.** Run K2 kept run K1's stages through the timing ECO, built from an empty folder on commit 6e659ca (c5ea154 from detailed routing on), and ran the final ECO of commit a80d478 on them. No stage input changed after a80d478, but `make signoff` from an empty build folder on the release commit has not been run, so its repeat of run K2's database is not shown.
- **Scan chain heads in the tree stage.** The tree stage and its balancing hold the event and sort port registers to the port window, and not the four scan chains' first flops, which count as core_clk port registers because the func constraints give `scan_in` an input delay. The final ECO moves any port register more than 0.40 ns from its clock's mean to a leaf near the mean (commit a80d478); on run K1's database it moved two chain heads. `make cts-reports` reports the chain heads since that commit.
- **Setup margin.** Setup at the slow corner is +0.1125 ns (run K1: +0.195 ns; release 1.2: +0.367 ns). The slowest path starts at the moved chain head `u_hist_bank1.modify_half`: its clock arrives about 0.35 ns earlier than in run K1, and the final ECO's hold repair put a delay cell of 0.82 ns on its output, which the path passes.
- **Bench time.** The bench's runs took 41.0 s together in run K2's sign-off, with no other sign-off run beside it, over the 40 s that sign-off asks for; the `descriptors` run of commit 3510351 added 2.0 s. Sign-off passed the bench with a note.
- **Readout and sort ports at the start of a soft reset, on release 1.3's chip.** Release 1.3's readout port takes a soft reset through the flush handshake's two-flop synchronizer, so up to four words of an aborted drain can still be transferred at the first `rd_clk` edges of the reset, and its sort port registers take the core soft reset one cycle late. Main's RTL mends both (commit 61b9952). Its first chip, run L1, failed sign-off on the die area alone (3,437.82 um square, 1.1819e+07 um2 against at most 1.18e+07 um2). Run L2 laid it out again from the floorplan of commit b62a690 (die 3,433.14 um square), and run L3 rebuilt that chip byte for byte from an empty build folder on commit cd6f572. Run L3's whole sign-off ended `SIGNOFF PASS`, and its own checks, hand-off views and pinout passed, so the mended RTL's chip is signed off; its release run is still to be made, and it is not released.

- **Clock tree targets not met.** On release 1.3's chip (run K2, `make cts-reports-final`) register skew is 1.345 ns at the slow corner (target 0.5 ns), the worst insertion 3.884 ns (3.7 ns), five counter macros lead their driving registers by 0.375 to 0.731 ns (0.8 ns), the smallest hold is +0.0438 ns (+0.050 ns), and the readout and SPI means sit +0.177 and -0.575 ns from the core's (0.15 ns); met are the event and sort ports' hold at both corners, the fast insertion (1.779 ns), clock pin slew (91.0 ps typical) and fanout. Clock power is 23.84 mW (release 1.2: 22.43 mW). On release 1.2's chip: skew 1.709 ns, insertion 4.236 ns, leads 0.259 to 0.612 ns, hold +0.0339 ns, means +0.348 and -0.391 ns. The balancing judges the tree on the placement's estimates, which read the register tree about 0.5 ns slower than the extraction and some long tap wires faster, so its window does not survive extraction; calibrating the tree stage's clock wires by length, or balancing again on the timing ECO's extraction, is the next step ([release 1.2](runs/release12.rst)).
- **Activ density** is 35.10% of the chip against the kit's minimum of 35% (the density deck's log in run K2; release 1.2: 35.33%), a thin margin that the Activ fill sets.
- **Clock net fanout in the report.** `make cts-reports-final` gives the largest clock net fanout as 11 on run K2's chip, on a gated leaf with 5 registers' buffers and 6 antenna diodes: the report counts every input pin, diodes too. Sign-off's electrical check, which leaves the diodes aside, passes the fanout limit of 8.
- **Hold margin.** Release 1.1 meets hold at the fast corner by 0.001 ns. The final ECO now reads sign-off's parasitics again after each repair round, and gives each endpoint that the repair leaves under 0.12 ns a delay cell at its pin, because the repair reads each net on which it has tried a move by its estimate and takes such endpoints as mended. On run J4, with the patch at 0.08 ns, sign-off read +0.0437 ns in `func` (a counter macro's `A_DIN[23]`, where the ECO had read +0.080 ns) and +0.0417 ns in `shift`, both at the fast corner, against the target of +0.050 ns. The `shift` path (the SPI unit's `hold_address[15]` to the register file's `request_address[15]`) is a crossing that `func` does not time for hold, so only the timing ECO repairs it, to 0.050 ns on its own view; the final ECO times `func` alone. On run J6, with the patch at 0.12 ns, sign-off reads +0.0339 ns at the fast corner in both modes, on a register whose clock passes one of the final ECO's 40 clock pin buffers: the ECO reads that buffer's input net on its estimate, and sign-off puts the capture clock 0.18 ns later. On run K2 sign-off reads +0.0438 ns at the fast corner in both modes. Still below the target.
- **SRAM lead at the east edge (R7).** The four counter macros of set B lead their driving registers by 0.795 to 0.832 ns on run J3's tree stage against the step's 1.0 ns, because they stand up to 2.5 mm from the `ev_clk` pad and no branch within reach of them leaves early enough. A second trunk along the spine to the east edge would remove it. Release 1.1 has four macros at 0.369 to 0.734 ns; hold at every macro pin passes in its sign-off.
- **Sort port hold.** The forwarded clock's gate hangs on the sort registers' leaf nearest the `sort_clk` pad, but on run J4 that leaf arrived 0.1 ns after the registers' at the fast corner, and the pad rises more slowly than it falls, so with the two delay cells the port's hold read -0.029 ns at the fast corner on the timing ECO's chip. The hold repair cannot add delay there, since every load between a sort register and its pad is a held delay cell or the pad; the final ECO now adds a delay cell ahead of the pad of each output still under 0.08 ns at any corner, which on run J4's timing ECO database read every sort output at +0.141 ns or more, with setup +2.988 ns or more. On run J6's final chip the port's hold is +0.748 ns slow and +0.133 ns fast (`make cts-reports-final`), met.
- **Timing ECO estimates (C15)** are fixed at their cause: both ECOs time the sort port by data checks from the `sort_clk` pin, which `make sort-port-check` finds equal to one-corner sessions on release 1.1's chip. On run J4 the final ECO's data checks read `sort_left` at -0.029 ns, as a one-corner session did (-0.0292 ns).
- **Reset trees** are built for both synchronized resets since commit c5a6172. On run J6's extracted chip, in sign-off's slack check with the Metal1 fill of commit 3a67e6c, recovery is met by 4.5675 ns at the slow corner and removal by 0.66043 ns at the fast corner in `func` (release 1.1, which has no reset tree: recovery met by 1.729 ns).
- The bench's runs take 27.8 to 65 s together against the 40 s that sign-off asks for, with the machine's load ([bench time](runs/bench_time.rst)). They met it in both sign-off runs of commit e6cdbde (27.8 s and 28.9 s), with no other sign-off or flow run beside the bench, and in one of two `make bench` runs on commit df553aa, and missed it in the other and in every earlier sign-off run (52 s and 47 s in those of commit f4509e0), each with other runs beside it.
- Four mutant survivors remain that no test can reach: the stray-word counter's saturation (2^32 words), the readout reset synchronizer's test bypass (no consequence at the pins in zero-delay simulation), the lost reset of the parameter strobe (cleared at the first clock edge while its readers are still in reset), and an inverted BIST read enable at counter macro A2 (the netlist that sign-off mutates turns the counter-pair select of `mbist` into a part-select that starts at a negative index, which Verilator fills with X as a whole; on the RTL the bist test fails with this change). The pacing counter of BIST has no mutant in the draw. Survivor 105 (the drain clock gate's enable stuck at 1) changes no output; under load its proof ran out of time in two CI runs and in the first release run.
- The Verilator release on this machine drops a process's wake-up when its trigger lies in the upper half of a 64-bit trigger word and the writer waits on the same variable in the same step. The bench yields once before its dispatcher waits (commit 50669da); seven other waits of the bench sit in the same half-word of the gate-level build and have no such writer, but the hazard is not checked by any test.
- The gap fill lies 0.42 um from signal wires, and sign-off's parasitics come from the database without fill, so its coupling is not in the timing.
- The three SPEF files of the hand-off come from one extraction that sign-off scales by corner, and the chip's timing model cannot time the sort port against `sort_clk`, whose arcs refer to the output itself.
- On a build whose stages are all kept, `make signoff` still runs the steps that the flow's stage recipes always run: the scan hold repair after the clock tree, which found no hold miss on run G3 and moved no cell but writes `4_cts.odb` again, the tree and finish reports, and the tapeout GDS, whose bytes change with the time that it carries in its headers. This takes 17 minutes and leaves `6_final.odb` unchanged.
- The cell count is about twice the plan's estimate, because the kit has no full-adder cell; the floorplan was re-derived from the synthesized area.

## Using the repository

You need the machine's installed tools: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with the standard library, and `signoff`, the installed sign-off command, which every check below calls. Make `build` a link to a folder outside the checkout if you want results kept between checkouts. A whole `signoff` run holds about 17 GB of memory, so two of them beside each other do not fit in a machine of 47 GB.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, the generated cases against the committed ones, `signoff` lock, design, bench, mutants and coverage, and side by side the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), then on to detailed placement, `signoff --early` on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/scampi.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make model-test`, `make cases` | the reference model's self-test; regenerate `tests/cases` |
| `make` or `make signoff` | the whole build from a clean checkout: the flow to the routed chip, `signoff --only parasitics` on it, the timing ECO on those parasitics, the flow's finish, `signoff --only parasitics` on that chip, the final ECO on those, the routing step after it, the finish again and the tapeout GDS with seal ring and fill (`make layout`), then the whole `signoff` run with `--record` and the project's own checks below (`make signoff-checks`); it fails if any of them fails |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow to each stage, restarting from the last stage whose inputs did not change in content |
| `make eco-connect` | joins the supply pins of the ECO's held cells on the ECO's database and puts it in place of the routed one; `make eco` ends with it |
| `make eco-final` | the final ECO on the timing ECO's database, with sign-off's parasitics of the chip after it (`ECO_FINAL_PARASITICS`): each port register more than 0.40 ns from its clock's mean arrival moved to a leaf of the same tree near the mean, a buffer beside each register clock pin over 140 ps at the slow corner, branch buffers on long nets over their limits, hold and setup repair, and the routing of the changed nets, at eight threads as on run G3 (every other stage runs at six) |
| `make eco-route` | the routing step after the final ECO: every net that the final ECO's router left with a marker is routed again, in up to three rounds, after a buffer beside the farther pin of each such net whose loads hold two pins of one macro more than 100 um apart; then antennas with diodes alone; at six threads |
| `make gds-final` | adds the kit's seal ring and the Activ, GatPoly and metal fill to the flow's GDS |
| `make cts-reports`, `make cts-reports-final` | insertion delay and skew (over every clock pin, and over the core registers with the SRAMs left out), port register arrivals (the scan chains' first flops among them), port slack and SRAM clock leads, one corner a session, after the tree or on the final chip |
| `make tree-trial` | builds the core tree on the placed chip alone with the flow's tree builder settings (or `TREE_TRIAL_ARGS`), balances it unless `TREE_TRIAL_BALANCE=0`, and reports the registers' arrivals and the clock buffers |
| `make tree-power`, `make tree-map` | the tree stage's power by group at the typical corner with the tool's default activities, to compare trees (an estimate), and a map of the core registers' clock arrival at the slow corner in `build/flow/pictures` (`TREE_MAP_STAGE`, `TREE_MAP_RANGE`) |
| `make readout-reset-bound`, `make readout-reset-bound-fault` | the latest fall of `rd_valid` and `rd_last` at their pins after the `ev_clk` edge that opens a soft reset, from either soft reset bit through the readout port's reset synchronizer, at each corner on sign-off's parasitics, against the interface's 15 ns; the fault target runs the slow corner against 1 ns and passes only when the check fails on the bound |
| `make sort-port-check`, `make sort-port-check-fault` | the sort port's setup and hold slack at three corners in one session with the ECOs' data checks (`flow/sort_port.tcl`), against sessions of one corner each, within 5 ps; the fault target runs the same session without the data checks and passes only when the comparison fails |
| `make scan-shift`, `make xcheck` | scan shift simulation through every chain, and a four-state simulation in which no control output is unknown after reset, both on the final netlist in Icarus Verilog |
| `make power-windows` | power on the counter clear and BIST windows against the workload, on the final netlist |
| `make current-density` | supply current density at 1.25 times the measured currents against 70% of the technology LEF's limits, from sign-off's current files |
| `make check-tm2` | TopMetal2 wide-line spacing (TM2.bR) on the tapeout GDS |
| `make check-floorplan-final`, `make check-floorplan-final-fault` | the floorplan check on the final database (signal routing layers of Metal1 to TopMetal1, TopMetal2 spacing of the grid among its items), and the same check on a copy with one macro turned to R90, which must fail |
| `make scan-shift-fault`, `make xcheck-fault`, `make current-density-fault`, `make check-tm2-fault` | each own check on a bad input, passing only when the check fails for the expected reason |
| `make macro-models`, `make macro-models-fault` | the bench's SRAM models in `tb/macros` against the kit's, side by side in Icarus Verilog under the same random stimulus with A_DOUT compared in every cycle, and the fault test on a copy of the edge model that ignores mask bit 7 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make handoff` | the hand-off views in `build/handoff/views` (tapeout GDS, LEF abstract, netlists with and without supply pins, SPEF and Liberty model at each corner, SDC of each mode), each read back by OpenSTA or KLayout (the GDS's port labels among them: each signal port on TopMetal1 over its bond pad), with a manifest of sizes and sha256 sums; `HANDOFF_RESULTS` and `HANDOFF_PARASITICS` name the database folder and sign-off's parasitics |
| `make pinout` | regenerates `doc/pinout.rst` from the final database, and fails on a pad on the wrong side, a missing supply pair or a pad count other than 86; give the database's commit as `PINOUT_COMMIT` |
| `make supply-figures` | static drop per rail at peak and 1.25 times peak with its worst place and drop maps, current density by layer, cut and kind of conductor, and the current of each core supply pad, from sign-off's IR run into `build/supply` |
| `make handoff-fault`, `make pinout-fault`, `make supply-figures-fault` | the hand-off reading, the pinout and the supply figures on bad inputs (a SPEF cut in half, an abstract without a pin and a GDS with a signal port labelled on TopMetal2, a database with two pads swapped and a VSS pad removed, a voltage file cut in a line), each passing only when they fail for the expected reason |
| `make trial-synthesis` | synthesizes at four and two lanes and counts `logic_cells` |

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the pinout in `doc/pinout.rst`, the board and bring-up notes in `doc/integration.rst`, the release notes in `doc/release.rst`, and the run records in `runs/`.
