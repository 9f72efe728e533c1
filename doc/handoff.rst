Hand-off views
==============

The hand-off holds the views of ``lmm_tile`` and ``lmm_top`` that you need to
place the block on the chip and time it there. ``make handoff`` collects them
from the final layouts of a signed-off build into ``build/handoff/<level>/``
and checks them. It takes sign-off's parasitics and compares its own timing
with sign-off's figures, so run ``make signoff`` on the same build first.
The target stops with a message when a sign-off file is missing, and the
readback fails when a final DEF or GDS, or a tile view that the top's
sign-off read, differs from the file that sign-off read.

Every figure on this page is from run S5, ``make signoff`` and then ``make
handoff`` in a fresh clone of commit 78ce778 (release 1.0), unless its
sentence names another run. The run record Sign-off of both levels describes
it (section Release 1.0 (S5)). Both levels signed off in S5. The hand-off
run wrote the top's timing models in its views stage, passed the readback
and failed the model comparison, as *Timing models* describes.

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
     - Compares each level's timing model with its layout at the ports.
       Writes ``model_error.txt``.
   * - ``make handoff-bad``
     - Runs the readback and the constraints step on bad inputs, each of
       which must fail.

Every path comes from make variables. ``BUILD`` gives the layouts,
``HANDOFF_SIGNOFF`` (``$(BUILD)/signoff``) sign-off's runs, ``HANDOFF``
(``$(BUILD)/handoff``) the hand-off and ``HANDOFF_WORK``
(``$(BUILD)/handoff_work``) the raw constraints and the figures of each
session. The timer sessions write their logs beside the level's other logs.
In S5, ``make handoff`` took about 7 minutes after sign-off, by the times of
its files, the top's timing models included.

Files
-----

Each level's folder holds the files below. The layout and netlist are those
of the final stage, the abstract and timing models those of the views stage,
and the SPEF is sign-off's own extraction, which its timing read.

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
     - S5
   * - ``lmm_tile.lef``
     - ``lmm_tile``
     - all
     - abstract of the views stage
     - S5
   * - ``lmm_tile.v``
     - ``lmm_tile``
     - all
     - netlist of the final stage, with scan chains
     - S5
   * - ``lmm_tile_slow.lib``
     - ``lmm_tile``
     - slow (1.08 V, 125 C)
     - timing model of the views stage
     - S5
   * - ``lmm_tile_typ.lib``
     - ``lmm_tile``
     - typical (1.2 V, 25 C)
     - timing model of the views stage
     - S5
   * - ``lmm_tile_fast.lib``
     - ``lmm_tile``
     - fast (1.32 V, -40 C)
     - timing model of the views stage
     - S5
   * - ``lmm_tile_slow.spef``
     - ``lmm_tile``
     - slow, maximum RC
     - sign-off's extraction
     - S5
   * - ``lmm_tile_typ.spef``
     - ``lmm_tile``
     - typical
     - sign-off's extraction
     - S5
   * - ``lmm_tile_fast.spef``
     - ``lmm_tile``
     - fast, minimum RC
     - sign-off's extraction
     - S5
   * - ``lmm_tile_func.sdc``
     - ``lmm_tile``
     - functional
     - committed constraints, written by the timer
     - S5
   * - ``lmm_tile_shift.sdc``
     - ``lmm_tile``
     - scan shift
     - committed constraints, written by the timer
     - S5
   * - ``lmm_top.gds``
     - ``lmm_top``
     - all
     - final GDS with metal and Activ fill, the tiles and SRAMs merged
     - S5
   * - ``lmm_top.lef``
     - ``lmm_top``
     - all
     - abstract of the views stage
     - S5
   * - ``lmm_top.v``
     - ``lmm_top``
     - all
     - netlist of the final stage, with scan chains, the tiles as cells
     - S5
   * - ``lmm_top_slow.lib``
     - ``lmm_top``
     - slow (1.08 V, 125 C)
     - timing model of the views stage
     - S5
   * - ``lmm_top_typ.lib``
     - ``lmm_top``
     - typical (1.2 V, 25 C)
     - timing model of the views stage
     - S5
   * - ``lmm_top_fast.lib``
     - ``lmm_top``
     - fast (1.32 V, -40 C)
     - timing model of the views stage
     - S5
   * - ``lmm_top_slow.spef``
     - ``lmm_top``
     - slow, maximum RC
     - sign-off's extraction
     - S5
   * - ``lmm_top_typ.spef``
     - ``lmm_top``
     - typical
     - sign-off's extraction
     - S5
   * - ``lmm_top_fast.spef``
     - ``lmm_top``
     - fast, minimum RC
     - sign-off's extraction
     - S5
   * - ``lmm_top_func.sdc``
     - ``lmm_top``
     - functional
     - committed constraints, written by the timer
     - S5
   * - ``lmm_top_shift.sdc``
     - ``lmm_top``
     - scan shift
     - committed constraints, written by the timer
     - S5

The SRAM's views are the kit's. To time the top you read the kit's cell and
SRAM Liberty, the tile's timing model of the same corner, the top's netlist,
its SPEF of that corner and one of its SDC files. The SPEF leaves the
floating fill out, as sign-off's extraction does.

Constraints
-----------

The committed constraints choose their mode from an environment variable and
take their port budgets from sign-off's SDC library, a part of the sign-off
installation that you do not have. Each hand-off SDC is therefore written by the timer. A
session reads the kit's and the tile's views, the level's final DEF and
sign-off's SPEF of all three corners, then the committed constraints in one
mode, and writes them out as it holds them. Each port budget then stands as
a plain delay against a reference pin, the clock pin of one register of the
level, so that it counts from the clock arrival there. The library picks the
register nearest the mean arrival of its clock. With all three corners
loaded, it picks one for all of them, where sign-off picks one for each.

.. list-table:: Reference registers of the hand-off SDC, figures from S5
   :header-rows: 1

   * - Level
     - Clock
     - Register
     - Distance from the mean arrival
   * - ``lmm_tile``
     - ``clk``
     - ``g_group[1].g_engine[1].u_engine.shadow_out[4]``
     - 0.2 ps or less at every corner
   * - ``lmm_top``
     - ``clk``
     - ``u_census_strip.chain[16][46]``
     - -0.8 ps slow, +0.9 ps typical, -1.3 ps fast
   * - ``lmm_top``
     - ``pclk``
     - ``u_apb_regs.pwrite_q``
     - +0.2 ps slow, under 0.1 ps typical and fast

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

The table gives the counts of the constraints step with this check, run
again on a copy of the S5 build folder. The hand-off SDC files that it wrote
are identical to those of S5, byte for byte.

.. list-table:: Exceptions of the hand-off SDC, counts from the S5 build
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
and none was. Its constraints step printed ``9 exceptions with reasons in
constraints/lmm_top.sdc``, a count of the whole committed file over both
modes, beside the 8 exceptions that it wrote for the functional mode, and
the 7 of the shift mode. The functional mode applies eight of the nine,
since the case analysis on ``rst_n`` stands in the shift mode's branch, and
all eight were written. The shift mode applies seven, since the two
exceptions on the reset ports stand in the functional mode's branch, and
all seven were written.

``make handoff-bad`` runs the constraints step on four bad inputs, each of
which must fail. It refuses the tile's written constraints with a line that
sources sign-off's SDC library (``line 5 names sign-off's SDC library``),
and the committed constraints with the reason above the case analysis
removed (``no written reason for: set_case_analysis 0 [get_ports
{scan_en}]``). It refuses the top's written constraints of the functional
mode without the hold false path from the reset ports, and the record of
that mode without its closing count. On the S5 build the last two failed
as follows:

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

.. list-table:: Readback against sign-off, figures from S5 (ns, difference in ps)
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
     - 0.692150
     - 0.692139
     - 0.0
     - 0.232596
     - 0.232587
     - 0.0
   * - ``lmm_tile``
     - func
     - typical
     - 0.922030
     - 0.922179
     - +0.1
     - 0.167038
     - 0.167174
     - +0.1
   * - ``lmm_tile``
     - func
     - fast
     - 1.045213
     - 1.045425
     - +0.2
     - 0.118341
     - 0.118341
     - 0.0
   * - ``lmm_tile``
     - shift
     - slow
     - 8.591837
     - 8.591847
     - 0.0
     - 0.232596
     - 0.232587
     - 0.0
   * - ``lmm_tile``
     - shift
     - typical
     - 9.829553
     - 9.829404
     - -0.1
     - 0.167038
     - 0.167174
     - +0.1
   * - ``lmm_tile``
     - shift
     - fast
     - 10.532721
     - 10.532510
     - -0.2
     - 0.118341
     - 0.118341
     - 0.0
   * - ``lmm_top``
     - func
     - slow
     - 0.572225
     - 0.572225
     - 0.0
     - 0.123737
     - 0.123005
     - -0.7
   * - ``lmm_top``
     - func
     - typical
     - 1.876474
     - 1.875490
     - -1.0
     - 0.103928
     - 0.104819
     - +0.9
   * - ``lmm_top``
     - func
     - fast
     - 2.448125
     - 2.449501
     - +1.4
     - 0.080811
     - 0.079567
     - -1.2
   * - ``lmm_top``
     - shift
     - slow
     - 6.266677
     - 6.266677
     - 0.0
     - 0.123737
     - 0.123005
     - -0.7
   * - ``lmm_top``
     - shift
     - typical
     - 6.755250
     - 6.755250
     - 0.0
     - 0.103928
     - 0.104819
     - +0.9
   * - ``lmm_top``
     - shift
     - fast
     - 7.004376
     - 7.004376
     - 0.0
     - 0.080811
     - 0.079567
     - -1.2

All 24 slacks agree, the furthest by 1.4 ps. The top's differences come from
the reference register, which lies up to 1.3 ps from the mean arrival that
sign-off's own register of each corner stands nearer to.

``make handoff-bad`` shows the checks failing on bad inputs. It did not run
in S5, and the figures below are those of the earlier build S2, whose tile
had the same sign-off slacks. With the
``cost_data[0]`` output budget of the tile's functional constraints raised
from 4.5 ns to 9.5 ns, the readback fails at every corner:

.. code-block:: none

   handoff_readback: FAIL  lmm_tile func slow setup: hand-off -2.789 ns against sign-off 0.692 ns, 3481.5 ps apart, more than 150 ps
   handoff_readback: FAIL  lmm_tile func typ setup: hand-off -2.563 ns against sign-off 0.922 ns, 3484.7 ps apart, more than 150 ps
   handoff_readback: FAIL  lmm_tile func fast setup: hand-off -2.442 ns against sign-off 1.045 ns, 3487.4 ps apart, more than 150 ps

The constraints step's bad inputs are described under *Constraints*.

Timing models
-------------

The timing models are compared with the layout at every port in the
functional mode, one corner at a time. Two OpenSTA sessions read the same
constraints, the level's functional hand-off SDC with every port delay set
to 0 against the port's own clock and without the clock uncertainty. One
session times the netlist with sign-off's SPEF, the other one instance of
the model in a wrapper with the level's ports. From the worst slack of each
port, each session gives the port's setup and hold time at an input and its
latest and earliest clock-to-output time at an output, all against the
clock pin. The error is the model's time less the layout's. A negative error
is optimistic for a setup time, a hold time and the latest clock-to-output
time, and a positive one for the earliest clock-to-output time. The tables
give the largest error in each group of ports that share the first word of
their name, and ``model_error.txt`` gives the port and both times of each,
and every port beyond the tolerance.

The tolerance is 2% of the port clock's period (150 ps for ``clk``, 400 ps
for ``pclk``) for setup times and latest clock-to-output times. This is the
agreement that the readback asks of the hand-off, so a chip timed with the
model stays as close to sign-off as the hand-off itself does. Hold times and
earliest clock-to-output times have no period to scale with, and their
tolerance is 50 ps, the specification's hold uncertainty (*Ashwell-LMM
specification*, Clocking). An error beyond that margin could turn a met hold
check at the chip into a miss.

.. list-table:: Model error of ``lmm_top``, figures from S5 (ps; miss marks an error beyond the tolerance)
   :header-rows: 1

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
   * - ``apb_*``
     - input setup
     - +6
     - +9
     - +10
   * - ``apb_*``
     - input hold
     - -7
     - -8
     - -9
   * - ``apb_*``
     - clock to output, max
     - -22
     - -4
     - +4
   * - ``apb_*``
     - clock to output, min
     - -20
     - -4
     - +3
   * - ``irq``
     - clock to output, max
     - -15
     - -4
     - 0
   * - ``irq``
     - clock to output, min
     - -14
     - -4
     - -1
   * - ``patch_*``
     - input setup
     - +147
     - +75
     - +45
   * - ``patch_*``
     - input hold
     - -163 miss
     - -83 miss
     - -49
   * - ``patch_*``
     - clock to output, max
     - -170 miss
     - -57
     - -11
   * - ``patch_*``
     - clock to output, min
     - -153 miss
     - -53 miss
     - -13
   * - ``result_*``
     - input setup
     - +73
     - +45
     - +25
   * - ``result_*``
     - input hold
     - -75 miss
     - -32
     - -9
   * - ``result_*``
     - clock to output, max
     - -187 miss
     - -54
     - +18
   * - ``result_*``
     - clock to output, min
     - -159 miss
     - -46
     - +13
   * - ``scan_*``
     - input setup
     - -136
     - +59
     - +96
   * - ``scan_*``
     - input hold
     - +86 miss
     - -65 miss
     - -82 miss
   * - ``scan_*``
     - clock to output, max
     - -323 miss
     - -94
     - +89
   * - ``scan_*``
     - clock to output, min
     - -282 miss
     - -83 miss
     - +83 miss
   * - ``strip_*``
     - input setup
     - +140
     - +69
     - +40
   * - ``strip_*``
     - input hold
     - -154 miss
     - -75 miss
     - -42
   * - ``strip_*``
     - clock to output, max
     - -229 miss
     - -58
     - +7
   * - ``strip_*``
     - clock to output, min
     - -200 miss
     - -54 miss
     - +2

.. list-table:: Model error of ``lmm_tile``, figures from S5 (ps; miss marks an error beyond the tolerance)
   :header-rows: 1

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
   * - ``map_*``
     - input setup
     - +62
     - +49
     - +44
   * - ``map_*``
     - input hold
     - -75 miss
     - -56 miss
     - -46
   * - ``patch_*``
     - input setup
     - -52
     - +36
     - +44
   * - ``patch_*``
     - input hold
     - -52 miss
     - -60 miss
     - -65 miss
   * - ``stall``
     - input setup
     - -75
     - +23
     - +56
   * - ``stall``
     - input hold
     - -68 miss
     - -51 miss
     - -43
   * - ``rst_*``
     - input setup
     - +19
     - +57
     - +68
   * - ``rst_*``
     - input hold
     - -54 miss
     - -49
     - -45
   * - ``scan_*``
     - input setup
     - +51
     - +39
     - +36
   * - ``scan_*``
     - input hold
     - -58 miss
     - -43
     - -38
   * - ``scan_*``
     - clock to output, max
     - -104
     - -67
     - -49
   * - ``scan_*``
     - clock to output, min
     - -97 miss
     - -61 miss
     - -45
   * - ``cost_*``
     - clock to output, max
     - -160 miss
     - -69
     - -47
   * - ``cost_*``
     - clock to output, min
     - -140 miss
     - -63 miss
     - -42

The model check fails in S5, so ``make handoff`` fails too. Of the 539 port
checks beyond the tolerance, 406 are the top's and 133 the tile's, 385 of
them at the slow corner, and ``model_error.txt`` lists each. At the slow
corner the top's model gives the scan outputs 323 ps early,
``strip_tready`` 229 ps early and the result port 187 ps early, which is
optimistic for setup at the chip. Its hold times at the stream inputs are up
to 163 ps short, which is optimistic for hold. The earlier build S2 failed
the same check with 605 port checks beyond the tolerance.

The errors come from the parasitics, not from the form of the model. The
views stage writes each model from the layout tool's own extraction, with
the same rule file at every corner. Sign-off extracts with OpenROAD's
extractor and scales the capacitance by 1.12 at the slow corner and 0.88 at
the fast one. Two probes by hand on S2 showed this. The top's model against
the layout with the flow's own parasitics (``final.spef``) agreed within
11 ps at the slow corner. Tile models written by the views stage's commands,
but from sign-off's SPEF of each corner in place of the extraction, agreed
with the layout within 31 ps at the slow corner, 20 ps at the typical and
14 ps at the fast one, inside the tolerance at every port. The top's
sign-off reads the tile's models, so the same errors stand at the tiles'
pins in its timing. The flat timing check, which reads the tiles' netlists
with sign-off's parasitics, passed in S5.

The models stay on the router's nominal extraction, and their error stays
listed here as a miss. Models written at sign-off's corner RC were tried,
and they changed the top's routing. In one trial the top's router left 19
Metal3 spacing markers at the tiles' east pins, and run S3, which also
changed the tile's pins so as to avoid them, failed the top's DRC with 8
M3.b and 8 M3.d markers at the tiles' west pins (*Sign-off of both levels*,
section Fill in the database (S3)).

Limits
------

The readback reads the netlist, SPEF, constraints and Liberty. The GDS is
the file that sign-off's DRC and LVS judged, which the readback confirms by
its checksum in sign-off's report, and it is not read again. The abstract
is not compared with the GDS. The timing models are compared in the
functional mode only, and at the ports alone. The minimum pulse width and
clock-tree arcs of the models are not compared.

The exception check compares the hand-off SDC with what the committed
constraints apply in the same mode, by command, flags, value and objects.
It does not time the paths under each exception, and it does not judge
whether an exception is right. The record holds the exception commands that
the constraints call by their usual names. A constraint that reached the
timer by another command, such as one of the timer's own namespace, would be
in neither the record nor the check.
