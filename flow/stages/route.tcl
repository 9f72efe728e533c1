# Routing stage
source flow/lib/flow.tcl
source flow/lib/pins.tcl
set ::clock_tree_built 1
load_stage clock {slow fast}

# Edge pins lengthened, with their outer ends kept for the level above,
# where the level's settings ask for it
if {[info exists edge_pin_keepout]} {
    keep_off_pin_ends $edge_pin_length $edge_pin_keepout
}

# Antenna diodes at the edge
protect_pins [{*}$edge_loads]
detailed_placement
global_connect

# Global routing
# Lower layers keep room for pin access, as Metal2 crowding slows the
# detailed router most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file [file join $report_dir congestion.rpt]

# Repair on the global routes
# Hold is brought back to 0.1 ns in hand. The SRAMs' inputs, whose hold
# time is about 1 ns, keep 0.1 ns more through their clock pins' hold
# uncertainty, since the routed wires were seen to take 0.04 ns of it there.
estimate_parasitics -global_routing
set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram_name"] -filter "name == A_CLK"]
if {[llength $sram_clocks]} {
    set_clock_uncertainty -hold 0.15 $sram_clocks
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]

# Constraints as written again, with their own hold uncertainty
read_timing

# Antenna repair on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Fill the rows, without decap cells, which break the Metal1 rules
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Detailed routing
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 0

# Antenna repair on the detailed routes
# The detailed router can move a net to other layers than its global route
# had, which left 85 antenna nets at the top in a trial, so the repair
# runs again on the routed wires, and the router then mends what the new
# diodes touch.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {$violations == 0} {
        break
    }
    puts "flow: $violations antenna nets after detailed routing, repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 0
}
check_antennas -report_file [file join $report_dir antenna.rpt]
if {[info exists edge_pin_keepout]} {
    release_pin_ends
}
check_supplies

report_stage route
save_stage route
