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
#   cost outputs: the east band loads the costs of all four tiles into one
#     row of registers, enabled by tile 0's cost_valid through the stall
#     gate. That row stands in the middle of the stack, 0.7 mm from tile 0
#     and tile 3: wire 0.6 ns + gate 0.3 ns + enable tree to 55 registers
#     0.8 ns + setup 0.35 ns + skew 0.3 ns = 2.35 ns outside; 0.7 ns
#     inside; 2.35 + (7.29 - 3.05) / 2 = 4.5 ns
#   scan ports in the functional mode: each tile chain runs straight to a
#     port of the top on its north edge, with the top's 3.0 ns port budget,
#     and the top's port registers are clocked 0.5 ns before the tile's.
#     scan_in: 1.5 mm from the ports above the feeder column to tile 0's
#     west edge, 1.2 ns, so 4.7 ns outside; 1.2 ns inside to the first
#     flop of a chain and its setup; 4.7 + (7.29 - 5.9) / 2 = 5.4 ns.
#     scan_out: 1.7 mm from tile 0's east edge to the ports above the east
#     band, 2.0 ns, so 5.5 ns outside; 0.7 ns inside from the last flop;
#     5.5 + (7.29 - 6.2) / 2 = 6.0 ns
# The run record on the tile's port budgets compares these with the routed
# top.
# While the chains shift at 20 ns, every port gets 8.0 ns, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {map_* patch_*}]
set costs [get_ports cost_*]
if {$mode eq "func"} {
    set_input_delay {*}$outside -max 3.9 $data_inputs
    set_input_delay {*}$outside -max 2.8 [get_ports stall]
    set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
    set_input_delay {*}$outside -max 3.9 [get_ports scan_en]
    set_output_delay {*}$outside -max 4.5 $costs
    set_input_delay {*}$outside -max 5.4 [get_ports scan_in*]
    set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max 8.0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 8.0 [all_outputs]
}
set_input_delay {*}$outside -min 0.1 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0.0 [all_outputs]
