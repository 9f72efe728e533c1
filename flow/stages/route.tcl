# Routing stage
source flow/lib/flow.tcl
set ::clock_tree_built 1
load_stage clock {slow fast}

# Fill the rows, without decap cells, which break the Metal1 rules
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# Global routing
# Lower layers keep room for pin access, as Metal2 crowding slows the
# detailed router most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

# Detailed routing
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 0
check_supplies

report_stage route
save_stage route
