# lmm_top_150 clock tree

# scan_en's tree
# Case analysis holds scan_en in the flow's modes, so no path of it is
# timed while the layout is made, and placement and repair left it behind
# chains of up to 45 small buffers: in R15 its switch reached the tiles'
# clock gates 2.9 ns late in the shift mode at the slow corner. Its buffers
# go, and a tree is built in their place: the loads in clusters of at most
# eight by location, each under a buffer, and those buffers clustered
# again, up to the port. Rebuilding the port's net by design-rule repair
# instead gave chains of sg13g2_buf_1 along the long wires, 4.1 ns late.
proc scan_enable_buffers {} {
    set block [ord::get_db_block]
    set nets [list [$block findNet scan_en]]
    set buffers {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $buffers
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

# Loads of scan_en's net as {x y pin}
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

set tree_buffers [scan_enable_buffers]
if {![llength $tree_buffers]} {
    error "flow: scan_en drives no buffer, so its tree was not found"
}
puts "flow: [llength $tree_buffers] buffers of scan_en's tree removed"
remove_buffers {*}$tree_buffers

# Levels of the new tree, leaves first
set level 0
foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} {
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
detailed_placement

# Trees from clk and pclk on the north edge
# The core tree runs down the feeder column to the SRAM channels, the census
# band, each tile's clock pin and the east band, within 2.5 ns to the tile
# pins. Leaves drive at most 8 pins, the kit's fanout limit.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.2
