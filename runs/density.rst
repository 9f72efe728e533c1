Metal density and fill
======================

Sign-off's DRC leaves density out (its note says "density was not
checked"). The kit's density deck holds the global minimums (35% of Activ
and of Metal1 to Metal5, 25% of TopMetal1 and TopMetal2) and 800 um window
rules of Activ and Metal1 to Metal5.

Before fill (D1)
----------------

The deck was first run by hand on the signed-off GDS of run S1, which held
filler cells and no metal fill:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   klayout -b -r $D/density.drc -rd input=build/lmm_tile/final.gds \
       -rd topcell=lmm_tile -rd report=tile_density.lyrdb

On the top's GDS, with the tiles and SRAMs merged, it found the global
rules of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 missed, and 86
windows of Metal2 to Metal5 under 25% (M2Fil.h to M5Fil.h):

.. code-block:: none

   Activ      Density % = 33.47%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.85%  [Min = 15.00%]
   Metal1     Density % = 27.85%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 11.98%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 16.97%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 17.36%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 16.94%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  6.35%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  6.69%  [Min = 25.00%,  Max = 70.00%]

Fill inside the database (D2)
-----------------------------

A trial added OpenROAD's ``density_fill`` with the flow platform's fill
rules to the final stage. It placed no shape on Metal1, and its fill on the
tile's Metal5, TopMetal1 and TopMetal2 changed the tile's abstract, so that
the top's grid no longer reached the tile's supply pins:

.. code-block:: none

   [WARNING PSM-0039] Unconnected instance u_tile0/VDD at location (1901.280um, 233.676um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The trial was dropped.

Fill in the GDS (D3, D4)
------------------------

The fill step (``flow/fill.py``, in KLayout's Python module) now runs after
the final stage's GDS merge, on each level, as the specification's fill
section describes. It places floating squares and bars on the filler
datatype, keeps them from the drawn shapes of their layer, and checks them
before it writes the GDS.

D3, its first version, sized the drawn shapes by the keep-out less half the
gap between fill shapes. For Metal5, with a keep-out of 0.5 um and a gap of
2 um, that shrank them by 0.5 um, so the top's Metal5 fill covered its thin
Metal5 wires and vias. Sign-off's run on that GDS failed LVS with 20 shorts
and DRC with 17,981 markers of M5Fil.c (filler to Metal5 under 0.42 um).
The step's own check, added then, finds the same fault on that GDS:

.. code-block:: none

   fill: FAIL Metal5: 33034 fill shapes closer than 0.50 um to drawn Metal5, within (3,23;2781,1731)

The next version never shrank a blocking shape, but it grew each one by at
least one database unit (1 nm), so that no fill shape could straddle a
drawn edge. The free area's edges, and the fill aligned to them, then left
the kit's 5 nm grid: sign-off's DRC of the tile, in a clean rebuild, found
72,072 Metal5 filler shapes off the grid (metal5_filler_Offgrid). The
step's check now also refuses fill off the grid, and finds 18,018 such
Metal5 squares on that GDS.

D4, the corrected step, grows blocking shapes by at least one grid step.
Its reports in run S2, on the layouts of S1 (the step's own count over the
die; the deck's figures below differ from it by up to 0.2 points):

.. code-block:: none

   # layer shapes before_pct after_pct        (tile)
   Metal1 18183 30.27 42.70
   Metal2 47671 8.17 31.62
   Metal3 23315 16.98 29.59
   Metal4 36918 14.83 49.18
   Metal5 18304 16.17 44.30
   # layer shapes before_pct after_pct        (top, tiles' fill counted before)
   Activ 27400 33.48 36.29
   Metal1 110266 33.86 42.83
   Metal2 147108 23.31 35.60
   Metal3 143068 23.06 36.33
   Metal4 122582 35.72 48.90
   Metal5 45357 30.68 37.86
   TopMetal1 41883 6.36 37.44
   TopMetal2 41407 6.69 37.38
   fill: every fill shape keeps its distances

The kit's density deck on the top's GDS of run S2, by the project's
density check:

.. code-block:: none

   density: Activ      36.28%  [Min = 35.00%,  Max = 55.00%]
   density: GatPoly    21.85%  [Min = 15.00%]
   density: Metal1     42.82%  [Min = 35.00%,  Max = 60.00%]
   density: Metal2     35.57%  [Min = 35.00%,  Max = 60.00%]
   density: Metal3     36.31%  [Min = 35.00%,  Max = 60.00%]
   density: Metal4     47.02%  [Min = 35.00%,  Max = 60.00%]
   density: Metal5     37.66%  [Min = 35.00%,  Max = 60.00%]
   density: TopMetal1  37.43%  [Min = 25.00%,  Max = 70.00%]
   density: TopMetal2  37.37%  [Min = 25.00%,  Max = 70.00%]
   density: PASS, no marker in lmm_top

The density rules are the chip's, so the project's density check
(``make density``) runs the deck on the top's GDS, which holds the four
filled tiles, and fails on any marker. The tile alone stays under the
global minimum on Metal2 and Metal3 (31.6% and 29.6%) and has no TopMetal,
which the top fills over it. Metal2 at the top, at 35.57%, has the least
margin: the top's own area is crowded with Metal2 wires, and the fill
already keeps the kit's least distance of 0.42 um from them.

Fill is not in the routed database, so the parasitics that timing sign-off
and the hand-off SPEF use leave out its capacitance.

Density by sign-off (D5)
------------------------

The specification's limits now set ``density = true`` for the top, so
sign-off's DRC runs the kit's density deck on the top's filled GDS. Before
the project's own density check was removed, sign-off's DRC was run alone
on the GDS of run S2 (``signoff run signoff/lmm_top.toml --only drc,goals``
with the S2 build). Its density step read the top with its tiles: the
deck's log counts 337,792 Metal2 fill shapes, which are the top's 147,108
and four times the tile's 47,671. It takes the chip's area from the placement
boundary:

.. code-block:: none

   Using prBoundary (189/0) for chip area: 4852456.319999999 um^2.
   metal2_filler has 337792 polygons
   Activ      Density % = 36.28%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 35.57%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 37.37%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC run for density table completed in 584.08 seconds

Its report held no density marker, and every layer's figure equalled the
project's check on the same GDS. Sign-off therefore judges the top as
built, and the project's density check (``make density`` and its bad
input) is removed from ``make signoff``. The fill step and its check of
every shape that it writes stay.

The same run failed the top's DRC on another count. Its note named only
the SRAM as a black box, so it checked inside the tiles too, where run S2
had taken each tile as a black box that had passed its own run. (The
tile's sign-off report of S2 names GDS paths in S2's clone, which was
deleted, and that may be why; the cause was not looked into.) It found
the tile's fill too close to the top's wires:

.. code-block:: none

   fail rule/M2Fil.c: 1345 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
   fail rule/M3Fil.c: 985 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
   fail rule/M4Fil.c: 4107 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'
   fail rule/M5Fil.c: 1739 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um'
   figures: drc_violations=8176

Every one of these markers lies inside a tile's outline. The top routes
signals over the tiles on Metal2 to Metal5, and the tile's fill, drawn
into its GDS after its abstract was written, was invisible to the top's
router. A check of S2's top GDS found 5,053 of the tile's Metal4 fill
shapes, 3,316 of its Metal5 and 1,374 of its Metal3 within 0.42 um of the
top's wires. The fill step now fills the tile on Metal1 alone, the layer
that the top does not route over, and the top fills Metal2 to Metal5 over
the tiles, clear of both the tiles' drawn shapes and its own wires; the
fill step checks every such shape against both before it writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Fill of the layers that the top routes over the tiles
     - Filler spacing markers in the top's DRC
   * - S2, under the new limits
     - the tile's, in its GDS alone
     - 8,176
   * - S5
     - the top's, in its GDS
     - 0

Sign-off's density figures of later runs are in the run records of
``runs/signoff.rst``.
