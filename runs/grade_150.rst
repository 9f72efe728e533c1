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
