Ashwell-LMM specification
=========================

Ashwell-LMM is the census-transform landmark matcher of the lander navigation
processor. During descent it scores each warped image patch against the
onboard map and reports the offset at which they agree best, with a subpixel
fit. It is built on IHP SG13G2 at a 133 MHz core clock as two levels: the
hardened tile ``lmm_tile``, placed four times as ``u_tile0`` to ``u_tile3``
from south to north, and the top ``lmm_top``, which holds the census units,
ten SRAMs, the feeders, the sequencer, the minimum and fit units, the result
port and the APB registers. The ports and registers are given in the
interface description, which this page does not repeat. Release 1.3 adds a
150 MHz grade of the same function, which section The 150 MHz grade
describes, and release 1.4 lowers that grade's power at the same function,
outlines and pins.

Function
--------

Census codes
~~~~~~~~~~~~

A census code describes the 5x5 window around a pixel, center excluded. Bit 23
belongs to neighbor (-2, -2) and bit 0 to (+2, +2), in raster order with the
center skipped, where (row, column) offsets count down and to the right. A bit
is 1 where the neighbor is strictly darker (smaller) than the center. Codes
exist only where the whole window lies inside the frame, so a 20x20 patch gives
16x16 codes and a 60x76 strip gives 56x72. Patch code (r, c) is centered on
pixel (r + 2, c + 2), and map code (y, x) on strip pixel (y + 2, x + 2).

Map column x (0 to 55) is along-track and row y (0 to 71) across-track.

Search and cost
~~~~~~~~~~~~~~~

A job gives a search origin (x0, y0). Offset (dx, dy), with dx = 0 to E-1 and
dy = 0 to 23, compares patch code (r, c) with map code (y0 + dy + r,
x0 + dx + c). Its cost is the sum over the 256 patch codes of the Hamming
distance between the two codes, at most 256 x 24 = 6,144, so 13 bits.

The origin is legal when x0 + E + 14 <= 55 and y0 <= 33. A job with an illegal
origin still consumes its patch, but it is not searched and its result carries
``ORIGIN_ERROR``.

Minimum
~~~~~~~

The winner is the offset of least cost. Where several offsets share that cost,
the one with the smallest raster index dy E + dx wins. The winner's cost is
c0. Its neighbors along-track are c- at dx - 1 and c+ at dx + 1, and across
track c- at dy - 1 and c+ at dy + 1.

Subpixel fit
~~~~~~~~~~~~

For each axis the subpixel offset, in 1/64 pixel, is

    sub = trunc(32 (c- - c+) / (c- - 2 c0 + c+))

with the quotient truncated toward zero. It is 0 and the edge flag of the axis
is set when the winner lies on the search edge of that axis (dx = 0 or E-1,
dy = 0 or 23). Otherwise it is 0 and the plateau flag is set when c+ equals
c0. The tie rule makes c- strictly larger than c0, so where neither flag is
set both differences are positive, the divisor is at least 2 and the offset
lies between -31 and 31.

Sharpness
~~~~~~~~~

From release 1.2 the result carries ``SHARPNESS``, the curvature of the cost
surface at the winner, so that you can weight each match by how well the
minimum is defined. Release 1.1 returns 0 in its place.

The curvature of an axis whose winner is not on the search edge is

    curvature = c- - 2 c0 + c+

which is the divisor of the subpixel fit above: left + right - 2 ``COST``
along-track and up + down - 2 ``COST`` across-track. A plateau axis counts as
well, with c+ equal to c0. Because the tie rule makes c- larger than c0 and
c+ is never smaller than c0, the curvature lies between 1 and 12,288. It is 1
only on a plateau whose earlier neighbor exceeds c0 by 1.

``SHARPNESS`` is the smaller of the two axes' curvatures. Where one axis is on
the search edge, it is the other axis's curvature. The value is saturated at
255, so a curvature of 255 or more reads 255. ``SHARPNESS`` is 0 where both
axes are on the search edge, and in a result without a search
(``FRAME_ERROR`` or ``ORIGIN_ERROR``). A searched result that is not on both
edges therefore has ``SHARPNESS`` between 1 and 255. Nothing else in the
result word changes with it, and neither does the patch rate.

The fit unit takes each curvature as the sum of the winner's two neighbor
differences, c- - c0 and c+ - c0, which it loads when it takes the winner from
the minimum unit and holds until the result has been written to the result
queue, also while backpressure holds the result. It does not use the
divisor register of the fit, which is loaded only for an axis that is neither
on an edge nor a plateau and is shared by both axes.

Result
~~~~~~

Each job gives one 64-bit result word, in job order. The layout is in the
interface description. ``STRIP_ERROR`` is the value of the strip-error flag
when the job's search starts, after its own strip load if it requested one,
or, for a job that is not searched, when the job is taken, which is after
its own strip load.

Pixel frames
~~~~~~~~~~~~

A patch is 20 rows of 3 beats, a strip 76 rows of 8 beats, pixel 0 of a beat
in bits 7:0 and each row starting on a new beat. The patch census fills the
patch bank that is free, and the strip census fills the map banks during a
strip load. Frames are counted from ``tlast`` as the interface description
states, including the rule for the first frame after ``rst_n``.

Memories
--------

All ten SRAMs are ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um,
pins on one long edge, 5.26 to 5.40 ns from clock to data at the slow corner)
behind the wrapper ``lmm_sram_256x48``. The wrapper ties the BIST pins off,
ties ``A_DLY`` high and sets every bit of ``A_BM``. A word holds two codes, the
even column in bits 23:0.

.. list-table::
   :header-rows: 1

   * - Banks
     - Contents
     - Mapping
   * - map 0 to 7, as pairs k = 0 to 3 (banks 2k and 2k + 1)
     - the 56x72-code strip
     - Row y goes to pair k = y mod 4. Word w = x div 2 goes to bank
       2k + (w mod 2) at address 14 (y div 4) + (w div 2). Addresses 0 to 251
       are used.
   * - patch 0 and 1
     - ping-pong patch codes
     - Code (r, c) at address 8r + (c div 2), 128 words a patch.

The four tiles always read four consecutive map rows, which lie in four
different pairs, so each pair serves one tile a cycle. A pair delivers four
consecutive codes (96 bits) starting at an even column. The bank of the even
word and the bank of the odd word read the same address when the first word
is even. When it is odd (x0 mod 4 = 2 or 3), the first word is in bank 2k + 1
and the second in bank 2k at the next address, and the rotator swaps the pair's
halves.

Search schedule
---------------

A search is a preload slot and 6 passes of 16 row slots. In pass p, tile t
computes the row of offsets dy = 4p + t, all E values of dx at once, one engine
for each dx. Row slot s (0 to 15) of a pass compares patch row r = s.

A row slot lasts S = ceil((E + 16) / 4) cycles. In its cycles 0 to 7 the
feeder reads patch words 8s + k (k = 0 to 7) and broadcasts codes 2k and
2k + 1 to every engine. In its cycles 0 to S - 1 each tile loads the next map
row, four codes a cycle, from column 2 (x0 div 2) onward. A tile needs
E + 15 codes from x0, and one more when x0 is odd, which S beats of four
always cover. Slot s loads row s + 1 of the pass, and slot 15 loads row 0 of
the next pass, or of the next search when one is ready. The preload slot loads
row 0 of the first pass and reads no patch words.

With searches back to back the patch interval is 96 S cycles. The first
search of a run starts when its job is taken, and its result reaches the
result port (``result_valid`` at 1) 96 S + E + 25 cycles after the take, 7
more for each axis that the fit divides (neither on the search edge nor a
plateau), when nothing stalls and the output register is empty: 1,108 to
1,122 cycles at E = 27. Of these, the preload slot and the passes up to the
last patch read take 96 S + 9, the stages to the engines and the drain of E
costs E + 9, and the minimum unit, the fit and the result queue 7 to 21. A
job that waits for its patch is taken 6 cycles after the patch's last beat
is accepted, or later. A job written while its patch is loaded is taken at
the fifth ``clk`` edge after the ``pclk`` edge at which ``apb_pready`` rises
for the write, or at the sixth where the job FIFO's synchronizer misses the
pointer's change at its first edge.

.. list-table:: Patch interval by engine count
   :header-rows: 1

   * - E
     - S
     - Cycles a patch
     - At 133 MHz
   * - 24
     - 10
     - 960
     - 7.2 us
   * - 25 to 28
     - 11
     - 1,056
     - 7.9 us
   * - 29 to 32
     - 12
     - 1,152
     - 8.7 us
   * - 33 to 36
     - 13
     - 1,248
     - 9.4 us
   * - 37 to 40
     - 14
     - 1,344
     - 10.1 us

Each of the 384 row loads of a patch needs at least E + 15 codes and the banks
give 16 codes a cycle, so no schedule of this dataflow does better than
24 (E + 15) cycles, which is 1,320 at E = 40. E is therefore chosen between 24
and 36, where the rate of 1,300 cycles a patch holds.

The next patch loads into the other patch bank, in about 160 cycles, while
the current one is searched.

Pipeline
--------

Every map and patch code takes the same five register stages from its SRAM
address to the tile, in every tile. There are no skid buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Map path
     - Patch path
   * - 0
     - address register at the bank pins
     - address register at the bank pins
   * - 1
     - capture register at the bank pins, no logic after ``A_DOUT``
     - capture register
   * - 2
     - rotator register in the feeder column; tile t takes pair
       (y0 + 4p + t + r) mod 4 for map row r of pass p
     - broadcast register in the feeder column
   * - 3
     - tile input register at the west edge
     - tile input register
   * - 4
     - load window B
     - group operand register, one for every 8 engines

The control that belongs to a code travels with it through the same stages:
valid, ``map_odd``, swap, pass and search start and end. In the cycle in which
the first patch beat of a slot reaches stage 4, the work window A takes the
complete row from B and B takes the first beat of the next row. Engine e then
compares window positions e + o and e + o + 1 with the operand pair, where o
is x0 bit 0, and A moves two codes toward engine 0 with each later beat. The
engine takes one cycle for XOR and popcount (48 bits to 6) and one to add to
its 13-bit cost, which the first beat of a pass loads instead. At the end of a
pass each engine's cost moves into its shadow register, and the shadow
registers drain east at one cost a cycle, dx = 0 first, during the next pass.

From release 1.4 the 150 MHz grade's tile differs here. Its load window is
written in place, one group a beat, instead of shifting, and the work
window's and the shadow registers' clock gates stay closed where no engine
or drain reads the registers again (section Power recovery of release 1.4).

Stall
-----

``stall`` is a register in the sequencer, with a copy for each tile, one for
the feeder column and one for the east band, all loaded from the same
next-state logic and kept apart by synthesis. In any cycle in which it is 1, no
feeder, sequencer schedule, window, engine, cost-drain or minimum-unit register
changes, and every SRAM read enable is held low. SRAM writes are not stalled.
It is set by:

* a strip load, from its start until its last code is written. A load starts
  only when the job that requests it is at the head of the queue and the
  result of every earlier job has entered the result queue, so no search is in
  flight during it;
* result backpressure, when the result queue is full and the fit unit holds a
  finished result.

The stall register is loaded from registered state only, so it acts in the
cycle after its cause. Because the whole pipeline holds together and the SRAM
output holds its last read while reads are off, no data is lost or repeated.

Internal structure
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place
   * - stream ports and census
     - ``lmm_stream_port``, ``lmm_census_patch``, ``lmm_census_strip``
     - census band
   * - SRAM wrapper
     - ``lmm_sram_256x48``
     - SRAM column
   * - feeders
     - ``lmm_feeder``
     - SRAM channels and feeder column
   * - sequencer and stall registers
     - ``lmm_sequencer``
     - feeder column, middle
   * - APB registers and job FIFO
     - ``lmm_apb_regs``, ``lmm_job_fifo``
     - feeder column, north end
   * - tile
     - ``lmm_tile``, ``lmm_engine``
     - tile stack
   * - minimum, fit and result queue
     - ``lmm_min``, ``lmm_fit``, ``lmm_result_queue``
     - east band
   * - wrappers
     - ``lmm_clock_gate`` (sg13g2_slgcp_1), ``lmm_sync`` (two flops),
       ``lmm_reset_sync``
     - where used

The units meet at these internal interfaces, all on ``clk`` unless named.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - census, feeder
     - ``patch_wr_valid``, ``patch_wr_bank``, ``patch_wr_addr[6:0]``,
       ``patch_wr_data[47:0]``
     - Write one patch word.
   * - census, feeder
     - ``map_wr_valid``, ``map_wr_pair[1:0]``, ``map_wr_addr[7:0]``,
       ``map_wr_data[95:0]``
     - Write an even word (bits 47:0, bank 2k) and the odd word after it
       (bits 95:48, bank 2k + 1) at one address.
   * - census, sequencer
     - ``patch_full[1:0]``, ``patch_error[1:0]``
     - Patch bank b holds a closed frame, flagged or not. Banks fill in turn,
       0 first after reset.
   * - sequencer, census
     - ``patch_release[1:0]``
     - A pulse frees bank b once its last read has been captured or its job
       was not searched.
   * - sequencer, census
     - ``strip_start``
     - A pulse opens a strip load.
   * - census, sequencer
     - ``strip_done``, ``strip_bad``
     - A pulse after the load's last write, with its frame flag.
   * - sequencer, feeder
     - ``rd_map_valid``, ``rd_map_row[6:0]``, ``rd_map_word[4:0]``,
       ``rd_map_odd``
     - Read one map beat for all four tiles. Tile t takes row
       ``rd_map_row + t`` and words ``rd_map_word`` and the next.
   * - sequencer, feeder
     - ``rd_patch_valid``, ``rd_patch_bank``, ``rd_patch_addr[6:0]``,
       ``rd_patch_swap``, ``rd_patch_pass_start``, ``rd_patch_pass_end``,
       ``rd_patch_search_start``, ``rd_patch_search_end``
     - Read one patch word and its control for the tiles.
   * - sequencer, everyone
     - ``stall_tile[3:0]``, ``stall_feeder``, ``stall_east``
     - The stall copies.
   * - job FIFO, sequencer
     - ``job_valid``, ``job_data[20:0]``, ``job_pop``
     - The head job: tag [20:13], new_strip [12], x0 [11:6], y0 [5:0].
   * - sequencer, fit
     - ``order_push``, ``order_data[11:0]``, ``order_full``
     - One record for each job in order: tag [11:4], searched [3],
       strip error [2], frame error [1], origin error [0].
   * - tiles, minimum
     - ``cost_valid``, ``cost_first``, ``cost_last``, ``cost_data[12:0]``
       from each tile
     - The cost streams, registered again in the east band.
   * - minimum, fit
     - ``win_valid``, ``win_ready``, dx, dy, c0 and the four neighbors
     - A finished search. The minimum unit holds it until the fit unit takes
       it.
   * - fit, result queue
     - ``res_valid``, ``res_data[63:0]``, ``res_full``
     - Write one result.
   * - result queue, APB registers
     - ``result_gray[7:0]``
     - The result count in Gray code, from a ``clk`` register.
   * - core, APB registers
     - ``strip_flag``, ``core_idle``
     - Status levels from ``clk`` registers.
   * - fit and result queue, sequencer
     - ``res_valid``, ``res_full``
     - The backpressure stall is set when both are 1. Both are registered.

Clocking
--------

``clk`` runs at 133 MHz (7.518 ns), twice the imager's pixel rate, and
``pclk`` at 50 MHz, asynchronous to it. Every crossing goes through
``lmm_sync``, and each is bounded by a maximum delay of one core period
(7.518 ns) without clock latency. The job FIFO crosses pointers in Gray code,
the result count in Gray code, and the status bits as levels.

The core clock tree runs from ``clk`` at the north edge down the feeder column
to the SRAM channels, the census band, each tile's clock pin (the middle of its
west edge) and, through one channel, the east band. Its insertion budget at
the slow corner is 2.5 ns from the top's pin to each tile's pin and 2.0 ns
inside the tile, within the 5.1 ns cap to every flop and SRAM.

The clocking of the 150 MHz grade is given in section The 150 MHz grade.

Resets
------

Both resets are active low and asserted asynchronously. ``rst_n`` is
synchronized into ``clk`` for the core and into ``pclk`` for the job FIFO's
write side and every ``pclk`` receiver of a core signal. ``presetn`` is
synchronized into ``pclk``. ``test_mode`` bypasses the synchronizers.
``rst_n`` is held low for at least 80 ns and four periods of the slower
clock, with both clocks running, and ``presetn`` for at least 80 ns and four
``pclk`` periods, with ``pclk`` running. This covers the two synchronizer
stages and the synchronous clear of the APB bus registers. What each reset
does alone is given in the interface description.

Sizes
-----

The plan started from 32 engines a tile, a 32x24 search, within the accepted
24 to 40. At its first synthesis at E = 32 the tile had 18,673 cells (3,702
flops), 17% over the 16,000 cells planned for it. The cell count falls by
about 490 for each engine removed, so E is set to the value within 24 to 36
that comes nearest 16,000 cells. The counts below come from the flow's
synthesis script at the slow corner, with every register kept, and the run
log records them.

.. list-table:: Tile synthesis by engine count
   :header-rows: 1

   * - E
     - Cells
     - Flops
     - Cell area (um2, before scan)
   * - 26
     - 15,718
     - 3,269
     - 284,328
   * - 27
     - 16,176
     - 3,325
     - 291,267
   * - 28
     - 16,711
     - 3,381
     - 298,059
   * - 32
     - 18,673
     - 3,702
     - 330,804

The design is built with E = 27: a 27x24 search, S = 11 cycles a row slot and
1,056 cycles a patch back to back, 19% inside the rate of 1,300. The largest
legal x0 is 14.

Floorplan
---------

The data flows west to east. The streams enter the census band, the codes go
into the SRAM column, the feeders send them to the tiles, and the costs leave
the tiles on their east edges for the minimum unit beside the result port.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
   * - census band
     - both census units, their line buffers and the stream ports
   * - SRAM column
     - five facing pairs, south to north: map pair 0, map pair 1, patch pair,
       map pair 2, map pair 3. The banks of a pair face an 80 um channel
       (upper R0, lower MX) that holds their address, write and capture
       registers.
   * - feeder column
     - rotator, broadcast and tile-side registers, the sequencer and stall
       registers in the middle, the APB registers and job FIFO at the north
       end
   * - tile stack
     - ``u_tile0`` to ``u_tile3``, 25 um channels, all R0, inputs on the west
       edge, costs and scan outputs on the east edge
   * - east band
     - minimum unit, fit unit, result queue and result port

The regions are sized from the first synthesis. The tile is 1434.24 x 408.24
um, its 339,587 um2 of cells with scan flops filling 58.0% of it. The top's
die is 2784.00 x 1742.58 um (1.598:1), with a core of 2743.68 x 1697.22 um
inside a 20 um margin for the supply ring. Its own cells (499,296 um2) and
the SRAMs (708,499 um2) fill 52.2% of the core less the four tiles. From west
to east the census band is 300 um wide, the SRAM column 640 um, the feeder
column 224 um, the tile stack 1434.24 um with 18.90 um channels, and the east
band 120 um. The east band was widened from the plan's 70 um so that the
minimum unit fits beside the tiles' east edges, and the minimum unit's input
registers sit in the middle of the stack's height. The 150 MHz grade's
outlines followed the same rules from its own synthesis, and from release
1.4 they are fixed at release 1.3.1's (section The 150 MHz grade).

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is closed on its own against input and output delays that count
from the mean clock arrival at its registers at the slow corner. Each budget
gives the outside its estimate from the top floorplan plus half of what is
left of the 7.29 ns cycle (7.518 ns less 0.225 ns of uncertainty).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Reason
   * - ``map_*``, ``patch_*``
     - 3.9 ns
     - from feeder-column registers up to 225 um from the tile's west edge
   * - ``stall``
     - 2.8 ns
     - inside the tile it must reach every clock gate along 1.4 mm
   * - ``rst_n``
     - 3.5 ns
     - the core reset synchronizer stands in the middle of the feeder column
       and drives the four tiles' reset pins through a branch of its own
   * - ``cost_*``
     - 4.5 ns
     - the minimum unit loads all four tiles' costs into one row of
       registers in the middle of the stack
   * - ``scan_in``, ``scan_out``
     - 5.4 ns, 6.0 ns
     - each tile chain runs to a top scan port on the north edge, up to
       1.7 mm away, which has the top's own 3.0 ns budget
   * - every port while the chains shift
     - 8.0 ns
     - as at the top

The routed top uses 2.32, 0.80, 0.93, 2.90, 4.90 and 5.03 ns of these outside
the tile, and every path across the boundary closes with 1.49 ns or more in
the top's sign-off. The 150 MHz grade derives these budgets again at its
period (section The 150 MHz grade).

Power
-----

The tile has Metal1 rails, Metal4 straps and Metal5 straps with its supply
pins on Metal5. The top has Metal1 rails, TopMetal1 and TopMetal2 straps,
Metal5 straps across the SRAMs' Metal4 supply pins, and TopVia1 onto the
tiles' Metal5. The 3% static drop is shared as 1.5% in the tile and 1.5% in
the top.

Test
----

Every flop is a scan flop (sg13g2_sdfrbpq), swapped after the floorplan and
stitched by location after global placement. Clock gates are sg13g2_slgcp_1
with the test enable on ``scan_en``. The chains are listed in the interface
description.

The 150 MHz grade
-----------------

Release 1.3 adds a faster grade of the matcher, with the core clock at
150 MHz, twice the pixel rate of a 75 MHz imager. The grade is a pair of
levels of its own, ``lmm_tile_150`` and ``lmm_top_150``, whose modules keep
the names ``lmm_tile`` and ``lmm_top``. Its function is that of release 1.2,
``SHARPNESS`` included. The tile is built from release 1.1's RTL, and the top
from the same RTL with release 1.2's patch. From release 1.4 both levels
also take the grade's own change, which lowers their power (section Power
recovery of release 1.4). Both levels are synthesized at the new period and
laid out anew. The clocks, modes, ports, pin edges and pin order, instance
names, SRAMs, regions of the floorplan, power grid, scan chains and clock
trees are those of the 133 MHz grade, and so is every section above except
where this section says otherwise.

Clocking of the grade
~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 6.666 ns. The period is rounded down, since 6.667 ns would
allow 149.993 MHz, below twice 75 MHz. ``pclk`` stays at 50 MHz (20 ns),
asynchronous to ``clk``, and both clocks shift the scan chains at 20 ns.
The uncertainty is 225 ps for setup and 50 ps for hold, with 5% on-chip
variation on cells and wires (0.95 early, 1.05 late). Each crossing between
the clocks is bounded by one core period, 6.666 ns, without clock latency,
and so are ``rst_n`` and ``presetn`` to their synchronizers.

The clock trees keep the 133 MHz grade's structure and budgets: 2.5 ns from
the top's pin to each tile's pin and 2.0 ns inside the tile at the slow
corner, and an insertion delay of at most 5.1 ns to every flop and SRAM,
the tiles' included.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The top's port budgets stay in nanoseconds: patch stream 3.0 ns, strip
stream 4.1 ns, result port 3.8 ns, APB and ``irq`` 8.0 ns, the scan ports
3.0 ns in the functional mode, and 8.0 ns at every port while the chains
shift. They are the delays of the block's neighbors, which do not scale with
this block's clock. The shorter period takes 0.852 ns from the slack of
every path that starts or ends at a port. Release 1.1's port slacks at the
slow corner in run R11 (*Integration notes*, section Port budgets) less that
amount leave about +2.34 ns on the patch stream, +0.76 ns on the strip
stream, +0.26 ns on the result port and +0.21 ns on the scan ports. These
are estimates on the 133 MHz layout, and the grade's own sign-off judges the
budgets.

The tile's budgets are derived again from the top floorplan at the new
period, as in section Tile port budgets. Each gives the outside its estimate
plus half of what is left of 6.441 ns (6.666 ns less 0.225 ns of
uncertainty), rounded down to 0.05 ns. The outside and inside estimates are
the 133 MHz grade's, since the partition of the floorplan and the wire
lengths are the same.

.. list-table:: Tile port budgets of the 150 MHz grade, slow corner
   :header-rows: 1

   * - Ports
     - Outside (ns)
     - Inside (ns)
     - Derivation (ns)
     - Budget (ns)
     - 133 MHz grade (ns)
   * - ``map_*``, ``patch_*``, ``scan_en``
     - 1.1
     - 0.6
     - 1.1 + (6.441 - 1.7) / 2 = 3.47
     - 3.45
     - 3.9
   * - ``stall``
     - 1.1
     - 2.7
     - 1.1 + (6.441 - 3.8) / 2 = 2.42
     - 2.4
     - 2.8
   * - ``rst_n``
     - 2.0
     - 2.3
     - 2.0 + (6.441 - 4.3) / 2 = 3.07
     - 3.05
     - 3.5
   * - ``cost_*``
     - 2.35
     - 0.7
     - 2.35 + (6.441 - 3.05) / 2 = 4.05
     - 4.0
     - 4.5
   * - ``scan_in``
     - 4.7
     - 1.2
     - 4.7 + (6.441 - 5.9) / 2 = 4.97
     - 4.95
     - 5.4
   * - ``scan_out``
     - 4.8
     - 0.95
     - 4.8 + (6.441 - 5.75) / 2 = 5.15
     - 5.15
     - 6.0
   * - every port while the chains shift
     - --
     - --
     - as at the top
     - 8.0
     - 8.0

The ``scan_out`` row was derived again from the grade's first layouts:
the estimate of 5.5 ns outside and 0.7 ns inside gave 5.6 ns, and the
tile's last chain flop with its drivers took 0.95 ns inside, while the
top's worst path from a tile's ``scan_out`` pin to its port took 4.8 ns
of the cycle. The other rows keep the 133 MHz grade's estimates.

The flat timing check times every path across each tile's edge in the
grade's top at 6.666 ns, from register to register, in both modes at the
slow and the fast corner.

The static drop stays at 1.5% of each rail in the tile and 1.5% in the
top, 3% together. The rate stays at most 1,300 cycles a patch. The grade
runs the same schedule at E = 27, so a patch takes the same number of
cycles and the rate in patches a second rises with the clock. The
interface description gives the rate of both grades.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The outlines follow the floorplan rules from the grade's own synthesis, as
the 133 MHz grade's follow from its own. The tile's width holds its cells,
scan flops included, at 58% in whole 0.48 um sites. Its height is the top's
core height less three 25 um channels, shared by the four tiles and rounded
down to whole rows. The top's core holds the four tiles and, at 52%, the
top's own cells and the SRAMs, and its die, with a 20 um margin for the
supply ring on each side, is 1.6 times as wide as high. The channels between
the tiles take what the core leaves, at most 25 um, in whole rows. Pins stay
on the same edges and in the same order as in the 133 MHz grade.

The tile's height rests on a planned area of the top's own cells, which the
grade's settings set to 560,000 um2, as the 133 MHz grade's do, and the
top's floorplan stops with an error when its cells differ from it by more
than 15%. Because synthesis at a shorter period upsizes cells, an outline of
the grade can differ from the 133 MHz grade's, and the grade is not a
drop-in footprint. Each outline joins the grade's limits as a die-area goal
once the grade's first full pass stands.

The floorplan stage of the grade's first tile layout gave the 133 MHz
tile's outline, 1434.24 x 408.24 um, for 339,509 um2 of cells with scan
flops, which fill 58.0% of it.

Release 1.3.1 froze both outlines by die-area goals in the grade's limits,
at most 585,600 um2 for the tile and 4,852,200 um2 for the top. From
release 1.4 the floorplans no longer derive the outlines from the
synthesized area. They fix them at release 1.3.1's and place every pin
where release 1.3.1 placed it (section Power recovery of release 1.4), so
the grade's revision is a drop-in footprint of release 1.3.1's grade,
though not of the 133 MHz grade.

Scan enable in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's shift mode holds ``scan_en`` at 1 by case analysis at every
level of both grades, release 1.2's top included, so it times the shift
itself. The switch of ``scan_en`` between shift and capture is timed from
each clock by ``make scan-enable`` and by the flat timing check, on release
1.2's top and on ``lmm_top_150``. Both read the added constraints of release
1.2's top (``constraints/lmm_top_eco.sdc``) after the top's own. Sign-off
does not take that analysis. A port that is timed from two clocks needs
each clock's arrival at the other clock's flops cut, and sign-off's
crossing rule counts a full false path between the clocks as a crossing
without a bound, as its timing help states. No bound of one core period can
hold the port's 8.0 ns budget and the enable tree.

Power recovery of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lowers the grade's power at the same clock, function, outlines
and pins, so that it is a drop-in revision of release 1.3.1's grade and you
can take it in place of that grade without a change on your side, as long as
your clock tree fits one smaller allowance: the block's latest clock arrival
at the slow corner is 2.819 ns (run R30), against 2.229 ns in release 1.3.1
(run R18), so within the 5.1 ns cap your tree up to the ``clk`` pin may take
2.28 ns, 0.59 ns less than before. The levels keep their names,
``lmm_tile_150`` and ``lmm_top_150``, and their limits, the die-area goals
included.

These stay as in release 1.3.1: the ports, the pin edges and the pin order,
the instance names, the SRAMs, the regions of the floorplan, the power
grid, the scan structure, every latency of this specification, the rate and
every timing target of the grade. The stall still acts in the cycle after
its cause, and a code still reaches its engine 5 cycles after its SRAM
address, equally in every tile. The 133 MHz grade does not change.

.. list-table:: Power targets of release 1.4
   :header-rows: 1

   * - Level
     - Release 1.3.1
     - Release 1.4 target
   * - ``lmm_tile_150``
     - 39.14 mW (run R15)
     - at most 31.0 mW (21% less)
   * - ``lmm_top_150``
     - 234.73 mW (run R18)
     - at most 200.0 mW (15% less)

Each figure is sign-off's ``power_mw``, the power of the final netlist with
its parasitics at the typical corner on the testbench's sustained workload
(``workload``). They are the release's targets, which stand as goals in the
grade's sign-off configurations, and not limits of this specification. The
top's figure counts each tile at the tile's own figure, so the top's own
cells and SRAMs drew 78.2 mW in release 1.3.1 (234.73 - 4 x 39.14). Four
tiles at 31.0 mW leave 76.0 mW for them, so the top's target needs the tile
at its target and about 2 mW from the changes to the top's own cells.
Neither figure counts glitch power.

Each change below takes out power that *Where the power goes* (the power
breakdown of release 1.3.1's grade at the typical corner) shows doing no
work. Its figures are for the grade's top with the four tiles counted flat
(203.32 mW in that analysis), and each saving there is an estimate.

.. list-table:: Changes of release 1.4 to the grade's RTL
   :header-rows: 1
   :widths: 20 45 35

   * - Change
     - What the RTL does
     - Reason
   * - Load window written in place (tile)
     - Beat k of a row load (k = 0 to S - 1) is written straight into
       group k of the load window, where release 1.3.1's shift register
       would have moved it by the swap, and only that group's clock gate opens. A
       beat counter beside the map input register selects the group: one
       bit for each of beats 1 to S - 1, none set for beat 0, so that every
       bit resets to 0. It advances with every map beat in stage 3 that is
       not stalled, wraps after S beats, and is set to beat 0 by ``rst_n``.
       Each gate's enable is the map beat, its beat decoded from the
       counter's registers and ``stall``, so no decode lies on the
       ``stall`` path. x0 bit 0 of the row is taken with the row's last
       beat. A swap reads no load position past E + 15, so the west group
       keeps only the codes up to it (three at E = 27).
     - The four load windows draw 45.43 mW (22.3%), and all 11 groups of
       each are clocked on every map beat, 121 group loads a row slot
       where 11 would do, so each code is written up to 11 times before
       the swap (sections By unit and Register clock pulses). The estimate
       is 35 to 40 mW less at the top, before the cost of the input bus,
       each bit of which now drives S group inputs along the tile instead
       of one (section Where power is spent without doing work).
   * - Work-window gates off where no engine reads again (tile)
     - A counter of the patch beats since the swap sits beside the work
       window. On patch beat k of a row slot (k = 0 to 7, the swap beat
       being 0), a position of the work window above E + 14 - 2k
       (41 - 2k at E = 27) is dead, since no engine compares it before
       the next swap. The gate of a group of positions that are all dead
       stays closed until the next swap. At E = 27 that closes groups 7 to
       10 (positions 28 to 41) from beats 7, 5, 3 and 1 on.
     - 16 of the 88 gate loads of a row slot, 1,200 of its 8,064 register
       loads (15%), move only codes that no engine compares again and the
       zeros behind them. The four work windows draw 34.72 mW (sections By
       unit and Register clock pulses).
   * - Shadow gates off after the last cost (tile)
     - A drain lasts E cycles, numbered from 1. Drain cycle E - 1 - 8g
       (26 - 8g at E = 27) moves the last cost of the drain into group
       g's shadow registers, so the group's shadow gate stays open in
       drain cycles 1 to E - 1 - 8g and closes after them until the next
       shadow load. The drain counter gives the enable.
     - The shadow gates stayed open for all 27 drain cycles. Closing each
       after its group's last cost saves 38% of the shadow registers'
       clock pulses (section Register clock pulses).
   * - Clock gates on the east band's registers (top)
     - The data registers of the minimum unit, the fit unit and the result
       queue, which ran on ``clk`` without a gate, are clocked through
       nine clock gates of the clock-gate wrapper, with the test enable on
       ``scan_en``. Their valid flags and state registers stay on ``clk``.
       The minimum unit's three gates (input cost, stage 1 with the row
       of costs, and the winner) take its load enables, which include
       ``stall``. The fit unit's four (order queue, head record, neighbour
       differences, and divider with the subpixel offsets) and the result
       queue's two (output register, and second entry with the result
       count) take their own load enables alone.
     - These units draw 3.47 mW, 3.07 mW of it in their flops' clock pins,
       because their registers hold in most cycles (sections By unit and
       Where power is spent without doing work).
   * - The feeder's unused map read (top)
     - With an even x0, the second word of the last beat of each row load
       (codes x0 + 42 and x0 + 43 at E = 27) was read and never compared.
       The sequencer now marks that beat, and each bank of a pair has an
       enable and a read of its own, so the feeder leaves out the read of
       that word. No engine compares a code of that word where E is not a
       multiple of 4, as at the built E = 27.
     - 2.1% of the map reads, about 0.85 mW (section Where the design does
       more than the search needs).

The minimum unit's registers already hold in a stall, so its gates' enables
take ``stall`` as well. The fit unit and the result queue do not take
``stall``, and their gates must not either. The backpressure stall ends only when the
result queue takes the held result, which it does while ``stall`` is
still 1. A result queue gated by ``stall`` would hold the stall for ever,
and the receiver would take the same result word in every cycle. A fit unit
gated by ``stall`` would write its result a second time after the stall.

The grade's outlines are fixed at release 1.3.1's instead of following the
synthesized area as section Floorplan of the grade describes. The tile is
1434.24 x 408.24 um. The top's die is 2784.48 x 1742.58 um with a core of
2744.16 x 1697.22 um, and the tiles and SRAMs stand at their places. Every
signal pin lies where release 1.3.1 placed it, on the same layer and in the
same box. With outlines derived from the area, the tile would have held
only 89 um2 more cells at 58% before its width stepped one site over its
die-area goal, and the new counters and gates add more than that. The
starting utilization may therefore move within the floorplan check's one
point of 58% and 52%.

The grade's RTL change is a patch that make applies to a copy of the
sources, alone for the tile and after release 1.2's patch for the top. The
133 MHz grade's sources, the model and the testbench do not change, and the
grade runs the same testbench.

Input rule of the grade's tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load window that is written in place needs a rule at the tile's inputs
that the shift register did not need. From release 1.4 the grade's tile
requires the following, where a map beat is a cycle with ``map_valid`` at 1
and ``stall`` at 0.

* A row load is exactly S map beats (11 at E = 27).
* The swap comes with the first map beat of the next row load, or alone in
  the last row slot of a search that no search follows, which loads no
  row.
* The preload slot is S map beats with no swap.
* A row slot has at most eight patch beats, and the first is its swap, so
  the first patch beat after ``rst_n`` is a swap.
* A stall holds the beat counters with the rest of the tile.
* Only ``rst_n`` ends a row load part-way. It also sets the beat counters
  back to the first beat.

The feeders' schedule (section Search schedule) gives exactly this. The
interface description states the rule at the tile's ports, and an assertion
on the tile's inputs checks it in every simulation of the testbench.

Stale values in the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of register in the grade keep stale values where the 133 MHz
grade's take new ones, and none of them reaches a cost.

* A dead position of the work window keeps the code that it holds, where
  the 133 MHz tile takes the code from two positions further west, or a
  zero at the west end. A stale code can only move into another dead
  position, and the next swap loads every position from the load window.
* A group's shadow registers keep stale values after the group's last
  cost, where the 133 MHz tile shifts zeros into them. ``cost_data`` is
  defined only in a cycle in which ``cost_valid`` is 1, and may show stale
  values in any other cycle. The minimum unit reads it only with
  ``cost_valid``.
* With an even x0, the feeder does not read the second word of a row
  load's last beat, so the tile's input register and the load window take
  the last word that the bank read there, instead of codes x0 + 42 and
  x0 + 43 at E = 27. The work window copies those two positions of the
  load window only for an odd x0.
