Routing, antennas, fill and GDS
===============================

Both levels route with the same stage. Before global routing, an antenna
diode stands beside each gate that a wire across a tile's edge reaches: in
the tile, at the gates behind its input ports (162 diodes); in the top, at
the gates that the tiles' outputs drive (75), since the tile's abstract
carries no antenna values. Global routing keeps 65% of Metal2 and 50% of
Metal3 free for pin access, setup and hold are repaired on the global routes,
antennas are repaired with diodes, the rows are filled with filler cells
alone (decap cells break the Metal1 rules), and the detailed router finishes.
The tile's signals stay on Metal2 to Metal4 under its Metal5 grid, and the
top's on Metal2 to Metal5 under its TopMetal1 and TopMetal2 grid. The GDS is
written from the database with the kit's cell layouts, the SRAM's and, at the
top, the tile's own GDS.

Tile edge markers at the top
----------------------------

Run F2 left 8 Metal3 spacing markers, each at a tile pin on its west or east
edge:

.. code-block:: none

   violation type: Metal Spacing
       srcs: net:net18176 inst:u_tile0
       bbox = (1184.9900, 388.4000) - (1185.0200, 388.6000) on Layer Metal3

The tile's abstract grew its wires by the default factor into blockages, and
one of those grown blockages ran up to ``patch_code[46]``'s pin (Metal3, 0.38
to 9.115 um in x, up to y = 362.14 um, against a pin centred at 362.04 um).
The top's wire onto the pin then lay within spacing of the blockage.

Blocking every layer that the tile routes on, in place of growing its wires
(run F2b), left 2,872 markers and was not kept. The abstract is now written
with a growth factor of 1, and run F3 and every later run routed both levels
with no marker.

Figures of the last runs
------------------------

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Global route overflow
     - Router markers
     - Antenna violations after routing
     - Signal wire (um)
   * - ``lmm_tile`` (T4)
     - 0 (490 edges over the adjusted capacity, all with free tracks)
     - 0
     - 0
     - 830,489
   * - ``lmm_top`` (F7)
     - 0 (224 edges over the adjusted capacity after repair, all with free tracks)
     - 0
     - 0
     - 2,430,712

Fill is filler cells only. Metal density fill was not added: sign-off's DRC
of the kit's main and extra rules passes without it and leaves density
unchecked, as its note says (``density was not checked``). No antenna check
beyond sign-off's (check_antennas on the routed wires, which sees the tile
only through its abstract) was run on the top's GDS, so gates inside a tile
reached by the top's wires are covered only by the diodes at the tile's
inputs.
