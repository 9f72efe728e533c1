# lmm_tile constraints, 150 MHz grade

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 6.666 shift 20.0} $mode]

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
# east band of the grade's top, so its budgets come from the top floorplan.
# Each counts from the mean clock arrival at the tile's registers and gives
# each side its own estimate plus half of what is left of the 6.441 ns
# (6.666 ns less 0.225 ns of uncertainty) at the slow corner. The outside
# and inside estimates are the 133 MHz grade's, since the floorplan's
# partition and wire lengths are the same:
#   map, patch inputs: 1.1 ns outside, 0.6 ns inside;
#     1.1 + (6.441 - 1.7) / 2 = 3.47, so 3.45 ns
#   stall: 1.1 ns outside, 2.7 ns inside;
#     1.1 + (6.441 - 3.8) / 2 = 2.42, so 2.4 ns
#   rst_n: 2.0 ns outside, 2.3 ns inside;
#     2.0 + (6.441 - 4.3) / 2 = 3.07, so 3.05 ns
#   cost outputs: 2.35 ns outside, 0.7 ns inside;
#     2.35 + (6.441 - 3.05) / 2 = 4.05, so 4.0 ns
#   scan ports in the functional mode: scan_in 4.7 ns outside, 1.2 ns
#     inside; 4.7 + (6.441 - 5.9) / 2 = 4.97, so 4.95 ns. scan_out was
#     5.5 ns outside and 0.7 ns inside, so 5.6 ns, which the grade's first
#     layouts measured again: the tile's last chain flop and its drivers
#     took 0.95 ns inside, and the top's worst path from a tile's scan_out
#     pin to its port (tile 0) took 4.8 ns of the cycle outside, with the
#     port's 3.0 ns. 4.8 + (6.441 - 5.75) / 2 = 5.15 ns
# While the chains shift at 20 ns, every port gets 8.0 ns, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {map_* patch_*}]
set costs [get_ports cost_*]
if {$mode eq "func"} {
    set_input_delay {*}$outside -max 3.45 $data_inputs
    set_input_delay {*}$outside -max 2.4 [get_ports stall]
    set_input_delay {*}$outside -max 3.05 [get_ports rst_n]
    set_input_delay {*}$outside -max 3.45 [get_ports scan_en]
    set_output_delay {*}$outside -max 4.0 $costs
    set_input_delay {*}$outside -max 4.95 [get_ports scan_in*]
    set_output_delay {*}$outside -max 5.15 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max 8.0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 8.0 [all_outputs]
}
set_input_delay {*}$outside -min 0.1 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0.0 [all_outputs]
