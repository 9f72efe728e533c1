# lmm_top floorplan

# Sizes
lassign [site_size CoreSite] site_width row_height
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_master [[[ord::get_db_block] findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set area [cell_area]

# The tile's height rests on the planned top area, so hold the top to it
if {abs($area - $top_cell_area) > 0.15 * $top_cell_area} {
    error [format "floorplan: the top has %.0f um2 of cells against %.0f planned; set top_cell_area to it and build the tile again" \
        $area $top_cell_area]
}

# Outline
# The core holds the tiles and, at the planned utilization, the top's cells
# and SRAMs; the die adds the ring margin and is 1.6 times as wide as high.
lassign [top_core [expr {$tile_width * $tile_height}] $area] core_width core_height
set margin_x [expr {ceil($ring_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($ring_margin / $row_height) * $row_height}]
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
initialize_floorplan -site CoreSite -die_area $die -core_area $core
lassign $core core_left core_bottom core_right core_top
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um for %.0f um2 of top cells" \
    [lindex $die 2] [lindex $die 3] $core_width $core_height $area]

# Tracks
make_cell_tracks

# Routing layers
set_routing_layers -signal $signal_layers

# Regions, west to east
set sram_left [expr {$core_left + $census_band}]
set feeder_left [expr {$sram_left + $sram_column}]
set east_left [expr {$core_right - $east_band}]
set tile_left [snap [expr {$east_left - $tile_channel - $tile_width}] $site_width]
set feeder_width [expr {$tile_left - $feeder_left}]
puts [format "floorplan: census band %.1f um, SRAM column %.1f um, feeder column %.1f um, tiles %.1f um, east band %.1f um" \
    $census_band $sram_column $feeder_width $tile_width $east_band]
if {$feeder_width < 100} {
    error [format "floorplan: the feeder column is only %.1f um wide" $feeder_width]
}

# Tile stack, south to north, all R0
# Channels take what the core leaves, at most the planned 25 um, in whole
# rows so that every tile starts on a row.
set stack_gap [snap [expr {min($tile_channel, ($core_height - 4 * $tile_height) / 3.0)}] $row_height]
if {$stack_gap < 5} {
    error "floorplan: the tiles leave [format %.1f $stack_gap] um channels"
}
set stack_height [expr {4 * $tile_height + 3 * $stack_gap}]
set stack_bottom [expr {$core_bottom + [snap [expr {($core_height - $stack_height) / 2}] $row_height]}]
foreach tile $tiles {
    set y [expr {$stack_bottom + [lsearch $tiles $tile] * ($tile_height + $stack_gap)}]
    place_macro -macro_name $tile -location [list $tile_left $y] -orientation R0
}
puts [format "floorplan: tiles at x %.2f um with %.2f um channels" $tile_left $stack_gap]

# Channels between the tiles
# Wires to the east band cross the channels and the tiles on Metal5. Logic
# that spreads into a channel lies 0.7 mm from its feeder or east band
# partners, so the channels take repeaters alone.
set tile_right [expr {$tile_left + $tile_width}]
for {set index 1} {$index < [llength $tiles]} {incr index} {
    set channel_bottom [expr {$stack_bottom + $index * ($tile_height + $stack_gap) - $stack_gap}]
    create_blockage -region [list $tile_left $channel_bottom $tile_right [expr {$channel_bottom + $stack_gap}]] \
        -max_density 15
}

# Logic that feeds only the given registers, and the registers
# Walk back from the registers' inputs through logic cells, then drop each
# cell that also drives anything outside the set.
proc register_cones {registers} {
    set members {}
    foreach inst $registers {
        dict set members $inst 1
    }
    set pending $registers
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                if {[dict exists $members $cell] || [[$cell getMaster] isBlock]
                    || [$cell findITerm CLK] ne "NULL"} continue
                dict set members $cell 1
                lappend pending $cell
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {cell -} $members {
            if {[lsearch -exact $registers $cell] >= 0} continue
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                set outside [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {![$load isOutputSignal] && ![dict exists $members [$load getInst]]} {
                        set outside 1
                    }
                }
                if {$outside} {
                    dict unset members $cell
                    set changed 1
                    break
                }
            }
        }
    }
    return [dict keys $members]
}

# Region of cells in boxes given in um
proc make_region {name boxes cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set room [expr {$room + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "floorplan: region %s holds %d cells, %.0f um2, %.0f%% of it" $name [llength $cells] $area \
        [expr {100 * $area / $room}]]
}

# East band
# The minimum unit, the fit unit and the result queue stay between the
# tiles' east edges and the result port. The placer keeps cells outside a
# region out of it, so each region takes registers with the logic that
# feeds them alone.
set east_left [expr {$tile_right + 2.0}]
set east_registers {}
set cost_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[regexp {^u_min\.in_} [$inst getName]]} {
        lappend cost_registers $inst
    } elseif {[regexp {^u_(min|fit|result_queue)\.} [$inst getName]]} {
        lappend east_registers $inst
    }
}

# The minimum unit's input registers load together on tile 0's cost_valid,
# so they stand in a short box at the middle of the stack, which every
# tile's costs and that enable reach from at most half the stack away.
set cost_bottom [snap [expr {$stack_bottom + $stack_height / 2 - 60.0}] $row_height]
set cost_top [expr {$cost_bottom + 120.0}]
make_region cost_inputs [list [list $east_left $cost_bottom $core_right $cost_top]] \
    [register_cones $cost_registers]
make_region east_band [list [list $east_left $core_bottom $core_right $cost_bottom] \
    [list $east_left $cost_top $core_right $core_top]] [register_cones $east_registers]

# SRAM banks by name
proc sram_bank {kind index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::sram_name} continue
        if {[regexp {(map|patch)\D*(\d+)} [$inst getName] -> found number]
            && $found eq $kind && $number == $index} {
            return [$inst getName]
        }
    }
    error "floorplan: no SRAM of $kind bank $index"
}

# SRAM column, pairs south to north
# The lower bank is mirrored (MX) and the upper one is not (R0), so that
# both face the pair's channel with their pins, and backs stand 10 um apart.
set pair_height [expr {2 * $sram_height + $sram_channel}]
set column_height [expr {$sram_pairs * $pair_height + ($sram_pairs - 1) * $sram_backs}]
set sram_x [snap [expr {$sram_left + ($sram_column - $sram_width) / 2}] $site_width]
set column_bottom [snap [expr {$core_bottom + ($core_height - $column_height) / 2}] 0.01]
set pair 0
foreach banks $sram_banks {
    lassign $banks kind lower upper
    set y [expr {$column_bottom + $pair * ($pair_height + $sram_backs)}]
    place_macro -macro_name [sram_bank $kind $lower] -location [list $sram_x $y] -orientation MX
    place_macro -macro_name [sram_bank $kind $upper] -location [list $sram_x [expr {$y + $sram_height + $sram_channel}]] -orientation R0

    # Keep cells out of the gap between the backs of two pairs
    if {$pair > 0} {
        create_blockage -region [list $sram_x [expr {$y - $sram_backs}] [expr {$sram_x + $sram_width}] $y]
    }
    incr pair
}
puts [format "floorplan: SRAM column at x %.2f um from y %.2f um, %.2f um high" $sram_x $column_bottom $column_height]

# Rows around the macros
cut_rows -halo_width_x 2 -halo_width_y 2

# Core reset synchronizer in the middle of the feeder column
# Its output reaches the four tiles' reset pins and every core flop, and
# from the middle the farthest tile pin is half the stack away.
set sync_x [snap [expr {$feeder_left + $feeder_width / 2}] $site_width]
set sync_y [snap [expr {$core_bottom + $core_height / 2}] $row_height]
foreach stage {stage1 stage2} {
    set flop [get_cells -quiet "u_core_reset.u_release.$stage*"]
    if {[llength $flop] != 1} {
        error "floorplan: no single flop u_core_reset.u_release.$stage"
    }
    place_inst -name [get_full_name $flop] -location [list $sync_x $sync_y] -status FIRM
    set flop_width [[[[ord::get_db_block] findInst [get_full_name $flop]] getMaster] getWidth]
    set sync_x [expr {$sync_x + double($flop_width) / $dbu + 2 * $site_width}]
}

# Reset branch to the tiles
# Each tile's reset pin must see the core reset within the tile's input
# budget. The four pins get a buffer of their own beside the synchronizer,
# and the top's own flops a second one, so that the synchronizer drives these
# two alone. Both and their nets are kept from the repairs, which would
# otherwise thread the tiles' pins into the long reset net of the top.
set tile_reset [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins {u_tile*/rst_n}] \
    -location [list $sync_x $sync_y] -buffer_name tile_reset -net_name tile_reset]
set sync_net [get_nets -of_objects [get_pins -of_objects $tile_reset -filter "direction == input"]]
set core_loads {}
foreach pin [get_pins -of_objects $sync_net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $tile_reset]} {
        lappend core_loads $pin
    }
}
set core_reset [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $core_loads \
    -location [list [expr {$sync_x + 14.4}] $sync_y] -buffer_name core_reset -net_name core_reset]
set_dont_touch [list $tile_reset $core_reset]
set_dont_touch [list $sync_net [get_nets -of_objects [get_pins -of_objects $tile_reset -filter "direction == output"]]]

# Pins
# Streams enter on the west edge, results leave on the east edge. The clock,
# reset and APB enter on the north edge above the feeder column, and the
# scan and test ports on the north edge too.
set height [lindex $die 3]
set width [lindex $die 2]
place_pin -pin_name clk -layer $north_pin_layer -pin_size {0.20 0.80} \
    -location [list [snap [expr {$feeder_left + $feeder_width / 2}] 0.48] $height]
set_io_pin_constraint -pin_names [port_names {strip_*}] -region left:[expr {0.10 * $height}]-[expr {0.45 * $height}]
set_io_pin_constraint -pin_names [port_names {patch_*}] -region left:[expr {0.55 * $height}]-[expr {0.90 * $height}]
set_io_pin_constraint -pin_names [port_names {result_*}] -region right:[expr {0.30 * $height}]-[expr {0.70 * $height}]
set_io_pin_constraint -pin_names [port_names {rst_n pclk presetn apb_* irq}] -region top:$feeder_left-$tile_left

# The tiles' chains enter above the feeder column, which leads to the tiles'
# west edges, and leave above the east band, which leads to their east edges.
set tile_chains {}
for {set chain 0} {$chain < 5 * [llength $tiles]} {incr chain} {
    lappend tile_chains $chain
}
set_io_pin_constraint -pin_names [lmap chain $tile_chains {string cat "scan_in\[$chain\]"}] \
    -region top:$feeder_left-$tile_left
set_io_pin_constraint -pin_names [lmap chain $tile_chains {string cat "scan_out\[$chain\]"}] \
    -region top:[expr {$tile_right + 2.0}]-$core_right
set other_scan {}
foreach port [port_names {scan_* test_mode}] {
    if {![regexp {^scan_(?:in|out)\[(\d+)\]$} $port -> chain] || $chain >= [llength $tile_chains]} {
        lappend other_scan $port
    }
}
set_io_pin_constraint -pin_names $other_scan -region top:$core_left-$feeder_left
place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer -min_distance 1 -corner_avoidance 30
