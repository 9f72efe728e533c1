# Clock tree stage
source flow/lib/flow.tcl
load_stage place {slow fast}

# Cells that repair leaves alone
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Tree
source [file join flow $block clock.tcl]

# Constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# Setup at the slow corner, hold at both
# Hold keeps 0.1 ns in hand for the routed wires, the margin that the SRAMs'
# inputs were seen to need on this kit.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Checks
estimate_parasitics -placement
check_constraints
check_supplies
report_clock_skew -digits 3
report_clock_latency -digits 3

report_stage clock
save_stage clock
