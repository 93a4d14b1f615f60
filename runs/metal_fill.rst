Metal fill
==========

``flow/finish_gds.py`` adds the metal fill of the tapeout GDS. On the first chip (flow of commit 3005810, die 3,305.5 um square) the kit's density deck found Metal2 under its global minimum (M2.j, 26.42% against 35%) and Metal2 to Metal5 under their local minimum of 25% (M2Fil.h to M5Fil.h) in 23, 10, 5 and 7 windows of 800 um, all in the west half of the die. These runs found the cause on the first chip's routed GDS before ``finish_gds.py`` (``6_final.gds``) and measured the fix in ``flow/finish_gds.py``, uncommitted on top of commit f31cee4.

Each fill run is the command of ``make gds-final`` on that GDS, on one thread::

   KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz \
     -r flow/finish_gds.py -rd in_gds=6_final.gds -rd out_gds=scampi_chip.gds

The density deck ran on the whole result as sign-off runs it::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=scampi_chip.gds -rd report=density.lyrdb -rd top_cell=scampi_chip -rd topcell=scampi_chip \
     -rd thr=1 -rd threads=1 -rd run_mode=deep -rd log=/dev/null \
     -rd drc_json=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
     -rd drc_json_default=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

Cause
-----

Every window under 25% starts at x = 0, 400 or 800 um, over the logic column west of the counter macros, and the worst ones start at x = 400 um and y = 800 to 1,600 um. No SRAM or pad stands in the worst ones, the GDS has no shape on a no-fill layer (Metal(n):nofill or NoMetFiller), and the standard cells and fill cells carry only Metal1. Nothing but the wires keeps Metal2 and above out of these windows, and yet the tiles covered only 0.5% to 7% of them. The table splits the worst window of each layer into the wires, the band of 0.4 um around them that a tile's box (the tile with 0.6 um on each side) must avoid, and the rest, where the box may lie.

.. list-table:: Worst window of each layer before the fix (% of the window)
   :header-rows: 1

   * - Layer
     - Window from (um)
     - Density
     - Wires
     - Band
     - Rest
     - Tiles
   * - Metal2
     - (400, 800)
     - 12.12
     - 11.55
     - 41.66
     - 46.78
     - 0.57
   * - Metal3
     - (400, 800)
     - 16.56
     - 16.09
     - 46.45
     - 37.46
     - 0.47
   * - Metal4
     - (400, 1,600)
     - 18.09
     - 15.58
     - 41.59
     - 42.83
     - 2.51
   * - Metal5
     - (400, 800)
     - 15.30
     - 8.07
     - 22.93
     - 69.01
     - 7.23

The free area is there, but it lies in strips between wires 1 to 4 um apart, and a tile needs a clear box of 6.2 by 3.2 um. The tiles also lay across each layer's routing direction. The Metal2 tile was 5 um wide in x, while Metal2 runs vertically, so it needed 6.2 um plus the band between two vertical wires. Trials on a square of 400 um at (400, 1,200) um, where the Metal2 wires cover 11.69%, gave these shares of Metal2 fill.

.. list-table:: Metal2 fill on the trial square (% of the square)
   :header-rows: 1

   * - Fill
     - Clearance to wires (um)
     - Fill
   * - tiles of 5 x 2 um across the routing, as before
     - 1.0
     - 0.73
   * - tiles of 2 x 5 um along the routing
     - 1.0
     - 0.91
   * - the same, then tiles of 1 x 2 um with an origin for each gap
     - 1.0
     - 4.17
   * - tiles of 2 x 5 um, then tiles of 1 x 1 um 0.42 um apart
     - 1.0, then 0.42
     - 13.12
   * - pieces of 1 to 5 um cut from the free area
     - 0.6
     - 19.59
   * - pieces of 1 to 5 um cut from the free area
     - 0.42
     - 26.88

A tile of any size uses at most half of a narrow gap, because it needs its own spacing on every side. Only pieces cut from the free area itself bring the logic above 25%.

The global Metal2 minimum has a second cause. The pad ring covers 2.05 mm2 (18.7% of the die) with 10.6% Metal2 and takes no fill, because pad cells are kept whole and the pad ring's filler cells have no Metal2. The SRAMs (2.40 mm2) hold 38.3% Metal2, the bond pads (0.42 mm2) are full and the seal ring's band (0.54 mm2) takes no fill. For 35% over the die, the 5.52 mm2 that may take fill (the core outside the SRAMs and the ring outside the pad cells) must reach 40% on average. Before the fix the core held 6.9% wires and 12.4% tiles there, and the outer ring 45.1% tiles.

Fix
---

Every tile now lies along its layer's routing direction (horizontal on Metal1, Metal3, Metal5 and TopMetal2), with the platform's sizes, gaps and clearances as before. On Metal1 to Metal5 the gaps that the tiles leave get pieces cut from the free area at the kit's filler limits, which are 0.42 um to metal (MFil.c) and to other filler (MFil.b) and a width of 1.0 to 5.0 um (MFil.a1, MFil.a2). The free area is cut on a lattice of 5 um squares 0.42 um apart, fixed to the die, and then opened to 1 um. The few pieces that this leaves with a diagonal neck or a narrow notch are dropped.

Each bin of 20 by 20 squares (108.4 um) takes only the pieces that bring its wires, tiles and pieces to a target share of the area that may take fill. The target is 40%, and 50% on Metal2, which must make up for the pad ring. Within a bin the pieces are chosen by an ordered dither over its squares, so the density stays even and no layer comes near its maximum of 60% (Mn.k). On the first chip 764, 556, 562 and 548 of the 961 bins were under the target on Metal2 to Metal5. Nothing depends on where the logic lies, so the second floorplan gets the same treatment.

Fill still keeps 1.0 um off every cell that uses the layer, so no fill enters an SRAM up to Metal4 or a pad cell on any layer. Metal5 and the top metals are filled over the SRAMs as before, since their layout and LEF obstructions end at Metal4.

Results
-------

Before is the deck's run on the first chip's tapeout GDS with its fill cells replaced widest first (``drc_time.rst``). The script did not change from commit 3005810 to f31cee4, and that GDS holds the metal fill that it makes from ``6_final.gds``, with the same tile counts on every layer. After is the deck's run on the fixed script's output from ``6_final.gds``. The deck lists only the windows that miss, so the worst windows that pass were measured with a KLayout probe over the deck's 64 windows, which gives the same global figures as the deck.

.. list-table:: Density of the first chip (%)
   :header-rows: 1

   * - Layer
     - Global rule
     - Global before
     - Global after
     - Worst window before
     - Worst window after
   * - Metal1
     - 35 to 60
     - 35.78
     - 36.40
     - 27.11
     - 27.52
   * - Metal2
     - 35 to 60
     - 26.42
     - 37.90
     - 12.12, 23 windows under 25
     - 29.22
   * - Metal3
     - 35 to 60
     - 41.33
     - 48.73
     - 16.56, 10 windows under 25
     - 35.79
   * - Metal4
     - 35 to 60
     - 44.15
     - 50.27
     - 18.09, 5 windows under 25
     - 36.10
   * - Metal5
     - 35 to 60
     - 42.45
     - 49.23
     - 15.30, 7 windows under 25
     - 38.67
   * - TopMetal1
     - 25 to 70
     - 41.77
     - 43.40
     - no window rule
     - no window rule
   * - TopMetal2
     - 25 to 70
     - 43.60
     - 45.94
     - no window rule
     - no window rule

Windows on Metal1 to Metal5 must lie between 25% and 75% (MFil.h, MFil.k). The densest window after the fix holds 59.38% (Metal4, from (2,400, 2,400) um), and the window at (400, 800) um that was worst before now holds 38.08%, 35.97%, 36.10% and 39.98% on Metal2 to Metal5.

.. code-block:: text

   before, density deck:
     Metal2     Density % = 26.42%  [Min = 35.00%,  Max = 60.00%]
   after, finish_gds.py:
     finish_gds:  131.3 s  Metal2: 96531 fill tiles
     finish_gds:  200.5 s  Metal2: 132723 of 146452 gap pieces in 764 bins under 50%, 1.238 mm2
     finish_gds:  376.9 s  wrote .../scampi_chip.gds
   after, density deck:
     Metal1     Density % = 36.40%  [Min = 35.00%,  Max = 60.00%]
     Metal2     Density % = 37.90%  [Min = 35.00%,  Max = 60.00%]
     Metal3     Density % = 48.73%  [Min = 35.00%,  Max = 60.00%]
     Metal4     Density % = 50.27%  [Min = 35.00%,  Max = 60.00%]
     Metal5     Density % = 49.23%  [Min = 35.00%,  Max = 60.00%]
     KLayout DRC run for density table completed in 1886.82 seconds

The report after the fix holds two items, AFil.g (Activ 34.47%) and GFil.g (GatPoly 13.71%). They do not come from this change. ``6_final.gds`` still has the narrow fill cells, the Activ and GatPoly fill is the same 51,061 tiles, and the widest fill cells first gave 35.60% and 15.66% on the same chip.

.. list-table:: Cost of the fill
   :header-rows: 1

   * - 
     - Before
     - After
   * - ``finish_gds.py`` (own clock, wall time, peak memory)
     - 184 s, 3 min 13 s, 1.8 GB
     - 377 s, 6 min 29 s, 2.1 GB
   * - Tapeout GDS
     - 221,305,414 bytes
     - 249,432,630 bytes
   * - Metal2 fill
     - 94,886 tiles, 0.949 mm2
     - 96,531 tiles and 132,723 pieces, 2.203 mm2

The fill adds shapes on datatype 22 only. Of the kit's rules, only the filler rules, the grid and angle checks and the density deck read those layers, and they were run on the result.

.. list-table:: Filler rules on the filled chip
   :header-rows: 1

   * - Deck and input
     - Rules
     - Markers
   * - kit's main deck, tables ``metalnfiller topmetal1filler topmetal2filler``, whole GDS, deep, one thread (1,163 s)
     - MFil.c, MFil.a2, TM1Fil.c, TM1Fil.a1, TM2Fil.c, TM2Fil.a1
     - 0
   * - kit's maximal deck, flat, on a copy with the filler layers alone (46 s)
     - MFil.a1, MFil.b, MFil.d, TM1Fil.a, b and d, TM2Fil.a, b and d
     - 0
   * - kit's main deck, tables ``offgrid angle``, on the same copy (828 s)
     - grid and angles of every layer
     - 0
   * - maximal deck on that copy with a piece 0.8 um wide and two 0.3 um apart on Metal2 and Metal5
     - MFil.a1, MFil.b
     - 4 (M2Fil.a1, M2Fil.b, M5Fil.a1, M5Fil.b, one each)
   * - main deck's filler tables on a crop of 300 um at (450, 1,050) um, with a filler 0.3 um from a Metal2 wire and one 6 um long
     - MFil.c, MFil.a2
     - 5 (M2Fil.c 4, M2Fil.a2 1), and 0 on the same crop without them

``check_tm2_spacing.py`` on the filled chip gives ``PASS 0 violations``, as before, because it reads drawn TopMetal2 only.

Not run
-------

- Sign-off's ``drc`` check, and the back group and the other rule groups on the new GDS. The back group's 184 markers lie on drawn layers, which the fill leaves as they are.
- The capacitance of the fill. Pieces come within 0.42 um of signal wires, where the tiles keep 1.0 um, and sign-off extracts its parasitics from the database without fill. The added coupling is not in sign-off's timing and was not estimated.
- ``make gds-final`` in a build of the flow. The script ran with the same command on the first chip's ``6_final.gds``.
- LVS on the filled GDS.
- The second floorplan (die 3,426.9 um square), which has no routed chip yet.
