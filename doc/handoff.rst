Hand-off views
==============

The hand-off holds the views of ``lmm_tile`` and ``lmm_top`` that you need to
place the block on the chip and time it there, for both grades, 133 MHz and
150 MHz. ``make handoff`` collects them from the final layouts of a
signed-off build into ``build/handoff/<level>/`` and checks them. Section
Release 1.3 says which folder holds which grade. The target takes
sign-off's parasitics and compares its own timing with sign-off's figures,
so run ``make signoff`` on the same build first.
The target stops with a message when a sign-off file is missing, and the
readback fails when a final DEF or GDS, or a tile view that the top's
sign-off read, differs from the file that sign-off read.

Every figure on this page is from run R11, ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff`` in a build folder of
commit b1e6267, unless its sentence names another run. The later commits
change the mutants' proofs, the run records and documents alone, so R11's
layouts and flow are those of b1e6267. R11 ran in an existing build folder,
not a fresh clone. The release run R12, ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` in a fresh clone of the
release commit, is to confirm these figures.

R12, in a fresh clone of the release commit a54ccd0 with an empty build
folder, gave SIGNOFF PASS at both levels under the release bars, and its
hand-off passed the readback, the model check and the exception check; its
final DEF files equal R11's byte for byte, and its readback and model error
tables equal R11's, so every figure on this page holds for R12 too.

Release 1.0 (run S5, commit 78ce778) signed off both levels, but its
hand-off failed the model comparison on 539 port checks. Release 1.1 writes
each level's timing models from parasitics extracted as sign-off extracts
them, adds a model for the scan shift mode at each corner, and checks the
exceptions of each hand-off SDC against those that its mode applies.
In R11 both levels signed off with SIGNOFF PASS, and ``make handoff``
passed the readback and the model comparison.

Release 1.2
-----------

Release 1.2 hands off the ECO top, ``lmm_top_eco``, as ``lmm_top``: the
module, the file names and the pins are those of release 1.1's top, and the
tile's views are release 1.1's. ``make handoff`` takes the top's files from
``build/lmm_top_eco``, the parasitics from sign-off's run of
``signoff/lmm_top_eco.toml``, and its constraints from
``constraints/lmm_top.sdc`` alone, in both modes, as that run reads them.
To write release 1.1's hand-off from the same commit, run ``make handoff
handoff_source_lmm_top=lmm_top``.

Sign-off's shift mode holds ``scan_en`` at 1, so it times the shift but
not the switch of ``scan_en`` between shift and capture. It cannot take
that analysis. ``scan_en`` reaches the scan flops of both clocks, so it
must be timed from each clock with each clock's arrival at the other
clock's flops cut. Sign-off's crossing rule counts such a full false path
between clocks as a crossing without a bound, as its timing help states,
and a bound of one core period (7.518 ns) cannot hold the port's 8.0 ns
budget plus the enable tree, up to 6.0 ns at the slow corner. ``make
scan-enable`` and the flat check time the switch from each clock instead,
with ``constraints/lmm_top_eco.sdc`` read after the top's constraints
(*Integration notes*, section Release 1.2).

The top's hand-off therefore holds two constraint files for the shift mode:

.. list-table::
   :header-rows: 1

   * - File
     - Written from
     - Use
     - Checks
   * - ``lmm_top_shift.sdc``
     - ``constraints/lmm_top.sdc``, as sign-off reads it
     - timing the shift, with ``scan_en`` held at 1
     - exceptions, readback against sign-off, models
   * - ``lmm_top_shift_scan_enable.sdc``
     - ``constraints/lmm_top.sdc`` followed by ``constraints/lmm_top_eco.sdc``
     - timing the switch of ``scan_en`` from each clock
     - exceptions

Read ``lmm_top_shift_scan_enable.sdc`` in place of ``lmm_top_shift.sdc``,
not after it. Both are written by the timer in the shift mode, as the other
hand-off constraints are. The added file calls sign-off's SDC library, so
it is not handed off as it stands. The exception check holds the scan enable
file to every exception that the two committed files apply, with its
reason. No readback compares it with sign-off, which does not read it, and
no timing model is written from it. The shift models come from the views
stage of the ECO top, which still reads both files.

This split was run on a copy of R14's build folder, after sign-off's timing
group (``--only timing``) had run again on the ECO top with the shift mode
reading the top's constraints alone. ``make handoff`` wrote a scan enable
file equal to R14's ``lmm_top_shift.sdc`` but for its heading, and a new
``lmm_top_shift.sdc``. Every other file equals R14's, the SPEF files below
their date line. The steps printed:

.. code-block:: none

   handoff_sdc: lmm_top shift: 7 exceptions applied in this mode (7 single checks), 7 written (7 single checks), 0 missing, 0 not applied
   make: handoff_sdc_shift_scan_enable of lmm_top_eco
   handoff_sdc: lmm_top shift: 8 exceptions applied in this mode (6253 single checks), 8 written (6253 single checks), 0 missing, 0 not applied
   handoff_readback: FAIL  lmm_top: sign-off's report names no final.def and final.gds of lmm_top_eco
   handoff_readback: FAIL, 1 faults; 24 of 24 slacks agree with sign-off within 2% of the period
   handoff_model: PASS, every port check of the models is within the tolerance

All 24 slacks agree with sign-off's within 1.7 ps, and the top's shift
setup slack at the slow corner is +6.268 ns in both. The readback's one
fault comes from the partial sign-off run, whose report records the
constraints that it read and no layout file. The readback passes only
against a whole sign-off run of the ECO top, which was not made here. The
model check compared 668 port checks of the top in each shift view, and
the errors are R14's. ``scan_en``, held at 1, has no port check in the
shift mode now, so the ``scan_*`` inputs count 32 ports in place of 33.
``make handoff-bad`` refused each of its eight bad inputs, and its case of
a last file without a reason now runs on the scan enable constraints.

Read by hand in OpenSTA as the readback reads a hand-off file, the scan
enable file gave no warning and no net without parasitics. Its worst shift
setup slack is +5.182 ns at the slow corner, against +5.180 ns in R14's
sign-off, when the shift mode timed ``scan_en``, and +7.038 ns at the fast
corner.

R14's hand-off was written before this split, when sign-off's shift mode
and ``lmm_top_shift.sdc`` read both files. In run R14, ``make handoff`` in
a fresh clone of the release commit 5b1cad1, after ``make signoff``, took
590 s and passed:

.. code-block:: none

   handoff_sdc: lmm_top func: 8 exceptions applied in this mode (10 single checks), 8 written (10 single checks), 0 missing, 0 not applied
   handoff_sdc: lmm_top shift: 8 exceptions applied in this mode (6253 single checks), 8 written (6253 single checks), 0 missing, 0 not applied
   handoff_readback: PASS, all 24 slacks agree with sign-off within 2% of the period
   handoff_model: PASS, every port check of the models is within the tolerance

The readback of the ECO top agrees with sign-off within 1.7 ps, and its
models' port errors lie between -1.5 and +17 ps at every corner in both
modes (the scan outputs at slow). In R14's shift mode, the constraints record
two ``unset_case_analysis`` commands of the ECO file, each of which removes
one case analysis set before it, and ``scan_en``'s two false paths name
the 207 and 6,040 scan enable pins of the other clock, which make the
6,253 single checks. The model check writes those false paths again at
the ports (``-from`` one clock ``-through`` ``scan_en`` ``-to`` the other)
for the model, whose inner pins are gone. The tile's LEF, Liberty,
netlist and constraints in R14's hand-off equal R12's byte for byte; its
GDS differs from R12's in date records alone (the layouts compare equal),
and so do its SPEF files in their header's date. The fill step now writes
every GDS date as zero, so one layout gives one GDS (run record *GDS merge
of the top*, section Dates in the GDS). The SPEF dates are sign-off's.

Release 1.3
-----------

Release 1.3 adds the 150 MHz grade, whose levels ``lmm_tile_150`` and
``lmm_top_150`` keep the modules ``lmm_tile`` and ``lmm_top``. ``make
handoff`` writes the grade's views beside the 133 MHz grade's, one folder
for each level of each grade. A folder is named after the level, and its
files after the module, so both grades give the same file names and the
folder tells you the grade.

.. list-table:: Hand-off folders
   :header-rows: 1

   * - Folder
     - Grade
     - Module
     - Made from
   * - ``handoff/lmm_tile/``
     - 133 MHz (7.518 ns)
     - ``lmm_tile``
     - ``build/lmm_tile``, sign-off's run ``lmm_tile`` and
       ``constraints/lmm_tile.sdc``
   * - ``handoff/lmm_top/``
     - 133 MHz (7.518 ns)
     - ``lmm_top``, release 1.2's ECO top
     - ``build/lmm_top_eco``, sign-off's run ``lmm_top_eco`` and
       ``constraints/lmm_top.sdc``
   * - ``handoff/lmm_tile_150/``
     - 150 MHz (6.666 ns)
     - ``lmm_tile``
     - ``build/lmm_tile_150``, sign-off's run ``lmm_tile_150`` and
       ``constraints/lmm_tile_150.sdc``
   * - ``handoff/lmm_top_150/``
     - 150 MHz (6.666 ns)
     - ``lmm_top``, with ``SHARPNESS`` in the result word
     - ``build/lmm_top_150``, sign-off's run ``lmm_top_150`` and
       ``constraints/lmm_top_150.sdc``

Each folder holds the files below, where ``<module>`` is ``lmm_tile`` or
``lmm_top``. ``SHA256SUMS`` in ``handoff/`` gives the checksum of every
file of both grades, 58 in all.

.. list-table:: Files of a folder
   :header-rows: 1

   * - File
     - Contents
   * - ``<module>.gds``
     - final GDS with metal and Activ fill; at the top, the grade's tiles
       and the SRAMs merged
   * - ``<module>.lef``
     - abstract of the views stage
   * - ``<module>.v``
     - netlist of the final stage, with scan chains
   * - ``<module>_slow.lib``, ``<module>_typ.lib``, ``<module>_fast.lib``
     - timing models of the functional mode
   * - ``<module>_slow_shift.lib``, ``<module>_typ_shift.lib``,
       ``<module>_fast_shift.lib``
     - timing models of the scan shift mode
   * - ``<module>_slow.spef``, ``<module>_typ.spef``, ``<module>_fast.spef``
     - sign-off's extraction, which its timing read
   * - ``<module>_func.sdc``, ``<module>_shift.sdc``
     - the constraints of each mode as sign-off reads them, written by the
       timer
   * - ``lmm_top_shift_scan_enable.sdc``, in the top folders only
     - the scan enable analysis's constraints, the top's file followed by
       ``constraints/lmm_top_eco.sdc``

Read the grade's top with the grade's tile, ``lmm_tile.lef`` and
``lmm_tile_<corner>.lib`` from ``handoff/lmm_tile_150/``, as its sign-off
reads the grade's tile.
The two grades' tiles and tops share their module, cell and GDS structure
names, so one chip takes the views of one grade. The first line of each
hand-off SDC names the level, and its clock ``clk`` has a period of 6.666
ns in the grade's functional mode and 7.518 ns in the 133 MHz grade's.

The grade's top hands off its scan enable file as the ECO top does, and
you read it in place of ``lmm_top_shift.sdc`` to time the switch of
``scan_en``. The grade's timing models are written by the views stage of
each level. In releases 1.3 and 1.3.1 they came from the level's own
constraints alone, which hold ``scan_en`` at a constant in both modes, so
no model of the grade's top had an arc from ``scan_en``. From release 1.4
on, the grade top's views read the ECO's added file after the top's own,
as the ECO top's do, so that its shift models carry the arcs of
``scan_en`` (section Release 1.4).

The readback of the grade's top reads the grade's tile from the hand-off.
It also checks that the main mode's clock period of each level's hand-off
SDC equals the period that the level's sign-off run timed, so that a
folder cannot hold the other grade's constraints. ``make handoff-bad``
refuses the grade's tile folder with the 133 MHz tile's functional SDC:

.. code-block:: none

   handoff_readback: FAIL  lmm_tile_150 func: the hand-off constraints give clk a period of 7.518 ns, and sign-off timed it at 6.666 ns

The release run R17 made the hand-off of release 1.3 from a fresh clone of
commit 8f973e4: ``make handoff`` passed in 705 s, with all 48 slacks of the
four levels within 3.8 ps of sign-off's (``lmm_top_150``'s hold at slow
the furthest) and the model check passed on all four levels. The
exception lines below, from R17, equal those of the first hand-off of the
grade, made on commit 50d390b from the grade's first layouts (run Q1).

.. code-block:: none

   handoff_sdc: lmm_tile_150 func: 1 exception applied in this mode (1 single check), 1 written (1 single check), 0 missing, 0 not applied
   handoff_sdc: lmm_tile_150 shift: 1 exception applied in this mode (1 single check), 1 written (1 single check), 0 missing, 0 not applied
   handoff_sdc: lmm_top_150 func: 8 exceptions applied in this mode (10 single checks), 8 written (10 single checks), 0 missing, 0 not applied
   handoff_sdc: lmm_top_150 shift: 7 exceptions applied in this mode (7 single checks), 7 written (7 single checks), 0 missing, 0 not applied
   handoff_sdc: lmm_top_150 shift: 8 exceptions applied in this mode (6253 single checks), 8 written (6253 single checks), 0 missing, 0 not applied

The last line is the grade's scan enable file, whose false paths through
``scan_en`` name the same 207 and 6,040 scan enable pins as the ECO top's.
Read by hand in OpenSTA as the readback reads a hand-off file, that file
gave no warning and no loaded net without parasitics. Its worst shift setup
slack is +3.403 ns at the slow corner, against +5.197 ns with ``scan_en``
held at 1, and +6.111 ns at the fast corner. No sign-off figure compares
with these.
All 24 slacks of the grade agree with sign-off's, the furthest by 2.8 ps.

.. list-table:: Readback of the grade against sign-off (ns, difference in ps)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, hand-off
     - Difference
     - Hold, sign-off
     - Hold, hand-off
     - Difference
   * - ``lmm_tile_150``
     - func
     - slow
     - 0.023261
     - 0.026058
     - +2.8
     - 0.254614
     - 0.257145
     - +2.5
   * - ``lmm_tile_150``
     - func
     - typical
     - 0.312793
     - 0.314038
     - +1.2
     - 0.187508
     - 0.188634
     - +1.1
   * - ``lmm_tile_150``
     - func
     - fast
     - 0.472588
     - 0.473148
     - +0.6
     - 0.091456
     - 0.091456
     - 0.0
   * - ``lmm_tile_150``
     - shift
     - slow
     - 8.463746
     - 8.460949
     - -2.8
     - 0.254614
     - 0.257145
     - +2.5
   * - ``lmm_tile_150``
     - shift
     - typical
     - 9.729161
     - 9.727917
     - -1.2
     - 0.187508
     - 0.188634
     - +1.1
   * - ``lmm_tile_150``
     - shift
     - fast
     - 10.472080
     - 10.471519
     - -0.6
     - 0.091462
     - 0.091462
     - 0.0
   * - ``lmm_top_150``
     - func
     - slow
     - 0.301445
     - 0.301445
     - 0.0
     - 0.142119
     - 0.143986
     - +1.9
   * - ``lmm_top_150``
     - func
     - typical
     - 1.240634
     - 1.242681
     - +2.0
     - 0.117206
     - 0.115354
     - -1.9
   * - ``lmm_top_150``
     - func
     - fast
     - 1.713587
     - 1.715295
     - +1.7
     - 0.061206
     - 0.061206
     - 0.0
   * - ``lmm_top_150``
     - shift
     - slow
     - 5.197488
     - 5.197488
     - 0.0
     - 0.142119
     - 0.143986
     - +1.9
   * - ``lmm_top_150``
     - shift
     - typical
     - 5.780890
     - 5.780890
     - 0.0
     - 0.117206
     - 0.115354
     - -1.9
   * - ``lmm_top_150``
     - shift
     - fast
     - 6.111266
     - 6.111266
     - 0.0
     - 0.061213
     - 0.061213
     - 0.0

The model check compared 360 port checks of the grade's tile in each view,
and 666 of its top in each functional view and 668 in each shift view, as
at the 133 MHz grade. Every error is within its tolerance, between -23 and
+26 ps at the tile and between -20 and +31 ps at the top. The 133 MHz
tile's lie between -27 and +32 ps in the same run.

In the same run the 133 MHz grade's 29 files equal those of the hand-off
that the previous section describes, but for date records. The build
folder's final GDS files of that grade had been written again by the fill
step, which now writes zero dates, and their layouts equal R14's. The
top's SPEF files come from another run of sign-off. The readback failed
on that grade alone, for causes of the build folder. Its GDS files differ
from R14's, which its sign-off runs read, and its sign-off run of the ECO
top read both of the top's files in the shift mode. A whole sign-off run
of the 133 MHz grade with the current constraints is needed for that grade's
readback to pass. ``make handoff-bad`` refused each of its nine bad inputs.

Release 1.3.1
-------------

Release 1.3.1 hands off the grade's top with ``scan_en``'s tree built on
purpose, and freezes the grade's outlines. The grade's limits hold a goal
on each level's die area, so the outlines below stand for every later
release of the grade, as the 133 MHz grade's do:

.. list-table:: Outlines of the grade, frozen
   :header-rows: 1

   * - Folder
     - Outline
     - Die area
     - Goal
   * - ``handoff/lmm_tile_150/``
     - 1434.24 x 408.24 um
     - 585,514 um2
     - at most 585,600 um2
   * - ``handoff/lmm_top_150/``
     - 2784.48 x 1742.58 um
     - 4,852,179 um2
     - at most 4,852,200 um2

The release run R21 made the hand-off from a fresh clone of commit b2efcb8:
``make handoff`` passed in 1,375 s, with CI running beside it, with all 48
slacks of the four levels within 1.7 ps of sign-off's, every exception
written and the model check passed on all four levels. The grade's top
gives the same files and exceptions as in release 1.3 but for its layout,
netlist, parasitics and models, which carry the new tree of ``scan_en``.
Its worst slacks in the readback are setup +0.149 ns at slow and hold
+0.080 ns at fast in the functional mode, and setup +5.444 ns at slow in
the shift mode.

Release 1.4
-----------

Release 1.4 revises the grade for lower power as a drop-in revision of
release 1.3.1's grade, and keeps release 1.3.1's footprint, pins and port
budgets: the floorplans fix both outlines (tile 1434.24 x 408.24 um, top
2784.48 x 1742.58 um) and place every pin as release 1.3.1 did (``make
pins-frozen`` compares the final layouts with ``runs/pins``), and the port
budgets in the grade's constraints do not change. The allowance for your
tree up to the ``clk`` pin is smaller: the block's latest clock arrival at
the slow corner rose from 2.229 ns (R18) to 2.819 ns (R30), so within the
5.1 ns cap your tree may take 2.28 ns, 0.59 ns less than release 1.3.1's
2.87 ns (*Integration notes*, section Release 1.3: the 150 MHz grade, which
also gives release 1.4's reference arrivals of the port budgets). Sign-off's
power at the typical corner on the sustained workload is 28.42 mW for the
tile and 183.73 mW for the top in the release run R28, against 39.14 mW
(R15) and 234.73 mW (R18) in release 1.3.1. The grade top's views read the
ECO's added file after the top's own, so its shift models carry the setup
and hold arcs of ``scan_en`` from ``clk`` and ``pclk``, as the ECO top's do.

R28 made the hand-off of release 1.4 in a fresh clone of commit 9a5b8d0,
after ``make signoff SIGNOFF_FLAGS=--release`` (*Sign-off runs*, section
Release 1.4: the release run R28). ``make handoff`` passed in 1,265 s:
the readback with all 48 slacks within 8.5 ps of sign-off's (the grade
top's setup at fast the furthest), the model check on all four levels,
and every exception written, with the same exception lines as R17 but for
the grade top's scan enable file (6,267 single checks, against 6,253).
The grade's top is not signed off in release 1.4: it passed every check
of sign-off but the mutant check, which stays open on its pending row and
fails the release bars (25 of 30 caught, against 26); its hand-off is
written from the same layout and says so in the readback
(``sign-off's run lmm_top_150 gave FAIL``).

The rest of this page describes release 1.1's hand-off, whose figures stay
those of its runs. The grade's levels are handed off and checked the same
way.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make handoff``
     - Writes the files below and ``SHA256SUMS``, then runs the readback and
       the model comparison. Both run when one fails, and the target fails
       at the end if either did.
   * - ``make handoff-readback``
     - Times the hand-off files alone and compares the slack with sign-off's.
       Writes ``readback.txt``.
   * - ``make handoff-model``
     - Compares each level's timing models with its layout at the ports, in
       both modes and at every corner. Writes ``model_error.txt``.
   * - ``make handoff-bad``
     - Runs the readback and the constraints step on bad inputs, each of
       which must fail.

Every path comes from make variables. ``BUILD`` gives the layouts,
``HANDOFF_SIGNOFF`` (``$(BUILD)/signoff``) sign-off's runs, ``HANDOFF``
(``$(BUILD)/handoff``) the hand-off and ``HANDOFF_WORK``
(``$(BUILD)/handoff_work``) the raw constraints and the figures of each
session. The timer sessions write their logs beside the level's other logs.
In R11, ``make handoff`` took 6 minutes 40 seconds after sign-off. The views
stage had written the timing models in the same build folder before
sign-off began, and the hand-off folder already held equal copies of them,
so that time went to the constraints step, the readback and the model
comparison.

Files
-----

Each level's folder holds the 14 files below. The layout and netlist are
those of the final stage, the abstract and timing models those of the views
stage, and the SPEF is sign-off's own extraction, which its timing read.
``SHA256SUMS`` in the hand-off folder gives the checksum of each of the 28
files.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Made from
     - Run
   * - ``lmm_tile.gds``
     - ``lmm_tile``
     - all
     - final GDS with metal and Activ fill
     - R11
   * - ``lmm_tile.lef``
     - ``lmm_tile``
     - all
     - abstract of the views stage
     - R11
   * - ``lmm_tile.v``
     - ``lmm_tile``
     - all
     - netlist of the final stage, with scan chains
     - R11
   * - ``lmm_tile_slow.lib``
     - ``lmm_tile``
     - slow (1.08 V, 125 C), functional
     - timing model of the views stage
     - R11
   * - ``lmm_tile_typ.lib``
     - ``lmm_tile``
     - typical (1.2 V, 25 C), functional
     - timing model of the views stage
     - R11
   * - ``lmm_tile_fast.lib``
     - ``lmm_tile``
     - fast (1.32 V, -40 C), functional
     - timing model of the views stage
     - R11
   * - ``lmm_tile_slow_shift.lib``
     - ``lmm_tile``
     - slow (1.08 V, 125 C), scan shift
     - timing model of the views stage
     - R11
   * - ``lmm_tile_typ_shift.lib``
     - ``lmm_tile``
     - typical (1.2 V, 25 C), scan shift
     - timing model of the views stage
     - R11
   * - ``lmm_tile_fast_shift.lib``
     - ``lmm_tile``
     - fast (1.32 V, -40 C), scan shift
     - timing model of the views stage
     - R11
   * - ``lmm_tile_slow.spef``
     - ``lmm_tile``
     - slow, maximum RC
     - sign-off's extraction
     - R11
   * - ``lmm_tile_typ.spef``
     - ``lmm_tile``
     - typical
     - sign-off's extraction
     - R11
   * - ``lmm_tile_fast.spef``
     - ``lmm_tile``
     - fast, minimum RC
     - sign-off's extraction
     - R11
   * - ``lmm_tile_func.sdc``
     - ``lmm_tile``
     - functional
     - committed constraints, written by the timer
     - R11
   * - ``lmm_tile_shift.sdc``
     - ``lmm_tile``
     - scan shift
     - committed constraints, written by the timer
     - R11
   * - ``lmm_top.gds``
     - ``lmm_top``
     - all
     - final GDS with metal and Activ fill, the tiles and SRAMs merged
     - R11
   * - ``lmm_top.lef``
     - ``lmm_top``
     - all
     - abstract of the views stage
     - R11
   * - ``lmm_top.v``
     - ``lmm_top``
     - all
     - netlist of the final stage, with scan chains, the tiles as cells
     - R11
   * - ``lmm_top_slow.lib``
     - ``lmm_top``
     - slow (1.08 V, 125 C), functional
     - timing model of the views stage
     - R11
   * - ``lmm_top_typ.lib``
     - ``lmm_top``
     - typical (1.2 V, 25 C), functional
     - timing model of the views stage
     - R11
   * - ``lmm_top_fast.lib``
     - ``lmm_top``
     - fast (1.32 V, -40 C), functional
     - timing model of the views stage
     - R11
   * - ``lmm_top_slow_shift.lib``
     - ``lmm_top``
     - slow (1.08 V, 125 C), scan shift
     - timing model of the views stage
     - R11
   * - ``lmm_top_typ_shift.lib``
     - ``lmm_top``
     - typical (1.2 V, 25 C), scan shift
     - timing model of the views stage
     - R11
   * - ``lmm_top_fast_shift.lib``
     - ``lmm_top``
     - fast (1.32 V, -40 C), scan shift
     - timing model of the views stage
     - R11
   * - ``lmm_top_slow.spef``
     - ``lmm_top``
     - slow, maximum RC
     - sign-off's extraction
     - R11
   * - ``lmm_top_typ.spef``
     - ``lmm_top``
     - typical
     - sign-off's extraction
     - R11
   * - ``lmm_top_fast.spef``
     - ``lmm_top``
     - fast, minimum RC
     - sign-off's extraction
     - R11
   * - ``lmm_top_func.sdc``
     - ``lmm_top``
     - functional
     - committed constraints, written by the timer
     - R11
   * - ``lmm_top_shift.sdc``
     - ``lmm_top``
     - scan shift
     - committed constraints, written by the timer
     - R11

The views stage writes each corner's timing models in a session of its own.
It first extracts the level's final layout as sign-off does, with OpenROAD's
extraction, the kit's rules and the cut resistances of the kit's technology
LEF, and scales the capacitance by 1.12 at the slow corner, 1 at the typical
corner and 0.88 at the fast one (*Block timing models*, section The
extraction). In R11 each of the six SPEF files of the views stage equals
sign-off's SPEF of the same level and corner but for its date line. The functional model of the corner (``<level>_<corner>.lib``)
is written under the functional mode's constraints, and the shift model
(``<level>_<corner>_shift.lib``) under those of the scan shift mode, from
the same SPEF. The two differ at ``presetn``. The functional mode bounds it
by a maximum delay and checks no hold on it, while the shift mode times it
as an input of ``pclk``, so one model cannot stand for both modes.

The SRAM's views are the kit's. To time the top's netlist you read the kit's
cell and SRAM Liberty, the tile's functional model of the same corner, the
top's netlist, its SPEF of that corner and the SDC file of the mode. The
tile's functional model serves in both modes, as it does in the top's flow
and sign-off, which take one view of a macro at each corner. To time the
block as one cell on your chip, read the top's model of the mode and
corner, such as ``lmm_top_slow.lib`` in the functional mode and
``lmm_top_slow_shift.lib`` while the chains shift.

The SPEF leaves the floating fill out, as sign-off's extraction does. That
is a limit of sign-off. ``make fill-timing``, which ``make signoff`` runs,
stands in for it with the router's extraction, which counts the fill
(*Integration notes*, section Fill and density).

Constraints
-----------

The committed constraints choose their mode from an environment variable and
take their port budgets from sign-off's SDC library, a part of the sign-off
installation that you do not have. Each hand-off SDC is therefore written by
the timer. A session reads the kit's and the tile's views, the level's final
DEF and sign-off's SPEF of all three corners, then the committed constraints
in one mode, and writes them out as it holds them. Each port budget then
stands as a plain delay against a reference pin, the clock pin of one
register of the level, so that it counts from the clock arrival there. The
library picks the register nearest the mean arrival of its clock. With all
three corners loaded, it picks one for all of them, where sign-off picks one
for each.

.. list-table:: Reference registers of the hand-off SDC, figures from R11
   :header-rows: 1

   * - Level
     - Clock
     - Register
     - Distance from the mean arrival
   * - ``lmm_tile``
     - ``clk``
     - ``g_group[1].g_engine[7].u_engine.shadow_out[7]``
     - 0.5 ps or less at every corner
   * - ``lmm_top``
     - ``clk``
     - ``u_census_strip.chain_tail[12]``
     - -1.0 ps slow, +1.6 ps typical, -1.6 ps fast
   * - ``lmm_top``
     - ``pclk``
     - ``u_apb_regs.result_gray_last[6]``
     - under 0.1 ps slow and typical, +0.1 ps fast

Each exception of the written file (case analysis, maximum delays and false
paths) carries the reason that the committed constraints give for it, as a
comment right above it. The step fails when an exception has no written
reason, and when any line names sign-off's SDC library, an environment variable
or sign-off's mode variable, or any command sources a file or names a Tcl
namespace. The file also keeps the drivers, loads, derates and propagated
clocks of the committed constraints, and states its units (ns and pF, those
of the kit's Liberty).

The step also checks that the written file holds every exception that its
mode applies, and no other. While the timer reads the committed constraints
in a mode, it records each exception command that runs, with its objects by
name and the line of the constraints that gave it, in
``<level>_<mode>.applied.sdc`` in the work folder. The mode's branches in
the constraints decide which commands run, so the record holds what that
mode applies and nothing from the other mode. The step splits each recorded
and each written exception into single checks, one for each object of its
object list, ``-from`` and ``-to``, with its command, flags, value and
``-through`` objects. It fails when a recorded check is not in the written
file (``not written``), when a written check is not in the record (``not
applied``), when the record lacks its closing count and when it holds a
line that the step cannot read. For each level and mode it prints one count
line, such as this one for the top's functional mode:

.. code-block:: none

   handoff_sdc: constraints/lmm_top.sdc holds 9 exception commands over all modes, and 8 apply in the func mode
   handoff_sdc: lmm_top func: 8 exceptions applied in this mode (10 single checks), 8 written (10 single checks), 0 missing, 0 not applied

The table gives the counts that the constraints step printed in R11.

.. list-table:: Exceptions of the hand-off SDC, counts from R11
   :header-rows: 1

   * - Level
     - Mode
     - In the committed constraints, both modes
     - Applied in the mode
     - Written
     - Missing
   * - ``lmm_tile``
     - func
     - 1
     - 1
     - 1
     - 0
   * - ``lmm_tile``
     - shift
     - 1
     - 1
     - 1
     - 0
   * - ``lmm_top``
     - func
     - 9
     - 8
     - 8
     - 0
   * - ``lmm_top``
     - shift
     - 9
     - 7
     - 7
     - 0

The tile's one exception is the case analysis on ``scan_en``, 0 in the
functional mode and 1 while the chains shift. The top's exceptions are
these.

.. list-table:: Exceptions of ``lmm_top`` in each mode
   :header-rows: 1

   * - Exception
     - Functional mode
     - Scan shift mode
   * - case analysis on ``scan_en``
     - 0
     - 1
   * - case analysis on ``test_mode``
     - 0
     - 1
   * - case analysis on ``rst_n``
     - not applied
     - 1
   * - maximum delay of 7.518 ns from ``clk`` to ``pclk``
     - applied
     - applied
   * - maximum delay of 7.518 ns from ``pclk`` to ``clk``
     - applied
     - applied
   * - hold false path from ``clk`` to ``pclk``
     - applied
     - applied
   * - hold false path from ``pclk`` to ``clk``
     - applied
     - applied
   * - maximum delay of 7.518 ns from ``rst_n`` and ``presetn``
     - applied
     - not applied
   * - hold false path from ``rst_n`` and ``presetn``
     - applied
     - not applied

Release 1.0 listed one exception of the top's functional mode as missing,
and none was. Its constraints step printed a count of the whole committed
file over both modes, 9, beside the 8 exceptions that it wrote for the
functional mode. The functional mode applies eight of the nine, since the
case analysis on ``rst_n`` stands in the shift mode's branch, and all eight
were written. The run record *Exceptions of the hand-off constraints*
(section Cause) gives the details.

``make handoff-bad`` runs the constraints step on four bad inputs, each of
which must fail. It refuses the tile's written constraints with a line that
sources sign-off's SDC library (``line 5 names sign-off's SDC library``),
and the committed constraints with the reason above the case analysis
removed (``no written reason for: set_case_analysis 0 [get_ports
{scan_en}]``). It refuses the top's written constraints of the functional
mode without the hold false path from the reset ports, and the record of
that mode without its closing count. ``make handoff-bad`` did not run in
R11. On a copy of S5's build folder the last two failed as follows:

.. code-block:: none

   handoff_sdc: lmm_top func: missing from the written constraints: set_false_path -hold -from [get_ports {rst_n presetn}], from constraints/lmm_top.sdc line 122
   handoff_sdc:   not written: set_false_path -hold -from port presetn
   handoff_sdc:   not written: set_false_path -hold -from port rst_n
   handoff_sdc: lmm_top func: 8 exceptions applied in this mode (10 single checks), 7 written (8 single checks), 1 missing, 0 not applied
   handoff_sdc: FAIL, 1 exception that the func mode applies is missing from the written constraints of lmm_top
   handoff_sdc: FAIL, .../bad/cut.applied.sdc has no closing count, so the constraints step did not finish it

Readback
--------

The readback times each level in every mode and corner in a session of its
own in OpenSTA (``sta``), which reads only hand-off files and the kit's
Liberty. It reports the worst setup and hold slack and compares each with
sign-off's figure of that mode and corner in its report. They must agree
within 2% of the mode's clock period, which is 150 ps in the functional mode
(7.518 ns) and 400 ps while the chains shift (20 ns). The readback also
fails when reading the constraints gives any warning, when a loaded net has
no parasitics, when a figure is missing or cannot be read, and when a
layout or tile view differs from the one that sign-off read.

.. list-table:: Readback against sign-off, figures from R11 (ns, difference in ps)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, hand-off
     - Difference
     - Hold, sign-off
     - Hold, hand-off
     - Difference
   * - ``lmm_tile``
     - func
     - slow
     - 0.689189
     - 0.689197
     - 0.0
     - 0.230924
     - 0.230931
     - 0.0
   * - ``lmm_tile``
     - func
     - typical
     - 0.913244
     - 0.912751
     - -0.5
     - 0.165252
     - 0.164806
     - -0.4
   * - ``lmm_tile``
     - func
     - fast
     - 1.040190
     - 1.039667
     - -0.5
     - 0.119871
     - 0.119871
     - 0.0
   * - ``lmm_tile``
     - shift
     - slow
     - 8.350282
     - 8.350274
     - 0.0
     - 0.230924
     - 0.230931
     - 0.0
   * - ``lmm_tile``
     - shift
     - typical
     - 9.683703
     - 9.684196
     - +0.5
     - 0.165252
     - 0.164806
     - -0.4
   * - ``lmm_tile``
     - shift
     - fast
     - 10.441293
     - 10.441816
     - +0.5
     - 0.119879
     - 0.119879
     - 0.0
   * - ``lmm_top``
     - func
     - slow
     - 0.493816
     - 0.493816
     - 0.0
     - 0.110059
     - 0.109087
     - -1.0
   * - ``lmm_top``
     - func
     - typical
     - 2.011095
     - 2.009382
     - -1.7
     - 0.109304
     - 0.110854
     - +1.5
   * - ``lmm_top``
     - func
     - fast
     - 2.525395
     - 2.527027
     - +1.6
     - 0.078100
     - 0.076624
     - -1.5
   * - ``lmm_top``
     - shift
     - slow
     - 6.267945
     - 6.267945
     - 0.0
     - 0.110059
     - 0.109087
     - -1.0
   * - ``lmm_top``
     - shift
     - typical
     - 6.755422
     - 6.755422
     - 0.0
     - 0.109304
     - 0.110854
     - +1.5
   * - ``lmm_top``
     - shift
     - fast
     - 7.038254
     - 7.038255
     - 0.0
     - 0.078100
     - 0.076624
     - -1.5

All 24 slacks agree, the furthest by 1.7 ps. The top's differences come
from the reference register, which lies up to 1.6 ps from the mean arrival
that sign-off's own register of each corner stands nearer to. The tile's
differ by 0.5 ps or less.

``make handoff-bad`` shows the checks failing on bad inputs. It did not run
in S5 or in R11, and the figures below are those of the earlier build S2,
whose tile had S5's sign-off slacks. With the
``cost_data[0]`` output budget of the tile's functional constraints raised
from 4.5 ns to 9.5 ns, the readback fails at every corner:

.. code-block:: none

   handoff_readback: FAIL  lmm_tile func slow setup: hand-off -2.789 ns against sign-off 0.692 ns, 3481.5 ps apart, more than 150 ps
   handoff_readback: FAIL  lmm_tile func typ setup: hand-off -2.563 ns against sign-off 0.922 ns, 3484.7 ps apart, more than 150 ps
   handoff_readback: FAIL  lmm_tile func fast setup: hand-off -2.442 ns against sign-off 1.045 ns, 3487.4 ps apart, more than 150 ps

The constraints step's bad inputs are described under *Constraints*.

Timing models
-------------

Each timing model is compared with the layout at every port, under the
hand-off SDC of the model's mode, one corner at a time. That is six
comparisons a level, the functional model and the shift model at each of
the three corners. Two OpenSTA sessions read the same constraints, the
mode's hand-off SDC with every port delay set to 0 against the port's own
clock and without the clock uncertainty. One session times the netlist with
sign-off's SPEF, the other one instance of the model in a wrapper with the
level's ports. At the top, both read the tile's functional model. From the
worst slack of each port, each session gives the port's setup and hold time
at an input and its latest and earliest clock-to-output time at an output,
all against the clock pin. The error is the model's time less the layout's.
A negative error is optimistic for a setup time, a hold time and the latest
clock-to-output time, and a positive one for the earliest clock-to-output
time. The tables give the largest error in each group of ports that share
the first word of their name, and ``model_error.txt`` gives the port and
both times of each, and every port beyond the tolerance. A port check with
a path in one session and none in the other fails too.

The tolerance is 2% of the port clock's period in the mode for setup times
and latest clock-to-output times, which is 150 ps for ``clk`` in the
functional mode and 400 ps for ``pclk``, and for either clock while the
chains shift. This is the agreement that the readback asks of the hand-off,
so a chip timed with the model stays as close to sign-off as the hand-off
itself does. Hold times and earliest clock-to-output times have no period
to scale with, and their tolerance is 50 ps, the specification's hold
uncertainty (*Ashwell-LMM specification*, Clocking). An error beyond that
margin could turn a met hold check at the chip into a miss.

.. list-table:: Model error of ``lmm_top``, figures from R11 (ps, model less layout)
   :header-rows: 1

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
     - Slow, shift
     - Typical, shift
     - Fast, shift
   * - ``apb_*``
     - input setup
     - -2
     - -1
     - -1
     - -2
     - -1
     - -1
   * - ``apb_*``
     - input hold
     - +2
     - +2
     - +1
     - +2
     - +2
     - +1
   * - ``apb_*``
     - clock to output, max
     - +3
     - +2
     - +2
     - +3
     - +2
     - +2
   * - ``apb_*``
     - clock to output, min
     - +2
     - +2
     - +1
     - +2
     - +2
     - +1
   * - ``irq``
     - clock to output, max
     - +3
     - +2
     - +2
     - +3
     - +2
     - +2
   * - ``irq``
     - clock to output, min
     - +2
     - +1
     - +1
     - +2
     - +1
     - +1
   * - ``patch_*``
     - input setup
     - -9
     - -8
     - -6
     - -9
     - -8
     - -6
   * - ``patch_*``
     - input hold
     - +10
     - +9
     - +6
     - +10
     - +9
     - +6
   * - ``patch_*``
     - clock to output, max
     - +11
     - +9
     - +7
     - +11
     - +9
     - +7
   * - ``patch_*``
     - clock to output, min
     - +9
     - +7
     - +5
     - +9
     - +7
     - +5
   * - ``presetn``
     - input setup
     - none
     - none
     - none
     - -2
     - -1
     - -1
   * - ``presetn``
     - input hold
     - none
     - none
     - none
     - +2
     - +2
     - +1
   * - ``result_*``
     - input setup
     - -8
     - -7
     - -5
     - -8
     - -7
     - -5
   * - ``result_*``
     - input hold
     - +9
     - +8
     - +6
     - +9
     - +8
     - +6
   * - ``result_*``
     - clock to output, max
     - +15
     - +11
     - +8
     - +15
     - +11
     - +8
   * - ``result_*``
     - clock to output, min
     - +9
     - +7
     - +5
     - +9
     - +7
     - +5
   * - ``scan_*``
     - input setup
     - -10
     - -8
     - -6
     - -10
     - -8
     - -6
   * - ``scan_*``
     - input hold
     - +11
     - +9
     - +7
     - +11
     - +9
     - +7
   * - ``scan_*``
     - clock to output, max
     - +17
     - +11
     - +8
     - +17
     - +11
     - +8
   * - ``scan_*``
     - clock to output, min
     - +10
     - +7
     - +5
     - +10
     - +7
     - +5
   * - ``strip_*``
     - input setup
     - -9
     - -8
     - -6
     - -9
     - -8
     - -6
   * - ``strip_*``
     - input hold
     - +10
     - +9
     - +6
     - +10
     - +9
     - +6
   * - ``strip_*``
     - clock to output, max
     - +12
     - +9
     - +6
     - +12
     - +9
     - +6
   * - ``strip_*``
     - clock to output, min
     - +10
     - +7
     - +5
     - +10
     - +7
     - +5

.. list-table:: Model error of ``lmm_tile``, figures from R11 (ps, model less layout)
   :header-rows: 1

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
     - Slow, shift
     - Typical, shift
     - Fast, shift
   * - ``cost_*``
     - clock to output, max
     - +32
     - +20
     - +14
     - +32
     - +20
     - +14
   * - ``cost_*``
     - clock to output, min
     - +26
     - +17
     - +12
     - +26
     - +17
     - +12
   * - ``map_*``
     - input setup
     - -27
     - -17
     - -12
     - -27
     - -17
     - -12
   * - ``map_*``
     - input hold
     - +30
     - +19
     - +13
     - +30
     - +19
     - +13
   * - ``patch_*``
     - input setup
     - -27
     - -18
     - -12
     - -27
     - -18
     - -12
   * - ``patch_*``
     - input hold
     - +29
     - +20
     - +14
     - +29
     - +20
     - +14
   * - ``rst_*``
     - input setup
     - -22
     - -14
     - -9
     - -22
     - -14
     - -9
   * - ``rst_*``
     - input hold
     - +27
     - +17
     - +11
     - +27
     - +17
     - +11
   * - ``scan_*``
     - input setup
     - -27
     - -17
     - -12
     - -27
     - -17
     - -12
   * - ``scan_*``
     - input hold
     - +29
     - +19
     - +13
     - +29
     - +19
     - +13
   * - ``scan_*``
     - clock to output, max
     - +31
     - +21
     - +14
     - +31
     - +21
     - +14
   * - ``scan_*``
     - clock to output, min
     - +26
     - +17
     - +12
     - +26
     - +17
     - +12
   * - ``stall``
     - input setup
     - -26
     - -17
     - -12
     - -26
     - -17
     - -12
   * - ``stall``
     - input hold
     - +29
     - +19
     - +13
     - +29
     - +19
     - +13

In R11 the model check compared 360 port checks of the tile in each mode,
and 666 of the top in the functional mode and 668 in the shift mode, at
each corner. Every port check was within the tolerance, and ``make
handoff-model`` ended with this line:

.. code-block:: none

   handoff_model: PASS, every port check of the models is within the tolerance

In the functional mode ``presetn`` has no port check (none in the table),
since the constraints bound it by a maximum delay without a clock. In the
shift model it is an input of ``pclk``, and its error is 2 ps or less.

The largest error is 32 ps, at the tile's outputs at the slow corner. At
the tile every port check reads the model later on the clock's side, by 22
to 32 ps at the slow corner, 14 to 21 ps at the typical corner and 9 to
14 ps at the fast one. Its clock-to-output and hold times are larger in the
model and its setup times smaller. The model is therefore optimistic by up
to 27 ps for the setup time of an input and by up to 26 ps for the earliest
clock-to-output time, and pessimistic for the rest. The run record *Block
timing models* (section What is left of the error) finds the likely cause
in the tile's clock port net, whose wire delay the model's arcs count while
the model's clock pin presents the net's whole capacitance to its driver.
That cause was not traced further. At the top every error is 17 ps or
less.

Release 1.0's models were written from the router's extraction with the
flow platform's nominal values at every corner, and its model check failed
on 539 port checks, the top's scan outputs up to 323 ps early at the slow
corner. The run record *Block timing models* gives those errors beside the
new ones, and the top's timing against the new tile models and against
release 1.0's (section The top's slack).

Limits
------

The readback reads the netlist, SPEF, constraints and Liberty. The GDS is
the file that sign-off's DRC and LVS judged, which the readback confirms by
its checksum in sign-off's report, and it is not read again. The abstract
is not compared with the GDS. The timing models are compared in both modes
at every corner, and at the ports alone. The minimum pulse width and
clock-tree arcs of the models are not compared. The top's readback and
model check read the tile's functional model in the shift mode too, as the
top's sign-off does, so no check of the top reads the tile's shift model.

The exception check compares the hand-off SDC with what the committed
constraints apply in the same mode, by command, flags, value and objects.
It does not time the paths under each exception, and it does not judge
whether an exception is right. The record holds the exception commands that
the constraints call by their usual names. A constraint that reached the
timer by another command, such as one of the timer's own namespace, would be
in neither the record nor the check.
