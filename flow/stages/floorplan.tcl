# Floorplan stage
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/plan.tcl

# Netlist and constraints
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_timing

# Scan flops in place of plain ones
# The swap makes new instances, so it comes before the floorplan fixes
# cells or puts them in regions.
scan_swap $scan_enable

# Outline, macros, pins, routing layers and regions
source [file join flow $block floorplan.tcl]

# Power grid
connect_supplies
source [file join flow $block power.tcl]

# Checks
check_supplies
check_macros

save_stage floorplan
