# lmm_top_150 settings

# The grade's top keeps every setting of the 133 MHz top but its
# constraints, and reads the grade's tile through TILE_VIEWS
source flow/lmm_top/setup.tcl
set sdc_file constraints/lmm_top_150.sdc
