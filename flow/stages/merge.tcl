# Merge stage: the routed layout's GDS before fill
source flow/lib/flow.tcl
read_libraries
read_db [file join $build_dir eco.odb]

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
puts "flow: merged [file join $build_dir unfilled.gds]"
