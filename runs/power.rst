Where the power goes
====================

This page breaks the power of four routed levels down by group and by unit:
``lmm_tile_150`` and ``lmm_top_150`` (the 150 MHz grade), and ``lmm_tile``
and ``lmm_top_eco`` (the 133 MHz grade). Every figure is at the typical
corner (1.20 V, 25 C) with the activity of the sustained workload on the
final netlists. It is an analysis only. No layout, constraint or flow file
changed for it.

In short
--------

At the 150 MHz grade's top, with its four tiles counted flat, this
analysis gives 203.32 mW at the typical corner, against sign-off's
234.73 mW (R18). The largest groups are the clock network (83.27 mW, 41%:
tree buffers 42.70 mW, the flops' clock pins 39.33 mW, the clock gates
1.24 mW), the registers' data power (46.88 mW, 23%), the SRAMs (42.35 mW,
21%) and the combinational logic (30.83 mW, 15%). The largest units are the
four tiles' load windows (45.43 mW, 22%), the SRAMs, the work windows
(34.72 mW, 17%), the XOR and popcount trees (20.07 mW, 10%), the feeders
with their buses (16.63 mW, 8%) and the cost accumulators (13.70 mW, 7%).
In each tile the clock network draws half of the tile's power and the two
windows 61%. The 133 MHz grade gives the same order at 0.84 to 0.94 times
the power.

Power that does no work is spent mostly where the load window moves each
code through up to 11 registers before an engine reads it (an estimated 35
to 40 mW of the 45.43 mW could go), in the clock pins of registers that
hold, and in gated subtrees that toggle in 68% to 93% of the cycles. The
SRAMs read what the search schedule needs, but for one unused word in each
row load with an even column origin (2.1% of map reads, about 0.85 mW).

This analysis is 16 to 17% below sign-off's figure at every level. The
clock, combinational, switching and SRAM figures agree within 0.9%, and
the whole difference lies in the flops' internal power (section Against
sign-off's figures). Glitch power is in neither figure.

What was run
------------

``make power-breakdown`` (``scripts/power.mk``) runs three steps, and
``POWER_DIR`` names the folder that they write.

#. **Activity.** For each grade, ``scripts/power_sim.py`` runs the bench's
   sustained workload (``+test=workload``) on the top's final netlist with
   the grade's tile netlist in all four tiles, the kit's cell models and no
   delays (``SIM_NETLIST``, without timing checks). ``clk`` runs at 6.666 ns
   for the 150 MHz grade and 7.518 ns for the 133 MHz grade
   (``+period_ns``), and the bench keeps ``pclk`` at 20 ns. Both grades run
   the bench and the cases with release 1.2's patch
   (``build/lmm_top_eco/src``), whose result word both tops give. Sign-off's
   run of ``lmm_tile`` simulates release 1.1's top instead. The patch
   changes only the fit unit, so the tiles see the same inputs. A dump
   module, which the script writes into the run's folder and simulates
   beside the bench, writes every net of the top and of each tile to a VCD
   file, without the cells' inner nets, and prints the time of the first
   accepted job and of each result. The bench is not changed and writes no
   file.
#. **Power of each instance.** ``scripts/power_instances.tcl`` runs in the
   layout tool (``PNR``). It reads the kit's typical Liberty of the cells
   and the SRAM, the level's final netlist (for a top, flat, with the tile's
   netlist in each tile as the flat timing check reads them), the level's
   constraints in the functional mode with propagated clocks, and sign-off's
   typical parasitics (for a top, the tile's file in each tile with
   ``read_spef -path``). It then reads the dump's activity for the window
   and writes the internal, switching and leakage power of every leaf
   instance. A tile level reads the tile's netlist alone, with the activity
   of ``u_tile0`` in its grade's run, so that its figure compares with sign-
   off's tile figure. The session fails if any pin is left without an
   activity of its own.
#. **Breakdown.** ``scripts/power_breakdown.py`` sorts the instances into
   groups and units (below), checks that they add up to the tool's own total
   within 0.1%, and writes ``groups.csv``, ``units.csv``, ``shared.csv`` and
   ``signoff.csv`` into ``POWER_DIR/breakdown``.

The inputs were the project's build as runs R15 and R18 left it, with the
final netlists of ``lmm_tile_150``, ``lmm_tile`` and ``lmm_top_eco`` from
R15 (commit 9f8984b) and of ``lmm_top_150`` from R18 (commit 8283da8), and
the typical-corner parasitics that those sign-off runs extracted. The
scripts ran on commit d1f8124 with the files of this page added. The command
was

.. code-block:: none

   make power-breakdown POWER_DIR=... PNR_THREADS=4

on a machine shared with other jobs, and took 12 minutes for both
simulations, the four sessions and the breakdown. Each netlist simulation
took 2 to 3 minutes on four threads and wrote a dump of 2.4 GB. Each power
session took 1.5 to 2 minutes for a tile and 2.5 minutes for a top, most of
it reading the dump, in about 2.5 GB. The breakdown takes 5 s. A second run,
which repeated both simulations and all four sessions, gave the same tables,
byte for byte. A third run, with the scripts as committed in 566af8f and
``make power-breakdown power-breakdown-bad`` on the same build, again gave
the same four tables, byte for byte, and refused the bad input.

Activity and window
~~~~~~~~~~~~~~~~~~~

Both netlist runs passed the bench with all 17 results checked against the
model (``BENCH PASS``, ``FIGURE patch_cycles 1056``). The window runs from
the first accepted job to the last result.

.. list-table:: Workload windows
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Window
     - ``clk`` cycles
     - Whole run
   * - 150 MHz
     - 6.666 ns
     - 553.5 ns to 128,823.8 ns
     - 19,242
     - 19,326 cycles, 128,830 ns
   * - 133 MHz
     - 7.518 ns
     - 553.5 ns to 145,221.4 ns
     - 19,243
     - 19,317 cycles, 145,229 ns

In every session each pin of the level got its activity from the dump, with
no pin left over among the 67,455 pins of ``lmm_tile_150``, 67,564 of
``lmm_tile``, 371,638 of ``lmm_top_150`` and 371,668 of ``lmm_top_eco``. At
each top, 13 input ports have no parasitics in sign-off's file. They are
``apb_paddr[1:0]`` and eleven bits of ``apb_pwdata``, which drive no cell.
Each tile's file covers every net of the tile. ``make power-breakdown-bad``
reads the tile under the bench's own scope, which holds none of its nets,
and the session refuses it:

.. code-block:: none

   power: a tile read under the bench's scope, which must fail
   power_instances: 67455 pins without activity of their own, listed in .../bad_scope/unannotated.txt
   power_instances: FAIL, 67455 pins would take the default activity
   power: passed, the session refused the dump

Groups and units
----------------

The groups follow the cells.

* **Clock network.** The tree buffers (``clkbuf_*``), the clock gates
  (``sg13g2_slgcp_1``) and the clock pins of the flops. A flop's clock pin
  share is its internal power in a second pass of the same session, in
  which every other pin of the flop is held still at its measured duty (to
  a twentieth) and the clock pin keeps its activity. What is left is the
  power that the clock's edges alone draw, as the Liberty tables of the
  clock pin give it for the flop's state.
* **Registers.** The rest of the flops' power. It holds the clock-to-output
  arcs when the output changes, the data, scan and reset pins, and the
  switching of each flop's output net.
* **Combinational logic.** Every other logic cell, with the buffers that
  repair placed (``rebuffer*``, ``hold*``, ``load_slew*``, ``fanout*``,
  ``max_*``, ``input*``, ``output*``), the ``scan_en`` tree and the
  antenna diodes.
* **SRAMs.** The ten ``RM_IHPSG13_1P_256x48_c2_bm_bist`` banks, as their
  typical Liberty models them.
* **Rest.** Tie, fill and decap cells, whose leakage in the kit's Liberty
  comes to 0.09 uW at the grade's top.

A cell's switching power is that of the net it drives, so the power of a
long wire counts with its driver.

The units follow the registers' names. At the top, a register, SRAM or
clock gate belongs to its RTL unit by the first name of its path
(``u_census_strip``, ``u_census_patch``, ``u_feeder``, ``u_sequencer``,
``u_min``, ``u_fit``, ``u_result_queue``, ``u_apb_regs``, ``u_job_fifo``,
``u_core_reset*``). The SRAMs are a unit of their own. In a tile the load
window is ``g_load`` (with ``load_odd``), the work window ``g_work``, the
operand registers ``g_group[*].operand``, the popcount registers
``u_engine.pop``, the cost accumulators ``u_engine.cost`` and
``u_engine.shadow_out``, and every other register is the tile's input,
control and drain. A clock gate belongs to the unit of the registers that
it clocks, and a tree buffer to the unit of the gate that it hangs from.
Tree buffers between the clock port and the gates are a unit of their own.

Combinational cells have no names of their own (``_N_``, or a buffer's
name), so each takes the unit of its cone. The script follows the cell's
fanout through other combinational cells to the first registers, SRAM pins
or clock gate enables, and takes their units. A cell whose cone ends at a
flop's scan input only, or at reset pins only, is a scan path or the reset
tree. Where the cone reaches more than one unit, the cell's power is split
equally among them. Where it reaches only output ports, the cell takes the
units of the registers in its fanin. At the top, a cone that ends at a
tile's input pin is the feeder buses' (the broadcast and pair buses'
buffers and the wires that they drive). A bus that a feeder register drives
without a buffer counts in the feeders. Thus the XOR and popcount trees are
the cells between the windows and operand registers and the popcount
registers, and the cost accumulators' adders are the cells before the cost
and shadow registers.

Cells shared between units carry little, 18 uW in ``lmm_tile_150`` and
120 uW in ``lmm_top_150``, and 15 uW and 96 uW in the 133 MHz grade
(``shared.csv``).

By group
~~~~~~~~

.. list-table:: Power by group, mW (percent of the level's total)
   :header-rows: 1

   * - Group
     - ``lmm_tile_150``
     - ``lmm_top_150``
     - ``lmm_tile``
     - ``lmm_top_eco``
   * - Clock network: tree buffers
     - 8.46 (25.9)
     - 42.70 (21.0)
     - 7.75 (26.5)
     - 39.06 (21.5)
   * - Clock network: clock gates
     - 0.28 (0.9)
     - 1.24 (0.6)
     - 0.25 (0.9)
     - 1.10 (0.6)
   * - Clock network: flop clock pins
     - 7.73 (23.6)
     - 39.33 (19.3)
     - 6.86 (23.5)
     - 34.90 (19.2)
   * - Registers
     - 10.53 (32.2)
     - 46.88 (23.1)
     - 9.31 (31.8)
     - 41.45 (22.8)
   * - Combinational logic
     - 5.71 (17.5)
     - 30.83 (15.2)
     - 5.07 (17.3)
     - 27.41 (15.1)
   * - SRAMs
     -
     - 42.35 (20.8)
     -
     - 37.55 (20.7)
   * - Rest: tie, fill and decap cells
     - 0.00 (0.0)
     - 0.00 (0.0)
     - 0.00 (0.0)
     - 0.00 (0.0)
   * - Total
     - 32.71 (100.0)
     - 203.32 (100.0)
     - 29.23 (100.0)
     - 181.47 (100.0)

The clock network draws 50% of each tile (16.47 mW at 150 MHz, 14.86 mW at
133 MHz) and 41% of each flat top (83.27 mW and 75.06 mW). Half of that is
tree buffers and nearly half is the flops' clock pins. The clock gates
themselves draw under 1%.

By unit
~~~~~~~

A tile level has no top units, so their cells are empty. A top's tile rows
add up its four tiles.

.. list-table:: Power by unit, mW (percent of the level's total)
   :header-rows: 1

   * - Unit
     - ``lmm_tile_150``
     - ``lmm_top_150``
     - ``lmm_tile``
     - ``lmm_top_eco``
   * - Census units
     -
     - 2.71 (1.3)
     -
     - 2.41 (1.3)
   * - Feeders
     -
     - 15.46 (7.6)
     -
     - 13.68 (7.5)
   * - Feeder buses to the tiles
     -
     - 1.17 (0.6)
     -
     - 0.98 (0.5)
   * - SRAM banks
     -
     - 42.35 (20.8)
     -
     - 37.55 (20.7)
   * - Sequencer
     -
     - 0.53 (0.3)
     -
     - 0.48 (0.3)
   * - Minimum and fit units
     -
     - 3.02 (1.5)
     -
     - 2.68 (1.5)
   * - Result queue
     -
     - 0.45 (0.2)
     -
     - 0.40 (0.2)
   * - APB registers
     -
     - 0.12 (0.1)
     -
     - 0.12 (0.1)
   * - Job FIFO
     -
     - 0.22 (0.1)
     -
     - 0.20 (0.1)
   * - Top clock tree before the gates
     -
     - 6.15 (3.0)
     -
     - 5.80 (3.2)
   * - Rest of the top
     -
     - 0.12 (0.1)
     -
     - 0.07 (0.0)
   * - Tiles: load window registers
     - 11.33 (34.6)
     - 45.43 (22.3)
     - 10.19 (34.9)
     - 40.85 (22.5)
   * - Tiles: work window registers
     - 8.66 (26.5)
     - 34.72 (17.1)
     - 7.75 (26.5)
     - 31.07 (17.1)
   * - Tiles: XOR and popcount trees
     - 5.01 (15.3)
     - 20.07 (9.9)
     - 4.53 (15.5)
     - 18.11 (10.0)
   * - Tiles: cost accumulators
     - 3.42 (10.5)
     - 13.70 (6.7)
     - 3.05 (10.4)
     - 12.20 (6.7)
   * - Tiles: operand registers
     - 1.59 (4.9)
     - 6.37 (3.1)
     - 1.37 (4.7)
     - 5.49 (3.0)
   * - Tiles: input, control and drain
     - 1.93 (5.9)
     - 7.72 (3.8)
     - 1.69 (5.8)
     - 6.75 (3.7)
   * - Tiles: clock tree before the gates
     - 0.75 (2.3)
     - 3.01 (1.5)
     - 0.66 (2.2)
     - 2.62 (1.4)
   * - Tiles: rest
     - 0.00 (0.0)
     - 0.01 (0.0)
     - 0.00 (0.0)
     - 0.00 (0.0)
   * - Total
     - 32.71
     - 203.32
     - 29.23
     - 181.47

At the grade's top the largest units are the four tiles' load windows
(45.43 mW, 22.3%), the SRAMs (42.35 mW, 20.8%), the work windows (34.72 mW,
17.1%), the XOR and popcount trees (20.07 mW, 9.9%), the feeders with their
buses (16.63 mW, 8.2%) and the cost accumulators (13.70 mW, 6.7%). In each
tile the two windows draw 61%. The 133 MHz grade gives the same order. Its
units of over 0.3 mW draw 0.84 to 0.94 times the 150 MHz grade's, around the
ratio of the clock periods (0.887), since the two grades' netlists differ in
their cells and trees.

The second table splits each unit of the grade's top into its flops' clock
pins, the tree below its clock gates, and the rest of its cells (registers'
data power, its clock gates and its logic).

.. list-table:: Clock power inside each unit of the 150 MHz grade's top, mW
   :header-rows: 1

   * - Unit
     - Total
     - Flop clock pins
     - Tree below its clock gates
     - Rest of the unit
   * - Census units
     - 2.71
     - 1.53
     - 0.27
     - 0.92
   * - Feeders
     - 15.46
     - 3.04
     - 2.46
     - 9.96
   * - Feeder buses to the tiles
     - 1.17
     - 0.00
     - 0.00
     - 1.17
   * - SRAM banks
     - 42.35
     - 0.00
     - 0.00
     - 42.35
   * - Sequencer
     - 0.53
     - 0.43
     - 0.00
     - 0.11
   * - Minimum and fit units
     - 3.02
     - 2.62
     - 0.00
     - 0.40
   * - Result queue
     - 0.45
     - 0.45
     - 0.00
     - 0.00
   * - APB registers
     - 0.12
     - 0.12
     - 0.00
     - 0.00
   * - Job FIFO
     - 0.22
     - 0.21
     - 0.00
     - 0.00
   * - Rest of the top
     - 0.12
     - 0.01
     - 0.00
     - 0.11
   * - Tiles: load window registers
     - 45.43
     - 12.83
     - 12.68
     - 19.92
   * - Tiles: work window registers
     - 34.72
     - 8.87
     - 8.98
     - 16.87
   * - Tiles: XOR and popcount trees
     - 20.07
     - 1.43
     - 1.31
     - 17.33
   * - Tiles: cost accumulators
     - 13.70
     - 3.76
     - 4.15
     - 5.78
   * - Tiles: operand registers
     - 6.37
     - 1.69
     - 1.82
     - 2.86
   * - Tiles: input, control and drain
     - 7.72
     - 2.34
     - 1.86
     - 3.51

Against sign-off's figures
--------------------------

Sign-off's power figure of each level (``power_mw`` and its parts in the
level's sign-off report) comes from R15's run for ``lmm_tile_150``,
``lmm_tile`` and ``lmm_top_eco``, and from R18's for ``lmm_top_150``. Sign-off
adds each tile to its top at the tile run's power, with the SRAMs, as macro
power, and gives the other parts for the top's own cells. The top rows below
do the same with this analysis's figures, and the tiles' row adds the four
tiles of the flat analysis, each with its own activity.

.. list-table:: Tiles against sign-off, mW
   :header-rows: 1

   * - Figure
     - ``lmm_tile_150``, this analysis
     - ``lmm_tile_150``, sign-off
     - ``lmm_tile``, this analysis
     - ``lmm_tile``, sign-off
   * - Total
     - 32.71
     - 39.14
     - 29.24
     - 34.96
   * - Internal
     - 22.02
     - 28.50
     - 19.72
     - 25.48
   * - Switching
     - 10.68
     - 10.64
     - 9.52
     - 9.48
   * - Leakage
     - 0.005
     - 0.005
     - 0.005
     - 0.005
   * - Clock
     - 8.74
     - 8.71
     - 8.00
     - 7.98
   * - Sequential
     - 18.26
     - 24.69
     - 16.16
     - 21.88
   * - Combinational
     - 5.71
     - 5.74
     - 5.07
     - 5.10

.. list-table:: Tops against sign-off, mW
   :header-rows: 1

   * - Figure
     - ``lmm_top_150``, this analysis
     - ``lmm_top_150``, sign-off
     - ``lmm_top_eco``, this analysis
     - ``lmm_top_eco``, sign-off
   * - Total
     - 203.32
     - 234.73
     - 181.47
     - 209.48
   * - Four tiles
     - 131.02
     - 156.56
     - 117.10
     - 139.84
   * - SRAMs
     - 42.35
     - 41.98
     - 37.55
     - 37.26
   * - Top's own clock
     - 8.98
     - 8.97
     - 8.15
     - 8.15
   * - Top's own sequential
     - 13.02
     - 19.33
     - 11.56
     - 17.17
   * - Top's own combinational
     - 7.96
     - 7.89
     - 7.11
     - 7.07
   * - Top's own switching, SRAMs included
     - 11.96
     - 11.90
     - 10.84
     - 10.80

The clock, combinational and switching figures agree with sign-off's within
0.9% at every level, and the SRAMs within 0.9%. The whole difference,
6.4 mW in a tile of the 150 MHz grade and 5.7 mW in one of the 133 MHz
grade, 6.3 mW and 5.6 mW in the tops' own cells, lies in the flops'
internal power.

* **Flops' internal power.** The activities agree. Sign-off's
  per-instance table gives each flop the same switching power as this
  analysis over the whole run, to the microwatt, and a higher internal
  power. For the flop
  ``g_load[0].codes[0]`` of ``lmm_tile_150`` sign-off gives 7.99 uW and
  this analysis 5.59 uW. Setting, in this analysis's session, each flop's
  output to the toggle rate of its clock pin, so that the clock-to-output
  arcs count at every clock edge, gives 7.90 uW for that flop, and 21.12 mW
  for all 3,325 flops of the tile over the whole run against sign-off's
  21.41 mW (14.91 mW as measured). Sign-off's figure therefore behaves as
  if those arcs counted at the clock's rate. This analysis counts them at
  the output's own transitions, which is what Liberty's internal power of
  an output pin gives energy for, and counts the clock's edges on their own
  through the clock pin's tables. This experiment ran once, by hand, on
  ``lmm_tile_150``, and is not part of ``make power-breakdown``.
* **Window.** Sign-off takes the whole run (``workload_ns``: 128,830 ns and
  145,229 ns). This analysis leaves out the first 553.5 ns, in which the
  resets are released and the bench reads the identity and configuration
  registers, and the last 7 ns or so. On
  ``lmm_tile_150`` the whole run gives 32.57 mW against 32.71 mW in the
  window (0.4% less). Every SRAM access falls in the window, so the window
  raises the SRAMs' figure by 0.4%, about half of their difference.
* **Clock period.** Both take 6.666 ns and 7.518 ns for ``clk`` and 20 ns
  for ``pclk``, so the period adds no difference.
* **Tiles at the top.** The four tiles of the flat analysis differ from
  each other by 0.3% (``lmm_top_150``: 32.71, 32.74, 32.77 and 32.81 mW),
  and ``u_tile0`` at the top is within 0.02% of the tile level, whose
  outputs carry the constraints' load in place of the top's wires. So the
  flat count and sign-off's count of four times the tile run differ only
  by that.
* **Glitches.** Neither figure counts them. This analysis's activity comes
  from a simulation without delays, and sign-off's power section says that
  it counts no glitches.
* **SRAMs.** Both take the SRAM's typical Liberty, whose tables give its
  clock pin's energy for each kind of access (enabled or not, read or
  write) and its input pins' energy while enabled. Its outputs' switching
  is that of their nets.
* **Fill.** Neither counts the metal fill's capacitance, which is not in
  sign-off's parasitics (*The fill in the parasitics*, section The fill in
  the database).

Clock gates and SRAM accesses of the sustained workload
-------------------------------------------------------

The counts in this section come from the testbench's sustained workload
(``+test=workload``: one strip and 17 back-to-back searches, with
``result_ready`` held high) on the RTL of each top, at its grade's core
period. ``make power-counts`` runs it and counts it. The bench takes the
period from ``+period_ns``, which the script reads from each level's design
file: 7.518 ns for ``lmm_top`` and ``lmm_top_eco``, and 6.666 ns for
``lmm_top_150``. The bench fixes ``pclk`` at 20 ns. ``lmm_top`` runs release
1.1's RTL, bench and cases. ``lmm_top_eco`` and ``lmm_top_150`` run the
sources, bench and cases with release 1.2's patch applied. The run does not
change the bench. A dump module, written by the script from the final
netlists and bound into the bench, dumps only the signals that the counts
need. These are each clock gate's enable and test enable, each SRAM
wrapper's enable, read and write, and the signals that mark the window and
the searches.

Each of the three runs passed the bench (``BENCH PASS``, 17 results checked
against the model, ``FIGURE patch_cycles 1056``). A run takes about 2 s to
simulate and 5 s to count, and ``make power-counts`` took 26 s for the three
tops and the bad input below (25 s in a second run). A third run, with the
scripts as committed in 566af8f, gave the same counts in every file but
for the path of its dump.

Windows and sampling
~~~~~~~~~~~~~~~~~~~~

The workload window runs from the ``pclk`` edge at which the first job is
pushed into the job FIFO (533.3 ns after the start in every run) to the
``clk`` edge at which the last result leaves the result port. It holds
19,246 ``clk`` cycles in both grades. The whole run runs from the first
``clk`` edge to the end of the bench, 19,318 cycles at 7.518 ns and 19,327
at 6.666 ns. The window holds the strip load (608 beats, about 1,220 cycles
in which no search runs) and the filling of the pipeline, so a gate that
works on every cycle of a search is enabled in 93% of the window and not
in 100%.

A gate counts as enabled in a cycle when its enable or its test enable is 1
just before the rising edge of ``clk``, which is the value that its latch
holds through the edge. An SRAM read or write is counted at a rising edge
where the wrapper's enable and its read or write are 1. A cycle with the
enable at 1 and neither read nor write is counted apart. An unknown value
of any counted signal in a window fails the count, and so does a counted
signal that is missing from the dump. ``make power-counts-bad`` takes the
enable of ``u_map_bank5`` out of the grade top's dump, and the count
refuses it:

.. code-block:: none

   power_counts: not in the dump: lmm_top_tb.dut.u_feeder.u_map_bank5.enable
   power_counts: FAIL, .../bad/power.vcd lacks 1 of the 398 counted signals
   checks: power_counts_bad passed, the check refused the bad input

Every figure of the two 133 MHz tops is equal. The two grades differ only
in the whole run's length and in one patch beat that falls on the other
side of the window's start, so the tables give both grades side by side.

Registers by clock
~~~~~~~~~~~~~~~~~~

The script counts registers in each final netlist by following each clock
gate's output, and the ``clk`` and ``pclk`` ports, through the clock tree's
buffers to the registers' clock pins. It fails if a gated clock reaches
anything else, or if the registers so found do not add up to every
register of the netlist. All five netlists give the same counts.

.. list-table:: Registers by clock in the final netlists
   :header-rows: 1

   * - Level
     - Registers
     - Behind a clock gate
     - On ``clk`` without a gate
     - On ``pclk``
   * - Top (``lmm_top``, ``lmm_top_eco``, ``lmm_top_150``)
     - 6,228
     - 4,409 (19 gates)
     - 1,612
     - 207
   * - Tile (``lmm_tile``, ``lmm_tile_150``), each of four
     - 3,325
     - 3,271 (40 gates)
     - 54
     - 0

Of the top's 1,612 registers on ``clk`` without a gate, 604 are in the
minimum unit, 205 in the strip census, 204 in the fit unit, 154 in the
patch census, 139 in the result queue, 137 in the feeder, 132 in the
sequencer and 34 in the job FIFO's read side. Their enables were not
counted.

Clock gates
~~~~~~~~~~~

Each table gives the registers behind the gate, the buffers of its gated
tree, and the cycles in which it is enabled. The tree buffers and the whole
run give the 133 MHz grade's figure first and the 150 MHz grade's second.
The workload window gives one figure where the grades agree. The tile's
table holds for each of ``u_tile0`` to ``u_tile3``, whose counts are equal
gate by gate.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Clock gate
     - Registers
     - Tree buffers
     - Enabled cycles, workload window
     - Enabled, workload window (%)
     - Enabled, whole run (%)
   * - ``u_census_patch.u_line_gate``
     - 864
     - 131, 138
     - 1,019, 1,018
     - 5.29
     - 5.28, 5.28
   * - ``u_census_strip.u_line_gate``
     - 2,144
     - 321, 331
     - 608
     - 3.16
     - 3.15, 3.15
   * - ``u_feeder.g_pair[0].u_capture_gate``
     - 96
     - 18, 18
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_pair[0].u_wdata_gate``
     - 96
     - 16, 15
     - 252
     - 1.31
     - 1.30, 1.30
   * - ``u_feeder.g_pair[1].u_capture_gate``
     - 96
     - 15, 17
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_pair[1].u_wdata_gate``
     - 96
     - 15, 15
     - 252
     - 1.31
     - 1.30, 1.30
   * - ``u_feeder.g_pair[2].u_capture_gate``
     - 96
     - 21, 18
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_pair[2].u_wdata_gate``
     - 96
     - 16, 17
     - 252
     - 1.31
     - 1.30, 1.30
   * - ``u_feeder.g_pair[3].u_capture_gate``
     - 96
     - 17, 18
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_pair[3].u_wdata_gate``
     - 96
     - 16, 18
     - 252
     - 1.31
     - 1.30, 1.30
   * - ``u_feeder.g_patch_bank[0].u_capture_gate``
     - 48
     - 8, 7
     - 6,912
     - 35.91
     - 35.78, 35.76
   * - ``u_feeder.g_patch_bank[0].u_wdata_gate``
     - 48
     - 7, 8
     - 1,152
     - 5.99
     - 5.96, 5.96
   * - ``u_feeder.g_patch_bank[1].u_capture_gate``
     - 48
     - 7, 8
     - 6,144
     - 31.92
     - 31.80, 31.79
   * - ``u_feeder.g_patch_bank[1].u_wdata_gate``
     - 48
     - 7, 8
     - 1,024
     - 5.32
     - 5.30, 5.30
   * - ``u_feeder.g_rotator[0].u_rotator_gate``
     - 97
     - 17, 16
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_rotator[1].u_rotator_gate``
     - 97
     - 17, 16
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_rotator[2].u_rotator_gate``
     - 97
     - 16, 16
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.g_rotator[3].u_rotator_gate``
     - 97
     - 17, 17
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_feeder.u_broadcast_gate``
     - 53
     - 8, 11
     - 13,056
     - 67.84
     - 67.58, 67.55

.. list-table:: Clock gates of each tile
   :header-rows: 1

   * - Clock gate
     - Registers
     - Tree buffers
     - Enabled cycles, workload window
     - Enabled, workload window (%)
     - Enabled, whole run (%)
   * - ``g_group[0].u_cost_gate``
     - 104
     - 18, 17
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[0].u_operand_gate``
     - 48
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[0].u_pop_gate``
     - 48
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[0].u_shadow_gate``
     - 104
     - 17, 17
     - 2,856
     - 14.84
     - 14.78, 14.78
   * - ``g_group[1].u_cost_gate``
     - 104
     - 18, 18
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[1].u_operand_gate``
     - 48
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[1].u_pop_gate``
     - 48
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[1].u_shadow_gate``
     - 104
     - 18, 18
     - 2,856
     - 14.84
     - 14.78, 14.78
   * - ``g_group[2].u_cost_gate``
     - 104
     - 18, 22
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[2].u_operand_gate``
     - 48
     - 7, 8
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[2].u_pop_gate``
     - 48
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[2].u_shadow_gate``
     - 104
     - 19, 17
     - 2,856
     - 14.84
     - 14.78, 14.78
   * - ``g_group[3].u_cost_gate``
     - 39
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[3].u_operand_gate``
     - 48
     - 7, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[3].u_pop_gate``
     - 18
     - 6, 4
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_group[3].u_shadow_gate``
     - 39
     - 7, 7
     - 2,856
     - 14.84
     - 14.78, 14.78
   * - ``g_load[0].u_gate``
     - 96
     - 17, 17
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[1].u_gate``
     - 96
     - 16, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[2].u_gate``
     - 96
     - 17, 17
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[3].u_gate``
     - 96
     - 17, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[4].u_gate``
     - 96
     - 19, 16
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[5].u_gate``
     - 96
     - 16, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[6].u_gate``
     - 96
     - 17, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[7].u_gate``
     - 96
     - 17, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[8].u_gate``
     - 96
     - 17, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[9].u_gate``
     - 96
     - 17, 15
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_load[10].u_gate``
     - 97
     - 17, 17
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``g_work[0].u_gate``
     - 96
     - 16, 15
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[1].u_gate``
     - 96
     - 16, 15
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[2].u_gate``
     - 96
     - 16, 16
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[3].u_gate``
     - 96
     - 17, 17
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[4].u_gate``
     - 96
     - 16, 17
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[5].u_gate``
     - 96
     - 18, 16
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[6].u_gate``
     - 96
     - 18, 15
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[7].u_gate``
     - 96
     - 16, 15
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[8].u_gate``
     - 96
     - 17, 15
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[9].u_gate``
     - 96
     - 17, 15
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``g_work[10].u_gate``
     - 48
     - 8, 7
     - 13,056
     - 67.84
     - 67.58, 67.55
   * - ``u_map_input_gate``
     - 97
     - 17, 16
     - 17,952
     - 93.28
     - 92.93, 92.89
   * - ``u_patch_input_gate``
     - 53
     - 18, 21
     - 13,056
     - 67.84
     - 67.58, 67.55

The capture, rotator, map input and load window gates load on every map
beat, 11 of the 11 cycles of a row slot during a search (1,056 a search).
The broadcast, patch input, work window, operand, popcount and cost gates
load on every patch beat, 8 of 11 cycles (768 a search). Each group's
shadow gate loads once and drains 27 cycles a pass (168 a search). The
patch capture gate of a bank loads on each read of it. The census gates
load once a beat, 60 beats a patch and 608 a strip, and the feeder's write
data gates once for each write to their pair or bank.

SRAM accesses
~~~~~~~~~~~~~

The counts below are those of the workload window. The whole run gives the
same, since no SRAM is enabled outside the window. No bank was enabled in
any cycle without a read or a write. The two grades count the same in every
column.

.. list-table:: SRAM accesses over the workload window, both grades
   :header-rows: 1

   * - SRAM
     - Patches served
     - Reads
     - Reads a patch
     - Reads a patch, needed
     - Writes
     - Writes a patch
     - Writes, needed
   * - ``u_map_bank0`` to ``u_map_bank7``, each
     - 17
     - 17,952
     - 1,056
     - 1,033.4 (960 or 1,056 for one search)
     - 252
     - 14.8
     - 252, once a strip
   * - ``u_patch_bank0``
     - 9
     - 6,912
     - 768
     - 768 (128 read once)
     - 1,152
     - 128
     - 128 a patch
   * - ``u_patch_bank1``
     - 8
     - 6,144
     - 768
     - 768 (128 read once)
     - 1,024
     - 128
     - 128 a patch

What the search needs
~~~~~~~~~~~~~~~~~~~~~

The needed figures follow from the specification's sections Search and
cost, Memories and Search schedule, at E = 27 (S = 11 cycles a row slot),
and from each job's origin in the workload's cases. The script works them
out search by search and fails if the design's reads differ from what its
own schedule fetches.

* **Map reads, as the schedule needs them.** In pass p, tile t computes
  offset row dy = 4p + t, and in row slot s it needs map row
  y0 + dy + s. One search therefore loads 24 x 16 = 384 map rows, and
  since the 24 offset rows cover each remainder of 4 six times, each pair
  of banks serves 96 of them. Engine dx compares map columns x0 + dx + c
  for c = 0 to 15, so a row load needs the E + 15 = 42 codes from column
  x0, which lie in words x0 div 2 to (x0 + 41) div 2. That is 21 words for
  an even x0 and 22 for an odd x0. An odd x0 needs 11 words from each bank
  of the pair, 96 x 11 = 1,056 reads a bank a search. An even x0 needs 11
  from one bank and 10 from the other, 1,056 and 960. The workload's 17
  origins (9 odd, 4 with x0 mod 4 = 0 and 4 with x0 mod 4 = 2) need
  140,544 reads in all, 17,568 a bank, 1,033.4 a bank a patch.
* **Map reads, each touched word once.** One search touches rows y0 to
  y0 + 38 (39 rows) in the same 21 or 22 words, 819 or 858 words over the
  eight banks. The workload's searches touch 14,274 words in all, 839.6 a
  patch, against 8,448 reads a patch. The schedule reads each word about
  ten times because each tile loads a row once for every offset row and
  patch row that use it. The specification's section Search schedule
  explains why no schedule of this dataflow reuses a row between tiles.
* **Map writes.** A strip is 72 code rows of 28 words, 2,016 words, which
  the census writes once, 252 to each bank. The workload loads one strip for
  its 17 patches, so 14.8 writes a bank a patch. With a strip for each
  patch it would be 252.
* **Patch writes and reads.** A patch is 16 code rows of 8 words, 128 words,
  written once. The schedule broadcasts every word once a pass, 6 x 128 =
  768 reads a patch. Reading each word once would take 128, but the tiles
  would then have to hold the patch for six passes.

Where the design does more than the search needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map banks read one word more than needed in each row load of a search
with an even x0. The feeder fetches S = 11 beats of four codes from word
x0 div 2 for every row load, 44 codes in 22 words, because an odd x0 needs
43 codes from its first word. With an even x0 the last word (codes x0 + 42
and x0 + 43) is read and never compared. Both banks of a pair share one
enable, so the bank that holds that word reads it in the last beat of each
row load. That is 96 extra reads in each of four banks, 384 a search, or
4.8% of the search's 8,448 reads. In the workload it is 3,072 of 143,616 map
reads (2.1%), 384 in each bank, which matches the measured 17,952 against
the needed 17,568. Every other read and every write is one that the
schedule needs. The patch banks read and write exactly what it needs.

No bank was enabled without a read or a write in this workload, because no
stall falls inside a search. Under a stall the feeder holds a pending map
or patch read at the bank with ``A_MEN`` at 1 and ``A_REN`` at 0. One run of
the bench's backpressure test (seed 1, 6.666 ns, the same dump module,
counted with the script's functions outside ``make power-counts``) shows
it. Its 4,754 stall cycles left each map bank enabled without an access in
584 cycles, against 22,176 reads, and the patch banks in none.

Register clock pulses
~~~~~~~~~~~~~~~~~~~~~

Multiplying each gate's registers by its enabled cycles gives the register
clock pulses over the workload window. The figures hold for both grades and
count pulses, not energy. Over the window, the four tiles and the top take
196.7 million register clock pulses behind gates and 35.2 million on
``clk`` without a gate (1,612 top and 4 x 54 tile registers). Every
register on a free-running ``clk`` would take 371.9 million, so the clock
gates remove 38% of the register clock pulses in this workload.

.. list-table:: Register clock pulses over the workload window, both grades
   :header-rows: 1

   * - Registers
     - Pulses (millions)
     - Share (%)
   * - Load windows, four tiles
     - 75.9
     - 32.7
   * - Work windows, four tiles
     - 52.6
     - 22.7
   * - On ``clk`` without a gate, top and tiles
     - 35.2
     - 15.2
   * - Cost accumulators, four tiles
     - 18.3
     - 7.9
   * - Operand registers, four tiles
     - 10.0
     - 4.3
   * - Popcount registers, four tiles
     - 8.5
     - 3.6
   * - Rotators, feeder
     - 7.0
     - 3.0
   * - Map input registers, four tiles
     - 7.0
     - 3.0
   * - Map capture registers, feeder
     - 6.9
     - 3.0
   * - Shadow registers, four tiles
     - 4.0
     - 1.7
   * - Patch input registers, four tiles
     - 2.8
     - 1.2
   * - Census line buffers, strip and patch
     - 2.2
     - 0.9
   * - Patch capture and broadcast registers, feeder
     - 1.3
     - 0.6
   * - Write data registers, feeder
     - 0.2
     - 0.1

Three of these groups clock registers that hold no code that an engine will
use, as the RTL shows. These are derived from the RTL and the counts above,
not measured.

* The load window is a shift register. Each beat moves every group of four
  codes one group east, so its 11 gates make 121 group loads a row slot,
  where writing each beat's four codes into their own group would make 11.
  In 55 of the 121 the group receives codes of the row that the work window
  has already taken.
* The work window moves two codes toward engine 0 on each of the 7 beats
  after the swap. Codes beyond position 41 - 2k on beat k are no longer
  compared, so 16 of the 88 gate loads of a row slot (1,200 of its 8,064
  register loads, 15%) move only such codes and the zeros behind them.
* The shadow registers of group g hold no cost after drain cycle 26 - 8g,
  but their gate stays on for all 27 drain cycles. Stopping each group's
  gate after its last cost would save 38% of the shadow registers' pulses.

Comparison with sign-off's activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power figures rest on its own run of the same workload over the
whole run, the tiles' on their instances in the top's workload. Its
activity for each of the five levels in the build folder gives each gated
clock a toggle rate. Divided by ``clk``'s rate, that rate equals the
whole-run share in the tables above within 0.003 points for every gate of
each top and tile. Sign-off's figures are 234.7 mW for
``lmm_top_150``, 209.5 mW for ``lmm_top`` and ``lmm_top_eco``, 39.1 mW for
``lmm_tile_150`` and 35.0 mW for ``lmm_tile``. Their whole run holds the
1,221 stall cycles of the strip load and the start of the pipeline, in
which the tiles' gates are off.

What the figures rest on
~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL, bench and cases of commit d1f8124, with ``lmm_top_eco`` and
  ``lmm_top_150`` on the build folder's patched copy of the sources.
* The kit's cell and SRAM models, with the SRAM's functional model.
* The final netlists of the build folder on 26 December 2026. The 133 MHz
  grade's are those of the layouts whose final DEF files equal release run
  R14's checksums, and ``lmm_top_150``'s is that of run R18.
* One workload, seed 1, with ``result_ready`` held high. The share of even
  origins (8 of 17) sets the map banks' excess of 2.1%.

What was left out
~~~~~~~~~~~~~~~~~

* Energy. The counts are cycles, accesses and pulses. No Liberty power table
  was read, so the energy of an SRAM read, write or idle clock edge, of a
  gate, of a tree buffer and of a register's clock pin is not in them.
* Glitches. The simulation has no cell delays.
* The clock pins of the SRAMs, which see every edge of ``clk`` whether or
  not the bank is enabled. The patch banks are idle in about 60% of the
  window.
* The enables of the registers without a gate, such as the minimum unit's
  604, and the data toggles of every register.
* Result backpressure, strip reloads between searches, out-of-range jobs
  and the scan shift, which the workload does not have. Only the SRAMs'
  enabled cycles without an access were counted in the backpressure run
  above.
* The ``pclk`` domain's 207 registers, beyond their count.

Where power is spent without doing work
---------------------------------------

These are the largest items that these figures show, with the grade's top
(203.32 mW) as the measure. The enabled fractions of the clock gates and the
SRAM accesses are those of the section *Clock gates and SRAM accesses of the
sustained workload*. The savings below are estimates from these figures, not
measured on a changed design.

#. **The load windows shift every code across the window.** The load window
   of a tile is a shift register of 11 groups of four codes. Every map beat
   clocks all 11 groups and moves every code one group east, in 11 of the 11
   cycles of a row slot during a search, so each code is written up to 11
   times before the work window takes it. The four load windows draw 45.43 mW
   (22.3% of the top), with 12.83 mW in their flops' clock pins, 12.68 mW
   in the tree below their gates, and 19.92 mW in their data and logic. A
   load window that wrote each group once a row slot, from the tile's input
   register, would clock each group once in 11 cycles and write each code
   once instead of six times on average. As a rough estimate, that would
   take about a tenth of the clock power and a sixth of the data power,
   some 35 to 40 mW less at the grade's top, before the cost of the wider
   input fan-out inside the tile. Of the 44 codes that each row load
   brings, the engines read E + 15 = 42, or 43 for an odd x0.
#. **Clock edges at registers that hold.** Every flop's clock pin draws
   power at each clock edge, whether the flop changes or not. On the top,
   the minimum and fit units (3.02 mW), the result queue (0.45 mW), the
   sequencer (0.53 mW), the job FIFO (0.22 mW) and the APB registers
   (0.12 mW) run on ``clk`` or ``pclk`` without a clock gate, and their
   flops' clock pins draw 3.82 of their 4.34 mW (88%), against 0.52 mW for
   their data and logic, so they hold in most cycles. Behind the gates, a
   window or accumulator register whose value does not change in an enabled
   cycle draws the same clock pin power. Over the grade's top, the flops'
   clock pins draw 39.33 mW (19.3%) and the data power of all registers
   46.88 mW.
#. **The clock tree below the gates.** The tree buffers draw 42.70 mW
   (21.0% of the top). Of these, 30.81 mW are in the tiles' gated
   subtrees, 3.01 mW in the tiles' trees before their gates, 2.72 mW in the
   top's gated subtrees and 6.15 mW before the top's gates. Each gated
   subtree toggles whenever its gate is enabled, which is in 93.3% of the
   window's cycles for the load windows' gates and in 67.8% for the gates
   of the work windows, operands, popcounts and cost accumulators.
#. **SRAM reads.** The ten SRAMs draw 42.35 mW (20.8%), the eight map banks
   40.49 mW of it (5.06 mW each). Each map word is read about ten times a
   search, once for each row load that uses it, which the search schedule
   needs as it stands. With an even x0, the last word of each row load is
   read and never compared. That is 2.1% of the workload's map reads, about
   0.85 mW.
#. **Logic before the popcount registers.** The XOR and popcount trees draw
   20.07 mW (9.9%). Every engine computes in every enabled cycle, so this is
   work that the search uses. Glitches are not counted here, and a sampled
   replay with delays (below) puts them at about half as much again as the
   tile's combinational power, most of which lies in these trees.

What this analysis leaves out
-----------------------------

* Glitch power. The activity comes from a simulation without cell delays, so
  every net toggles at most once a clock edge. For a first size, the layout
  tool's own replay of ``lmm_tile_150``, driven by the tile's ports in the
  dump, was run once by hand, without and with delays. Without delays it
  gives 32.57 mW over the whole run, equal to this analysis's figure over
  the same span within 0.01%. With delays, on a sample of 3,865 of the
  38,653 clock edges, it gives 36.08 mW, 3.5 mW (11%) more, most of it in
  the combinational logic (8.50 mW against 5.68 mW). That would be some 14
  mW over the grade's four tiles. This estimate rests on the tool's sampled
  replay and typical delays, and is not part of ``make power-breakdown``.
* Metal fill's capacitance, which sign-off's parasitics leave out.
* The 13 unconnected APB input ports without parasitics, which drive no
  cell.
* Every other test of the bench. The figures hold for the sustained workload
  with ``result_ready`` high, one strip load and 17 searches back to back,
  no stall inside a search.
* The slow and fast corners, and the supplies' own losses.
* The savings in the list above are estimates, and no changed design was
  simulated.
* The clock pins' share rests on holding the other pins at their duty to a
  twentieth, which sets the state of the clock pin's tables. It was compared
  with a hand calculation from Liberty for one flop only. For
  ``g_load[0].codes[0]`` of ``lmm_tile_150`` the session gives 3.03 uW of
  its 5.61 uW, and the clock pin's table (about 0.0107 pJ a transition) at
  its measured 278.7 million transitions a second gives 2.98 uW.
* A cone that ends at both a unit's register and another's is split equally,
  not by the share of its loads. Such cells carry 18 uW in ``lmm_tile_150``
  and 120 uW in ``lmm_top_150``.
* The power session checks that every pin has an activity of its own, but
  not that it came from the right scope. A dump whose nets happen to share
  the level's names under another scope would be read without a warning.

Running it again
----------------

You run the analysis and its bad input with

.. code-block:: none

   make power-breakdown POWER_DIR=FOLDER PNR_THREADS=4
   make power-breakdown-bad POWER_DIR=FOLDER PNR_THREADS=4

The first writes the netlist runs into ``FOLDER/sim_150`` and
``FOLDER/sim_133``, with their logs, dumps and windows. Each level gets a
folder with the power of each instance (``instances.tsv``), its flops'
clock pin share (``clock_pins.tsv``), the tool's own groups, and the
activity and parasitic annotation. The tables go into ``FOLDER/breakdown``.
The two dumps take 4.9 GB, so give a folder outside the build. The second
target needs the 150 MHz grade's run and shows that a session without
activity fails.
