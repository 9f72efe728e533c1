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

Parts side by side
------------------

``make test`` ran its parts one after the other, and only the RTL checks
of the five levels ran side by side. To see where the time went,
``.ci/run`` ran on a fresh clone of commit d1f8124 with an empty ``HOME``,
with make's ``SHELL`` set through ``MAKEFLAGS`` to a shell that logs the
start and end of each recipe. It passed in 19.2 minutes (1,154 s). The RTL
checks took 729 s, held by the mutant runs of the three 133 MHz levels, and
the flow's CI targets took 400 s after them, one after the other. The times
count from the first recipe:

========================================================  =========  ==========
Step                                                      Start (s)  Length (s)
========================================================  =========  ==========
``model-test`` and ``cases-check``                                0           7
Patched sources (``eco-src``)                                     8          10
RTL checks of ``lmm_tile``                                       18         641
RTL checks of ``lmm_top``                                        18         698
RTL checks of ``lmm_top_eco``                                    18         729
RTL checks of ``lmm_tile_150``                                   18         273
RTL checks of ``lmm_top_150``                                    18         302
``designs-check``                                               747           1
``ci-flow``, both tiles through global placement                748           9
``ci-equiv``                                                    757           7
Both tiles to their views, the tops and the ECO top             765         194
synthesized, the tops through global placement
``ci-early``, five runs one after the other                     959         124
``ci-floorplan``, with both tops legalized first               1082          61
``ci-floorplan-bad``                                           1144           3
========================================================  =========  ==========

No step ran twice. The patched sources were made once, and each stage
once. During the RTL checks the load average was 17 to 37 on 15 cores
(means over two minutes, 39 at most), with power analysis sessions of the
router at 4 threads, netlist simulations and flat timing checks running
beside it. While the flow's targets ran, one after the other, it was 5 to
7, so they left most of the machine idle.

The RTL checks wait for nothing but the patched sources, and nothing
waits for them. ``make test`` now makes the patched sources, and then runs
nine parts side by side with a fixed ``-j9``: the RTL checks of each level,
the flow's CI targets, the model's self-test, the cases and the design
descriptions. The flow's targets run in one make of their own with
``-j3 -k``, which builds each stage once even where several targets read
it. Each level's early run and floorplan check is a target of its own, so
that they run side by side and each runs to its end when another fails.
The stages keep the thread counts of the tools' settings (8 threads), as
the release runs do. No check was dropped, and ``make test`` is still the
command.

Each line that a part prints starts with the part's name, and the part
ends with a line that gives its time. Within the flow's part, each
target's output is printed whole when the target ends. A failing part
leaves a file in ``build/tests/status``, the other parts run to their end,
and ``make test`` then fails and names the failed parts. ``.ci/run`` prints
the time that ``make test`` took.

``.ci/run`` then ran the same way on a fresh clone of commit a0f3d98 with
this change applied, and passed in 12.2 minutes (733 s). The machine was
more loaded than in the run before the change, with the same kind of jobs
beside it. The load average was 15 to 38 (41 at most, median 29, against
a median of 18 before the change):

========================================  =========  ==========
Part                                      Start (s)  Length (s)
========================================  =========  ==========
Patched sources (``eco-src``)                     0           8
``model-test``                                    8           5
``cases-check``                                   8           4
``designs-check``                                 8           1
RTL checks of ``lmm_tile``                        8         620
RTL checks of ``lmm_top``                         8         697
RTL checks of ``lmm_top_eco``                     8         718
RTL checks of ``lmm_tile_150``                    8         267
RTL checks of ``lmm_top_150``                     8         299
The flow's CI targets (``ci``)                    8         279
========================================  =========  ==========

A second run, on a fresh clone of commit b39690b with the change applied,
passed in 16.2 minutes (970 s) on a heavily loaded machine. The metal fill
of three tops (8 workers each), power analysis sessions and netlist
simulations ran beside it, and the load average was 23 to 54 (58 at most),
with at most 16 GB of the 48 GB in use on the machine (memory was sampled
in this run alone). The RTL checks of
``lmm_top_eco`` took 940 s, those of the grade's levels 484 and 518 s, and
the flow's targets 483 s.

In both runs the RTL checks of the 133 MHz levels, whose mutant runs
take the longest, set the time. Their runs start as soon as the patched
sources are made, 8 to 12 s in, and ``make test`` ends a few seconds after
the last of them. The flow's targets ended 440 to 460 s before it.

To show that a failing part fails ``make test`` and that the others run to
their end, a scratch clone had one line added to the committed cases of
``registers`` and a blank line added to ``designs/lmm_top_150.json``.
``make test RTL_CHECKS=lock,design RTL_CHECKS_150=lock,design``, which
leaves out the bench and the mutants to keep it short, ran every part and
failed:

.. code-block:: none

   designs-check: FAILED after 2 s
   rtl-signoff-lmm_tile_150: passed in 3 s
   rtl-signoff-lmm_top_150: passed in 4 s
   rtl-signoff-lmm_top: passed in 4 s
   rtl-signoff-lmm_tile: passed in 4 s
   rtl-signoff-lmm_top_eco: passed in 4 s
   cases-check: FAILED after 6 s
   model-test: passed in 6 s
   ci: passed in 196 s
   make: test failed: cases-check designs-check

With ``CHECK_FLOORPLAN=false``, the flow's part ran all five early runs to
their verdicts, failed each of the four floorplan targets and
``ci-floorplan-bad`` on its own, and left its file in the status folder.

``.ci/run`` then ran on a fresh clone of commit bc182ae, release 1.3.1
with the power analysis added, with an empty ``HOME``, while the release
run R21's ``make handoff`` ran beside it (load average, read once as it
ended: 7 over one minute, 18 over five and 17 over fifteen). It passed in 11.5 minutes (690 s), ``make test`` in 686 s,
the RTL checks of ``lmm_top_eco`` last at 675 s and the flow's targets in
280 s.

Release 1.4's parts
-------------------

Release 1.4 adds to ``make test`` the coverage and mutants of both grade
levels, which run on their patched sources, and the part
``grade-rtl-bad``. ``.ci/run`` passed on a fresh clone of commit 7ddf9ed in
1,031 s, while the grade's layout ran beside it, and on a fresh clone of
commit 9e9fbb5 in 1,083 s (18 minutes), while the own checks of run R23
ran their last minutes beside it. In the second run the parts ended as follows:

.. code-block:: none

   ci: passed in 436 s
   grade-rtl-bad: passed in 471 s
   rtl-signoff-lmm_tile_150: passed in 809 s
   rtl-signoff-lmm_tile: passed in 866 s
   rtl-signoff-lmm_top: passed in 929 s
   rtl-signoff-lmm_top_eco: passed in 984 s
   rtl-signoff-lmm_top_150: OPEN  mutants      1 of 2 items passed, 1056 s
   rtl-signoff-lmm_top_150: passed in 1057 s
   make: test passed
   ci: passed in 1083 s, build folder removed

The grade top's mutant check is open on its row in ``signoff/pending``
(25 of 30 caught by the locked bench), which sign-off's verdict OPEN
allows outside a release.

With the grade top's wide spacing check, ``.ci/run`` on a fresh clone of
commit 6edba9f failed one part, ``cases-check``, since the check's bad
input lies under ``tests/cases`` and was not yet left out of the
comparison with the case generator (``Only in tests/cases:
wide_spacing``); every other part passed. Commit ff5c536 leaves it out,
and ``.ci/run`` on a fresh clone of it passed in 2,236 s (37 minutes),
while the record run R25 ran its tops beside it:

.. code-block:: none

   ci: passed in 557 s
   grade-rtl-bad: passed in 628 s
   rtl-signoff-lmm_tile_150: passed in 1515 s
   rtl-signoff-lmm_tile: passed in 1552 s
   rtl-signoff-lmm_top: passed in 1874 s
   rtl-signoff-lmm_top_eco: passed in 1995 s
   rtl-signoff-lmm_top_150: OPEN  mutants      1 of 2 items passed, 2199 s
   rtl-signoff-lmm_top_150: passed in 2203 s
   make: test passed
   ci: passed in 2230 s, build folder removed

The commits after ff5c536 up to release 1.4 change the grade top's fill
shapes, the record and documents, none of which CI reads.

``.ci/run`` on a fresh clone of commit 67f96b8 (the documents after
release 1.4's record) passed in 1,333 s (22 minutes), with an empty HOME,
while the release run R28 built its layouts beside it:

.. code-block:: none

   ci: passed in 467 s
   grade-rtl-bad: passed in 511 s
   rtl-signoff-lmm_tile_150: passed in 996 s
   rtl-signoff-lmm_tile: passed in 1112 s
   rtl-signoff-lmm_top: passed in 1202 s
   rtl-signoff-lmm_top_eco: passed in 1218 s
   rtl-signoff-lmm_top_150: OPEN  mutants      1 of 2 items passed, 1301 s
   rtl-signoff-lmm_top_150: passed in 1302 s
   ci: passed in 1333 s, build folder removed

``.ci/run`` on a fresh clone of commit d0c2e8a (the fill size check, its
bad input left out of ``cases-check``) passed in 967 s (16 minutes), with
an empty HOME, while only sign-off's mutant run R29 shared the machine:

.. code-block:: none

   ci: passed in 374 s
   grade-rtl-bad: passed in 380 s
   rtl-signoff-lmm_tile_150: passed in 743 s
   rtl-signoff-lmm_tile: passed in 746 s
   rtl-signoff-lmm_top: passed in 838 s
   rtl-signoff-lmm_top_eco: passed in 855 s
   rtl-signoff-lmm_top_150: OPEN  mutants      1 of 2 items passed, 941 s
   rtl-signoff-lmm_top_150: passed in 944 s
   ci: passed in 967 s, build folder removed

``.ci/run`` on a fresh clone of commit d430981 (the grade top's survivor
proofs, which CI does not run) passed in 1,008 s (17 minutes), while the
frozen RTL's mutant proofs ran beside it:

.. code-block:: none

   ci: passed in 374 s
   grade-rtl-bad: passed in 375 s
   rtl-signoff-lmm_tile_150: passed in 779 s
   rtl-signoff-lmm_tile: passed in 797 s
   rtl-signoff-lmm_top: passed in 877 s
   rtl-signoff-lmm_top_eco: passed in 889 s
   rtl-signoff-lmm_top_150: OPEN  mutants      1 of 2 items passed, 982 s
   rtl-signoff-lmm_top_150: passed in 984 s
   ci: passed in 1008 s, build folder removed

``.ci/run`` on a fresh clone of commit c04a4dd (the documents' floor on
``pclk``, the first frame after ``rst_n``, release 1.4's insertion and the
interface's details, with the new reason of the crossing entry in the
three tops' configurations) passed in 753 s (13 minutes), with an empty
HOME, on an otherwise idle machine:

.. code-block:: none

   grade-rtl-bad: passed in 246 s
   ci: passed in 253 s
   rtl-signoff-lmm_tile_150: passed in 500 s
   rtl-signoff-lmm_tile: passed in 568 s
   rtl-signoff-lmm_top: passed in 611 s
   rtl-signoff-lmm_top_eco: passed in 640 s
   rtl-signoff-lmm_top_150: OPEN  mutants      1 of 2 items passed, 730 s
   rtl-signoff-lmm_top_150: passed in 731 s
   ci: passed in 750 s, build folder removed
