Worst paths by class, both grades
=================================

``make path-classes`` loads one stage's database of one level with the
level's own constraints and prints, for each class of path, the worst setup
slack at the slow corner, its endpoint and the number of failing endpoints,
then the same for hold at the fast corner. This record gives the first
layouts of the 150 MHz grade (``lmm_tile_150``, ``lmm_top_150``, 6.666 ns)
beside the 133 MHz grade's layouts (7.518 ns), after placement, after the
clock tree and at the ECO stage, and reads the worst paths of each class to
find what binds at 150 MHz.

Running it
----------

You give the level and the stage, for example::

   make path-classes LEVEL=lmm_top_150 STAGE=place PNR_THREADS=4

The run writes three files to ``PATH_CLASSES_DIR`` (``$(BUILD)/path_classes``
unless you give another folder): ``LEVEL_STAGE.log`` with the lines below,
``LEVEL_STAGE.txt`` with one line a class and check, and ``LEVEL_STAGE.rpt``
with the full report of each class's worst path, clock tree expanded, with
fanout, load and slew. A top level reads the tile views of its grade, so
``lmm_top_150`` is timed with ``lmm_tile_150``'s Liberty pins.

Placed stages (``place_global``, ``place``, ``clock``) are timed on the
placement estimates. Routed stages (``route``, ``eco``, ``final``) are timed
on the layout tool's extraction of their wires with the kit's rules, as the
final stage times itself, since a database that is read back holds no global
routes to estimate from. From the clock stage on, the clocks are propagated.
The run is in the functional mode only.

Classes
-------

At the top, the classes are:

* Each tile's edges, into its ``map_*``, ``patch_*``, ``stall``, ``rst_n``
  and scan inputs (``scan_in``, ``scan_en``), and out of its costs and its
  ``scan_out`` pins.
* The stall, from each of its registers. ``stall_tile_q`` drives the tiles,
  ``stall_feeder_q`` the feeder column and ``stall_east_q`` the east band, and
  the sequencer keeps its own ``stall``.
* The patch broadcast, from the broadcast registers in the feeder column
  (``patch_code``, ``patch_valid``, ``patch_swap`` and the pass and search
  flags).
* The SRAM read, from the map banks and from the patch banks (their
  ``A_DOUT`` pins) to the capture registers, and the SRAM inputs, every path
  that ends at an SRAM pin.
* The minimum and fit units, every path that ends in a ``u_min`` or
  ``u_fit`` register.
* The reset synchronizers and the clock gate enables.
* The ports, from each group of inputs and to each group of outputs.
* The crossings, ``clk`` to ``pclk`` and back.
* The rest, register to register in one clock, from and to every register
  that no class above starts or ends.

In the tile, the classes are the inside (register to register), the clock
gate enables, and each port group (``map``, ``patch``, ``stall``, ``rst_n``,
``scan_en``, ``scan_in`` in, costs and ``scan_out`` out).

Classes overlap where a path belongs to two of them. The stall into tile 0
is both ``u_tile0 stall in`` and ``stall to tiles``, and a path from the
stall register into the fit unit is both ``stall to east band`` and
``fit unit``. The failing count of a class is the number of endpoints with a
failing path in that class.

A class without a timed path prints ``no path``. This is so for
``scan_en`` and ``test_mode``, which case analysis holds at 0 in the
functional mode, for hold from ``rst_n`` and ``presetn`` and across the
crossings, which are false paths for hold, and for nothing else. An object
pattern that matches nothing stops the run with an error, and so does a path
search that fails. After each check the run finds every failing endpoint in
the design and stops where one lies in no class, so the classes are seen to
hold every failing path.

Bad inputs
~~~~~~~~~~

``make path-classes-bad`` runs two bad inputs from
``tests/cases/path_classes``, and each must stop the run for its own reason:

* ``no_match.tcl`` adds a class into ``u_tile4``, which the top does not
  hold::

     Error: path_classes.tcl, 362 path_classes: pins u_tile4/stall match nothing
     path-classes: no_match passed, the run refused the bad input

* ``drop_scan_out.tcl`` sets a 6.5 ns output delay on the tile's
  ``scan_out`` ports, so that they fail whatever the layout, and drops their
  class, so that failing endpoints lie in no class::

     path_classes: setup: 5 failing endpoints in the design, 5 outside every class
     Error: path_classes.tcl, 362 path_classes: 5 failing endpoints lie in no class, such as {scan_out[0]} {scan_out[2]} {scan_out[4]} {scan_out[1]} {scan_out[3]}
     path-classes: drop_scan_out passed, the run refused the bad input

Builds and stages
-----------------

Every figure below comes from the build folder ``build`` of the working
tree on 26 December 2026, at commit a4f7089 with the working tree's
uncommitted changes, among them the 150 MHz grade's settings and
constraints. The stage databases and tile views were copied to a folder of
their own at 15:51 UTC, because the build was still running, and their
checksums were compared with the build's again at 16:03 UTC and found equal.
The runs were made on that copy, given as ``BUILD=COPY`` below:

.. list-table::
   :header-rows: 1

   * - Column
     - Tile database
     - Top database
     - Stages saved (UTC)
   * - 133 MHz, ``place`` and ``clock``
     - ``lmm_tile``
     - ``lmm_top`` (release 1.1's, which release 1.2's ECO top starts from)
     - 07:32 to 07:34
   * - 133 MHz, ``eco``
     - ``lmm_tile``
     - ``lmm_top_eco`` (release 1.2's ECO of the routed top)
     - 07:33 (tile), 10:41 (top)
   * - 150 MHz, every stage
     - ``lmm_tile_150``
     - ``lmm_top_150``
     - 15:46 (tile), 15:49 (top)

The commands were::

   make path-classes LEVEL=L STAGE=S BUILD=COPY PNR_THREADS=4
   make path-classes-bad BUILD=COPY PNR_THREADS=4

for ``L`` in ``lmm_tile``, ``lmm_top``, ``lmm_tile_150``, ``lmm_top_150`` and
``S`` in ``place``, ``clock``, ``eco``, then ``L=lmm_top_eco S=eco``, and
``S=final`` for both tiles. Each run took 1 to 7 seconds. These runs read the
include with ``make -f Makefile -f scripts/path_classes.mk``. The figures
agree with the stages' own reports where both time the same way: the worst
setup slack is +0.208 ns at ``lmm_top_150`` placement, -0.147 ns and -0.182 ns
at ``lmm_tile_150`` placement and tree, -0.034 ns in ``lmm_tile_150``'s final
stage, and +0.575 ns at ``lmm_top``'s ECO stage against +0.575 ns in its final
stage report. The ECO stages' own reports time without extracted wires and
are not comparable.

Setup at the slow corner
------------------------

Each cell gives the worst slack in ns and, in parentheses, the number of
failing endpoints. The 133 MHz columns are timed at 7.518 ns and the 150 MHz
columns at 6.666 ns. The grades are separate syntheses and layouts, each
repaired until its own paths meet, so a class does not simply lose the
0.852 ns of the shorter period.

Tile:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Class                   place, 133  place, 150  clock, 133  clock, 150  eco, 133    eco, 150
======================  ==========  ==========  ==========  ==========  ==========  ==========
inside                  +1.625 (0)  +0.954 (0)  +1.318 (0)  +0.804 (0)  +1.487 (0)  +1.137 (0)
clock gate enables      +2.088 (0)  +2.233 (0)  +0.831 (0)  +0.625 (0)  +1.299 (0)  +0.955 (0)
in map                  +2.543 (0)  +1.931 (0)  +2.006 (0)  +1.467 (0)  +2.100 (0)  +1.516 (0)
in patch                +1.797 (0)  +1.689 (0)  +0.831 (0)  +1.206 (0)  +1.299 (0)  +1.379 (0)
in stall                +1.585 (0)  +1.335 (0)  +0.914 (0)  +0.625 (0)  +1.194 (0)  +0.849 (0)
in rst_n                +1.270 (0)  +0.471 (0)  +0.778 (0)  +0.308 (0)  +0.979 (0)  +0.480 (0)
in scan_en              no path     no path     no path     no path     no path     no path
in scan_in              +0.851 (0)  +0.256 (0)  +0.700 (0)  +0.237 (0)  +1.089 (0)  +0.450 (0)
out costs               +1.644 (0)  +1.716 (0)  +1.521 (0)  +1.570 (0)  +1.590 (0)  +1.683 (0)
out scan_out            +0.557 (0)  -0.147 (1)  +0.559 (0)  -0.182 (1)  +0.602 (0)  -0.034 (1)
failing endpoints, all  0           1           0           1           0           1
======================  ==========  ==========  ==========  ==========  ==========  ==========

The 150 MHz tile's final stage gives the same figures as its ECO stage
(-0.034 ns at ``scan_out[0]``, the one failing endpoint), and the 133 MHz
tile's final stage +0.602 ns.

Top:

======================  ===========  ===========  ===========  ===========  ===========  ===========
Class                   place, 133   place, 150   clock, 133   clock, 150   eco, 133     eco, 150
======================  ===========  ===========  ===========  ===========  ===========  ===========
u_tile0 map in          +5.294 (0)   +4.175 (0)   +4.831 (0)   +3.810 (0)   +4.950 (0)   +3.892 (0)
u_tile0 patch in        +3.825 (0)   +3.521 (0)   +3.030 (0)   +2.581 (0)   +3.101 (0)   +2.692 (0)
u_tile0 stall in        +3.204 (0)   +2.396 (0)   +2.881 (0)   +2.308 (0)   +2.864 (0)   +2.355 (0)
u_tile0 rst_n in        +3.475 (0)   +2.465 (0)   +3.269 (0)   +2.299 (0)   +3.512 (0)   +2.501 (0)
u_tile0 scan in         +2.109 (0)   +1.154 (0)   +0.903 (0)   +0.820 (0)   +1.153 (0)   +1.154 (0)
u_tile0 costs out       +3.713 (0)   +3.455 (0)   +2.636 (0)   +2.709 (0)   +2.709 (0)   +2.826 (0)
u_tile0 scan out        +2.173 (0)   +1.219 (0)   +1.167 (0)   +0.450 (0)   +1.342 (0)   +0.769 (0)
u_tile1 map in          +5.658 (0)   +4.589 (0)   +5.455 (0)   +4.386 (0)   +5.543 (0)   +4.439 (0)
u_tile1 patch in        +4.093 (0)   +3.786 (0)   +3.044 (0)   +2.610 (0)   +3.101 (0)   +2.699 (0)
u_tile1 stall in        +3.550 (0)   +2.829 (0)   +3.343 (0)   +2.623 (0)   +3.444 (0)   +2.664 (0)
u_tile1 rst_n in        +3.578 (0)   +2.570 (0)   +3.342 (0)   +2.394 (0)   +3.535 (0)   +2.524 (0)
u_tile1 scan in         +2.557 (0)   +1.427 (0)   +1.618 (0)   +0.655 (0)   +1.648 (0)   +1.038 (0)
u_tile1 costs out       +5.547 (0)   +5.109 (0)   +5.558 (0)   +5.009 (0)   +5.384 (0)   +4.833 (0)
u_tile1 scan out        +2.621 (0)   +1.629 (0)   +1.806 (0)   +0.648 (0)   +1.980 (0)   +0.860 (0)
u_tile2 map in          +5.691 (0)   +4.475 (0)   +5.468 (0)   +4.094 (0)   +5.532 (0)   +4.093 (0)
u_tile2 patch in        +4.373 (0)   +3.822 (0)   +3.241 (0)   +3.230 (0)   +3.171 (0)   +3.010 (0)
u_tile2 stall in        +3.533 (0)   +2.883 (0)   +3.322 (0)   +2.651 (0)   +3.385 (0)   +2.652 (0)
u_tile2 rst_n in        +3.587 (0)   +2.580 (0)   +3.423 (0)   +2.308 (0)   +3.582 (0)   +2.397 (0)
u_tile2 scan in         +2.848 (0)   +1.918 (0)   +2.348 (0)   +1.313 (0)   +2.396 (0)   +1.396 (0)
u_tile2 costs out       +5.246 (0)   +5.030 (0)   +5.187 (0)   +5.111 (0)   +5.194 (0)   +5.015 (0)
u_tile2 scan out        +2.935 (0)   +2.081 (0)   +2.515 (0)   +1.788 (0)   +2.509 (0)   +1.879 (0)
u_tile3 map in          +5.456 (0)   +4.163 (0)   +4.957 (0)   +3.867 (0)   +5.059 (0)   +3.839 (0)
u_tile3 patch in        +4.357 (0)   +3.561 (0)   +3.799 (0)   +2.861 (0)   +3.768 (0)   +2.562 (0)
u_tile3 stall in        +3.459 (0)   +2.672 (0)   +3.004 (0)   +2.404 (0)   +3.159 (0)   +2.448 (0)
u_tile3 rst_n in        +3.483 (0)   +2.475 (0)   +3.270 (0)   +2.196 (0)   +3.507 (0)   +2.381 (0)
u_tile3 scan in         +3.126 (0)   +2.228 (0)   +2.747 (0)   +1.687 (0)   +2.833 (0)   +1.849 (0)
u_tile3 costs out       +4.956 (0)   +4.667 (0)   +4.668 (0)   +4.602 (0)   +4.563 (0)   +4.515 (0)
u_tile3 scan out        +3.234 (0)   +2.437 (0)   +3.143 (0)   +2.383 (0)   +2.588 (0)   +1.799 (0)
stall to tiles          +3.204 (0)   +2.396 (0)   +2.881 (0)   +2.308 (0)   +2.864 (0)   +2.355 (0)
stall to feeders        +2.263 (0)   +1.590 (0)   +1.806 (0)   +1.545 (0)   +1.658 (0)   +1.743 (0)
stall to east band      +1.385 (0)   +0.550 (0)   +1.424 (0)   +0.730 (0)   +2.162 (0)   +1.212 (0)
stall in sequencer      +2.571 (0)   +2.705 (0)   +2.258 (0)   +2.575 (0)   +2.427 (0)   +2.698 (0)
patch broadcast         +3.825 (0)   +3.521 (0)   +3.030 (0)   +2.581 (0)   +3.101 (0)   +2.562 (0)
SRAM read, map banks    +0.656 (0)   +0.208 (0)   +0.330 (0)   +0.293 (0)   +0.575 (0)   +0.335 (0)
SRAM read, patch banks  +1.016 (0)   +0.237 (0)   +1.071 (0)   +0.365 (0)   +1.085 (0)   +0.413 (0)
SRAM inputs             +2.263 (0)   +1.590 (0)   +2.868 (0)   +1.636 (0)   +2.767 (0)   +1.952 (0)
minimum unit            +1.385 (0)   +0.700 (0)   +1.174 (0)   +0.730 (0)   +1.383 (0)   +0.834 (0)
fit unit                +1.670 (0)   +0.550 (0)   +1.196 (0)   +0.662 (0)   +1.451 (0)   +0.905 (0)
reset synchronizers     +1.468 (0)   +1.127 (0)   +0.909 (0)   +0.825 (0)   +1.298 (0)   +1.364 (0)
clock gate enables      +2.782 (0)   +2.521 (0)   +1.459 (0)   +1.496 (0)   +1.310 (0)   +1.278 (0)
in patch stream         +3.742 (0)   +2.873 (0)   +3.457 (0)   +2.441 (0)   +3.401 (0)   +2.474 (0)
in strip stream         +2.280 (0)   +1.453 (0)   +1.736 (0)   +1.024 (0)   +1.911 (0)   +1.349 (0)
in result_ready         +1.137 (0)   +0.556 (0)   +1.133 (0)   +0.695 (0)   +1.066 (0)   +0.531 (0)
in scan, clk            +1.735 (0)   +0.835 (0)   +0.903 (0)   +0.655 (0)   +1.153 (0)   +1.038 (0)
in scan, pclk           +15.502 (0)  +15.268 (0)  +14.755 (0)  +14.373 (0)  +15.059 (0)  +14.641 (0)
in APB                  +11.057 (0)  +11.103 (0)  +11.022 (0)  +11.040 (0)  +11.064 (0)  +11.096 (0)
in resets               +6.202 (0)   +5.472 (0)   +6.193 (0)   +5.576 (0)   +6.346 (0)   +5.716 (0)
in test_mode            no path      no path      no path      no path      no path      no path
out patch_tready        +3.254 (0)   +2.619 (0)   +3.036 (0)   +2.284 (0)   +3.239 (0)   +2.381 (0)
out strip_tready        +1.936 (0)   +1.111 (0)   +1.217 (0)   +0.699 (0)   +1.685 (0)   +0.939 (0)
out result              +2.416 (0)   +1.798 (0)   +1.956 (0)   +1.434 (0)   +1.591 (0)   +1.141 (0)
out scan, clk           +1.569 (0)   +0.812 (0)   +0.809 (0)   +0.450 (0)   +1.330 (0)   +0.769 (0)
out scan, pclk          +15.765 (0)  +15.890 (0)  +15.566 (0)  +15.600 (0)  +15.769 (0)  +15.750 (0)
out APB and irq         +11.001 (0)  +11.048 (0)  +10.952 (0)  +11.073 (0)  +10.995 (0)  +11.096 (0)
crossing clk to pclk    +5.746 (0)   +4.914 (0)   +6.054 (0)   +5.152 (0)   +6.518 (0)   +5.580 (0)
crossing pclk to clk    +6.133 (0)   +5.330 (0)   +6.258 (0)   +5.188 (0)   +6.282 (0)   +5.239 (0)
rest, clk               +1.105 (0)   +0.795 (0)   +0.642 (0)   +0.453 (0)   +0.611 (0)   +0.772 (0)
rest, pclk              +16.081 (0)  +16.011 (0)  +15.427 (0)  +14.691 (0)  +15.499 (0)  +14.951 (0)
failing endpoints, all  0            0            0            0            0            0
======================  ===========  ===========  ===========  ===========  ===========  ===========

Release 1.1's routed top (``lmm_top``, ``eco``) differs from release 1.2's
ECO top in three classes only: ``rest, clk`` is +1.102 ns there against
+0.611 ns, where the ECO's sharpness logic ends in
``u_result_queue.hold_data[13]``, ``fit unit`` +1.552 against +1.451 ns and
``in result_ready`` +1.080 against +1.066 ns.

Hold at the fast corner
-----------------------

Placement has had no hold repair and its clocks are ideal, so its hold figures
show only what the clock stage has to mend (the SRAM inputs, whose hold time
is about 1 ns).

Tile:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Class                   place, 133  place, 150  clock, 133  clock, 150  eco, 133    eco, 150
======================  ==========  ==========  ==========  ==========  ==========  ==========
inside                  +0.168 (0)  +0.168 (0)  +0.123 (0)  +0.103 (0)  +0.122 (0)  +0.123 (0)
clock gate enables      +0.171 (0)  +0.169 (0)  +0.474 (0)  +0.487 (0)  +0.439 (0)  +0.433 (0)
in map                  +0.186 (0)  +0.187 (0)  +0.127 (0)  +0.127 (0)  +0.125 (0)  +0.128 (0)
in patch                +0.240 (0)  +0.202 (0)  +0.193 (0)  +0.159 (0)  +0.177 (0)  +0.146 (0)
in stall                +0.274 (0)  +0.320 (0)  +0.264 (0)  +0.277 (0)  +0.292 (0)  +0.385 (0)
in rst_n                +0.346 (0)  +0.364 (0)  +0.307 (0)  +0.329 (0)  +0.272 (0)  +0.275 (0)
in scan_en              no path     no path     no path     no path     no path     no path
in scan_in              +0.226 (0)  +0.223 (0)  +0.186 (0)  +0.166 (0)  +0.167 (0)  +0.161 (0)
out costs               +0.154 (0)  +0.154 (0)  +0.108 (0)  +0.165 (0)  +0.100 (0)  +0.110 (0)
out scan_out            +0.151 (0)  +0.155 (0)  +0.116 (0)  +0.161 (0)  +0.111 (0)  +0.107 (0)
failing endpoints, all  0           0           0           0           0           0
======================  ==========  ==========  ==========  ==========  ==========  ==========

Top:

======================  ============  ============  ==========  ==========  ==========  ==========
Class                   place, 133    place, 150    clock, 133  clock, 150  eco, 133    eco, 150
======================  ============  ============  ==========  ==========  ==========  ==========
u_tile0 map in          +0.298 (0)    +0.339 (0)    +0.318 (0)  +0.318 (0)  +0.220 (0)  +0.276 (0)
u_tile0 patch in        +0.483 (0)    +0.463 (0)    +0.643 (0)  +0.507 (0)  +0.567 (0)  +0.498 (0)
u_tile0 stall in        +0.497 (0)    +0.651 (0)    +0.479 (0)  +0.512 (0)  +0.444 (0)  +0.492 (0)
u_tile0 rst_n in        +0.710 (0)    +0.774 (0)    +0.679 (0)  +0.666 (0)  +0.477 (0)  +0.503 (0)
u_tile0 scan in         +0.651 (0)    +0.685 (0)    +0.802 (0)  +0.621 (0)  +0.640 (0)  +0.490 (0)
u_tile0 costs out       +0.443 (0)    +0.531 (0)    +0.413 (0)  +0.401 (0)  +0.467 (0)  +0.448 (0)
u_tile0 scan out        +0.639 (0)    +0.636 (0)    +0.759 (0)  +0.581 (0)  +0.697 (0)  +0.479 (0)
u_tile1 map in          +0.218 (0)    +0.259 (0)    +0.246 (0)  +0.202 (0)  +0.191 (0)  +0.204 (0)
u_tile1 patch in        +0.406 (0)    +0.373 (0)    +0.524 (0)  +0.361 (0)  +0.487 (0)  +0.377 (0)
u_tile1 stall in        +0.376 (0)    +0.485 (0)    +0.364 (0)  +0.396 (0)  +0.287 (0)  +0.380 (0)
u_tile1 rst_n in        +0.641 (0)    +0.701 (0)    +0.651 (0)  +0.605 (0)  +0.472 (0)  +0.485 (0)
u_tile1 scan in         +0.503 (0)    +0.540 (0)    +0.721 (0)  +0.661 (0)  +0.626 (0)  +0.548 (0)
u_tile1 costs out       +0.295 (0)    +0.384 (0)    +0.122 (0)  +0.225 (0)  +0.268 (0)  +0.346 (0)
u_tile1 scan out        +0.511 (0)    +0.520 (0)    +0.544 (0)  +0.509 (0)  +0.487 (0)  +0.458 (0)
u_tile2 map in          +0.216 (0)    +0.271 (0)    +0.198 (0)  +0.283 (0)  +0.158 (0)  +0.291 (0)
u_tile2 patch in        +0.373 (0)    +0.458 (0)    +0.443 (0)  +0.630 (0)  +0.496 (0)  +0.602 (0)
u_tile2 stall in        +0.381 (0)    +0.463 (0)    +0.344 (0)  +0.433 (0)  +0.309 (0)  +0.420 (0)
u_tile2 rst_n in        +0.636 (0)    +0.693 (0)    +0.593 (0)  +0.671 (0)  +0.450 (0)  +0.562 (0)
u_tile2 scan in         +0.403 (0)    +0.434 (0)    +0.461 (0)  +0.496 (0)  +0.417 (0)  +0.426 (0)
u_tile2 costs out       +0.369 (0)    +0.385 (0)    +0.303 (0)  +0.146 (0)  +0.399 (0)  +0.272 (0)
u_tile2 scan out        +0.398 (0)    +0.402 (0)    +0.400 (0)  +0.298 (0)  +0.363 (0)  +0.296 (0)
u_tile3 map in          +0.264 (0)    +0.383 (0)    +0.282 (0)  +0.409 (0)  +0.231 (0)  +0.336 (0)
u_tile3 patch in        +0.467 (0)    +0.549 (0)    +0.602 (0)  +0.667 (0)  +0.546 (0)  +0.603 (0)
u_tile3 stall in        +0.408 (0)    +0.544 (0)    +0.447 (0)  +0.525 (0)  +0.374 (0)  +0.483 (0)
u_tile3 rst_n in        +0.704 (0)    +0.767 (0)    +0.683 (0)  +0.748 (0)  +0.481 (0)  +0.580 (0)
u_tile3 scan in         +0.283 (0)    +0.313 (0)    +0.337 (0)  +0.382 (0)  +0.273 (0)  +0.317 (0)
u_tile3 costs out       +0.531 (0)    +0.497 (0)    +0.492 (0)  +0.325 (0)  +0.544 (0)  +0.373 (0)
u_tile3 scan out        +0.273 (0)    +0.267 (0)    +0.162 (0)  +0.115 (0)  +0.406 (0)  +0.370 (0)
stall to tiles          +0.186 (0)    +0.183 (0)    +0.108 (0)  +0.109 (0)  +0.106 (0)  +0.134 (0)
stall to feeders        +0.240 (0)    +0.241 (0)    +0.225 (0)  +0.161 (0)  +0.216 (0)  +0.160 (0)
stall to east band      +0.245 (0)    +1.118 (0)    +0.196 (0)  +0.934 (0)  +0.169 (0)  +0.728 (0)
stall in sequencer      +0.238 (0)    +0.175 (0)    +0.199 (0)  +0.129 (0)  +0.196 (0)  +0.152 (0)
patch broadcast         +0.173 (0)    +0.171 (0)    +0.119 (0)  +0.138 (0)  +0.152 (0)  +0.120 (0)
SRAM read, map banks    +1.883 (0)    +1.880 (0)    +1.755 (0)  +1.745 (0)  +1.761 (0)  +1.714 (0)
SRAM read, patch banks  +1.882 (0)    +1.879 (0)    +1.777 (0)  +1.761 (0)  +1.749 (0)  +1.711 (0)
SRAM inputs             -0.309 (516)  -0.309 (514)  +0.101 (0)  +0.100 (0)  +0.169 (0)  +0.177 (0)
minimum unit            +0.169 (0)    +0.169 (0)    +0.122 (0)  +0.136 (0)  +0.134 (0)  +0.146 (0)
fit unit                +0.174 (0)    +0.172 (0)    +0.122 (0)  +0.152 (0)  +0.124 (0)  +0.143 (0)
reset synchronizers     +0.169 (0)    +0.169 (0)    +0.137 (0)  +0.161 (0)  +0.156 (0)  +0.150 (0)
clock gate enables      +0.174 (0)    +0.170 (0)    +0.403 (0)  +0.416 (0)  +0.380 (0)  +0.364 (0)
in patch stream         +0.188 (0)    +0.190 (0)    +0.100 (0)  +0.106 (0)  +0.146 (0)  +0.158 (0)
in strip stream         +0.188 (0)    +0.188 (0)    +0.119 (0)  +0.111 (0)  +0.142 (0)  +0.104 (0)
in result_ready         +0.361 (0)    +0.345 (0)    +0.247 (0)  +0.214 (0)  +0.275 (0)  +0.285 (0)
in scan, clk            +0.283 (0)    +0.313 (0)    +0.337 (0)  +0.382 (0)  +0.273 (0)  +0.317 (0)
in scan, pclk           +0.461 (0)    +0.546 (0)    +0.664 (0)  +0.769 (0)  +0.563 (0)  +0.677 (0)
in APB                  +0.236 (0)    +0.229 (0)    +0.214 (0)  +0.188 (0)  +0.211 (0)  +0.197 (0)
in resets               no path       no path       no path     no path     no path     no path
in test_mode            no path       no path       no path     no path     no path     no path
out patch_tready        +0.317 (0)    +0.248 (0)    +0.306 (0)  +0.212 (0)  +0.232 (0)  +0.190 (0)
out strip_tready        +0.393 (0)    +0.381 (0)    +0.544 (0)  +0.387 (0)  +0.382 (0)  +0.312 (0)
out result              +0.211 (0)    +0.163 (0)    +0.133 (0)  +0.108 (0)  +0.304 (0)  +0.208 (0)
out scan, clk           +0.273 (0)    +0.267 (0)    +0.162 (0)  +0.115 (0)  +0.335 (0)  +0.296 (0)
out scan, pclk          +0.311 (0)    +0.271 (0)    +0.350 (0)  +0.342 (0)  +0.284 (0)  +0.291 (0)
out APB and irq         +0.148 (0)    +0.146 (0)    +0.144 (0)  +0.138 (0)  +0.142 (0)  +0.133 (0)
crossing clk to pclk    no path       no path       no path     no path     no path     no path
crossing pclk to clk    no path       no path       no path     no path     no path     no path
rest, clk               +0.168 (0)    +0.168 (0)    +0.101 (0)  +0.100 (0)  +0.091 (0)  +0.083 (0)
rest, pclk              +0.170 (0)    +0.168 (0)    +0.164 (0)  +0.166 (0)  +0.164 (0)  +0.165 (0)
failing endpoints, all  516           514           0           0           0           0
======================  ============  ============  ==========  ==========  ==========  ==========

From the tree on, hold is met in every class of both grades. The smallest
figures, +0.083 to +0.110 ns, are near the 0.1 ns margin to which the clock
and routing stages repair hold.

What binds at 150 MHz
---------------------

Only one endpoint fails setup at any stage of the grade: the tile's
``scan_out[0]``. Every class of the top meets at every stage. The classes
below are those within 0.5 ns at some stage, with the cause read from their
worst paths.

Tile ``scan_out`` (port budget and wire)
   The last flop of chain 0, ``g_load[9].codes[79]``, is 0.6 ns of repeaters
   from the east edge, and the port's 5.6 ns output delay leaves 0.841 ns
   inside the tile from the mean clock arrival. At the tree::

      1.194 ^ g_load[9].codes[79]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      1.552 v g_load[9].codes[79]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      1.931 v rebuffer2716/Y (sg13g2_inv_8)
      2.147 v scan_out[0] (out)
      -5.600  output external delay
      -0.182  slack (VIOLATED)

   The flop's clock is 0.1 ns later than the mean, and clock to Q, four
   inverters and the port buffer take 0.95 ns. At 7.518 ns the class is +0.557
   to +0.602 ns, with a budget of 6.0 ns. On the top's side the same pin has
   room: ``u_tile0 scan out`` is +0.450 ns at the tree and +0.769 ns at the
   ECO stage.

Tile ``scan_in`` and ``rst_n`` (port budget and fanout)
   ``scan_in`` (+0.237 ns at the tree) carries a 4.95 ns input delay and
   reaches the first flop of a chain through a buffer and two inverters.
   ``rst_n`` (+0.308 ns, a recovery check) carries 3.05 ns and then a reset
   tree of eight buffers, six of them ``sg13g2_buf_1`` at fanout 5 to 8, which
   take 2.6 ns to ``patch_code_s3[19]``.

Tile clock gates and inside (fanout)
   The stall reaches the clock gates' enables at +0.625 ns after a 2.4 ns
   input delay, nine inverters and buffers and an AND gate, and the gates are
   clocked about 0.6 ns before the mean arrival, as the tile's budgets
   assume. The inside class (+0.804 ns) is not logic depth: ``swap_s3``
   drives the work windows' select through eleven buffers and inverters,
   eight of them ``sg13g2_buf_1`` at fanout 6 to 8 in a chain, which take
   4.1 ns of the path's 4.9 ns. The deepest logic, the engines' popcount
   (about 20 levels, 5.6 ns in synthesis at 6.666 ns), is not the worst path
   at any stage.

Top SRAM read (SRAM clock to output)
   The map banks give +0.208, +0.293 and +0.335 ns at the three stages and
   the patch banks +0.237, +0.365 and +0.413 ns, the smallest figures at the
   top. The macro's clock to output takes 5.53 to 5.56 ns with the 5% late
   derate, so 0.9 ns of the 6.441 ns remain for wire, setup and skew. At the
   ECO stage::

      1.809 ^ u_feeder.u_map_bank6.u_macro/A_CLK
      7.368 ^ u_feeder.u_map_bank6.u_macro/A_DOUT[2]
      7.634 ^ u_feeder.g_pair[3].capture[2]$_DFF_PP0_/D
      8.455 ^ u_feeder.g_pair[3].capture[2]$_DFF_PP0_/CLK
      0.335   slack (MET)

   Two buffers between the pin and the capture flop take 0.27 ns and the
   capture flop's clock arrives 0.02 ns before the macro's. At 7.518 ns the
   same class is +0.330 ns at the tree because the 133 MHz layout left a
   ``sg13g2_buf_1`` driving the pin's long wire (0.67 ns, 0.85 ns slew), which
   its repair had no reason to mend.

Top rest (fanout)
   +0.453 ns at the tree. ``u_census_strip.write_left[0]`` selects the map
   write data through a chain of thirteen ``sg13g2_buf_1``, each at fanout 6
   to 8, which take 4.3 ns of a path with four gates. At the ECO stage the
   same path is +0.772 ns.

Top scan outputs (wire and port budget)
   +0.450 ns at the tree. ``u_tile0``'s ``scan_out[0]`` leaves the tile 1.94
   ns after the clock reaches the tile's clock pin and crosses the die to the
   north edge through ten ``sg13g2_buf_2`` repeaters, 2.1 ns, against the 3.0
   ns port budget.

Top ``result_ready`` (port budget and fanout)
   +0.531 to +0.695 ns. The 3.8 ns input delay leaves 2.1 ns for the enable
   of the result output register and the queue pop, which fan out to 64 bits
   through nine cells, among them a ``sg13g2_nor2_1`` at fanout 8 (0.39 ns,
   0.40 ns slew).

Top minimum and fit units (logic depth)
   +0.662 to +0.905 ns from the tree on. At the ECO stage the fit unit's worst
   path is the divider's subtraction, ``u_fit.axis`` to ``u_fit.divisor[13]``,
   24 gate levels of ripple in 4.7 ns. The minimum unit's is the 13-bit
   compare, ``u_min.in_cost`` to ``u_min.s1_best_cost``, 16 levels and a chain
   of three ``sg13g2_buf_1`` on the select (1.0 ns). The stall from
   ``stall_east_q`` gives both classes' worst paths at placement and the
   minimum unit's at the tree. At placement that path has one wire of 0.64 ns
   from the sequencer to the east band.

The stall and the patch broadcast, whose reach across the tiles the
specification's sections on the stall and the floorplan provide for, do not
bind. At 150 MHz the stall into each tile is +2.3 ns or more at every stage,
the patch broadcast +2.56 ns or more, and the map feeders into the tiles
+3.8 ns or more.

What each class suggests for closure
------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Suggestion
   * - Tile ``scan_out``
     - Derive the port's budget again from the grade's top, which has 0.45 to
       0.77 ns in hand on the same pin. About 0.2 ns moved inside closes the
       tile. Stitching chain 0 so that its last flop sits at the east edge
       also removes the four repeaters.
   * - Tile ``scan_in``, ``rst_n``
     - Larger buffers in the reset tree, and the first flop of each chain
       nearer its pin. Both have positive slack, so neither needs a change of
       budget.
   * - Tile clock gates, inside
     - Buffer trees of larger cells in place of the ``sg13g2_buf_1`` chains,
       through the grade's own placement and repair settings.
   * - Top SRAM read
     - No logic to remove. Keep one driver between the pin and the capture
       flop, and give the capture registers' clock about 0.2 to 0.3 ns of
       useful skew in the grade's clock settings. In a separate query on the
       grade's ECO-stage top, the capture registers' next paths had +1.06 ns
       of setup and the scan link into them +0.083 ns of hold, which then
       needs a hold buffer. The functional hold from the SRAM is +1.7 ns,
       and insertion is about 1.8 ns against the 5.1 ns cap.
   * - Top rest (census strip write data)
     - A buffer tree of larger cells for the write select in the grade's
       placement settings.
   * - Top scan outputs
     - Larger repeaters, or a route on the upper layers, for the wires from
       the tiles' ``scan_out`` to the north edge.
   * - Top ``result_ready``
     - Upsizing of the enable's fanout tree. The port stays unregistered, as
       the interface's section on the result port gives it.
   * - Top minimum and fit units
     - Positive by 0.66 ns or more from the tree on. Useful skew at their
       end registers is
       available, and an RTL change is not needed on present figures.
   * - Hold
     - Met in every class from the tree on. Useful skew at the SRAM capture
       registers moves the scan link's hold, as above.

What was not run
----------------

* ``lmm_top_150``'s final stage had not landed when the databases were
  copied, so the top has no final column. The tiles' final stages were run.
* The figures come from the layout tool's estimates and extraction, not from
  sign-off's parasitics, and are not sign-off figures.
* Only the functional mode was timed, at the slow corner for setup and the
  fast corner for hold. The shift mode and the typical corner were not run.
* Each tile was timed alone against its port budgets. The flat check across
  the hierarchy was not run on these databases.
* No layout was changed. The suggestions above are untried.
