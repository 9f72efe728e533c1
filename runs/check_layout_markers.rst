Least-area markers in the top's check layout
============================================

At the top, the kit's extra rules list markers of M2.d and M3.d (least
Metal2 and Metal3 area, 0.144 um2) inside the tiles' outlines, which
sign-off does not count. This record says what each marker sits on, why
sign-off's check layout holds it while the top's merged GDS does not, and
how the count moved from release 1.0 (S5) to release 1.1 (R11 and R12).
It also says why two runs of sign-off listed none of these markers on the
same layouts: they checked the tiles inside instead of as black boxes.
No marker lies on a shape of either level that breaks the rule, so no
layout was changed, and the item stays open.

The runs
--------

This record reads the DRC folders of sign-off's runs of the top and the
layouts that those runs checked. Two runs of sign-off's decks, C1 and C2,
were made for the section on runs without markers.

.. list-table::
   :header-rows: 1

   * - Run
     - What it holds for this record
   * - S5
     - Release 1.0. The top ran with ``--record``, so its DRC ran the
       kit's extra rules on the check layout.
   * - R11
     - Release 1.1 with ``--record``. Its DRC ran the extra rules.
   * - R12
     - Release 1.1 with ``--release`` in a fresh clone, which leaves the
       extra rules out. Its DRC folder holds the check layout and no
       extra-rule log.
   * - D5
     - Sign-off's DRC alone on S2's GDS, with the extra rules, from another
       folder than S2's own run
   * - R13
     - Release 1.1's layouts with ``--record``, extra rules run
   * - C1, C2
     - Sign-off's decks (C1) and its DRC alone (C2) on a copy of R14's
       build, whose layouts are R13's, with the extra rules (see below)

The check layouts of R11 and R12 (``checked.gds`` of each DRC folder) are
equal but for their time stamps. Of their 319,049,056 bytes, 324 differ,
and each of those lies in the date fields of the library header or of one
of the 53 cell headers. The merged GDS of the top differs between the two
runs in the same way alone (1,488 bytes, in the library header and the 247
cell headers). R11's extra-rule log and marker database therefore stand
for R12's check layout, and R12's layouts were used for the lookups
below.

Report lines
------------

The top's DRC in R11 passed with the tiles as black boxes:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1441 s
           note: black boxes, not checked inside: lmm_tile (passed in .../signoff/lmm_tile/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)

R12 ran no extra rules at either level:

.. code-block:: none

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The log of the extra-rule deck that holds the area rules, in R11 and then
in S5:

.. code-block:: none

   Rule M2.d: 397 error(s)
   Rule M3.d: 98 error(s)
   Number of DRC errors for maximum rule set: 495

   Rule M2.d: 360 error(s)
   Rule M3.d: 90 error(s)
   Number of DRC errors for maximum rule set: 450

S5 therefore had 360 and 90 such markers. The 25 and one that have been
given for S5 are S2's figures (*Sign-off of both levels*, section Sign-off
with fill). The same
deck of the tile in R11 gave 0 markers of either rule.

Where the markers lie
---------------------

Every one of the 495 markers of R11's log lies inside a tile's outline,
98 to 100 of M2.d and 24 or 25 of M3.d in each tile. The tiles are the same
layout placed four times, and so are most markers. In R12, 98 Metal2 and
24 Metal3 positions, in the tile's own coordinates, carry a marker in all
four tiles, and 5 and 2 positions in one tile only. Of the Metal2 markers,
375 lie over 20 um from every tile edge, and of the Metal3 markers, 94. The
centre of the marker nearest an edge lies 3.36 um inside tile 3's west
edge, beyond the 1.92 um edge pins. No marker lies on an edge pin or on a top wire that
lands on one.

What they sit on
----------------

Each marker was looked up in R12's check layout and in R12's merged GDS of
the top, which holds the tiles as instances of their own GDS. In the merged
GDS, every marked piece is part of a tile's routing (layer 10/0 or
30/0 of the cell ``lmm_tile`` and of its via cells). The check layout holds
the same pieces flattened into the top cell, without their via cuts. No
marker of either run has a Via1, Via2 or Via3 cut under it in the check
layout, while every one has a cut under it in the merged GDS. The markers
fall into three groups by what they sit on:

* A Metal2 via landing: the short Metal2 piece between a Via1 cut and a
  Via2 cut on top of it, a wire stub of 0.10 to 0.14 um2 and the two via
  pads, 0.1449 um2 together. The stub is drawn just long enough for the
  landing to meet the least area. The check layout holds the stub
  without one or both pads, or one pad alone. 396 M2.d markers in R12.
* A Metal3 via landing between a Via2 cut and a Via3 cut, 0.1449 or
  0.1459 um2 in the merged GDS, cut in the same way. 45 M3.d markers.
* The end of a longer tile wire, 0.15 to 2.3 um2 in the merged GDS, of
  which the check layout holds a via pad or a short stub. 1 M2.d and 53
  M3.d markers.

The marker polygons are 0.058 to 0.142 um2. Five markers of R12 and the
shapes under them:

.. list-table::
   :header-rows: 1

   * - Rule, marker (um), area
     - Tile, centre in the tile (um)
     - Merged GDS
     - Check layout
   * - M2.d (2537.655, 1639.16; 2537.865, 1639.825), 0.1359 um2
     - 3, (1353.60, 331.61)
     - Metal2 wire (2537.66, 1639.16; 2537.86, 1639.78) of ``lmm_tile``,
       the pad of ``VIA_Via2_YX`` at its north end and the pad of
       ``VIA_Via1_YY`` (2537.66, 1639.115; 2537.86, 1639.405), 0.1449 um2
     - The wire and the Via2 pad. The Via1 pad, 3.36 um from the top's
       fill square (2536.36, 1642.765; 2537.36, 1643.765), is left out,
       while the wire comes within 2.99 um of it.
   * - M2.d (2603.895, 1634.495; 2604.105, 1634.785), 0.0609 um2
     - 3, (1419.84, 326.76)
     - The pads of ``VIA_Via1_YY`` and ``VIA_Via2_YX`` and the stub
       (2603.9, 1634.685; 2604.1, 1635.205) north of them, 0.1449 um2
     - The Via2 pad alone
   * - M2.d (2210.3, 1608.92; 2210.5, 1609.585), 0.133 um2
     - 3, (1026.24, 301.37)
     - Two wire pieces, the pad of ``VIA_Via1_XY`` and the pad of
       ``VIA_Via2_YX`` (2210.295, 1608.875; 2210.505, 1609.165),
       0.1449 um2
     - The wire pieces and the Via1 pad. The Via2 pad, 3.36 um from the
       top's fill, is left out.
   * - M3.d (2371.055, 1643.78; 2371.345, 1643.98), 0.058 um2
     - 3, (1187.04, 336.00)
     - A Metal3 wire (2371.1, 1643.78; 2373.7, 1643.98) between the top
       pads of two ``VIA_Via2_YX`` cells, 0.538 um2
     - The west Via2 pad alone
   * - M3.d (2135.085, 1566.5; 2135.605, 1566.7), 0.104 um2
     - 3, (951.19, 258.72)
     - The stub and the pads of ``VIA_Via2_YX`` and ``VIA_Via3_XY`` at its
       west end, 0.1449 um2
     - The stub alone

Why the check layout has them
-----------------------------

Sign-off checks a tile at the top as a black box, and its check layout
holds the tile only where the top's own shapes come near. As read from the
layouts (sign-off's code was not read), it holds each tile shape of Metal2
or Metal3 whole or not at all, one wire segment or one via pad at a time,
by its distance from the top's shapes of the same layer, fill included,
and it holds none of the tile's via cuts. Among the pieces of the marked
polygons of both runs, every piece that it holds lies within 3.4 um of
the nearest top shape of its layer (the larger of the x and y gaps), and
every piece that it leaves out lies at least 3.0 um from one. No single
distance, square or round, reproduced its choice exactly in a 50 um window
round the first marker of the table above, where it also holds a wire
segment 3.6 um from the nearest fill. The rule is therefore described
here, not reproduced.

Since the commit that put each level's fill into its routed database, the
top fills Metal2 to Metal5 over the tiles, 0.42 um clear of the tiles'
Metal2 and Metal3 shapes (the fill step's keep-out). The fill therefore
comes near nearly every tile shape. In tile 0 the check layout holds 99.3%
of the tile's Metal2 area and 78.1% of its Metal3 in R12 (99.4% and 77.0%
in S5). Where a tile polygon straddles the edge of that reach, one of its
pieces stays and the piece beside it goes. A via landing meets the least
area with 0.0009 um2 to spare (0.1449 against 0.144 um2), so any piece of
it that stays alone falls under the rule. The fill draws in every
marker of R12 and all but one of S5. The top shape nearest that one's
kept pieces is a Via2 pad of the top's own routing, 2.65 um away inside
tile 1.

The merged GDS holds each tile whole, so each landing keeps its pads and
cuts and the rule finds nothing there. ``scripts/min_area.drc`` (merged
Metal2 and Metal3 under 0.144 um2, run flat as ``klayout -b -r
scripts/min_area.drc -rd input=GDS -rd topcell=TOP -rd report=FILE``, from
a copy set to two threads instead of four) found:

.. list-table::
   :header-rows: 1

   * - Layout
     - M2.d, S5
     - M3.d, S5
     - M2.d, R12
     - M3.d, R12
   * - Sign-off's check layout of the top
     - 360
     - 90
     - 397
     - 98
   * - Merged GDS of the top (56 s and 46 s)
     - 0
     - 0
     - 0
     - 0
   * - Final GDS of the tile
     - 0
     - 0
     - 0
     - 0

On each check layout its markers are the same polygons as those of the
extra-rule log, 450 of 450 and 495 of 495. Every marked piece of R12 is
part of a polygon of at least 0.1449 um2 in the merged GDS. The kit's own
extra-rule deck (``sg13g2_maximal.drc`` of the kit's KLayout rule decks)
was also run flat on 20 um windows cut round the five markers of the table
above, from the check layout and from the merged GDS. In each window of the
check layout it gave the one marker of R11's log and no other inside the
window, and in each window of the merged GDS none inside. Both gave further
markers only where the window's own cut splits a shape, which is the same
effect at the window's edge.

How the count moved
-------------------

S1 had 7 and 1 markers and S2 25 and 1, all drawn in by the top's wires
over the tiles and by the top's fill 1 um outside their outlines (*Sign-off
of both levels*, section Sign-off with fill). The rise to S5's 360 and 90
came with the top's fill over the tiles. From S5 to R12 the count rose by
37 and 8. Both levels were laid out again between them. The tile was routed
again with its longer edge pins, and the top was placed, routed and filled
again against the new tile models. Only 30 of R12's 103 Metal2 positions
and none of its 26 Metal3 positions are also positions of S5, and no marker
of either run lies at a pin. The count follows where the edge of the fill's
reach happens to cut a tile polygon, so any new layout of either level can
move it either way.

.. list-table:: Markers by cause, S5 against R12
   :header-rows: 1

   * - Cause
     - What the check layout holds
     - M2.d, S5
     - M2.d, R12
     - M3.d, S5
     - M3.d, R12
   * - Top's fill draws in part of a via landing
     - The stub without one or both pads
     - 291
     - 332
     - 28
     - 37
   * - Top's fill draws in part of a via landing
     - One via pad alone
     - 48
     - 64
     - 0
     - 8
   * - Top's fill draws in the end of a longer wire
     - A via pad or a short stub
     - 20
     - 1
     - 62
     - 53
   * - A via of the top's routing draws in part of a via landing
     - The stub without one pad
     - 1
     - 0
     - 0
     - 0
   * - On or beside a tile's edge pin
     -
     - 0
     - 0
     - 0
     - 0
   * - Total
     -
     - 360
     - 397
     - 90
     - 98

Runs without markers
--------------------

Run D5, sign-off's DRC alone on S2's top GDS (*Metal density and fill*,
section Density by sign-off), listed no M2.d or M3.d marker, where S2's
own run of the same GDS listed 25 and 1:

.. code-block:: none

   Rule M2.d: 0 error(s)
   Rule M3.d: 0 error(s)
   Number of DRC errors for maximum rule set: 0

D5 ran with an output folder of its own and with S2's build folder as the
build variable. Which tile run the checkout's ``build`` link led to then
is no longer known. Its DRC named only the SRAM as a black box. S2's run,
like every later run with markers, named the tile as well:

.. code-block:: none

   note: black boxes, not checked inside: lmm_tile (passed in .../build/signoff/lmm_tile/report.json)

Sign-off takes a hardened tile as a black box only where an earlier run
of the tile passed DRC and LVS on that same GDS file. It looks for that
run under ``build/signoff`` of the checkout that it runs in, the link
resolved, as the note's path shows, unless the configuration names the
run's report (the macro's ``report`` key). Otherwise it checks the tile
inside. The check layout then differs in kind. D5's holds the tile's GDS
whole, as a cell of its own (``lmm_tile``, 314,628 elements and 243,395
references), so each via landing keeps its pads and cuts and the
least-area rules find nothing, as on the merged GDS. The check layouts of
S5, R12 and R13 hold no tile cell (53 structures), only the tile pieces
near the top's shapes, flattened into the top cell. D5's 8,176 filler
spacing markers inside the tiles could also show only because it checked
inside them.

C1 repeated this on release 1.2's layouts. It ran

.. code-block:: none

   signoff run signoff/lmm_top.toml --only decks -j 4 -D build=COPY --out SCRATCH

from the working checkout, on a copy of R14's build. R14's final DEF files
equal R13's, and R14's tile GDS differs from R13's only in the date fields
of the library header and of its 45 structure headers, since each build
writes the time of writing there. When C1 started, the checkout's
``build/signoff/lmm_tile`` held R13's tile run, which had passed on R13's
tile GDS. Eight minutes later another run of the tile began to fill that
folder, on a tile GDS built anew. Neither was a run on the file that C1
read, and its LVS says that it found none:

.. code-block:: none

   ERROR lvs          11 of 12 items passed, 2315 s
           error inside/lmm_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)

C1's check layout holds the tile as a cell (315,484 elements and 198,243
references, as the tile's own GDS does), and its extra rules listed
no M2.d and no M3.d marker:

.. code-block:: none

   Rule M2.d: 0 error(s)
   Rule M3.d: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 1207.44 seconds

With the whole tiles flattened, C1's decks ran far longer than R13's, so C1
was stopped once that log was written, after 60 minutes. By then its LVS
had ended as above, and the front-end, well and density decks and four of
the six extra-rule decks had found no marker. The other two extra-rule
decks and the back-end deck did not finish, so C1 gives no DRC verdict.

C2 changed one thing. A copy of the top's configuration outside the
checkout names the tile run of the same build, R14's, which passed on that
very file, as the macro's ``report``. The output folder, the build folder
and the extra rules stayed as in C1, but C2 ran the DRC alone
(``--only drc``). C2 took the tile as a black box. Its check layout holds
no tile cell (53 structures, 278,482,086 bytes) and differs from R14's
only in 324 bytes of dates, and its extra rules listed R13's counts:

.. code-block:: none

   Rule M2.d: 397 error(s)
   Rule M3.d: 98 error(s)
   Number of DRC errors for maximum rule set: 495
   KLayout DRC run for maximum ruleSet completed in 383.84 seconds

Its DRC passed, with the tile named as a black box as in R13:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1779 s
           note: black boxes, not checked inside: lmm_tile (passed in COPY/signoff/lmm_tile/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)

.. list-table:: Least-area markers by how the tile was checked
   :header-rows: 1

   * - Run
     - Layouts
     - Tile run found on the tile's GDS
     - Tile in the check layout
     - M2.d
     - M3.d
   * - S2
     - S2's
     - S2's, in ``build/signoff``
     - pieces near the top's shapes
     - 25
     - 1
   * - D5
     - S2's
     - none
     - whole
     - 0
     - 0
   * - R13
     - release 1.1's
     - R13's, in ``build/signoff``
     - pieces near the top's shapes
     - 397
     - 98
   * - C1
     - R14's copy, equal to R13's
     - none
     - whole
     - 0
     - 0
   * - C2
     - R14's copy, equal to R13's
     - R14's, named by ``report``
     - pieces near the top's shapes
     - 397
     - 98

The difference therefore lies in which tile run sign-off finds, not in
the layouts, the output folder or the extra rules. A run from another
folder, or on a rebuilt tile GDS, checks the tile inside unless it finds
a passing tile run on the very same file, and then lists no least-area
marker and fails LVS on the tile. Only runs that take the tile as a black
box list the markers. A tile GDS that gives the same bytes for the same
layout would let a run of one build find the tile run of another.

Fix
---

No marker lies on a shape of either level that is under the least area,
so neither level was changed and the tile's final DEF stays release 1.1's.
The markers come from the way the check layout holds a black box, which is
sign-off's and outside the project. Two changes of the layout were
considered and not made.

* Keeping the top's Metal2 and Metal3 fill over the tiles about 3.5 um from
  the tiles' shapes would leave the check layout few tile shapes to cut.
  It would cost fill over the tiles, while Metal2 stood at 36.00% against
  the 35% minimum in S5, and the top's wires over the tiles
  would still draw shapes in, as in S1. It was not tried.
* Filling Metal2 and Metal3 inside the tile again would change the tile,
  and its fill in the abstract had blocked the top's routes before.

The item therefore stays open, with R11's 397 and 98 markers and S5's 360
and 90.

What was not done
-----------------

Apart from C1 and C2, sign-off was not run for this record. Its selection
of tile shapes, and where it looks for a tile's earlier run, are inferred
from its notes and the layouts, not read from its code. C1 was stopped
before its DRC ended, and C2 ran the DRC alone, so neither gives a verdict
of the decks check. The checkout's tile runs of C1's time have since been
replaced in the same folder, and the one of D5's time is not known.
Outside sign-off's runs, the kit's extra rules were run by hand only on
the ten windows, not on a whole layout. S1's and S2's layouts no longer
exist, so their figures come from the record named above and were not
measured again. The merged-GDS areas of the longer wires were measured in
a 16 um window, so they are lower bounds. The flat runs of
``scripts/min_area.drc`` were made by hand and are no check of ``make
signoff``. The scripts that looked up the markers, compared the GDS files
and counted the cells of the check layouts are not part of the
repository.
