# lmm_tile_150 floorplan

# Planned top area
# The tile's height follows from the top's core, which needs the top's cell
# area before the top is laid out. The grade keeps the plan's figure: its
# own top synthesis gave 500,041 um2 with scan flops counted, within the
# 15% that the top's floorplan allows, and the same figure keeps the
# grade's tile stack at the 133 MHz height.
set top_cell_area 560000.0

# Frozen outline
# Release 1.3.1 froze the tile at 1434.24 x 408.24 um, and release 1.4 is a
# drop-in revision of it, so the outline no longer follows the cell area.
proc tile_outline {tile_cells row_height site_width} {
    return {1434.24 408.24}
}

# Outline, pins and layers, by the 133 MHz tile's rules
source flow/lmm_tile/floorplan.tcl

# Pins of release 1.3.1
source flow/lmm_tile_150/pins.tcl
source flow/grade_150/pins.tcl
place_frozen_pins $frozen_pins
