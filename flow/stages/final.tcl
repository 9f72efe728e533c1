# Final stage: fill, parasitics and timing
source flow/lib/flow.tcl
set ::clock_tree_built 1
load_stage eco {slow fast}

# Metal fill of the GDS, as the same boxes in the database, where the
# level's settings ask for it
if {$fill_in_database} {
    add_fill [file join $build_dir fill.txt]
}

# Parasitics of the routed wires
hook_extract_parasitics [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
report_stage final
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > [file join $report_dir final_hold.rpt]
save_stage final
