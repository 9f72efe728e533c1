GDS merge of the top
====================

The merge stage writes each level's routed database as a GDS with the
layouts of its cells, and the fill step adds the fill to it. At the top, the
layouts are the kit's standard cells, the SRAM and the tile's GDS view. The
tile's view holds its own copies of the kit cells that it uses and of the
via cells that the layout tool wrote for it, under the same names as the
top's.

Cause
-----

Given the tile's view among the cell layouts, the layout tool's GDS writer
adds the tile's definition of a cell to the definition of the same name
that it has already read, from the kit's library or from the top's own
vias. A record scan of the merged GDS of run R12 (release 1.1) finds 227
structures, each name once, so no reader sees a repeated name. The repeat
is inside the structures instead. Compared cell by cell with the tile's
view, 39 cells of R12's merged top hold every shape of the tile's copy
exactly twice, and no cell differs in any other way:

.. code-block:: none

   sg13g2_inv_1 doubled 88 44
   sg13g2_sdfrbpq_1 doubled 494 247
   VIA_Via1_XY doubled 6 3
   ...
   39 cells differ from the tile copy

These are 34 kit cells (``sg13g2_*``) and 5 via cells (``VIA_Via1_XY``,
``VIA_Via1_YY``, ``VIA_Via2_YX``, ``VIA_Via3_XX`` and ``VIA_Via3_XY``). The
union of each pair of copies is the same geometry, so DRC and LVS passed,
but an integrator's merge that keeps one definition per name, or that
compares definitions, sees cells that are not the kit's.

Fix
---

The merge stage now writes the level with each block's cell left empty
(``cells.gds`` in the level's build folder), and ``flow/merge_blocks.py``
adds each block's GDS to it:

* A block cell whose name the level already holds is compared with the
  level's copy: every shape with its layer, datatype and properties, and
  every reference with its cell's name, placement, array and properties.
  The copies must be equal, and the level's copy is kept. A difference
  fails the step with the cell's name and the first differing items.
* A block cell that the level lacks is copied. Where the kit's library
  holds a cell of that name, the block's copy is first compared with the
  library's in the same way.
* After the merge, each cell of the block must hold exactly the block's
  shapes and references, once.
* The GDS is written without dates, so that the same inputs give the same
  file, and its records are scanned for a structure name that is defined
  more than once. The fill step scans its ``final.gds`` in the same way.

A level without blocks, the tile, is copied as the layout tool wrote it.
The stage takes its blocks from the level's block views, so the ECO top,
whose settings read the top's, is merged in the same way.

Results
-------

Run G1 rebuilt the top's merge and fill in a copy of R12's build folder,
with ``make fill-lmm_top FILL_WORKERS=4 PNR_THREADS=4``. The tile's merge
ran again, since its stage script changed, and wrote a GDS equal to R12's
byte for byte, so the tile's fill, final stage and views did not run again.
The top's merge took 16 s, against under 1 s before, and the fill step
561 s on four workers:

.. code-block:: none

   merge: .../lmm_top/cells.gds defines 221 structures, each once
   merge: .../lmm_tile/views/lmm_tile.gds: 38 cells equal to the level's and written once, 6 cells added (1 equal to a library's), top cell lmm_tile
   merge: every cell of lmm_tile holds its shapes and references once
   merge: .../lmm_top/unfilled.gds defines 227 structures, each once
   make: fill of lmm_top done in 561 s
   make: fill_names of lmm_top done in 3 s

Of the 39 doubled cells, 38 are used by both levels. The tile alone uses
``sg13g2_and2_2``, which the writer had added to the kit's copy, and which
now comes from the tile's view after it was found equal to the kit's. The
fill report and the set of 1,189,672 metal fill boxes are equal to R12's.
The boxes are listed in another order, so the top's final stage runs again
on the next build, although the top adds no fill to its database.

The flattened shapes per layer were counted through the hierarchy in the
final GDS of R12 and of G1, and KLayout's ``strmxor`` compared the two
layouts on every layer. The XOR found no difference. Each layer lost
exactly the second copies of the 39 cells, each cell's shapes times its
placements; fill layers (datatype 22) and every layer that those cells do
not draw kept their counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - G1
   * - Structures in the merged GDS (``unfilled.gds``)
     - 227
     - 227
   * - Structures in the final GDS
     - 247
     - 247
   * - Structure names defined more than once
     - 0
     - 0
   * - Cells that hold a second copy of their shapes
     - 39
     - 0
   * - Flattened shapes, every layer
     - 56,974,402
     - 40,404,376
   * - Activ (1/0)
     - 4,324,746
     - 3,142,073
   * - GatPoly (5/0)
     - 3,134,057
     - 2,356,584
   * - Cont (6/0)
     - 19,095,849
     - 10,949,399
   * - Metal1 (8/0)
     - 6,589,915
     - 4,978,356
   * - Metal1 pins (8/2)
     - 2,008,480
     - 1,089,459
   * - Metal1 labels (8/25)
     - 1,829,158
     - 923,886
   * - Metal2 (10/0)
     - 3,478,942
     - 2,777,079
   * - Metal3 (30/0)
     - 1,741,874
     - 1,346,919
   * - Metal4 (50/0)
     - 281,811
     - 220,602
   * - Via1 (19/0), Via2 (29/0), Via3 (49/0)
     - 2,201,546, 1,415,293, 600,253
     - 1,833,429, 1,081,547, 539,044
   * - Fill shapes, Activ and Metal1 to TopMetal2 (datatype 22)
     - 1,289,158
     - 1,289,158
   * - XOR of the final GDS, every layer
     - --
     - no difference
   * - Sign-off DRC of the top
     - pass, 590 rules, 0 markers, 1,132 s
     - pass, 862 rules, 0 markers, 2,930 s
   * - Sign-off LVS of the top
     - pass, 11 of 11 items, 609 s
     - pass, 11 of 11 items, 390 s
   * - Sign-off's check layout of the top (``checked.gds``)
     - 319,049,056 bytes
     - 220,217,290 bytes

Sign-off ran on G1's top with ``--only drc,lvs``. R12's DRC was the
release run, which leaves the kit's extra rules out, so G1's ran 272 more
rules; they found no marker. M2.d and M3.d, which listed 397 and 98
markers in R11's check layout (record "Sign-off of both levels", section
"Release 1.1 (R11 and R12)"), found none:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 2930 s
   Rule M2.d: 0 error(s)
   Rule M3.d: 0 error(s)
   PASS  lvs          11 of 11 items passed, 390 s
           note: black boxes, not checked inside: lmm_tile (passed in build/signoff/lmm_tile/report.json)

LVS compared 104,396 instances, 29,412 nets and 354 ports, as in R12. Run
from the checkout with ``-D build`` set to G1's folder, LVS first failed
its item for the tile, because it looks for the tile's sign-off under the
checkout's ``build/signoff``, which held a run on another GDS of the tile.
The pass above was run from a copy of the checkout whose ``build`` is G1's
folder, which holds R12's sign-off of the same tile GDS. Why the extra
rules' markers are gone was not traced here.

Bad inputs
----------

``make gds-merge-bad`` writes two bad inputs with
``tests/cases/gds_merge_repeat/make_bad.py`` from the top's merged GDS and
the tile's view, and both checks refuse them:

.. code-block:: none

   make_bad: structure sg13g2_inv_1 written twice in repeated.gds
   make_bad: a Metal1 shape of sg13g2_inv_1 moved up by 5 nm in lmm_tile.gds
   merge: FAIL .../gds_merge_bad/repeated.gds: structure sg13g2_inv_1 is defined 2 times
   checks: gds_merge_repeated passed, the check refused the bad input
   merge: FAIL cell sg13g2_inv_1 differs between .../gds_merge_bad/lmm_tile.gds and the level
   merge:   shape 8 0 simple_polygon (330,2235;330,3560;0,3560;0,4000;1440,4000;1440,3560;590,3560;590,2235): 0 in .../lmm_tile.gds, 1 in the level
   merge:   shape 8 0 simple_polygon (330,2240;330,3565;0,3565;0,4005;1440,4005;1440,3565;590,3565;590,2240): 1 in .../lmm_tile.gds, 0 in the level
   checks: gds_merge_differing passed, the check refused the bad input

The name check alone would have passed R12's GDS, which names each
structure once. The comparison refuses R12's copy of a shared cell. This
was tried by hand on ``sg13g2_inv_1``, each of whose shapes it counted once
in the tile's view and twice in R12's top. The check after the merge, that each block cell holds its
shapes once, cannot be reached by a bad input. It was seen to fail once by
hand, with the copy step changed to copy each added cell's shapes twice
(``FAIL cell fill_Metal1_2x2 differs from .../lmm_tile.gds after the
merge``); that change is not kept.

Not checked
-----------

Text labels are not part of an XOR. They are covered by the cell-by-cell
comparison and by the label counts above. The kit cells that only the top
uses are taken from the kit's library by the layout tool and are not
compared again.

Dates in the GDS
----------------

Two builds of one layout gave two tile GDS files that differ, so a
hand-off that took the tile's GDS from one build and the rest from
another failed the readback's file check. R14's hand-off of the tile
differs from R12's in date records alone (*Hand-off views*, section
Release 1.2).

Cause
~~~~~

A GDS file holds two dates, modified and accessed, in the library's
header record (BGNLIB) and in the header record (BGNSTR) of every
structure. Three writers in the flow make a level's GDS, and a fourth
step copies one:

.. list-table::
   :header-rows: 1

   * - Writer
     - File
     - Dates before
   * - The merge stage's hook, the layout tool's own writer
     - ``cells.gds``
     - zero
   * - ``flow/merge_blocks.py``, a level with blocks (the top)
     - ``unfilled.gds``
     - zero, written with KLayout's time stamps off
   * - ``flow/merge_blocks.py``, a level without blocks (the tile)
     - ``unfilled.gds``
     - those of ``cells.gds``, copied byte for byte
   * - ``flow/fill.py``
     - ``final.gds``
     - the time of the run, from KLayout's writer with its default options
   * - The views stage
     - ``views/lmm_tile.gds``
     - those of ``final.gds``, copied byte for byte

A record scan of R14's build folder shows the fill step as the one source
of dates:

.. code-block:: none

   lmm_tile/cells.gds      BGNLIB (0, 0, 0, 0, 0, 0, ...) x1   BGNSTR (0, 0, 0, 0, 0, 0, ...) x44
   lmm_tile/unfilled.gds   BGNLIB (0, 0, 0, 0, 0, 0, ...) x1   BGNSTR (0, 0, 0, 0, 0, 0, ...) x44
   lmm_tile/final.gds      BGNLIB (2026, 12, 26, 13, 13, 26, ...) x1   BGNSTR (2026, 12, 26, 13, 13, 26, ...) x45
   lmm_top_eco/final.gds   BGNLIB (2026, 12, 26, 13, 33, 57, ...) x1   BGNSTR (2026, 12, 26, 13, 33, 57, ...) x247

Release 1.2's fill step, run twice on R14's ``unfilled.gds`` of the tile,
wrote two files that first differ at byte 22, in the library's date.

Fix
~~~

``flow/fill.py`` now writes its GDS as the merge does, with KLayout's time
stamps off, which leaves every date zero, and with the library name of the
merged GDS that it read. ``flow/merge_blocks.py`` sets every date of a
level without blocks to zero as it copies it, and leaves every other byte
as the layout tool wrote it. The layout tool writes zero dates already, so
the copy changes no byte today. The merge hook and the views stage are not
changed. Every date is then zero at both levels, and one layout gives one
GDS.

``flow/merge_blocks.py`` also refuses a date that is not zero. The merge
checks its output, and ``--check``, which the fill stage runs on
``final.gds``, checks dates as well as structure names:

.. code-block:: none

   merge: .../lmm_tile/final.gds defines 45 structures, each once
   merge: .../lmm_tile/final.gds has 46 library and structure records, each without a date

Results
~~~~~~~

Run G2 built the tile's merge and fill twice, in two copies of R14's build
folder of the tile, with ``make fill-lmm_tile FILL_WORKERS=4
PNR_THREADS=4``. The merge took 5 to 6 s and the fill 30 to 39 s. Both
copies gave the same files, byte for byte, and ``cmp`` found no
difference. The release 1.2 rows are the two runs of release 1.2's fill
step on the same ``unfilled.gds``. Checksums are SHA-256, first 16 digits.

.. list-table::
   :header-rows: 1

   * - File of ``lmm_tile``
     - R14
     - Release 1.2's fill, first run
     - Release 1.2's fill, second run
     - G2, first copy
     - G2, second copy
   * - ``unfilled.gds``
     - 4e4bf056e879dff2
     - 4e4bf056e879dff2
     - 4e4bf056e879dff2
     - 4e4bf056e879dff2
     - 4e4bf056e879dff2
   * - ``final.gds``
     - 0227dbb885f29205
     - 1f8e9f13f77295c8
     - 8910aee614f56bb5
     - e8e5b822445a17f7
     - e8e5b822445a17f7
   * - ``fill.txt``
     - 9a77a0d7a5f3c17a
     - 9a77a0d7a5f3c17a
     - 9a77a0d7a5f3c17a
     - 9a77a0d7a5f3c17a
     - 9a77a0d7a5f3c17a
   * - ``reports/fill.rpt``
     - e1b227e6b261d379
     - e1b227e6b261d379
     - e1b227e6b261d379
     - e1b227e6b261d379
     - e1b227e6b261d379

R14's ``final.gds`` and both of release 1.2's, with each of their 46 date
records set to zero, equal G2's file byte for byte, so the layouts and
every other byte are unchanged. ``fill.txt``, which the final stage reads,
is unchanged, so the tile's final DEF does not move. The merge of the ECO
top, run again with the new ``flow/merge_blocks.py`` in a copy of R14's
build folder, wrote an ``unfilled.gds`` equal to R14's byte for byte
(65900f83b68be292).

Bad input
~~~~~~~~~

``tests/cases/gds_merge_repeat/make_bad.py`` also writes ``dated.gds``, the
top's merged GDS with the date of ``sg13g2_inv_1``'s structure set to the
time of the run, as a writer with dates would set it. The check refuses it,
and refuses R14's tile GDS:

.. code-block:: none

   merge: .../gds_bad/dated.gds defines 227 structures, each once
   merge: FAIL .../gds_bad/dated.gds: 1 of 228 library and structure records carry a date, the first 2026-12-26 15:50:14 at byte 608866, where every date must be zero
   merge: .../lmm_tile/final.gds defines 45 structures, each once
   merge: FAIL .../lmm_tile/final.gds: 46 of 46 library and structure records carry a date, the first 2026-12-26 13:13:26 at byte 6, where every date must be zero

Both ran by hand, ``flow/merge_blocks.py --check`` on each file, and each
exited with 1. ``make gds-merge-bad`` does not run the dated case yet.
The case of a structure written twice still fails on its name alone, since
``repeated.gds`` keeps the merge's zero dates.

What this leaves
~~~~~~~~~~~~~~~~

At the top, G2 ran the new fill step once, by hand, on R14's merged GDS of
the ECO top (``flow/fill.py --level top --workers 4``, 775 s on a busy
machine). Its ``final.gds`` (9c7b3a77bbc7d531) has no date, and equals
R14's (d868ffa7c8383a98) with its 248 date records set to zero, byte for
byte. Its ``fill.txt`` (c00b30c7863883cc) and fill report equal R14's. The
top's fill ran once, not twice, so its second build rests on this
comparison with R14's file.

The first build after this change runs the merge and fill of every level
again, since their stamps hold both scripts. The tile's GDS then differs
from R14's in its dates, so its views are written again, and every stage
of both tops, which read the tile's GDS view, runs again too. The views
stage was not run in G2, and nor were the top's stages.
