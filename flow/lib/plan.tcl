# Floorplan plan of both levels

# Targets of the specification
set tile_utilization 0.58
set top_utilization 0.52
set top_aspect 1.6
set ring_margin 20.0
set tile_channel 25.0
set tile_count 4

# Regions of the top, west to east
set census_band 300.0
set sram_column 640.0
set east_band 120.0

# Area of the top's own cells, scan flops included
# The tile's height follows from the top's core, which needs this figure
# before the top is laid out. It is the top's first synthesis, rounded; the
# top's floorplan fails once its cells move 15% away from it.
set top_cell_area 560000.0

# SRAM column: five pairs that face an 80 um channel, backs 10 um apart
set sram_width 596.48
set sram_height 118.78
set sram_pairs 5
set sram_channel 80.0
set sram_backs 10.0

# Snap a length in um down to a pitch
proc snap {length pitch} {
    expr {floor($length / $pitch + 1e-6) * $pitch}
}

# Core of the top, {width height} in um, for a die of the planned aspect
# core area = tiles + (top cells + SRAMs) / utilization, and the die adds the
# ring margin on each side: (width + 2m) = aspect (height + 2m).
proc top_core {tile_footprint top_cells} {
    global tile_count top_utilization top_aspect ring_margin sram_width sram_height sram_pairs
    set srams [expr {2 * $sram_pairs * $sram_width * $sram_height}]
    set area [expr {$tile_count * $tile_footprint + ($top_cells + $srams) / $top_utilization}]
    set extra [expr {2 * $ring_margin * ($top_aspect - 1)}]
    set height [expr {(-$extra + sqrt($extra * $extra + 4 * $top_aspect * $area)) / (2 * $top_aspect)}]
    set width [expr {$area / $height}]
    return [list $width $height]
}

# Tile outline, {width height} in um, from its cell area
# The four tiles and their three channels span the top's core height.
proc tile_outline {tile_cells row_height site_width} {
    global tile_utilization top_cell_area tile_count tile_channel
    set footprint [expr {$tile_cells / $tile_utilization}]
    lassign [top_core $footprint $top_cell_area] core_width core_height
    set height [snap [expr {($core_height - ($tile_count - 1) * $tile_channel) / $tile_count}] $row_height]
    set width [expr {ceil($footprint / $height / $site_width) * $site_width}]
    return [list $width $height]
}
