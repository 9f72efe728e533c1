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
