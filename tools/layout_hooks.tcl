# Layout hooks of laypnr

# laypnr has these steps as options or commands of its own, which OpenROAD
# lacks. The stage scripts in flow/ call the procedures below by these names,
# so that another layout tool needs only another hooks file.

# Keep the port buffers through later repairs
proc hook_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Repair design rules, with buffer trees on ports under case analysis
proc hook_repair_design {} {
    repair_design -case_ports
}

# Extract the routed wires for timing
proc hook_extract_parasitics {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Merge the cell layouts into the block's GDS
proc hook_write_gds {tech layouts empty_cells gds} {
    write_gds -tech $tech -cells $layouts -allow_empty $empty_cells $gds
}
