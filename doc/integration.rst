Integration notes
=================

``lmm_top`` is the census-transform landmark matcher of the navigation
processor, a hard block on IHP SG13G2 with four instances of the tile
``lmm_tile`` and ten SRAMs inside it. These notes give what you need to place
it on the chip, connect its clocks, resets, supply and test ports, and close
timing to its neighbors. The ports and registers are defined in the
*Ashwell-LMM interface*, the function, floorplan and clocking in the
*Ashwell-LMM specification*, and the files that you receive in
*Hand-off views*. Section Release 1.3: the 150 MHz grade covers the faster
grade of release 1.3, and the other sections describe the 133 MHz grade.

Every figure on this page comes from run R11, ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff`` in a build folder of
commit b1e6267, unless its table or sentence names another source. The later
commits change the mutants' proofs, the run records and documents alone, so
R11's layouts and flow are those of b1e6267. R11 ran in an existing build
folder, not a fresh clone. The release run R12, ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` in a fresh clone of the
release commit, is to confirm these figures. A figure of the outline, pins,
fill or supply comes from R11's final DEF of ``lmm_top`` and LEF of
``lmm_tile``, a timing, power, drop or density figure from R11's sign-off
reports, and a scan, insertion or layout figure from the project's own
checks, which ``make signoff`` ran after sign-off in R11.

R12, in a fresh clone of the release commit a54ccd0 with an empty build
folder, gave SIGNOFF PASS at both levels under the release bars, passed
every own check and the hand-off's checks, and built final DEF files equal
to R11's byte for byte; its sign-off figures equal R11's, so every figure on
this page holds for R12 too.

Both levels signed off in R11 with SIGNOFF PASS. All the project's own
checks that ``make signoff`` runs passed, which are scan shift, reset
state, flat timing, layout targets, the timing with fill and the
equivalence of the final netlists with the RTL. ``make handoff`` then
passed its readback and its model comparison (*Hand-off views*).

Release 1.1 changes the block's views and the tile's pins. The timing models
of both levels are now written from parasitics extracted as sign-off
extracts them, with a second model at each corner for the scan shift mode
(*Hand-off views*, section Files). The tile's west and east signal pins are
now 1.92 um long, and the top was placed and routed again against the new
tile models. Its pins on the north and east edges and its patch stream pins
moved along their edges. The die, the tile positions and the supply grid are
those of release 1.0.

Release 1.2
-----------

Release 1.2 hands off the ECO top of release 1.1 under the same name,
``lmm_top``. It differs from release 1.1's top in one function: bits 15:8 of
the result word carry ``SHARPNESS`` (*Ashwell-LMM interface*, section Result
port, and *Ashwell-LMM specification*, section Sharpness), where release 1.1
gives 0. Software that ignores the reserved bits sees no other change, and
the patch rate is the same. The change was made on release 1.1's routed
layout: the die, the pins and their order, the outline, the tiles and
SRAMs, the supply grid, the clock tree and every cell of release 1.1 but 24
stand where they stood, 179 cells were added beside the fit unit and the
result queue, and 331 nets were routed again. The scan chains hold the same
flops in the same order. Sign-off's own comparison with release 1.1's
layout (its ``frozen`` check) passed in run R13.

The ECO top's constraints are release 1.1's in both modes, and its
sign-off reads them alone. The shift mode holds ``scan_en`` at 1, so
sign-off times the shift itself but not the switch of ``scan_en`` between
shift and capture. Sign-off cannot take that analysis. ``scan_en`` reaches
the scan flops of both clocks, so it must be timed from each clock, with
each clock's arrival at the other clock's flops cut. Sign-off's crossing
rule counts such a full false path between clocks as a crossing without a
bound, as its timing help states. A bound of one core period (7.518 ns)
cannot hold the port's 8.0 ns budget plus the enable tree, which takes up
to 6.0 ns at the slow corner.

The project's own checks time the switch instead, with the added
constraint file ``constraints/lmm_top_eco.sdc`` read after the top's.
``make scan-enable`` times every scan enable pin of the top from its own
clock at the slow and fast corners, and the flat check (``make
flat-timing``) times ``scan_en`` into each tile. Under that file
``scan_en`` has a budget of 8.0 ns (0.1 ns early) from the reference
arrival of each clock, and a false path cuts each clock's arrival at the
other clock's scan enable pins. Drive ``scan_en`` so that it meets both
budgets. The hand-off gives these constraints as
``lmm_top_shift_scan_enable.sdc``, beside the shift mode's own
``lmm_top_shift.sdc`` (*Hand-off views*, section Release 1.2).

The figures below are release 1.1's (run R11) unless a sentence names a
later run. In R13 the ECO top's worst setup slack at the slow corner is
+0.455 ns (+0.494 ns in release 1.1), on a path from the fit unit to the
result queue, its worst hold slack at the fast corner +0.078 ns as before,
its power 209.48 mW and its static drop 0.20%, as before. With ``scan_en``
held, sign-off's timing group gives a worst setup slack of +6.268 ns in
the shift mode at the slow corner, as in release 1.1 (a timing-only run on
a copy of R14's build folder; R13 and R14 gave +5.180 ns at a ``scan_en``
path, when sign-off's shift mode timed ``scan_en``). ``make scan-enable``
timed all 6,247 scan enable pins of the top from their own clock: the
worst setup slack is +5.178 ns and the worst hold slack +0.122 ns, both
at ``clk`` flops.

Release 1.3: the 150 MHz grade
------------------------------

Release 1.3 adds a 150 MHz grade of the block beside the 133 MHz grade that
the rest of this page describes. Its top, ``lmm_top_150``, has the function
of release 1.2, ``SHARPNESS`` included, and holds four instances of its
tile, ``lmm_tile_150``. The modules keep the names ``lmm_top`` and
``lmm_tile``. The ports, their edges and their order along each edge are
those of the 133 MHz grade (*Ashwell-LMM interface*, section The 150 MHz
grade). Both levels are synthesized at the grade's period and laid out
anew, so their layouts, netlists and timing models are the grade's own.

Sign-off passed both grade levels in runs R15 and R17, the release run
of release 1.3. In that release the grade's top misses the switch of
``scan_en`` in the shift mode, which sign-off does not time and the scan
enable check and the flat check do (-2.925 ns into the tiles at slow); a
later commit builds ``scan_en``'s tree on purpose and passes both checks
(run R18). The grade's top is 2784.48 x 1742.58 um, one site wider than
the 133 MHz top. Its insertion delay is given in section Clocking below.

Views
~~~~~

The hand-off holds the views of ``lmm_tile_150`` and ``lmm_top_150``
beside those of the 133 MHz grade: the GDS, the LEF, Liberty models at the
slow, typical and fast corners in both modes, the netlist, the SPEF of each
corner and the SDC of each mode (*Hand-off views*). Inside them the modules
are named ``lmm_top`` and ``lmm_tile``, as in the 133 MHz grade's views, so
read the views of one grade alone into your design.

Clocking
~~~~~~~~

``clk`` must run at 150 MHz (6.666 ns) or slower and ``pclk`` at 50 MHz (20
ns) or slower, with no phase relation between them. ``pclk`` must not run
below 12.5 MHz (80 ns), so that every value of the strip-error flag lasts
past a ``pclk`` edge. ``clk`` may pause between two edges. A pause of
``pclk`` counts as one period. The crossings inside the block are bounded by
one core period, 6.666 ns, without clock latency, and have no hold check. To
shift the chains, run both clocks at 20 ns or slower, as in the 133 MHz
grade. The specification caps the core insertion delay at 5.1 ns to every
flop and SRAM at the slow corner in this grade as well (*Ashwell-LMM
specification*, section Clocking of the grade), so your tree up to the
``clk`` pin may take 5.1 ns less the grade's latest arrival inside the
block. In release 1.4 that arrival is 2.819 ns (R30), which leaves your tree
2.28 ns: 0.59 ns less than in release 1.3.1, whose latest arrival was 2.229
ns (R18) and left 2.87 ns.

.. list-table:: Clock arrivals of the grade's top in release 1.4 (ns)
   :header-rows: 1

   * - Corner
     - Insertion of ``clk`` to every flop and SRAM, tiles included
     - Reference arrival of the port budgets, ``clk``
     - Reference arrival, ``pclk``
   * - slow, 1.08 V, 125 C
     - 1.891 to 2.819
     - 2.412
     - 0.432
   * - typical, 1.20 V, 25 C
     - not measured
     - 1.528
     - 0.277
   * - fast, 1.32 V, -40 C
     - not measured
     - 1.023
     - 0.192

The insertion range is the flat timing check's in run R30, which built
release 1.4's grade again from its commit, signed it off and ran the
grade top's own checks. The reference arrivals are the late arrivals at
the reference registers in sign-off's timing reports of R30, as in section
Clocks for the 133 MHz grade. The flat check gives the port registers of
``clk`` at 1.522 to 2.649 ns at slow (mean of early and late arrival) and
those of ``pclk`` at 0.407 to 0.414 ns. Read outside make with the check's
commands, the earliest ``clk`` figure is the clock pin of the result
queue's output clock gate and the latest the result port's registers
behind that gate.

Port budgets
~~~~~~~~~~~~

The top's port budgets are those of section Port budgets, in nanoseconds,
counted from the reference arrival of each clock in the table above, with
the same drivers and loads. They are your side's delays and do not scale
with the block's clock. Since the period is 0.852 ns shorter, each budget
leaves less slack inside the block than in the 133 MHz grade. The tile's
budgets are derived again at 6.666 ns (*Ashwell-LMM specification*, section
Budgets of the grade).

Outline
~~~~~~~

The grade's outlines are frozen from release 1.3.1. Its limits hold each
level's die area to a goal set from the grade's first full pass, so a
layout one site column wider fails sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Die area
     - Goal
   * - ``lmm_tile_150``
     - 1434.24 x 408.24 um
     - 585,514 um2
     - at most 585,600 um2
   * - ``lmm_top_150``
     - 2784.48 x 1742.58 um (1.598:1)
     - 4,852,179 um2
     - at most 4,852,200 um2

The grade's tile has the 133 MHz tile's outline. The grade's top is one
site (0.48 um) wider than the 133 MHz top, so the grade is not a drop-in
footprint for the 133 MHz grade. The pins keep their edges and their
order, but their positions along an edge differ between the grades. Plan
your floorplan from the grade's own LEF of ``lmm_top``, and do not
exchange one grade's views for the other's in a placed design.

Constraints
~~~~~~~~~~~

The grade's constraints are ``constraints/lmm_top_150.sdc`` and
``constraints/lmm_tile_150.sdc``. They are the 133 MHz grade's with the
core period, the bound of the crossings and the bound of ``rst_n`` and
``presetn`` at 6.666 ns, and, in the tile's file, the port budgets derived
again. Sign-off's shift mode holds ``scan_en`` at 1 at both levels of the
grade, as it does for release 1.2's top. ``make scan-enable`` and the flat
timing check time the switch of ``scan_en`` from each clock, with
``constraints/lmm_top_eco.sdc`` read after ``constraints/lmm_top_150.sdc``.
The *Ashwell-LMM specification*, section Scan enable in the shift mode,
says why sign-off does not time it.

Clocks
------

``clk`` must run at 133 MHz (7.518 ns) or slower and ``pclk`` at 50 MHz (20
ns) or slower, but not below 12.5 MHz (80 ns), so that every value of the
strip-error flag lasts past a ``pclk`` edge. ``clk`` may pause between two
edges. A pause of ``pclk`` counts as one period. The two have no phase
relation, so keep them asynchronous in your constraints. The crossings
inside the block are bounded by a maximum delay of one core period without
clock latency and have no hold check.

The block's own tree carries ``clk`` from the pin to every flop and SRAM,
the tiles' included. The specification caps the core insertion delay at
5.1 ns to every flop and SRAM at the slow corner, to match the warp engine
and the navigation core. The latest arrival inside the block is 2.338 ns
after the ``clk`` pin in R11, so your tree up to the pin may take up to
2.76 ns at the slow corner.

.. list-table:: Insertion delay of ``clk`` inside the block (ns)
   :header-rows: 1

   * - Corner
     - Every flop and SRAM, tiles included
     - Source of that range
     - Reference arrival of the port budgets, ``clk``
     - Reference arrival, ``pclk``
   * - slow, 1.08 V, 125 C
     - 1.834 to 2.338
     - flat timing check in R11
     - 2.068
     - 0.403
   * - typical, 1.20 V, 25 C
     - 1.163 to 1.528
     - read on R11's netlists and parasitics, outside the check
     - 1.320
     - 0.259
   * - fast, 1.32 V, -40 C
     - 0.783 to 1.059
     - read on R11's netlists and parasitics, outside the check
     - 0.896
     - 0.180

The flat ranges come from the top's netlist linked with the tile's in all
four instances, with the parasitics that sign-off extracted for each level,
and include the constraints' 5% derate, early for the lower bound and late
for the upper. The flat timing check judges the cap at the slow corner only,
where the specification sets it. The typical and fast ranges were read with
the check's own commands at those corners, outside make, and no check judges
them. The slack of every path across a tile's edge is given in *Flat timing
into each tile*.

The reference arrivals are those of sign-off's timing reports in R11, from
the pin to the register nearest the mean arrival of all the top's registers
of that clock. The port registers of ``clk`` lie within 0.096 ns of that
reference at the slow corner (0.074 ns typical, 0.055 ns fast), and those
of ``pclk`` within 0.004 ns. The flat timing check prints the port
registers' arrivals at the slow and fast corners, and the typical ones were
read with its commands outside make. To a neighbor, the block looks like a
set of registers clocked at the reference arrival after its clock pin.

Port budgets
------------

Each budget is the time that the outside may take, counted from the
reference arrival in the table above. For an input, your driving register's
clock-to-output time and the wire to the pin must fit in it. For an output,
the wire from the pin, your receiving register's setup time and your clock
skew must fit in it before the next edge. The stream, result and APB ports
are registered at the boundary, one flop with no logic between it and the
pin, so each of their budgets meets a single wire and flop inside the block.
The scan ports meet the first or last flop of their chain, which for the
tiles' chains stands inside a tile.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - Interface, edge
     - Ports
     - Clock
     - Budget (ns)
     - Worst setup slack, slow (ns)
     - Worst hold slack, fast (ns)
   * - patch stream, west
     - ``patch_tdata[63:0]``, ``patch_tvalid``, ``patch_tlast`` in,
       ``patch_tready`` out
     - ``clk``
     - 3.0
     - +3.191
     - +0.078
   * - strip stream, west
     - ``strip_tdata[63:0]``, ``strip_tvalid``, ``strip_tlast`` in,
       ``strip_tready`` out
     - ``clk``
     - 4.1
     - +1.609
     - +0.094
   * - result port, east
     - ``result_data[63:0]``, ``result_valid`` out, ``result_ready`` in
     - ``clk``
     - 3.8
     - +1.112
     - +0.249
   * - APB and interrupt, north
     - ``apb_*``, ``irq``
     - ``pclk``
     - 8.0
     - +11.009
     - +0.151
   * - scan ports, north
     - ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - ``clk``
     - 3.0
     - +1.066
     - +0.236
   * - scan chain 31, north
     - ``scan_in[31]``, ``scan_out[31]``
     - ``pclk``
     - 3.0
     - +14.968
     - +0.283

The slack columns come from sign-off's timing reports of R11 in the
functional mode, which list the worst path of each endpoint. Each figure is
the least slack that the reports give for a path from or to one of the
interface's ports. The result port's hold slack is that of
``result_ready`` to ``u_result_queue.hold_valid``. Other hold paths through
``result_ready`` end on registers whose worst hold path starts elsewhere,
so the reports do not give them separately.

While the chains shift at 20 ns, every port has a budget of 8.0 ns from the
reference arrival of its clock. In both modes the constraints also assume
that an input changes no earlier than 0.1 ns after the reference arrival,
and they time each output to change no earlier than that arrival, so your
hold margin at a receiving register comes from your own wire and tree. The
budgets hold for inputs driven as strongly as ``sg13g2_buf_4``, clocks as
``sg13g2_buf_8``, and 20 fF on each output. Put a buffer near the pin where
your load is larger.

``result_ready`` is the one stream, result or APB input that is not
registered at the boundary. It drives the load enable of the result output
register and the pop of the result queue through one gate, so drive it from
a register close to the east edge. It has the least setup slack of the
stream, result and APB ports.

``rst_n`` and ``presetn`` are asynchronous. The constraints bound them from
the pin to their synchronizers by one core period and check no hold on them.
At the slow corner in R11, ``rst_n`` has +6.305 ns of recovery slack and
``presetn`` +7.000 ns of setup slack against that bound.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in every clock domain that it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - What it clears alone
   * - ``rst_n``
     - core, and every ``pclk`` receiver of a core signal
     - 80 ns and four periods of the slower clock, with both clocks running
     - the core, the tiles and the job FIFO on both sides
   * - ``presetn``
     - APB
     - 80 ns and four ``pclk`` periods, with ``pclk`` running
     - ``IRQ_ENABLE``, ``IRQ_STATUS``, ``irq`` and the bus interface

You may assert either reset alone, or both, at any time and in any order,
and release them in any order. The *Ashwell-LMM interface* (section Clocks
and resets) gives what each one does alone. Shorter pulses, or pulses with
the clocks stopped, are not specified. At power-up, hold both resets low
until both clocks have run for at least 80 ns and four periods of the
slower clock.

While ``rst_n`` is low, and until the core has left reset,
``patch_tready``, ``strip_tready`` and ``result_valid`` are 0. Until the
release has reached the ``pclk`` domain, a write to ``JOB`` is refused with
``apb_pslverr``. After ``rst_n`` the strip-error flag is set, so load a
strip with a job that has ``NEW_STRIP`` set before you trust a result. A
sender that ``rst_n`` cuts may finish its frame, and the block discards the
remainder. A sender's own short first frame after the release is discarded
the same way, without a flag, and its job takes the next frame.

``test_mode`` bypasses the reset synchronizers and takes both resets
straight to the reset pins of the flops. Hold ``test_mode`` at 0 in the
functional mode, and hold ``rst_n`` and ``presetn`` at 1 while the chains
shift.

Software sequence
-----------------

1. After reset, read ``ID`` and ``CONFIG``. ``CONFIG`` gives the engine count
   E, from which the largest legal x0 is 41 - E.
2. Enable the ``DONE`` interrupt in ``IRQ_ENABLE`` if you want it.
3. Write a ``JOB`` with ``NEW_STRIP`` set for the first patch of a strip, and
   start the DMA on the strip. The strip is taken once that job reaches the
   head of the queue and every earlier result has entered the result queue.
4. Write one ``JOB`` for every patch that the warp engine sends. A write that
   returns ``apb_pslverr`` was not queued, because the FIFO was full or
   ``rst_n`` was asserted. Retry it later.
5. Take the results from the result port in job order. Check the error flags
   before you use ``DX``, ``DY`` and the subpixel offsets.

Nothing in the block waits for software between jobs, so a sustained stream
needs only jobs ahead of the patches. The block is built with E = 27 and
takes 1,056 core cycles a patch with searches back to back (the testbench's
``workload`` run in R11's sign-off of the top).

Outline and pins
----------------

The die is 2784.00 x 1742.58 um (1.5976:1). Its core, 2743.68 x 1697.22 um,
sits 20.16 um inside the west and east edges and 22.68 um inside the south
and north edges, the planned 20 um margin rounded up to whole sites and rows.
The margin holds the supply ring. The four tiles stand in a column toward
the east side, and the ten SRAMs in a column toward the west side.

The signal pins are on the west, east and north edges, none on the south
edge. On the west and east edges each pin is a Metal3 rectangle of
0.72 x 0.20 um at the edge. On the north edge each is a Metal4 rectangle of
0.20 x 0.72 um, and ``clk`` one of 0.20 x 0.80 um.

.. list-table:: Pins of ``lmm_top`` by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position along the edge (um)
   * - west
     - strip stream: ``strip_tdata[63:0]``, ``strip_tvalid``,
       ``strip_tlast`` in, ``strip_tready`` out
     - 67
     - y 174.30 to 784.14
   * - west
     - patch stream: ``patch_tdata[63:0]``, ``patch_tvalid``,
       ``patch_tlast`` in, ``patch_tready`` out
     - 67
     - y 1052.52 to 1397.76
   * - east
     - result port: ``result_data[63:0]``, ``result_valid`` out,
       ``result_ready`` in
     - 66
     - y 1104.18 to 1218.84
   * - north
     - ``scan_in[31:20]``, the top's own chains
     - 12
     - x 30.72 to 958.08
   * - north
     - ``scan_en``
     - 1
     - x 282.72
   * - north
     - ``scan_out[31:20]``
     - 12
     - x 864.48 to 880.32
   * - north
     - ``test_mode``
     - 1
     - x 959.52
   * - north
     - APB and ``irq``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``, ``irq`` out
     - 82
     - x 960.96 to 1168.32
   * - north
     - ``presetn``, ``clk``, ``pclk``, ``rst_n``, among the APB pins
     - 4
     - x 1015.68, 1071.84, 1081.92 and 1089.12
   * - north
     - ``scan_in[19:0]``, the tiles' chains
     - 20
     - x 1136.64 to 1184.16
   * - north
     - ``scan_out[19:0]``, the tiles' chains
     - 20
     - x 2621.28 to 2648.64

Positions are the pin centers, y from the south edge and x from the west
edge. The west edge has 134 pins, the east edge 66 and the north edge 152,
352 in all, and ``VDD`` and ``VSS`` add two supply pins.

Signals inside the block use Metal2 to Metal5, the supply uses TopMetal1 and
TopMetal2 over the whole die, and the GDS holds fill on every layer from
Activ to TopMetal2. Route nothing of your own over the block, and reach the
pins from outside its outline.

The tile
~~~~~~~~

You place only ``lmm_top``. The tile's views are handed over with it, and
its outline and pins are given here for a reader of those views. The tile is
1434.24 x 408.24 um, placed four times in R0 at x 1184.16 um and y 26.46,
453.60, 880.74 and 1307.88 um in ``lmm_top``, with 18.90 um channels between
the instances. Its signal pins are Metal3 rectangles of 1.92 x 0.20 um
(``clk`` 0.80 x 0.20 um), 161 on the west edge, 21 on the east edge and none
on the others. Each signal pin starts at the edge and reaches 1.92 um into
the tile. The tile's own router keeps off the outer 0.96 um of each west and
east signal pin, where the top's wires land. In R11's abstract the tile's
metal keeps at least 0.815 um from the edge in every one of the 181 edge
pins. Release 1.0's pins were 0.72 um long, and the tile's metal came to
within 0.335 um of the edge in them, which left the top's router too little
room on some (*Block timing models*, section The Metal3 markers at the
tiles' east pins).

.. list-table:: Pins of ``lmm_tile`` by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position, y from the south edge (um)
   * - west
     - ``map_code[95:0]``, ``map_valid``, ``map_odd``
     - 98
     - 42.00 to 193.20
   * - west
     - ``stall``, ``scan_in[4:0]``, ``scan_en``, ``rst_n``
     - 8
     - 194.46 to 203.28
   * - west
     - ``clk``
     - 1
     - 204.12
   * - west
     - ``patch_code[47:0]``, ``patch_valid``, ``patch_swap``,
       ``patch_pass_start``, ``patch_pass_end``, ``patch_search_start``,
       ``patch_search_end``
     - 54
     - 214.62 to 362.04
   * - east
     - ``cost_last``, ``cost_first``
     - 2
     - 101.22 and 106.26
   * - east
     - ``scan_out[4:0]``
     - 5
     - 165.48 to 170.52
   * - east
     - ``cost_valid``
     - 1
     - 191.94
   * - east
     - ``cost_data[12:0]``
     - 13
     - 306.60 to 365.82

The tile's ``VDD`` and ``VSS`` pins are its Metal5 straps, 11 of each net,
3.0 um wide, running the tile's length at a pitch of 37.80 um, with the two
nets alternating. Its budgets are those of the specification's section Tile
port budgets.

Supply
------

``VDD`` and ``VSS`` enter the block on TopMetal1 and TopMetal2 only. The
grid of ``lmm_top`` is a ring in the core margin and straps across the
whole die, with Metal1 rails in the rows, Metal5 straps over the SRAMs and
TopVia1 onto the tiles' Metal5 straps.

.. list-table:: Supply grid of ``lmm_top``
   :header-rows: 1

   * - Part
     - Layer
     - Width (um)
     - Pitch of one net (um)
     - ``VDD``, ``VSS``
     - Position
   * - ring, west and east sides
     - TopMetal1
     - 4.5
     - n/a
     - 1 each a side
     - ``VDD`` outside, 5.16 to 9.66 um from the edge, ``VSS`` 2.0 um
       inside it, 4.0 um from the core
   * - ring, south and north sides
     - TopMetal2
     - 4.5
     - n/a
     - 1 each a side
     - ``VDD`` outside, 7.68 to 12.18 um from the edge, ``VSS`` 2.0 um
       inside it, 4.0 um from the core
   * - horizontal straps
     - TopMetal2
     - 2.2
     - 75.6
     - 22, 23
     - ``VSS`` from y 36.28 um, ``VDD`` from y 74.08 um, 37.8 um apart,
       x 5.16 to 2778.84 um
   * - vertical straps
     - TopMetal1
     - 2.2
     - 75.6
     - 36, 37
     - ``VSS`` from x 33.76 um, ``VDD`` from x 71.56 um, 37.8 um apart,
       y 7.68 to 1734.90 um
   * - straps over the SRAMs
     - Metal5
     - 3.0
     - 12.0
     - 100, 100
     - across the SRAMs' Metal4 supply pins, joined to TopMetal1
   * - rails
     - Metal1
     - 0.44
     - one a row
     - n/a
     - in every row of standard cells

The supply pins of the DEF are the ring and the straps on TopMetal1 and
TopMetal2, 62 shapes of ``VDD`` (24 on TopMetal2) and 64 of ``VSS`` (25 on
TopMetal2). Each TopMetal2 strap ends 5.16 um inside the west and east
edges, and each TopMetal1 strap 7.68 um inside the south and north edges, so
you can meet them there. Sign-off analysed the static drop with ideal
supplies on every TopMetal2 pin shape, so feed every TopMetal2 strap to keep
the drop that it measured.

No TopMetal2 line of the block is wider than 5 um (the widest is the ring at
4.50 um, by the layout targets check on R11's DEF), so the kit's rule on
wide TopMetal2 lines side by side is not reached inside it. A TopMetal2 line
of yours that is wider than 5 um and runs beside the block's ring or straps
for more than 50 um must keep 5 um from them.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Figure
     - Limit
     - Measured in R11
   * - power of ``lmm_top``, the four tiles included, typical corner,
       ``workload`` run at 133 MHz
     - none
     - 209.5 mW, of which 139.8 mW in the tiles and 37.3 mW in the SRAMs
   * - static drop in the top, ``VDD`` and ``VSS``
     - 1.5% of 1.2 V
     - 0.205% (2.46 mV) and 0.2045% (2.45 mV), both in ``u_tile1``'s area
   * - static drop in each tile
     - 1.5%
     - 0.049% (0.59 mV)

The power takes its activity from a simulation without cell delays, so
glitch power is left out. Sign-off counts each tile with the 34.96 mW of
the tile's own run. The specification shares the 3% drop of each rail
as 1.5% in the top and 1.5% in each tile, counted from the block's own
pins, so the drop of your grid up to those pins comes on top of it.

Fill and density
----------------

Both levels are filled. The fill is floating squares and bars on the kit's
filler datatype (22) of each layer, in cells of their own, and changes no
net, pin or abstract. The tile fills Metal1 alone and keeps 1.5 um inside
its outline. The top fills the rest. It covers Activ outside every cell,
tile and SRAM, Metal1 outside the tiles and SRAMs, Metal2 to Metal4 outside
the SRAMs, and Metal5, TopMetal1 and TopMetal2 over the whole die, and keeps
2 um inside its outline. Over the tiles it keeps clear of the tiles' drawn
shapes as well as its own. Every fill shape keeps at least 0.42 um from the
drawn shapes of its layer (0.5 um on Metal4 and Metal5, 1.1 um on Activ),
pins included, and 5 um on TopMetal1 and TopMetal2.

Each level's GDS holds its fill. The tile's Metal1 fill is also in the
tile's routed database, so the tile's DEF lists it (``FILLS``). The top's
fill is in its GDS alone, and the top's DEF lists no fill. In S4 the top's
metal fill was in its database and DEF too. It changed no sign-off figure
there and kept sign-off's routing check of the top running for over an
hour, so the flow has kept it out of the database since S5.

Sign-off's DRC runs the kit's density deck on the filled top, with the
tiles in it. In R11 the deck found no marker, and the DRC passed.

.. list-table:: Fill and density of ``lmm_top``, whole die, fill shapes by the fill step's report and density by the kit's density deck in R11's sign-off
   :header-rows: 1

   * - Layer
     - Rule
     - Fill shapes
     - Density
   * - Activ
     - 35% to 55%
     - 27,166
     - 36.31%
   * - GatPoly
     - at least 15%
     - none
     - 21.83%
   * - Metal1
     - 35% to 60%
     - 109,711 of the top and 18,080 in each tile
     - 42.78%
   * - Metal2
     - 35% to 60%
     - 341,255
     - 36.50%
   * - Metal3
     - 35% to 60%
     - 234,256
     - 36.85%
   * - Metal4
     - 35% to 60%
     - 263,334
     - 46.55%
   * - Metal5
     - 35% to 60%
     - 157,826
     - 41.67%
   * - TopMetal1
     - 25% to 70%
     - 41,883
     - 37.43%
   * - TopMetal2
     - 25% to 70%
     - 41,407
     - 37.37%

The deck also found no 800 um window under its limit on the block. Activ has
the least margin, 1.3 points above its minimum, and Metal2 the next, 1.5
points. A tile is not judged for density on its own, since its GDS holds
fill on Metal1 alone, so the figures hold for the tiles only inside
``lmm_top``. Add no fill of your own inside the block's outline.

Sign-off's extraction leaves floating fill out, so no timing, power or drop
figure on this page, no figure of *Flat timing into each tile* and none of
the SPEF in *Hand-off views* counts the fill's capacitance. That is a limit
of sign-off. ``make fill-timing``, one of the checks that ``make signoff``
runs, stands in for it with the router's extraction, which counts the fill.
For each level it adds the fill step's whole metal fill to the routed
database as the final stage does, extracts at the slow and the fast corner,
and requires the database to hold every fill shape, each level's worst
setup and hold slack to be positive, and every flat path across the tiles'
edges, in both modes, to have positive slack (*The fill in the parasitics*,
section Timing with fill (run E2)). In R11 it passed with these figures:

.. list-table:: Slack with fill by the router's extraction, ``make fill-timing`` in R11 (ns)
   :header-rows: 1

   * - Figure
     - Slack with fill
   * - ``lmm_tile``, worst setup, slow, 18,080 fill shapes in the database
     - +0.615
   * - ``lmm_tile``, worst hold, fast
     - +0.100
   * - ``lmm_top``, worst setup, slow, 1,189,672 fill shapes in the database
     - +0.538
   * - ``lmm_top``, worst hold, fast
     - +0.101
   * - every group across each tile's edge, both modes, worst setup, slow
     - +1.226
   * - the same groups, worst hold, fast
     - +0.183

Its flat part judged 256 figures, 48 of them held constant by case
analysis, and every slack was positive. These are the router's figures.
Its extraction differs from sign-off's net by net, so they do not compare
one for one with sign-off's figures, which put the top at +0.494 ns of
setup slack and +0.078 ns of hold slack without fill.

The router's rules are nominal, so both of its corners see the same wire
capacitance, and only the cells differ. Run E2 measured what the fill adds
with ``make fill-parasitics`` on S5's layouts, the router's extraction with
and without the fill:

.. list-table:: Effect of the fill by the router's extraction, run E2 on S5's layouts
   :header-rows: 1

   * - Figure
     - Change with fill
   * - capacitance of all nets, ``lmm_top``
     - +6.95%
   * - capacitance of all nets, ``lmm_tile``
     - +0.13%
   * - worst setup slack of the top, slow
     - -0.061 ns
   * - worst hold slack of the top, fast
     - +0.010 ns
   * - stall, broadcast and map paths into each tile, setup, slow
     - -0.043 to -0.093 ns, the most on the broadcast paths
   * - the same paths, hold, fast
     - +0.006 to +0.023 ns

The tile's own nets under the top's fill over the tiles are in no
extraction, since the tile's database holds only its Metal1 fill and the
top sees the tile as an abstract. In a trial with Metal1 to Metal5 fill in
the tile's own database, the tile's worst setup slack at its final stage
moved from +0.625 to +0.609 ns, which gives the size of that effect (*The
fill in the parasitics*, section What the extraction sees (run E1)).

Scan and test
-------------

Every flop is a scan flop (``sg13g2_sdfrbpq``), and every clock gate takes
``scan_en`` as its test enable. To shift, set ``scan_en`` and ``test_mode``
to 1, run both clocks at 20 ns (50 MHz) or slower, and hold ``rst_n`` and
``presetn`` at 1. The longest chain needs 666 shift cycles.

.. list-table:: Scan chains of ``lmm_top``
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Through
   * - 0 to 19
     - ``clk``
     - 664 to 666
     - chain 5t + j is chain j of ``u_tile<t>``
   * - 20 to 30
     - ``clk``
     - 543 to 553
     - the top's own ``clk`` flops
   * - 31
     - ``pclk``
     - 207
     - the top's ``pclk`` flops

The chains hold 6,228 flops of the top and 3,325 in each tile, 19,528 in
all, and the scan shift check shifted every chain through R11's routed
netlists. The chains are stitched by location after placement, so their
order changes with the layout, and the routed netlist in *Hand-off views*
is the reference for your test pattern generation.

The SRAMs are not in the chains, and their wrapper ``lmm_sram_256x48`` ties
off their test pins as below. The block therefore gives you no test access
to the SRAMs. Only the function reaches them, through a strip load and the
searches that read it.

.. list-table:: Tied pins of each SRAM
   :header-rows: 1

   * - Pin of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - Tied to
   * - ``A_BIST_EN``
     - 0, so the functional pins are used
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR[7:0]``, ``A_BIST_DIN[47:0]``, ``A_BIST_BM[47:0]``
     - 0
   * - ``A_BM[47:0]``
     - all 1, so every write writes the whole word
   * - ``A_DLY``
     - 1

``VDDARRAY!`` of each SRAM is joined to ``VDD`` with ``VDD!``.

What was not checked
--------------------

* The insertion delay at the typical and fast corners is not judged by any
  check. The flat timing check measures it at the slow corner only.
* Sign-off's extraction leaves the floating fill out, so no sign-off timing,
  power or drop figure counts the fill's capacitance. That is a limit of
  sign-off. ``make fill-timing`` stands in for it inside ``make signoff``
  with the router's extraction, whose rules are nominal, so it gives no
  corner's wire values. The power and drop with fill were not measured. The
  tile's own nets under the top's fill over the tiles are in no extraction.
* The timing models are compared with the layout at the ports alone. Their
  minimum pulse width and clock-tree arcs are not compared (*Hand-off
  views*, section Limits).
* Density was judged on the block alone. The kit's 800 um windows that
  straddle the block's outline are for your chip's density check.
* Sign-off's drop analysis is static, with ideal supplies on every
  TopMetal2 pin shape. A feed through fewer shapes, dynamic drop and
  electromigration were not analysed.
* The constraints have no capture mode (``test_mode`` at 1 with
  ``scan_en`` at 0), so capture was not timed. No test patterns were
  generated and no fault coverage was measured.
* The SRAMs have no test access and were not tested as memories.
* The constraints set no limit on clock-path slew, so the project measured
  none. The worst clock slew in sign-off's timing reports of the top is
  59.9 ps at the typical corner, against the 150 ps of its clock slew
  check, which passed.
* Sign-off's DRC of the top treats the tiles and SRAMs as black boxes, and
  each tile passes its own. One of the kit's extra rule decks at the top
  lists 397 markers of M2.d and 98 of M3.d in R11 and again in R13, all
  inside the tiles' outlines (360 and 90 in S5), which sign-off does not
  count. Each lies on a piece of a tile's own routing that sign-off's check
  layout keeps without its via cut; the same rules run flat on R12's merged
  GDS found none, and no marker lies on a real shape of either level
  (*Least-area markers in the top's check layout*). The extra
  rules do not run in a release run.
* The final netlists are proven equal to the RTL by ``make equiv-final``,
  which ``make signoff`` runs, with ``scan_en`` and ``test_mode`` at 0. The
  scan mode, the top register by register and the tile inside the top are
  not proven (*Equivalence of the final netlists*, section What is not
  proven).
* The kit's stricter antenna deck runs as ``make antenna-strict`` on the
  tile's and the ECO top's final GDS, after ``make signoff`` and outside it.
  It found no marker on either in R14 (*Antennas with the stricter deck*).
* Metastability is not modelled. The crossings were checked structurally
  by sign-off and by the testbench's reset sweeps at zero delay.
