# Parasitics with and without the fill

# One level, corner and stage a session: the routed database as the ECO
# stage leaves it (eco), and with the fill step's metal fill added as the
# final stage adds it (final), whether or not the level keeps it there.
# FILL names another fill list than the fill step's.
source flow/lib/flow.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set stage $::env(STAGE)
set fill_list [expr {[info exists ::env(FILL)] ? $::env(FILL) : [file join $build_dir fill.txt]}]
load_stage eco $corner
if {$stage eq "final"} {
    add_fill $fill_list
}
set fills [llength [[ord::get_db_block] getFills]]
puts "fill_parasitics: $block $stage at $corner, $fills fill shapes in the database"

# Extract as the final stage does, and keep the parasitics
set start [clock milliseconds]
hook_extract_parasitics [file join $platform_dir rcx_patterns.rules]
puts [format "fill_parasitics: extraction took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
write_spef $::env(SPEF)

# Worst setup and hold, and the endpoints of the worst paths
foreach delay {max min} kind {setup hold} {
    set slack [sta::format_time [sta::worst_slack_cmd $delay] 3]
    puts "fill_parasitics: figure $block $stage $corner $kind $slack"
    report_checks -path_delay $delay -group_path_count 3 -format end -digits 3
}
