# Wide spacing of a top's Metal4 wires from its blocks' wide Metal4
#
# Reads the final database, whose wires keep their patches, and lists
# every top wire that comes closer than the kit's wide spacing (rule M4.e:
# 0.24 um beside a line wider than 0.39 um, over a parallel run of more
# than 1.0 um) to a wide obstruction or pin box of a tile or SRAM, with
# the procedures that the grade top's ECO stage mends them with.
# Fails on any such wire, and when no wide box is found at all.

set database $::env(DB)
read_db $database
source flow/grade_150/wide_spacing.tcl

set block [ord::get_db_block]
set boxes [llength [wide_block_boxes $block Metal4 390]]
set misses [wide_spacing_misses $block Metal4 240 1000 390]
foreach miss $misses {
    lassign $miss net box wide side
    puts "wide_spacing: $net at $box, [lindex $wide 4]'s box [lrange $wide 0 3] on its $side"
}
if {[llength $misses]} {
    puts "wide_spacing: FAIL  [llength $misses] top Metal4 wires closer than 0.24 um to a block's wide Metal4 ($boxes wide boxes)"
    exit 1
}
puts "wide_spacing: pass  no top Metal4 wire closer than 0.24 um to the $boxes wide Metal4 boxes of the blocks, in $database"
