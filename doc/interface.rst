Ashwell-LMM interface
=====================

This page gives everything that you can see at the ports and registers of
``lmm_top`` and ``lmm_tile``. A testbench can be written from it alone. The
function behind the ports (census, search, minimum and fit) is defined in the
specification, which also gives the derivations of the sizes used here. The
page holds for the 150 MHz grade of release 1.3 as well, apart from its
clock and, from release 1.4, two rules of its tile (section The 150 MHz
grade).

``ENGINES`` (E) is the number of offset engines in each tile. The search window
is E offsets along-track by 24 offsets across-track. Both levels take it as a
parameter, and the value that is built is the default in ``lmm_top``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 133 MHz (7.518 ns), or 150 MHz (6.666 ns) in the 150 MHz
       grade. Every stream, result and tile port is sampled on its rising
       edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer in each clock domain. Hold it low for at least
       80 ns and four periods of the slower clock, with both clocks running.
   * - ``pclk``
     - in
     - APB clock, asynchronous to ``clk``. It runs at 50 MHz (20 ns) or
       slower, but not below 12.5 MHz (80 ns), so that every value of the
       strip-error flag lasts past a ``pclk`` edge. ``clk`` may pause
       between two edges. A pause of ``pclk`` counts as one period.
   * - ``presetn``
     - in
     - APB reset, active low. Hold it low for at least 80 ns and four
       ``pclk`` periods, with ``pclk`` running.
   * - ``scan_en``, ``test_mode``
     - in
     - 0 in functional mode. Scan shift sets both to 1, with both clocks at
       20 ns. ``test_mode`` bypasses the reset synchronizers.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - Scan chains. ``scan_out`` is 0 in the RTL; the chains are stitched
       after placement.

A reset of ``rst_n`` alone does the following.

* Every core register returns to its reset value: the census units, the
  banks' control, the sequencer, the tiles, the minimum and fit units and
  the result queue. ``patch_tready``, ``strip_tready`` and ``result_valid``
  are 0 while ``rst_n`` is low and until the core has left reset.
* The job FIFO is emptied on both sides. Every ``pclk`` register that receives
  a core signal (result count, status levels, the edge detectors of the
  interrupt sources) returns to the value that matches the core's reset
  state, through ``rst_n`` synchronized into the ``pclk`` domain, so that no
  stale or phantom event appears afterwards. The strip-error flag that
  ``rst_n`` sets therefore raises no ``STRIP`` interrupt.
* A job write while ``rst_n`` is low, or before its release has reached the
  ``pclk`` domain, is refused with ``apb_pslverr`` and queues nothing.
  ``STATUS.CORE_RESET`` shows this state.
* The map banks keep their contents, but the strip-error flag is set. It stays
  set until a complete strip has loaded, so every result searched against the
  old or partly written map carries the flag.
* On each stream the first frame after the release is discarded if it ends
  early (``tlast`` before the full frame). It uses up no job and completes no
  strip load. It is taken for the tail of a frame that the reset cut, since
  a sender is not reset with the core. The block cannot tell this tail
  from a frame that its sender ends early, so such a frame, if it is the
  first after the release, is discarded in the same way, without a flag,
  and its job takes the next frame (a ``NEW_STRIP`` job, the next strip).
* The APB registers (``IRQ_ENABLE``, ``IRQ_STATUS`` and the bus interface) are
  untouched.

A reset of ``presetn`` alone clears ``IRQ_ENABLE``, ``IRQ_STATUS``, ``irq`` and
the bus interface. The job FIFO, its queued jobs and the core are untouched.
``presetn`` is synchronized into the ``pclk`` domain and acts on the registers
that feed the job FIFO as a synchronous reset, so a job write at the moment of
its assertion is either pushed completely or not at all. While ``presetn`` is
low, ``apb_pready`` is 0. An access whose setup phase falls in the first
cycles after the release of ``presetn`` can take one more wait cycle, since
the synchronous clear still holds its setup phase.

Patch and strip streams
-----------------------

Both are AXI4-Stream slaves on ``clk`` at the west edge. A beat carries eight
8-bit pixels, pixel 0 of the beat in ``tdata[7:0]``. Each image row starts on a
new beat and the unused bytes at the end of a row are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``patch_tdata[63:0]``, ``patch_tvalid``, ``patch_tlast``
     - in
     - Patch frames from the warp engine: 20 rows of 20 pixels, 3 beats a
       row, 60 beats. ``tlast`` marks the last beat of a frame.
   * - ``patch_tready``
     - out
     - Registered. A beat is taken in a cycle with ``tvalid`` and ``tready``
       both 1.
   * - ``strip_tdata[63:0]``, ``strip_tvalid``, ``strip_tlast``
     - in
     - Strip frames from the DMA: 76 rows of 60 pixels, 8 beats a row, 608
       beats.
   * - ``strip_tready``
     - out
     - Registered.

Every input is registered at the port, and ``tready`` comes from a register,
so ``tready`` may fall or rise in any cycle and a sender must hold a beat until
it is taken, as AXI4-Stream requires.

Frames are counted from ``tlast``. A frame whose ``tlast`` comes early (before
its last beat) is closed there. A frame whose last beat comes without ``tlast``
is complete, and its further beats up to and including ``tlast`` are taken and
dropped. Both kinds are flagged.

* A patch frame pairs with the next job in order, one patch a job. A flagged
  patch gives its job a result with ``FRAME_ERROR`` set and no search.
* A strip frame is taken only for a job with ``NEW_STRIP`` set, once that job
  has reached the head of the job queue and the result of every earlier job
  has entered the result queue. Until then ``strip_tready`` is 0. A flagged
  strip sets the strip-error flag, which every result carries until a complete
  strip has loaded. The job that requested the strip is searched against
  whatever the banks then hold.

``patch_tready`` is 0 while both patch banks hold patches that are not yet
searched. A patch takes about 160 cycles to load, since the census unit writes
two codes a cycle. ``strip_tready`` takes at most one beat in two cycles, since
each beat gives eight codes and one bank pair takes four a cycle, so a strip
takes about 1,220 cycles.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``result_data[63:0]``
     - out
     - Result word, registered.
   * - ``result_valid``
     - out
     - Registered.
   * - ``result_ready``
     - in
     - Not registered. It gates the load enable of the output register and
       the pop of the result queue.

A result transfers in a cycle with ``result_valid`` and ``result_ready`` both
1. The output register loads the next result when ``result_valid`` is 0 or
``result_ready`` is 1. Results leave in job order, each exactly once. The
result queue holds two results. When it is full and the fit unit has a new
result, the core stalls until a result leaves, so no result is lost.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:56
     - ``TAG``
     - The job's tag.
   * - 55:50
     - ``DX``
     - Along-track offset of the minimum, 0 to E-1.
   * - 49:45
     - ``DY``
     - Across-track offset of the minimum, 0 to 23.
   * - 44:32
     - ``COST``
     - Minimum cost, 0 to 6,144.
   * - 31:24
     - ``SUB_X``
     - Along-track subpixel offset, signed, in 1/64 pixel, -31 to 31.
   * - 23:16
     - ``SUB_Y``
     - Across-track subpixel offset, signed, in 1/64 pixel, -31 to 31.
   * - 15:8
     - ``SHARPNESS``
     - From release 1.2: the curvature of the cost surface at the minimum,
       unsigned, the smaller of c- - 2 c0 + c+ over the axes that are not on
       the search edge, saturated at 255. 0 where both axes are on the
       search edge. In release 1.1 these bits read 0.
   * - 7
     - reserved
     - 0.
   * - 6
     - ``STRIP_ERROR``
     - The map had not been loaded completely since the last ``rst_n`` or
       since a flagged strip.
   * - 5
     - ``FRAME_ERROR``
     - The job's patch frame ended early or late. No search was made.
   * - 4
     - ``ORIGIN_ERROR``
     - The job's window leaves the strip (x0 + E + 14 > 55 or y0 > 33). No
       search was made.
   * - 3
     - ``PLATEAU_Y``
     - The neighbor below the minimum has the same cost. ``SUB_Y`` is 0.
   * - 2
     - ``PLATEAU_X``
     - The neighbor to the right of the minimum has the same cost. ``SUB_X``
       is 0.
   * - 1
     - ``EDGE_Y``
     - ``DY`` is 0 or 23. ``SUB_Y`` is 0.
   * - 0
     - ``EDGE_X``
     - ``DX`` is 0 or E-1. ``SUB_X`` is 0.

A result without a search (``FRAME_ERROR`` or ``ORIGIN_ERROR``) has ``DX``,
``DY``, ``COST``, ``SUB_X``, ``SUB_Y``, ``SHARPNESS`` and bits 3 to 0 at 0.
``PLATEAU_X`` is only set where ``EDGE_X`` is 0, and likewise on the other
axis.

The curvature of an axis is taken from the costs of the minimum (c0) and of
its two neighbors on that axis (c- before it, c+ after it), as the
specification defines them for the subpixel fit. A plateau axis counts, with
c+ equal to c0, and the tie rule keeps every curvature at 1 or more. Where
exactly one axis is on the search edge, ``SHARPNESS`` is the other axis's
curvature. A result searched against a map that is only partly written
carries a ``SHARPNESS`` that depends on the map contents, like the other
search fields.

APB port
--------

An APB3 slave on ``pclk`` at the north edge: ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, and
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` and ``irq`` out. Every
input and output is registered at the port. An access therefore sees
``apb_pready`` at 0 in its first access cycle and at 1 in its second, and a
transfer takes three ``pclk`` cycles from its setup phase. ``apb_prdata`` and
``apb_pslverr`` are valid while ``apb_pready`` is 1. Bits 1:0 of
``apb_paddr`` are ignored. An access to an address that is not in the table
completes with ``apb_pslverr`` at 1 and has no effect. A write to ``ID``,
``CONFIG`` or ``STATUS`` completes without ``apb_pslverr`` and has no effect.
Bits that the table does not list read 0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4D_4D01.
   * - 0x004
     - ``CONFIG``
     - RO
     - [7:0] E, [15:8] search rows (24), [23:16] job FIFO depth (4).
   * - 0x008
     - ``JOB``
     - WO
     - [5:0] x0, [13:8] y0, [16] ``NEW_STRIP``, [31:24] tag. Other bits are
       ignored. A write queues the job. Reads return 0. The FIFO holds four
       jobs, counting the one that waits at its head for a patch or a strip.
       A job leaves the FIFO once its patch, and its strip if it asks for
       one, is there and, for a searched job, once no search runs or the
       running search is in its last pass.
   * - 0x00C
     - ``STATUS``
     - RO
     - [2:0] jobs in the FIFO as seen from ``pclk``, [3] FIFO full,
       [4] ``CORE_RESET``, [5] strip-error flag, [6] core idle,
       [15:8] result count.
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``DONE``: the result count has changed. [1] ``STRIP``: the
       strip-error flag has risen. Writing 1 clears a bit.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [1:0], one enable for each ``IRQ_STATUS`` bit.

``irq`` is a registered level, 1 while any enabled ``IRQ_STATUS`` bit is 1.

The result count counts results as they enter the result queue, modulo 256,
and is 0 after ``rst_n``. It crosses to ``pclk`` as a Gray count. The
strip-error flag and the idle level cross as levels. Each of these lags the
core by up to three ``pclk`` cycles. Core idle means that no job is queued or
being processed and the result queue is empty.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A job write to a full job FIFO.
     - Refused with ``apb_pslverr`` at 1; nothing is queued. The FIFO is full
       as seen from ``pclk``, so a slot that the core has just freed may still
       read as taken for up to three ``pclk`` cycles.
   * - A job write while ``rst_n`` is low or its release has not reached
       ``pclk``.
     - Refused with ``apb_pslverr``.
   * - A write of 1 to an ``IRQ_STATUS`` bit in the ``pclk`` cycle in which
       its event sets the bit.
     - The bit stays 1.
   * - A job write in the same ``pclk`` cycle as the assertion of ``presetn``.
     - The job is queued completely or not at all. Which one depends on the
       synchronizer, so software must not rely on it.
   * - A job with ``NEW_STRIP`` reaches the head while a search is running.
     - The strip load waits until the running search's result has entered the
       result queue. The banks are then given to the strip, the core stalls
       and ``strip_tready`` rises. The job's own search starts when the load
       has ended.
   * - A strip frame while no job with ``NEW_STRIP`` is waiting.
     - ``strip_tready`` stays 0 and the frame waits.
   * - More patch frames than jobs.
     - At most two patches are held. ``patch_tready`` is then 0 until a job
       takes one.
   * - More jobs than patch frames.
     - The job waits at the head of the queue for its patch. Later jobs wait
       behind it.
   * - A result is written while the result queue is full.
     - It never is. The core stalls first, and every engine, feeder, window,
       cost-drain and minimum-unit register holds until a result leaves. The
       stall acts in the cycle after its cause, and a held cost is counted
       once.
   * - The stall against a cost drain.
     - The drain holds in place and resumes where it stopped. No cost is
       dropped or repeated.
   * - ``result_ready`` falls while ``result_valid`` is 1.
     - ``result_data`` holds until a cycle with ``result_ready`` at 1.

Scan and test
-------------

Every flop is a scan flop and every clock gate takes ``scan_en`` as its test
enable. Chains hold one clock each, the ``pclk`` flops have a chain of their
own, and no chain holds more than 1,000 flops. Chains 0 to 19 are the tiles'
(chain 5t + j is chain j of ``u_tile<t>``), chains 20 to 30 hold the top's
``clk`` flops and chain 31 its ``pclk`` flops.

lmm_tile ports
--------------

The tile is hardened once and placed four times. Its inputs come from
registers in the feeder column and are registered again at its west edge.
Its outputs are registered and go east to the minimum unit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the core reset after its synchronizer.
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, out
     - Scan. ``scan_out`` is 0 in the RTL.
   * - ``stall``
     - in
     - The tile's copy of the stall register. In a cycle in which it is 1 no
       register of the tile changes. It is not registered again.
   * - ``map_valid``, ``map_odd``, ``map_code[95:0]``
     - in
     - A beat of four map codes for the load window, the code of the lowest
       column in bits 23:0. ``map_odd`` is x0 bit 0 of the row's search.
   * - ``patch_valid``, ``patch_code[47:0]``
     - in
     - Two broadcast patch codes, code 2k in bits 23:0 and 2k+1 in 47:24.
   * - ``patch_swap``
     - in
     - With the first patch beat of a row slot: the work window takes the
       load window's row.
   * - ``patch_pass_start``, ``patch_pass_end``
     - in
     - With the first and the last patch beat of a pass.
   * - ``patch_search_start``, ``patch_search_end``
     - in
     - With the first beat of the first pass and the last beat of the last
       pass of a search.
   * - ``cost_valid``, ``cost_data[12:0]``
     - out
     - One cost a cycle, E a pass, in ascending dx.
   * - ``cost_first``, ``cost_last``
     - out
     - With the first cost of a search (dx = 0 of its first pass) and the last
       (dx = E-1 of its last pass).

The 150 MHz grade
-----------------

Release 1.3 adds a 150 MHz grade of the block, whose levels
``lmm_top_150`` and ``lmm_tile_150`` keep the module names ``lmm_top`` and
``lmm_tile``. Its ports are those of this page, with the same names,
directions and widths, on the same edges and in the same order along each
edge. So are its registers, its result word, which carries ``SHARPNESS`` as
from release 1.2, and every cycle count on this page. Only ``clk`` is
faster, at 6.666 ns. ``pclk``, the scan shift at 20 ns and the minimum
reset lengths are unchanged. From release 1.4 the grade's tile also has a
rule on its inputs and leaves ``cost_data`` undefined outside
``cost_valid`` (section The grade's tile from release 1.4).

The rate is set in core cycles, so the patches a second rise with the
clock. The table gives both grades at the specification's limit of 1,300
cycles a patch, and at the 1,056 cycles a patch that the testbench's
``workload`` run measured at E = 27 in the sign-off of release 1.2's top in
runs R13 and R14. The grade runs the same schedule, so it takes the same
number of cycles a patch, and its own sign-off measured 1,056 cycles again
(runs R15 and R17). Release 1.4's change to the grade keeps the schedule
and every latency, so the cycle counts stay as they are.

.. list-table:: Patch rate by grade, searches back to back
   :header-rows: 1

   * - Grade
     - ``clk``
     - At 1,300 cycles a patch
     - At 1,056 cycles a patch
   * - 133 MHz, ``lmm_top``
     - 7.518 ns
     - 9.77 us a patch, 102,300 patches a second
     - 7.94 us a patch, 126,000 patches a second
   * - 150 MHz, ``lmm_top_150``
     - 6.666 ns
     - 8.67 us a patch, 115,400 patches a second
     - 7.04 us a patch, 142,100 patches a second

The grade's tile from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lowers the grade's power (*Ashwell-LMM specification*, section
Power recovery of release 1.4). The ports of ``lmm_top_150`` do not change,
nor do its registers, its result word or any of its cycle counts. Inside
it, the feeders no longer read one unused map word of each row load with an
even x0, and the east band's registers have clock gates. The ports of
``lmm_tile_150`` keep their names, directions, widths and places. Its load
window is now written in place by a beat counter, which needs the rule
below on its inputs, and its shadow registers stop after their last cost,
which leaves ``cost_data`` undefined outside ``cost_valid``. In the table a
map beat is a cycle with ``map_valid`` at 1 and ``stall`` at 0, and S is the
row slot's length, 11 cycles at E = 27.

.. list-table:: Rules of the grade's tile from release 1.4
   :header-rows: 1

   * - Port
     - Rule
   * - ``map_valid``, ``map_code[95:0]``, ``map_odd``
     - A row load is exactly S map beats, the code of the lowest column
       first. The preload slot of a search is S map beats with no swap.
       ``map_odd`` is taken with the row's last beat. With an even x0,
       ``lmm_top_150`` drives stale codes in bits 95:48 of a row load's
       last beat, which no engine compares.
   * - ``patch_valid``, ``patch_swap``
     - A swap (a patch beat with ``patch_swap`` at 1) comes in the same
       cycle as the first map beat of the next row load. It comes alone,
       with no map beat, only in the last row slot of a search that no
       search follows, which loads no row. A row slot has at most eight
       patch beats, and the first is its swap, so the first patch beat
       after a reset is a swap.
   * - ``stall``
     - A cycle with ``stall`` at 1 is no beat. The beat counters hold with
       every other register of the tile.
   * - ``rst_n``
     - Only a reset ends a row load part-way. It sets the beat counters
       back to the first beat, and the next map beat starts a preload slot.
   * - ``cost_data[12:0]``
     - Defined only in a cycle with ``cost_valid`` at 1. In any other cycle
       it may show stale values.

The feeders of ``lmm_top_150`` drive the tiles in exactly this way.
Assertions on the tile's input registers check the rule in every simulation
of the testbench on the RTL and fail the run at the first swap or patch beat
that breaks it (*Verification plan*, section Release 1.4: the 150 MHz
grade, gives what they leave out). A tile
that is driven otherwise writes codes into the wrong groups of its load
window, and its costs are then undefined.
