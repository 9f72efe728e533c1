# ECO stage
source flow/lib/flow.tcl
set ::clock_tree_built 1
load_stage route {slow fast}

# Edits, routed incrementally
global_route -start_incremental
source [file join flow $block eco.tcl]
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 0
check_supplies

report_stage eco
save_stage eco
