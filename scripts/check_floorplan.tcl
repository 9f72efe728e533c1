# Floorplan and scan check

# Inputs from make: the block, the stage and its DEF
# A level of the 150 MHz grade keeps its module's name, which DESIGN gives.
set block_name $::env(BLOCK)
set design_name [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $block_name}]
set stage $::env(STAGE)
set def $::env(DEF)
set failures 0
puts "check_floorplan: $block_name at $stage, $def"

# Report one check
proc check {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr failures
    }
}

# Targets of the specification
set spec_tile_utilization 0.58
set spec_top_utilization 0.52
set spec_aspect 1.6
set spec_tile_channel 25.0
set spec_sram_channel 80.0
set spec_sram_backs 10.0
set spec_ring_margin 20.0
set spec_chain_length 1000
set spec_signal_top [dict get {lmm_tile Metal4 lmm_top Metal5} $design_name]
set spec_chains [dict get {lmm_tile 5 lmm_top 32} $design_name]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set sram_name RM_IHPSG13_1P_256x48_c2_bm_bist

# The flow's settings
source flow/lib/plan.tcl
if {![info exists ::env(TILE_VIEWS)]} {
    set ::env(TILE_VIEWS) build/lmm_tile/views
}
source flow/$block_name/setup.tcl

# Settings against the targets
check [expr {$tile_utilization == $spec_tile_utilization}] "tile utilization setting $tile_utilization"
check [expr {$top_utilization == $spec_top_utilization}] "top utilization setting $top_utilization"
check [expr {$top_aspect == $spec_aspect}] "top aspect setting $top_aspect"
check [expr {$tile_channel <= $spec_tile_channel}] "tile channel setting $tile_channel um"
check [expr {$ring_margin >= $spec_ring_margin}] "ring margin setting $ring_margin um"
check [expr {$sram_channel == $spec_sram_channel && $sram_backs == $spec_sram_backs}] \
    "SRAM channel setting $sram_channel um, backs $sram_backs um"
set highest [lindex [split $signal_layers -] 1]
check [expr {[lsearch $layer_order $highest] <= [lsearch $layer_order $spec_signal_top]}] \
    "signal layer setting $signal_layers, at most $spec_signal_top"

# Design
set kit [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
read_lef [file join $kit sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell.lef]
read_lef [file join $kit $sram_name.lef]
foreach view $block_views {
    read_lef [dict get $view lef]
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# At the floorplan the cells are the synthesized ones with their scan twins,
# so this is the starting utilization. The top counts its cells and SRAMs
# over the core less the tiles.
set cell_area 0.0
set macro_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "lmm_tile"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / ($core_area - $tile_area)}]
set target [expr {$design_name eq "lmm_tile" ? $spec_tile_utilization : $spec_top_utilization}]
if {$stage eq "floorplan"} {
    check [expr {abs($used - $target) <= 0.01}] \
        [format "utilization %.1f%%, target %.0f%%" [expr {100 * $used}] [expr {100 * $target}]]
} else {
    check [expr {$used >= $target - 0.01 && $used <= $target + 0.10}] \
        [format "utilization %.1f%% after placement, within 10 points of %.0f%%" [expr {100 * $used}] [expr {100 * $target}]]
}

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$design_name eq "lmm_top"} {
    check [expr {abs($die_width / $die_height - $spec_aspect) <= 0.01 * $spec_aspect}] \
        [format "die %.1f x %.1f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
    set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
        [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    check [expr {[tcl::mathfunc::min {*}$margins] >= $spec_ring_margin}] "ring margins $margins um"
} else {
    check [expr {$die_width > $die_height}] [format "tile %.1f x %.1f um, wider than high" $die_width $die_height]
}

# Pin sides
# Each port lies on the edge that the interface gives it.
proc pin_side {port} {
    global die
    set box [$port getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
if {$design_name eq "lmm_tile"} {
    set sides {cost_* east scan_out* east * west}
} else {
    set sides {patch_* west strip_* west result_* east * north}
}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} break
    }
    set found [pin_side $port]
    if {$found ne $side} {
        lappend misplaced $name
        puts "check_floorplan: port $name is on the $found edge, not the $side edge"
    }
}
check [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge"

# Clock pin
set clock_box [[$block findBTerm clk] getBBox]
if {$design_name eq "lmm_tile"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    check [expr {abs([$clock_box yCenter] - $middle) <= 2 * $dbu}] "clk in the middle of the west edge"
}

# Macros
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
if {$design_name eq "lmm_top"} {

    # Tile stack south to north, R0, channels at most 25 um
    set previous {}
    foreach tile $tiles {
        set box [macro_box $tile]
        check [expr {[llength $box] && [lindex $box 4] eq "R0"}] "$tile placed R0"
        if {[llength $previous] && [llength $box]} {
            set channel [expr {[lindex $box 1] - [lindex $previous 3]}]
            check [expr {$channel > 0 && $channel <= $spec_tile_channel && [lindex $box 0] == [lindex $previous 0]}] \
                [format "channel of %.2f um below %s" $channel $tile]
        }
        set previous $box
    }

    # SRAM pairs: lower MX, upper R0, channel 80 um, backs 10 um apart
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_name} {
            regexp {(map|patch)\D*(\d+)} [$inst getName] -> kind number
            dict set banks $kind$number [$inst getName]
        }
    }
    set previous {}
    foreach pair $sram_banks {
        lassign $pair kind lower upper
        set low [macro_box [dict get $banks $kind$lower]]
        set high [macro_box [dict get $banks $kind$upper]]
        check [expr {[lindex $low 4] eq "MX" && [lindex $high 4] eq "R0"}] \
            "$kind banks $lower and $upper are MX below R0"
        set channel [expr {[lindex $high 1] - [lindex $low 3]}]
        check [expr {abs($channel - $spec_sram_channel) < 0.01}] [format "$kind pair $lower/$upper channel %.2f um" $channel]
        if {[llength $previous]} {
            set backs [expr {[lindex $low 1] - [lindex $previous 3]}]
            check [expr {abs($backs - $spec_sram_backs) < 0.01}] [format "backs below $kind bank $lower %.2f um apart" $backs]
        }
        set previous $high
    }

    # Feeder column: clk and rst_n between the SRAM column and the tiles
    set tile_left [lindex [macro_box [lindex $tiles 0]] 0]
    set sram_right [lindex [macro_box [dict get $banks map0]] 2]
    foreach name {clk rst_n} {
        set x [um [[[$block findBTerm $name] getBBox] xCenter]]
        check [expr {$x > $sram_right && $x < $tile_left}] [format "$name at x %.1f um, above the feeder column" $x]
    }
}

# Keep-outs: no cell over a macro, in a placement blockage or outside the core
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside} {
        lappend intruders [$inst getName]
        continue
    }
    foreach keep [concat $macros $blockages] {
        if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax]
            && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check [expr {![llength $intruders]}] "[llength $intruders] cells in keep-outs or outside the core [lrange $intruders 0 4]"

# Scan chains
# Follow each chain from its scan_in port through buffers and scan flops to
# its scan_out port.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc clock_port {flop} {
    source_port [$flop findITerm CLK]
}

# Port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set cell ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set cell [$pin getInst] }
        }
        if {$cell eq ""} { return "" }
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}
# Flop of the same clock whose data pin alone a flop's output feeds,
# through buffers and beside scan inputs; such a flop, as the second stage
# of a synchronizer, must follow it in its chain
proc sole_data_load {flop} {
    set data {}
    set nets [list [[$flop findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [loads $net] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} continue
            if {$pin eq "A" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            } else {
                lappend data $iterm
            }
        }
    }
    if {[llength $data] == 1 && [[[lindex $data 0] getMTerm] getName] eq "D"
        && [[[lindex $data 0] getInst] findITerm SCD] ne "NULL"
        && [clock_port [[lindex $data 0] getInst]] eq [clock_port $flop]} {
        return [[lindex $data 0] getInst]
    }
    return ""
}

# Pin that drives a net through buffers
proc buffered_source {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Scan inputs and ports that a net reaches through buffers
# as {ports scan_inputs}
proc chain_loads {net} {
    set ports {}
    set scan_inputs {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach port [$net getBTerms] {
            lappend ports [$port getName]
        }
        foreach iterm [loads $net] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend scan_inputs $iterm
            } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            }
        }
    }
    return [list $ports $scan_inputs]
}

proc follow_chain {in_port out_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set flops {}
    set clocks {}
    set problem ""
    for {set step 0} {$step < 100000} {incr step} {
        lassign [chain_loads $net] ports next
        if {$out_port in $ports} {
            return [list $flops $clocks $problem]
        }
        if {[llength $next] != 1} {
            return [list $flops $clocks "chain forks or stops after [llength $flops] flops"]
        }
        set cell [[lindex $next 0] getInst]
        if {[llength $flops]} {
            set last [lindex $flops end]
            set partner [sole_data_load $last]
            if {$partner ne "" && $partner ne $cell} {
                set problem "[$last getName] feeds only [$partner getName] but the chain goes on to [$cell getName]"
            }
        }
        lappend flops $cell
        dict set clocks [clock_port $cell] 1
        set net [[$cell findITerm Q] getNet]
    }
    return [list $flops $clocks "chain does not end"]
}

if {$stage ne "floorplan"} {
    set chained {}
    set chain_count 0
    foreach {clock ports} $scan_chains {
        foreach pair $ports {
            lassign $pair in_port out_port
            lassign [follow_chain $in_port $out_port] flops clocks problem
            incr chain_count
            foreach flop $flops {
                dict set chained [$flop getName] 1
            }
            check [expr {$problem eq ""}] "chain $in_port to $out_port [expr {$problem eq {} ? {is whole} : $problem}]"
            check [expr {[llength $flops] > 0 && [llength $flops] <= $spec_chain_length}] \
                "chain $in_port holds [llength $flops] flops, at most $spec_chain_length"
            check [expr {[dict keys $clocks] eq [list $clock]}] "chain $in_port clocked by [dict keys $clocks] alone"
            if {[llength $flops]} {
                set last [lindex $flops end]
                check [expr {[sole_data_load $last] eq ""}] "chain $in_port does not end on a first stage"
            }
        }
    }

    # Chains of the tiles, through the top
    if {$design_name eq "lmm_top"} {
        foreach tile $tiles {
            set index [lsearch $tiles $tile]
            foreach chain {0 1 2 3 4} {
                set top_chain [expr {5 * $index + $chain}]
                set inst [$block findInst $tile]
                set in_ok [expr {[source_port [$inst findITerm "scan_in\[$chain\]"]] eq "scan_in\[$top_chain\]"}]
                set out_ok [expr {[buffered_source [[$block findBTerm "scan_out\[$top_chain\]"] getNet]]
                    eq [$inst findITerm "scan_out\[$chain\]"]}]
                check [expr {$in_ok && $out_ok}] "chain $top_chain runs through $tile chain $chain"
                incr chain_count
            }
        }
    }
    check [expr {$chain_count == $spec_chains}] "$chain_count chains, $spec_chains specified"

    # Every scan flop on a chain, with its enable on scan_en
    set loose {}
    set unenabled {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {![dict exists $chained [$inst getName]]} {
            lappend loose [$inst getName]
        }
        if {[source_port [$inst findITerm SCE]] ne $scan_enable} {
            lappend unenabled [$inst getName]
        }
    }
    check [expr {![llength $loose]}] "[llength $loose] scan flops on no chain [lrange $loose 0 4]"
    check [expr {![llength $unenabled]}] "[llength $unenabled] scan flops without $scan_enable [lrange $unenabled 0 4]"
}

# Pin and supply layers
set high_pins {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set signal [expr {[$port getSigType] ni {POWER GROUND}}]
            if {$signal && [lsearch $layer_order $layer] > [lsearch $layer_order $spec_signal_top]} {
                lappend high_pins [$port getName]
            }
        }
    }
}
check [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $spec_signal_top [lrange $high_pins 0 4]"

if {$failures} {
    puts "check_floorplan: $block_name at $stage FAILED $failures checks"
    exit 1
}
puts "check_floorplan: $block_name at $stage passed"
