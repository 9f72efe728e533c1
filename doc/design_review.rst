Design review
=============

The plan of the matcher was reviewed against its requirements before design
work, by working concrete cases through it: ordinary operation, limits and
errors, resets and mode changes, and the budgets. A second review of the plan
added R9 to R12. R13 and R14 came from building the layouts. Each row gives the failing case, its severity, the fix and the
test or run that covers it. The runs are the testbench's runs (named by their
``+test`` plusarg) and the flow's runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``result_ready`` sends a result twice. With two results
       queued and ready held at 1, the output register cannot know that the
       first left at one edge and presents it again at the next.
     - serious
     - ``result_ready`` drives the output register's load enable and the
       queue's pop through one gate. It is the one port that is not
       registered, and about 3.4 ns remain after its 3.8 ns budget.
     - Runs ``backpressure`` (random ready and long holds) and ``workload``
       (ready held high), bit-exact against the model. The result port
       budget at placement.
   * - R2
     - Map halves swapped when x0 mod 4 is 2 or 3. At x0 = 2 the first word
       lies in bank 2k + 1, so without a rotation engine 0 compares column 4
       instead of 2.
     - serious
     - x0 bits 1:0 travel with the data. The rotator swaps the pair's halves
       when the fetch starts on an odd word, and the tile offsets its engines
       by x0 bit 0.
     - Run ``search``: x0 = 0, 1, 2, 3 and the largest legal x0 (14),
       bit-exact.
   * - R3
     - Frames counted by beats and never ended at ``tlast``. A strip with
       ``tlast`` at beat 600 holds the stall forever, a 61-beat patch shifts
       every later patch by a third of a row, and ``rst_n`` mid-frame
       misaligns every later frame.
     - serious
     - Every frame ends at ``tlast``. Early and late frames are flagged, the
       first beat after reset starts a frame, and the first frame after
       ``rst_n`` that ends early is discarded (R10).
     - Runs ``frames`` (early and late ``tlast`` on both streams) and
       ``core_reset``.
   * - R4
     - Jobs and patches lose their pairing. An out-of-range job refused by
       ``apb_pslverr`` leaves its patch to the next job, and ``presetn`` alone
       emptying the job FIFO leaves queued patches without jobs.
     - serious
     - An out-of-range job is queued with a flag, consumes its patch and
       returns a flagged result. Only a write to a full FIFO (or during
       ``rst_n``) is refused. ``presetn`` alone leaves the job FIFO and the
       core untouched.
     - Runs ``search`` (out-of-range jobs mid-sequence) and ``apb_reset``
       (``presetn`` with four jobs queued).
   * - R5
     - A toggle crossing reports a phantom event after ``rst_n`` alone, since
       the ``clk`` side returns to 0 while the ``pclk`` side still holds 1.
     - serious
     - Core signals cross as levels or a Gray count, and every ``pclk``
       receiver of a core signal is reset by ``rst_n`` synchronized into
       ``pclk``.
     - Run ``core_reset`` (status and ``irq`` stay clear after ``rst_n``
       alone) and the four-state reset simulation of the netlists.
   * - R6
     - Tile area undercounted. A patch operand register for every engine adds
       1,536 flops, and scan flops are 63.5 um2, which starts the planned tile
       at 73% instead of 58%.
     - serious
     - One operand register for every 8 engines. Areas counted with scan
       flops, and the outline derived from the first synthesis.
     - First synthesis counts in ``runs/``. The floorplan check in CI holds
       the tile at 58% and the top at 52% and 1.6:1.
   * - R7
     - The die had no core margin, since the regions summed to the die width.
     - moderate
     - 20 um a side for the TopMetal ring, and utilization measured on the
       core.
     - Floorplan check in CI.
   * - R8
     - Engine counts 37 to 40 cannot meet 1,300 cycles a patch. Each of the
       384 row loads needs E + 15 codes and the banks give 16 a cycle, so the
       floor is 1,320 cycles at E = 40.
     - noted, no change
     - E is chosen within 24 to 36, and the specification gives the rate for
       every E.
     - The goal ``bench_patch_cycles`` at most 1,300, from run ``workload``.
   * - R9
     - A strip load queued behind a search freezes that search's result. The
       load stalls the core once the last read is captured, so the running
       search cannot finish. If software waits for that result before it
       lets the DMA send the strip, nothing moves again.
     - serious
     - A strip load starts only when every earlier job's result has entered
       the result queue. This costs some tens of cycles for each reload and
       leaves the sustained rate unchanged.
     - Run ``sequencing``: the strip is withheld until the earlier result
       has been received.
   * - R10
     - After ``rst_n`` in mid-frame, the sender completes the frame, and the
       remainder uses up the first new job with a frame error. Every later
       patch is then searched with the job before it.
     - serious
     - On each stream, the first frame after ``rst_n`` that ends early is
       discarded. It uses up no job and completes no strip load.
     - Run ``core_reset``: ``rst_n`` after 30 of 60 patch beats and after 300
       strip beats, then clean frames with exact results.
   * - R11
     - An asynchronous ``presetn`` can corrupt a job push. It clears the bus
       registers that drive the FIFO's push inside the setup window of the
       FIFO, which it does not reset, so a partial job can be queued.
     - serious
     - ``presetn`` is synchronized into ``pclk`` and clears the bus registers
       that feed the FIFO synchronously, so each push is whole or absent.
     - Run ``apb_reset``: ``presetn`` swept over 24 phases of a job write,
       each job checked as queued whole or not at all.
   * - R12
     - A job after ``rst_n`` can search a partly written or uninitialized map
       with no error flag, since the strip-error flag was only set by a wrong
       ``tlast``.
     - serious
     - ``rst_n`` sets the strip-error flag, and only a complete strip load
       clears it.
     - Run ``core_reset``: ``rst_n`` during a strip load, then a job without
       a new strip returns ``STRIP_ERROR``.
   * - R13
     - Top area undercounted. The plan gave the top's own cells 460,000 um2,
       and its first synthesis gave about 500,000 um2 with scan flops, which
       would have started the top above 52%.
     - moderate
     - The floorplan script sizes the core from the measured cell area and
       fails when the top moves more than 15% from the figure it was
       derived for.
     - Floorplan check in CI, which holds the top at 52% and 1.6:1.
   * - R14
     - The plan has no fill. The routed layouts reach none of the kit's
       global metal density minimums (Metal2 at 12% on the whole die), and
       sign-off's DRC leaves density out, so nothing would show it.
     - serious
     - A fill step adds floating fill to each level's GDS after the merge
       and checks every fill shape against the drawn shapes and the grid
       before it writes. The same metal fill enters each level's routed
       database. The tile fills Metal1 alone, and the top fills the layers
       that it routes over the tiles.
     - Sign-off's DRC, which runs the kit's density deck on the top's GDS,
       run R1; the fill step's own check (``make fill-bad``).

Release 1.2 review
------------------

The plan of release 1.2, which adds ``SHARPNESS`` to the result word as an
ECO of release 1.1's top and times ``scan_en`` in the shift mode, was
reviewed against the requirements, the released RTL, constraints and flow.
The review found the three faults below, which the plan carries fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Timing ``scan_en`` in the shift mode from ``clk`` alone makes every
       path into a ``pclk`` scan flop a crossing from ``clk`` to ``pclk``,
       judged against the bound of one core period, 7.518 ns, which an
       input delay of 8.0 ns cannot meet. Changing the top's constraints
       would also fail release 1.1's own sign-off from the same commit.
     - serious
     - ``scan_en`` gets a second input delay, from ``pclk`` (8.0 ns and
       0.1 ns), and each clock's arrival at the other clock's scan enable
       pins is cut by a false path with its reason. Only the ECO top's
       added constraints do this, so release 1.1's constraints stay. The
       arrival from ``pclk`` at ``clk`` flops misses the bound as well, by
       7.3 ns at slow, so it is cut too.
     - Sign-off of ``lmm_top_eco`` in the shift mode: slack passes at every
       corner. ``make scan-enable`` times all 6,247 scan enable pins from
       their own clock and shows what the false paths cut. Sign-off's
       crossing item for these pins was a pending row until release 1.3,
       whose review (F2) returned the ECO top's sign-off shift mode to the
       top's constraints.
   * - E2
     - Timing ``scan_en`` at both levels would change the tile's
       constraints, which stamp the tile's synthesis and layout and from
       which its views are written, while the tile stays as released. The
       flat check also listed ``scan_en`` as constant in the shift mode and
       fails where it is not.
     - moderate
     - The tile's constraints and views stay. ``scan_en`` into each tile is
       timed by the ECO top's flat check, whose constant list drops it in
       the shift mode.
     - Flat timing of the ECO top (``make flat-timing`` with
       ``TOP_BLOCK=lmm_top_eco``): ``scan_en`` rows for each tile at slow
       and fast, positive. The tile's final DEF and views equal release
       1.1's.
   * - E3
     - Taking the curvature from the fit unit's ``divisor`` register gives
       wrong results. It is loaded only for an axis that is neither on an
       edge nor a plateau, the across-track axis overwrites the along-track
       value, and a result without a search leaves it, and the neighbour
       differences, from the job before.
     - moderate
     - The curvatures come from the neighbour differences that are loaded
       when the minimum is taken and held through the write, selected by
       the edge flags and forced to 0 when the head record is not searched.
       Only ``hold_data[15:8]`` and ``result_data[15:8]`` of the result
       queue change, and both are kept registers of the released netlist.
     - The ``sharpness`` segment of run ``search``: each axis smaller,
       plateaus after a sharp job, and a result without a search right after
       a searched one; ``SHARPNESS`` is compared bit-exactly with the model
       in every run.

Release 1.3 review
------------------

The plan of release 1.3, which adds a 150 MHz grade of both levels
(``lmm_tile_150`` and ``lmm_top_150``), was reviewed against the
requirements, the grade's locked limits and the records, constraints and
flow of release 1.2, for faults against the budgets and between the
parts. The review found the four faults below, which the plan and the
grade's limits carry fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Keeping release 1.1's outlines for the grade cannot hold. The flow
       derives each outline from the synthesized cell area (the tile's
       width in whole 0.48 um sites at 58%, at a height of 408.24 um), so
       just over 11 um2 more tile cells step the tile to 1434.72 um and
       585,710 um2, over its die-area goal of 585,600 um2, and the top has
       657 um2 of room under its goal. Freezing the outlines instead fails the
       floorplan check, which holds the starting utilization within one
       point of 58% and 52%.
     - serious
     - The grade's outlines follow the floorplan rules from its own
       synthesis: 1.6:1 at the top, 58% and 52% at the start, channels of
       at most 25 um. The die-area goals are left out of the grade's limits
       and join them once its first full pass stands.
     - The floorplan check (CI) and the layout targets check of
       ``lmm_tile_150`` and ``lmm_top_150``, R15: the tile starts at 58.0% in
       1434.24 x 408.24 um (585,514 um2) and the top at 52.2% in 2784.48 x
       1742.58 um (4,852,179 um2, 1.598:1), 179 um2 over the 133 MHz top's
       goal, so the grade is not a drop-in footprint. From release 1.3.1 the
       grade's limits hold die-area goals set from these figures (585,600
       and 4,852,200 um2), which sign-off's goals check passed in the
       release run R21.
   * - F2
     - The plan carried release 1.2's timing of ``scan_en`` in the shift
       mode, and its pending row that blamed the command, into
       ``lmm_top_150``, so the grade's top could never sign off. The row
       is not a fault of the command. Its timing help states that a full
       false path between clocks removes a crossing's bound, which is what
       the cuts do, and no maximum delay within one core period (6.666 ns
       in the grade, 7.518 ns in the 133 MHz grade) can hold the 8.0 ns
       input delay and the enable tree of about 6 ns.
     - serious
     - Sign-off's shift mode holds ``scan_en`` at 1 at every level of both
       grades, as release 1.1's does. The switch between shift and capture
       is timed from each clock by ``make scan-enable`` and the flat timing
       check with release 1.2's added constraints. Release 1.2's top
       returns to the top's constraints in its sign-off shift mode, and its
       pending row is gone from the pending list.
     - Sign-off of release 1.2's top and of ``lmm_top_150`` under the
       release bars (R17, R21), and ``make scan-enable`` and the ``scan_en``
       rows of the flat timing check on both tops at slow and fast: the
       ECO top passes (R15, +1.509 ns into the tiles at worst); the
       grade's top missed in R15 and in the release (-2.925 ns into the
       tiles, -8.416 ns at its own pins, at slow), since placement and
       repair built ``scan_en``'s tree, and passes with the tree built on
       purpose (R18, and the release run of release 1.3.1, R21: +0.936 ns
       into the tiles, +4.934 ns at its pins).
   * - F3
     - A period of 6.667 ns allows 149.993 MHz, below twice 75 MHz, and a
       crossing bound of 6.667 ns is likewise too long.
     - minor
     - 6.666 ns for the period and for the bound of the crossings, in the
       grade's limits and constraints.
     - The grade's limits as locked, which ``signoff lock`` compares with
       the locked copy and passes. Sign-off's timing of both grade levels
       against those limits (period_ns 6.666, max_delays_ns 6.666): R15,
       R17 and R21.
   * - F4
     - A period setting with a default cannot carry the grade's other
       changes (its outline, useful skew against the tile's clock tree
       skew bound of 0.15 ns, placement and repair settings) without hidden
       switches for the grade in shared scripts, or without moving the
       final DEF files of the 133 MHz grade.
     - minor
     - Each level of the grade has its own settings in the flow, read by it
       alone, and the scripts and constraints that the 133 MHz grade reads
       stay as they are. The 133 MHz grade's final DEF checksums are kept
       in the run record and compared by the release run.
     - ``make def-checksums`` in ``make signoff``: the 133 MHz grade's
       final DEF files equal R14's byte for byte in R15 and in the release
       runs R17 and R21.

Release 1.4 review
------------------

The plan of release 1.4, which lowers the power of the 150 MHz grade as a
drop-in revision of release 1.3.1's grade, was reviewed against the
requirements, the grade's locked limits, release 1.3.1's RTL, floorplans and
records, and the power breakdown of that grade (*Where the power goes*).
The review found the four faults below, which the plan carries fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Gating the fit unit's and the result queue's registers with
       ``stall`` deadlocks or repeats results. The backpressure stall is set
       while the fit unit holds a result and the result queue is full, and
       the queue reports full from its second entry. With the queue's clock
       off in a stall, the second entry never empties, so the stall never
       ends and the receiver takes the same word in every cycle. With the
       fit unit's clock off, the queue takes the result in the stall's last
       cycle while the fit unit's write state is held, so the result is
       written again a cycle later. A job record pushed in the first cycle
       of a stall is lost.
     - serious
     - The minimum unit's gates take ``stall``, since its registers already
       hold in a stall. The fit unit's and the result queue's gates take
       their own load enables alone, as their registers behave in release
       1.3.1.
     - The locked testbench's ``backpressure`` runs on the grade's RTL
       (sign-off's bench check of ``lmm_top_150``) and on its netlists
       (sign-off's gatesim check), bit-exact, with the ``workload`` run at
       1,056 cycles a patch. An assertion in the RTL that no result word is
       taken twice (``result_taken_once`` and ``result_count_kept`` at the
       result queue), active in every run of the testbench on the RTL.
       ``make grade-rtl-bad`` shows it failing on a copy whose result
       queue's gate also takes ``stall``.
   * - G2
     - The grade's floorplan scripts derive each outline from the
       synthesized cell area, so the new RTL moves both outlines. The
       tile's 1434.24 x 408.24 um outline holds 339,598 um2 of cells at 58%
       against 339,509 um2 synthesized, 89 um2 of room, so a beat counter
       of four scan flops (254 um2) alone steps its width one site to
       585,710 um2, over the die-area goal of 585,600 um2. The top has
       21 um2 of room, and its new gates replace the enable logic of about
       950 registers.
     - serious
     - The grade's floorplans fix both outlines at release 1.3.1's die and
       core, with the tiles and SRAMs at their places, and place every pin
       as release 1.3.1 did (``flow/grade_150/pins.tcl``, with the lists
       ``flow/lmm_tile_150/pins.tcl`` and ``flow/lmm_top_150/pins.tcl``,
       written by ``scripts/pin_list.py``). The starting utilization may
       move within the floorplan check's one point of 58% and 52%.
     - ``make pins-frozen`` compares each final layout's pins with release
       1.3.1's (``runs/pins``), and ``make pins-frozen-bad`` shows it
       refusing a tile with ``scan_en`` moved one row. Sign-off's die-area
       goals of both grade levels, and the floorplan check in CI. With the
       RTL unchanged, the frozen floorplan gave release 1.3.1's floorplan
       and placement DEF files byte for byte.
   * - G3
     - A tile target of 32.0 mW did not support the top's 200.0 mW. The
       top's own power is 234.73 - 4 x 39.14 = 78.2 mW, so tiles at 32.0 mW
       need the top's own at 72.0 mW, a cut of 6.2 mW, where the top's own
       changes give about 5.5 mW at best.
     - minor
     - The tile's target is 31.0 mW. The plan states that the top's
       200.0 mW needs the tile at its target and about 2 mW from the top's
       own changes.
     - Sign-off's ``power_mw`` goals of both grade levels, at most 31.0 mW
       in ``signoff/lmm_tile_150.toml`` and 200.0 mW in
       ``signoff/lmm_top_150.toml``. Until a figure meets its goal it
       stands in ``signoff/pending`` with the figure.
   * - G4
     - A surviving mutant that an extra bench catches does not count at a
       release. Sign-off counts extra benches for coverage and mutants but
       not at a release, and the locked benches cannot change. The grade's
       margins over the release bars are two mutants of 30 in both levels,
       and five of 20 in the tile's control logic and four in the top's.
     - minor
     - A mutant of a power-saving enable that changes no output is left to
       sign-off's own proof. The bars must hold with the locked benches
       alone, and each survivor is listed with its analysis.
     - Sign-off's mutant check of both grade levels with the release bars.
       Coverage and mutants of both grade levels run in CI (``make test``).
       The tile holds the bars with its locked bench alone (28 of 30, 17 of
       20); the top misses the first by one (25 of 30 in runs R23, R25 and
       R27, with three survivors that release 1.3.1's draw did not have and
       that no run of the locked bench sees), which stands in
       ``signoff/pending``; in the release run R28 the check fails the
       release bars, and the grade's top is not signed off.
