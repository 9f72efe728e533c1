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

# Pins
# Streams enter on the west edge, results leave on the east edge. The clock,
# reset and APB enter on the north edge above the feeder column, scan and
# test ports above the census band and SRAM column.
set height [lindex $die 3]
set width [lindex $die 2]
place_pin -pin_name clk -layer $north_pin_layer -pin_size {0.20 0.80} \
    -location [list [snap [expr {$feeder_left + $feeder_width / 2}] 0.48] $height]
set_io_pin_constraint -pin_names [port_names {strip_*}] -region left:[expr {0.10 * $height}]-[expr {0.45 * $height}]
set_io_pin_constraint -pin_names [port_names {patch_*}] -region left:[expr {0.55 * $height}]-[expr {0.90 * $height}]
set_io_pin_constraint -pin_names [port_names {result_*}] -region right:[expr {0.30 * $height}]-[expr {0.70 * $height}]
set_io_pin_constraint -pin_names [port_names {rst_n pclk presetn apb_* irq}] -region top:$feeder_left-$tile_left
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region top:$core_left-$feeder_left
place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer -min_distance 1 -corner_avoidance 30
