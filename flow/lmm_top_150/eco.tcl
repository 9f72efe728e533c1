# lmm_top_150 ECO edits

# Fanout repair, as in the 133 MHz top
source flow/lmm_top/eco.tcl

# Wide spacing from the tiles' Metal4
# The tiles' Metal4 holds their 2 um supply straps, and the kit's deck
# marked one top wire at the plain spacing beside one in run R23 (rule
# M4.e). Each top wire that comes closer than 0.24 um to a wide Metal4
# box of a tile's abstract is routed again beside an obstruction that
# keeps it out, in rounds until none is left. The deck marked no such
# wire on Metal2, Metal3 or Metal5, where the tiles have no wide shape
# (Metal5's straps are pins, which the router spaces by their width).
source flow/grade_150/wide_spacing.tcl
set wide_block [ord::get_db_block]
for {set wide_round 1} {$wide_round <= 3} {incr wide_round} {
    if {![llength [mend_wide_spacing $wide_block Metal4 240 1000 390]]} {
        break
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir eco_wide_drc.rpt] -verbose 0
    global_route -start_incremental
}
set wide_left [wide_spacing_misses $wide_block Metal4 240 1000 390]
if {[llength $wide_left]} {
    error "flow: [llength $wide_left] top wires still closer than 0.24 um to a tile's wide Metal4 after three rounds: [lrange $wide_left 0 4]"
}
puts "flow: every top wire keeps 0.24 um from the tiles' wide Metal4"
