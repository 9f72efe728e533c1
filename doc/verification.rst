Verification plan
=================

The testbench ``lmm_top_tb`` drives only the ports of ``lmm_top`` and checks
every result word bit-exactly, in order, against the reference model in
``model/``. The model writes the frames, jobs and expected results of each
run into ``tests/cases/`` (``python3 -m model.make_cases``), and the bench
reads them. Both were written from the specification and the interface
description, not from the RTL. The tile is tested where it stands, through
the four instances in the top's bench.

Runs
----

The sign-off command runs every entry of ``designs/lmm_top.json`` in
Verilator, and the same runs serve the tile. Together they simulate about
350,000 core cycles in 10 s.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - 17 searches back to back in one strip with ``result_ready`` at 1.
       Prints ``FIGURE patch_cycles``, and gives the activity for power.
   * - ``backpressure`` (seeds 1 and 2)
     - Random ``result_ready``, holds of 200 to 4,000 cycles, gaps in both
       streams, strip reloads under the stall, out-of-range jobs.
   * - ``search``
     - x0 = 0, 1, 2, 3 and 14, y0 = 0 and 33, winners on every edge, ties
       across rows, tiles and passes, plateaus on each axis and fits of both
       signs, out-of-range jobs mid-sequence.
   * - ``frames``
     - Early and late ``tlast`` on both streams, a one-beat frame, both error
       flags on one job.
   * - ``sequencing``
     - No strip taken without a job that asks for it, two patches held and a
       third waiting, more jobs than patches, and the strip withheld until the
       earlier result has been received (R9).
   * - ``core_reset``
     - ``rst_n`` alone with jobs queued and results held, a job write refused
       during it, a patch and a job write in the first cycle after it, no
       phantom event, a patch cut at 30 beats and a strip cut at 300 beats
       (R10), and a job against the partly written map (R12).
   * - ``apb_reset``
     - ``presetn`` alone with four jobs queued and a strip mid-frame, an
       access in the first cycle after it, and ``presetn`` swept over 24
       phases of a job write (R11).
   * - ``reset_sweep`` (seeds 1 and 2)
     - Resets of the minimum length (80 ns) from random traffic, alone and
       together, ``rst_n`` swept in 3 ns steps across a job write and its
       crossing, across the result count's crossing into ``pclk``, and
       ``presetn`` across a job's crossing into ``clk``.
   * - ``registers``
     - The register map, ignored address bits, unmapped addresses, read-only
       writes, the full FIFO, both interrupts, ``IRQ_ENABLE``, W1C, and the
       test-mode reset bypass.
   * - ``phases``
     - Searches delayed by 0 to 60 cycles and results taken one at a time, so
       that backpressure stalls begin at every beat of the preload slot and
       the first slots while every tile loads map rows. 28 of its 52 searches
       have their winners at dx 0 to 7 and dy 0 to 3, where a stall on the
       first beats of a pass changes the result.

Sign-off figures
----------------

The figures below come from ``signoff run --only bench,coverage,mutants`` at
both levels on the commit that gave the ``phases`` run its 52 searches.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``lmm_top``
     - 99.6%
     - 99.4%
     - 27 of 30
     - 18 of 20
   * - ``lmm_tile``
     - 100%
     - 100%
     - 28 of 30
     - 17 of 20

Surviving mutants
-----------------

Window A's first gate shifting during a stall and group 0's ``start_s4``
loading during a stall survived until the ``phases`` segment had searches
with winners at dx 0 to 7. They are caught only where a stall meets the first
beat of a pass, which happens for two of those searches with the bench's
random sequence at seed 1. A change to the bench's random draws can move that
meeting and let them survive again.

The remaining survivors change nothing that a port can show, for the reasons
below. They were found by reading the RTL, and no proof was run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``u_min.in_first`` never reset
     - It loads ``cost_first`` at every edge while the stall is 0, and
       ``cost_first`` is reset, so it is 0 after any reset of the minimum
       length.
   * - ``u_feeder.map_read_sram`` never reset
     - The same: its input is reset and its enable is 1 during reset.
   * - an engine's cost never reset
     - The cost reaches an output only through the shadow load at a pass
       end, and every pass starts with a beat that loads the cost.
   * - the fit's divisor loaded in every state
     - The divisor is read only while dividing, and its operands do not
       change from its load to the end of the division.
   * - ``u_tile1`` drains 31 costs instead of 27
     - Only tile 0's stream flags reach the minimum unit, and the extra
       cycles drain costs that nothing samples.
   * - the tile's ``load_odd`` never reset
     - It is loaded with every beat of a row and rewritten by the preload
       slot before any swap reads it.
   * - window A's gate 5 clocked on every beat
     - The extra shifts come after the last patch beat of a slot, and the
       next swap reloads the window first.
   * - ``end_s5`` or the group 3 shadow gate ignoring the stall
     - A backpressure stall begins 58 cycles or more after a search ends, and
       a pass ends no sooner than 176 cycles into a search, so no stall meets
       a pass end or a drain.

Known gaps
----------

* Scan is held off in every run, and ``scan_out`` is not checked by the
  bench. The scan shift check of the netlists covers the chains.
* The ``rst_n`` sweep over the result count was seen to fail once, on a copy
  of the RTL whose count steps one cycle late through a register that
  ``rst_n`` does not clear ("register 00c reads 00000160, expected
  00000060"). The ``presetn`` sweep over a job's crossing was seen to fail
  once, on a copy whose job push passes through two ``pclk`` registers that
  ``presetn`` clears ("1 results missing after 5000 cycles").
* A result-count receiver reset by ``presetn`` instead of ``rst_n`` passes
  ``reset_sweep``, ``apb_reset``, ``core_reset``, ``registers``,
  ``backpressure`` (seed 1) and ``workload``. The other runs were not tried
  on it.
* Metastability is not modelled. Crossings are checked structurally by
  sign-off and by the sweeps above at zero delay.
* Backpressure stalls can begin only in the preload slot, in about the first
  58 cycles of a search, or between searches, and strip stalls only with no
  search in flight, so other phases of the schedule are never stalled.
