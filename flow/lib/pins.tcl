# Edge pins of a block

# Pin shapes that start at the west or east edge, with the edge each lies on
proc edge_pin_boxes {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set boxes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin]} {
                    lappend boxes [list $bterm $bpin $box west]
                } elseif {[$box xMax] == [$die xMax]} {
                    lappend boxes [list $bterm $bpin $box east]
                }
            }
        }
    }
    return $boxes
}

# Give a pin one shape from x1 to x2, in database units, with its status
proc set_pin_span {bterm bpin layer x1 y1 x2 y2} {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new [odb::dbBPin_create $bterm]
    odb::dbBox_create $new $layer $x1 $y1 $x2 $y2
    $new setPlacementStatus $status
    return $new
}

# Lengthen the edge pins and keep the block's router off their outer ends
# Each pin that starts at the west or east edge gets its length into the
# block. While the block routes, the pin is cut back to its inner part, and
# a router obstruction on the pin's layer holds its outer end, one spacing
# short of the inner part. The block's own wires and vias then join the pin
# well inside, and the level above lands on the outer end clear of the
# block's metal, which the abstract shows as obstructions. Placement sees
# the pins as the floorplan placed them.
proc keep_off_pin_ends {length keepout} {
    global pin_ends
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($length * $dbu)}]
    set depth [expr {round($keepout * $dbu)}]
    if {$reach <= $depth} {
        error "flow: pins of $length um are too short to keep $keepout um of them for the level above"
    }
    set pin_ends {}
    foreach found [edge_pin_boxes] {
        lassign $found bterm bpin box side
        set layer [$box getTechLayer]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$side eq "west"} {
            set x1 [$box xMin]
            set x2 [expr {$x1 + $reach}]
            set_pin_span $bterm $bpin $layer [expr {$x1 + $depth}] $y1 $x2 $y2
            set obstruction [odb::dbObstruction_create $block $layer $x1 $y1 [expr {$x1 + $depth - [$layer getSpacing]}] $y2]
        } else {
            set x2 [$box xMax]
            set x1 [expr {$x2 - $reach}]
            set_pin_span $bterm $bpin $layer $x1 $y1 [expr {$x2 - $depth}] $y2
            set obstruction [odb::dbObstruction_create $block $layer [expr {$x2 - $depth + [$layer getSpacing]}] $y1 $x2 $y2]
        }
        lappend pin_ends [list $bterm $layer $x1 $y1 $x2 $y2 $obstruction]
    }
    puts "flow: [llength $pin_ends] edge pins of $length um keep their outer $keepout um for the level above"
}

# Give the pins their whole length again and take the obstructions off
proc release_pin_ends {} {
    global pin_ends
    foreach end $pin_ends {
        lassign $end bterm layer x1 y1 x2 y2 obstruction
        odb::dbObstruction_destroy $obstruction
        set_pin_span $bterm [lindex [$bterm getBPins] 0] $layer $x1 $y1 $x2 $y2
    }
    puts "flow: [llength $pin_ends] edge pins have their whole length again"
    set pin_ends {}
}
