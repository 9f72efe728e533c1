# lmm_top_150 floorplan

# Planned top area, the figure that the grade's tile was built for
set top_cell_area 560000.0

# Frozen core
# Release 1.3.1 froze the top's die at 2784.48 x 1742.58 um, and release 1.4
# is a drop-in revision of it, so the core no longer follows the cell area.
# The core is the die less the ring margin, which the 133 MHz rules round
# to whole sites and rows, so the tiles and SRAMs keep their places.
proc top_core {tile_footprint top_cells} {
    return {2744.16 1697.22}
}

# Outline, regions, macros and pins, by the 133 MHz top's rules
source flow/lmm_top/floorplan.tcl

# Pins of release 1.3.1
source flow/lmm_top_150/pins.tcl
source flow/grade_150/pins.tcl
place_frozen_pins $frozen_pins
