# Final stage: parasitics, timing and GDS
source flow/lib/flow.tcl
set ::clock_tree_built 1
load_stage eco {slow fast}

# Parasitics of the routed wires
hook_extract_parasitics [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
report_stage final
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > [file join $report_dir final_hold.rpt]

# Layout of the kit's cells, the SRAM and the blocks
set layouts [list [file join $platform_dir gds sg13g2_stdcell.gds] [file join $platform_dir gds $sram_name.gds]]
foreach view $block_views {
    lappend layouts [dict get $view gds]
}
# The SRAM's layout holds its bit-cell kit cells by reference alone. The
# fill step (flow/fill.py) adds metal and Activ fill and writes final.gds.
hook_write_gds [file join $platform_dir sg13g2.lyt] $layouts \
    {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    [file join $build_dir unfilled.gds]
save_stage final
