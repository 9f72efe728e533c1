# lmm_top_150 power grid

# The 133 MHz top's grid
source flow/lmm_top/power.tcl
