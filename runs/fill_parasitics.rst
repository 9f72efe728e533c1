The fill in the parasitics
==========================

Until run S3 the fill existed only in the GDS, so every timing figure, the
flat timing check and the hand-off SPEF left its capacitance out. This
record says how the fill entered the routed databases, why the earlier
attempt at that failed the top's supply check, and what the extraction
makes of the fill now.

The fill in the database
------------------------

A merge stage now writes each level's GDS from its routed database, and
the fill step fills that GDS and also writes its metal fill as a list of
boxes. The final stage adds the list to the database as floating fill
(``odb::dbFill_create``) before it extracts parasitics and writes the DEF.
The DEF's ``FILLS`` section and the GDS then hold the same metal fill, box
for box; only the Activ fill, which is no layer of the database, is in the
GDS alone. In runs S3 and S4 the tile's database held 18,183 Metal1 fill
shapes, and the top's 1,184,930 and 1,191,288 on Metal1 to TopMetal2 (the fill step's
report, ``reports/fill.rpt`` of each level, gives them by layer).

The top's fill went back to its GDS alone after run S4. With it in the
top's DEF, sign-off's routing check of the top had not ended after 77
minutes, when the run was stopped, against 10.5 minutes in S2, and the
extraction that sign-off runs leaves floating fill out (below), so it
changed no sign-off figure. The tile keeps its fill in its database: its
routing check took 148 s in S4, and 108 s in a trial with 144,391 fill
shapes, against 154 s in S2. The router's extraction of the top, and the
flow's SPEF that the final stage writes, therefore no longer see the top's
fill; the table below measures what they would.

The supply check of trial D2 (PSM-0069)
---------------------------------------

Run D2 had put OpenROAD's ``density_fill``, with the flow platform's fill
rules, into the tile's final stage, and the top's floorplan stage then
stopped on its supply check. A trial that repeated it on commit 8b58461
gave the same lines:

.. code-block:: none

   [WARNING PDN-0007] VDD on Metal5 is partially blocked (99.1%) by obstructions on TopMetal1, TopMetal2 for u_tile0
   [WARNING PSM-0039] Unconnected instance u_tile0/VDD at location (1901.280um, 233.676um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The cause is the tile's fill on TopMetal1 and TopMetal2. The abstract
(``write_abstract_lef -bloat_factor 1``) merges the tile's 5,518
TopMetal1 and 5,450 TopMetal2 fill shapes into one obstruction on each
layer, nearly the whole tile:

.. code-block:: none

   LAYER TopMetal1 ;
    RECT  4.08 4.08 1425.08 404.08 ;
   LAYER TopMetal2 ;
    RECT  3.9 3.9 1417.9 400.9 ;

The top's grid treats these as blockages. It cuts its TopMetal1 and
TopMetal2 straps out of each tile and puts no via on the tile's Metal5
supply straps, so each tile's VDD and VSS are cut off. Counted in the
top's database after the grid was built, for each tile and net:

.. list-table::
   :header-rows: 1

   * - Tile's fill
     - TopVia1 to the tile
     - TopMetal1 strap over the tile
     - Supply check
   * - none
     - 209
     - 7,757 um
     - passes
   * - Metal2 to TopMetal2 (D2)
     - 0
     - 84 um
     - PSM-0069
   * - Metal2 to Metal5
     - 209
     - 7,757 um
     - passes

The pin shapes of the abstract were the same in all three. Without the
TopMetal fill the supply check passed, but the tile's fill on the layers
that the top routes over the tiles then took the top's routes: the top's
detailed routing left 20 Metal3 spacing markers at the tiles' east pins and
134 antenna nets. That is why the tile now fills Metal1 alone and the top
fills Metal2 to TopMetal2 over the tiles (``runs/density.rst``, D5).

What the extraction sees (run E1)
---------------------------------

Sign-off extracts each level with OpenROAD's extractor from the DEF. It
leaves the floating fill out. In a trial on the tile, with 144,391 fill
shapes on Metal1 to Metal5 in the database that sign-off read (counted in
its own copy of the database), sign-off's SPEF at the slow and at the fast
corner equalled, to the byte apart from the date, the SPEF of run S2, whose
database held no fill. Its setup and hold slack were S2's, +0.692 and
+0.118 ns. OpenROAD's ``density_fill`` shapes, tried the same way, left the
SPEF unchanged too. None of the extractor's options (``extract_parasitics``
in the OpenROAD build that sign-off runs) names fill, so sign-off's
timing, the flat timing check and the hand-off SPEF still leave the fill's
capacitance out, whatever the database holds. This stays open.

The router's own extraction does count the fill. ``make fill-parasitics``
extracts each level with it at each corner, from the routed database
without fill (the ECO stage's) and with the fill step's metal fill added as
the final stage adds it, and times
the flat paths into each tile on both. The rules are nominal, so both
corners give the same capacitance. On the S3 build (commit 892382a):

.. code-block:: none

   fill_parasitics: capacitance of all nets, without and with fill
     lmm_tile slow: 18480 nets, 136.899 and 137.076, unit 1 PF (+0.13%)
     lmm_top slow: 29461 nets, 374.312 and 399.899, unit 1 PF (+6.84%)

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack without fill (ns)
     - Slack with fill (ns)
     - Change (ns)
   * - tile, worst setup, slow
     - +0.631
     - +0.631
     - 0
   * - tile, worst hold, fast
     - +0.099
     - +0.099
     - 0
   * - top, worst setup, slow
     - +0.510
     - +0.489
     - -0.021
   * - top, worst hold, fast
     - +0.067
     - +0.075
     - +0.008
   * - stall into each tile, setup, slow
     - +3.127 to +3.777
     - +3.072 to +3.740
     - -0.035 to -0.055
   * - broadcast into each tile, setup, slow
     - +2.885 to +3.521
     - +2.774 to +3.430
     - -0.091 to -0.113
   * - map into each tile, setup, slow
     - +5.012 to +5.457
     - +4.937 to +5.418
     - -0.035 to -0.075
   * - stall into each tile, hold, fast
     - +0.351 to +0.557
     - +0.361 to +0.574
     - +0.010 to +0.017
   * - broadcast into each tile, hold, fast
     - +0.485 to +0.547
     - +0.497 to +0.567
     - +0.012 to +0.023
   * - map into each tile, hold, fast
     - +0.188 to +0.300
     - +0.195 to +0.322
     - +0.007 to +0.022

Fill slows each path a little and so helps hold everywhere. Its largest
cost is 0.113 ns on the broadcast paths, whose long wires run under the
top's fill, against at least 2.77 ns of setup slack. These are the
router's nominal figures: sign-off's corner figures, which leave fill
out, are in the S5 record of ``runs/signoff.rst``.

The tile's own nets under the top's fill are in no extraction: the tile's
database holds only its Metal1 fill, and the top sees the tile as an
abstract. A trial with Metal1 to Metal5 fill in the tile's own database
moved the tile's worst setup at its final stage from +0.625 to +0.609 ns,
which gives the size of that effect. It stays open with the rest.
