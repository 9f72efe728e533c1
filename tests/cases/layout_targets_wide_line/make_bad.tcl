# Top with a wide TopMetal2 line beside another

# Final top
set kit [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
read_lef [file join $kit sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell.lef]
read_lef [file join $kit RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# Find the longest TopMetal2 line, a strap or a side of the ring
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set length [expr {max([$box getDX], [$box getDY])}]
            if {$strap eq "" || $length > [lindex $strap 1]} {
                set strap [list $box $length $net $swire]
            }
        }
    }
}
if {$strap eq ""} {
    error "make_bad: no TopMetal2 strap"
}
lassign $strap box length net swire

# Add an 8 um line, 200 um long, 3 um beside its middle on the same net
if {[$box getDY] > [$box getDX]} {
    set x0 [expr {[$box xMax] + 3 * $dbu}]
    set x1 [expr {$x0 + 8 * $dbu}]
    set y0 [expr {[$box yMin] + ([$box getDY] - 200 * $dbu) / 2}]
    set y1 [expr {$y0 + 200 * $dbu}]
} else {
    set y0 [expr {[$box yMax] + 3 * $dbu}]
    set y1 [expr {$y0 + 8 * $dbu}]
    set x0 [expr {[$box xMin] + ([$box getDX] - 200 * $dbu) / 2}]
    set x1 [expr {$x0 + 200 * $dbu}]
}
odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 STRIPE
puts [format "make_bad: 8 um TopMetal2 line added 3 um beside the longest line of %s, at (%.1f, %.1f) um" \
    [$net getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
write_def $::env(OUT)
