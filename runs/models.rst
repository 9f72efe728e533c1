Block timing models
===================

Each level's timing model (its Liberty view at the slow, typical and fast
corner) stands for the level at the top and in the hand-off. Release 1.0
wrote the models from the router's extraction with the flow platform's
nominal values at every corner, and the hand-off's model check failed on
539 port checks. This record says how the views stage now extracts each
corner as sign-off does, what the model check gives, and how the top's
Metal3 spacing markers at the tiles' east pins were removed.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Commit
     - What it holds
   * - S5
     - fresh clone, empty build folder
     - 78ce778
     - Release 1.0, models from the router's nominal extraction.
   * - M1
     - a copy of S5's build folder
     - 9712841 with the extraction part of this change
     - Models from sign-off's extraction, the tile's pins as in S5, the top
       rebuilt to its ECO stage.
   * - M2
     - the same folder
     - 9712841 with this change's functional views and pins
     - M1 with the tile's edge pins changed, both levels rebuilt to their
       views and hand-off.
   * - M3
     - a scratch copy, not kept
     - as M2
     - M2's tile layout with S5's tile models, the top rebuilt to its ECO
       stage.
   * - M4
     - a copy of S5's build folder, rebuilt
     - b1e6267
     - M2's layouts with the shift mode's views added, and the model check
       of both modes.

The extraction
--------------

Sign-off extracts each level once with OpenROAD's extraction, with the
kit's rules and with the cut resistances of the kit's technology LEF
(``signoff help timing``, section timing, the corners and parasitics item,
which refers to ``signoff help layout``, section ir). It writes the same
values into each corner's SPEF and scales capacitance by the SPEF's
``C_UNIT`` line. The three SPEF files of S5's tile read:

.. code-block:: none

   slow_1p08V_125C.spef:*C_UNIT 1.12 PF
   typ_1p20V_25C.spef:*C_UNIT 1 PF
   fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

Their bodies are equal byte for byte. The cut resistances in sign-off's
extraction script are 22 ohms for Cont, 20 for Via1 to Via4, 4 for TopVia1
and 2.2 for TopVia2. The flow platform's ``setRC.tcl``, which the views
stage had read, gives the cuts a tenth of that, and its rules file is the
same file as the kit's.

The router's extraction was tried first, on S5's tile, with the kit's rules
file and the kit's cut resistances set in the database. Against sign-off's
SPEF of the same layout, net by net:

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - Sign-off's
   * - Total capacitance of 18,480 nets
     - 137.08 pF (+3.7%)
     - 132.25 pF
   * - Coupling capacitance
     - 70.95 pF
     - 43.42 pF
   * - Capacitance of a net, ratio to sign-off's
     - median 1.085, 95th percentile 1.288, largest 2.17
     - 1
   * - Total resistance
     - 0.996 of sign-off's
     - 1

The options ``-coupling_threshold 0.1 -max_res 50 -cc_model 10
-context_depth 5`` (OpenRCX's defaults), ``-exact`` and the layout without
fill gave the same capacitance, and ``-lef_res`` raised the resistance by
31%. On M2's tile, models written from the router's extraction, scaled per
corner in the same way, passed the tile's model check with a worst error of
+40 ps at the slow corner (input hold of ``map_*``), against +32 ps with
sign-off's extraction, and the tile's worst slack from that SPEF in a plain
timer was within 3 ps of sign-off's SPEF (setup +0.686 against +0.689 ns at
slow, hold +0.121 against +0.120 ns at fast). The router's SPEF is therefore
not sign-off's, net by net, and the views stage takes OpenROAD's extraction
for this one step.

The views stage, in one session a corner, now runs OpenROAD on the level's
final DEF with the kit's LEF files (and the tile's abstract at the top),
sets the cut resistances, extracts with the kit's rules, writes the SPEF
with the corner's ``C_UNIT`` into the level's ``views`` folder, reads it,
and writes the corner's model. The rules, cut resistances and scales stand
in one place, the flow's sign-off parasitics file, with the sections of
sign-off's help that they come from. On M2's tile each of the three SPEF
files equals sign-off's of the same layout but for its date line, and so
do the top's.

The model check
---------------

``make handoff-model`` times each level's ports in the functional mode from
the layout with sign-off's SPEF and from the model in a wrapper, and
compares the two for each port and check. Its tolerance is 2% of the
period (150 ps) for late checks (setup, clock to output, max) and 50 ps for
early checks (hold, clock to output, min). It compares the functional mode
only, so the shift mode's port timing is not checked by it.

Worst error (model less layout) and the number of port checks beyond the
tolerance, for each level, corner and side:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Late, S5
     - Early, S5
     - Late, M2
     - Early, M2
   * - tile
     - slow
     - -160 ps, 1 beyond
     - -140 ps, 108 beyond
     - +32 ps, 0 beyond
     - +30 ps, 0 beyond
   * - tile
     - typical
     - -69 ps, 0 beyond
     - -63 ps, 23 beyond
     - +21 ps, 0 beyond
     - +20 ps, 0 beyond
   * - tile
     - fast
     - +68 ps, 0 beyond
     - -65 ps, 1 beyond
     - +14 ps, 0 beyond
     - +14 ps, 0 beyond
   * - top
     - slow
     - -323 ps, 40 beyond
     - -282 ps, 236 beyond
     - +17 ps, 0 beyond
     - +11 ps, 0 beyond
   * - top
     - typical
     - -94 ps, 0 beyond
     - -83 ps, 110 beyond
     - +11 ps, 0 beyond
     - +9 ps, 0 beyond
   * - top
     - fast
     - +96 ps, 0 beyond
     - +83 ps, 20 beyond
     - +8 ps, 0 beyond
     - +7 ps, 0 beyond

In M2, ``make handoff-model``, after
sign-off's parasitics of both levels (``signoff run ... --only
parasitics``), compared 360 port checks of the tile and 666 of the top at
each corner and ended with:

.. code-block:: none

   handoff_model: PASS, every port check of the models is within the tolerance

The same two scripts were also run by hand on the shift mode's hand-off
constraints, where the late tolerance is 400 ps (2% of 20 ns). Every port
check of the tile, and every one of the top but ``presetn``'s, was within
the tolerance, with errors of at most 32 ps. ``presetn`` missed at
every corner: its setup time was 0.134 ns in the model against 1.363 ns in
the layout at the slow corner (-1229 ps; -742 ps at typical and -467 ps at
fast), and the model had no hold check for it. The models are written from
the constraints in the functional mode, in which ``presetn`` is bounded by
``set_max_delay -ignore_clock_latency`` and has no hold check, while the
shift mode times it as an input of ``pclk``. One model for each corner
cannot hold both.

The views stage therefore writes a second model at each corner from the
shift mode's constraints, ``LEVEL_CORNER_shift.lib``, from the same SPEF,
and the hand-off carries both. The model check now compares each mode's
hand-off constraints with that mode's model. In M4 it compared 360 port
checks of the tile in each mode and 666 of the top in the functional mode
and 668 in the shift mode, at each corner, and passed; ``presetn``'s error
in the shift mode fell to 2 ps or less:

.. code-block:: none

   level     ports     check                 slow_ps  typ_ps  fast_ps  slow_shift_ps  typ_shift_ps  fast_shift_ps
   lmm_top   presetn   input hold            -        -       -        +2             +2            +1
   lmm_top   presetn   input setup           -        -       -        -2             -1            -1
   handoff_model: PASS, every port check of the models is within the tolerance

The top's sign-off and flow read the tile's functional models in both
modes, since a macro has one view a corner there; the tile's shift-mode
port checks were within 32 ps of the layout with the functional model
too.

What is left of the error
-------------------------

At the tile, every port check reads the model later on the clock's side by
26 to 32 ps at the slow corner, 17 to 21 at typical and 11 to 14 at fast:
clock to output and hold are larger in the model, setup smaller. A plain
timer on the slow corner, for ``cost_data[10]``, gave these figures (ns):

.. list-table::
   :header-rows: 1

   * - Session
     - Clock port's driver
     - From the clock port to the output
     - Arrival at the output
   * - Layout, OpenSTA
     - 0.0954
     - 2.4395
     - 2.5349
   * - Layout, the router's timer
     - 0.0461
     - 2.4886
     - 2.5347
   * - Model, OpenSTA
     - 0.0683
     - 2.4975
     - 2.5658

Both timers give the layout the same arrival but split the clock port's
net, 0.107 pF from the port to the tree's root buffer, differently between
the driver and the rest. The model's arc holds 9 ps more than the router's
split behind the port, and the model session's driver, which drives the
model pin's 0.107 pF as one capacitance without the wire's resistance,
takes 22 ps more than the router's. The error thus seems to come from that
one net, whose wire delay the arcs count while the driver sees its whole
capacitance. This was not traced further. It takes up to 30 ps of the
50 ps early tolerance at the slow corner. At the top the largest error is
17 ps.

The top's slack
---------------

The top was synthesized, placed and routed again against M2's tile models.
Sign-off's slack and electrical checks (``signoff run ... --only
parasitics,slack,electrical``) passed at both levels, with slow-corner
setup and fast-corner hold as follows (ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Tile's models
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
   * - S5
     - nominal
     - +0.692
     - +0.118
     - +0.572
     - +0.081
   * - M2
     - sign-off's extraction
     - +0.689
     - +0.120
     - +0.494
     - +0.078

The tile's slack moved by the tile's new routing at its pins alone, since
its stages up to the clock tree gave S5's database. The top's figures
compare two different layouts of the top, each routed against its own tile
models, so they do not measure the models alone.

To measure the models alone, M4's top was timed in a plain timer (OpenSTA)
with its hand-off netlist, functional constraints and sign-off's SPEF, once
with M4's tile models and once with S5's, at the slow corner for setup and
at the fast corner for hold. The top's worst paths do not cross a tile's
edge, so its worst slack is the same with both (setup +0.494 ns, hold
+0.077 ns). On the paths that end at a tile's input pins or pass through
its output pins, the worst slack was (ns):

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - S5's tile models
     - New tile models
     - Change
   * - into the tiles
     - setup, slow
     - +1.031
     - +1.067
     - +0.036
   * - into the tiles
     - hold, fast
     - +0.236
     - +0.185
     - -0.051
   * - out of the tiles
     - setup, slow
     - +1.491
     - +1.314
     - -0.177
   * - out of the tiles
     - hold, fast
     - +0.223
     - +0.277
     - +0.054

S5's models made the paths out of the tiles 177 ps better at the slow
corner, and the hold into the tiles 51 ps better at the fast corner, than
the layout gives. The flat timing check, which times the tiles' netlists
with their own parasitics, judges these paths without any model
(*Flat timing into each tile*).

The Metal3 markers at the tiles' east pins
------------------------------------------

With M1's tile models, the top's router left 16 markers at its route stage
and the same 16 at its ECO stage, each on a tile's east edge:

.. code-block:: none

   [WARNING DRT-9910] 16 violations are left after 4 rounds; this layout does not close.
   violation type: Metal Spacing
       srcs: net:_00060_ inst:u_tile2
       bbox = (2618.0200, 1209.9200) - (2618.2000, 1210.1200) on Layer Metal3
   violation type: Metal Spacing
       srcs: net:_00058_ inst:u_tile2
       bbox = (2618.0650, 1187.2400) - (2618.2000, 1187.4400) on Layer Metal3

Each marker lies inside a tile's output pin (``cost_*`` or ``scan_out*``),
which was 0.72 um long on Metal3, from x = 2617.68 to the tile's edge at
2618.40 um. The tile's router had joined every edge pin at the track 0.48
um inside the edge, the only track within the pin, so that in all 181 edge
pins the tile's own metal came to within 0.335 to 0.38 um of the edge. The
abstract shows that metal as an obstruction, and the top's wire, landing
on the free outer end, came within 0.135 to 0.18 um of it, against the
Metal3 spacing of 0.21 um. The 16 markers fall into three forms of
the tile's wiring:

.. list-table::
   :header-rows: 1

   * - Tile's wiring in the pin
     - Markers
     - Free outer end of the pin
   * - Metal3 wire that ends in the pin
     - 2
     - 0.38 um
   * - Metal3 jog inside the pin, to a track above or below
     - 5
     - 0.38 um, with the jog's obstruction past the pin's side
   * - Via2 from Metal2 onto the pin
     - 9
     - 0.335 um

S5's top, with nominal models, routed onto the same pins without a marker.
Whether a marker appears depends on where the top's router lands on each
pin, and new models move that by moving the top's placement and routing.

The tile's route stage now gives each pin on its west and east edges a
length of 1.92 um. While the tile routes, each pin is cut back to its
inner 0.96 um and a router obstruction holds the outer end, one spacing
short of the inner part; after the antenna repair the pins get their whole
length again and the obstructions go. The floorplan and placement keep
S5's pins, so the tile's stages up to the clock tree give S5's database.
In M2's abstract the tile's metal keeps at least 0.815 um from the edge in
every edge pin, and 1.34 um in 167 of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile models
     - Tile pins
     - Top, route stage
     - Top, ECO stage
   * - S5
     - nominal
     - 0.72 um
     - 0 markers
     - 0 markers
   * - M1
     - sign-off's extraction
     - 0.72 um
     - 16 markers
     - 16 markers
   * - M2
     - sign-off's extraction
     - 1.92 um, outer 0.96 um kept
     - 0 markers
     - 0 markers
   * - M3
     - S5's nominal models
     - 1.92 um, outer 0.96 um kept
     - 0 markers
     - 0 markers

The tile's own router left no marker at its route or ECO stage in M2.
Sign-off's layout checks of M2's tile (``signoff run
signoff/lmm_tile.toml --only drc,lvs,routing,antenna``) passed: antenna 1
of 1 items, routing 6 of 6, LVS 9 of 9 and DRC 3 of 3, with the note that
density was not checked in that run. Of the top's layout checks
(``--only drc,routing,antenna``), antenna passed 1 of 1 items and routing
6 of 6. Its DRC had not ended when this record was written, 50 minutes
after the run began; the density deck and four of the extra rule decks
had then ended with no marker.
