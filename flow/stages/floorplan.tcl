# Floorplan stage
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/plan.tcl

# Netlist and constraints
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_timing

# Outline, macros, pins and routing layers
source [file join flow $block floorplan.tcl]

# Scan flops in place of plain ones
scan_swap $scan_enable

# Power grid
connect_supplies
source [file join flow $block power.tcl]

# Checks
check_supplies
check_macros

save_stage floorplan
