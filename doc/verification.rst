Verification plan
=================

The testbench ``lmm_top_tb`` drives only the ports of ``lmm_top`` and checks
every result word bit-exactly, in order, against the reference model in
``model/``. The model writes the frames, jobs and expected results of each
run into ``tests/cases/`` (``python3 -m model.make_cases``), and the bench
reads them. Both were written from the specification and the interface
description, not from the RTL. The tile is tested where it stands, through
the four instances in the top's bench, and on its own by ``lmm_tile_tb``
(see Tile testbench below).

Runs
----

The sign-off command runs every entry of ``designs/lmm_top.json`` in
Verilator, and the same runs serve the tile. Together they simulate about
541,000 core cycles, in 11 to 16 s in the runs named under Results.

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
     - Two rounds of searches delayed by 0 to 60 cycles and results taken one
       at a time, so that backpressure stalls begin at random beats of the
       preload slot and the first slots while every tile loads map rows.
       Then a directed round on the ``first_beats`` segment: three searches
       fill the result queue, and each later result stalls the core on a
       chosen cycle of the next search's first row slot. Eleven stalls begin
       from 1 cycle before to 10 cycles after the first patch beat of the
       search enters the tile input register, all but 1 after. Then 27
       begin 1 cycle after it, with the first beat in stage 4 and the second
       in stage 3, and 27 begin 2 cycles after it, for searches whose
       winners lie at dx 0 to 26 in the rows of the first pass.

Tile testbench
--------------

``lmm_tile_tb`` drives the ports of one ``lmm_tile`` with the schedule of
the specification's Search schedule and Pipeline sections: a preload slot
or a search that follows the one before, 6 passes of 16 row slots of 11
cycles, four map codes a cycle for the next row and eight patch beats a slot
with their flags, with random codes and x0 parity. It works out each
engine's cost from the codes and checks every drained cost, its order and
its flags, counting a cost only in a cycle whose stall is 0, as the minimum
unit does. In every stalled cycle it drives random values on all other
inputs, which the tile must ignore.

Its one run, ``+test=stalls``, has 34 searches in which a stall of 1 to 3
cycles begins when the schedule stands from 2 cycles before to 31 cycles
after the first patch beat of every pass, and as far from the last, one
offset a search. The first and
last beats of each pass thus meet a stall in every pipeline stage of every
pass, and each cycle of a drain meets one. Ten more searches follow with
stalls of 1 to 6 cycles beginning on 6% of the cycles, gaps, and searches
back to back. At seeds 1, 2 and 3 the run checks 7,128 costs in about
50,000 cycles. Sign-off's configuration of the tile does not list this bench
yet, so its bench, coverage and mutant checks do not run it. ``make
tile-bench`` runs it in the simulator at seeds 1 to 3. A Verilator build of
it, made by hand as sign-off would make one, gave the same figures at
seed 1.

Results
-------

Every run prints, when it ends, its seed, the number of results checked
against the model, the number of cycles in which ``result_ready`` was low
with their share of the run, and the longest stretch of such cycles. The
figures below come from the bench runs of ``signoff run
signoff/lmm_top.toml --only bench,mutants`` in Verilator on the commit that
adds this section. The simulator printed the same figures for the same
plusargs. The plan names seeds 1 and 2 of ``backpressure``; seeds 3 and 4
were run in the simulator alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Results checked
     - Cycles
     - ``result_ready`` low
     - Longest low stretch
   * - ``workload``
     - 17
     - 19,317
     - 0 (0.0%)
     - 0
   * - ``backpressure``, seed 1
     - 24
     - 27,625
     - 20,566 (74.4%)
     - 3,533
   * - ``backpressure``, seed 2
     - 24
     - 28,497
     - 22,346 (78.4%)
     - 3,796
   * - ``backpressure``, seed 3
     - 24
     - 30,716
     - 26,887 (87.5%)
     - 3,762
   * - ``backpressure``, seed 4
     - 24
     - 28,683
     - 20,735 (72.3%)
     - 2,725

Every result was bit-exact against the model. The ``workload`` run
measured 1,056 cycles a patch at E = 27, against the specification's limit
of 1,300.

Sign-off figures
----------------

Coverage was last measured by ``signoff run --only bench,coverage,mutants``
at both levels on the commit that gave the ``phases`` run its 52 searches:
99.6% of lines and 99.4% of branches in ``lmm_top``, 100% of both in
``lmm_tile``. It was not run again for the directed round. The mutant
figures below come from ``signoff run --only bench,mutants`` at both levels,
with the default draw and with ``--seed 2`` and ``--seed 3``, on the commit
that adds the Results section.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Mutants, all
     - Mutants, control
   * - ``lmm_top``, default
     - 27 of 30
     - 18 of 20
   * - ``lmm_tile``, default
     - 28 of 30
     - 17 of 20
   * - ``lmm_top``, seed 2
     - 27 of 30
     - 18 of 20
   * - ``lmm_tile``, seed 2
     - 27 of 30
     - 19 of 20
   * - ``lmm_top``, seed 3
     - 26 of 30
     - 14 of 20
   * - ``lmm_tile``, seed 3
     - 27 of 30
     - 16 of 20

Surviving mutants
-----------------

Window A's first gate shifting during a stall and group 0's ``start_s4``
loading during a stall show only where a stall meets the first beats of a
pass. The directed round of ``phases`` now sets that meeting: sign-off's
default draw of the tile counts both caught by ``phases`` (the draws of
seeds 2 and 3 do not contain them). Planted by hand in a copy of the RTL, in
every tile and in ``u_tile0`` or ``u_tile3`` alone, each failed ``phases``
at seeds 1 to 5 in the simulator, and the directed round alone, with the
random rounds cut from a copy of the bench, failed at the same seeds. ``lmm_tile_tb`` fails on both too. ``make mutant-benches``
repeats these runs for the whole-module mutants at seeds 1 to 3.

The other survivors of the default draws are listed below. A proof here is
sequential equivalence with the RTL from reset, with every input free in
every cycle, ``rst_n`` included, unless the evidence names an environment; the scripts and mutant patches are in ``tests/mutants/`` and
``tools/mutants/``, and ``make mutant-proofs`` repeats them. Each environment
reproduces only what the top does around the unit.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
     - Evidence
   * - ``u_min.in_first`` never reset
     - proven
     - ``min_in_first``: equivalence checker, mode reset, ``lmm_min`` alone,
       5 s. A stale ``in_first`` only ever sits beside a cleared
       ``in_valid``, and the next valid cost overwrites it.
   * - ``u_feeder.map_read_sram`` never reset
     - proven
     - ``feeder_map_read``: Yosys and ABC ``dprove``, 5 s, with the
       feeders behind the core's reset synchronizer and ``stall`` at 0 during
       a reset, as the sequencer's stall register gives it. Without that
       hold the same script finds a difference in 6 cycles
       (``feeder_map_read_stall``). The equivalence checker gave no answer
       in 720 s with the environment. Without it, it found a difference in
       which a reset pulse falls between two clock edges, which the reset
       synchronizer rules out.
   * - the fit's divisor loaded in every state
     - proven
     - ``fit_divisor``: equivalence checker, mode reset, ``lmm_fit`` alone,
       17 s on four threads.
   * - ``u_tile1`` drains 31 costs instead of 27
     - proven
     - ``tile_drain``: Yosys and ABC ``dprove``, 617 s and 683 s in two
       runs, on two tiles with the same control behind the core's reset
       synchronizer, the second mutated, comparing the first tile's outputs
       and the second's cost wherever the first's ``cost_valid`` is 1, which
       is all that the minimum unit reads of tiles 1 to 3. The equivalence
       checker gave no answer in 837 s.
   * - an engine's cost never reset
     - argued only
     - The cost reaches an output only through the shadow load at a pass
       end, and every pass starts with a beat that loads the cost. This
       holds only for the schedule, so a proof needs the sequencer and
       feeders around the tile; none was run for this mutant.
       ``lmm_tile_tb`` passes it, since it never resets the tile mid-run.
   * - the tile's ``load_odd`` never reset
     - argued only
     - It is loaded with every beat of a row and rewritten by the preload
       slot before any swap reads it. No proof was run, and
       ``lmm_tile_tb`` passes it for the same reason as the cost.
   * - window A's gate 5 clocked on every beat
     - argued only
     - The extra shifts come after the last patch beat of a slot, and the
       next swap reloads the window first. ``tile_work_gate5`` tries the
       proof with the tile behind the sequencer and the feeders
       (``lmm_tile_schedule_env``). ABC's ``dprove`` gave no answer in 32
       minutes, nor in 25 on a copy of the miter whose registers start in
       the state after four reset cycles, and PDR after signal
       correspondence on that copy was undecided at frame 150 after 900 s.
       ``lmm_tile_tb`` passes it, as the schedule never gives the gate a
       beat between two swaps.
   * - ``end_s5`` or the group 3 shadow gate ignoring the stall
     - caught by ``lmm_tile_tb``, not by the top's bench
     - ``+test=stalls`` fails on each at seeds 1 to 3, in its directed part.
       No stall of the top begins at a pass end or a drain: a backpressure
       stall begins a few cycles after the fit unit finishes a result,
       about 58 cycles after a search ends, a pass ends no sooner than 176
       cycles into a search, and a strip load waits for every earlier
       result. This was read from the RTL and not proven. Sign-off counts
       them caught only once the tile bench is in the tile's
       configuration.

The draws of ``--seed 2`` and ``--seed 3`` meet the bars at both levels,
the top's control draw of seed 3 exactly at its bar of 14 of 20. They leave
the survivors below, which no run catches and which have no proof. They
were found by these runs and not analysed further.

* Top, seed 2: ``u_tile2``'s load-window gate 1 clocked without
  ``map_valid_s3``; the job FIFO's read synchronizer stage 1 never reset;
  ``u_min.in_first`` loading during a stall; the sequencer's ``rd_map_odd``
  loading during a stall; ``u_feeder.patch_read_s0`` never reset.
* Tile, seed 2: work-window code ``g_work[5].g_code[3]`` and load-window
  ``g_load[7]`` never reset; ``drain_first`` loading during a stall; the
  enable of ``drain_last`` inverted.
* Top, seed 3: ``east_idle`` ignoring ``min_busy``; a bit of ``u_min.row``
  stuck at 1; ``u_feeder.patch_read_sram[0]`` stuck at 1; the capture
  register of patch bank 1 never reset; the feeders' ``map_odd_s0`` and
  ``map_phase_sram`` loading during a stall; ``beat_s4`` of group 1 in
  ``u_tile0`` loading during a stall; the sequencer's ``follow_point``
  ignoring ``running`` and ``preload``; the fit unit's ``negative`` with
  its state match inverted; the minimum unit's ``best_up`` written on every
  advance.
* Tile, seed 3: an engine's ``shadow_load`` input stuck at 0 or inverted;
  ``beat_s4`` of groups 1 and 2 and ``map_valid_s3`` never reset; group
  2's shadow gate always open; ``cost_valid`` loading during a stall.

Of these, ``cost_valid`` loading during a stall, planted by hand, fails
``lmm_tile_tb`` at seeds 1 to 3 and passes ``phases``. ``beat_s4`` loading
during a stall changes a cost only where the stall begins with the first
beat in stage 3 and nothing in stage 4, or the last beat in stage 4 and
nothing in stage 3, so the directed round would need landings 0 and 8 for
every dx as well to reach it. The previous draws of seed 3, before the
directed round covered every dx, also left ``start_s4`` of group 3 and
``start_s5`` of group 1 loading during a stall. Planted by hand, both now
fail ``phases`` and ``lmm_tile_tb`` at seeds 1 to 3.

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
* In the top a backpressure stall begins only a few cycles after the fit
  unit finishes a result, about 58 cycles after a search ends, and a strip
  stall only with no search in flight. The feeders, the sequencer and the
  minimum and fit units therefore meet stalls only in the preload slot and
  about the first 58 cycles of a search, and no port of the top can reach
  the other phases of the schedule. This was read from the RTL and not
  proven. ``lmm_tile_tb`` stalls the tile in every phase of its schedule,
  but it is not yet in sign-off's configuration of the tile, and no bench
  stalls the other units outside the early phases.
* The directed round of ``phases`` times its stalls with latencies that
  were measured on the RTL with a probe, not taken from the specification
  (the constants above ``test_first_beat_stalls``). The bench checks the
  cycle in which each patch's last beat is taken, but it cannot see where
  a stall lands, so a change of the fit unit's or the feeders' latency
  would move the landings without a failure. Sign-off's mutant check would
  then show the first-beat mutants surviving again.
* The bench's random draws are the same in the simulator and in Verilator
  since each clock-edge process has a generator of its own. Before that
  change the ``backpressure`` runs drew different sequences in the two
  simulators for the same seed.
