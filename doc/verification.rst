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
Verilator, and the same runs serve the tile, beside the tile's own bench
(see Tile testbench). Together the top's runs simulate about 701,000 core
cycles. Sign-off's bench check gave 14.5 s to 19.9 s of simulation for
them in three runs on the change that adds the ``beat_landings`` and
``up_neighbours`` segments, then as runs of their own, on a shared machine,
against 11.4 s for the 541,000 cycles before it. Sign-off takes at most 12
runs, so ``phases`` and ``search`` now end with those segments, and the
``beat_landings`` and ``up_neighbours`` runs remain for running them alone.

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
   * - ``phases``, then ``beat_landings`` (seed 1)
     - The directed round of ``phases`` twice more, on the
       ``beat_landings`` and ``map_landings`` segments, with the same sweep
       and other landings for the winners at dx 0 to 26. In the first, 27
       stalls begin 9 cycles after the first patch beat enters the tile
       input register, with stages 3 and 4 empty between the row slot's
       last beat and the next slot's first, and 27 begin 8 cycles after it,
       with the last beat in stage 4 and stage 3 empty. In the second, 27
       begin 7 cycles after it, as the first map beat of row slot 1 enters
       the banks' address stage while the last beat of slot 0 waits in the
       banks, and 27 begin 4 cycles before it, at the same step from the
       preload slot into slot 0.
   * - ``search``, then ``up_neighbours``
     - Five searches whose winners lie in tile 0 of the first row of passes
       1 to 5, where the neighbour above is the last tile's cost of the
       pass before. The case generator draws each until the cost above has
       bit 1 clear and the fit across-track changes with that bit.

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
50,000 cycles.

Sign-off's configuration of the tile lists this bench as an extra bench
with the run ``+test=stalls +seed=1``, so the tile's coverage and mutant
checks run it beside the top's bench. The bench check lists the top's runs
alone. Sign-off counts an extra bench in these checks but not at a release,
where the top's bench through ``u_tile0`` alone binds (see Sign-off
figures). The bench instantiates the
tile at its default size, E = 27, and overrides no parameter, since the
mutant check builds it around a netlist that has none. ``make tile-bench``
runs it in the simulator at seeds 1 to 3.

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
at both levels on the change that adds the tile bench to sign-off's
configuration of the tile: 100% of lines and branches in ``lmm_tile``, by
the top's bench alone as well, and 99.6% of lines (1,052 of 1,056) and
99.4% of branches (356 of 358) in ``lmm_top``. The lines and branches that
no run reaches are the fit unit's write of a fourth queued order and its
default state.

The mutant figures below come from ``signoff run`` with ``--only
bench,coverage,mutants`` for the default draws and ``--only mutants`` with
``--seed 2`` and ``--seed 3``, at both levels on the same change. The
columns "before" repeat the figures of the commit that adds the Results
section, when the tile's checks ran the top's bench alone. At a release,
sign-off counts only the design's own bench, and for the tile that is the
top's bench through ``u_tile0``. The last column gives that count from the
same runs.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All, before
     - Control, before
     - All
     - Control
     - At a release, all and control
   * - ``lmm_top``, default
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
     - the same
   * - ``lmm_tile``, default
     - 28 of 30
     - 17 of 20
     - 28 of 30
     - 19 of 20
     - 28 of 30, 17 of 20
   * - ``lmm_top``, seed 2
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
     - the same
   * - ``lmm_tile``, seed 2
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 20 of 20
     - 27 of 30, 19 of 20
   * - ``lmm_top``, seed 3
     - 26 of 30
     - 14 of 20
     - 26 of 30
     - 14 of 20
     - the same
   * - ``lmm_tile``, seed 3
     - 27 of 30
     - 16 of 20
     - 29 of 30
     - 18 of 20
     - 27 of 30, 16 of 20

The top's configuration and bench did not change, so its draws are the
same mutants as before.

The ``beat_landings`` and ``up_neighbours`` runs were added later. With
them, ``signoff run --only mutants`` on the top counted 27 of 30 over all
modules (one more proved equivalent by sign-off) and 16 of 20 in control
logic for ``--seed 3``, against 26 and 14 above, and 27 of 30 and 18 of 20
for ``--seed 2`` and for the default draw, as above, with the same
survivors. Those draws ran with the two segments as runs of their own; the
draws of seeds 2 and 3 were not run again after ``phases`` and ``search``
took them over.

Surviving mutants
-----------------

Window A's first gate shifting during a stall and group 0's ``start_s4``
loading during a stall show only where a stall meets the first beats of a
pass. The directed round of ``phases`` now sets that meeting: sign-off's
default draw of the tile counts both caught by ``phases`` (the draws of
seeds 2 and 3 do not contain them). Planted by hand in a copy of the RTL, in
every tile and in ``u_tile0`` or ``u_tile3`` alone, each failed ``phases``
at seeds 1 to 5 in the simulator, and the directed round alone, with the
random rounds cut from a copy of the bench, failed at the same seeds.
``lmm_tile_tb`` fails on both too. The earlier draws of seed 3, before the
directed round covered every dx, also left ``start_s4`` of group 3 and
``start_s5`` of group 1 loading during a stall. Planted by hand, both fail
``phases`` and ``lmm_tile_tb`` at seeds 1 to 3. ``make mutant-benches``
repeats these runs for the whole-module mutants at seeds 1 to 3, and runs
``beat_landings`` and ``up_neighbours`` at the same seeds on the mutants of
the top that each was added for (see the table below).

The survivors of the draws are listed below with what catches or proves
each. A proof here is sequential equivalence with the RTL from reset, with
every input free in every cycle, ``rst_n`` included, unless the evidence
names an environment. The scripts, the environments and the mutant patches
are in ``tests/mutants/`` and ``tools/mutants/``, and ``make mutant-proofs``
repeats every proof. Each environment reproduces only what the top does
around the unit. ``make mutant-proofs-bad`` runs each proof script on a
mutant that differs, or without the environment that a proof needs, and
fails unless every one of those is refused. Sign-off's mutant check still
counts a proven mutant as a survivor, since its own proof gives up after
about a minute.

Proofs by induction
~~~~~~~~~~~~~~~~~~~

``prove_induct.sh`` places the RTL and the mutant side by side in their
environment and proves by induction over one cycle that every signal of the
same name agrees, and with it every output. The signals that the mutant may
change are left out of that set and listed, with the engines that stay, in
the proof's ``.induct`` file, together with the lemmas of other proofs that
read them or the engines that the proof cuts. Lemma signals in the environment state when
the left-out signals must still agree, and invariants of the RTL that the
step needs are proven along with them. Register pairs that must agree are
merged into one register before the solver runs, with an assertion that
their next values agree. Engines that the mutant does not touch are cut at
their pins: the proof compares their inputs in every cycle and gives both
designs the same free value for their cost outputs, which is sound because
an engine is the same module in both designs. The base case is the state in
which the core reset synchronizer holds the tile in reset. A merged pair
starts from one value. This is sound because every merged register has a
reset, or a fixed start in the synchronizer, that the first cycle applies,
and the register that a mutant leaves without a reset is never merged.

The environment ``lmm_tile_beat_env`` places the tile behind the core reset
synchronizer and shapes its patch beats as the schedule does: a beat that
follows a cycle without one carries a swap, since the eight beats of a row
slot follow one another, and the first beat after a reset starts a pass.
Every other input is free in every cycle, stalls included. That the
feeders give the tile this shape was read from the specification's Search
schedule section and from the RTL, and was not proven.

Four more environments reproduce other parts of the schedule in the same
way, each read from the specification's Search schedule section and from
the RTL and not proven. ``lmm_tile_row_env`` admits a patch beat with a
swap only after 11 map beats in a row, as the preload slot or the slot
before loads the row that the swap reads. ``lmm_tile_pass_env`` admits a
pass end only 7 or more cycles after the one before, since a pass lasts 16
row slots. ``lmm_min_record_env`` gives the minimum unit the first and last
flags only with a cost, as the tile drives them, lets the costs of the next
search in only after the fit unit has taken the record of the search
before, and compares the record only in the cycle that takes it, the only
cycle in which the fit unit reads it. ``lmm_feeder_bank_env`` holds the
stall, the read commands and the census writes at 0 during a reset, as the
registers of the sequencer and the census that the same reset clears do,
and holds a census write to a patch bank that a read is on its way through,
as the sequencer's bank hold does in the top.

``lmm_job_fifo_reset_env`` places the job FIFO behind the top's two reset
synchronizers and models ``clk`` and ``pclk`` on a finer clock, each
ticking in the cycles that a free input chooses, together or apart.
``rst_n`` may fall and rise in any cycle, and ``test_mode`` is taken in
the first cycle and held, as a static pin. A register of the environment
that starts at 0 holds the model in reset in its first cycle, and a
parameter sets the fewest ``pclk`` edges that a pulse of ``rst_n`` spans.

``lmm_east_env`` places the minimum unit, the fit unit and the result queue
behind the core reset synchronizer, with the sequencer's stall register
(a result that meets a full queue, or a strip load, which starts only with
the east band idle and no search in flight) and a cost register that holds
through a stall, as the tile's does. Orders are free but for the full
queue, and a searched order is pushed only once the costs of the searched
order before have begun. Each searched order gets one stream of two costs
or more, with its first and last flags, in order, and a stream starts only
after the fit unit has taken the record of the one before, at least LEAD
cycles after its order and GAP cycles after the last cost before it,
counting cycles without a stall. The proofs here use LEAD = 16 and GAP =
64. The top's schedule gives 194 and 150, as the simulator measured in
``workload``, which has no stall, and takes the next search's order at the
follow point, after the costs of the search before have begun. These rules were read from the specification's Search schedule
section and from the RTL, and were not proven.

``lmm_map_command_env`` places the sequencer and the feeders behind the
core reset synchronizer, with the banks compared at their pins and their
read words free. Every input is free but the fit unit's result valid, which
is held at 0 while the sequencer runs the last pass of a search, so that no
backpressure stall begins then. In the top, every result that the fit unit
writes while a search runs belongs to an order ahead of that search, and
the last costs of such an order leave the tiles in the search's first pass.
The invariants of ``lmm_east_env`` state that no result is written while a
search's costs are on their way, but the link from the sequencer's passes
to the cost streams, through the feeders' and the tiles' latency, was read
from the RTL and was not proven. In the simulator, with a monitor added to
a copy of the top, the latest result held while a search ran came in slot 4
of pass 0, and none in the last pass, in each of 17 runs of the top's
bench: every run of sign-off's list but the two ``reset_sweep`` runs, which
held no result while a search ran, and ``backpressure`` at seeds 3 to 5,
``phases`` at seeds 2 and 3, and ``beat_landings`` and ``up_neighbours`` at
seed 1. The monitor is not part of the repository.

``prove_banks.sh`` runs ``prove_induct.sh`` with the banks modelled instead
of cut. The environment's bank model holds its output from one read to the
next and loads a free word on each read, and the proof gives both designs
the same free word. This is sound because the proof compares the banks'
write pins and read addresses in every cycle and the read pins after the
reset, and an invariant states that the RTL reads no bank during the reset,
so that the designs share a word only where both read the same address of
the same contents.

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
   * - an engine's cost never reset (default draw of the tile: engine 4 of
       group 2)
     - proven
     - ``tile_engine_cost_group2`` for engine 4 of group 2 and
       ``tile_engine_cost`` for engine 0 of group 3, by induction in
       ``lmm_tile_beat_env``, 5 s to 7 s each. The lemma compares the cost
       once the group has loaded a cost since the reset. The invariants
       state that until then the first beat of the pass leads the group's
       pipeline and no shadow load is pending. The mutant is planted in
       place, through a cost reset of its own on the engine, so that both
       designs keep the same names. Without the beat shape the induction
       does not close (``tile_engine_cost_any_beats``): at the tile's ports
       a first beat after a reset without a pass start shows the stale cost.
   * - the tile's ``load_odd`` never reset (default draw of the tile)
     - proven
     - ``tile_load_odd``: induction, the tile behind the reset synchronizer
       with every input free (no beat shape), 29 s to 39 s. The lemma compares
       ``load_odd`` wherever the load window holds a nonzero code. Before
       the first map beat the window is all zeros, so either parity loads
       the same codes. ``load_odd`` stuck at 0 is refused
       (``tile_load_odd_stuck0``).
   * - window A's gate 5 clocked on every beat (default draw of the tile)
     - proven
     - ``tile_work_gate5``: induction in ``lmm_tile_beat_env``, 13 s to
       19 s. The lemma compares positions 20 to 23 of window A in a cycle
       with a beat in stage 4 of group 2 or a shift without a swap, the only
       cycles that read them. Without the beat shape the induction does not
       close (``tile_work_gate5_any_beats``). The earlier attempt with the
       tile behind the sequencer and the feeders, by ABC's ``dprove``, gave
       no answer in 32 minutes, and its environment was removed.
   * - ``end_s5`` or the group 3 shadow gate ignoring the stall (default
       draw of the tile)
     - caught by ``lmm_tile_tb``
     - Sign-off's tile check now counts both caught by ``+test=stalls``.
       No stall of the top begins at a pass end or a drain, so the top's
       bench passes them (read from the RTL, not proven), and at a release
       they count as survivors.
   * - the fit unit's ``negative`` with its state match inverted (top,
       seed 3)
     - proven
     - ``fit_negative``: equivalence checker, mode reset, ``lmm_fit``
       alone, 3 s. The mutant loads the sign in every state but the
       magnitude step, and the divider's last step has loaded the same
       sign before the sign step reads it.
   * - an engine's ``shadow_load`` input stuck at 0 or inverted (tile,
       seed 3)
     - caught by ``lmm_tile_tb``
     - Sign-off's tile check counts both caught by ``+test=stalls
       +seed=1``. Planted in engine 0 of group 2
       (``tile_engine_shadow_load_stuck0`` and
       ``tile_engine_shadow_load_inverted``), each fails the bench at seeds
       1 to 3 in ``make mutant-benches``.
   * - group 2's shadow gate always open; ``cost_valid`` loading during a
       stall (tile, seed 3)
     - caught by ``lmm_tile_tb``
     - Sign-off's tile check counts both caught by ``+test=stalls
       +seed=1``. ``tile_cost_valid_in_stall`` is planted in ``make
       mutant-benches``.
   * - ``beat_s4`` of groups 1 and 2 and ``map_valid_s3`` never reset
       (tile, seed 3)
     - proven
     - ``tile_beat_s4_group1``, ``tile_beat_s4_group2`` and
       ``tile_map_valid``: induction, the tile behind the reset synchronizer
       with every input free, 8 s to 13 s each. A stale ``beat_s4`` after a
       reset clocks a popcount of the cleared operand and window, which is
       0, into costs of 0, and a stale ``map_valid_s3`` shifts the cleared
       ``map_code_s3`` into a load window of zeros. The lemmas compare the
       register wherever those values are not all zero. Each register stuck
       at 1 instead is refused (``tile_beat_s4_stuck1``,
       ``tile_map_valid_stuck1``).
   * - ``u_min.row`` element 4, bit 1 stuck at 1 (top, seed 3)
     - caught by ``up_neighbours``
     - Only the cost above a winner in tile 0 of passes 1 to 5 reads the
       row, and setting bit 1 of it changes the fit only where the
       quotient crosses an integer, which none of the earlier segments'
       searches does. The ``up_neighbours`` segment has five such searches,
       one a pass. Planted by hand in a copy of the RTL
       (``min_row4_bit1_stuck1``), the mutant fails all five results of
       ``+test=up_neighbours`` at seeds 1 to 3 in ``make
       mutant-benches``, and sign-off's check with ``--seed 3`` counts it
       caught by that run.
   * - ``east_idle`` ignoring ``min_busy`` (top, seed 3)
     - proven
     - ``fit_east_idle``: induction in ``lmm_east_env``, without its
       spacing of the streams, 2 s to 3 s. The invariant counts a searched
       order in the fit unit's queue for each search that waits for its
       costs, for the one whose costs are on their way and for the one in
       the fit unit, so that the minimum unit is busy only with an order
       queued and the mutant changes no register. With every cost free
       instead (``fit_east_idle_any_costs``) the induction does not close,
       and ABC's ``dprove`` finds a difference in 5 cycles. ``dprove``, on
       an earlier form of the environment without the invariants, gave no
       answer in 490 s.
   * - ``u_feeder.patch_read_sram[0]`` stuck at 1 (top, seed 3)
     - proven
     - ``feeder_patch_read_sram``: ``prove_banks.sh`` in
       ``lmm_feeder_bank_env``, 2 s to 3 s. With the register stuck, the
       capture register of bank 0 loads the bank's output in every cycle
       without a stall. The output changes only on a read, so the register
       holds the word of the last read, as the RTL's does from its first
       capture on. The invariant states that a read in flight always
       reaches the capture register, which holds because no census write
       cancels it. Without the write hold the induction does not close
       (``feeder_patch_read_sram_any_writes``).
   * - the capture register of patch bank 1 never reset (top, seed 3)
     - proven
     - ``feeder_patch_capture1``: ``prove_banks.sh`` in
       ``lmm_feeder_bank_env``, 2 s to 3 s. The broadcast register reads a
       bank's capture register only with a beat of that bank in stage 1,
       and the read of that beat has loaded it. The lemma compares the
       register from its first capture after the reset. Without the write
       hold, a census write that cancels a read in flight leaves the beat
       to broadcast the stale register, and the induction does not close
       (``feeder_patch_capture1_any_writes``).
   * - the sequencer's ``follow_point`` ignoring ``running`` and
       ``preload`` (top, seed 3)
     - proven
     - ``sequencer_follow_point``: equivalence checker, mode reset,
       ``lmm_sequencer`` alone, 1 s. While the sequencer is not
       running it stands in pass 0 or in slot 15 of pass 5, and the preload
       slot lies in pass 0, so the terms ``running`` and ``!preload`` never
       decide the follow point. ``follow_point`` ignoring ``last_pass``
       instead is refused (``sequencer_follow_point_any_pass``).
   * - the minimum unit's ``best_up`` written whenever the cost in stage 1
       would be taken, in a stall or without a valid cost too (top, seed 3)
     - proven
     - ``min_best_up``: induction in ``lmm_min_record_env``, 1 s to 2 s. In a
       stall the mutant writes the neighbor above that the RTL writes when
       the stall ends, and stage 1 without a valid cost holds one that has
       been compared, which takes nothing. The lemma compares ``best_up``
       except while a valid cost in stage 1 is to be taken, and the
       invariants state that no record waits then. ``best_up`` written on
       every advance instead is refused (``min_best_up_every_advance``).
       The equivalence checker, on an earlier form of the environment
       without the reset synchronizer and the lemmas, gave no answer in
       225 s of a 300 s budget.
   * - the feeders' ``map_odd_s0`` loading during a stall (top, seed 3);
       the sequencer's ``rd_map_odd`` loading during a stall (top, seed 2)
     - proven
     - ``feeder_map_odd_s0`` and ``sequencer_rd_map_odd``: equivalence
       checker, mode reset, in ``lmm_map_command_env``, 30 s to 32 s and
       48 s to 104 s, comparing the feeders' tile ports and every other
       output of the sequencer. Both registers take the next map command's
       x0 bit during a stall instead of holding the current one. A tile
       port loads the bit only with a valid map beat, and a valid command
       is followed by one of another x0 parity only at the step into slot
       15 of pass 5, where the map reads change to the following search.
       The environment lets no stall begin in the last pass. Without that
       hold (``feeder_map_odd_s0_any_results`` and
       ``sequencer_rd_map_odd_any_results``) the checker finds a
       difference at ``map_odd[0]`` in 27 s to 32 s. ABC's ``dprove`` on
       the same environment proved both mutants too (67 s and 20 s) and,
       without the hold, found the difference in frame 1,065. Slot 15 of
       pass 5 begins 1,056 cycles after a search starts (11 cycles a slot
       at 27 engines), so that is about the first cycle in which the
       difference can show. Planted by hand
       (``feeder_map_odd_s0_in_stall`` and
       ``sequencer_rd_map_odd_in_stall``), both pass ``workload``,
       ``backpressure`` (seeds 1 and 2), ``phases`` (seeds 1 to 3),
       ``beat_landings``, ``up_neighbours``, ``search``, ``frames``,
       ``sequencing``, ``core_reset`` and ``reset_sweep`` (seed 1) in the
       simulator. No stall of the top begins in the last pass, so no test
       of the top can catch them.
   * - the feeders' ``map_phase_sram`` loading during a stall (top, seed 3)
     - caught by ``beat_landings``
     - During a stall the register takes the row phase of the map command
       in stage 0, so a stall that begins with the last map beat of a row
       slot in the banks' stage and the first beat of the next slot in
       stage 0 sends each tile that last beat, codes 40 to 43, from another
       tile's row. Landings 7 and -4 of ``beat_landings`` are those stalls.
       Planted by hand in a copy of the RTL
       (``feeder_map_phase_sram_in_stall``), the mutant fails six results
       at seeds 1 to 3 in ``make mutant-benches``, the winners at dx 24 to
       26 of both landings. Sign-off's check with ``--seed 3`` counts it
       caught by ``beat_landings``.
   * - ``beat_s4`` of group 1 in ``u_tile0`` set to 1 in a stall (top,
       seed 3)
     - caught by ``beat_landings``
     - Sign-off's mutant sets the hold value of ``beat_s4`` to 1, so that a
       stall with stage 4 empty gives group 1 an extra beat when it ends,
       which adds a count to every cost of the group. Earlier entries of
       this plan took it for ``beat_s4`` loading during a stall. It shows
       only where the extra beat falls inside a pass, between two row
       slots' beats, for winners in group 1 or beside it. Planted by hand in
       ``u_tile0`` alone (``tile0_beat_s4_group1_high_in_stall``), it fails
       landing 9 of ``beat_landings`` for the winners at dx 8 and 12 at
       seeds 1 to 3 in ``make mutant-benches``, and passes ``phases`` at
       seeds 1 to 3. ``beat_s4`` loading during a stall instead
       (``tile0_beat_s4_group1_in_stall``) fails landing 8 for the winners
       at dx 10 and 14 at the same seeds, and ``phases`` at seed 3.
       Sign-off's check with ``--seed 3`` counts sign-off's mutant caught by
       ``beat_landings``.
   * - window A's position 23 (``g_work[5].g_code[3]``) never reset
       (tile, seed 2)
     - proven
     - ``tile_work_code23``: induction in ``lmm_tile_beat_env``, 15 s to
       18 s, with
       the lemma of ``tile_work_gate5``. The first beat after a reset is a
       swap, which reloads the position before any engine reads it. Without
       the beat shape the induction does not close
       (``tile_work_code23_any_beats``).
   * - load window ``g_load[7]`` never reset (tile, seed 2)
     - proven
     - ``tile_load7``: induction in ``lmm_tile_row_env``, 33 s to 41 s.
       The stale block moves one block east with each map beat and leaves
       the window after 8, and the first swap after a reset follows the 11
       map beats of the preload slot. The lemmas compare every block but
       the one that the stale codes have reached. Without the row shape the
       induction does not close (``tile_load7_any_rows``).
   * - ``drain_first`` loading during a stall (tile, seed 2)
     - proven
     - ``tile_drain_first``: induction in ``lmm_tile_pass_env``, 5 s to
       6 s. The mutant loads the pass's search flag while the pass's last
       beat waits in stage 3 in a stall, and the RTL loads the same flag
       when the stall ends. The flag is read only in the first cycle of a
       drain, which begins 4 cycles after a pass end enters stage 3, so no
       drain begins while a pass end waits there. The lemma compares
       ``drain_first`` except while a pass end waits in stage 3. Without
       the spacing of the pass ends the induction does not close
       (``tile_drain_first_any_passes``).
   * - the enable of ``drain_last`` inverted (tile, seed 2)
     - caught by ``lmm_tile_tb``
     - Sign-off's seed 2 draw of the tile counts it caught by
       ``+test=stalls +seed=1``.
   * - ``u_tile2``'s load-window gate 1 clocked without ``map_valid_s3``
       (top, seed 2)
     - proven
     - ``tile_load_gate1``: induction in ``lmm_tile_row_env``, 5 s to 6 s,
       on one tile. Block 1 of the load window shifts in every cycle
       without a stall, so after a cycle without a map beat it holds the
       codes of block 2 early. The next map beat loads it again and the one
       after reloads block 0, and each swap follows 11 map beats in a row.
       The lemmas compare blocks 1 and 0 after one and two map beats in a
       row. Without the row shape the induction does not close
       (``tile_load_gate1_any_rows``).
   * - ``u_feeder.patch_read_s0`` (bank 0) never reset (top, seed 2)
     - proven
     - ``feeder_patch_read_s0``: ``prove_banks.sh`` in
       ``lmm_feeder_bank_env`` without the write hold, 2 s to 3 s. The
       first edge of a reset clears the register, since the sequencer's
       read command is 0 then, so the mutant differs only by a read of the
       bank during the reset. The bank's output that this read changes is
       captured only after a later read. The lemmas compare the register
       and the bank pins after the reset and the bank's output from its
       first read after the reset. Without the command hold in the reset
       the proof finds a difference from reset
       (``feeder_patch_read_s0_running``).
   * - the job FIFO's read synchronizer stage 1 never reset (top, seed 2)
     - proven
     - ``job_fifo_read_sync`` (functional mode, any pulse of ``rst_n``) and
       ``job_fifo_read_sync_test_mode`` (either mode, pulses that span a
       ``pclk`` edge at least): ABC's ``dprove`` in
       ``lmm_job_fifo_reset_env``, 9 s to 12 s each. The stage's reset holds
       for at least two ``pclk`` edges through its synchronizer, or in test
       mode for the whole pulse, and on each of those edges the stage
       samples the read pointer, which the core reset clears and which
       cannot move before a job is written. The mutant is planted through a
       parameter of the synchronizer that only ``u_read_sync`` sets. With
       pulses that no ``pclk`` edge meets in test mode, shorter than the
       specification allows (``job_fifo_read_sync_short``), ``dprove``
       finds a difference in 2 cycles.
   * - ``u_min.in_first`` set to 0 in a stall (top, seed 2); the same
       register loading during a stall
     - proven
     - ``min_in_first_low_stall`` for sign-off's mutant, which sets the
       hold value of ``in_first`` to 0, and ``min_in_first_stall`` for the
       register loading the tile's flag during a stall, as earlier entries
       of this plan read the survivor: induction in ``lmm_east_env``, 3 s
       to 4 s each. The first differs only where a stall holds a first cost
       in the input register, and the second only where a stall begins in
       the cycle after the tile raises or drops ``cost_first``, which the
       tile changes only in cycles without a stall. The lemma of the second
       compares ``in_first`` outside a stall. The invariants state that in
       a stall the RTL's copy and the tile's flag are both 0, and bound the
       cycles without a stall from a search's last cost to the fit unit's
       writes of its result and of the unsearched results behind it, and
       from the order that the next search waits for to the writes of the
       unsearched results ahead of it, below GAP and LEAD, so that no stall
       begins near a first cost. Without the spacing of the streams (LEAD
       and GAP of 0, ``min_in_first_low_stall_no_gap`` and
       ``min_in_first_stall_no_gap``) neither induction closes.
       ``dprove``, on an earlier form of the environment with LEAD and GAP
       of 32 and without the invariants, gave no answer in 500 s on the
       second.

Release 1.2: SHARPNESS
----------------------

Release 1.2's bench, model and case generator are patches in ``eco/``, which
make applies to a copy of the sources with the RTL patch, and sign-off runs
the patched bench on the ECO top (``designs/lmm_top_eco.json``, the same 12
runs). The bench was written from the specification's Sharpness section,
apart from the RTL change.

* Every result is compared bit-exactly with the model, bits 15:8 included,
  in every run. On loading a segment, the bench checks that each mask
  compares bit 7, and compares ``SHARPNESS`` wherever it compares ``COST``.
  A result searched against a partly written map leaves ``SHARPNESS`` out,
  as it does the other search fields.
* Each result must also have bit 7 at 0, bits 55:8 at 0 without a search,
  ``SHARPNESS`` at 0 on both search edges and above 0 elsewhere. Each run
  prints how many results had ``SHARPNESS`` checked nonzero, checked zero
  and masked.
* The ``sharpness`` segment ends the ``search`` run, once with
  ``result_ready`` high and once with random backpressure and stream gaps.
  Its 31 jobs reach each branch: both axes inside with either smaller,
  each axis on each of its edges, both on edges, a plateau on each axis and
  on both right after a job whose curvatures exceed 255, a curvature of 1,
  saturation from a carry and from each neighbour's high bits, and results
  with ``FRAME_ERROR`` and ``ORIGIN_ERROR`` right after searched ones. The
  generator stops if a branch is not reached.

Planted in copies of the patched fit unit, each of these failed the bench in
the simulator and in Verilator: the axes' selection swapped (``search``),
the force to 0 without a search removed (``backpressure``, ``search``,
``frames``, ``sequencing``, ``apb_reset``, ``reset_sweep``), saturation
removed (all 12 runs), the larger curvature taken (``search``), the carry
of the across-track sum ignored (``search``), the high bits of a
neighbour difference ignored (``search``, or ``search`` and ``phases``),
and the zero on both edges removed (``search`` and ``phases``). Release
1.1's RTL fails with 76 errors. Most of these faults show only in
``search``, since natural terrain gives curvatures in the thousands, which
read 255. In R13, sign-off's default draw of the ECO top caught 28 of 30
mutants and 18 of 20 in control logic. Its four survivors are four of the
five that the same draw leaves in release 1.1's top (the drain count, an
engine's cost reset, the fit's divisor load and the map read register's
reset), each proven in the table above.

Release 1.4: the 150 MHz grade
------------------------------

Release 1.4 changes the 150 MHz grade's RTL to lower its power (the
specification's section Power recovery of release 1.4). The change is a
patch that make applies to a copy of the sources, as release 1.2's are. The
testbench, the tile's bench and the model do not change. Each level's copy
generates its cases again with its own model and runs the model's
self-test. The grade's levels run these sources and benches, with ``clk`` at
6.666 ns against ``pclk``'s 20 ns.

.. list-table:: Sources and benches of the 150 MHz grade
   :header-rows: 1

   * - Level
     - Sources
     - Benches
   * - ``lmm_tile_150``
     - The frozen RTL with the grade's tile patch.
     - The top's testbench through ``u_tile0``, the same 12 runs as
       ``lmm_top``, and ``lmm_tile_tb`` (``+test=stalls +seed=1``) as an
       extra bench.
   * - ``lmm_top_150``
     - The frozen RTL with release 1.2's patch, then the grade's tile patch
       and its top patch.
     - Release 1.2's patched testbench, the same 12 runs.

CI (``make test``) runs sign-off's lock, design, bench, coverage and mutant
checks on both grade levels, each in its own folder, as on the levels of
the 133 MHz grade. Up to release 1.3.1 the grade's levels ran their bench
alone in CI, since their RTL was that of the 133 MHz grade. The grade's
whole sign-off runs the rest, the bench on the synthesized and the final
netlists included.

The grade's patches add five assertions. They run in every simulation of
these benches on the RTL, and so in sign-off's bench, coverage and mutant
checks. A netlist holds no assertion, so the netlist runs check the results
alone. The tile's two run in every tile at both grade levels, and the east
band's three in ``lmm_top_150``.

.. list-table:: Assertions of the 150 MHz grade
   :header-rows: 1

   * - Assertion
     - What it checks
   * - ``input_rule_swap`` (tile)
     - A swap in the tile's input register comes with the load beat counter
       at its first group, after the last beat of a row load since the
       swap before or since the reset.
   * - ``input_rule_patch_beats`` (tile)
     - A patch beat without a swap follows a swap, at most seven beats
       after it.
   * - ``result_taken_once`` (result queue)
     - After a result leaves the result port, the output register holds
       the next word in order (from the second entry, or the fit unit's
       write) or none.
   * - ``result_count_kept`` (result queue)
     - After a result leaves the result port, the output register and the
       second entry hold one word fewer than before, plus the word that
       the fit unit wrote in that cycle, if any.
   * - ``result_written_once`` (fit unit)
     - The fit unit's result valid falls in the cycle after the result
       queue takes the result, so each result is written once.

``make grade-rtl-bad``, which CI runs as well, runs two bad inputs and
fails unless each is refused by its assertion. The first is a copy of the grade top's sources
whose result queue's clock gates also take ``stall``, which holds the
backpressure stall and presents a result word again, as row G1 of the
*Design review* describes. Sign-off's bench check runs the testbench on it
with a design description of its own and must fail on
``result_taken_once``. The second is a copy of ``lmm_tile_tb`` that leaves
out map beat 5 of the row that slot 2 of the first pass loads, so that the
next swap finds the beat counter one group short. The simulator runs it on
the grade's tile (``+test=stalls +seed=1``, at 6.666 ns), and it must fail
on ``input_rule_swap``.

The tile's assertions check the rule where it matters to the load window,
and leave two of its parts to the feeders' schedule. A swap that comes in a
cycle without the first map beat of the next row load, with that beat
later, passes, and so does a whole row load of S more beats before a swap,
which overwrites the row that the load window holds.

The locked benches cannot change, so the mutant checks' bars must hold
with them alone at a release. A mutant of a power-saving enable that
changes no output is left to sign-off's own proof, and each survivor is
listed with its analysis.

Sign-off's draw of the grade's top leaves five survivors of 30 (25
caught, one under the bar of 26). Two are release 1.3.1's: a bit of
``u_tile1.drain_count``'s load constant and an engine's cost never reset,
proven above on the frozen RTL's tile (``tile_drain``,
``tile_engine_cost``). Their environments read signals of the tile that
the grade's tile patch changes, and do not elaborate with the grade's
sources, so neither is proven on the grade.
The three new ones are proven on the grade top's patched sources with
their clock gates (``make grade-mutant-proofs``), and ``make
grade-mutant-proofs-bad`` runs each script on a case that it must refuse:

.. list-table:: Survivors of the grade's top
   :header-rows: 1

   * - Mutant
     - Status
     - Evidence
   * - ``u_min.in_first`` never reset
     - proven
     - ``grade_min_in_first``: equivalence checker, mode reset,
       ``lmm_min`` alone with ``scan_en`` at 0, 14 s.
   * - ``u_min.best_pass`` never reset
     - proven in an environment
     - ``grade_min_best_pass``: induction in ``lmm_min_grade_env``, 2 s,
       whose cost stream gives the first flag to the first cost after a
       reset and after each search's last cost, as the schedule does. Until
       the unit takes a cost, the best tile is 0, so no cost is earlier, and
       no neighbour below or record waits. With the first flag free, the
       same induction does not close (``grade_min_best_pass_any_first``).
   * - ``u_result_queue.result_data`` never reset
     - proven where the port's receiver reads it
     - ``grade_result_data``: equivalence checker, mode reset, the result
       queue with its word compared only while ``result_valid`` is 1, 1 s.
       At the port itself the equivalence checker finds a difference
       (``grade_result_data_port``): after a reset the old word shows while
       ``result_valid`` is 0, which the interface leaves undefined and the
       locked bench does not compare.

Sign-off's own proof gives up on each of them within its fixed time, so
its mutant check still counts all five as survivors.

On commit d430981, ``make grade-mutant-proofs grade-mutant-proofs-bad``
passed in 25 s, and ``make mutant-proofs mutant-proofs-bad``, whose
scripts now take the RTL from ``PROOF_RTL_DIR`` (the frozen RTL by
default), passed in full in 1,186 s: every proof held and every differing
mutant was refused.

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
  proven, but for its part in the east band: the invariants of
  ``lmm_east_env`` state that, with the cost streams spaced as it assumes,
  the fit unit writes no result while a search's costs are on their way
  (see Surviving mutants). ``lmm_tile_tb`` stalls the tile in every phase
  of its schedule, and sign-off's tile configuration runs it, but no bench
  stalls the other units outside the early phases.
* The directed rounds of ``phases`` and ``beat_landings`` time their stalls
  with latencies that were measured on the RTL with a probe, not taken from
  the specification (the constants above ``test_first_beat_stalls``). The
  bench checks the cycle in which each patch's last beat is taken, but it
  cannot see where a stall lands, so a change of the fit unit's or the
  feeders' latency would move the landings without a failure. Sign-off's
  mutant check would then show the first-beat mutants surviving again.
* The bench's random draws are the same in the simulator and in Verilator
  since each clock-edge process has a generator of its own. Before that
  change the ``backpressure`` runs drew different sequences in the two
  simulators for the same seed.
* Every bench instantiates the design at E = 27. The grade's feeder leaves
  out the second word of a row load's last beat for an even x0, which no
  engine compares where E is not a multiple of 4. At E = 24, 28, 32 or 36
  the last engine would compare a code of that word, and no bench runs
  there.
