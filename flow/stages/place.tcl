# Placement stage
source flow/lib/flow.tcl
load_stage place_global

# Cells that repair leaves alone
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Port buffers, which later repairs keep
hook_keep_port_buffers
buffer_ports -inputs -outputs

# Electrical and timing repair at the slow corner
# The nets of ports under case analysis, scan_en and test_mode, get their
# buffer trees here too.
estimate_parasitics -placement
hook_repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Checks
estimate_parasitics -placement
check_constraints
check_supplies

report_stage place
save_stage place
