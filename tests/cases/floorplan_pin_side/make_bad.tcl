# Tile with a cost output on the west edge

# Placed tile
set kit [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
read_lef [file join $kit sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell.lef]
read_def $::env(DEF)

# Move cost_valid to the west edge, beside the clock
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm cost_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
set y [expr {[[$block getDieArea] yCenter] + 20 * $height}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]
puts "make_bad: cost_valid moved to the west edge"
write_def $::env(OUT)
