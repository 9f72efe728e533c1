# Block views stage
source flow/lib/flow.tcl
source flow/lib/parasitics.tcl

# One corner and mode a session, so that each view keeps its own corner's
# delays. The functional view has the plain name; the shift mode's, which
# times presetn as an input of pclk, ends in _shift.
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set name ${design}_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
set ::clock_tree_built 1
read_libraries $corner
read_db [file join $build_dir final.odb]
set sdc_file $::env(VIEW_SDC)
read_timing

# Parasitics of the corner as sign-off extracts them, once a corner
set views [file join $build_dir views]
file mkdir $views
set spef [file join $views ${design}_$corner.spef]
if {$mode eq "func"} {
    set lefs [concat [list $tech_lef $cell_lef $sram_lef] [lmap view $block_views {dict get $view lef}]]
    write_signoff_spef $corner $lefs [file join $build_dir final.def] $spef [file join $build_dir logs extract_$corner.log]
} elseif {![file exists $spef]} {
    error "flow: no parasitics $spef of the $corner corner for the $mode mode's view"
}
read_spef $spef

# Timing view and, once, the abstract, the layout and the netlist
write_timing_model -library_name $name -cell_name $design [file join $views $name.lib]
if {$corner eq "slow" && $mode eq "func"} {
    # Grow the tile's wires into blockages by little, since shapes grown
    # by the default reached the edge pins and left the top's wires no room
    write_abstract_lef -bloat_factor 1 [file join $views $design.lef]
    file copy -force [file join $build_dir final.gds] [file join $views $design.gds]
    write_verilog [file join $views $design.v]
}
puts "flow: views of $design at the $corner corner in the $mode mode"
