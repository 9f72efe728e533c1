# Synthesis with gatesyn

# Settings from make
set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries, the kit's cells first so that they set the units
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Cells left to later steps
# Scan flops come in after the floorplan, clock gates only where the RTL
# instantiates its wrapper, and latches, three-state and delay cells never.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold
    sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2 sg13g2_antennanp}

# Sources
set options [list -top $top]
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Resets
set_reset_inputs $::env(RESET_INPUTS)

# Registers as written
# Keep every register of the RTL, also constant and equal ones, so that the
# netlist pairs with the RTL register by register in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
