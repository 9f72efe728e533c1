Scan enable timed in the ECO top's shift mode
=============================================

Both levels hold ``scan_en`` by case analysis in both modes, so its switch
between shift and capture, a net to every scan flop and clock gate, was
timed by no check. The ECO top's shift mode now times ``scan_en`` as a port
with the shift mode's budget, through the added constraint file
``constraints/lmm_top_eco.sdc``, which only the ECO top reads, after the
top's constraints. Release 1.1's constraints, the tile's constraints and
the tile's views are unchanged.

The ECO top's layout did not exist when this was measured. Its patch adds
cells near the fit unit and no flop, and keeps the scan chains, so every
figure below comes from release 1.1's top as a stand-in: a copy of R12's
build folder (release 1.1, commit a54ccd0), with its final netlists and
sign-off parasitics. The figures have to be taken again on the ECO top.

What changed
------------

In the shift mode the added constraints

* remove the case analysis that holds ``scan_en`` at 1,
* keep the top's input delay from ``clk`` (8.0 ns late, 0.1 ns early,
  from the mean clock arrival) and add the same budget from ``pclk``,
* cut the ``clk``-launched arrival of ``scan_en`` at ``pclk`` flops, and
  the ``pclk``-launched arrival at ``clk`` flops, each by a false path
  through the loads of the ``scan_en`` net, with its reason.

In the functional mode the file changes nothing.

The flat timing check takes its constraint files and its constant groups
from make. ``FLAT_CONSTRAINTS`` selects them and defaults to ``TOP_BLOCK``.
For ``lmm_top`` the check reads ``constraints/lmm_top.sdc`` and holds
``scan_en`` in both modes and ``rst_n`` in the shift mode, as before. For
``lmm_top_eco`` it reads both files and holds ``scan_en`` in the
functional mode and ``rst_n`` in the shift mode, so ``scan_en`` gets a
row per tile in the shift mode. A timed ``scan_en`` path must also start
at the ``scan_en`` port.

Report lines
------------

Sign-off's timing group (signoff 1.6d, ``--only timing``) on release 1.1's
top, with a copy of the top's configuration whose shift mode reads both
files. With only the cut of the ``clk``-launched arrival at ``pclk`` flops,
the shift mode failed:

.. code-block:: none

   FAIL  slack        45 of 48 items passed, 65 s
           fail setup/shift/slow_1p08V_125C: -7.2773 ns (at least 0), scan_en to u_census_strip.chain[9][8]$_DFF_PP0_/SCE; 6040 of 19929 endpoints miss, by 2.667e+04 ns in all

With both cuts:

.. code-block:: none

   PASS  slack        48 of 48 items passed, 64 s
           pass setup/shift/slow_1p08V_125C: 5.1808 ns (at least 0), scan_en to u_census_strip.chain[16][50]$_DFF_PP0_/SCE
   FAIL  constrained  18 of 19 items passed, 137 s
           fail crossings/shift: clk to pclk: no bound on the paths to u_apb_regs.apb_prdata[0]$_DFF_PP0_/SCE, u_apb_regs.apb_prdata[10]$_DFF_PP0_/SCE and 205 more; pclk to clk: no bound on the paths to core_idle$_DFF_PP1_/SCE, u_census_patch.chain[0][0]$_DFF_PP0_/SCE and 6038 more
   FAIL  exceptions   2 of 3 items passed, 137 s
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/lmm_top_eco.sdc:30, set_false_path at constraints/lmm_top_eco.sdc:34

The flat check with the ECO's constraints on the same layout, one tile:

.. code-block:: none

   flat_timing: constant by case analysis: scan_en:func, rst_n:shift
   flat_timing: pass  u_tile2 scan_en setup slack 1.203 ns at slow in shift, scan_en to u_tile2/g_group[2].u_shadow_gate.u_cell/SCE
   flat_timing: pass  u_tile2 scan_en hold slack 1.636 ns at fast in shift, scan_en to u_tile2/map_code_s3[37]$_DFF_PN0_/SCE
   flat_timing_table: PASS, 256 figures, every slack positive, 32 constant by case analysis

Cause
-----

``scan_en`` reaches 6,021 ``clk`` scan flops, 19 ``clk`` clock gates and
207 ``pclk`` scan flops. Timed from ``clk`` alone, every path into a
``pclk`` flop is a crossing under the one-period bound of 7.518 ns,
which ignores clock latency. Timed from ``pclk`` as well, every path into
a ``clk`` flop is one too. Each path carries the 8.0 ns input delay, the
mean clock arrival of its launching clock and the ``scan_en`` buffer tree,
so it cannot meet the bound at any corner.

The buffer tree is deep. It is a chain of buffers in which each stage
drives 4 to 8 loads and the next stage. To the worst ``clk`` flop it is 27
buffers and 6.0 ns at the slow corner. Into ``u_tile2``'s clock gate it is
19 buffers in the top (4.4 ns) and 18 cells in the tile (5.1 ns).

Fix
---

The input delay from each clock times ``scan_en`` at that clock's flops,
and the arrival launched by the other clock is cut. Within its own clock,
every ``scan_en`` endpoint is timed and has positive setup and hold slack
at the slow and the fast corner.

Before and after
----------------

Worst slack in ns of the ``scan_en`` endpoints in the shift mode, on
release 1.1's top. Release 1.1's constraints hold ``scan_en`` at 1, so
they time none of them. The figures without the cuts come from the same
sessions with the two false paths left out. Setup and hold inside one
clock are as sign-off times them, from a session that reads the same
layout, parasitics, views and constraints.

======================  =========  ========  ==========  ==========  ==========  ==========
Endpoints               Count      Launch    Setup slow  Setup fast  Hold slow   Hold fast
======================  =========  ========  ==========  ==========  ==========  ==========
``clk`` flops, gates    6,040      ``clk``   +5.181      +9.024      +0.381      +0.122
``pclk`` flops          207        ``pclk``  +5.813      +9.347      +3.378      +1.381
``pclk`` flops, uncut   207        ``clk``   -8.575      -3.831      not timed   not timed
``clk`` flops, uncut    6,040      ``pclk``  -7.277      -3.337      not timed   not timed
======================  =========  ========  ==========  ==========  ==========  ==========

Hold is not timed between the clocks, since the top's constraints cut it
in both directions. Sign-off times 6,247 more endpoints than with release
1.1's constraints, 40,118 in place of 33,871. Its worst shift setup slack
at the slow corner falls from +6.268 to +5.181 ns, and no other shift
figure moves.

The flat check's ``scan_en`` rows, shift mode, slack in ns. Release 1.1's
constraints give ``constant`` in each of these cells.

=======  =====  ======  ======
Tile     Check  Slow    Fast
=======  =====  ======  ======
u_tile0  setup  1.509   7.729
u_tile0  hold   3.814   1.558
u_tile1  setup  2.825   8.281
u_tile1  hold   2.771   1.137
u_tile2  setup  1.203   7.647
u_tile2  hold   4.075   1.636
u_tile3  setup  1.414   7.720
u_tile3  hold   3.922   1.587
=======  =====  ======  ======

Apart from these rows, the ECO's table differs from release 1.1's in three
shift hold and setup figures of ``u_tile1``, by 0.001 ns each. With release 1.1's constraints, the flat check's
figures files and table are the same as R12's, byte for byte.

Bad cases
---------

``make flat-timing-bad`` ran on the copy of R12's build folder with each
set of constraints, and each case failed with its expected message. With
the ECO's constraints, the top whose ``u_tile0`` ``scan_en`` follows the
stall has a timed path with positive slack in the shift mode, so it fails
on its start:

.. code-block:: none

   flat_timing: FAIL  u_tile0 scan_en setup in shift starts at u_sequencer.stall_tile_q[0]$_DFF_PP0_/Q, expected the port scan_en

A case for the ECO's table alone, ``flat_timing_bad_scan_enable``, marks
every ``scan_en`` figure of the fast shift session as constant:

.. code-block:: none

   flat_timing_table: FAIL  u_tile0 scan_en setup at fast in shift: no path found and scan_en is not listed as constant in shift

With release 1.1's constraints, the ``scan_en`` case still fails as
``u_tile0 scan_en in shift is not constant inside the tile``, and also
on the start of its path.

Run times
---------

Sign-off's timing group took 2 min 18 s to 2 min 39 s a run, in four
runs. The flat
check's four sessions and table took 13 s, and its bad cases 20 s.

What stays open
---------------

* Sign-off's ``constrained`` check fails ``crossings/shift`` with both
  cuts. It counts every ``clk`` to ``pclk`` or ``pclk`` to ``clk``
  endpoint that an exception removes, whether a register or a port
  launches the path, and a bound of at most 7.518 ns cannot be met.
* Sign-off's ``exceptions`` check reports both false paths as matching no
  path, although they remove 207 and 6,040 endpoints from its own slack
  report. Run alone, a search of the paths from ``clk`` through the
  ``scan_en`` loads to ``pclk`` finds 207 endpoints. After an earlier
  search in the same session it finds none, and the audit searches first.
* The figures are release 1.1's top's, and the ECO top's are still to be
  taken.
* ``scan_en`` inside the tiles is timed by the flat check alone. The
  tile's Liberty views have no ``scan_en`` arc, so sign-off of the top
  does not time it.
* The fill timing check's flat sessions read the top's constraints alone.
* The typical corner is not judged by the flat check.

Release 1.3: sign-off's shift mode holds ``scan_en`` again
----------------------------------------------------------

Sign-off's shift mode of the ECO top now reads ``constraints/lmm_top.sdc``
alone, with ``scan_en`` held at 1 as release 1.1's does, and the 'tool:'
row ``lmm_top_eco:constrained:crossings/shift`` is gone from the pending
list. That row's reason was not a fault of the sign-off command. Its
crossing rule counts a full false path between clocks as a crossing without
a bound, as its timing help states, and the two cuts above are such false
paths. No bound of one core period can hold the port's 8.0 ns budget plus
the enable tree, which is 6.0 ns to the worst ``clk`` flop at the slow
corner. Sign-off therefore times the shift but not the switch of
``scan_en`` between shift and capture. ``make scan-enable`` and the flat
check time the switch from each clock, reading
``constraints/lmm_top_eco.sdc`` after the top's constraints as before.

Sign-off's timing group (signoff 1.6d, ``--only timing``) ran on the ECO
top in a copy of R14's build folder with the new configuration. All eight
checks passed, ``constrained`` with 19 of 19 items:

.. code-block:: none

   PASS  constrained  19 of 19 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 140 s
   figures: period_ns=7.518 setup_slack_ns=0.45508 hold_slack_ns=0.078235 timed_endpoints=33871 exceptions=9 excepted_endpoints=168 max_delays_ns=7.518
   SIGNOFF PARTIAL lmm_top_eco (not signed off): 8 passed; not run: lock, design, ...

====================================  ==============  ====================
ECO top, sign-off's timing group      R14             Copy of R14's build
====================================  ==============  ====================
Shift mode's constraints              both files      the top's alone
``constrained``, ``crossings/shift``  fail            pass
Shift setup slack, slow (ns)          +5.180          +6.268
Shift setup slack, typical (ns)       +6.755          +6.755
Shift setup slack, fast (ns)          +7.038          +7.038
Timed endpoints                       40,118          33,871
Exceptions                            12              9
Excepted endpoints                    18,909          168
====================================  ==============  ====================

The functional figures and every hold figure are unchanged. The last three
rows are in ``runs/signoff.csv`` with R14's values, so sign-off's ``record``
check of the ECO top fails until the record is written again. The scan
enable check's figures on the same copy are those of the table above, as
they were.

Nets without parasitics
-----------------------

Until now the scan enable check accepted up to 1% of the top's nets without
parasitics, and passed R13 and R14 with this line:

.. code-block:: none

   scan_enable: pass  22 of 29565 nets without parasitics, at most 1%

A net of the ``scan_en`` tree without parasitics would have passed too,
timed with no wire delay, so long as it was among the first 295.

Cause
~~~~~

The timer's list of unannotated drivers on R14's layout and sign-off's
slow SPEF names 22 nets. None has a load, none has a wire in the final DEF,
and none lies on the ``scan_en`` tree, whose 1,256 nets all have
parasitics. Sign-off's extraction writes no section for a net without a
wire.

=====================================  =====  ===================================  =====  ====
Nets                                   Count  Driver                               Loads  Wire
=====================================  =====  ===================================  =====  ====
``apb_paddr[1:0]``                     2      input port                           0      no
``apb_pwdata[7:6]``,                   11     input port                           0      no
``apb_pwdata[15:14]``,
``apb_pwdata[23:17]``
``_00029_`` to ``_00031_``,            9      ``cost_valid``, ``cost_first`` and   0      no
``_00045_`` to ``_00047_``,                   ``cost_last`` of ``u_tile1``,
``_00061_`` to ``_00063_``                    ``u_tile2`` and ``u_tile3``
=====================================  =====  ===================================  =====  ====

The APB inputs are the address and write data bits that no register reads,
which the ECO top's sign-off configuration lists as unread inputs. The
tiles run in step, and the top takes the valid, first and last flags from
``u_tile0`` alone, so those outputs of the other three tiles drive nothing.

Fix
~~~

``scripts/scan_enable.tcl`` now reads the timer's list of unannotated and
partly annotated drivers, finds each one's net and loads, and looks up the
net's wires in the final DEF, which make passes as ``TOP_DEF``. There is
no tolerance.

* A net of the ``scan_en`` tree without parasitics, or with some loads
  without them, fails the check by name.
* Any other net without parasitics fails as well if it has a load or a
  wire, since its delay would be taken as zero.
* A net with neither a load nor a wire is left out, and the check names it
  with its driver and its reason.
* A line of the timer's report that the check cannot parse, a count that
  its list does not match, or a layout without a NETS section stops the
  check with a failure.

On the copy of R14's build folder, ``make scan-enable`` passed at both
corners:

.. code-block:: none

   scan_enable: 22 of 29565 nets without parasitics, 0 with some loads without them
   scan_enable: left out: net apb_paddr[0] driven by input port apb_paddr[0] with 0 loads and no wire, so it has no parasitics and no delay to time
   ...
   scan_enable: left out: net _00061_ driven by u_tile3/cost_valid of lmm_tile with 0 loads and no wire, so it has no parasitics and no delay to time
   scan_enable: pass  1256 of 1256 nets of scan_en's tree have parasitics
   scan_enable: pass  0 other nets with a load or a wire and without parasitics, 22 left out without a load or a wire

``make scan-enable-bad`` now also runs the check at the slow corner on
sign-off's SPEF without the section of the ``scan_en`` port's net
(``tests/cases/scan_enable/strip_parasitics.py``), and the check fails on
that net:

.. code-block:: none

   strip_parasitics: lines 138005 to 138016 of .../slow_1p08V_125C.spef, the parasitics of net scan_en, are left out of .../scan_enable_bad/slow_1p08V_125C.spef
   scan_enable: 23 of 29565 nets without parasitics, 0 with some loads without them
   scan_enable: FAIL  net scan_en driven by input port scan_en with 1 load and a wire lies on scan_en's tree and has no parasitics
   scan_enable: FAIL  1255 of 1256 nets of scan_en's tree have parasitics scan_en
   checks: scan_enable_parasitics_bad passed, the check refused the bad input

The earlier bad case, without ``scan_en``'s input delays from ``pclk``,
still fails as before. By hand, the SPEF without the section of
``_00013_``, ``u_tile0``'s ``cost_valid``, which is off the ``scan_en``
tree and has two loads, failed too:

.. code-block:: none

   scan_enable: FAIL  net _00013_ driven by u_tile0/cost_valid of lmm_tile with 2 loads and a wire has no parasitics
   scan_enable: FAIL  1 other nets with a load or a wire and without parasitics, 22 left out without a load or a wire

====================================  =====================  =====================
ECO top, R14's layout and SPEF        Before                 After
====================================  =====================  =====================
Nets without parasitics               22 of 29,565, passed   22 of 29,565, named
Tolerance                             1% (295 nets)          none
Nets of the ``scan_en`` tree checked  none                   1,256, all annotated
Nets left out, with their reason      not listed             22, no load, no wire
``scan_en`` net stripped, slow        pass, +5.183 ns setup  fail
====================================  =====================  =====================

Release 1.2's check, run by hand on the stripped SPEF, passed it with 23
nets under 1%. Since the port's net then counts no wire delay, it gave the
``clk`` scan enable pins a worst setup slack of +5.183 ns, 5 ps better
than the +5.178 ns that they have, and a worst hold slack of +0.377 ns in
place of +0.381 ns at the slow corner.

Not checked
~~~~~~~~~~~

The check reads the top's netlist with the tiles as their timing views, so
nets inside the tiles are not among those it lists. The flat check, which
times ``scan_en`` into each tile, still accepts up to 1% of the drivers
without parasitics and was not changed here.
