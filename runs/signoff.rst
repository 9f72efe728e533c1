Sign-off of both levels
=======================

Each level was signed off with ``signoff run signoff/NAME.toml`` on the
flow's final DEF and GDS, the tile first, since the top's run reads the
tile's. Runs between layouts used ``--only slack,electrical``.

Tile
----

T1, the first routed tile, passed every layout, timing, logic and deck check
at once (setup +0.853 ns at the slow corner, hold +0.090 ns at the fast
corner, DRC and LVS clean, static drop 0.05%). It failed three checks of the
testbench, which was then still being completed:

.. code-block:: none

   FAIL  coverage     fail lines: 80.488 % (at least 90), 99 of 123 covered
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  gatesim      fail synth/test=workload: fails from seed1, ones:
                      %Error: lmm_fit.sv:121: Assertion failed in lmm_top_tb.dut.u_fit

The same three failed on T2. T3, the tile with its budgets derived again,
passed them all with the finished testbench, and failed only on the pending
rows that still named them (``nothing fails under the pending row``). With
those rows gone, T4 on the same layout gave:

.. code-block:: none

   SIGNOFF PASS lmm_tile: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record
   figures: setup_slack_ns=0.69215 hold_slack_ns=0.11834 cell_area_um2=3.6492e+05
   utilisation_pct=62.3 power_mw=34.959 ir_drop_pct=0.049 clock_latency_ns=1.277
   clock_skew_ns=0.085

.. list-table:: Tile slack by sign-off, T4 (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.692
     - +0.922
     - +1.045
     - +0.233
     - +0.167
     - +0.118
   * - shift
     - +8.592
     - +9.830
     - +10.533
     - +0.233
     - +0.167
     - +0.118

Top
---

F3 passed electrical checks but one, and missed setup in the shift mode:

.. code-block:: none

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: patch_tlast
   FAIL  slack        fail setup/shift/slow_1p08V_125C: -7.0298 ns (at least 0),
                      rst_n to u_job_fifo.entries[1][18]$_DFFE_PP0P_/D; 92 of 13686 endpoints miss
                      fail recovery/shift/slow_1p08V_125C: -5.2299 ns (at least 0),
                      rst_n to u_apb_regs.u_level_sync.stage1[0]$_DFF_PP1_/RESET_B

* Timing repair after the tree had taken out the port buffer of
  ``patch_tlast``. The placement stage now keeps port buffers, through a
  hook of the tool layer.
* In the shift mode ``test_mode`` hands ``rst_n`` straight to the reset pins
  of both clock domains. Its 8.0 ns input delay counts from ``clk``, so at
  the ``pclk`` flops it met the crossing bound of 7.518 ns, which the input
  delay alone exceeds. F4 timed ``rst_n`` against ``pclk`` as well and cut
  each clock's delay from the other domain with false paths. That passed
  slack, but the whole run of F4 then failed ``constrained``, since a full
  false path takes the crossing's bound away:

  .. code-block:: none

     FAIL  constrained  fail crossings/shift: clk to pclk: no bound on the paths to
                        u_apb_regs.apb_prdata[4]$_DFF_PP0_/D ... and 219 more

  ``rst_n`` must be released while the chains shift, or every flop is held in
  reset, so the constraints now hold it at 1 by case analysis in the shift
  mode (F5), in place of the false paths.

The same run of F4 also failed:

* ``structure``: 13 APB inputs that no register reads (``apb_paddr[1:0]``
  and 11 write-data bits that no register field holds), now listed under
  ``[[allow]]`` with that reason;
* ``crossings``: an entry for ``presetn`` as a synchronizer, which the reset
  entry before it had already taken; it was folded into the reset entry;
* ``levels``, on the tile's run, which had failed its testbench checks;
* ``record``, since ``runs/signoff.csv`` had no row for the top yet;
* ``mutants``: 21 of 30 caught, 70% against 85%.

F5 passed ``structure``, ``crossings``, ``electrical``, ``slack``,
``exceptions``, ``constrained`` and ``sdc`` (run with ``--only``).

By F7 the testbench was complete and its mutants were caught at both
levels, so the last pending row went, and F7, the last layout, passed a whole
run:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1537 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_patch_cycles=1056 synth_cells=17371 die_area_um2=4.8513e+06
   cell_area_um2=6.0684e+05 power_mw=209.2 setup_slack_ns=0.57056 hold_slack_ns=0.066121
   SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top slack by sign-off, F7 (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.571
     - +2.013
     - +2.520
     - +0.070
     - +0.083
     - +0.066
   * - shift
     - +6.281
     - +6.763
     - +7.042
     - +0.070
     - +0.083
     - +0.066

Other figures of F7: utilization 78.5% by sign-off's measure (cells and
macros, the tiles among them, over the core), 56.8% by the plan's (the top's
cells and SRAMs over the core less the tiles); static drop 0.21% at the top
and 0.05% in the tile, against 1.5% each; clock skew between the top's
registers 0.27 ns, with their mean insertion at 1.87 ns at the slow corner.
The top is timed by the tile's Liberty views, so its slack leaves out paths
inside the tiles, which T4 covers.

Both levels were built again from scratch in a separate build folder with
the final scripts, and gave the same DEF and GDS files byte for byte.

Own checks
----------

``make checks`` then ran on the same layouts, with the parasitics that the
sign-off runs extracted, and passed. Each check also refused its bad input
(``make checks-bad``).

.. code-block:: none

   scan_shift: PASS, all 5 chains of lmm_tile shift (664 to 666 flops)
   scan_shift: PASS, all 32 chains of lmm_top shift (tile chains as above,
               core chains of 545 to 552 flops, the pclk chain of 207)
   reset_state: PASS, every control output of lmm_tile is known after reset
   reset_state: PASS, every control output of lmm_top is known after reset
   flat_timing: PASS at slow: stall and broadcast setup +2.955 ns and hold
                +0.884 ns at worst over the four tiles
   flat_timing: PASS at fast: setup +5.647 ns and hold +0.287 ns at worst
   flat_timing: pass  insertion delay 1.646 to 2.173 ns, at most 5.1 ns
   layout_targets: utilization 62.3% (tile) and 56.8% (top), outline 1.5976:1,
                   channels 18.90 um, widest TopMetal2 line 4.50 um

The stricter antenna deck and the kit's density deck, which sign-off leaves
out, were run by hand afterwards: ``antenna.rst`` and ``density.rst``.

Clean rebuild
-------------

S1 ran ``make signoff`` in a fresh clone of commit 39207cd with its own build
folder. It rebuilt both levels, signed them off and ran the own checks, in
about 45 minutes. Every figure equals those of T4 and F7, and the record
check compared them with ``signoff.csv``:

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: scan_shift_lmm_tile passed in 2 s
   checks: scan_shift_lmm_top passed in 5 s
   checks: reset_state_lmm_tile passed in 1 s
   checks: reset_state_lmm_top passed in 2 s
   checks: flat_timing_slow passed in 4 s
   checks: flat_timing_fast passed in 2 s
   checks: layout_targets_lmm_tile passed in 3 s
   checks: layout_targets_lmm_top passed in 22 s


Sign-off with fill
------------------

S2 ran ``make signoff`` in a fresh clone of commit 0c549ad, whose final GDS
of each level holds the fill that the fill step adds (``density.rst``). The
run was stopped once, after both levels had been built, and started again
in the same clone, where it only signed off and ran the own checks, in 37
minutes. The DEF, netlist and parasitics are those of S1, and every timing
figure equals S1's. The top's DRC, with the fill, took 1,406 s:

.. code-block:: none

   PASS  lvs          9 of 9 items passed, 195 s
   PASS  drc          3 of 3 items passed, 413 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  lvs          11 of 11 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: scan_shift_lmm_tile passed in 1 s
   checks: scan_shift_lmm_top passed in 5 s
   checks: reset_state_lmm_tile passed in 0 s
   checks: reset_state_lmm_top passed in 2 s
   checks: flat_timing_slow passed in 4 s
   checks: flat_timing_fast passed in 2 s
   checks: layout_targets_lmm_tile passed in 2 s
   checks: layout_targets_lmm_top passed in 20 s
   checks: density_lmm_top passed in 351 s

The log of one of the kit's extra rule decks at the top lists 25 markers
of M2.d and one of M3.d (least Metal2 and Metal3 area), all inside the
tiles' outlines, up to 77 um from their edges, on small pieces of the
tiles' wiring that the top's check layout holds without the via pads
beside them. Sign-off counts none of them, since the tiles are black boxes
at the top and pass their own DRC, which finds no marker of either rule.
S1's log held 7 and one such markers.

These markers are not in the layout. The same two rules, run flat on the
top's merged GDS of S1 and of S2 and on the tile's GDS
(``klayout -b -r scripts/min_area.drc -rd input=GDS -rd topcell=TOP -rd
report=FILE``), find no marker, while on sign-off's check layouts of S1 and
S2 they find the 7 and one and the 25 and one that its logs list,
and each marked piece belongs there to a polygon of 0.145 um2 (a wire stub
and the pad of a via cell). Sign-off's check layout holds a tile at the
top only in part. As read from that layout, it keeps the tile's shapes
that lie near the top's own shapes of the same layer (every kept one
within about 3.5 um), one shape at a time, so that a stub can stay while
the pad beside it, a little farther away, is left out. In S1 the top's own
wires, which cross the tiles on Metal2 to Metal5, drew in the seven Metal2
pieces, 11 to 78 um inside the tiles' west edges, and the Metal3 piece, 5
um inside an east edge. In S2 the top's Metal2 and Metal3 fill, which runs
1 um outside each tile's outline, drew in the tiles' shapes along their
north and south edges as well (595 Metal2 polygons in a 2.5 um band,
against 138 in S1), and with them the other 18 pieces, each 1.75 um inside
an edge.

Same-name cells of the two levels do not cause them. The merge gives each
of the 41 kit and via cells that both GDS files hold the tile's shapes
twice over, in S1 as in S2, and no such cell differs in content. The top's
own fill cells take new names (``fill_Metal2_1x1$1``), since the tile's
fill cells already hold the plain ones.

Each of the density and fill checks also refused its bad input: the
density check the tile's GDS before fill (M2.j), and the fill step's own
check a tile with one Metal2 fill square over a wire (``make density-bad``
and ``make fill-bad``).

Fill in the database (S3)
-------------------------

S3 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
892382a with an empty build folder. That commit added the fill to each
level's routed database (``fill_parasitics.rst``), left density to
sign-off's DRC (``density.rst``, D5), made the block views at sign-off's
corner RC, and gave each tile pin the obstructions of the abstract that
overlapped it. The tile passed, with the outline goal, and its figures
equal S2's:

.. code-block:: none

   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=5.8551e+05 ... setup_slack_ns=0.69215 hold_slack_ns=0.11834 ...
   SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top passed every check that ran, timing and LVS among them, and the
density deck found no marker (Metal2 at 36.14%, the lowest against 35%),
but its DRC failed at the tiles' west pins:

.. code-block:: none

   FAIL  drc          3 of 5 items passed, 1458 s
           fail rule/M3.b: 8 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (1184.93, 505.69) in lmm_top, ...
           fail rule/M3.d: 8 of 'Min. Metal3 area (µm²) = 0.144' at (1185.12, 1438.92) in lmm_top, ...

Each M3.b marker, and each M3.d marker that the report names, lies within
2 um of a tile's west edge (x = 1184.16 um), where
the top's Metal3 wires join the tile's input pins. The change to the pins
had moved some large merged obstructions into the pins' ports (for
``map_code[20]``, a 2.88 x 1.46 um blob beside a 0.72 x 0.2 um pin), so the
top's router joined the pins across metal that is not there as drawn, and
left notches and small pieces. The run was stopped after the top's DRC.

Both changes to the views were taken back. Without the pin change, views
at the corner RC had left the top's router 19 Metal3 spacing markers at
the tiles' east pins, where each tile's own wire makes a jog inside the
pin; with nominal views the top routes as in S2, with no marker. The block
views therefore stay nominal, and the error of their port timing against
the layout's stays open in the hand-off notes.

Nominal views and a fanout miss (S4)
------------------------------------

S4 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
d7211ea, with the views nominal again and no change to the tile's pins.
The tile passed with S2's figures, and its record equalled the committed
one. At the top, every check that ended passed but one, DRC with the
density deck among them:

.. code-block:: none

   FAIL  electrical   16 of 19 items passed, 114 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer13943/X 9 (at most 8)
   PASS  slack        48 of 48 items passed, 117 s
   PASS  lvs          11 of 11 items passed, 728 s
   PASS  drc          3 of 3 items passed, 1625 s

The buffer, inserted by timing repair at routing, drove nine reset pins
(six flops, two wire-length buffers and another repair buffer). The ECO
stage of the top now splits each net over the library's fanout limit, and
on S4's routed top it split this one net and routed with no marker.

The routing check of the top, which read the top's 1,191,288 fill shapes
from its DEF, had not ended 77 minutes after the run began, against 10.5
minutes in S2, and the run was stopped there. The top's fill has stayed in
its GDS alone since then (``fill_parasitics.rst``).

Release 1.0 (S5)
----------------

S5 ran ``make signoff SIGNOFF_FLAGS_lmm_tile=--release
SIGNOFF_FLAGS_lmm_top=--record`` and then ``make handoff`` in a fresh clone
of commit 78ce778 with an empty build folder. The top's ECO stage split the
one net over the fanout limit, and the top's fill stayed in its GDS alone.
``make signoff`` took 66 minutes, 26 of them the top's fill step:

.. code-block:: none

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lmm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        48 of 48 items passed, 145 s
   PASS  routing      6 of 6 items passed, 671 s
   PASS  lvs          11 of 11 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=4.8513e+06 ... setup_slack_ns=0.57222 hold_slack_ns=0.080811 ...
   SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: flat_timing_table passed in 1 s
   checks: layout_targets_lmm_top passed in 13 s
   make signoff exit 0

The tile passed with the release bars, and its figures equalled the
committed record. The top wrote its figures to ``runs/signoff.csv``, which
this record's commit holds; a release run compares with that record, and
the top's run with ``--release`` was not made in this session. The top's
hold slack at the fast corner is +0.081 ns, against +0.066 ns in S2, and
its setup slack at the slow corner +0.572 ns, against +0.571 ns. The
density deck ran in the top's DRC with no marker; Metal2, at 36.00%, has
the least margin.

Release 1.1 (R11 and R12)
-------------------------

The block views of release 1.1 come from sign-off's parasitics, and the
tile's west and east pins are longer (``models.rst``), so both levels'
figures moved. R11 ran ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff`` on the build of commit b1e6267, which the views change had
rebuilt from S5's build folder. ``make signoff`` took 34 minutes there,
since only the checks and the views were left to run:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 439 s
   PASS  drc          3 of 3 items passed, 518 s
   figures: ... setup_slack_ns=0.68919 hold_slack_ns=0.11987 ...
   SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 119 s
   PASS  lvs          11 of 11 items passed, 624 s
   PASS  drc          3 of 3 items passed, 1441 s
   figures: ... die_area_um2=4.8513e+06 ... setup_slack_ns=0.49382 hold_slack_ns=0.0781 ...
   SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing_table: PASS, 256 figures, every slack positive, 48 constant by case analysis
   checks: equiv_final_lmm_top passed in 3 s
   handoff_readback: PASS, all 24 slacks agree with sign-off within 2% of the period
   handoff_model: PASS, every port check of the models is within the tolerance

Its record is in ``signoff.csv`` at commit a54ccd0. The tile's setup and
hold slack moved by 3 and 2 ps, with its new routing at the pins. The
top's setup slack at the slow corner is +0.494 ns, against +0.572 ns in S5,
and its hold slack at the fast corner +0.078 ns, against +0.081 ns; the top
was placed and routed again against the new tile models, so the two runs
compare different layouts of the top (``models.rst`` times one layout with
both sets of models). The density deck found no marker, and Activ, at
36.31%, now has the least margin.

The kit's extra rules listed 397 M2.d and 98 M3.d markers in R11's check
layout of the top, against 25 and one in S5. Sign-off does not count them.
``scripts/min_area.drc`` found the same 397 and 98 on sign-off's check
layout (``checked.gds`` of its DRC folder), every one inside a tile's
outline, and none on the merged GDS of the top (``final.gds``), as in S1
and S2 (section Sign-off with fill). The tile's longer edge pins and the
top's new routing over the tiles draw more of the tiles' shapes into that
check layout; why the count rose by this much was not traced further.

R12 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit a54ccd0 with an empty build folder, then ``make handoff``
and ``make antenna-strict``. ``make signoff`` took 2,086 s (35 minutes),
from synthesis on; the top's fill step took 477 s of it and the tile's
28 s. Both levels passed with the release bars, which compare each level's
figures with R11's record:

.. code-block:: none

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lmm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed, 93 s
   PASS  lvs          11 of 11 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: equiv_final_lmm_top passed in 2 s
   signoff exit 0 after 2086 s
   handoff_readback: PASS, all 24 slacks agree with sign-off within 2% of the period
   handoff_model: PASS, every port check of the models is within the tolerance
   handoff exit 0 after 441 s

Every own check passed, as in R11. R12's final DEF files of both levels
equal R11's byte for byte, its hand-off's readback and model error tables
equal R11's, and its sign-off figures equal R11's but one: the tile's
share of control mutants caught is 85% (17 of 20) with the release bars,
which count the design's own bench alone, against 95% (19 of 20) in R11,
where the tile's extra bench counted too. The bar is 14 of 20.

``make antenna-strict``, run beside the hand-off, found no marker on
either level's final GDS (``antenna.rst``).

Release 1.2 (R13)
-----------------

Release 1.2 adds the ECO top, ``lmm_top_eco`` (``eco.rst``), which times
``scan_en`` in the shift mode (``scan_enable.rst``), and writes each cell
that the tile and the top share once in both tops' GDS (``gds_merge.rst``).
R13 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit dbc7948 in a
clone whose build folder held release 1.1's layouts and the ECO top's first
layout. The new merge ran the top's merge and fill again (582 s), and the
tile's merged GDS came out unchanged, so its later stages did not run.
``make signoff`` took 66 minutes:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 491 s
   SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1275 s
   figures: ... synth_cells=17354 ... setup_slack_ns=0.49382 hold_slack_ns=0.0781 ...
   SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed, 160 s
   PASS  slack        48 of 48 items passed, 192 s
   OPEN  constrained  18 of 19 items passed, 360 s
   PASS  drc          3 of 3 items passed, 1411 s
   figures: ... synth_cells=17472 ... cell_area_um2=6.1074e+05 ... setup_slack_ns=0.45508 hold_slack_ns=0.078235 ...
   SIGNOFF OPEN lmm_top_eco (not signed off): 30 passed; open: constrained; not applicable: rebuilt, faults, record
   flat_timing_table: PASS, 256 figures, every slack positive, 32 constant by case analysis
   fill_timing: PASS, the worst setup and hold of lmm_top_eco with fill are positive
   scan_enable: PASS at slow in shift, in 2 s
   checks: equiv_final_lmm_top passed in 2 s

The tile's and release 1.1's top's figures equal R11's. The ECO top's one
open item is the pending row of its shift mode's crossings
(``scan_enable.rst``). Every own check passed on both tops. The kit's extra
rules again listed 397 M2.d and 98 M3.d markers in the top's check layout,
the same count as in R11 after the new merge; ``check_layout_markers.rst``
traces them to pieces of the tiles' routing that the check layout keeps
without their via cuts. R13's build held the ECO's sources from before the
bench took the ``up_neighbours`` and landing segments into ``search`` and
``phases``.

R14 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit 5b1cad1 with an empty build folder, then ``make handoff``
and ``make antenna-strict``. ``make signoff`` took 4,175 s (70 minutes),
from synthesis on, and ended with ``make: signoff failed``, since the ECO
top's run fails the release bars on its pending row:

.. code-block:: none

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lmm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       9 of 9 items passed, 131 s
   FAIL  constrained  18 of 19 items passed, 318 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lmm_top_eco (not signed off): 31 passed; failed: constrained; not applicable: rebuilt, faults
   flat_timing_table: PASS, 256 figures, every slack positive, 32 constant by case analysis
   scan_enable: PASS at slow in shift, in 2 s
   equiv: lmm_top, proof ports, 2983 compare points proven (102 outputs, 2824 macro and box pins, 57 register words of 6247 registers)
   make: signoff failed
   signoff exit 2 after 4175 s

The tile and release 1.1's top passed with the release bars. The ECO top
passed every check but ``constrained``, whose crossing item of the shift
mode is the pending row that the release bars do not accept; its record,
``frozen`` and goals passed (179 cells added, 24 removed, none moved, 331
nets rerouted). All 52 own checks of both tops passed. R14's final DEF files
of the tile, release 1.1's top and the ECO top equal R13's byte for byte,
and the tile's equals R12's. The default mutant draws counted 28 of 30 and
17 of 20 for the tile (the release bars count the design's bench alone), 27
and 18 for release 1.1's top, and 28 and 18 for the ECO top.

``make handoff`` then passed in 590 s (*Hand-off views*, section Release
1.2), and ``make antenna-strict`` found no marker on the tile's or the ECO
top's final GDS in 1,592 s (``antenna.rst``).

Release 1.3 (R15, R17 and R18)
------------------------------

Release 1.3 adds the 150 MHz grade, ``lmm_tile_150`` and ``lmm_top_150``
(``grade_150.rst``), and returns the ECO top's shift mode to the top's
constraints with ``scan_en`` held at 1, so that its 'tool:' row goes.

R15 ran the five sign-off runs of ``make signoff`` with ``--record`` on the
build of commit 9f8984b's layouts, each grade's tile first and its tops
side by side, then the own checks of the three tops and the DEF checksums.
The 133 MHz grade's final DEF files equalled R14's, so its figures are
R13's but for the ECO top's shift mode (+6.268 ns with ``scan_en`` held,
+5.180 ns with it timed) and its exceptions (9 against 12). Every level
passed:

.. code-block:: none

   SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed, 203 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lmm_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS lmm_tile_150: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lmm_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   def_checksums: PASS, the final DEF files of lmm_tile lmm_top lmm_top_eco equal those in runs/def_checksums.txt

The own checks passed on release 1.1's top and the ECO top. On the grade's
top the flat check and the scan enable check failed the switch of
``scan_en`` in the shift mode at the slow corner, which sign-off does not
time (``grade_150.rst``, section The switch of scan_en). Each tile run took
14 minutes and each top run 40 to 45, three tops side by side.

R17 ran ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit 8f973e4 with an empty build folder, then ``make
handoff`` and ``make antenna-strict``. ``make signoff`` took 4,506 s (75
minutes) from synthesis on, with the three tops' runs side by side. Every
level passed the release bars with its record check:

.. code-block:: none

   lmm_tile: PASS  record       16 of 16 items passed, 0 s
   lmm_tile: SIGNOFF PASS lmm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   lmm_tile_150: PASS  record       16 of 16 items passed, 0 s
   lmm_tile_150: SIGNOFF PASS lmm_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   lmm_top: PASS  record       17 of 17 items passed, 0 s
   lmm_top: SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   lmm_top_eco: PASS  frozen       9 of 9 items passed, 269 s
   lmm_top_eco: PASS  goals        6 of 6 items passed, 0 s
   lmm_top_eco: SIGNOFF PASS lmm_top_eco: 32 passed; not applicable: rebuilt, faults
   lmm_top_150: PASS  record       17 of 17 items passed, 0 s
   lmm_top_150: SIGNOFF PASS lmm_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   def_checksums: PASS, the final DEF files of lmm_tile lmm_top lmm_top_eco equal those in runs/def_checksums.txt
   checks_lmm_top_150: flat_timing: FAIL  u_tile3 scan_en setup slack -2.925 ns at slow in shift, scan_en to u_tile3/g_work[1].u_gate.u_cell/SCE
   make: signoff failed: checks_lmm_top_150

Its figures equal R15's. The ECO top is signed off for the first time: its
shift mode holds ``scan_en`` at 1 and its pending row is gone. Every own
check of release 1.1's top and the ECO top passed. The grade's top failed
its flat check on the switch of ``scan_en``, as in R15, and its later own
checks did not run in this target, which stops at a failing check; R15's
``make -k checks`` on the same layout (the same slacks to the picosecond)
ran them all. With the release bars the kit's extra rules are not run at
any level (over 10,000 cells).

R18 signed off the grade's top with ``scan_en``'s tree built on purpose
(commit 8283da8), with ``--record`` on the project's build, and ran every
own check of that top (``grade_150.rst``).

``make handoff`` then passed in 705 s: both grades' views, the readback
with all 48 slacks within 3.8 ps of sign-off's, the model check on all
four levels and every exception written (*Hand-off views*). ``make
antenna-strict`` found no marker on the final GDS of ``lmm_tile``,
``lmm_top_eco``, ``lmm_tile_150`` and ``lmm_top_150`` in 1,149 s, four
levels side by side (``antenna.rst``).

Own checks to their end
-----------------------

Until release 1.3, ``make checks`` stopped a top's own checks at the first
one that failed, so R17 ran none of the grade top's checks after its flat
check. Each check now adds its verdict to a list in its folder
(``verdicts.txt``). ``make checks`` and ``make checks-bad`` run every check
of the top with ``make -k`` and a check that fails no longer stops its
target, print every verdict with its time, and fail at the end when a
check failed or make stopped a step outside a check. A check run alone
(``make scan-enable``, say) still fails at once. ``make signoff`` runs
``make checks`` for each top, so each top's whole list is printed there
and the target fails at the end.

``make checks-to-end-bad TOP_BLOCK=lmm_top_150`` shows it. It runs the
grade top's checks with the scan enable check reading the ECO constraints
without ``scan_en``'s input delays from ``pclk``, so that both of that
check's sessions fail, and requires that the run fails, that exactly those
two checks fail, and that the flat check, the fill-timing check and the
final equivalence after them still give their verdicts. It ran on commit
f820dcf on the project's build of R18's grade top, in 2.5 minutes:

.. code-block:: none

   checks:   reset_state_lmm_top             passed      1 s
   checks:   scan_enable_slow                FAILED      4 s
   checks:   scan_enable_fast                FAILED      4 s
   checks:   flat_timing_slow_func           passed      5 s
   ...
   checks:   equiv_final_lmm_top             passed      3 s
   checks: checks of lmm_top_150 FAILED: 25 of 27 checks passed, failed: scan_enable_slow scan_enable_fast
   checks: checks_to_end_bad passed, the scan enable check failed and every later check ran to its verdict

A run that named a target that does not exist and a top layout that could
not be read also ran its other checks and failed with both causes named
(``checks: FAIL, make ended with exit code 2``, and the layout targets
check's verdict ``FAILED``).

Release 1.3.1 (R21)
-------------------

Release 1.3.1 releases the grade's top with ``scan_en``'s tree built on
purpose (commit 8283da8), under the grade's die-area goals, which its
limits now hold (tile at most 585,600 um2, top at most 4,852,200 um2). No
figure of the record changed: the grade's layouts are those of R15 (tile)
and R18 (top), whose figures ``runs/signoff.csv`` holds, and the 133 MHz
grade's are R14's. So no new record run was made.

R21 ran ``make -j3 signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
and ``make antenna-strict``, in a fresh clone of the release commit b2efcb8
with an empty build folder. A first start of the release run (R20, on
commit b39690b) cloned the project into a folder without the locked limits
beside it, where sign-off's lock check had nothing to compare and was not
applicable in the tiles' runs. It was stopped during the tops' sign-off,
and R21 ran in a clone beside the locked limits, where the lock check of
every level passed. ``make signoff`` passed in 4,238 s (71
minutes) from synthesis on. Every level passed the release bars with its
lock, goals and record checks, and every own check of the three tops ran
and passed:

.. code-block:: none

   lmm_tile: PASS  goals        1 of 1 items passed, 0 s
   lmm_tile: PASS  record       16 of 16 items passed, 0 s
   lmm_tile: SIGNOFF PASS lmm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   lmm_tile_150: PASS  goals        1 of 1 items passed, 0 s
   lmm_tile_150: PASS  record       16 of 16 items passed, 0 s
   lmm_tile_150: SIGNOFF PASS lmm_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   lmm_top: PASS  record       17 of 17 items passed, 0 s
   lmm_top: SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   lmm_top_150: PASS  goals        2 of 2 items passed, 0 s
   lmm_top_150: PASS  record       17 of 17 items passed, 0 s
   lmm_top_150: SIGNOFF PASS lmm_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   lmm_top_eco: PASS  goals        6 of 6 items passed, 0 s
   lmm_top_eco: SIGNOFF PASS lmm_top_eco: 32 passed; not applicable: rebuilt, faults
   checks_lmm_top: checks: checks of lmm_top passed: 25 of 25 checks passed
   checks_lmm_top_eco: checks: checks of lmm_top_eco passed: 27 of 27 checks passed
   checks_lmm_top_150: checks: checks of lmm_top_150 passed: 27 of 27 checks passed
   def_checksums: def_checksums: PASS, the final DEF files of lmm_tile lmm_top lmm_top_eco equal those in runs/def_checksums.txt
   make: signoff passed

The grade's goals now count the die area (tile 585,514 um2, top
4,852,179 um2). R21's final DEF and GDS files of the grade's tile and top
equal those of the project's build of R15 and R18 byte for byte, and its
figures equal the record: setup +0.294 ns and hold +0.109 ns for the
grade's tile, +0.149 ns and +0.080 ns for the grade's top, +0.689 ns and
+0.120 ns for the 133 MHz tile, +0.455 ns and +0.078 ns for the ECO top.
The grade top's own checks, which release 1.3 missed, pass: the switch of
``scan_en`` at the top's scan enable pins (``clk``: setup +4.934 ns at slow, hold
+0.323 ns at fast; ``pclk``: +5.784 ns and +0.625 ns) and into the tiles
(+0.936 ns at worst, slow), with the flat check holding every net to its
parasitics (22 nets left out at the top, each without a load or a wire).

``make handoff`` then passed in 1,375 s, with CI running beside it: both
grades' views, the readback with all 48 slacks within 1.7 ps of
sign-off's, the model check on all four levels and every exception
written (*Hand-off views*, section Release 1.3.1).
``make antenna-strict`` found no marker on the final GDS of
``lmm_tile``, ``lmm_tile_150``, ``lmm_top_eco`` and ``lmm_top_150`` in
1,469 s, four levels side by side (``antenna.rst``).

Release 1.4: R22 and R23
------------------------

Release 1.4 revises the 150 MHz grade for lower power (*The 150 MHz
grade*, section Release 1.4). Its RTL and settings add goals on sign-off's
``power_mw`` to the grade's configurations: at most 31.0 mW for the tile
and 200.0 mW for the top.

R22 ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` on the revision's first
layout. Its first start failed the grade's tile on a pending row: with the
power goal met (28.70 mW), sign-off refuses a pending row under which
nothing fails (``nothing fails under the pending row
lmm_tile_150:goals:power_mw: remove the row``). The rows went, and the run
was stopped during the tops and started again. The second start gave
SIGNOFF PASS for all five levels, with 184.96 mW at the grade's top, and
the grade top's own checks failed the switch of ``scan_en`` into the tiles
and the tile's register-by-register proof (both fixed, *The 150 MHz
grade*).

R23 ran the same command on the project's build of commit cd0e55f, in
4,070 s:

.. code-block:: none

   lmm_tile_150: SIGNOFF PASS lmm_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   lmm_tile: SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   lmm_top_150: OPEN  mutants      1 of 2 items passed, 2087 s
   lmm_top_150: FAIL  drc          3 of 5 items passed, 2764 s
   lmm_top_150:         fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1392.24, 871.49) in lmm_top
   lmm_top_150:         fail rule/M4.e: 1 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (1236.14, 743.84) in lmm_top
   lmm_top_150: PASS  goals        3 of 3 items passed, 0 s
   lmm_top_150: SIGNOFF FAIL lmm_top_150 (not signed off): 28 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, faults, record
   lmm_top: SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks_lmm_top: checks: checks of lmm_top passed: 25 of 25 checks passed
   checks_lmm_top_eco: checks: checks of lmm_top_eco passed: 27 of 27 checks passed
   checks_lmm_top_150: checks: checks of lmm_top_150 passed: 29 of 29 checks passed
   make: signoff failed: lmm_top_150

The ECO top passed as well (its line is in the run's log beside the
others), and ``def_checksums`` passed. The grade's goals passed at both
levels: power 28.42 mW and 183.73 mW, die area as frozen.

The grade top's mutant check had been run twice before R23 on the same
sources, once with three times sign-off's time-outs (``patience``), with
the same 25 of 30: the survivors ``u_min.in_first``,
``u_result_queue.result_data`` and ``u_min.best_pass`` never reset change
no result that the locked bench compares, and sign-off decided none of
them. In R22, on the first patches, sign-off set ``in_first`` aside by its
rule and the check passed; the tile counter's change moved the draw. Its
row and the two DRC rows stand in ``signoff/pending``. No release run of
1.4 has been made, nor ``make handoff`` or ``make antenna-strict`` on
these layouts.

Release 1.4: R25 to R27
-----------------------

The grade top's two DRC items of R23 were mended at their cause (*The
150 MHz grade*, section Release 1.4: the grade top's DRC items): the ECO
stage routes again each top Metal4 wire that passes a tile's wide Metal4
closer than 0.24 um, and the grade top fills Metal3 with shapes of its own.
No run is numbered R24.

R25 ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` on the project's build
of commit ff5c536, in 4,897 s:

.. code-block:: none

   lmm_tile_150: SIGNOFF PASS lmm_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   lmm_tile: SIGNOFF PASS lmm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   lmm_top_150: OPEN  mutants      1 of 2 items passed, 2769 s
   lmm_top_150: FAIL  drc          3 of 4 items passed, 3241 s
   lmm_top_150:         fail rule/M3Fil.a2: 18852 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' at (340.55, 871.23) in lmm_top, (214.28, 869.76) in lmm_top, (568.80, 871.23) in lmm_top and 18849 more
   lmm_top_150: SIGNOFF FAIL lmm_top_150 (not signed off): 28 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, faults, record
   lmm_top: SIGNOFF PASS lmm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   lmm_top_eco: SIGNOFF PASS lmm_top_eco: 31 passed; not applicable: rebuilt, faults, record
   checks_lmm_top: checks: checks of lmm_top passed: 25 of 25 checks passed
   checks_lmm_top_eco: checks: checks of lmm_top_eco passed: 27 of 27 checks passed
   checks_lmm_top_150: checks: checks of lmm_top_150 passed: 30 of 30 checks passed
   def_checksums: def_checksums: PASS, the final DEF files of lmm_tile lmm_top lmm_top_eco equal those in runs/def_checksums.txt

Global Metal3 density (M3.j) and the wide spacing of Metal4 (M4.e)
passed; the fill's 10 and 6 um squares broke the kit's largest Metal3 fill
width. The grade top's mutant check left the same 25 of 30 as R23.

R26 signed off the grade's top alone on the project's build of commit
cd689b8 (``signoff run signoff/lmm_top_150.toml`` with ``--record``), with
the fill's Metal3 shapes at most 4.5 um wide but 20 um long. It failed DRC
on M3Fil.a2 again (15,427 markers): the deck refuses every fill shape whose
bounding box is longer than 5.0 um on a side. The own checks of that run,
started beside sign-off, failed on its parasitics, which sign-off writes
anew in each run, and were not used.

R27 signed off the grade's top the same way on the project's build of
commit 8a0a2e3, with every Metal3 fill shape within 5 x 5 um (36.97% after
fill), in 1,531 s. The project's own checks of the top ran after it and
passed, 30 of 30 in 119 s (``make checks TOP_BLOCK=lmm_top_150``):

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1523 s
   PASS  lvs          11 of 11 items passed, 764 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 949 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF OPEN lmm_top_150 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   checks: checks of lmm_top_150 passed: 30 of 30 checks passed

The record of release 1.4 (commit 9a5b8d0) holds R25's figures for the
grade's tile and the three 133 MHz levels, and R27's for the grade's top:
setup +0.062 ns, hold +0.084 ns, power 183.74 mW. The grade top's mutant
check caught 25 of 30 in R23, in the run with three times sign-off's
time-outs, in R25 and in R27, with the same five survivors; it stays in
``signoff/pending``. Each survivor is analysed in the row, and none can be
caught without a change to the locked bench, the design or the draw.

Release 1.4: the release run R28
--------------------------------

R28 ran ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit 9a5b8d0, with an empty build folder outside the
checkout, in 3,810 s; every layout was built anew from the committed
files. A first start of the same run had been cut off at the grade top's
fill when the machine was shut down, and was started again from an empty
folder.

.. code-block:: none

   lmm_tile_150: SIGNOFF PASS lmm_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   lmm_tile: SIGNOFF PASS lmm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   lmm_top_150: PASS  lvs          11 of 11 items passed, 1276 s
   lmm_top_150: FAIL  mutants      1 of 2 items passed, 1634 s
   lmm_top_150:         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   lmm_top_150: PASS  drc          3 of 3 items passed, 2093 s
   lmm_top_150: PASS  goals        3 of 3 items passed, 0 s
   lmm_top_150: PASS  record       17 of 17 items passed, 0 s
   lmm_top_150: SIGNOFF FAIL lmm_top_150 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   lmm_top: SIGNOFF PASS lmm_top: 31 passed; not applicable: frozen, rebuilt, faults
   lmm_top_eco: SIGNOFF PASS lmm_top_eco: 32 passed; not applicable: rebuilt, faults
   checks_lmm_top: checks: checks of lmm_top passed: 25 of 25 checks passed
   checks_lmm_top_eco: checks: checks of lmm_top_eco passed: 27 of 27 checks passed
   checks_lmm_top_150: checks: checks of lmm_top_150 passed: 30 of 30 checks passed
   def_checksums: def_checksums: PASS, the final DEF files of lmm_tile lmm_top lmm_top_eco equal those in runs/def_checksums.txt
   make: signoff failed: lmm_top_150

Four levels are SIGNOFF PASS under the release bars, each with its record
check against R25. The grade's top passed every check but its mutant
check, including DRC, LVS, antennas, its goals (power 183.73 mW, die area
as frozen) and its record check against R27; under ``--release`` its
pending row does not count, so the mutant check fails and the top is not
signed off. It caught the same 25 of 30 as in R23, R25 and R27. Its
figures: setup +0.062 ns (slow, functional), hold +0.084 ns (fast), the
grade's tile +0.287 and +0.114 ns and 28.42 mW. The 133 MHz grade's final
DEF files equal R14's, and every own check of the three tops passed.

``make handoff`` and ``make -j4 antenna-strict`` then ran side by side in
the same clone. ``make handoff`` passed in 1,265 s: both grades' views,
the readback with all 48 slacks within 8.5 ps of sign-off's (the grade
top's setup at fast the furthest, against a tolerance of 133 ps), the
model check on all four levels, and every exception written; the grade
top's shift views have the setup and hold arcs of ``scan_en`` from ``clk`` and ``pclk``, as the ECO top's
do. The readback notes that sign-off's verdict on the grade's top was
FAIL. ``make antenna-strict`` found no marker on the final GDS of
``lmm_tile``, ``lmm_tile_150``, ``lmm_top_eco`` and ``lmm_top_150`` in
1,120 s.

R29 ran sign-off's mutant check of the grade's top alone (``--only
mutants``) on the sources of R28's clone, from a scratch copy of
``signoff/lmm_top_150.toml`` with ``patience = 10``, in 510 s. It drew the
same 30 and 20 mutants and left the same survivors (25 of 30 caught; the
mutant check failed, since the scratch configuration's name has no pending
row). Its proof of each survivor ran with the same CPU limit of 20 s as in
R28 (``prlimit --cpu=20`` in each proof's command line), so a longer
patience gives the proof no more time, and the earlier run with three
times the time-outs could not have decided the survivors either. No
setting of the configuration gives that proof more time.

Release 1.4: the rebuild R30
----------------------------

R28 gave no figure of the grade top's clock insertion or of its reference
arrivals, and its build folder is gone. R30 built release 1.4's grade again
in a fresh clone of the release commit 9a5b8d0, with an empty build folder
outside the checkout: ``make -j2 lmm_tile_150 lmm_top_150`` (543 s), then
``make signoff-run-lmm_top_150 SIGNOFF_FLAGS=--release`` (the grade's tile
and then its top), then ``make checks TOP_BLOCK=lmm_top_150``, in 1,938 s
in all. The 133 MHz levels were not run.

.. code-block:: none

   lmm_tile_150: SIGNOFF PASS lmm_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   lmm_top_150: FAIL  mutants      1 of 2 items passed, 692 s
   lmm_top_150:         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   lmm_top_150: PASS  record       17 of 17 items passed, 0 s
   lmm_top_150: SIGNOFF FAIL lmm_top_150 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   checks: checks of lmm_top_150 passed: 30 of 30 checks passed
   flat_timing: pass  insertion delay 1.891 to 2.819 ns, at most 5.1 ns, latest at u_feeder.map_valid[3]$_DFFE_PP0P_/CLK
   flat_timing: port registers of clk: 223, arrival 1.522 to 2.649 ns, mean 2.252, at most 0.730 ns from the mean
   flat_timing: port registers of pclk: 71, arrival 0.407 to 0.414 ns, mean 0.410, at most 0.004 ns from the mean

Both levels gave R28's verdicts, and both record checks passed: the
figures equal release 1.4's record (grade tile setup +0.287 ns, hold
+0.114 ns, 28.42 mW; top +0.062 ns, +0.084 ns, 183.73 mW). The grade's
final DEF files have no committed checksum, so R30's layouts are shown
equal to R28's by those figures, not byte for byte. The grade top's mutant
check left the same five survivors of the 30 as R23 to R28.

The insertion range lies 1 ps below R23's (1.892 to 2.820 ns) at each
end. The layouts differ by R25's ECO stage, which routed 17 nets again,
and by the fill; the cause of the 1 ps was not traced. Sign-off's
reference registers and their late arrivals, read from the setup reports
of the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference register
     - Arrival (ns)
     - ``pclk`` reference register
     - Arrival (ns)
   * - slow
     - ``u_census_patch.u_port.dropping``
     - 2.412
     - ``u_job_fifo.entries[3][6]``
     - 0.432
   * - typical
     - ``u_census_strip.chain[9][49]``
     - 1.528
     - ``u_job_fifo.entries[3][14]``
     - 0.277
   * - fast
     - ``u_min.best_up[3]``
     - 1.023
     - ``u_job_fifo.entries[0][15]``
     - 0.192

A copy of the flat check outside the project, which printed each port
register's arrival, found the earliest ``clk`` figure, 1.522 ns, at the
clock pin of ``u_result_queue.u_output_gate`` and the latest, 2.649 ns, at
the result port's registers behind it (``result_valid``, ``hold_valid``,
``result_empty``); the registers of the stream ports lie at 2.163 to
2.383 ns. The insertion at the typical and fast corners was not measured.
