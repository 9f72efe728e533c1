# Frozen pins of the 150 MHz grade

# Place every signal pin as a list gives it
# Each entry is {name layer x1 y1 x2 y2 status} in database units. A signal
# pin that the list leaves out, or a listed pin that the block lacks, stops
# the floorplan.
proc place_frozen_pins {pins} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set listed {}
    foreach entry $pins {
        lassign $entry name layer_name x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: the frozen pin $name is not a port of the block"
        }
        if {![dict exists $listed $name]} {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            dict set listed $name 1
        }
        set layer [$tech findLayer $layer_name]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        # Set a FIXED pin LOCKED, the database's name for it
        $bpin setPlacementStatus [string map {FIXED LOCKED} $status]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} {
            error "floorplan: port [$bterm getName] has no frozen pin"
        }
    }
    puts "floorplan: [dict size $listed] pins placed as release 1.3.1 placed them"
}
