# lmm_top_150 ECO edits

# Fanout repair, as in the 133 MHz top
source flow/lmm_top/eco.tcl
