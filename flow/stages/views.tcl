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

# Corner RC as timing sign-off applies it: the extraction rules are
# nominal, and sign-off times the slow corner with their capacitance times
# 1.12 and the fast one times 0.88. Views made from nominal wires gave
# port timing up to 0.19 ns away from the layout's own at the slow corner.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$factor != 1.0} {
    set nominal [file join $build_dir views_nominal_$corner.spef]
    set scaled [file join $build_dir views_$corner.spef]
    write_spef $nominal
    exec python3 flow/scale_spef.py $nominal $scaled $factor >@ stdout
    read_spef $scaled
}

# Timing view and, once, the abstract, the layout and the netlist
set views [file join $build_dir views]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
    # Grow the tile's wires into blockages by little, since shapes grown
    # by the default reached the edge pins and left the top's wires no room
    write_abstract_lef -bloat_factor 1 [file join $views $design.lef]
    exec python3 flow/abstract_pins.py [file join $views $design.lef] >@ stdout
    file copy -force [file join $build_dir final.gds] [file join $views $design.gds]
    write_verilog [file join $views $design.v]
}
puts "flow: views of $design at the $corner corner"
