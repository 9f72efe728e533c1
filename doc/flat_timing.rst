Flat timing into each tile
==========================

Sign-off times each level on its own, and the top sees each tile only
through the tile's timing views. A path that crosses a tile's edge is
therefore checked in two halves, each against the tile port budgets of the
specification. The flat timing check times such paths whole. It links the
top's netlist with the tile's netlist in each of ``u_tile0`` to ``u_tile3``
and reports, for every tile and every group of tile ports, the worst setup
and hold slack at the slow and the fast corner, in the functional mode and
while the chains shift. The groups cover every tile port but the clock,
inputs and outputs alike.

How the check runs
------------------

Each corner and mode runs in a session of its own, four sessions in all. A
session reads the kit's Liberty files of its corner, the final netlists of
both levels, the top's constraints and the parasitics that sign-off
extracted for each level at that corner. The tile's parasitics are read once
for each instance. The session also reads the nets of both levels' final
layouts, to tell which nets have a wire. The constraints select their
mode from the variable ``SIGNOFF_MODE``, which the session sets as
sign-off's timing sessions do, both as a Tcl and as an environment
variable. As there, the clocks are
propagated, the analysis is on-chip variation and the recovery, removal and
clock-gating checks are on. The constraints carry the clock uncertainty and
the 5% on-chip variation derate, so the slack below includes both.

For the reset group, the setup row is the recovery check and the hold row
the removal check at the tile's flops.

A net without parasitics would be timed with no wire delay, so every net
with a load or a wire needs them. A net that has neither a load nor a wire
has nothing to extract. The session names each such net, with its driver
and the reason, and leaves it out. The timer takes a driver as annotated
when either level's SPEF gives its net parasitics, so its report misses a
net that crosses a tile's edge and lacks one level's part. The session
therefore also matches every net of the top and of each tile with the
section of that level's SPEF, pin by pin. A tile's net is looked up in the
tile's layout by its name inside the tile.

A session fails when any of the following holds:

* a net with a load or a wire has no parasitics, or a driver has some loads
  without them, as the timer's parasitic annotation report lists them;
* a net of either level with a load or a wire has no section in its own
  level's SPEF, or a section whose pins differ from the pins that the
  netlist connects to the net at that level;
* a line of the annotation report cannot be read, a count in it does not
  match its list, or a layout or SPEF has no net section;
* a tile port other than ``clk`` is in no group, or a tile lacks one of the
  ports of a group;
* a group has no path, unless it is listed below as held constant in that
  mode, or a listed group is not constant at every cell pin on the tile's
  side of its ports;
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

A final step joins the figures files of the four sessions into the table
below. It fails when a tile, group, mode, check or corner has no figure (no
path found, a missing figures file, or a session that stopped early), when
a group without paths is not on its own list of constant groups, when a
line of a figures file cannot be read, when a session did not pass, or when
any slack is not positive.

Port groups
-----------

The groups are defined by the tile's port names, as the interface
description lists them (section lmm_tile ports). The stages are those of
the specification (section Pipeline), and the scan chains those of the
interface description (section Scan and test).

.. list-table::
   :header-rows: 1

   * - Group
     - Tile ports
     - Paths
   * - stall
     - ``stall``
     - From the tile's copy of the stall register in the sequencer. The tile
       does not register it again, so its paths end at the tile's clock
       gates and register enables.
   * - broadcast
     - ``patch_valid``, ``patch_code[47:0]``, ``patch_swap``,
       ``patch_pass_start``, ``patch_pass_end``, ``patch_search_start``,
       ``patch_search_end``
     - From the broadcast registers in the feeder column (stage 2 of the
       patch path), which feed all four tiles.
   * - map
     - ``map_valid``, ``map_odd``, ``map_code[95:0]``
     - From the tile's rotator registers in the feeder column (stage 2 of the
       map path).
   * - rst_n
     - ``rst_n``
     - From the last stage of the core reset synchronizer to the reset pins
       of the tile's flops.
   * - scan_en
     - ``scan_en``
     - From the top's ``scan_en`` port to the tile's scan flops and clock
       gates.
   * - scan_in
     - ``scan_in[4:0]``
     - From the top's ``scan_in`` ports of the tile's five chains to the
       first flop of each chain.
   * - cost
     - ``cost_valid``, ``cost_first``, ``cost_last``, ``cost_data[12:0]``
     - From the tile's cost registers to the input registers of the minimum
       unit.
   * - scan_out
     - ``scan_out[4:0]``
     - From the last flop of each of the tile's chains to the top's
       ``scan_out`` ports.

Groups held constant
--------------------

Case analysis in the constraints holds some groups constant, so the timer
finds no path through them. The session lists these groups with their
reason, checks that every cell pin on the tile's side of their ports is
constant, and writes ``constant`` for them. The table does the same. Any
other group without a path fails.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Reason
   * - scan_en
     - func
     - Case analysis holds ``scan_en`` at 0.
   * - scan_en
     - shift
     - Case analysis holds ``scan_en`` at 1.
   * - rst_n
     - shift
     - Case analysis holds ``rst_n`` at 1, and ``test_mode`` passes it
       around the reset synchronizers.

The ECO top of release 1.2 times ``scan_en`` in the shift mode, so its check
reads the ECO's added constraints after the top's and holds ``scan_en``
constant in the functional mode alone. Its ``scan_en`` rows in the shift
mode are timed from the port into each tile's scan flops and clock gates,
and a timed ``scan_en`` path must start at the port. ``TOP_BLOCK``
(``lmm_top`` or ``lmm_top_eco``) selects the layout, and ``FLAT_CONSTRAINTS``
the constraint files and constant groups, which follow ``TOP_BLOCK`` unless
it is given.

Running the check
-----------------

Run ``make flat-timing``. ``BUILD`` names the build folder that holds the
final layouts and the sign-off parasitics, and ``CHECKS_DIR`` the folder for
the results. ``make flat-timing-slow`` and ``make flat-timing-fast`` run the
two sessions of one corner, and ``make flat-timing-slow-shift`` and the
like run one session. Each session logs to
``flat_timing_CORNER_MODE/check.log``, for example
``flat_timing_fast_shift/check.log``, and writes ``figures.txt`` beside its
log. The final step writes ``flat_timing_table/table.rst``.

The script takes its inputs from environment variables, so that another
check can run it on other parasitics. ``TOP_DEF`` and ``TILE_DEF`` name
the final layouts of the two levels, and make sets them from its variables
of the same names, for the fill-timing check's flat sessions too. A
session in which one of them is not set fails. ``MODE selects
``func`` or ``shift`` and is ``func`` when it is not set. On a copy of S5's
build folder, each session took 3 to 5 s, and ``make flat-timing
flat-timing-bad`` took 22 s in all. On the project's build folder with
R15's layouts and R18's grade top, with the parasitics check of every
net, each session took 3 to 9 s (run record Flat timing across each
tile's edge, section Parasitics of every net).

``make flat-timing-bad`` shows that the check fails on bad inputs. Each case
must fail for the reason given.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected failure
   * - A top whose stall into ``u_tile0`` passes 24 delay cells
     - ``u_tile0`` stall setup slack, in the slow session of the functional
       mode
   * - A top whose ``scan_en`` into ``u_tile0`` follows the stall
     - ``u_tile0`` scan_en is not constant, in the fast session of the shift
       mode
   * - The fast figures of the functional mode without ``u_tile2``
     - No figure for ``u_tile2`` at the fast corner
   * - No figures file of the fast corner in the shift mode
     - No figures of that session
   * - The slow figures of the functional mode cut off before ``u_tile2``
     - The session did not finish
   * - A slow figure that is not a number
     - A line that is not understood
   * - A slow map hold slack of -0.012 ns in the functional mode
     - A slack that is not positive
   * - A fast ``scan_out`` hold slack of -0.005 ns in the shift mode
     - A slack that is not positive
   * - A fast ``scan_in`` hold figure marked constant in the shift mode
     - A group without paths that is not listed as constant
   * - On the ECO top, a fast ``scan_en`` setup figure marked constant in
       the shift mode
     - A group without paths that is not listed as constant
   * - The top's slow parasitics without the section of
       ``u_sequencer.stall_tile_q[1]``, the stall net into ``u_tile1``
     - That net has no section in the top's SPEF, in the slow session of the
       functional mode
   * - The tile's slow parasitics without the section of its ``stall`` net
     - ``u_tile0/stall`` to ``u_tile3/stall`` have no section in the tile's
       SPEF, in the slow session of the functional mode

On the ECO top, the case whose ``scan_en`` into ``u_tile0`` follows the
stall fails instead because the path does not start at the ``scan_en``
port.

The bad figures are made from the figures of the good run, so the target
runs the four sessions first. The timer's annotation report passes both
stripped SPEF files, since the other level still gives the net
parasitics, so these two cases show the match of each level's nets with
its own SPEF. The two bad netlists also fail that match, on the nets and
pins that they change, besides the failure given above.

Results
-------

On the ECO top in run R13, the table holds 256 figures, all positive, and
32 groups constant. Its ``scan_en`` rows of the shift mode give, from
``u_tile0`` to ``u_tile3``, setup +1.509, +2.825, +1.203 and +1.414 ns at
slow and hold +1.558, +1.137, +1.636 and +1.587 ns at fast, each worst
setup at the tile's group 2 shadow clock gate. Its other figures differ
from release 1.1's top in R13 by at most 26 ps (``u_tile3`` cost setup at
slow, +4.538 against +4.512 ns), since the patch's routing moved some of
the top's wires.

The table below holds the figures of run R12, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit a54ccd0 (release 1.1)
with an empty build folder, which the run record Sign-off of both levels
describes (section Release 1.1 (R11 and R12)). R11's table, on the same
layouts, is equal. Release 1.0's figures, on S5's layouts, are in the run
record Flat timing across each tile's edge. Slack is in ns.

=======  =========  =====  =====  ========  ========
Tile     Group      Mode   Check  Slow      Fast
=======  =========  =====  =====  ========  ========
u_tile0  stall      func   setup  2.684     5.574
u_tile0  stall      func   hold   1.445     0.456
u_tile0  stall      shift  setup  15.166    18.056
u_tile0  stall      shift  hold   1.445     0.456
u_tile0  broadcast  func   setup  2.898     5.658
u_tile0  broadcast  func   hold   1.750     0.568
u_tile0  broadcast  shift  setup  15.380    18.140
u_tile0  broadcast  shift  hold   1.750     0.568
u_tile0  map        func   setup  4.803     6.376
u_tile0  map        func   hold   0.776     0.258
u_tile0  map        shift  setup  17.285    18.858
u_tile0  map        shift  hold   0.775     0.258
u_tile0  rst_n      func   setup  3.287     5.662
u_tile0  rst_n      func   hold   1.495     0.568
u_tile0  rst_n      shift  setup  constant  constant
u_tile0  rst_n      shift  hold   constant  constant
u_tile0  scan_en    func   setup  constant  constant
u_tile0  scan_en    func   hold   constant  constant
u_tile0  scan_en    shift  setup  constant  constant
u_tile0  scan_en    shift  hold   constant  constant
u_tile0  scan_in    func   setup  1.171     3.134
u_tile0  scan_in    func   hold   1.545     0.552
u_tile0  scan_in    shift  setup  8.653     10.616
u_tile0  scan_in    shift  hold   1.545     0.552
u_tile0  cost       func   setup  2.620     5.473
u_tile0  cost       func   hold   1.192     0.449
u_tile0  cost       shift  setup  15.102    17.956
u_tile0  cost       shift  hold   1.192     0.449
u_tile0  scan_out   func   setup  1.111     3.178
u_tile0  scan_out   func   hold   2.142     0.730
u_tile0  scan_out   shift  setup  8.593     10.660
u_tile0  scan_out   shift  hold   2.142     0.730
u_tile1  stall      func   setup  3.335     5.782
u_tile1  stall      func   hold   0.946     0.298
u_tile1  stall      shift  setup  15.817    18.264
u_tile1  stall      shift  hold   0.947     0.298
u_tile1  broadcast  func   setup  2.915     5.660
u_tile1  broadcast  func   hold   1.447     0.476
u_tile1  broadcast  shift  setup  15.397    18.142
u_tile1  broadcast  shift  hold   1.448     0.476
u_tile1  map        func   setup  5.438     6.584
u_tile1  map        func   hold   0.636     0.216
u_tile1  map        shift  setup  17.920    19.066
u_tile1  map        shift  hold   0.636     0.216
u_tile1  rst_n      func   setup  3.351     5.696
u_tile1  rst_n      func   hold   1.438     0.539
u_tile1  rst_n      shift  setup  constant  constant
u_tile1  rst_n      shift  hold   constant  constant
u_tile1  scan_en    func   setup  constant  constant
u_tile1  scan_en    func   hold   constant  constant
u_tile1  scan_en    shift  setup  constant  constant
u_tile1  scan_en    shift  hold   constant  constant
u_tile1  scan_in    func   setup  1.672     3.293
u_tile1  scan_in    func   hold   1.448     0.537
u_tile1  scan_in    shift  setup  9.154     10.775
u_tile1  scan_in    shift  hold   1.448     0.537
u_tile1  cost       func   setup  5.421     6.581
u_tile1  cost       func   hold   0.713     0.275
u_tile1  cost       shift  setup  17.904    19.063
u_tile1  cost       shift  hold   0.713     0.275
u_tile1  scan_out   func   setup  1.698     3.366
u_tile1  scan_out   func   hold   1.577     0.512
u_tile1  scan_out   shift  setup  9.180     10.848
u_tile1  scan_out   shift  hold   1.577     0.512
u_tile2  stall      func   setup  3.298     5.769
u_tile2  stall      func   hold   1.013     0.322
u_tile2  stall      shift  setup  15.780    18.251
u_tile2  stall      shift  hold   1.013     0.322
u_tile2  broadcast  func   setup  3.013     5.735
u_tile2  broadcast  func   hold   1.545     0.480
u_tile2  broadcast  shift  setup  15.495    18.217
u_tile2  broadcast  shift  hold   1.545     0.480
u_tile2  map        func   setup  5.449     6.587
u_tile2  map        func   hold   0.595     0.191
u_tile2  map        shift  setup  17.930    19.069
u_tile2  map        shift  hold   0.595     0.191
u_tile2  rst_n      func   setup  3.428     5.750
u_tile2  rst_n      func   hold   1.405     0.504
u_tile2  rst_n      shift  setup  constant  constant
u_tile2  rst_n      shift  hold   constant  constant
u_tile2  scan_en    func   setup  constant  constant
u_tile2  scan_en    func   hold   constant  constant
u_tile2  scan_en    shift  setup  constant  constant
u_tile2  scan_en    shift  hold   constant  constant
u_tile2  scan_in    func   setup  2.449     3.584
u_tile2  scan_in    func   hold   0.929     0.345
u_tile2  scan_in    shift  setup  9.931     11.066
u_tile2  scan_in    shift  hold   0.929     0.345
u_tile2  cost       func   setup  5.210     6.492
u_tile2  cost       func   hold   1.015     0.388
u_tile2  cost       shift  setup  17.692    18.974
u_tile2  cost       shift  hold   1.015     0.388
u_tile2  scan_out   func   setup  2.271     3.538
u_tile2  scan_out   func   hold   1.162     0.387
u_tile2  scan_out   shift  setup  9.753     11.020
u_tile2  scan_out   shift  hold   1.162     0.387
u_tile3  stall      func   setup  3.065     5.679
u_tile3  stall      func   hold   1.176     0.385
u_tile3  stall      shift  setup  15.547    18.161
u_tile3  stall      shift  hold   1.176     0.385
u_tile3  broadcast  func   setup  3.607     5.902
u_tile3  broadcast  func   hold   1.664     0.530
u_tile3  broadcast  shift  setup  16.089    18.384
u_tile3  broadcast  shift  hold   1.664     0.530
u_tile3  map        func   setup  4.940     6.409
u_tile3  map        func   hold   0.788     0.266
u_tile3  map        shift  setup  17.422    18.891
u_tile3  map        shift  hold   0.788     0.266
u_tile3  rst_n      func   setup  3.290     5.665
u_tile3  rst_n      func   hold   1.493     0.565
u_tile3  rst_n      shift  setup  constant  constant
u_tile3  rst_n      shift  hold   constant  constant
u_tile3  scan_en    func   setup  constant  constant
u_tile3  scan_en    func   hold   constant  constant
u_tile3  scan_en    shift  setup  constant  constant
u_tile3  scan_en    shift  hold   constant  constant
u_tile3  scan_in    func   setup  2.940     3.733
u_tile3  scan_in    func   hold   0.548     0.224
u_tile3  scan_in    shift  setup  10.422    11.215
u_tile3  scan_in    shift  hold   0.548     0.224
u_tile3  cost       func   setup  4.512     6.272
u_tile3  cost       func   hold   1.382     0.503
u_tile3  cost       shift  setup  16.994    18.754
u_tile3  cost       shift  hold   1.382     0.503
u_tile3  scan_out   func   setup  2.437     3.554
u_tile3  scan_out   func   hold   1.211     0.441
u_tile3  scan_out   shift  setup  9.919     11.036
u_tile3  scan_out   shift  hold   1.211     0.441
=======  =========  =====  =====  ========  ========

Every slack is positive. The smallest is the map hold slack at the fast
corner, 0.191 ns into ``u_tile2``, in both modes. Of the scan paths, the
smallest hold slack is 0.224 ns at the fast corner, from the top's
``scan_in`` ports into ``u_tile3``, and 0.387 ns out of ``u_tile2`` to the
``scan_out`` ports. The smallest setup slack is 1.111 ns at the slow corner
in the functional mode, from the last flop of a chain of ``u_tile0`` to its
``scan_out`` port, against the top's 3.0 ns output budget. Each group that
is timed in both modes has the same hold slack in both, within a
picosecond, since the constraints give both modes the same early arrivals
and hold uncertainty. The insertion delay to every flop and SRAM is 1.834 to
2.338 ns at the slow corner in both modes.

What the check leaves out
-------------------------

* Nets without a load and without a wire have no parasitics, and the
  session names each of them. With sign-off's parasitics, on each of the
  three tops, these are the 13 write data and address inputs that no
  register takes (``apb_paddr[1:0]``, ``apb_pwdata[7:6]``,
  ``apb_pwdata[15:14]`` and ``apb_pwdata[23:17]``) and the nine nets of
  the ``cost_valid``, ``cost_first`` and ``cost_last`` outputs of
  ``u_tile1`` to ``u_tile3``. The minimum unit does not read these outputs,
  since it takes the framing from ``u_tile0``. Inside the tiles no net is
  left out.
* The match of the nets with each level's SPEF compares names and pins. It
  does not judge the values in a section.
* No mode times ``scan_en`` across the tile's edge. Case analysis holds it
  at 0 in the functional mode and at 1 while the chains shift, so neither
  this check nor sign-off times its change between shift and capture.
* ``rst_n`` is not timed while the chains shift, where it is held at 1.
* In the shift mode, the paths into the tiles' functional data pins are
  timed as well, although the scan flops then take their scan input. These
  extra paths can only lower the figures of the shift mode.
* The typical corner is not run.
* The insertion delay is measured at the slow corner only.
* No constraint limits the clock-path slew, so the check does not measure
  it. It fails when a constraint adds such a limit.
