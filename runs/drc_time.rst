DRC run time
============

Sign-off runs the kit's KLayout deck on its own copy of the tapeout GDS, with the kit's macros and pads taken out as black boxes, in ten rule groups: front, back, wells, density and extra0 to extra5. The extra groups run flat on one thread each. On the first chip (flow of commit 3005810, die 3,305.5 um square) extra0 and extra4 had not finished after 180 minutes, the time-out at ``patience = 3``, so DRC was not known. These runs found the rules that take the time and their cause, and measured every group again with the fix in ``flow/config.mk``, uncommitted on top of commit c63165b.

Each run is the group's own command line as sign-off wrote it, for example::

   klayout -b -r extra4.drc -rd input=checked.gds -rd report=extra4.lyrdb -rd top_cell=scampi_chip \
     -rd topcell=scampi_chip -rd thr=1 -rd threads=1 -rd run_mode=flat -rd log=/dev/null -rd no_recommended=false

It ran on copies of sign-off's GDS (``build/signoff/scampi/drc/checked.gds`` of that run) and of sign-off's group decks, one thread a group (two for front and back, as sign-off runs them), with at most four threads at once. extra0 and extra4 ran from a copy of their deck that also prints the time at every rule and at every derived layer that takes over 5 s, and the rule times come from it. A group's time is the deck's own "completed in" line. The density group runs on the whole tapeout GDS.

Slow rules
----------

extra4 holds LU.c and LU.c1, the extension of an abutted tie beyond its contacts. Before either rule the deck derives the n+ Activ that touches a p+ substrate tie::

   Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)

On the first chip this statement started 590 s into the group and had not finished when the group was stopped at 14,601 s. extra0 holds 179 rules, and most of its time goes to Act.c, the minimum Activ extension beyond GatPoly (``GatPoly.ext_enclosed(Act_Nsram, 0.23.um, metric: projection)``), which had run for 12,777 s when the group was stopped at 14,418 s.

Cause
-----

The fill cells make the time. Of the 611,539 cells in the GDS, 527,417 are fill cells (502,301 ``sg13g2_fill_2`` and 25,116 ``sg13g2_fill_1``), which cover 1.87 mm2, 28% of the core, in every gap of every row. For density every kit fill cell carries a piece of n+ Activ and one of GatPoly, and the Activ piece butts against the p+ tie strip under the VSS rail. Run flat, the deck merges each tie strip with the pieces along it into one polygon along the row, up to 2,582 um long. Every piece is tested against that polygon in ``Abut_PWell_Tie_NAct``, and every fill cell's GatPoly, 0.2 um from its Activ piece, is tested against it in Act.c.

.. list-table:: Merged Activ of sign-off's GDS, counted flat
   :header-rows: 1

   * - 
     - Before
     - After the fix
   * - Activ shapes
     - 2,055,986
     - 1,003,352
   * - Vertices of all merged Activ polygons
     - 4,014,504
     - 2,610,992
   * - Vertices of the 675 tie strips wider than 500 um
     - 2,524,014
     - 1,120,502
   * - Largest tie strip
     - 19,524 vertices
     - 6,692 vertices

The time grows faster than the length of the tie strips. On strips of the core 165 um tall at y = 400 um, where the rows hold only fill cells, ``Abut_PWell_Tie_NAct`` took 11.9, 65.6, 361.5 and 1,870.8 s for strips 165, 330, 660 and 1,320 um wide, about five times for each doubling. With the fix the 330 and 660 um strips took 4.5 and 18.9 s.

The Activ, GatPoly and metal fill that ``flow/finish_gds.py`` adds is not the cause. extra4 and Act.c read no fill layer, and on two windows of 330 um square in the core, one over logic and one over fill cells, extra0 took 69 and 64 s with the fill and 67 and 61 s without it.

The seal ring that ``flow/finish_gds.py`` adds has at most 24 boxes on each of its layers, but Act.c depends on where its Activ lies. On a band of the core 165 um tall and 2,640 um wide at y = 400 um, Act.c alone took 3.2 s without the seal ring and 1,145 s with it. A single Activ box of 4 x 4 um at the seal ring's place, without the seal ring, gave 1,186 s. On a band 1,980 um wide with the fix and no seal ring, Act.c took 1.5 s, and a box of 0.5 um just west of the tie strips' ends in their rows made it 110 s, while a box east, north or south of the band made no difference. On the whole chip with the fix, Act.c alone took 4,881 s with the seal ring and 1,688 s without it. The seal ring is the kit's and the hand-off needs it, so this share stays.

Fix
---

``FILL_CELLS`` in ``flow/config.mk`` now lists ``sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1``. ``filler_placement`` takes the widest cell that fits first, so the same 1,029,718 sites take 176,539 fill cells (111,009 of ``sg13g2_fill_8``, 17,851 of ``sg13g2_fill_4``, 22,563 of ``sg13g2_fill_2`` and 25,116 of ``sg13g2_fill_1``), with a third as many Activ pieces along each tie. The fix is in the flow and not in the GDS scripts, because the fill cells are cells of the database, and sign-off compares the cells of the GDS with it. The ECO removes the fill cells and places them again from the same list (``flow/eco.tcl``), so the tapeout GDS gets them. Note that ``FILL_CELLS`` is a setting of the route stage, so the next ``make`` routes again in detail.

The flow has not been run with the new list. The GDS measured after the fix is sign-off's GDS of the first chip with each run of fill cells in a row replaced, widest first, by the kit's own ``sg13g2_fill_8``, ``sg13g2_fill_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``. OpenROAD on the chip's final database (``remove_fillers``, then ``filler_placement`` with the new list) placed the same 176,539 cells at the same places, compared cell by cell. The seal ring and the fill of ``flow/finish_gds.py`` stay as they were, because the fill keeps off the same cell outlines.

Group times
-----------

Before is sign-off's run on commit 3005810 with ``-j 6``. The figures in parentheses are from these runs on the same GDS. After is the first chip's GDS with the fix, with up to four threads at once.

.. list-table:: Group times on the first chip (s)
   :header-rows: 1

   * - Group
     - Before
     - After
     - Markers after
   * - front
     - 756
     - 687
     - 0
   * - back
     - 949
     - 942
     - 184
   * - wells
     - 1,066
     - 684
     - 0
   * - density
     - 2,562 (2,671)
     - 2,280
     - see below
   * - extra0
     - over 10,800 (over 14,418)
     - 6,540
     - 0
   * - extra1
     - 1,486
     - 749
     - 0
   * - extra2
     - 1,684
     - 1,336
     - 0
   * - extra3
     - 1,568
     - 1,381
     - 0
   * - extra4
     - over 10,800 (over 14,601)
     - 2,385
     - 0
   * - extra5
     - 1,306
     - 1,306
     - 0

The back group finds the same 184 markers before and after: 97 of TM1.b, 26 of M5.b, 25 of M4.b, 19 of V4.b, 11 of M4.e, 4 of M2.b and 2 of TV1.a, besides 1,043 of Pad.fR, which sign-off notes and does not count. They lie between y = 2,648 and 2,724 um over the pin side of the edge macros, where detailed routing of the first chip left its markers, and none touches a fill shape. From the runs after the fix:

.. code-block:: text

   before, sign-off:
             error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   before, extra4 stopped at 14,601 s, its last line, printed as Abut_PWell_Tie_NAct began:
             derive Abut_NWell_Tie_PAct 31.6 s
   after, extra4:
             derive Abut_PWell_Tie_NAct 1265.3 s
             Rule LU.c: 0 error(s) 525.3 s
             Rule LU.c1: 0 error(s) 221.7 s
             KLayout DRC run for maximum ruleSet completed in 2384.88 seconds
   after, extra0:
             Rule NW.c: 0 error(s) 356.3 s
             Rule Act.c: 0 error(s) 4155.9 s
             KLayout DRC run for maximum ruleSet completed in 6540.47 seconds

The slowest group is now extra0 at 109 minutes, two thirds of it in Act.c. Sign-off's time-out is 60 minutes times ``patience``, so ``patience = 2`` would leave it 11 minutes, and the present ``patience = 3`` (180 minutes) leaves 1.65 times its time. A measured run of the first chip needs ``patience = 3``. The second floorplan's core is 2,704 um wide against 2,582 um, and from the growth measured on the strips its extra0 may take 1.2 to 1.3 times as long (an estimate, 130 to 140 minutes), which ``patience = 3`` still covers.

Density
-------

``sg13g2_fill_8`` carries one Activ piece 3.44 um wide where four ``sg13g2_fill_2`` carry four of 0.56 um, and the same for GatPoly, so the fix raises both. The kit's density deck, run as sign-off runs it on the whole tapeout GDS:

.. list-table:: Global density of the first chip (%)
   :header-rows: 1

   * - Layer
     - Rule
     - Before
     - After
   * - Activ
     - 35 to 55
     - 34.47
     - 35.60
   * - GatPoly
     - 15 at least
     - 13.71
     - 15.66
   * - Metal2
     - 35 to 60
     - 26.42
     - 26.42

Activ and GatPoly were under their minimum (AFil.g, GFil.g) and now pass. The metal misses of the first chip stay as they were, since the fill cells carry no metal above Metal1: M2.j (global Metal2), and M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h in 23, 10, 5 and 7 windows of 800 um, all in the west half of the die. Metal1 and Metal3 to TopMetal2 meet their global limits. The metal misses were not examined in these runs.

Not run
-------

- The flow with the new ``FILL_CELLS``, and sign-off's ``drc`` check as a whole: its comparison of the GDS with the database, and its groups at ``-j 6``.
- LVS with the wider fill cells, which are the kit's own.
- extra0 and extra4 on the first chip before the fix to their end. They were stopped at four hours.
- extra0 as a whole without the seal ring. Its dependence on the seal ring was measured on Act.c alone, and its cause inside KLayout was not examined.
- The second floorplan, whose ECO and finish have not been made.
