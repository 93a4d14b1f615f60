Release 1.3: RTL repairs
========================

Release 1.3 repairs three faults of release 1.2's RTL that show at the pins from legal inputs (design review F1 to F3), adds bench tests that fail on the old RTL, and lays the chip out again from synthesis with release 1.2's flow, floorplan, pads and constraints. This record covers the repairs, the tests, the layout run (run K1) and its sign-off.

The repairs
-----------

Commit 6e659ca changes two RTL files:

- ``hist_ctrl``: each event forms its bins from one copy of every descriptor's dimension, parameters and bit counts, taken in the cycle of ``params_strobe`` by 304 flops behind one clock gate. Before, each generator compared the live parameter numbers with the scan index in each of the 32 scan cycles and read the live bit counts in each of the 16 shift cycles, so a HIST_DESC write in that window gave a bin that neither value gives, and a parameter moved to a lower number kept the last event's shifted-out value. The base, the enable and the gate are each read in one cycle, and so are the other configuration registers (scale, offset, ancestors and rules), so none of them needed a copy.
- ``regfile``: a DRAIN is refused with BUSY and DRAIN_REFUSED during the readout soft reset. Before, the register file answered OK and pulsed the start, which the histogram unit dropped during either soft reset, so the drain never ran and no flag was set. The rule that a SWAP needs is the same as before, so a SWAP during the readout soft reset is still accepted.
- ``regfile``: a COMMAND write with more than one bit set anywhere in its 32 bits is an ERROR. Before, only pairs among bits 2 to 0 counted.

The bench's existing seven runs passed on commit 6e659ca (``rtl_simulation_s`` 36.0 s).

The tests
---------

Commit 3510351 adds the ``descriptors`` run and new checks at the end of ``reset_readout`` and in ``spi`` (specification, Test plan). With the tests of that commit, sign-off's bench check on the RTL of release 1.2 (commit f47da0a) passed 10 of 13 items and failed these three runs:

.. code-block:: text

   descriptors: event 9, y side, HIST_DESC[0] 00026f01 to 00056083 with bit 55 at cycle 492 after the last word: no count in its allowed bins (13 973 77)
   reset_readout: DRAIN answered 01, expected 02
   reset_readout: FLAGS 00000000, expected bits 00000002 set
   spi: write of 80000001 to 0004 answered 01, expected 03
   spi: COMMAND 80000001 with two bits changed STATUS from 00000341 to 00000321

The ``descriptors`` run found no count in the allowed bins for 40 of its 118 events there (46 errors). On commit 3510351 all 13 items passed in 35.1 s of ``rtl_simulation_s``, the ``descriptors`` run taking 2.0 s for 1.27 ms simulated. On the repaired RTL the sweep's events change from the new value to the old between writes served at bit-55 cycles 487 and 488 after the last word, with no mixed bin.

Weaknesses of these tests: each sweep alternates the direction of the move, so a move to a lower parameter number is written only in every second cycle and always together with a change of bit counts or of dimension; only descriptor 0 is rewritten; base, enable and gate are not changed while an event is in flight; and the bench cannot see from outside that a command was served inside the readout soft reset, so a drift of that timing would show in the DRAIN cases but not in the SWAP case.

Run K1
------

``make signoff`` began at 16:02 on a clean checkout of commit 6e659ca with ``build`` linked to an empty folder, at the thread counts of release 1.2 (six, and eight for the final ECO). At 17:36 and 17:37, during detailed routing, the checkout was brought to commits 3510351 and c5ea154, which change only the bench, its list of runs in ``design.json``, the documents and the model, none of them an input of a flow stage. The run has not finished.
