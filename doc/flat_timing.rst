Flat timing into each tile
==========================

Sign-off times each level on its own, and the top sees each tile only
through the tile's timing views. A path from a feeder-column register to a
register inside a tile is therefore checked in two halves, each against the
tile port budgets of the specification. The flat timing check times such
paths whole: it links the top's netlist with the tile's netlist in each of
``u_tile0`` to ``u_tile3`` and reports, for every tile, the worst setup and
hold slack of the stall, broadcast and map paths at the slow and the fast
corner.

How the check runs
------------------

Each corner runs in a session of its own. A session reads the kit's Liberty
files of its corner, the final netlists of both levels, the top's
constraints in the functional mode with propagated clocks, and the
parasitics that sign-off extracted for each level at that corner. The
tile's parasitics are read once for each instance. The constraints carry the
clock uncertainty and the 5% on-chip variation derate, so the slack below
includes both.

A session fails when any of the following holds:

* more than 1% of the drivers have no parasitics, which points to the wrong
  SPEF;
* a tile lacks one of the ports of a group, or a group has no path;
* a worst setup or hold slack of a group is not positive;
* at the slow corner, a flop or SRAM clock pin has no clock arrival, or the
  insertion delay to any of them exceeds the specification's cap of
  5.1 ns;
* a constraint file limits the clock-path slew, which the check does not
  measure.

A session also prints the worst paths into and out of the tiles, the clock
arrival at the first cells inside each tile's clock pin and the skew at the
port registers, without judging them. It writes its figures, one line each,
into a figures file, and ends the file with its verdict.

A final step joins the figures files of both corners into the table below.
It fails when a tile, group, kind or corner has no figure (no path found, a
missing figures file, or a session that stopped early), when a line of a
figures file cannot be read, when a session did not pass, or when any slack
is not positive.

Port groups
-----------

The groups are defined by the tile's port names, as the interface
description lists them (section lmm_tile ports). The stages are those of
the specification (section Pipeline).

.. list-table::
   :header-rows: 1

   * - Group
     - Tile ports
     - Driven from
   * - stall
     - ``stall``
     - The tile's copy of the stall register in the sequencer. The tile does
       not register it again, so its paths end at the tile's clock gates and
       register enables.
   * - broadcast
     - ``patch_valid``, ``patch_code[47:0]``, ``patch_swap``,
       ``patch_pass_start``, ``patch_pass_end``, ``patch_search_start``,
       ``patch_search_end``
     - The broadcast registers in the feeder column (stage 2 of the patch
       path), which feed all four tiles.
   * - map
     - ``map_valid``, ``map_odd``, ``map_code[95:0]``
     - The tile's rotator registers in the feeder column (stage 2 of the map
       path).

Running the check
-----------------

Run ``make flat-timing``. ``BUILD`` names the build folder that holds the
final layouts and the sign-off parasitics, and ``CHECKS_DIR`` the folder for
the results. Each session logs to ``flat_timing_slow/check.log`` and
``flat_timing_fast/check.log`` and writes ``figures.txt`` beside its log.
The final step writes ``flat_timing_table/table.rst``. In S5 both sessions
and the final step took 6 s in all.

``make flat-timing-bad`` shows that the check fails on bad inputs. Each case
must fail for the reason given.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected failure
   * - A top whose stall into ``u_tile0`` passes 24 delay cells
     - ``u_tile0`` stall setup slack, in the slow session
   * - The fast figures without ``u_tile2``
     - No figure for ``u_tile2`` at the fast corner
   * - No fast figures file
     - No figures of the fast corner
   * - The slow figures cut off before ``u_tile2``
     - The slow session did not finish
   * - A slow figure that is not a number
     - A line that is not understood
   * - A slow map hold slack of -0.012 ns
     - A slack that is not positive

The bad figures are made from the figures of the good run, so the target
runs both sessions first.

Results
-------

The table was written by the final step of the check in run S5, ``make
signoff`` in a fresh clone of commit 78ce778 (release 1.0), from that run's
final netlists and sign-off parasitics, which the run record Sign-off of
both levels describes (section Release 1.0 (S5)). Slack is in ns, in the
functional mode.

+---------+-----------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| Tile    | Stall setup     | Stall hold      | Broadcast setup | Broadcast hold  | Map setup       | Map hold        |
|         +--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
|         | Slow   | Fast   | Slow   | Fast   | Slow   | Fast   | Slow   | Fast   | Slow   | Fast   | Slow   | Fast   |
+=========+========+========+========+========+========+========+========+========+========+========+========+========+
| u_tile0 | 3.183  | 5.747  | 1.330  | 0.427  | 2.998  | 5.824  | 1.517  | 0.451  | 4.852  | 6.395  | 0.746  | 0.221  |
+---------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| u_tile1 | 3.529  | 5.862  | 1.017  | 0.324  | 3.311  | 5.882  | 1.095  | 0.300  | 5.403  | 6.574  | 0.551  | 0.151  |
+---------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| u_tile2 | 3.542  | 5.884  | 1.020  | 0.312  | 3.910  | 6.106  | 1.246  | 0.381  | 5.255  | 6.495  | 0.666  | 0.182  |
+---------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+
| u_tile3 | 3.149  | 5.752  | 1.374  | 0.430  | 3.375  | 5.880  | 1.695  | 0.529  | 4.880  | 6.420  | 0.749  | 0.208  |
+---------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+--------+

Every slack is positive. The smallest is the map hold slack at the fast
corner, 0.151 ns into ``u_tile1``, on the path from the rotator register
``u_feeder.g_rotator[1].code[52]`` to the tile's input register
``map_code_s3[52]``. The insertion delay to every flop and SRAM in the same
session is 1.674 to 2.229 ns at the slow corner.

What the check leaves out
-------------------------

* The shift mode is not timed flat. Sign-off times it at each level.
* The typical corner is not run.
* Paths into the tiles through ``rst_n``, ``scan_en`` and ``scan_in``, and
  out of the tiles through ``cost_*`` and ``scan_out``, are not judged, and
  only the worst of them are printed. Sign-off judges them in two halves at
  each level.
* The insertion delay is measured at the slow corner only.
* No constraint limits the clock-path slew, so the check does not measure
  it. It fails when a constraint adds such a limit.
