# Block views stage
source flow/lib/flow.tcl

# One corner a session, so that each view keeps its own corner's delays
set corner $::env(CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db [file join $build_dir final.odb]
set sdc_file $::env(VIEW_SDC)
read_timing
hook_extract_parasitics [file join $platform_dir rcx_patterns.rules]

# Timing view and, once, the abstract, the layout and the netlist
set views [file join $build_dir views]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
    # Grow the tile's wires into blockages by little, since shapes grown
    # by the default reached the edge pins and left the top's wires no room
    write_abstract_lef -bloat_factor 1 [file join $views $design.lef]
    file copy -force [file join $build_dir final.gds] [file join $views $design.gds]
    write_verilog [file join $views $design.v]
}
puts "flow: views of $design at the $corner corner"
