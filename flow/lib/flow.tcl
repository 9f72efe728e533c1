# Flow library

# Kit
# Sign-off reads the kit's views as the flow platform holds them, so the
# flow reads the same files.
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]
set sram_name RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef [file join $platform_dir lef $sram_name.lef]

# Liberty of one corner: the kit's cells, then its SRAM
proc corner_libs {corner} {
    global platform_dir sram_name
    set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    return [list \
        [file join $platform_dir lib sg13g2_stdcell_[dict get $names $corner].lib] \
        [file join $platform_dir lib ${sram_name}_[dict get $sram_names $corner].lib]]
}

# Steps that the layout tool provides in its own way
source $::env(LAYOUT_HOOKS)

# Stage folders and settings from make
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir
source [file join flow $block setup.tcl]

# Read the kit and the block views at one corner or several
proc read_libraries {{corners slow}} {
    global tech_lef cell_lef sram_lef block_views
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach view $block_views {
        read_lef [dict get $view lef]
    }
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [corner_libs $corner] {
            read_liberty {*}$option $lib
        }
        foreach view $block_views {
            read_liberty {*}$option [dict get $view $corner]
        }
    }
}

# Load the database of a stage with its constraints
proc load_stage {stage {corners slow}} {
    global build_dir
    read_libraries $corners
    read_db [file join $build_dir $stage.odb]
    read_timing
}

# Constraints and wire values
# Fail on every warning that reading the constraints gives, since each one
# is a line that matches nothing or does nothing.
proc read_timing {} {
    global sdc_file platform_dir
    with_output_to_variable messages {read_sdc $sdc_file}
    puts -nonewline $messages
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        error "flow: reading $sdc_file gave [llength $warnings] warnings; a line matches nothing or does nothing"
    }
    source [file join $platform_dir setRC.tcl]
}

# Save a stage's database, DEF and netlist
proc save_stage {stage} {
    global build_dir
    write_db [file join $build_dir $stage.odb.tmp]
    write_def [file join $build_dir $stage.def]
    write_verilog [file join $build_dir $stage.v]
    file rename -force [file join $build_dir $stage.odb.tmp] [file join $build_dir $stage.odb]
    puts "flow: saved $stage"
}

# Report timing, area and checks of a stage
proc report_stage {stage} {
    global report_dir
    set file [file join $report_dir $stage.rpt]
    puts "flow: reports of $stage in $file"
    puts "flow: [llength [[ord::get_db_block] getInsts]] instances"
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    report_worst_slack -max -digits 3 >> $file
    report_tns -max -digits 3 >> $file
}

# Area of the placeable cells in um2, flops counted at their scan twin's size
proc cell_area {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Width and height of a placement site in um
proc site_size {name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
        }
    }
    error "flow: no site $name"
}

# Routing tracks on the cells' grid
# Metal1 to Metal5 take the cells' 0.48 um site across and 0.42 um along the
# rows, so that pins and tracks line up.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Names of the ports that match patterns
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# Supply connections of every cell and macro
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Fail on any cell or macro supply pin left off its net
# Before legalization the grid is checked on its own, as cells off the rows
# meet no rail.
proc check_supplies {{cells legal}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "flow: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$cells eq "legal"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "flow: every supply pin is on its net"
}

# Fail on a macro off the manufacturing grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "flow: macro $name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "flow: macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: macro $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "flow: macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
    puts "flow: [expr {[llength $boxes] / 2}] macros are legal"
}

# Fail on an endpoint without a constraint or a clock
# check_setup lists data pins that only a set_max_delay bounds, as from an
# asynchronous reset into its synchronizer, and after the tree input ports
# that drive nothing, such as the APB address bits that the registers
# ignore. Neither counts.
proc check_constraints {} {
    global report_dir
    set file [file join $report_dir check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
    set findings {}
    set open {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Warning: (.*)} $line -> text]} {
            set endpoints [string match "*unconstrained endpoint*" $text]
            if {!$endpoints} {
                lappend findings $text
            }
        } elseif {$endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
            set pins [get_pins -quiet $name]
            if {![llength $pins]} {
                set pins [get_ports -quiet $name]
                if {[llength $pins] && [get_property [lindex $pins 0] direction] eq "input"} continue
            }
            with_output_to_variable paths {report_checks -to $pins}
            if {![string match "*slack*" $paths]} {
                lappend open $name
            }
        }
    }
    close $channel
    if {[llength $open]} {
        lappend findings "[llength $open] unconstrained endpoints such as [lrange $open 0 4]"
    }
    if {[llength $findings]} {
        error "flow: constraints leave gaps ([join $findings {; }]), see $file"
    }
    puts "flow: every endpoint is constrained"
}

# Antenna diode beside each given input pin
# The abstract of a hardened block carries no antenna values, so the router
# can't see the gates that a wire across the block's edge reaches.
proc protect_pins {iterms} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set cell [odb::dbInst_create $block $diode "edge_diode_$count"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$iterm getNet]
        incr count
    }
    puts "flow: $count antenna diodes at the block's edge"
}

# Input pins of cells on the nets of the block's input ports
proc input_port_loads {} {
    set loads {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Input pins of cells that a hardened block's outputs drive
proc block_output_loads {master} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                    lappend loads $iterm
                }
            }
        }
    }
    return $loads
}

# Fill shapes from the fill step, as floating fill in the routed database
proc add_fill {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "flow: the database has [$block getDbUnitsPerMicron] units a micron, and the fill list is in nm"
    }
    set handle [open $path]
    set counts [dict create]
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "flow: fill on $name, which the technology does not hold"
        }
        odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
        dict incr counts $name
    }
    close $handle
    dict for {name count} $counts {
        puts "flow: fill $name $count shapes"
    }
}
