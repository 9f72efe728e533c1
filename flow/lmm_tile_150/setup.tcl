# lmm_tile_150 settings

# The grade's tile keeps every setting of the 133 MHz tile but its
# constraints
source flow/lmm_tile/setup.tcl
set sdc_file constraints/lmm_tile_150.sdc
