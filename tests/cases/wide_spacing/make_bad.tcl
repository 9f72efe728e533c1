# Top with a Metal4 wire 0.22 um beside a tile's wide Metal4
#
# Adds a net whose one Metal4 wire runs 2 um along the right edge of the
# first supply strap of a tile (a wide Metal4 box 2 um wide and at least
# 3 um long), 0.22 um from it, where the kit's rule asks 0.24 um.

read_db $::env(DB)
source flow/grade_150/wide_spacing.tcl

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal4]
set wide ""
foreach box [wide_block_boxes $block Metal4 390] {
    lassign $box x1 y1 x2 y2
    if {[string match u_tile* [lindex $box 4]] && $x2 - $x1 == 2000 && $y2 - $y1 >= 3000} {
        set wide $box
        break
    }
}
if {$wide eq ""} {
    error "make_bad: no tile strap on Metal4"
}
lassign $wide x1 y1 x2 y2 owner
set half [expr {[$layer getWidth] / 2}]
set x [expr {$x2 + 220 + $half}]
set y [expr {($y1 + $y2) / 2}]
set net [odb::dbNet_create $block wide_spacing_bad]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {$y - 1000}]
$encoder addPoint $x [expr {$y + 1000}]
$encoder end
puts "make_bad: Metal4 wire of wide_spacing_bad at x [expr {$x - $half}] nm, 220 nm right of $owner's box [lrange $wide 0 3]"
write_db $::env(OUT)
