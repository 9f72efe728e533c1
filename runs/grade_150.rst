The 150 MHz grade
=================

This record follows the grade's two levels, ``lmm_tile_150`` and
``lmm_top_150``, from their first synthesis at 6.666 ns to sign-off. The
grade is release 1.2's function (the frozen RTL, and at the top release
1.2's patch, so that ``SHARPNESS`` is in the result word) laid out anew
with its own constraints and flow settings (*Ashwell-LMM specification*,
section The 150 MHz grade). The 133 MHz grade's figures beside them are
release 1.2's, from runs R13 and R14 at 7.518 ns.

First synthesis and floorplan
-----------------------------

Run Q1 is the first pass of the grade: synthesis, every layout stage, fill
and one sign-off run of each level, on the working tree of commit fade08b
in the project's build folder. Synthesis counts the cells before scan, the
tree and repair; the floorplan counts the placeable area with each flop at
its scan flop's size, from which the outline follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lmm_tile`` (7.518 ns)
     - ``lmm_tile_150`` (6.666 ns)
     - ``lmm_top`` or ECO top (7.518 ns)
     - ``lmm_top_150`` (6.666 ns)
   * - Cells after synthesis
     - 16,176
     - 16,177
     - 17,486 (ECO top)
     - 17,470
   * - Registers
     - 3,325
     - 3,325
     - 6,228
     - 6,228
   * - Synthesis worst slack, ideal clocks (ns)
     - -0.094
     - +0.609
     - -1.409 (ECO top)
     - -1.862
   * - Cell area at the floorplan, scan flops (um2)
     - 339,587
     - 339,509
     - 499,470
     - 500,041
   * - Outline (um)
     - 1434.24 x 408.24
     - 1434.24 x 408.24
     - die 2784.00 x 1742.58
     - die 2784.48 x 1742.58
   * - Starting utilization
     - 58.0%
     - 58.0%
     - 52%
     - 52%
   * - Tile channels (um)
     - --
     - --
     - 18.90
     - 18.90
   * - Instances after routing, fill cells included
     - 42,405
     - 42,521
     - 104,396
     - 104,655

Synthesis at the shorter period gives the same cells within one: the
tile's logic is shallow at both periods, and the top's worst synthesis
slack is the SRAM read with ideal clocks, which the tree and placement
settle. The floorplan rules give the grade's tile the 133 MHz tile's
outline (78 um2 less cell area, the same whole number of sites), and the
grade's top one site wider, since its cells take 571 um2 more. The
grade's die is 4,852,179 um2 against release 1.1's 4,851,343, 179 um2 over
the 133 MHz grade's die-area goal of 4,852,000, so the grade is not a
drop-in footprint (design review F1).

Worst paths by class
--------------------

``make path-classes`` gives the worst setup slack of each class of path at
placement, after the tree and at the ECO stage, for both grades side by
side (record path_classes). At 6.666 ns the grade's top met setup in every
class at every stage (worst +0.208 ns after placement, the SRAM read), and
the grade's tile failed one endpoint, ``scan_out[0]``, by 0.147 ns after
placement, 0.182 ns after the tree and 0.034 ns in the flow's final timing.
Every other tile class kept +0.237 ns or more. The stall into each tile
kept +2.3 ns and the patch broadcast +2.56 ns at the top, so neither binds.

Q1 sign-off
-----------

Both levels were signed off once on Q1's layouts. Neither run had a record
to compare with, which fails its record check, and the top's ``levels``
check needs the tile's run to say PASS, so both runs ended in SIGNOFF
FAIL on those checks alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lmm_tile_150``, Q1
     - ``lmm_top_150``, Q1
   * - Checks passed
     - 27; failed: record
     - 29; failed: levels, record
   * - Setup, slow, functional (ns)
     - +0.023
     - +0.301
   * - Hold, fast (ns)
     - +0.091
     - +0.061
   * - Clock latency, skew (ns)
     - 1.122, 0.106
     - 2.039, 0.319
   * - Static drop
     - 0.08%
     - 0.23%
   * - Power (mW)
     - 39.1
     - 234.9
   * - Run time
     - 25 minutes
     - 45 minutes, on a loaded machine

Closure
-------

The one class that missed was the tile's ``scan_out`` in the functional
mode, whose port budget of 5.6 ns left 0.84 ns inside. Its path is the last
flop of chain 0, clocked 1.09 ns after the clock pin behind a clock gate,
and four inverters to the output buffer: 0.95 ns inside against the 0.7 ns
estimated. The top measured the other side of the same path: its worst path
from a tile's ``scan_out`` pin to the port, with the port's 3.0 ns, took
4.8 ns of the cycle against the 5.5 ns estimated (tile 0, ECO stage). The
budget was derived again from those figures, 4.8 + (6.441 - 5.75) / 2 =
5.15 ns, as the tile's constraints explain; the cause was the budget, and
no layout setting was changed for it. A trial build of the tile with the
new budget gave +0.410 ns at its ECO stage, against +0.120 ns.

No other class needed a fix: no RTL change, no useful skew and no
placement or repair setting of the grade differs from the 133 MHz grade's.

R15: the record
---------------

R15 ran the five sign-off runs of ``make signoff`` with ``--record`` on the
build of commit 9f8984b's layouts, each grade's tile first and its tops side
by side, then the own checks of the three tops. The grade's tile was built
again with the scan_out budget of 5.15 ns, and the grade's top with it.
Every level got SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lmm_tile_150``, R15
     - ``lmm_top_150``, R15
   * - Checks passed
     - 27, with the record written
     - 30, with the record written
   * - Setup, slow, functional (ns)
     - +0.294
     - +0.177
   * - Hold, fast (ns)
     - +0.109
     - +0.032
   * - Setup, slow, shift, ``scan_en`` held at 1 (ns)
     - +8.865
     - +5.432
   * - Clock latency, skew (ns)
     - 1.286, 0.112
     - 2.149, 0.359
   * - Static drop
     - 0.06%
     - 0.23%
   * - Power (mW)
     - 39.1
     - 235.2
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 99.5%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Die area (um2), utilization at the start and at the end
     - 585,514; 58.0% and 62.4%
     - 4,852,179; 52.2% and 57.2%

The own checks of ``lmm_top_150``, run with ``make -k checks
TOP_BLOCK=lmm_top_150``, passed scan shift through the tile's 5 chains and the top's 32, reset
state at 6.666 ns, flat timing in the functional mode at both corners and
in the shift mode at the fast corner (the stall into each tile +2.35 ns and
the map inputs +3.85 ns at worst, at slow), layout targets (57.2% at the
end, 1.5979:1, 18.90 um channels), insertion delay (1.891 to 2.468 ns
against 5.1 ns), fill timing of both levels, and the final netlists'
equivalence (136 and 2,983 compare points). Three checks failed, all on the
switch of ``scan_en`` in the shift mode at the slow corner:

.. code-block:: none

   flat_timing: FAIL  u_tile3 scan_en setup slack -2.925 ns at slow in shift, scan_en to u_tile3/g_work[1].u_gate.u_cell/SCE
   flat_timing: FAIL  u_tile0 scan_en setup slack -2.221 ns at slow in shift, scan_en to u_tile0/g_work[1].u_gate.u_cell/SCE
   scan_enable: clk: 6040 scan enable pins (6021 scan flops, 19 clock gates), worst setup -8.416 ns, worst hold 0.300 ns at slow
   scan_enable: pclk: 207 scan enable pins (207 scan flops, 0 clock gates), worst setup -0.329 ns, worst hold 7.700 ns at slow

and the flat check with the fill's capacitance failed on the same paths.
Sign-off's shift mode holds ``scan_en`` at 1, so no sign-off figure shows
them.

The switch of scan_en
---------------------

Cause. Case analysis holds ``scan_en`` in both of the flow's modes, so no
path of it is timed while the layout is made, and its tree is whatever
timing-driven global placement and design-rule repair leave. In R15's
grade top the path from the port to tile 3's clock gate ran through 45
buffers of the top, most of them sg13g2_buf_1 and sg13g2_buf_2 at fanouts
of 1 to 8 (9.3 ns from the port to the tile's pin, at slow), and 20
inverters and buffers inside the tile (4.35 ns), against 10.8 ns from the
port's 8.0 ns input delay to the gate's setup time. The tree differs from
build to build: on Q1's layout the same checks passed (``scan_en`` into the
tiles +3.345 ns, the top's scan enable pins +3.401 ns), and on the 133 MHz
ECO top they pass with +1.509 ns into the tiles (R15). The tile's part is
the tile's own tree, which its views do not time either, since the tile's
modes hold ``scan_en`` as well.

First attempt. The grade's own clock settings removed the 1,322 buffers of
``scan_en``'s tree before the clock tree and let design-rule repair build
the port's net again, with the placement estimates showing the arrival at
the tile pins 3 to 4.8 ns earlier. After routing, sign-off's parasitics
showed it worse: repair had built chains of sg13g2_buf_1 for slew along the
long wires (18 buffers from the port to tile 1's pin, 10.3 ns), and timing
repair later added inverter pairs. Flat setup into the tiles was -4.054 ns
at worst and the top's scan enable pins -2.950 ns. The attempt was taken
back before it was committed.

Second attempt. The grade's clock settings remove the same buffers and
build a tree on purpose: the 6,251 loads split by location into clusters
of at most eight, halving along the longer side, each cluster under an
sg13g2_buf_4 (1,024), those buffers clustered again under sg13g2_buf_8
(128) and sg13g2_buf_16 (16 and 2), so that the port drives two buffers.
On a trial build of the top (the layout stages to the ECO stage, with
sign-off's parasitics of that layout from ``signoff run --only
parasitics``), the checks that failed passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - R15, placement's tree
     - first attempt, repair
     - second attempt, clustered tree
   * - Flat setup of ``scan_en`` into the tiles, slow, shift (ns)
     - -2.925 to -1.445
     - -4.054 to -1.101
     - +0.936 to +1.029
   * - Scan enable pins of ``clk``, setup and hold at slow (ns)
     - -8.416 (526 pins), +0.300
     - -2.950 (88 pins)
     - +4.934, +0.817
   * - Scan enable pins of ``pclk``, setup at slow (ns)
     - -0.329 (31 pins)
     - --
     - +5.784
   * - Scan enable pins, hold at fast (ns)
     - --
     - --
     - +0.323 (``clk``), +0.625 (``pclk``)
   * - The flow's worst setup at the ECO stage (ns)
     - +0.392
     - +0.330
     - +0.326

The second attempt is committed in the grade's own clock settings (commit
8283da8, after the release commit 8f973e4); run R18 below signs it off.

R18: the grade's top with the built tree
----------------------------------------

R18 signed off ``lmm_top_150`` with ``--record`` on the project's build of
commit 8283da8, whose only change to the grade is ``scan_en``'s tree, and
ran every own check of that top with ``make -k checks
TOP_BLOCK=lmm_top_150``. It has had no release run.

.. code-block:: none

   SIGNOFF PASS lmm_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing_table: PASS, 256 figures, every slack positive, 32 constant by case analysis
   scan_enable: clk: 6040 scan enable pins (6021 scan flops, 19 clock gates), worst setup 4.934 ns, worst hold 0.817 ns at slow
   scan_enable: clk: 6040 scan enable pins (6021 scan flops, 19 clock gates), worst setup 9.107 ns, worst hold 0.323 ns at fast
   scan_enable: pclk: 207 scan enable pins (207 scan flops, 0 clock gates), worst setup 5.784 ns, worst hold 1.341 ns at slow

The stricter antenna deck found no marker on its final GDS (1,424 s,
``antenna.rst``). All 27 own checks passed: scan shift, reset state, flat timing in both
modes at both corners (``scan_en`` into the tiles +0.936 ns at worst, at
slow), layout targets (56.8% at the end), insertion 1.576 to 2.229 ns,
fill timing, scan enable, and equivalence (136 and 2,983 compare points).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lmm_top_150``, R15 and R17 (release 1.3)
     - ``lmm_top_150``, R18 (8283da8)
   * - Setup, slow, functional (ns)
     - +0.177
     - +0.149
   * - Hold, fast (ns)
     - +0.032
     - +0.080
   * - Cell area (um2)
     - 615,477
     - 606,253
   * - Wire length (m)
     - 2.444
     - 2.414
   * - Power (mW)
     - 235.2
     - 234.7

R21: release 1.3.1
------------------

The release run R21 built both grades from an empty build folder in a
fresh clone of commit b2efcb8 and signed them off with the release bars
(*Sign-off runs*, section Release 1.3.1). The grade's tile and top gave
the same final DEF and GDS files as R15's tile and R18's top, byte for
byte, so their figures are the record's. The die-area goals that the
grade's limits now hold passed at both levels (tile 585,514 of 585,600
um2, top 4,852,179 of 4,852,200 um2), and every own check of the grade's
top passed, the switch of ``scan_en`` included.

Release 1.4: the grade's revision for lower power
--------------------------------------------------

Release 1.4 changes the grade's RTL (``grade/tile.patch`` and
``grade/top.patch``, *Ashwell-LMM specification*, section Power recovery
of release 1.4) at release 1.3.1's outlines and pins. The runs below were
made in scratch build folders (K1, K2) and in the project's build (R22,
R23).

K1, the frozen floorplan on release 1.3.1's RTL. The grade's floorplans
now fix the tile's outline and the top's core and place every signal pin
from a list of release 1.3.1's floorplan stage. Built from the RTL of
release 1.3.1 (empty patches) in a scratch folder, the grade's floorplan
and placement DEF files of both levels and the tile's final DEF equal the
project's build of release 1.3.1 byte for byte.

K2, the revised RTL at the clock stage. The first patches, laid out in a
scratch folder to the clock stage, gave the tile 16,206 cells at 58.0% of
the frozen outline (339,333 um2 of cells with scan flops, against 339,509)
and the top 487,146 um2, 51.6% at the floorplan, within the floorplan
check's point of 52%. The top's synthesis lost 930 enable multiplexers to
the new clock gates (396,614 against 409,533 um2 of standard cells). The
power at this stage is in *Where the power goes*, section Release 1.4.

R22, the first layout of the revision, and ``make signoff
SIGNOFF_FLAGS=--record`` on it (commit 7ddf9ed's sources with the
documents of eee6e65). Sign-off passed both grade levels apart from the
pending rows of the power goals, which the goals then met (tile 28.70 mW,
top 184.96 mW), so the rows went and the run was stopped and started
again. The second start gave SIGNOFF PASS for all five levels: grade tile
setup +0.535 ns and hold +0.111 ns, grade top +0.166 ns and +0.076 ns. The
grade top's own checks failed in two places:

* The switch of ``scan_en`` into the tiles missed by 1.940 ns at the slow
  corner in the shift mode (``u_tile0/g_group[2].u_operand_gate``; release
  1.3.1 passed with +0.936 ns). Timing-driven placement had left inverter
  pairs on ``scan_en`` in both levels: the path took 6.8 ns at the top,
  where release 1.3.1's tree had removed only the buffers, and 5.5 ns
  inside the tile, whose ``scan_en`` had never had a tree of its own.
* The register-by-register proof of the final tile (``equiv_final``) found
  registers that no name pairs: the load beat counter's bit that reset to 1
  was held as its complement, and the 24 flops of load position 43, which
  no swap reads, were in the RTL but not in the netlist. The proof at the
  ports passed.

Both were fixed at their cause. The grade's levels now build ``scan_en``'s
tree by location in their clock settings (``flow/grade_150/scan_enable.tcl``):
every buffer and inverter on ``scan_en`` goes, its loads move onto the
port's net and are clustered eight to a buffer up to the port, and the
tree's buffers are kept from later repairs. In the tile that took out 591
cells for a tree of 584 buffers in three levels, and the placement
estimate of the switch inside the tile fell from 4.9 ns to 1.7 ns; the top
took out 1,390 for 1,170 in four levels. The tile's beat counter resets
every bit to 0, with no bit set for beat 0, and the west load group keeps
only the three codes that a swap reads; the register-by-register proof
then passes (136 compare points, 3,354 registers) and the locked benches
pass at 1,056 cycles a patch.

R23, the record run of the revision. ``make -j3 signoff
SIGNOFF_FLAGS=--record`` on the project's build of commit cd0e55f took
4,070 s. Its figures are in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lmm_tile_150``, R21
     - ``lmm_tile_150``, R23
     - ``lmm_top_150``, R21
     - ``lmm_top_150``, R23
   * - Setup, slow, functional (ns)
     - +0.294
     - +0.287
     - +0.149
     - +0.062
   * - Hold, fast (ns)
     - +0.109
     - +0.114
     - +0.080
     - +0.084
   * - Cells after synthesis
     - 16,177
     - 16,222
     - 17,470
     - 15,857
   * - Cell area (um2)
     - 365,622
     - 371,430
     - 606,253
     - 607,250
   * - Power, typical (mW)
     - 39.14
     - 28.42
     - 234.73
     - 183.73
   * - Sign-off verdict
     - PASS
     - PASS
     - PASS
     - FAIL: drc; mutants open

The grade's tile and the three 133 MHz levels signed off, and the 133 MHz
grade's final DEF files equal R14's. The grade's top passed every check
but two. The kit's deck found its global Metal3 density under the 35%
minimum and one Metal4 spacing marker at (1236.14, 743.84) um, where R22's
top had passed; neither was traced further in this run. Its mutant check
caught 25 of 30 drawn mutants, one under the bar, and stands in
``signoff/pending`` with its survivors (*Sign-off runs*, section Release
1.4: R22 and R23). Every own check of the three tops passed, the grade
top's 29 among them: the switch of ``scan_en`` into the tiles has +6.142
ns at worst (slow, shift), the scan enable check +7.616 ns of setup and
+0.955 ns of hold from ``clk`` at slow, insertion delay is 1.892 to 2.820
ns, both levels' pins equal release 1.3.1's box for box, and the tile's
register-by-register proof passes.

Release 1.4: the grade top's DRC items
--------------------------------------

R23's two DRC items at the grade's top were traced on its layout and
mended at their cause, each in the grade top's own flow files, so that the
133 MHz grade's stages and final DEF files stay as they were.

Metal4 spacing (rule M4.e). The marker's edge pair is a top wire of
``net19177`` (x 1236.25 to 1236.45 um, 25.4 um long, a jog off the tracks)
and tile 1's 2 um Metal4 supply strap (x 1234.04 to 1236.04 um): 0.21 um
apart, where the kit asks 0.24 um beside a line wider than 0.39 um over a
parallel run of more than 1.0 um, and 0.21 um only between narrow lines.
The wire came from the route stage, not the ECO stage. The router reads a
tile's Metal4 from its abstract as obstructions and keeps the plain
spacing from them. The grade top's ECO stage (``flow/lmm_top_150/eco.tcl``
with ``flow/grade_150/wide_spacing.tcl``) now lists every top Metal4 wire
closer than 0.24 um to a wide Metal4 obstruction or pin box of a tile or
SRAM (both sides over 0.39 um) over a run of more than 1.0 um, puts a 40 nm
obstruction along the box's facing edge and routes the net again, in
rounds until none is left. The abstract's boxes cut the straps into pieces
and merge near wires, so the list is wider than the deck's: on R23's
routes it held 30 pairs on 17 nets (Metal2 and Metal3, where the tiles have
no wide shape and the deck found nothing, were left out). One round took
the 17 nets off and routed them again, with 0 violations in the router's
count and none left on the list. ``make wide-spacing``, one of the grade
top's own checks, runs the same listing on the final database, and ``make
wide-spacing-bad`` plants a Metal4 wire 0.22 um beside a tile strap, which
it refuses:

.. code-block:: none

   wide_spacing: wide_spacing_bad at 1720100 26647 1720300 28847, u_tile0's box 1717880 26240 1719880 29255 on its right
   wide_spacing: FAIL  31 top Metal4 wires closer than 0.24 um to a block's wide Metal4 (23730 wide boxes)

(That run read R23's final database, whose 30 pairs were not yet mended.)

Metal3 density (rule M3.j). The top's own Metal3 wiring rose from 17.03%
of the die in R21 to 18.75% in R23, and the fill's shapes (3 x 3, 4 x 1
and 1 x 1 um, on Metal3's keep-out and gap of 0.42 um, the kit's least)
then reached 34.79%. The fill step is shared with the 133 MHz grade, so
the grade's top now runs it through ``flow/grade_150/fill_top.py``, which
changes Metal3's shapes alone. Shape lists were compared on R23's and
then R25's unfilled top with the fill step's own code, Metal3 alone:

.. list-table::
   :header-rows: 1

   * - Metal3 shapes (um), largest first
     - After fill
   * - 3 x 3, 4 x 1, 1 x 1 (the shared fill)
     - 34.79%
   * - 6 x 6, 3 x 3, 4 x 1, 1 x 1
     - 35.08%
   * - 3 x 3, 10 x 1, 4 x 1, 1 x 1
     - 35.39%
   * - 10 x 10, 6 x 6, 3 x 3, 20 x 1, 10 x 1, 4 x 1, 1 x 1
     - 36.23%
   * - 4.5 x 4.5, 3 x 3, 20 x 1, 10 x 1, 4 x 1, 1 x 1
     - 36.05%
   * - 20 x 4.5, 4.5 x 4.5, 3 x 3, 20 x 1, 10 x 1, 4 x 1, 1 x 1
     - 36.26%

Larger shapes fill open areas more densely, and strips along Metal3's
direction fill the channels between wires. The first choice, with 10 and
6 um squares, passed M3.j and M4.e in run R25 but broke the kit's rule
M3Fil.a2 (18,852 markers), a rule that the fill step's own check does not
hold. Its text gives a largest fill width of 5.0 um, but the deck refuses
every fill shape whose bounding box is longer than 5.0 um on a side, so
the 20 um strips of the next choice broke it as well (run R26, 15,427
markers). The list in use keeps every shape within 5 x 5 um:

.. list-table::
   :header-rows: 1

   * - Metal3 shapes (um), largest first, each within 5 x 5 um
     - After fill
   * - 5 x 5, 3 x 3, 5 x 1, 4 x 1, 1 x 1
     - 35.95%
   * - 5 x 5, 5 x 3, 3 x 3, 5 x 1, 4 x 1, 1 x 1
     - 36.43%
   * - 5 x 5, 3 x 3, 5 x 2, 5 x 1, 2 x 1, 1 x 1
     - 36.69%
   * - 5 x 5, 4 x 4, 3 x 3, 5 x 2, 5 x 1, 3 x 1, 1 x 1 (in use)
     - 36.97%

R25 ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` on the project's build
of commit ff5c536 (the mended top with the first shape list) in 4,897 s:
SIGNOFF PASS for the grade's tile and the three 133 MHz levels, the 133 MHz
grade's final DEF files equal to R14's, every own check of the three tops
passed (the grade top's 30 with ``wide-spacing``), and the grade's top
passed every check but DRC (M3Fil.a2 alone: M3.j and M4.e passed) and its
open mutant check (25 of 30, as in R23). Setup +0.062 ns, hold +0.084 ns
and power 183.74 mW at the top changed by under 1 ps and 0.01 mW with the
17 nets routed again.

R26 and R27 signed off the grade's top alone on the project's build, after
the fill's Metal3 shapes changed (*Sign-off runs*, section Release 1.4: R25
to R27). R27, with every shape within 5 x 5 um, passed DRC, LVS, antennas
and every other check but the open mutant check, and the top's 30 own
checks passed. Its figures, with R25's for the grade's tile, are release
1.4's record: tile setup +0.287 ns, hold +0.114 ns, 28.42 mW; top setup
+0.062 ns, hold +0.084 ns, 183.74 mW.

After the release (release 1.4 is commit 9a5b8d0), the fill step's own
check holds the kit's largest fill size too: every Activ and Metal1 to
Metal5 fill shape, merged as the deck reads it, must lie within 5.0 um on
both sides of its bounding box. The check changes no shape. Run with
``--verify-only`` on the final GDS files of all five levels of the release
run R28, it passed on each (13 to 53 s). ``make fill-size-bad`` lays one
6 x 1 um Metal1 fill shape along a supply rail of R28's tile, and the
check refuses it:

.. code-block:: none

   fill: FAIL Metal1: 1 fill shapes larger than 5.0 um on a side, the first at (714.12,403.96;720.12,404.96)
   checks: fill_size_bad passed, the check refused the bad input

No layout has been built with the check in the fill step: it runs there
from the next build on.
