# lmm_tile constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 7.518 shift 20.0} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Hold scan_en at 0 in the functional mode and at 1 while the chains shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets
# The tile is placed four times between the feeder column (west) and the
# east band of lmm_top, so its budgets come from the top floorplan. Each
# counts from the mean clock arrival at the tile's registers and gives each
# side its own estimate plus half of what is left of the 7.29 ns (7.518 ns
# less 0.225 ns of uncertainty) at the slow corner:
#   map, patch inputs: feeder register 0.5 ns + 225 um to the west edge
#     0.3 ns + skew 0.3 ns = 1.1 ns outside; 0.6 ns to the edge register
#     inside; 1.1 + (7.29 - 1.7) / 2 = 3.9 ns
#   stall: the same 1.1 ns outside; 2.0 ns across 1.6 mm to every clock
#     gate, 0.5 ns of earlier clock at the gate and 0.2 ns of setup inside;
#     1.1 + (7.29 - 3.8) / 2 = 2.8 ns
#   rst_n: synchronizer 0.5 ns + top reset tree to four tiles 1.2 ns + skew
#     0.3 ns = 2.0 ns outside; 2.3 ns of tree and recovery inside;
#     2.0 + (7.29 - 4.3) / 2 = 3.5 ns
#   cost outputs: 25 um channel and 70 um east band 0.15 ns + setup 0.2 ns
#     + skew 0.3 ns = 0.65 ns outside; 0.7 ns inside;
#     0.65 + (7.29 - 1.35) / 2 = 3.6 ns
#   scan ports in the functional mode: as map and patch
# While the chains shift at 20 ns, every port gets 8.0 ns, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {map_* patch_* scan_in*}]
set costs [get_ports {cost_* scan_out*}]
if {$mode eq "func"} {
    set_input_delay {*}$outside -max 3.9 $data_inputs
    set_input_delay {*}$outside -max 2.8 [get_ports stall]
    set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
    set_input_delay {*}$outside -max 3.9 [get_ports scan_en]
    set_output_delay {*}$outside -max 3.6 $costs
} else {
    set_input_delay {*}$outside -max 8.0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 8.0 [all_outputs]
}
set_input_delay {*}$outside -min 0.1 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0.0 [all_outputs]
