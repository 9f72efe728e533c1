# Merge stage: the routed layout's GDS before fill
source flow/lib/flow.tcl
read_libraries
read_db [file join $build_dir eco.odb]

# Layout of the kit's cells and the SRAM
set libraries [list [file join $platform_dir gds sg13g2_stdcell.gds] [file join $platform_dir gds $sram_name.gds]]

# Write the level with each block's cell left empty. Given a block's layout,
# the writer adds its copies of the kit's cells to the kit's own, so that
# every cell that both levels use would hold each shape twice. The SRAM's
# layout holds its bit-cell kit cells by reference alone.
set empty_cells {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
foreach view $block_views {
    append empty_cells "|[file rootname [file tail [dict get $view gds]]]"
}
set cells_gds [file join $build_dir cells.gds]
hook_write_gds [file join $platform_dir sg13g2.lyt] $libraries $empty_cells $cells_gds

# Add each block's layout, keeping one copy of each cell that both hold
# once the copies are found equal. The fill step (flow/fill.py) adds metal
# and Activ fill and writes final.gds.
set arguments [list --in $cells_gds --out [file join $build_dir unfilled.gds]]
foreach library $libraries {
    lappend arguments --library $library
}
foreach view $block_views {
    lappend arguments --block [dict get $view gds]
}
exec $::env(MERGE_PYTHON) flow/merge_blocks.py {*}$arguments >@ stdout 2>@ stderr
puts "flow: merged [file join $build_dir unfilled.gds]"
