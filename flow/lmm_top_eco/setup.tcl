# lmm_top ECO settings

# The patched top keeps every setting of the released top
source flow/lmm_top/setup.tcl
