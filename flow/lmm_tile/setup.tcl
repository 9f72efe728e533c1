# lmm_tile settings

# Design
set design lmm_tile
set sdc_file constraints/lmm_tile.sdc
set block_views {}

# Routing layers
# Signals stay on Metal1 to Metal4, so that Metal5 carries the grid and the
# top routes over the tile.
set signal_layers Metal2-Metal4
set pin_layer Metal3

# Edge pins
# Each pin that place_pins put on the west or east edge reaches 1.92 um
# into the tile, and the tile's router keeps off its outer 0.96 um, which
# the top's wires land on. With 0.72 um pins the tile's own wire ended or
# turned inside the pin, and the top's router left Metal3 spacing markers
# against it. The clock pin, which straddles the edge, keeps its shape.
set edge_pin_length 1.92
set edge_pin_keepout 0.96

# Placement
set place_density 0.66

# Scan: five chains of clk flops, each a band that runs west to east
set scan_enable scan_en
set scan_chains [list clk [lmap chain {0 1 2 3 4} {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
set scan_layout bands
set scan_strip 20.0

# Antenna diodes beside the gates behind the input ports, which the top's
# wires reach
set edge_loads input_port_loads

# Fill
# The fill step's metal fill also goes into the routed database.
set fill_in_database 1
