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
