# lmm_top_150 floorplan

# Planned top area, the figure that the grade's tile was built for
set top_cell_area 560000.0

# Outline, regions, macros and pins, by the 133 MHz top's rules
source flow/lmm_top/floorplan.tcl
