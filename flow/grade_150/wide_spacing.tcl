# Spacing of the top's wires from the tiles' wide metal
#
# The kit's rule M4.e asks 0.24 um between Metal4 lines where one of them
# is wider than 0.39 um and they run side by side for more than 1.0 um;
# the plain rule M4.b asks 0.21 um. The router reads a tile's Metal4 from
# its abstract as obstructions and keeps only the plain spacing from them,
# so a top wire may pass a tile's 2 um supply strap at 0.21 um: run R23's
# top had one such wire (net19177, at x 1236.25 um beside tile 1's strap
# at 1236.04 um). These procedures find every top wire that comes closer
# than the wide spacing to a wide obstruction of a block, and mend them:
# a thin obstruction of the top along the block's edge moves the wire out
# by the difference, and the wire is routed again.
#
# An obstruction or pin box of a block's abstract is taken as wide when both its sides
# are over the rule's width. The abstract's boxes cut a shape into pieces,
# and merge near shapes, so the list is wider than the rule's (in R23's
# top: 30 pairs, where the kit's deck marked one); a wire that keeps the
# wide spacing from every listed box keeps it from the real shapes too.

# A master's box in the top's coordinates, by its instance's orientation
# and origin
proc block_box_in_top {inst x1 y1 x2 y2} {
    lassign [$inst getOrigin] ox oy
    switch [$inst getOrient] {
        R0   {return [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]}
        MX   {return [list [expr {$ox + $x1}] [expr {$oy - $y2}] [expr {$ox + $x2}] [expr {$oy - $y1}]]}
        MY   {return [list [expr {$ox - $x2}] [expr {$oy + $y1}] [expr {$ox - $x1}] [expr {$oy + $y2}]]}
        R180 {return [list [expr {$ox - $x2}] [expr {$oy - $y2}] [expr {$ox - $x1}] [expr {$oy - $y1}]]}
        default {error "flow: [$inst getName] has the orientation [$inst getOrient], which the spacing check does not read"}
    }
}

# Wide obstruction and pin boxes of every placed block on a layer, in the top's
# coordinates, each with its instance's name
proc wide_block_boxes {block layer_name min_width} {
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
                continue
            }
            if {min([$shape getDX], [$shape getDY]) <= $min_width} {
                continue
            }
            lappend boxes [concat [block_box_in_top $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                [list [$inst getName]]]
        }
    }
    return $boxes
}

# The boxes of one wire shape on a layer: the segment itself, or a via's
# boxes on the layer
proc wire_shape_boxes {shape layer_name} {
    if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] ne $layer_name} {
            return {}
        }
        return [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

# Each pair of a top wire's box and a wide block box closer than the
# spacing with a parallel run over the given length, as
# {net wire_box wide_box side}, where side is the wide box's edge that
# faces the wire (left, right, bottom, top). Distances in database units.
proc wide_spacing_misses {block layer_name space run min_width} {
    set wide [wide_block_boxes $block $layer_name $min_width]
    if {![llength $wide]} {
        error "flow: no wide $layer_name obstruction of a block, so the spacing check would judge nothing"
    }
    # Wide boxes by columns of 20 um, each with the boxes that reach it
    set column 20000
    foreach box $wide {
        lassign $box x1 y1 x2 y2
        for {set k [expr {($x1 - $space) / $column}]} {$k <= ($x2 + $space) / $column} {incr k} {
            lappend columns($k) $box
        }
    }
    set misses {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            foreach box [wire_shape_boxes $shape $layer_name] {
                lassign $box sx1 sy1 sx2 sy2
                for {set k [expr {$sx1 / $column}]} {$k <= $sx2 / $column} {incr k} {
                    if {![info exists columns($k)]} {
                        continue
                    }
                    foreach other $columns($k) {
                        lassign $other wx1 wy1 wx2 wy2
                        set dx [expr {max($sx1 - $wx2, $wx1 - $sx2)}]
                        set dy [expr {max($sy1 - $wy2, $wy1 - $sy2)}]
                        set run_y [expr {min($sy2, $wy2) - max($sy1, $wy1)}]
                        set run_x [expr {min($sx2, $wx2) - max($sx1, $wx1)}]
                        if {$dx >= 0 && $dx < $space && $run_y > $run} {
                            lappend misses [list [$net getName] $box $other [expr {$sx1 >= $wx2 ? "right" : "left"}]]
                        } elseif {$dy >= 0 && $dy < $space && $run_x > $run} {
                            lappend misses [list [$net getName] $box $other [expr {$sy1 >= $wy2 ? "top" : "bottom"}]]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $misses]
}

# Mend each miss: an obstruction of the top along the wide box's facing
# edge, as wide as the two spacings differ plus one step of margin and as
# long as the box plus the run at each end, and the net's wire destroyed,
# so that the router takes it again at the plain spacing from the
# obstruction. Runs between global_route -start_incremental and
# -end_incremental. Returns the nets.
proc mend_wide_spacing {block layer_name space run min_width} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set band [expr {$space - [$layer getSpacing] + 10}]
    set nets {}
    set bands {}
    foreach miss [wide_spacing_misses $block $layer_name $space $run $min_width] {
        lassign $miss name box wide side
        lassign $wide wx1 wy1 wx2 wy2
        switch $side {
            right  {set rect [list $wx2 [expr {$wy1 - $run}] [expr {$wx2 + $band}] [expr {$wy2 + $run}]]}
            left   {set rect [list [expr {$wx1 - $band}] [expr {$wy1 - $run}] $wx1 [expr {$wy2 + $run}]]}
            top    {set rect [list [expr {$wx1 - $run}] $wy2 [expr {$wx2 + $run}] [expr {$wy2 + $band}]]}
            bottom {set rect [list [expr {$wx1 - $run}] [expr {$wy1 - $band}] [expr {$wx2 + $run}] $wy1]}
        }
        if {$rect ni $bands} {
            lappend bands $rect
            odb::dbObstruction_create $block $layer {*}$rect
        }
        puts "flow: $name passes $layer_name of [lindex $wide 4] at [expr {$side in {left right} ? [lindex $box 0] : [lindex $box 1]}], closer than $space: obstruction $rect"
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    foreach name $nets {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "flow: [llength $nets] nets taken off for the wide spacing of $layer_name, [llength $bands] obstructions"
    return $nets
}
