Release 1.0
===========

Release 1.0 is run G3, the second floorplan's final chip after its final ECO (record "Closure, run G's sign-off and its final ECO"), with the bench, documents and hand-off scripts of commit 97c457c. This record covers the release run of ``signoff`` on that chip, the bench fix that went in ahead of it, the hand-off model, the supply figures and what a clean checkout reproduces. The release mark has since moved to commit f4509e0, whose ``make signoff`` and release run are in the record "Release 1.0: make signoff and the release run on one commit"; this record keeps the first release run.

The release run
---------------

``signoff run signoff/scampi.toml --release -j 10 --out build/signoff/release`` on commit 97c457c, from 03:02 machine time, on run G3's build folder (the same database, GDS and sign-off parasitics as the whole run of commit 2db5479). The release bars hold every check to its limit with nothing pending, so a row of ``signoff/pending`` fails instead of standing open.

The run took 2 h 8 min and ended:

.. code-block:: text

   SIGNOFF FAIL scampi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items, and seconds into the run
   * - ``frozen``
     - N/A
     - the configuration freezes nothing
   * - ``lock``
     - PASS
     - 2 of 2 items passed, 0 s
   * - ``rebuilt``
     - N/A
     - no [[rebuilt]] view is listed
   * - ``design``
     - PASS
     - 14 of 14 items passed, 4 s
   * - ``size``
     - PASS
     - 2 of 2 items passed, 55 s
   * - ``structure``
     - PASS
     - 7 of 7 items passed, 69 s
   * - ``antenna``
     - PASS
     - 1 of 1 items passed, 214 s
   * - ``placement``
     - PASS
     - 3 of 3 items passed, 258 s
   * - ``bench``
     - PASS
     - 12 of 12 items passed, 332 s
   * - ``crossings``
     - PASS
     - 6 of 6 items passed, 343 s
   * - ``equiv``
     - PASS
     - 6 of 6 items passed, 345 s
   * - ``coverage``
     - PASS
     - 3 of 3 items passed, 427 s
   * - ``grid``
     - PASS
     - 11 of 11 items passed, 443 s
   * - ``parasitics``
     - PASS
     - 3 of 3 items passed, 511 s
   * - ``electrical``
     - PASS
     - 19 of 19 items passed, 523 s
   * - ``slack``
     - PASS
     - 36 of 36 items passed, 547 s
   * - ``corners``
     - PASS
     - 12 of 12 items passed, 559 s
   * - ``macros``
     - PASS
     - 15 of 15 items passed, 656 s
   * - ``exceptions``
     - PASS
     - 3 of 3 items passed, 835 s
   * - ``clocks``
     - PASS
     - 16 of 16 items passed, 835 s
   * - ``constrained``
     - PASS
     - 19 of 19 items passed, 836 s
   * - ``sdc``
     - PASS
     - 24 of 24 items passed, 836 s
   * - ``routing``
     - FAIL
     - 5 of 6 items passed, 1730 s
   * - ``gatesim``
     - PASS
     - 14 of 14 items passed, 2690 s
   * - ``power``
     - PASS
     - 5 of 5 items passed, 2975 s
   * - ``mutants``
     - PASS
     - 2 of 2 items passed, 3157 s
   * - ``rtl``
     - PASS
     - 6 of 6 items passed, 3237 s
   * - ``ir``
     - PASS
     - 2 of 2 items passed, 3428 s
   * - ``drc``
     - PASS
     - 3 of 3 items passed, 5373 s
   * - ``lvs``
     - PASS
     - 27 of 27 items passed, 7666 s
   * - ``levels``
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - PASS
     - 4 of 4 items passed, 0 s
   * - ``faults``
     - N/A
     - no [[fault]] is listed for this run
   * - ``record``
     - PASS
     - 21 of 21 items passed, 0 s

The figures equal those of run G3's whole run: setup +0.192 ns at the slow corner, hold +0.001 ns at the fast corner in func and shift (+0.108 ns slow), shift setup +4.777 ns, power 48.6 mW, static drop 0.32% on VDD, no signal wire on TopMetal2 (``wire_length_TopMetal2_um`` 0) and 0 router markers, so the record check passes on ``runs/signoff.csv`` of commit 1b61516 (21 of 21 items). DRC ran the kit's main and density rules and noted that the extra rules are not run on a release of over 10,000 cells. Mutant 105 survived because its proof ended at its 20 s CPU limit with an empty log (``prlimit --cpu=20`` in ``proof105.log.cmd``), beside a CI run; run G3's run proved it equivalent. The bench's runs took 65 s.

Between commit 2db5479 and commit 97c457c the flow's stage inputs did not change. A read-only copy of ``flow/stage_state.tcl`` that computes each stage's digest from clean checkouts of commits 1b61516 and 97c457c, with run G3's ECO parasitics, gives the digest stored in run G3's build folder for every stage from synthesis to the finish, so ``make layout`` in that folder keeps every stage. This shows that the committed scripts and settings are the ones that built run G3. It is not a rebuild: ``make signoff`` has not been run from an empty build folder on this flow.

The routing check's ``tool:`` row
---------------------------------

``signoff run signoff/scampi.toml --only routing -j 2 --out build/signoff/routing-retry`` on commit 1b61516 (signoff 1.6d, run G3) gave the same item as on run G:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1098 s
           fail top_layer: 66 nets above TopMetal1: ev_clk on TopMetal2 at 105.000 1798.000 um, ...

The place given for each net is the centre of its port pin, the 70 um box on TopMetal2 over the bond pad, and the check's help says that ports count. The bond pad's opening is on TopMetal2, and the abstract for the package has its pins there, so the pins stay where the bond wires land. The row stays ``tool:``, and the own check ``power_only_top`` of ``make check-floorplan-final`` stands in (0 signal paths and vias on TopMetal2 in 84,174 routed signal nets of run G3, and its fault copy fails).

The bench's ``spi`` test
------------------------

The bench's test order dependence (design review C18) came from the ``spi`` test alone. It expected set A active, which holds only at power-up, and its own swap left the idle set undrained, so the next test's swap was refused. In ``+test=spi,windows`` the ``windows`` test then drained the other set and checked none of its 13 events:

.. code-block:: text

   before  [windows] 1315.8 us: windows, sixteen hits on one bank: all 8,192 counters match the scoreboard (0 counts)
   after   [windows] 1342.2 us: windows, sixteen hits on one bank: all 8,192 counters match the scoreboard (208 counts)

Commit 97c457c lets ``spi`` end the drains that earlier tests left running before it swaps, expect ACTIVE_SET from the bench's own count of swaps, and leave a drain of the set that its swap makes idle running behind the next test. On the RTL, in a build with sign-off's bench options:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=spi,windows``
     - FAIL, 1 error
     - PASS, 1353.1 us
   * - ``+test=windows,spi``
     - FAIL, 4 errors
     - PASS, 1316.6 us
   * - ``+test=reset_core,spi``
     - FAIL, 1 error
     - PASS, 1649.5 us
   * - ``spi,drain``, ``drain,spi``, ``spi,cases``, ``cases,spi``, ``spi,windows,events``, ``windows,spi,drain``
     - FAIL
     - PASS
   * - every test alone, and sign-off's seven runs
     - PASS
     - PASS; ``spi`` alone 875.1 us (532.5 us before), sign-off's second run 11,922.4 us (11,586.9 us before)

Scratch copies of the bench with an inverted ACTIVE_SET expectation, without SWAP_DONE in the expected FLAGS, and with the ``windows`` drain checked against the wrong set each fail in those runs. They are not committed.

The reset tests still assume the power-up state. After another test in the same simulation they fail: ``spi,reset_core``, ``windows,reset_readout`` and ``drain,reset_chip`` end on the watchdog, and ``cases,reset_all +seed=7`` with 14 errors (``traffic: SWAP answered 02``). Sign-off runs each of them alone.

Hand-off timing model
---------------------

``write_timing_model`` counts an input's driving cell into every arc from that input, the clock pins' latency too. ``scripts/handoff_model.tcl`` now writes the model from the func constraints without their ``set_driving_cell`` line, and fails if there is no such line to leave out (seen once on a copy of the constraints without it: ``handoff: no set_driving_cell line in scampi_chip_func.sdc to leave out``). On run G3 at the fast corner:

.. list-table::
   :header-rows: 1

   * - Arc
     - With the driving cell
     - Without
   * - ``ev_clk`` shortest clock tree path, rise and fall
     - 0.918, 1.188 ns
     - 0.821, 1.037 ns
   * - ``ev_clk`` longest clock tree path, rise and fall
     - 2.278, 2.526 ns
     - 2.161, 2.352 ns
   * - ``ev_first`` hold after rising ``ev_clk``, rise and fall
     - 0.093, -0.187 ns
     - 0.074, -0.153 ns

``make handoff`` with run G3's database and sign-off's parasitics then built the 12 views and read each back (``handoff: PASS every view read back``), and ``make handoff-fault`` passed on them.

Supply figures
--------------

``make supply-figures`` on run G3's database and the IR folder of its whole sign-off run (commit 2db5479) gives these estimates, at the typical corner with the workload's activity:

.. code-block:: text

   Core power in the IR run: 41.4 mW, that is 34.5 mA at 1.20 V, and 43.1 mA at 1.25 times peak.
   VDD   3.890      0.324     4.862       0.405      clkbuf_7_96_0_core_ev_clk_regs (1359.60, 2030.37) um
   VSS   3.394      0.283     4.242       0.354      clkbuf_4_3_1_core_ev_clk (1367.76, 1073.91) um
   Metal1     stripe          40.4       VDD  0.26 um wide   0.084         (1335.09, 2029.55)
   Metal5     pad connection  5.8        VDD  18.00 um wide  1.683         (3133.00, 1307.50)
   u_pad_vss_west     15.82      19.78       4.5        Metal4 15.80 um wide

The integration notes carry the full tables and the drop maps. ``make supply-figures-fault`` on the same IR folder refuses a copy whose VSS voltage file is cut in a line (``supply_figures: FAIL VSS.voltage.csv:154263: line not read``).

Not run
-------

- ``make signoff`` from an empty build folder on this flow.
- The reset tests after another test, beyond the four orders above.
- Mutants, coverage and the gate-level runs of the bench with the ``spi`` fix outside the release run.
