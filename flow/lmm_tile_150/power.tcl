# lmm_tile_150 power grid

# The 133 MHz tile's grid
source flow/lmm_tile/power.tcl
