# Worst paths by class

# Inputs from make
source flow/lib/flow.tcl
set stage $::env(STAGE)
set table_file $::env(TABLE)
set paths_file $::env(PATHS)
set extra_classes {}
if {[info exists ::env(EXTRA_CLASSES)]} {
    set extra_classes $::env(EXTRA_CLASSES)
}

proc say {text} {
    puts "path_classes: $text"
    flush stdout
}

# Stage with the tree built or not, and its wires
# Placed stages time on placement estimates. The routed stages time on
# extraction of their wires, as the final stage does, since a database
# read back holds no global routes to estimate from.
set placed_stages {place_global place clock}
set routed_stages {route eco final}
if {$stage ni [concat $placed_stages $routed_stages]} {
    error "path_classes: unknown stage '$stage', give one of [concat $placed_stages $routed_stages]"
}
if {![file isfile [file join $build_dir $stage.odb]]} {
    error "path_classes: no database [file join $build_dir $stage.odb]"
}
if {$stage ni {place_global place}} {
    set ::clock_tree_built 1
}
say "level $block ($design), stage $stage, database [file join $build_dir $stage.odb]"
say "constraints $sdc_file, setup at slow, hold at fast"
load_stage $stage {slow fast}
if {$stage in $placed_stages} {
    say "wires from placement estimates"
    estimate_parasitics -placement
} else {
    say "wires from extraction of the routed database"
    hook_extract_parasitics [file join $platform_dir rcx_patterns.rules]
}
set period [get_property [get_clocks clk] period]
say "clk period $period ns"

# Objects of a class
# Each fails where its pattern matches nothing, so that a misspelt class
# cannot pass as a class without paths.
proc pins {args} {
    set found [get_pins -quiet $args]
    if {![llength $found]} {
        error "path_classes: pins $args match nothing"
    }
    return $found
}

proc ports {args} {
    set found [get_ports -quiet $args]
    if {![llength $found]} {
        error "path_classes: ports $args match nothing"
    }
    return $found
}

proc clocks {name} {
    set found [get_clocks -quiet $name]
    if {![llength $found]} {
        error "path_classes: clock $name matches nothing"
    }
    return $found
}

# Registers whose names match a regular expression
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "path_classes: registers /$pattern/ match nothing"
    }
    return $found
}

# Macros of one cell name, SRAMs or tiles
proc macros {master} {
    set found [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $found]} {
        error "path_classes: no instance of $master"
    }
    return $found
}

# Enable pins of every clock gate
proc gate_enables {} {
    set found {}
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] {
        lappend found [get_pins [get_full_name $cell]/GATE]
    }
    if {![llength $found]} {
        error "path_classes: no clock gate"
    }
    return $found
}

# Clock or data pins of one clock's registers, other than those of some cells
proc other_registers {clock side exclude} {
    set skip [dict create]
    foreach cell $exclude {
        dict set skip [get_full_name $cell] 1
    }
    set found {}
    foreach pin [all_registers -clock $clock -${side}_pins] {
        if {![dict exists $skip [regsub {/[^/]*$} [get_full_name $pin] {}]]} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "path_classes: no $side pins of $clock registers outside the classes"
    }
    return $found
}

# Clock or data pins of every register
proc register_pins {side} {
    set found [all_registers -${side}_pins]
    if {![llength $found]} {
        error "path_classes: no register $side pins"
    }
    return $found
}

# Ports of a bus from one bit to another
proc bus_ports {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [ports {*}$names]
}

# Classes: a name and find_timing_paths options, whose values are scripts
set classes {}
proc path_class {name args} {
    global classes
    lappend classes $name $args
}

# Classes of the top
if {$design eq "lmm_top"} {
    set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
    set sram RM_IHPSG13_1P_256x48_c2_bm_bist

    # Tile edges, into each tile's ports and out of its costs and scan chains
    foreach tile $tiles {
        path_class "$tile map in" -to [list pins $tile/map_*]
        path_class "$tile patch in" -to [list pins $tile/patch_*]
        path_class "$tile stall in" -to [list pins $tile/stall]
        path_class "$tile rst_n in" -to [list pins $tile/rst_n]
        path_class "$tile scan in" -to [list pins $tile/scan_in* $tile/scan_en]
        path_class "$tile costs out" -through [list pins $tile/cost_*]
        path_class "$tile scan out" -through [list pins $tile/scan_out*]
    }

    # Stall registers, to the tiles, the feeder column, the east band and the sequencer
    set stall_tiles {registers {^u_sequencer\.stall_tile_q\[}}
    set stall_feeder {registers {^u_sequencer\.stall_feeder_q\$}}
    set stall_east {registers {^u_sequencer\.stall_east_q\$}}
    set stall_sequencer {registers {^u_sequencer\.stall\$}}
    path_class "stall to tiles" -from $stall_tiles
    path_class "stall to feeders" -from $stall_feeder
    path_class "stall to east band" -from $stall_east
    path_class "stall in sequencer" -from $stall_sequencer

    # Patch broadcast registers in the feeder column, to every tile
    set broadcast {registers {^u_feeder\.patch_(code\[[0-9]+\]|valid|swap|pass_start|pass_end|search_start|search_end)\$}}
    path_class "patch broadcast" -from $broadcast

    # SRAM pins, read data to the capture registers and the inputs
    path_class "SRAM read, map banks" -from {registers {^u_feeder\.u_map_bank[0-7]\.u_macro$}}
    path_class "SRAM read, patch banks" -from {registers {^u_feeder\.u_patch_bank[01]\.u_macro$}}
    path_class "SRAM inputs" -to [list macros $sram]

    # Minimum and fit units
    set minimum {registers {^u_min\.}}
    set fit {registers {^u_fit\.}}
    path_class "minimum unit" -to $minimum
    path_class "fit unit" -to $fit

    # Reset synchronizers and clock gate enables
    set resets {registers {^(u_core_reset|u_core_reset_pclk|u_apb_regs\.u_apb_reset)\.}}
    path_class "reset synchronizers" -from $resets
    path_class "clock gate enables" -to {gate_enables}

    # Input ports by group
    path_class "in patch stream" -from {ports patch_tdata* patch_tvalid patch_tlast}
    path_class "in strip stream" -from {ports strip_tdata* strip_tvalid strip_tlast}
    path_class "in result_ready" -from {ports result_ready}
    path_class "in scan, clk" -from {concat [ports scan_en] [bus_ports scan_in 0 30]}
    path_class "in scan, pclk" -from {bus_ports scan_in 31 31}
    path_class "in APB" -from {ports apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    path_class "in resets" -from {ports rst_n presetn}
    path_class "in test_mode" -from {ports test_mode}

    # Output ports by group
    path_class "out patch_tready" -to {ports patch_tready}
    path_class "out strip_tready" -to {ports strip_tready}
    path_class "out result" -to {ports result_data* result_valid}
    path_class "out scan, clk" -to {bus_ports scan_out 0 30}
    path_class "out scan, pclk" -to {bus_ports scan_out 31 31}
    path_class "out APB and irq" -to {ports apb_prdata* apb_pready apb_pslverr irq}

    # Crossings
    path_class "crossing clk to pclk" -from {clocks clk} -to {clocks pclk}
    path_class "crossing pclk to clk" -from {clocks pclk} -to {clocks clk}

    # The rest, register to register in one clock
    # Every register that starts or ends a class above is left out, and so
    # are the SRAMs and tiles, which the timer counts as registers.
    set rest_starts [concat [macros $sram] [macros lmm_tile] [eval $stall_tiles] [eval $stall_feeder] \
        [eval $stall_east] [eval $stall_sequencer] [eval $broadcast] [eval $resets]]
    set rest_ends [concat [macros $sram] [macros lmm_tile] [eval $minimum] [eval $fit]]
    foreach clock {clk pclk} {
        path_class "rest, $clock" -from [list other_registers $clock clock $rest_starts] \
            -to [list other_registers $clock data $rest_ends]
    }
} elseif {$design eq "lmm_tile"} {

    # Inside, register to register
    path_class "inside" -from {register_pins clock} -to {register_pins data}
    path_class "clock gate enables" -to {gate_enables}

    # Input ports by group
    path_class "in map" -from {ports map_*}
    path_class "in patch" -from {ports patch_*}
    path_class "in stall" -from {ports stall}
    path_class "in rst_n" -from {ports rst_n}
    path_class "in scan_en" -from {ports scan_en}
    path_class "in scan_in" -from {ports scan_in*}

    # Output ports by group
    path_class "out costs" -to {ports cost_*}
    path_class "out scan_out" -to {ports scan_out*}
} else {
    error "path_classes: no classes for design $design"
}

# Classes from a file, for tests of the script
foreach path $extra_classes {
    say "extra classes from $path"
    source $path
}

# Options of a class, with their objects found
proc class_options {options} {
    set found {}
    foreach {option script} $options {
        lappend found $option [uplevel #0 $script]
    }
    return $found
}

# Most failing paths that one search returns in a path group
# A count that reaches it may be cut off, so it stops the script.
set path_limit 200000
proc check_limit {count} {
    global path_limit
    if {$count >= $path_limit} {
        error "path_classes: $count failing endpoints reach the search's limit, so the count may be cut off"
    }
}

# Worst path and failing endpoints of a class in one check
# A path search that fails stops the script, so that a class never reads
# as clean for want of an answer.
proc class_figures {options delay corner} {
    global path_limit
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay $delay -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set failing [dict create]
    foreach path [find_timing_paths {*}$options -path_delay $delay -corner $corner \
                      -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set failing [get_full_name [get_property $path endpoint]] 1
        }
    }
    check_limit [dict size $failing]
    return [list $worst [dict keys $failing]]
}

# Every endpoint that fails in a check
proc failing_endpoints {delay corner} {
    global path_limit
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner \
                      -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set failing [get_full_name [get_property $path endpoint]] 1
        }
    }
    check_limit [dict size $failing]
    return $failing
}

# Figures of every class, setup at slow and hold at fast
set table [open $table_file w]
puts $table "# level $block, stage $stage, clk period $period ns"
puts $table "# check|class|worst slack ns|failing endpoints|endpoint|startpoint"
set paths [open $paths_file w]
puts $paths "Worst path of each class: level $block, stage $stage"
close $paths
foreach {check delay corner} {setup max slow hold min fast} {
    say "$check at the $corner corner, [expr {[llength $classes] / 2}] classes"
    set covered [dict create]
    foreach {name options} $classes {
        set found [class_options $options]
        lassign [class_figures $found $delay $corner] worst failing
        foreach endpoint $failing {
            dict set covered $endpoint 1
        }
        if {$worst eq ""} {
            say [format "%-5s %-24s no path" $check $name]
            puts $table "$check|$name|none|0||"
            continue
        }
        set slack [get_property $worst slack]
        set endpoint [get_full_name [get_property $worst endpoint]]
        set startpoint [get_full_name [get_property $worst startpoint]]
        say [format "%-5s %-24s %8.3f ns %6d failing  %s" $check $name $slack [llength $failing] $endpoint]
        puts $table [format "%s|%s|%.3f|%d|%s|%s" $check $name $slack [llength $failing] $endpoint $startpoint]

        # Report the worst path alone, through its own endpoint, since one
        # class can hold paths of several path groups
        set report_options [dict remove $found -to]
        lappend report_options -to [get_property $worst endpoint]
        with_output_to_variable report {report_checks {*}$report_options -path_delay $delay -corner $corner \
            -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3}
        set paths [open $paths_file a]
        puts $paths "\n==== $check, $name\n$report"
        close $paths
    }

    # Check that the classes hold every failing endpoint
    set all [failing_endpoints $delay $corner]
    set missed [lmap endpoint [dict keys $all] {
        if {[dict exists $covered $endpoint]} continue
        set endpoint
    }]
    say "$check: [dict size $all] failing endpoints in the design, [llength $missed] outside every class"
    puts $table "$check|all|[dict size $all] failing|[llength $missed] outside the classes||"
    if {[llength $missed]} {
        close $table
        error "path_classes: [llength $missed] failing endpoints lie in no class, such as [lrange $missed 0 4]"
    }
}
close $table
say "figures in $table_file, worst paths in $paths_file"
