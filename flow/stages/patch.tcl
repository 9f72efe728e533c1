# Patch stage: a functional patch on a routed database
source flow/lib/flow.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(START_DB)
read_timing
set db [ord::get_db]
set db_block [ord::get_db_block]
set patch_report [file join $report_dir patch.rpt]
set report [open $patch_report w]

# Objects by name
# The database keeps the brackets of an escaped name escaped.
proc find_inst {name} {
    global db_block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$db_block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "flow: no instance $name in the start database"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "flow: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "flow: [$inst getName]/$pin is not connected"
    }
    return $net
}

# An input port reaches the logic through its buffer
proc port_logic_net {name} {
    global db_block
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flow: no port $name"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "flow: port $name does not drive one buffer"
    }
    return [pin_net [[lindex $loads 0] getInst] X]
}

proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

# Start database
set start_insts {}
foreach inst [$db_block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
puts "flow: start database with [dict size $start_insts] instances"

# Patch records
set records {}
set stream [open [file join $build_dir patch patch.tsv]]
while {[gets $stream line] >= 0} {
    lappend records [split $line "\t"]
}
close $stream

# Global routes follow the edits from here on
global_route -start_incremental

# Sources of the patch's pins
set new_nets {}
set touched {}
proc source_net {kind name pin} {
    global new_nets touched db_block
    switch $kind {
        net {
            if {![dict exists $new_nets $name]} {
                set net [odb::dbNet_create $db_block $name]
                $net setSigType SIGNAL
                dict set new_nets $name $net
            }
            return [dict get $new_nets $name]
        }
        register {
            set net [pin_net [find_inst $name] $pin]
        }
        port {
            set net [port_logic_net $name]
        }
        default {
            error "flow: patch source $kind not understood"
        }
    }
    dict set touched [$net getName] 1
    return $net
}

# New cells and their pins
set new_insts {}
foreach record $records {
    lassign $record type name field ref_kind ref_name ref_pin
    switch $type {
        cell {
            set master [$db findMaster $field]
            if {$master eq "NULL"} {
                error "flow: no cell $field"
            }
            dict set new_insts $name [odb::dbInst_create $db_block $master $name]
        }
        pin {
            set iterm [[dict get $new_insts $name] findITerm $field]
            $iterm connect [source_net $ref_kind $ref_name $ref_pin]
        }
    }
}
puts "flow: [dict size $new_insts] cells added"
puts $report "added [dict size $new_insts] cells"

# Endpoints moved onto the patch's nets
set old_nets {}
foreach record $records {
    lassign $record type name field ref_kind ref_name ref_pin
    if {$type ne "endpoint"} {
        continue
    }
    set iterm [[find_inst $name] findITerm $field]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $ref_kind $ref_name $ref_pin]
    lappend old_nets $old
    dict set touched [$old getName] 1
    puts $report "endpoint $name/$field from [$old getName] to [[$iterm getNet] getName]"
}

# Sweep the cones that nothing reads any more
set removed {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTerms] ne ""} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_load $iterm]} {
            incr loads
        }
    }
    if {$loads || $driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
            lappend pending $input_net
            dict set touched [$input_net getName] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lappend removed "[$inst getName] $master"
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "flow: [llength $removed] cells removed"
puts $report "removed [llength $removed] cells"
foreach entry $removed {
    puts $report "removed $entry"
}

# Start places of the new cells
# Each goes to the mean of the cells that it connects, with the new ones
# taken from the round before, starting at the mean of all the cells that
# the patch reads.
set dbu [$db_block getDbUnitsPerMicron]
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
dict for {name net} $touched {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $new_insts [$inst getName]]} {
            lassign [$inst getLocation] x y
            set anchor_x [expr {$anchor_x + $x}]
            set anchor_y [expr {$anchor_y + $y}]
            incr anchors
        }
    }
}
if {$anchors == 0} {
    error "flow: the patch reads no placed cell"
}
set position {}
dict for {name inst} $new_insts {
    dict set position $name [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {name inst} $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $new_insts $other_name]} {
                    lassign [dict get $position $other_name] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set position $next
}
dict for {name inst} $new_insts {
    lassign [dict get $position $name] x y
    $inst setOrient R0
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legal places
# Every start cell is locked while the placer legalizes, so that only the
# new cells move; fillers give way and come back after.
proc lock_start_cells {} {
    global db_block start_insts
    foreach inst [$db_block getInsts] {
        if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    global db_block start_insts
    foreach inst [$db_block getInsts] {
        if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $start_insts [$inst getName]]
        }
    }
}
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
remove_fillers
lock_start_cells
detailed_placement
unlock_start_cells

# Fanout of the nets that the patch loads
set fanout_limit 8
dict for {name flag} $touched {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set loads [lsort $loads]
    if {[llength $loads] > $fanout_limit} {
        set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        puts "flow: $name drives [llength $loads] pins, a buffer takes [llength $half]"
        insert_buffer -load_pins [get_pins $half] -buffer_cell sg13g2_buf_4 -buffer_name eco_fanout -net_name eco_fanout
    }
}
lock_start_cells
detailed_placement
unlock_start_cells
filler_placement $fillers
global_connect

# Routes of the touched nets
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $touched $name] || [dict exists $new_nets $name] || [string match eco_* $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $report "rerouted $name"
    }
}
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_patch.rpt]
detailed_route -output_drc [file join $report_dir patch_drc.rpt] -verbose 0

# Antenna repair on the new routes
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {$violations == 0} {
        break
    }
    puts "flow: $violations antenna nets after the patch's routing, repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    lock_start_cells
    detailed_placement
    unlock_start_cells
    filler_placement $fillers
    global_connect
    detailed_route -output_drc [file join $report_dir patch_drc.rpt] -verbose 0
}
check_antennas -report_file [file join $report_dir antenna.rpt]
check_supplies
close $report

report_stage eco
save_stage eco
