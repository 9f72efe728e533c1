# Scan swap and stitching

# Scan twin of a flop, empty for any other cell
proc scan_twin {master} {
    set twins {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }
    if {[dict exists $twins $master]} {
        return [dict get $twins $master]
    }
    return ""
}

# Net of a port, made if the netlist left the port open
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Swap every flop for its scan twin, with the scan enable on the given port
# The instance keeps its name, so that the netlist still pairs with the RTL.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue

        # Note the flop's connections, then put the twin in its place
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: swapped $count flops"
    return $count
}

# Clock port that reaches a cell's clock pin through buffers and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Scan flops of one clock port, as {name x y} in um
proc scan_flops {clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL"} continue
        if {[clock_source [$inst findITerm CLK]] ne $clock} continue
        set box [$inst getBBox]
        lappend flops [list [$inst getName] \
            [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
    return $flops
}

# Flop that a flop's output feeds alone, at its data pin, else empty
# Such pairs (synchronizer stages, plain shift registers) stay next to each
# other in a chain, so that a first stage feeds only its second. Buffers
# that placement put between them count as wire.
proc sole_successor {name} {
    set block [ord::get_db_block]
    set loads {}
    set nets [list [[[$block findInst $name] findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set cell [$pin getInst]
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            } else {
                lappend loads $pin
            }
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
        return ""
    }
    return [[$load getInst] getName]
}

# Order flops along a snake of strips, each strip wide, across the outline
# Strips run north-south and follow each other west to east.
proc snake_order {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set column [expr {int(floor($x / $strip))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $name]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Order flops band by band, south to north, each band on a snake
# The bands hold equal numbers of flops, one band a chain.
proc band_order {flops count strip} {
    set sorted [lsort -real -index 2 $flops]
    set order {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * [llength $sorted] / $count}]
        set last [expr {($band + 1) * [llength $sorted] / $count - 1}]
        lappend order {*}[snake_order [lrange $sorted $first $last] $strip]
    }
    return $order
}

# Group a flop order into runs that must not be split
proc scan_runs {order} {
    set member {}
    foreach name $order {
        dict set member $name 1
    }
    set successor {}
    set follows {}
    foreach name $order {
        set next [sole_successor $name]
        if {$next ne "" && [dict exists $member $next] && ![dict exists $follows $next]} {
            dict set successor $name $next
            dict set follows $next $name
        }
    }
    # Start runs at flops that follow no other, then break any ring
    set runs {}
    set placed {}
    foreach pass {heads rings} {
        foreach name $order {
            if {[dict exists $placed $name]} continue
            if {$pass eq "heads" && [dict exists $follows $name]} continue
            set run {}
            while {![dict exists $placed $name]} {
                lappend run $name
                dict set placed $name 1
                if {![dict exists $successor $name]} break
                set name [dict get $successor $name]
            }
            lappend runs $run
        }
    }
    return $runs
}

# Cut runs into a given number of chains of nearly equal length
proc cut_chains {runs count} {
    set total 0
    foreach run $runs {
        incr total [llength $run]
    }
    set chains {}
    set chain {}
    set done 0
    set index 1
    foreach run $runs {
        if {[llength $chain] && $done + [llength $run] / 2.0 > $total * $index / double($count)
            && $index < $count} {
            lappend chains $chain
            set chain {}
            incr index
        }
        lappend chain {*}$run
        incr done [llength $run]
    }
    lappend chains $chain
    return $chains
}

# Drop the constant that the RTL drives on a scan output
proc free_scan_output {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    set cells {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend cells [$pin getInst]
        }
    }
    $port disconnect
    foreach cell $cells {
        remove_unloaded $cell
    }
}

# Remove a cell whose outputs drive nothing, and then its own drivers alike
proc remove_unloaded {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isOutputSignal]} {
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    return
                }
            }
            if {[llength [$net getBTerms]]} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                remove_unloaded [$pin getInst]
            }
        }
    }
}

# Stitch one chain from a scan input port through the flops to a scan output port
proc stitch_chain {in_port out_port names} {
    set block [ord::get_db_block]
    set previous [port_net $in_port]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan]
            $q connect $previous
        }
    }
    free_scan_output $out_port
    [$block findBTerm $out_port] connect $previous
}

# Stitch the flops of one clock into chains by location
# ports: {scan_in scan_out} pairs, one a chain; layout: bands (one a chain,
# south to north, each west to east) or a snake over the whole core;
# strip: width of the snake's strips in um
proc scan_stitch {clock ports layout strip} {
    set flops [scan_flops $clock]
    if {$layout eq "bands"} {
        set order [band_order $flops [llength $ports] $strip]
    } else {
        set order [snake_order $flops $strip]
    }
    set chains [cut_chains [scan_runs $order] [llength $ports]]
    foreach chain $chains pair $ports {
        lassign $pair in_port out_port
        stitch_chain $in_port $out_port $chain
        puts "scan: chain $in_port to $out_port on $clock holds [llength $chain] flops"
    }
    return $chains
}
