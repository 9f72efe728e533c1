Flat timing across each tile's edge
===================================

The flat timing check now times every port group across a tile's edge,
for each tile, at the slow and the fast corner, in the functional and the
shift mode. Both sets of figures below come from the final netlists and
sign-off parasitics of run S5 (release 1.0, commit 78ce778). The new
figures were made on a copy of S5's build folder, with the scripts of
this change. The page Flat timing into each tile describes the check.

What the check judges
---------------------

Before this change the check judged the stall, broadcast and map paths into
each tile, in the functional mode only, in one session per corner. It
printed the three worst paths into and out of the tiles as a whole, which
took in reset, scan and cost paths, but it judged none of them.

The check now runs four sessions, one per corner and mode, and judges eight
groups per tile (section Port groups of Flat timing into each tile). It
fails when a tile port other than the clock is in no group. Each session
sets the mode as sign-off does, times with on-chip variation and enables
recovery, removal and clock-gating checks. Case analysis holds three groups
constant, so they have no path. The session accepts them only in the modes
that section Groups held constant lists, and only when every cell pin
behind the port in the tile is constant.

Report lines
------------

The final step's table on the copy of S5's build folder, an excerpt, with slack in ns:

.. code-block:: none

   Tile     Group      Mode   Check  Slow      Fast
   u_tile0  scan_en    shift  setup  constant  constant
   u_tile0  scan_out   func   setup  1.037     3.102
   u_tile0  scan_out   shift  setup  8.519     10.584
   u_tile1  map        func   hold   0.551     0.151
   u_tile1  map        shift  hold   0.551     0.151
   u_tile3  scan_in    func   hold   0.581     0.225

The sessions' and the final step's lines:

.. code-block:: none

   flat_timing: pass  u_tile0 scan_out setup slack 1.037 ns at slow in func, u_tile0/cost_data[9]$_DFFE_PN0P_/Q to scan_out[3]
   flat_timing: pass  u_tile1 map hold slack 0.151 ns at fast in func, u_feeder.g_rotator[1].code[52]$_DFF_PP0_/Q to u_tile1/map_code_s3[52]$_DFF_PN0_/D
   flat_timing: pass  u_tile0 scan_en in shift is 1 inside the tile, since case analysis holds scan_en at 1 while the chains shift
   flat_timing: skip  u_tile0 scan_en setup in shift: no path, constant by case analysis
   flat_timing: PASS at slow in func, in 4 s
   flat_timing: PASS at slow in shift, in 3 s
   flat_timing: PASS at fast in func, in 4 s
   flat_timing: PASS at fast in shift, in 3 s
   flat_timing_table: PASS, 256 figures, every slack positive, 48 constant by case analysis

Before and after
----------------

The Before and After columns say in which modes a group is judged. The
worst slack is in ns over the four tiles, on S5's layouts both times, and
the same before and after where a group was judged before. Setup is
at the slow corner and hold at the fast corner. Every worst setup figure
is in the functional mode, and each group timed in both modes has the same
hold slack in both. The check wrote 48 figures before and 256 after, 48 of
them constant.

=========  ============  =======================  ==================  ==================
Group      Before        After                    Worst setup         Worst hold
=========  ============  =======================  ==================  ==================
stall      func          func, shift              +3.149 (u_tile3)    +0.312 (u_tile2)
broadcast  func          func, shift              +2.998 (u_tile0)    +0.300 (u_tile1)
map        func          func, shift              +4.852 (u_tile0)    +0.151 (u_tile1)
rst_n      printed only  func, constant in shift  +3.137 (u_tile3)    +0.601 (u_tile1)
scan_en    no            constant in both         constant            constant
scan_in    printed only  func, shift              +1.315 (u_tile0)    +0.225 (u_tile3)
cost       printed only  func, shift              +2.489 (u_tile0)    +0.323 (u_tile2)
scan_out   printed only  func, shift              +1.037 (u_tile0)    +0.406 (u_tile2)
=========  ============  =======================  ==================  ==================

The stall, broadcast and map figures are the same before and after, so
the new settings moved none of them. The worst setup figures of rst_n,
scan_in and scan_out equal, to 0.01 ns, those that the earlier check
printed at the slow corner. The worst setup slack in the shift mode is
+8.519 ns, from ``u_tile0`` to ``scan_out[3]``.

Bad cases
---------

``make flat-timing-bad`` on the copy of S5's build folder. Each case failed, and its log in the
checks folder holds the expected message:

.. list-table::
   :header-rows: 1

   * - Case
     - Message
   * - flat_timing_bad
     - ``FAIL  u_tile0 stall setup slack -11.730 ns at slow in func``
   * - flat_timing_bad_constant
     - ``FAIL  u_tile0 scan_en in shift is not constant inside the tile``
   * - flat_timing_bad_tile
     - ``FAIL  u_tile2 map hold at fast in func: no figure``, one of 16 problems
   * - flat_timing_bad_corner
     - ``FAIL  no figures of the fast corner in shift``, 65 problems
   * - flat_timing_bad_cut
     - ``FAIL  the slow session in func did not finish``, 33 problems
   * - flat_timing_bad_line
     - ``FAIL  ... slow_garbled.txt line 53 not understood``
   * - flat_timing_bad_slack
     - ``FAIL  u_tile1 map hold at slow in func: slack -0.012 ns is not positive``
   * - flat_timing_bad_scan_out
     - ``FAIL  u_tile3 scan_out hold at fast in shift: slack -0.005 ns is not positive``
   * - flat_timing_bad_unlisted
     - ``FAIL  u_tile2 scan_in hold at fast in shift: no path found and scan_in is not listed as constant in shift``

The stall case's netlist edit dropped the space that ends an escaped name,
so the delay chain began at ``\u_sequencer.stall_tile_q[0])``. Run with
the edit and the session of commit 16062d2, the commit before this change,
on S5's netlist at the slow corner, the check stopped while it read the
netlist and wrote no slack:

.. code-block:: none

   [ERROR STA-3478] .../lmm_top.v line 206226, a net inside u_sequencer.stall_tile_q\[0\]), is named from outside; that takes a port.

So on S5's netlist the case failed on a read error, not on stall slack.
This change keeps the space, and the case now fails on the stall setup
slack as shown above.

What stays open
---------------

* No check times ``scan_en`` across the tile's edge. Case analysis holds
  it at 0 in the functional mode and at 1 in the shift mode, so its switch
  between shift and capture is timed nowhere.
* ``rst_n`` is held at 1 in the shift mode and is not timed there.
* The typical corner is not run.
* The insertion delay is measured at the slow corner only.
* No constraint limits the clock-path slew, so its measurement is skipped.
* Sign-off's parasitics leave the fill out, as the run record The fill in
  the parasitics describes (section What the extraction sees (run E1)).

Parasitics of every net
-----------------------

Until release 1.3.1 the check passed a session in which at most 1% of the
nets had no parasitics. It now fails on any net with a load or a wire and
without parasitics, and names every net that it leaves out with its
reason, as the scan enable check does (page Flat timing into each tile,
section How the check runs). The figures below come from the project's
build folder, which holds R15's final layouts and sign-off parasitics of
``lmm_tile``, ``lmm_top``, ``lmm_top_eco`` and ``lmm_tile_150`` and R18's
of ``lmm_top_150``. Each top ran these two commands, one after the other,
with the scripts of this change and a checks folder of its own::

   make flat-timing TOP_BLOCK=TOP BUILD=BUILD_FOLDER CHECKS_DIR=FOLDER PNR_THREADS=4
   make flat-timing-bad TOP_BLOCK=TOP BUILD=BUILD_FOLDER CHECKS_DIR=FOLDER PNR_THREADS=4

Before the change, each session of each top printed 13 drivers without
parasitics and passed, for example ``13 of 103930 nets without parasitics,
at most 1%`` on the grade's top. The list of those drivers was not
printed.

After the change, all 12 sessions passed, and each table is byte for byte
the one that the earlier check wrote on the same layouts. A session took 3
to 9 s, against 2 to 8 s before. The timer's report gives the same 13
drivers in every session, and no driver with some loads without
parasitics. Each level's nets matched against that level's SPEF give:

.. list-table::
   :header-rows: 1

   * - Top
     - Nets of the top
     - With a section in the top's SPEF
     - Nets inside the tiles
     - With a section in the tile's SPEF
   * - ``lmm_top``
     - 29,410
     - 29,388
     - 74,512
     - 74,512
   * - ``lmm_top_eco``
     - 29,565
     - 29,543
     - 74,512
     - 74,512
   * - ``lmm_top_150``
     - 29,742
     - 29,720
     - 74,188
     - 74,188

Every section held exactly the pins that the netlist connects to its net
at that level, at both corners. The nets left out are the same on all
three tops, at both corners and in both modes:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Why they have no parasitics
   * - ``apb_paddr[1:0]``
     - 2
     - Input ports without a load and without a wire. The registers are
       word-aligned, so the byte address bits are not decoded.
   * - ``apb_pwdata[7:6]``, ``apb_pwdata[15:14]``, ``apb_pwdata[23:17]``
     - 11
     - Input ports without a load and without a wire. No register field
       takes these bits of the write data.
   * - The top's nets of ``cost_valid``, ``cost_first`` and ``cost_last`` of
       ``u_tile1`` to ``u_tile3``
     - 9
     - Tile outputs without a load and without a wire at the top. The
       minimum unit takes the framing from ``u_tile0`` alone. The tile's
       part of each net has its section in the tile's SPEF.

The timer lists the first 13 and counts the nine tile outputs as
annotated, since the tile's part of each has parasitics. No net inside
the tiles is left out. No net with a load or a wire lacks parasitics, so
this change found no real fault in the layouts.

The fill-timing check runs the same script on the router's extraction
with fill, and gives it the same final layouts. ``make fill-timing`` ran on each top with the same
build folder and passed, its 12 flat sessions included. The router's SPEF
has sections for the 13 input ports, so these sessions leave out the nine
tile outputs alone.

A driver counted as annotated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer takes a driver as annotated when either level's SPEF gives its
net parasitics. On the grade's top, with the top's section of
``u_sequencer.stall_tile_q[1]`` (the stall net into ``u_tile1``) taken out
of the slow SPEF, the report still gave the same 13 drivers and none
partly annotated. The net's wire capacitance, read from the timer in a
separate session on the same files, fell from 9.04 fF to 2.63 fF, the
tile's part alone, and the slow session's ``u_tile1`` stall setup
slack rose from +2.924 to +2.973 ns while its hold slack fell from +1.368
to +1.319 ns. A check built on that report alone would have passed this
SPEF. The session therefore matches each level's nets with its own SPEF as
well.

Bad cases with stripped parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing-bad`` ran on each of the three tops, and every case
failed for its stated reason. The two new cases gave, on the grade's top:

.. code-block:: none

   flat_timing: pass  0 drivers with a load or a wire and without parasitics, 13 left out without a load or a wire (13 at the top, 0 inside the tiles)
   flat_timing: FAIL  net u_sequencer.stall_tile_q[1] driven by u_sequencer.stall_tile_q[1]$_DFF_PP0_/Q of sg13g2_sdfrbpq_1 with 3 loads and a wire in the top's layout has no section in the top's SPEF
   flat_timing: FAIL  29719 of 29742 nets of the top have a section with all their pins in their level's SPEF, 0 have a section whose pins differ, 1 have no section but a load or a wire, and 22 are left out with neither
   checks: flat_timing_bad_top_parasitics passed, the check refused the bad input

   flat_timing: FAIL  net u_tile1/stall driven by u_sequencer.stall_tile_q[1]$_DFF_PP0_/Q of sg13g2_sdfrbpq_1 with 3 loads and a wire in the tile's layout has no section in the tile's SPEF
   flat_timing: FAIL  74184 of 74188 nets inside the tiles have a section with all their pins in their level's SPEF, 0 have a section whose pins differ, 4 have no section but a load or a wire, and 0 are left out with neither
   checks: flat_timing_bad_tile_parasitics passed, the check refused the bad input

The tile's case named the ``stall`` net of each of the four tiles. On
``lmm_top`` and ``lmm_top_eco`` the same two cases failed with the same
lines, but for their own counts and the drivers of ``u_tile0`` and
``u_tile3``. The two bad netlists of the older cases now also fail on
parasitics. The stall case adds 24 nets that no SPEF has, of which the
timer's report lists 23, and leaves one section of the top with a pin
that the netlist no longer connects. The case whose ``scan_en`` follows
the stall leaves two sections of the top whose pins differ, which the
timer's report does not list. Each case still gives its own failure line
as before.

What the parasitics check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It compares names and pins with each level's SPEF. It does not judge the
  resistance and capacitance in a section.
* It matches nets by name. A net that a SPEF names otherwise than the
  netlist counts as a net without a section, so it fails rather than
  passes.
