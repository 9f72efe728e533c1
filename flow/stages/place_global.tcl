# Global placement stage
source flow/lib/flow.tcl
source flow/lib/scan.tcl
load_stage floorplan

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
foreach {clock ports} $scan_chains {
    scan_stitch $clock $ports $scan_layout $scan_strip
}

# Checks
estimate_parasitics -placement
check_constraints
check_supplies unlegalized
check_macros

report_stage place_global
save_stage place_global
