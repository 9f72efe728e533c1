Equivalence of the final netlists
=================================

Sign-off's RTL group of run S5 proved the tile equal to its RTL except for
162 of 9,991 compare points. Its report says of them: "not a full proof: 162
of 9991 compare points rest on 20000 random cycles". They are the six
popcount registers of each of the 27 engines
(``g_group[G].g_engine[E].u_engine.pop[0]`` to ``pop[5]``). This record
describes the project's own check, ``make equiv-final``, which proves each
level's final netlist equal to its RTL with the equivalence checker, and
what it leaves unproven.

What you run
------------

``make equiv-final`` is part of ``make checks``, so ``make signoff`` runs it
after both sign-off runs. It reads ``final.v`` of each level, the netlist
that sign-off reads, and the RTL as the level's file list in ``designs/``
names it. It runs three proofs, one after the other, and each prints one
line with its count of proven compare points. ``make equiv-final-bad`` runs
the bad cases below and is part of ``make checks-bad``.

.. list-table::
   :header-rows: 1

   * - Proof
     - Level
     - What it claims
   * - ``equiv_final_lmm_tile``
     - tile
     - At the ports. Every start state of the netlist behaves as some start
       state of the RTL, at all 16 outputs and on every cycle. The guard
       against pulses on clocks and resets that the RTL lacks is on.
   * - ``equiv_final_lmm_tile_registers``
     - tile
     - Register by register. The 3,365 registers of the netlist pair one to
       one with those of the RTL, and each pair's data, clock and reset are
       equal from the first cycle. The guard against pulses is off.
   * - ``equiv_final_lmm_top``
     - top
     - At the ports. As for the tile, at the 102 outputs and at the 2,824
       input pins of the four tiles and ten SRAMs, which are black boxes.
       The guard against pulses is off, since the top has two clocks.

All three hold ``scan_en`` at 0, and the top also holds ``test_mode`` at 0.
The scan outputs (``scan_out``, five bits at the tile and 32 at the top) are
taken off the reference and off a copy of the netlist, since the RTL ties
them to 0. The top's reference holds 25 multiplexers, written from case statements,
whose value is undefined when no case matches. Each proof requires the
netlist to agree whatever such a value holds, so an undefined value is never
taken as a free pass.

The final netlists
------------------

The fill cells have no logic. The checker drops them, and the counts that
it drops equal the fill cells in each netlist (23,867 in the tile and
75,890 in the top). Antenna diodes only load a net. The checker lets them
off, again in equal counts (162 and 83). The tie cells, the clock trees, the
repair and hold buffers, the scan flops with their chains and the top's
fanout buffer of the ECO are logic that every proof reads.

Figures
-------

These figures come from ``make equiv-final`` and ``make equiv-final-bad``
with ``BUILD`` set to a copy of the build of run S5 (commit 78ce778), with
four threads for each proof. Other jobs kept the machine's load average near
12 of its 15 cores during the run.

.. list-table::
   :header-rows: 1

   * - Proof
     - Compare points proven
     - Outputs
     - Macro and tile pins
     - Register words
     - Registers
     - Proof (s)
     - Step (s)
     - Peak memory (MB)
   * - tile at the ports
     - 136 of 136
     - 16
     - 0
     - 120
     - 3,365
     - 8.2
     - 9
     - 347
   * - tile register by register
     - 136 of 136
     - 16
     - 0
     - 120
     - 3,365
     - 9.2
     - 10
     - 467
   * - top at the ports
     - 2,983 of 2,983
     - 102
     - 2,824
     - 57
     - 6,247
     - 1.9
     - 3
     - 242

The checker counts a register word as one compare point, and its 120 words
in the tile hold the 3,325 flip-flops and the 40 latches of the clock gates.
The top's 57 words hold 6,228 flip-flops and 19 latches. Step is the time
that make gave for the whole step, the reference netlist included. The
three proofs took 22 s together, far below the limit of 15 minutes for each
level.

Each proof has the checker's own budget of 900 s, and the step a time-out of
1,000 s (``EQUIV_FINAL_BUDGET`` and ``EQUIV_FINAL_TIMEOUT``). A proof that
ends without an answer fails, as does one that the time-out stops. With the
budget set to 1 s, the tile's proof ended without an answer and
``make equiv-final`` failed with "no answer for lmm_tile, which is no pass".
With the time-out set to 4 s, the step was stopped and failed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off's RTL group, run S5
     - ``make equiv-final`` on the build of run S5
   * - tile
     - 9,829 of 9,991 compare points proven, 162 popcount registers on
       64 random runs of 20,000 cycles
     - at the ports and register by register, all compare points proven,
       the 162 popcount registers among the 3,365 paired registers
   * - top
     - 6,228 registers, 102 outputs and 2,824 macro inputs proven
     - at the ports, 102 outputs and 2,824 macro and tile pins proven, and
       the tile's own proofs

Bad cases
---------

``tests/cases/equiv_final/make_bad.py`` walks back from the data input of
engine 2 of group 1's ``pop[3]`` register to the first gate two levels deep
that it can swap without a change of pins. On the build of run S5 that was
``_19808_``, an AND-OR-invert gate, which became an OR-AND-invert gate. Both
tile proofs refused the changed tile. Each found a difference at
``cost_data[3]`` in a trace of 33 steps.

``tests/cases/equiv_final/make_bad_top.py`` turns the top's fanout buffer of
the ECO (``fanout_split24315``, a buffer of the core reset tree) into an
inverter. The top's proof refused it, with a difference at the tile pin
``u_tile2.map_code[85]`` in a trace of one step. On R11's top, whose ECO
split no net, the script found no such buffer and the bad case stopped
before its proof; it now takes the buffer that drives ``result_data[0]``
there (``hold23875``), and the top's proof refused that inverter too:

.. code-block:: none

   make_bad_top: hold23875 is now sg13g2_inv_1 in place of sg13g2_buf_1
   equiv: FAIL, lmm_top netlist differs from the RTL (exit 1, see .../equiv_final_bad/work_top/run.log)
   checks: equiv_final_bad_top passed, the check refused the bad input

The three bad proofs took 12, 9 and 4 s. They are checks of the project's,
seen to fail on a bad input, and they need the folder's name,
``equiv_final``, among the folders that ``make cases-check`` leaves out.

What is not proven
------------------

* Scan mode. Every proof holds ``scan_en`` at 0 (and ``test_mode`` at 0 at
  the top), and the scan outputs are not compared. Shifting is left to the
  scan shift check (``make scan-shift``), which was not run for this
  record.
* Pulses on clocks and resets. Only the tile's proof at the ports keeps the
  guard against pulses that the RTL lacks, and it is a best-effort guard
  with no crossing analysis. The tile's register proof turns it off, since
  the scan data pins of the netlist's flops read registers that have no
  such reader in the RTL. The top turns it off, since it has two clocks.
* The top register by register. The top's registers are proven only through
  its outputs and the tile and SRAM pins. A register proof of the top ended
  without an answer. Its first unpaired register was ``core_idle``, which
  resets to 1 and which the netlist stores inverted in a flop that resets to
  0. The mode that allows inverted registers needs resets that come from one
  input or one synchronizer, and the top's core resets pass the ``test_mode``
  multiplexers of its reset synchronizers.
* The tile inside the top. The top's proof treats the four tiles as black
  boxes. The tile's own proofs cover the tile's final netlist, and this check
  does not compare that netlist with the tile views that the top was built
  from.
* The synthesis stages of the top. The checker takes synthesis's stages as
  guidance for the search and believes nothing in them. It could not read the
  top's stages, which instantiate the tile that the proof takes as a black
  box, so the top's proof ran without them.
* The cells' function. Every proof reads each cell's function from the slow
  corner's Liberty file. That the layout matches the netlist is sign-off's
  LVS.
