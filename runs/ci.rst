Continuous integration from an empty build folder
=================================================

Until commit 16062d2, the CI entry linked ``build/`` to one fixed folder
outside the checkout. A later run on the same machine found that folder as
an earlier run had left it, and since a stage runs only when the content
of its inputs changes, it could take a stage's result from the earlier
run instead of building it.

The entry now makes a new empty folder for each run
(``/var/cache/ashwell-lmm-ci/build.XXXXXX``), links ``build/`` to it, and
removes it when the run passes, so that a failed run's folder is left for
reading. It stops if ``build/`` is a real folder inside the checkout.

The entry was run on a fresh clone of commit 3f43a0c with an empty
``HOME`` while other jobs loaded the machine (load average 10 to 21 of 15
cores). Each stage ran from synthesis on, and the run passed:

.. code-block:: none

   ci: build folder /var/cache/ashwell-lmm-ci/build.33sDi8
   make: synth of lmm_tile done in 2 s
   make: floorplan of lmm_tile done in 0 s
   make: place_global of lmm_tile done in 2 s
   make: place of lmm_tile done in 1 s
   make: synth of lmm_top done in 3 s
   equiv: PASS, lmm_tile netlist equals the RTL
   ci-floorplan-bad: PASS, the check refused the bad tile
   ci: passed, build folder removed

   real    13m51.365s

The entry ran again on a fresh clone of commit 29332a5, after release 1.1's
runs, with the machine otherwise idle, and passed in 8 minutes:

.. code-block:: none

   equiv: PASS, lmm_tile netlist equals the RTL
   ci-floorplan-bad: PASS, the check refused the bad tile
   ci: passed, build folder removed

   real    8m3.208s

Release 1.2 adds the ECO top's RTL checks to ``make test``: the patched
sources are made in the build folder, and sign-off's lock, design, bench,
coverage and mutant checks of ``lmm_top_eco`` run beside those of the tile
and release 1.1's top. The entry ran on a fresh clone of commit 31b8446
with an empty ``HOME``, while a whole sign-off run and other jobs loaded
the machine, and passed in 12 minutes:

.. code-block:: none

   signoff run signoff/lmm_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl_lmm_top_eco
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 539 s
   equiv: PASS, lmm_tile netlist equals the RTL
   ci-floorplan-bad: PASS, the check refused the bad tile
   ci: passed, build folder removed

   real    12m15.132s

It ran again on a fresh clone of commit e90f5f0, the release 1.2 commit
5b1cad1 with documents and run records alone on top, while the stricter
antenna deck ran on the ECO top, and passed in 13 minutes:

.. code-block:: none

   ci-floorplan-bad: PASS, the check refused the bad tile
   ci: passed, build folder removed

   real    13m26.383s

With the 150 MHz grade
----------------------

``make test`` now runs sign-off's lock, design and bench checks of
``lmm_tile_150`` and ``lmm_top_150`` beside the RTL checks of the other
three levels, ``make designs-check``, both grades' tiles through global
placement, sign-off's early run on all five levels (the ECO top on its
synthesized netlist) and the floorplan checks of both grades. The grade's
coverage and mutants are left to its whole sign-off runs, since its
sources are the tile's and the ECO top's. ``.ci/run`` passed on a fresh
clone of commit 8283da8 with an empty ``HOME``, in 21.5 minutes, while
sign-off of the grade's top (R18), the hand-off and the stricter antenna
deck of R17 ran beside it (load average 30 to 35 on 15 cores):

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 915 s
   designs-check: the derived design descriptions match their generator
   check_floorplan: lmm_tile_150 at placed passed
   check_floorplan: lmm_top_150 at placed passed
   SIGNOFF PARTIAL lmm_top_150 (not signed off): 3 passed; not applicable: lock, placement; not run: ...
   ci-floorplan-bad: PASS, the check refused the bad tile
   ci: passed, build folder removed

   real    21m33.619s

The lock check is not applicable in a clone, which has no locked copy
beside it; in the project's checkout ``signoff lock`` passes. An earlier
run on a fresh clone of commit 50d390b with the grade's levels, under a
load average of 29 to 40, took 33 minutes; no run on an idle machine was
made.
