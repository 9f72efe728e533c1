Exceptions of the hand-off constraints
======================================

Release 1.0 listed one exception of the top's functional hand-off SDC as
missing: the constraints step had read nine exception commands and the
written file held eight. This record shows where the count came from and
how the step now checks each mode.

Cause
-----

The top's constraints hold nine exception commands over both modes. The
functional mode applies eight of them, since the case analysis on
``rst_n`` stands in the shift block, and the shift mode applies seven,
since the maximum delay and hold false path on the reset ports stand in
the functional block. At commit 78ce778 the step counted the exception
commands of the whole constraints file with a text search and printed
that count beside the number written for one mode:

.. code-block:: none

   9 exceptions with reasons in constraints/lmm_top.sdc
   wrote build/handoff/lmm_top/lmm_top_func.sdc with 8 exceptions

No exception was missing. S5's output of the step was not kept (its logs
hold only the timer's session), so these lines come from the step's code
at that commit, not from S5's run.

.. list-table:: Exceptions of the top in each mode (S5's build)
   :header-rows: 1

   * - Exception
     - Functional
     - Shift
   * - case analysis on ``scan_en`` and ``test_mode``
     - applied, written
     - applied, written
   * - case analysis 1 on ``rst_n``
     - not applied
     - applied, written
   * - maximum delay between ``clk`` and ``pclk``, both ways
     - applied, written
     - applied, written
   * - hold false path between ``clk`` and ``pclk``, both ways
     - applied, written
     - applied, written
   * - maximum delay from ``rst_n`` and ``presetn``
     - applied, written
     - not applied
   * - hold false path from ``rst_n`` and ``presetn``
     - applied, written
     - not applied

Fix
---

The step now records each exception command that the timer runs while it
reads the constraints with the mode set, names its objects as the timer
does, and compares the record, one single check at a time, with the
written file. It fails on a check that is not written, on a written check
that the mode did not apply, on a record without its closing count and on
a line that it cannot read. *Hand-off views* (section Constraints)
describes it.

.. list-table:: Before and after, on a copy of S5's build folder
   :header-rows: 1

   * - Level and mode
     - Release 1.0 step
     - This step: applied, written, missing
   * - ``lmm_tile`` func
     - 1 read, 1 written
     - 1, 1, 0
   * - ``lmm_tile`` shift
     - 1 read, 1 written
     - 1, 1, 0
   * - ``lmm_top`` func
     - 9 read, 8 written
     - 8, 8, 0 (10 single checks)
   * - ``lmm_top`` shift
     - 9 read, 7 written
     - 7, 7, 0 (7 single checks)

The four hand-off SDC files that the new step wrote equal S5's byte for
byte. ``make handoff-bad`` shows the check failing on the top's functional
SDC without the reset ports' hold false path:

.. code-block:: none

   handoff_sdc:   not written: set_false_path -hold -from port presetn
   handoff_sdc:   not written: set_false_path -hold -from port rst_n
   handoff_sdc: lmm_top func: 8 exceptions applied in this mode (10 single checks), 7 written (8 single checks), 1 missing, 0 not applied
   handoff_sdc: FAIL, 1 exception that the func mode applies is missing from the written constraints of lmm_top

and on a record cut before its closing count. The check does not time the
paths under each exception or judge whether an exception is right, and a
constraint that reaches the timer through another command than the
exception commands would not be recorded.

The 150 MHz grade
-----------------

With the grade's levels in ``BLOCKS`` at commit 50d390b, ``make handoff``
stops before it writes a file of the grade. Asked for the grade's tile's
slow SPEF in a copy of the build folder, it printed:

.. code-block:: none

   handoff: .../signoff//parasitics/slow_1p08V_125C.spef is missing; run sign-off on this build first

The hand-off rules took each level's build folder, sign-off run and
constraints from settings that only the 133 MHz grade's levels had, so the
grade's levels got an empty sign-off run name. The files were also named
after the level, where the grade's levels keep their modules' names.

The rules now give each level of the grade its build folder and sign-off
run of the same name, its own constraints and, at the top, the grade's
tile from the hand-off and a scan enable file from
``constraints/lmm_top_150.sdc`` followed by ``constraints/lmm_top_eco.sdc``.
Files take the module's name in a folder named after the level. The
readback also compares the main mode's clock period of each hand-off SDC
with the period that sign-off timed. A shift view is now named as made from
its corner's functional view, since make had taken the functional view's
rule for it when neither existed yet, and the session stopped on the corner
name ``slow_shift``.

.. list-table:: Before and after, on commit 50d390b
   :header-rows: 1

   * - Level
     - Before
     - After: files; exceptions applied, written, missing
   * - ``lmm_tile_150`` func
     - stopped, no file
     - 14 files; 1, 1, 0
   * - ``lmm_tile_150`` shift
     - stopped, no file
     - 1, 1, 0
   * - ``lmm_top_150`` func
     - stopped, no file
     - 15 files; 8, 8, 0 (10 single checks)
   * - ``lmm_top_150`` shift
     - stopped, no file
     - 7, 7, 0 (7 single checks)
   * - ``lmm_top_150`` shift, scan enable file
     - stopped, no file
     - 8, 8, 0 (6,253 single checks)

The readback of both grade levels agreed with sign-off's 24 slacks within
2.8 ps, and the model check passed at every view. *Hand-off views*
(section Release 1.3) gives the run's build folder, its figures and the
133 MHz grade's result in the same run. ``make handoff-bad`` refused its
new bad input, the grade's tile folder with the 133 MHz tile's functional
constraints:

.. code-block:: none

   handoff_readback: FAIL  lmm_tile_150 func: the hand-off constraints give clk a period of 7.518 ns, and sign-off timed it at 6.666 ns
