Antennas with the stricter deck
===============================

Sign-off's antenna check reads the routed database, and the kit's antenna
deck passes a net that a diode reaches only through a higher metal. The
tiles' abstracts also carry no antenna figures, so the nets that cross a
tile's edge are judged on the merged GDS alone. A copy of the kit's deck
that gives no credit for a diode which a net reaches only later was made
outside the checkout and run by hand on the top's GDS, tiles and SRAMs
merged:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > /tmp/strict.drc
   klayout -b -r /tmp/strict.drc -rd input=build/lmm_top/final.gds \
       -rd topcell=lmm_top -rd report=top_antenna.lyrdb

It ran for 27 minutes on one core and wrote a report of its 31 rule
categories (Ant.a to Ant.i on every metal and via) with no marker. The deck
was not seen to fail on a bad input here, so this result is a reading, not a
check of the project's.

After fill (release 1.0)
------------------------

``make antenna-strict`` now writes the same edited deck at run time in the
build folder (``scripts/antenna_strict.py``), runs it on each level's final
GDS, fill included, and judges every marker by its cumulative ratio: a
metal ratio up to 220 against the limit of 200 is listed with its count
and stands, and any other marker fails the check. So does a missing
report, an edit that finds no place in the kit's deck or a value that the
script cannot read. ``make antenna-strict-bad`` shows it failing on a
gate that a 200 um Metal1 wire joins with no diode (ratio 461.5):

.. code-block:: none

   antenna_strict: FAIL  antenna_bad Ant.b_Metal1: 1 gates, worst ratio 461.5 against 200, 1 above 220
   checks: antenna_strict_bad passed, the check refused the bad input

On the final GDS of run S5 (release 1.0, commit 78ce778), with four
threads, the deck found no marker in either level:

.. code-block:: none

   antenna_strict: lmm_tile: deck done in 255 s
   antenna_strict: lmm_tile: no marker in any category
   antenna_strict: lmm_top: deck done in 1757 s
   antenna_strict: lmm_top: no marker in any category

The top's run took 29 minutes, as it did on one core before fill, so the
check is not part of ``make signoff``; it runs on its own after it.

On the final GDS of run R12 (release 1.1, commit a54ccd0), with eight
threads, run beside ``make handoff``, the deck again found no marker in
either level:

.. code-block:: none

   antenna_strict: lmm_tile: deck done in 206 s
   antenna_strict: lmm_tile: no marker in any category
   antenna_strict: lmm_top: deck done in 959 s
   antenna_strict: lmm_top: no marker in any category
   checks: antenna_strict_lmm_top passed in 958 s

On the final GDS of run R14 (release 1.2, commit 5b1cad1), the target reads
the tile's GDS and the ECO top's, the top that is handed off
(``ANTENNA_TOP``, ``lmm_top_eco`` by default). With eight threads, run while
CI ran beside it, the deck found no marker in either:

.. code-block:: none

   antenna_strict: lmm_tile: deck done in 261 s
   antenna_strict: lmm_tile: no marker in any category
   antenna_strict: lmm_top: deck done in 1331 s
   antenna_strict: lmm_top: no marker in any category
   checks: antenna_strict_lmm_top_eco passed in 1331 s

From release 1.3 the target reads four levels, the handed-off levels of
both grades (``ANTENNA_LEVELS``: ``lmm_tile``, ``lmm_top_eco``,
``lmm_tile_150``, ``lmm_top_150``), each read under its module's name. On
the final GDS of the release run R17 (commit 8f973e4), four levels side by
side with four threads each, the deck found no marker in any:

.. code-block:: none

   checks: antenna_strict_lmm_tile_150 passed in 215 s
   checks: antenna_strict_lmm_tile passed in 217 s
   antenna_strict: lmm_top: no marker in any category
   checks: antenna_strict_lmm_top_eco passed in 1080 s
   antenna_strict: lmm_top: no marker in any category
   checks: antenna_strict_lmm_top_150 passed in 1149 s

R17's grade top is release 1.3's, with placement's ``scan_en`` tree. On
R18's layout of the grade's top (commit 8283da8, ``scan_en``'s tree built on
purpose), ``make antenna-strict-lmm_top_150 ANTENNA_LEVELS=lmm_top_150``
found no marker either:

.. code-block:: none

   antenna_strict: lmm_top: PASS
   checks: antenna_strict_lmm_top_150 passed in 1424 s

The release run R21 of release 1.3.1 (commit b2efcb8) ran ``make -j4
antenna-strict`` in its clone after ``make handoff``, on the final GDS of
all four levels, and found no marker:

.. code-block:: none

   checks: antenna_strict_lmm_tile_150 passed in 243 s
   checks: antenna_strict_lmm_tile passed in 244 s
   antenna_strict: lmm_top: no marker in any category
   checks: antenna_strict_lmm_top_eco passed in 1465 s
   antenna_strict: lmm_top: no marker in any category
   checks: antenna_strict_lmm_top_150 passed in 1469 s
