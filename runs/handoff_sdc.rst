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
