# Block views stage
source flow/lib/flow.tcl

# One corner a session, so that each view keeps its own corner's delays
set corner $::env(CORNER)
read_libraries $corner
read_db [file join $build_dir place.odb]
set sdc_file $::env(VIEW_SDC)
read_timing
estimate_parasitics -placement

# Timing view and, once, the abstract
set views [file join $build_dir views]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef [file join $views $design.lef]
}
puts "flow: views of $design at the $corner corner"
