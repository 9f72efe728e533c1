# lmm_tile floorplan

# Outline
# The tile's height follows from the top's stack and its width from the
# cell area at the planned utilization, scan flops included.
lassign [site_size CoreSite] site_width row_height
set area [cell_area]
lassign [tile_outline $area $row_height $site_width] width height
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
puts [format "floorplan: tile of %.2f x %.2f um for %.0f um2 of cells, %.1f%% used" \
    $width $height $area [expr {100 * $area / ($width * $height)}]]

# Tracks
make_cell_tracks

# Routing layers
set_routing_layers -signal $signal_layers

# Clock pin in the middle of the west edge, where the top's tree arrives
set pin_size {0.80 0.20}
place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {$height / 2}]] \
    -pin_size $pin_size

# Inputs on the west edge, map codes below the clock and patch codes above
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names [port_names {map_*}] \
    -region left:[expr {0.1 * $height}]-[expr {$middle - 10}]
set_io_pin_constraint -pin_names [port_names {patch_*}] \
    -region left:[expr {$middle + 10}]-[expr {0.9 * $height}]
set_io_pin_constraint -pin_names [port_names {stall rst_n scan_en scan_in*}] \
    -region left:[expr {$middle - 10}]-[expr {$middle + 10}]

# Costs and scan outputs on the east edge
set_io_pin_constraint -direction output -region right:*
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 1 -corner_avoidance 5
