# lmm_tile_150 floorplan

# Planned top area
# The tile's height follows from the grade's top core, so the figure is the
# grade's own top synthesis, rounded.
set top_cell_area 560000.0

# Outline, pins and layers, by the 133 MHz tile's rules
source flow/lmm_tile/floorplan.tcl
