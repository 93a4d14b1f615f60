Bench time
==========

Sign-off builds the bench with Verilator and runs it once for each plusargs entry of ``design.json``, and asks that the runs take under 40 s together. On commit f31cee4 the twelve runs took 54 to 59 s. These runs measured where the time goes, and the change chains the tests into seven runs, uncommitted on top of commit f31cee4. Every figure below comes from ``signoff run signoff/scampi.toml --only bench -j 4``, run twice on a copy of commit f31cee4 and twice on the changed tree, one after the other, while other jobs kept about four of the machine's 15 cores busy. A wall time is the mean of the two runs.

Cause
-----

Verilator spends about the same time on every step of the design, whatever its activity. A step is a time at which a clock or the bench changes something, about three in each core cycle (both edges of ``ev_clk`` and one of the walking ``rd_clk``), and each step evaluates the design's triggers about four times, most of them the gated clocks of the register file. The bench itself added to each step, because Verilator evaluates every distinct wait of the bench, and every process that waits on one, in every step. So the wall time follows the simulated time, about 0.45 ms of core time a second on an idle machine.

The twelve runs simulated 25.2 ms. The 4,925 SPI frames took about 15 ms, mostly configuration loads, the two whole BISTs of the ``bist`` run 3.7 ms, and about 19 drains of 0.33 ms each took much of the rest, several of them at the end of a run with nothing else to do. Three things were redundant. The ``bist`` run reloaded coefficient rows and every edge word after BIST (299 writes, 0.86 ms) that the cases load again anyway. The ``spi``, ``drain``, ``windows`` and ``events`` runs each had a set-up and a final drain of their own while the faulty BIST left the SPI port idle for 1.5 ms and the cases' loads left the readout port idle. And ``reset_core`` and ``reset_chip`` read the configuration back while nothing else ran.

Fix
---

A run may now list several tests (``+test=bist,spi,drain,cases,windows,events``), which run in turn from the state that the one before left. A test that ends on a drain queues it with its checks, and the drain runs behind the next test, whose loop of writes makes the checks once the last word is in. A test that follows another writes what it relies on and disables the rules left enabled. ``check_flags`` leaves DRAIN_DONE set while such a drain runs, because its own checks read it, and the drain's own checks clear only their bits, so that a later step still sees the flags it checks.

The second run holds six tests. The register checks of ``spi`` run during the faulty BIST, ending 700 us into the run, before the BIST window of ``make power-windows``. After BIST the idle set drains while ``drain`` loads, the two drains of ``drain`` run during the geometry case's load, a case counts its events while the previous case's set drains, the last case's drain runs while ``windows`` writes its windows, and the drain of ``windows`` runs behind ``events``. The cases load both memories whole after BIST, so the reload after BIST is gone. In ``counters`` the carry case's set A drains while the next descriptors are written, in ``reset_core`` the configuration is read back while the 20 events flow, and in ``reset_chip`` during the counter clear that the capture of the first event waits out.

The bench's waits now share two events (``stream_progress``, ``drain_progress``) and ``test_go``, and a test that a run does not list ends at once. This left nine trigger schedulers of the bench where f31cee4 had nineteen. A first version that left one waiting process for every test ran the unchanged workload 15 to 18% slower. Callgrind counts the instructions of a test, whatever the load on the machine:

.. list-table:: Instructions of single tests, callgrind
   :header-rows: 1

   * - Test
     - f31cee4
     - This change
     - Per simulated us
   * - ``spi``, 532.5 us
     - 5,845,398,386
     - 5,484,147,691
     - 10.98 M, now 10.30 M
   * - ``events``, 371.2 us
     - 3,935,052,485
     - 3,696,257,762
     - 10.60 M, now 9.96 M
   * - ``reset_core``, 921.9 us, now 818.6 us
     - 9,644,253,034
     - 8,189,691,034
     - 10.46 M, now 10.00 M

With 4 to 6% fewer instructions per simulated us and 13% less simulated time, the runs need about 0.82 times the time of f31cee4's (an estimate).

.. list-table:: Runs before and after
   :header-rows: 1

   * - Runs of f31cee4
     - Simulated
     - Wall time
     - Runs after the change
     - Simulated
     - Wall time
   * - ``workload``
     - 4.04 ms
     - 10.5 s
     - ``workload``
     - 4.04 ms
     - 10.2 s
   * - ``bist``, ``spi``, ``drain``, ``cases``, ``windows``, ``events``
     - 5.14, 0.53, 1.35, 6.42, 0.81, 0.37 ms
     - 15.8, 1.6, 4.4, 17.8, 2.2, 1.2 s
     - ``bist,spi,drain,cases,windows,events``
     - 11.56 ms
     - 30.6 s
   * - ``counters``
     - 1.80 ms
     - 6.5 s
     - ``counters``
     - 1.68 ms
     - 3.9 s
   * - ``reset_core``
     - 0.92 ms
     - 2.5 s
     - ``reset_core``
     - 0.82 ms
     - 2.3 s
   * - ``reset_readout``
     - 1.13 ms
     - 3.9 s
     - ``reset_readout``
     - 1.13 ms
     - 2.9 s
   * - ``reset_chip``
     - 1.57 ms
     - 4.9 s
     - ``reset_chip``
     - 1.50 ms
     - 4.0 s
   * - ``reset_all +seed=7``
     - 1.15 ms
     - 4.4 s
     - ``reset_all +seed=7``
     - 1.15 ms
     - 3.3 s
   * - All twelve
     - 25.23 ms
     - 75.8 s (73 and 78)
     - All seven
     - 21.88 ms
     - 57.1 s (56 and 58)

The first ``make mutants`` on the change, under about the same load, gave::

   PASS  bench        12 of 12 items passed, 193 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

Checks
------

Every place in the bench where a check is made and that one of the twelve runs reached is reached by one of the seven, as Verilator's line coverage of the bench itself shows run by run, with the exceptions in this table. The drains that moved behind later steps print the same names at run time.

.. list-table:: Checks that moved or changed
   :header-rows: 1

   * - Check in the runs of f31cee4
     - Where it is made now
   * - ``bist``: set B drained after BIST, all zero after the clear
     - The idle set after BIST drained and checked zero in the second run, while ``drain`` loads
   * - ``bist``: coefficient rows 0 and 1 and every edge word reloaded after BIST, read back, and 12 events decided on gate 0
     - The cases load both memories whole after BIST, check_bulk reads them back, and their 151 events decide on every gate against the model
   * - ``bist``: event counters after BIST, stray words not judged
     - Event counters in ``windows`` and ``events`` of the second run, counted from the end of the BIST lock, with the stray words judged too
   * - ``drain``: drain at 60% with STATUS during it, then ``second drain of set A``
     - The same checks behind the geometry load, the second one named ``second drain of the same set``
   * - ``spi``: unknown commands and addresses after the stopped-clock checks
     - The same checks with the register checks, during the faulty BIST when ``spi`` follows ``bist``

``+test=spi,nosuch`` fails with ``unknown test nosuch``. With ``rtl/hist_bank.sv`` in a copy changed so that a drain no longer clears the words it reads, the second run fails with 45 errors, in ``second drain of the same set``, in the drains of the histogram, scaling and random cases, and in ``windows, sixteen hits on one bank``.

``signoff run signoff/scampi.toml --only lock,design,bench,coverage -j 4`` passed, with 99.656% of lines and 98.721% of branches, as before. ``make mutants`` passed three times. The first run, before ``check_flags`` was changed so that a drain behind other steps clears only its own bits, caught 27 of 30 and 19 of 20 in control logic, with the four known survivors 22, 24, 25 and 109. The two runs on the final tree caught 27 of 30 and 18 of 20, with mutant 105 (the drain clock gate's enable stuck at 1) as a fifth survivor. That mutant changes no output. Sign-off's proof of it found nothing within its 20 s CPU limit while other jobs loaded the machine to 13 to 15, whereas the same proof found it equivalent in the first run and in a mutant run of an older bench, and sign-off replaced it there. No run of either bench catches it.

Not reached
-----------

The 40 s is not reached. The workload run stays alone and takes 4.0 ms, 3.0 ms of it its own configuration load, because sign-off takes the activity for power from its whole run. With a power window on the workload's events, the workload could count on the random case's configuration in the second run and save about 3 ms, or 1.5 ms if it writes its own dense coefficients again (estimates). The two whole BISTs, 3.7 ms, leave the SPI port idle but refuse the windows, drains and events that the other tests need. The cases need 1,714 writes, 4.9 ms. Each reset run ends on a full drain of the set that counted after its reset, and hiding one behind a load of the second run saves less than 0.2 ms, because the loads there already carry drains.

The machine was not idle during these runs, so the wall times are higher than on an idle machine, and they swing with the other jobs. A third pair, while those jobs loaded the machine to 12 to 14, gave 81 s for f31cee4 and 82 s for this change, with the load rising between the two. Where the twelve runs took 59 s, the seven would take about 48 s by the instruction counts (an estimate). The timing pairs ran before the last change to ``check_flags``, which changes no simulated time. The gate-level bench and ``make power-windows`` have not been run with the change. The BIST window of ``make power-windows`` runs ``+test=bist`` alone, whose first 1,000 us are unchanged. That bench fails at 274 us without ``+sram_fault_bist=2``, as it did on f31cee4, so the window as written reports bench errors.
