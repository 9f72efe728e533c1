# lmm_tile_150 floorplan

# Planned top area
# The tile's height follows from the top's core, which needs the top's cell
# area before the top is laid out. The grade keeps the plan's figure: its
# own top synthesis gave 500,041 um2 with scan flops counted, within the
# 15% that the top's floorplan allows, and the same figure keeps the
# grade's tile stack at the 133 MHz height.
set top_cell_area 560000.0

# Outline, pins and layers, by the 133 MHz tile's rules
source flow/lmm_tile/floorplan.tcl
