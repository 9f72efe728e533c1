Layout runs
===========

Each row is one run of the layout flow (``make final-lmm_tile``,
``make final-lmm_top`` or an earlier stage), on IHP SG13G2 at the slow corner
unless a column says otherwise. Setup and hold are sign-off's where a
sign-off run was made on that layout, otherwise the flow's own report of the
stage, which the Stage column names. Area is the standard-cell area without
fill, and for the top it leaves out the SRAMs and tiles. A dash marks a
figure that the run did not reach or did not record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC markers
     - Area (um2)
     - Record
   * - P1
     - top
     - placement, flow as first committed
     - +0.312
     - 0
     - --
     - --
     - --
     - --
     - top placement budgets
   * - P2
     - top
     - placement, east band region of registers alone
     - -3.166
     - -113.8
     - --
     - --
     - --
     - --
     - top placement budgets
   * - P3
     - top
     - placement, regions guide global placement only
     - +0.030
     - 0
     - --
     - --
     - --
     - --
     - top placement budgets
   * - P4
     - top
     - placement, cost input box, reset branch, scan ports moved
     - +0.638
     - 0
     - --
     - --
     - --
     - --
     - top placement budgets
   * - T1
     - tile
     - GDS, sign-off whole
     - +0.853
     - 0
     - +0.090 fast
     - 0
     - 0
     - 363,052
     - clock and hold, sign-off
   * - F1
     - top
     - GDS
     - --
     - --
     - -0.128 on global routes
     - 0
     - 3
     - --
     - clock and hold, routing
   * - F2
     - top
     - GDS, repair on global routes
     - --
     - --
     - --
     - 0
     - 8
     - --
     - routing
   * - F2b
     - top
     - detailed routing, abstract with blocked layers
     - --
     - --
     - --
     - 0
     - 2,872
     - --
     - routing
   * - F3
     - top
     - GDS, sign-off slack and electrical
     - -7.030 (shift mode)
     - -591.8 (shift mode)
     - +0.039 fast
     - 0
     - 0
     - --
     - sign-off
   * - T2
     - tile
     - GDS, sign-off whole
     - --
     - --
     - --
     - 0
     - 0
     - --
     - sign-off
   * - F4
     - top
     - GDS, sign-off whole
     - +0.362
     - 0
     - +0.080 fast
     - 0
     - 0
     - --
     - sign-off
   * - F5
     - top
     - GDS, sign-off of timing, structure and crossings
     - +0.362
     - 0
     - +0.080 fast
     - 0
     - 0
     - --
     - sign-off, tile port budgets
   * - T3
     - tile
     - GDS, sign-off whole
     - +0.692
     - 0
     - +0.118 fast
     - 0
     - 0
     - 364,923
     - tile port budgets, sign-off
   * - T4
     - tile
     - GDS, sign-off whole, PASS
     - +0.692
     - 0
     - +0.118 fast
     - 0
     - 0
     - 364,923
     - sign-off
   * - F6
     - top
     - GDS, SRAM clock pins at 0.35 ns on global routes
     - +0.630 flow
     - 0
     - met at both corners
     - 0
     - 0
     - --
     - clock and hold
   * - F6b
     - top
     - detailed routing without repair on global routes
     - +0.553 flow
     - 0
     - met at both corners
     - 0
     - 0
     - --
     - clock and hold
   * - F7
     - top
     - GDS, sign-off whole, PASS
     - +0.571
     - 0
     - +0.066 fast
     - 0
     - 0
     - 606,842
     - all

   * - S1
     - both
     - ``make signoff`` from a clean checkout of commit 39207cd: both levels
       to GDS, SIGNOFF PASS at each, own checks passed
     - tile +0.692, top +0.571
     - 0
     - tile +0.118, top +0.066 fast
     - 0
     - 0
     - 364,923 and 606,842
     - sign-off
   * - S2
     - both
     - ``make signoff`` in a fresh clone of commit 0c549ad: both levels to
       GDS with fill, SIGNOFF PASS at each, own checks passed, the density
       deck among them
     - tile +0.692, top +0.571
     - 0
     - tile +0.118, top +0.066 fast
     - 0
     - 0
     - 364,923 and 606,842
     - sign-off, density
   * - D1
     - tile
     - GDS, the kit's density deck by hand: 7 global density faults
     - --
     - --
     - --
     - --
     - 7 (density)
     - 364,923
     - density
   * - D2
     - both
     - final stage with metal fill: the top's floorplan failed its supply
       check (PSM-0069), dropped
     - --
     - --
     - --
     - --
     - --
     - --
     - density
   * - D3
     - both
     - GDS with the first fill step: the top failed sign-off's LVS (20
       shorts) and DRC (17,981 M5Fil.c), since its Metal5 fill covered thin
       wires; a clean rebuild then failed the tile's DRC on 72,072 Metal5
       fill shapes off the grid
     - --
     - --
     - --
     - --
     - 17,981 and 72,072
     - --
     - density
   * - D4
     - both
     - GDS with the corrected fill step: every fill shape checked, the
       kit's density deck passes on the top
     - --
     - --
     - --
     - --
     - 0 (density)
     - --
     - density
   * - A1
     - top
     - GDS, the stricter antenna deck by hand: no marker
     - --
     - --
     - --
     - --
     - 0 (antenna)
     - --
     - antenna
   * - D5
     - top
     - sign-off's DRC alone on S2's GDS under the limits with the density
       rules: density passes; 8,176 filler spacing markers inside the
       tiles, the tile's fill against the top's wires over them
     - --
     - --
     - --
     - --
     - 8,176
     - --
     - density
   * - S3
     - both
     - ``make signoff`` in a fresh clone of commit 892382a: fill in both
       databases, views at sign-off's corner RC, pins grown by their
       obstructions; tile PASS, top failed DRC at the tiles' west pins
     - tile +0.692
     - 0
     - tile +0.118 fast
     - 0
     - 16 (M3.b, M3.d)
     - --
     - sign-off
   * - E1
     - both
     - the router's extraction with and without fill, on S3's build: top
       capacitance +6.84%, setup -0.021 ns, hold +0.008 ns
     - top +0.510 and +0.489
     - --
     - top +0.067 and +0.075 fast
     - --
     - --
     - --
     - fill in the parasitics
   * - S4
     - both
     - ``make signoff`` in a fresh clone of commit d7211ea: nominal views;
       tile PASS, top failed electrical (one fanout of 9), its routing
       check stopped after 77 minutes with the fill in its DEF
     - tile +0.692
     - 0
     - tile +0.118 fast
     - 0
     - 0
     - --
     - sign-off
   * - S5
     - both
     - ``make signoff`` in a fresh clone of commit 78ce778 (release 1.0),
       tile with ``--release``, top with ``--record``: SIGNOFF PASS at both,
       own checks passed, then ``make handoff``
     - tile +0.692, top +0.572
     - 0
     - tile +0.118, top +0.081 fast
     - 0
     - 0
     - 364,923 and 606,320
     - sign-off
   * - M1 to M4
     - both
     - block views from sign-off's parasitics at each corner, the tile's
       edge pins lengthened to 1.92 um, views of the shift mode; copies of
       S5's build folder
     - top +0.494
     - 0
     - top +0.078 fast
     - 0
     - 16 (M1), 0 (M2 to M4), top's router
     - --
     - models
   * - R11
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` on M4's build (commit
       b1e6267): SIGNOFF PASS at both, own checks passed, then
       ``make handoff``, which passed
     - tile +0.689, top +0.494
     - 0
     - tile +0.120, top +0.078 fast
     - 0
     - 0
     - 365,992 and 609,337
     - sign-off
   * - R12
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
       a54ccd0 (release 1.1), then ``make handoff``: SIGNOFF PASS at both
       with the release bars, own checks and hand-off passed, layouts
       equal to R11's
     - tile +0.689, top +0.494
     - 0
     - tile +0.120, top +0.078 fast
     - 0
     - 0
     - 365,992 and 609,337
     - sign-off
   * - G1
     - top
     - merge with each shared cell written once, on R12's layouts: XOR with
       R12's final GDS empty, DRC and LVS passed
     - --
     - --
     - --
     - --
     - 0
     - 609,337
     - gds_merge
   * - ECO1
     - ECO top
     - patch stage, first RTL patch (14-bit sums): 224 cells added, router's
       timing -0.104 ns at the final stage; not signed off
     - -0.104 (final stage)
     - -0.376
     - --
     - --
     - --
     - --
     - eco
   * - R13
     - all
     - ``make signoff SIGNOFF_FLAGS=--record`` at commit dbc7948 on R11's
       layouts with the ECO top (179 cells added): SIGNOFF PASS for the
       tile and release 1.1's top, SIGNOFF OPEN for the ECO top on its one
       tool row, own checks passed
     - tile +0.689, top +0.494, ECO top +0.455
     - 0
     - tile +0.120, top +0.078, ECO top +0.078 fast
     - 0
     - 0
     - 365,992, 609,337 and 610,736
     - sign-off, eco
   * - R14
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
       5b1cad1 (release 1.2), then ``make handoff`` and ``make
       antenna-strict``: SIGNOFF PASS for the tile and release 1.1's top
       with the release bars, the ECO top failing only its tool row, own
       checks and hand-off passed, layouts equal to R13's
     - tile +0.689, top +0.494, ECO top +0.455
     - 0
     - tile +0.120, top +0.078, ECO top +0.078 fast
     - 0
     - 0
     - 365,992, 609,337 and 610,736
     - sign-off
   * - G2
     - tile, top
     - the fill step writes without dates: two builds of the tile gave
       equal final GDS, R14's GDS with dates zeroed equal the new files,
       fill.txt unchanged
     - --
     - --
     - --
     - --
     - --
     - --
     - gds_merge
   * - Q1
     - 150 MHz tile, top
     - first pass of the grade to GDS with fill and one sign-off run of each
       level: every check passed but the missing record (and the top's
       levels check, which needs the tile's PASS)
     - tile +0.023, top +0.301
     - 0
     - tile +0.091, top +0.061 fast
     - 0
     - 0
     - 364,996 and 610,780
     - grade_150, path_classes
   * - R15
     - all five
     - the five sign-off runs of ``make signoff`` with ``--record`` on commit
       9f8984b's layouts, and the own checks: SIGNOFF PASS for every level;
       the grade top's own checks failed the switch of ``scan_en``
     - tile +0.689, ECO top +0.455, grade tile +0.294, grade top +0.177
     - 0
     - +0.120, +0.078, +0.109, +0.032 fast
     - 0
     - 0
     - 365,992, 610,736, 365,622 and 615,477
     - sign-off, grade_150
   * - R17
     - all five
     - ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
       commit 8f973e4 (release 1.3), then ``make handoff`` and ``make
       antenna-strict``: SIGNOFF PASS for all five levels with the release
       bars, 133 MHz final DEF files equal to R14's; the grade top's flat
       check failed the switch of ``scan_en``
     - as R15
     - 0
     - as R15
     - 0
     - 0
     - as R15
     - sign-off
   * - R18
     - 150 MHz top
     - sign-off with ``--record`` and every own check on the project's
       build of commit 8283da8 (``scan_en``'s tree built on purpose):
       SIGNOFF PASS, all 27 own checks passed; no release run
     - +0.149
     - 0
     - +0.080 fast
     - 0
     - 0
     - 606,253
     - sign-off, grade_150
   * - R21
     - all five
     - ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
       commit b2efcb8 (release 1.3.1), then ``make handoff`` and ``make
       antenna-strict``: SIGNOFF PASS for all five levels with the release
       bars and the grade's die-area goals, every own check of the three
       tops passed, 133 MHz final DEF files equal to R14's
     - as R15, grade top +0.149
     - 0
     - as R15, grade top +0.080 fast
     - 0
     - 0
     - as R15, grade top 606,253
     - sign-off
   * - K1
     - 150 MHz tile, top
     - release 1.3.1's RTL through placement (tile to final) with the
       frozen outlines and pins, in a scratch build: floorplan and
       placement DEF files of both levels and the tile's final DEF equal
       release 1.3.1's byte for byte
     - --
     - --
     - --
     - --
     - --
     - --
     - grade_150
   * - K2
     - 150 MHz tile, top
     - release 1.4's first patches to the clock stage in a scratch build,
       with ``make power-stage`` before and after (tile 33.15 to 24.07 mW,
       top's own 72.80 to 66.16 mW, estimated wires)
     - tile +0.560, top +0.162 (flow, clock stage)
     - 0
     - --
     - --
     - --
     - 339,333 and 487,146 at the floorplan
     - grade_150, power
   * - R22
     - all five
     - ``make -j3 signoff SIGNOFF_FLAGS=--record`` on release 1.4's first
       layout (commit 7ddf9ed's sources): a first start stopped on the
       power goals' stale pending rows; the second gave SIGNOFF PASS for all
       five levels, power 28.70 and 184.96 mW, and the grade top's own
       checks failed the switch of ``scan_en`` into the tiles (-1.940 ns)
       and the tile's register-by-register proof
     - grade tile +0.535, grade top +0.166
     - 0
     - +0.111, +0.076 fast
     - 0
     - 0
     - 368,460 and 600,580
     - sign-off, grade_150
   * - R23
     - all five
     - ``make -j3 signoff SIGNOFF_FLAGS=--record`` on commit cd0e55f
       (``scan_en``'s tree by location, the tile counter's reset): SIGNOFF
       PASS for the grade's tile and the 133 MHz levels; the grade's top
       failed DRC (Metal3 density, one Metal4 spacing) and left mutants
       open (25 of 30); power 28.42 and 183.73 mW
     - grade tile +0.287, grade top +0.062
     - 0
     - +0.114, +0.084 fast
     - 0
     - 2 at the grade top (M3.j, M4.e)
     - 371,430 and 607,250
     - sign-off, grade_150, power
   * - R25
     - all five
     - ``make -j3 signoff SIGNOFF_FLAGS=--record`` on commit ff5c536 (the
       grade top's ECO stage keeps Metal4 at the wide spacing from the
       tiles' straps; its own Metal3 fill): SIGNOFF PASS for the grade's
       tile and the 133 MHz levels; the grade's top passed M3.j and M4.e
       but failed M3Fil.a2 (fill shapes over 5.0 um long) and left mutants open
       (25 of 30); all own checks passed (grade top 30 of 30). No run is
       numbered R24
     - grade tile +0.287, grade top +0.062
     - 0
     - +0.114, +0.084 fast
     - 0
     - 18,852 at the grade top (M3Fil.a2)
     - 371,430 and 607,250
     - sign-off, grade_150
   * - R26
     - 150 MHz top
     - the grade top's sign-off with ``--record`` on the build of cd689b8
       (Metal3 fill 4.5 um wide, 20 um long): DRC failed M3Fil.a2 again
       (fill shapes over 5.0 um long); mutants open
     - grade top +0.062
     - 0
     - +0.084 fast
     - 0
     - 15,427 (M3Fil.a2)
     - 607,250
     - sign-off, grade_150
   * - R27
     - 150 MHz top
     - the grade top's sign-off with ``--record`` on the build of 8a0a2e3
       (Metal3 fill within 5 x 5 um, 36.97%): SIGNOFF OPEN, every check
       passed but mutants (25 of 30, pending); own checks 30 of 30; with
       R25 the record of release 1.4 (9a5b8d0)
     - grade top +0.062
     - 0
     - +0.084 fast
     - 0
     - 0
     - 607,250
     - sign-off, grade_150
   * - R28
     - all five
     - release run: ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a fresh
       clone of 9a5b8d0 with an empty build folder: SIGNOFF PASS for the
       grade's tile and the 133 MHz levels; the grade's top passed every
       check but mutants (25 of 30; its pending row does not count at a
       release), so SIGNOFF FAIL; own checks 25, 27 and 30 of 30; final DEF
       files equal R14's; ``make handoff`` passed (48 slacks within
       8.5 ps), ``make antenna-strict`` found no marker
     - grade tile +0.287, grade top +0.062
     - 0
     - +0.114, +0.084 fast
     - 0
     - 0
     - 371,430 and 607,250
     - sign-off
   * - R29
     - 150 MHz top
     - sign-off's mutant check alone (``--only mutants``) on R28's
       sources, from a scratch copy of the grade top's configuration with
       ``patience = 10``: the same draw and survivors (25 of 30); each
       survivor's proof kept its CPU limit of 20 s
     -
     -
     -
     -
     -
     -
     - sign-off
   * - R30
     - 150 MHz tile and top
     - release 1.4's grade built again in a fresh clone of 9a5b8d0, signed
       off with ``--release`` and checked, for its clock insertion (1.891
       to 2.819 ns at slow) and reference arrivals: the same verdicts as
       R28 (tile SIGNOFF PASS; top FAIL on mutants alone, 25 of 30), both
       record checks passed, 30 of 30 own checks
     - grade tile +0.287, grade top +0.062
     - 0
     - +0.114, +0.084 fast
     - 0
     - 0
     - 371,430 and 607,250
     - sign-off

The records:

* top_placement_budgets.rst: the top's placement against the tile's port
  budgets (P1 to P4).
* tile_port_budgets.rst: the tile's port budgets derived again from the
  routed top.
* clock_and_hold.rst: the trees of both levels, hold repair and the scan
  enable's tree.
* routing.rst: routing, antennas, fill, GDS and the markers at the tile
  edges.
* signoff.rst: the sign-off runs of both levels, and what each failing item
  led to.
* density.rst: the kit's density deck, the fill trials, the fill step, and
  density by sign-off (D5).
* fill_parasitics.rst: the fill in the routed databases, the supply check
  of trial D2, what each extraction makes of the fill (E1), the stand-in
  check with fill (E2) and the fill step's time (F1).
* antenna.rst: the stricter antenna deck on the top's GDS, and on both
  levels' final GDS after fill.
* models.rst: the block timing models from sign-off's parasitics, and the
  Metal3 markers at the tiles' east pins (M1 to M4).
* flat_timing.rst: the flat timing check extended to every group across a
  tile's edge.
* handoff_sdc.rst: the exceptions of the hand-off constraints, mode by mode.
* equivalence.rst: the final netlists proven equal to the RTL.
* ci.rst: CI from a new empty build folder.
* eco.rst: the ECO top of release 1.2, its patch and its checks (ECO1).
* scan_enable.rst: ``scan_en`` timed in the ECO top's shift mode, and the
  nets that the check leaves out.
* gds_merge.rst: each shared cell once in the merged top GDS (G1), and GDS
  written with zero dates (G2).
* check_layout_markers.rst: the extra rules' M2.d and M3.d markers in
  sign-off's check layout of the top.
* sizing.rst: the syntheses that set the engine count.
* grade_150.rst: the 150 MHz grade from its first synthesis to sign-off
  (Q1, R15, R17, R18), and release 1.4's revision of it (K1, K2, R22,
  R23).
* path_classes.rst: the worst paths by class of both grades at placement,
  after the tree and at the ECO stage.
* def_checksums.txt: the 133 MHz grade's final DEF checksums of R14, which
  ``make signoff`` compares.
* power.rst: where the power goes in both grades, by group and unit, with
  the clock gates' enabled cycles and the SRAMs' accesses of the sustained
  workload.

Layout pictures of the last runs are lmm_tile.png, lmm_top.png,
lmm_top_eco.png, lmm_tile_150.png and lmm_top_150.png, made by ``make
pictures`` from the final DEF files. ``signoff.csv`` holds the figures
of the last whole sign-off runs, which sign-off's record check compares.
