# lmm_top constraints, 150 MHz grade

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core clock
create_clock -name clk -period [dict get {func 6.666 shift 20.0} $mode] [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode at 0 in the functional mode and at 1 while the chains shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
# test_mode is static in each mode and selects the reset synchronizers' bypass
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port groups
# Chain 31 holds the pclk flops, so its scan ports count from pclk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set patch_inputs [get_ports {patch_tdata* patch_tvalid patch_tlast}]
set strip_inputs [get_ports {strip_tdata* strip_tvalid strip_tlast}]
set result_outputs [get_ports {result_data* result_valid}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set apb_scan_input [get_ports {scan_in[31]}]
set apb_scan_output [get_ports {scan_out[31]}]
set core_inputs [concat $patch_inputs $strip_inputs [get_ports result_ready] $core_scan_inputs]
set core_outputs [concat [get_ports {patch_tready strip_tready}] $result_outputs $core_scan_outputs]

# Port budgets in the functional mode
if {$mode eq "func"} {

    # Patch stream
    set_input_delay {*}$core -max 3.0 $patch_inputs
    set_output_delay {*}$core -max 3.0 [get_ports patch_tready]

    # Strip stream
    set_input_delay {*}$core -max 4.1 $strip_inputs
    set_output_delay {*}$core -max 4.1 [get_ports strip_tready]

    # Result port
    set_input_delay {*}$core -max 3.8 [get_ports result_ready]
    set_output_delay {*}$core -max 3.8 $result_outputs

    # Scan ports
    set_input_delay {*}$core -max 3.0 $core_scan_inputs
    set_output_delay {*}$core -max 3.0 $core_scan_outputs
    set_input_delay {*}$apb -max 3.0 $apb_scan_input
    set_output_delay {*}$apb -max 3.0 $apb_scan_output

    # APB and interrupt
    set_input_delay {*}$apb -max 8.0 $apb_inputs
    set_output_delay {*}$apb -max 8.0 $apb_outputs
}

# Port budgets while the chains shift
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 8.0 [concat $core_inputs [get_ports {test_mode rst_n}]]
    set_output_delay {*}$core -max 8.0 $core_outputs
    set_input_delay {*}$apb -max 8.0 [concat $apb_inputs $apb_scan_input [get_ports presetn]]
    set_output_delay {*}$apb -max 8.0 [concat $apb_outputs $apb_scan_output]
    set_input_delay {*}$core -min 0.1 [get_ports {test_mode rst_n}]
    set_input_delay {*}$apb -min 0.1 [get_ports presetn]

    # Hold rst_n high while the chains shift: test_mode hands it straight
    # to the reset pin of every flop in both clock domains, so the chains
    # shift only with it released
    set_case_analysis 1 [get_ports rst_n]
}

# Early arrivals in both modes
set_input_delay {*}$core -min 0.1 $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$apb -min 0.1 [concat $apb_inputs $apb_scan_input]
set_output_delay {*}$apb -min 0.0 [concat $apb_outputs $apb_scan_output]

# Clock-domain crossings
# Bound the paths from clk to pclk to one core period without clock latency;
# each ends on a two-flop synchronizer
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the paths from pclk to clk alike; each ends on a synchronizer or on a
# job FIFO word that a synchronized Gray pointer qualifies
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Skip hold from clk to pclk, since a synchronizer takes any arrival time
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Skip hold from pclk to clk for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
if {$mode eq "func"} {
    # Bound rst_n and presetn, which are asserted asynchronously and enter
    # through reset synchronizers, to one core period
    set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # Skip hold from rst_n and presetn, whose assertion is not clocked
    set_false_path -hold -from [get_ports {rst_n presetn}]
}
