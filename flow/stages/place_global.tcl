# Global placement stage
source flow/lib/flow.tcl
source flow/lib/scan.tcl
load_stage floorplan

# Global placement
global_placement -timing_driven -density $place_density

# Regions guide global placement alone
# Buffers that repair adds later join no region and are kept out of every
# one, so the regions go once their cells stand in them.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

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
