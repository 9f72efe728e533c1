# lmm_top settings

# Design
set design lmm_top
set sdc_file constraints/lmm_top.sdc
set tile_views $::env(TILE_VIEWS)
set block_views [list [dict create \
    lef [file join $tile_views lmm_tile.lef] \
    gds [file join $tile_views lmm_tile.gds] \
    slow [file join $tile_views lmm_tile_slow.lib] \
    typ [file join $tile_views lmm_tile_typ.lib] \
    fast [file join $tile_views lmm_tile_fast.lib]]]

# Routing layers
# Signals run up to Metal5, over the tiles too; TopMetal1 and TopMetal2
# carry the grid.
set signal_layers Metal2-Metal5
set edge_pin_layer Metal3
set north_pin_layer Metal4

# Macros
# Tiles south to north, and the SRAM banks as (lower, upper) pairs south to
# north: map pair 0, map pair 1, the patch pair, map pair 2, map pair 3
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set sram_banks {
    {map 0 1} {map 2 3} {patch 0 1} {map 4 5} {map 6 7}
}

# Placement
set place_density 0.60

# Scan: chains 20 to 30 on clk and 31 on pclk, each a run of the snake;
# chains 0 to 19 run through the tiles
set scan_enable scan_en
set scan_chains [list \
    clk [lmap chain {20 21 22 23 24 25 26 27 28 29 30} {list "scan_in\[$chain\]" "scan_out\[$chain\]"}] \
    pclk [list {scan_in[31] scan_out[31]}]]
set scan_layout snake
set scan_strip 40.0

# Antenna diodes beside the gates that the tiles' outputs drive
set edge_loads {block_output_loads lmm_tile}

# Fill
# The top's 1.18 million fill shapes stay in its GDS alone. In the routed
# database they changed no figure of sign-off, whose extraction leaves
# floating fill out, and its routing check of run S4, which read them from
# the DEF, had not ended after an hour, against ten minutes in run S2.
set fill_in_database 0
