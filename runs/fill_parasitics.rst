The fill in the parasitics
==========================

Until run S3 the fill existed only in the GDS, so every timing figure, the
flat timing check and the hand-off SPEF left its capacitance out. This
record says how the fill entered the routed databases, why the earlier
attempt at that failed the top's supply check, what the extraction makes
of the fill now, how the project's own check times the levels with their
fill (E2), and what the fill step spends its time on (F1).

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

Timing with fill (run E2)
-------------------------

Sign-off's extraction leaves floating fill out, so no sign-off figure
holds the fill's capacitance. That stays a limit of sign-off.
``make fill-timing`` stands in for it with the router's extraction, which
counts the fill. For each level and corner it loads the ECO stage's
database, adds the fill step's whole list of metal fill as floating fill,
as the final stage does, extracts and writes a SPEF
(``scripts/fill_parasitics.tcl``). It then times the flat paths across
the tiles' edges on these SPEFs with the flat timing check's own script,
and joins both corners with that check's table script. It fails on any of
these:

.. list-table::
   :header-rows: 1

   * - Item
     - Fails when
   * - Fill in each level's database
     - the database holds another number of fill shapes than the fill
       step's list, or the session gives no count
   * - Each level's worst setup at the slow corner and worst hold at the
       fast corner
     - the figure is missing, repeated or not a number, no path is
       constrained, or the slack is not positive
   * - Flat paths across the tiles' edges, at both corners
     - the flat timing session fails, or its table lacks a figure, holds a
       line that it cannot read, or holds a slack that is not positive

The flat part judges the groups that the flat timing check judges, in the
functional and the shift mode: every group across each tile's edge, into
the tile and out of it (*Flat timing into each tile*). Run E2 below was
made while that check still judged only the stall, broadcast and map paths
into each tile in the functional mode, on commit 9712841; on commit
366e4a9's flat timing scripts the same fill SPEFs of S5's layouts give:

.. code-block:: none

   flat_timing_table: PASS, 256 figures, every slack positive, 48 constant by case analysis

``make fill-timing-bad`` runs the check's judgement on three bad inputs,
and each is refused for its own reason:

.. code-block:: none

   fill_timing: FAIL  lmm_tile at slow: 9092 fill shapes in the database, and 18183 in the fill list
   fill_timing: FAIL  lmm_top hold at fast: no figure
   fill_timing: FAIL  lmm_top setup at slow: slack -0.012 ns is not positive

The first is a real session on a database that took every other box of
the tile's fill list. The other two are the top's good session logs with
the hold figure dropped and with the setup figure made negative. The flat
part runs the same two scripts as the flat timing check, whose bad inputs
are in ``make flat-timing-bad``. They are not repeated here.

Run E2 ran ``make fill-timing``, ``make fill-timing-bad`` and
``make fill-parasitics`` with ``PNR_THREADS=3`` on a copy of the build
folder of run S5 (the layouts of commit 78ce778), with the scripts of this
record on commit 9712841. Every item passed:

.. code-block:: none

   fill_timing: pass  lmm_tile at slow: the database holds the 18183 fill shapes
   fill_timing: pass  lmm_tile setup at slow: slack 0.631 ns with fill
   fill_timing: pass  lmm_tile hold at fast: slack 0.099 ns with fill
   fill_timing: pass  lmm_top at slow: the database holds the 1191260 fill shapes
   fill_timing: pass  lmm_top setup at slow: slack 0.652 ns with fill
   fill_timing: pass  lmm_top hold at fast: slack 0.098 ns with fill
   flat_timing_table: PASS, 48 figures, every slack positive

The router extracted the top with its 1,191,260 fill shapes in 10.2 s at
the slow corner and 9.7 s at the fast one (its own wall-clock line, peak
892 MB), and the tile with its 18,183 in 0.8 and 0.7 s. The whole
``make fill-timing`` took 34 s. The check therefore runs on the whole
fill, and needs no reduced form of it.

``make fill-parasitics`` on the same build compares the same sessions
with the database without fill. The fill adds 6.95% to the top's
capacitance (370.628 to 396.375 pF over 29,386 nets) and 0.13% to the
tile's:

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
     - +0.713
     - +0.652
     - -0.061
   * - top, worst hold, fast
     - +0.088
     - +0.098
     - +0.010
   * - stall into each tile, setup, slow
     - +3.299 to +3.696
     - +3.242 to +3.651
     - -0.045 to -0.057
   * - broadcast into each tile, setup, slow
     - +3.255 to +4.085
     - +3.199 to +4.025
     - -0.055 to -0.093
   * - map into each tile, setup, slow
     - +4.938 to +5.448
     - +4.885 to +5.405
     - -0.043 to -0.054
   * - stall into each tile, hold, fast
     - +0.378 to +0.508
     - +0.395 to +0.527
     - +0.017 to +0.021
   * - broadcast into each tile, hold, fast
     - +0.386 to +0.607
     - +0.392 to +0.621
     - +0.006 to +0.013
   * - map into each tile, hold, fast
     - +0.205 to +0.277
     - +0.215 to +0.300
     - +0.010 to +0.023

These are the router's figures, not sign-off's, which put the top at
+0.572 ns of setup and +0.081 ns of hold without fill in S5
(``runs/signoff.rst``). The check leaves these out:

* The corners' wire values. The router's rules are nominal, so both
  corners see the same capacitance, and only the cells differ.
* The tiles' own nets under the top's fill, which no extraction holds.
  The section above gives the size of that effect on the tile.
* A proof that the extraction counts the fill. The count of fill shapes
  shows that the database holds it, and only ``make fill-parasitics``
  shows the capacitance that it adds.

The check's target is ``fill-timing``, in ``scripts/fill_check.mk`` with
the measurement. It is one of the checks that ``make signoff`` runs, and
``fill-timing-bad`` is one of ``make checks-bad``.

The fill step's time (run F1)
-----------------------------

The top's fill step took 1,536 s in S5, the longest step of
``make signoff``. Run F1 ran the step of commit 9712841 under Python's
profiler on S5's ``lmm_top/unfilled.gds``, with the arguments that the
Makefile gives it, while other jobs shared the machine. It took 2,199 s,
in one process, at a peak of 3.8 GB:

.. list-table::
   :header-rows: 1

   * - Work
     - Time (s)
   * - KLayout's fill of Metal2
     - 650
   * - KLayout's fill of Metal3
     - 659
   * - KLayout's fill of the other six layers
     - 98
   * - Density before and after, each layer
     - 317
   * - The step's own check, all layers
     - 216
   * - Reading, the free areas and writing
     - 258

Each layer's shapes were read and merged four times, for the density
before, the free area, the density after and the check. Merging took
535 s of the whole. The report equalled S5's.

On Metal2 the fill spends its time in one free polygon. Metal2's free
area is 24,995 polygons, one of which spans the die with 120,024 holes
and 2.4 million points. After the 3 um squares it is still one polygon,
with 107,582 holes. KLayout fills each polygon on one core, and without an
origin it aligns the pattern inside each polygon on its own. The Metal2
squares of S5 lie on 7,161 different offsets of the pitch. Cutting that
polygon into windows would therefore move fill shapes. Metal3's free area
was not looked into.

The step now fills and checks each layer in a process of its own, forked
from the level as read, at most ``FILL_WORKERS`` (``--workers``, 8 unless
set) at a time. A layer's fill depends only on its own shapes and on the
level as read, so the worker count changes the time and never the fill.
Each layer's shapes are read once, for the free area, the density before
and after, and the check, and the last fill shape of a layer no longer
works out what it leaves free. After the workers end, the step places
their fill cells in the level, and fails unless the level then holds
each worker's boxes exactly. It writes the fill list from the level.

Run F1 then ran this version on the same input while other jobs shared
the machine, with eight workers and with four. The run with eight came
before the last edits, which added a progress line for each layer, the
check of the worker count and the wording of the comparison's message.

.. list-table::
   :header-rows: 1

   * - Top's fill step
     - Workers
     - Time (s)
   * - S5, as released
     - 1
     - 1,536
   * - F1, as released, under the profiler
     - 1
     - 2,199
   * - F1, this version
     - 8
     - 800
   * - F1, this version
     - 4
     - 881

With eight workers the layers took 782 s (Metal2), 763 s (Metal3) and
less for the others, and placing, comparing and writing about 15 s. With
four they took 862 s (Metal2), 767 s (Metal3), 219 s (Activ), 104 s
(Metal1), 96 s (Metal4) and 13 s or less each. No process of the step grew beyond
3.8 GB, the peak of the single process before, and the eight workers'
resident sizes, shared pages counted in each, summed to at most 4.7 GB.
The tile, which fills Metal1 alone, took 59 s before and 41 s after, in
one run each. A trial that moved one of the tile's fill instances by
5 nm while placing it was refused:

.. code-block:: none

   fill: FAIL Metal1: the placed fill (18183 shapes) differs from the worker's (18183 shapes)

The fill is the same. On both levels, and with four and with eight
workers at the top, the new fill list and the old one hold the same
boxes, the GDS's filler layers (datatype 22) hold the same shapes, as
sets of boxes, and the reports are equal. Only the order of
the lines and of the GDS records differs:

.. list-table::
   :header-rows: 1

   * - Compared with S5's output
     - Tile
     - Top
   * - Fill list, boxes
     - 18,183, the same set
     - 1,191,260, the same set
   * - Filler shapes in the GDS, flat
     - 18,183 on Metal1, the same set
     - the same set on each of the eight layers
   * - Report
     - equal
     - equal

No fill shape moved, so sign-off's density figures of S5 hold for this
fill. ``make fill-bad`` still fails for its reason:

.. code-block:: none

   fill: FAIL Metal1: 1 fill shapes closer than 0.42 um to drawn Metal1, within (716.62,403.96;717.62,404.96)

The step now takes as long as its slowest layer, Metal2 or Metal3, whose
fill KLayout makes on one core. On Metal2 that is the fill of its one
large free polygon. A shorter step needs a fill pattern with a fixed
origin, or that polygon cut into windows. Either moves fill shapes, and the top's DRC by sign-off,
with the density deck, would then have to judge the new fill.

The fill stage's command in the Makefile names no worker count, so the
step takes ``FILL_WORKERS`` from its environment (``make FILL_WORKERS=4``
passes it), else 8. The fill does not depend on it.
