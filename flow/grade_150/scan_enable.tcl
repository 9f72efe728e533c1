# Tree of scan_en in the 150 MHz grade

# Loads of scan_en behind its buffers and inverter pairs
# Case analysis holds scan_en in the flow's modes, so no path of it is
# timed while the layout is made, and timing-driven placement leaves it
# behind chains of small buffers and inverter pairs. The walk follows the
# port's net through every buffer and inverter, and returns the cells that
# it passed and the input pins that it reached, each with the number of
# inverters on its way.
proc scan_enable_cone {} {
    set block [ord::get_db_block]
    set nets [list [list [$block findNet scan_en] 0]]
    set repeaters {}
    set loads {}
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
                    lappend repeaters $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
                        }
                    }
                } else {
                    lappend loads [list $iterm $inversions]
                }
            }
        }
        set nets $next
    }
    return [list $repeaters $loads]
}

# Split loads, each {x y pin}, into clusters of at most eight, halving
# along the longer side
proc cluster_loads {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]]] [cluster_loads [lrange $sorted $half end]]]
}

# Loads of scan_en's own net as {x y pin}
proc scan_enable_loads {} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet scan_en] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $loads
}

# Build scan_en's tree
# Every load moves onto the port's net and the old repeaters go. The loads
# are then clustered by location, eight at most under a buffer, and those
# buffers clustered again up to the port, with the cells that levels names
# from the leaves up. A load behind an
# odd number of inverters takes the complement, which no scan enable pin
# may, so it stops the stage.
proc build_scan_enable_tree {levels} {
    set block [ord::get_db_block]
    set port_net [$block findNet scan_en]
    lassign [scan_enable_cone] repeaters loads
    foreach entry $loads {
        lassign $entry iterm inversions
        if {$inversions % 2} {
            error "flow: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en through $inversions inverters"
        }
    }
    foreach entry $loads {
        set iterm [lindex $entry 0]
        if {[$iterm getNet] ne $port_net} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
    foreach inst $repeaters {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
    }
    puts "flow: [llength $repeaters] buffers and inverters of scan_en removed, [llength $loads] loads on the port's net"

    # Levels of the new tree, leaves first
    set level 0
    foreach cell $levels {
        set loads [scan_enable_loads]
        if {[llength $loads] <= 8} {
            break
        }
        set clusters [cluster_loads $loads]
        foreach cluster $clusters {
            insert_buffer -load_pins [get_pins [lmap load $cluster {lindex $load 2}]] -buffer_cell $cell \
                -buffer_name scan_enable_tree_$level -net_name scan_enable_tree_$level
        }
        puts "flow: scan_en tree level $level, [llength $clusters] $cell for [llength $loads] loads"
        incr level
    }
    if {[llength [scan_enable_loads]] > 8} {
        error "flow: scan_en still drives [llength [scan_enable_loads]] loads"
    }
    # Keep the buffers from resizing and removal; their nets stay open to
    # the antenna diodes that later stages add
    set tree [get_cells scan_enable_tree_*]
    set_dont_touch $tree
    puts "flow: scan_en tree of [llength $tree] buffers kept out of later repairs"
    detailed_placement
}
