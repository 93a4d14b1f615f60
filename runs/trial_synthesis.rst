Trial synthesis and the lane count
==================================

The lane count is chosen from the synthesized cell count, as sign-off counts it (``logic_cells``: the cells of the synthesized netlist without buffers and tie cells). The RTL was synthesized at ``LANES`` = 4 and at ``LANES`` = 2 with the project's flow (OpenROAD-flow-scripts Yosys with the ABC area script, mapped to the slow corner), and the netlist was counted by ``signoff run --only size``. ``make trial-synthesis`` repeats the run on the committed RTL with a copy of the package at each lane count.

Run 1, before the configuration registers were gated one by one
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``logic_cells``
     - ``synth_cells``
     - Registers
     - Logic area
   * - 4
     - 68,887
     - 144,480
     - 10,093
     - 1.02 mm2
   * - 2
     - 64,346
     - 135,170
     - 9,822
     - 0.97 mm2

Both counts are about twice the plan's estimate of 32,000 cells. The kit has no full-adder or half-adder cell, so every adder and multiplier bit costs several gates, and the front end and the four edge units each came to roughly three times their estimates. Two lanes are nearer 32,000, so ``LANES`` was set to 2. The event time becomes 512 cycles and the coefficient store one 512x32 macro.

The register file then held 3,700 configuration flops behind one clock gate for each register group, so each flop also had a hold multiplexer. Gating each of the 152 configuration registers on its own write removed those multiplexers: the register file alone went from 13,061 to 7,839 mapped cells (Yosys and ABC against the slow library). The netlist placed in the first placement run counts 57,614 logic cells at two lanes.

Run 2, on the committed RTL
---------------------------

``make trial-synthesis`` on commit 191b2e7, the RTL that the second placement run uses:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``logic_cells``
     - ``synth_cells``
     - Registers
   * - 4
     - 62,133
     - 127,150
     - 10,539
   * - 2
     - 58,022
     - 118,750
     - 10,268

Two lanes stay nearer 32,000, and both counts are now below the 64,000-cell planned ceiling. sign-off's ``size`` check allows 1.5 times the planned 64,000 cells.

``signoff --only size`` prints::

   trial-synthesis: LANES = 4: figures: synth_cells=1.2715e+05 logic_cells=62133 registers=10539
   trial-synthesis: LANES = 2: figures: synth_cells=1.1875e+05 logic_cells=58022 registers=10268

Not checked
-----------

The counts come from one synthesis script, with the ABC area script; other scripts were not tried. Run 1 was made on a working tree that was not committed, so it cannot be repeated exactly; run 2 can.
