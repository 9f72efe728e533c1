# lmm_top ECO constraints, read after the top's

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Scan enable while the chains shift
# The functional mode keeps the top's constraints as they are.
if {$mode eq "shift"} {
    source /opt/signoff/sdc.tcl
    set scan_enable [get_ports scan_en]

    # Lift the top's case analysis of rst_n while the timer finds the pclk
    # reference and each clock's registers. With the tiles' rst_n pins held,
    # those queries make the timer warn that the tile models' tied pins may
    # switch gates as one.
    unset_case_analysis [get_ports rst_n]
    set apb [at_mean_arrival pclk]

    # Scan enable pins of each clock's registers, and of the clock gates, all
    # of which gate clk, the tiles' included where the design is read flat.
    # Only scan_en reaches them.
    set pclk_scan_enables [get_pins -of_objects [all_registers -clock pclk -cells] -filter "lib_pin_name == SCE"]
    set clk_scan_enables [concat [get_pins -of_objects [all_registers -clock clk -cells] -filter "lib_pin_name == SCE"] \
        [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == SCE"]]

    # Hold rst_n high again while the chains shift, as the top's constraints
    # do: test_mode hands it straight to the reset pin of every flop
    set_case_analysis 1 [get_ports rst_n]

    # Release scan_en, which the top's constraints hold at 1, so that its
    # switch between shift and capture is timed to every scan flop and clock gate
    unset_case_analysis $scan_enable

    # Time scan_en from pclk as well, with the same budget as from clk, since
    # it reaches the scan flops of both clocks
    set_input_delay {*}$apb -max 8.0 -add_delay $scan_enable
    set_input_delay {*}$apb -min 0.1 -add_delay $scan_enable

    # Cut the clk-launched arrival of scan_en at pclk flops. The tester drives
    # scan_en once for both clocks, and its input delay from pclk times it at
    # those flops. The one-period bound from clk to pclk is meant for paths
    # that end on a synchronizer.
    set_false_path -from [get_clocks clk] -to $pclk_scan_enables

    # Cut the pclk-launched arrival of scan_en at clk flops and clock gates for
    # the same reason, since its input delay from clk times it there
    set_false_path -from [get_clocks pclk] -to $clk_scan_enables
}
