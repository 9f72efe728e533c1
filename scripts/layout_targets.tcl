# Layout targets of the final DEF

# Inputs from make
set block_name $::env(BLOCK)
set def $::env(DEF)
set tile_lef $::env(TILE_LEF)
set failures 0
set start [clock seconds]

# Targets of the specification
set spec_utilization [dict get {lmm_tile 0.58 lmm_top 0.52} $block_name]
set spec_aspect 1.6
set spec_tile_channel 25.0
set wide_line 5.0
set wide_spacing 5.0
set parallel_run 50.0
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

proc say {text} {
    puts "layout_targets: $text"
    flush stdout
}

proc check {ok text} {
    global failures
    if {$ok} {
        say "pass  $text"
    } else {
        say "FAIL  $text"
        incr failures
    }
}

proc give_up {text} {
    say "FAIL, $text"
    exit 1
}

# Design
set kit [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
set lefs [list [file join $kit sg13g2_tech.lef] [file join $kit sg13g2_stdcell.lef] \
    [file join $kit RM_IHPSG13_1P_256x48_c2_bm_bist.lef]]
if {$block_name eq "lmm_top"} {
    lappend lefs $tile_lef
}
foreach path [concat $lefs [list $def]] {
    if {![file isfile $path]} {
        give_up "missing file $path"
    }
}
say "$block_name from $def"
foreach path $lefs {
    read_lef $path
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $block_name} {
    give_up "$def does not hold $block_name"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# Fill cells are left out. The top counts its cells and SRAMs over the core
# less the tiles. As after placement, the final figure may lie up to 10
# points above the starting utilization.
set cell_area 0.0
set macro_area 0.0
set tile_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "lmm_tile"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {$cell_count == 0} {
    give_up "$def holds no cells"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / ($core_area - $tile_area)}]
check [expr {$used >= $spec_utilization - 0.01 && $used <= $spec_utilization + 0.10}] \
    [format "utilization %.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of SRAMs), starting target %.0f%%" \
        [expr {100 * $used}] $cell_count $cell_area $macro_area [expr {100 * $spec_utilization}]]

# Outline and channels of the top
set die_width [um [$die dx]]
set die_height [um [$die dy]]
say [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
if {$block_name eq "lmm_top"} {
    set ratio [expr {$die_width / $die_height}]
    check [expr {abs($ratio - $spec_aspect) <= 0.01 * $spec_aspect}] \
        [format "outline %.4f:1, within 1%% of %.1f:1" $ratio $spec_aspect]

    # Measure each channel from the tile below, south to north
    set previous ""
    foreach name $tiles {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            give_up "no tile instance $name"
        }
        set box [$inst getBBox]
        if {$previous ne ""} {
            set channel [um [expr {[$box yMin] - [$previous yMax]}]]
            set overlap [expr {min([$box xMax], [$previous xMax]) - max([$box xMin], [$previous xMin])}]
            check [expr {$channel > 0 && $channel <= $spec_tile_channel && $overlap > 0}] \
                [format "channel of %.2f um below %s, at most %.0f um" $channel $name $spec_tile_channel]
        }
        set previous $box
    }
}

# TopMetal2 shapes: special wires, routed wires, ports and cell geometry
proc layer_boxes {layer_name} {
    set block [ord::get_db_block]
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                }
            }
        }
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$port getName]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set transform [$inst getTransform]
        set master [$inst getMaster]
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach box $shapes {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
            set rect [odb::Rect]
            $box getBox $rect
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
        }
    }
    return $boxes
}

# Spacing of wide TopMetal2 lines
# Where one of two lines is wider than 5 um and they run side by side for over
# 50 um, they must be 5 um apart. Shapes that touch or overlap form one line
# and are not compared.
if {$block_name eq "lmm_top"} {
    set boxes [layer_boxes TopMetal2]
    set widest 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set widest [expr {max($widest, [um [expr {min($x1 - $x0, $y1 - $y0)}]])}]
    }
    say [format "%d TopMetal2 shapes, the widest %.2f um" [llength $boxes] $widest]
    check [expr {[llength $boxes] > 0}] "TopMetal2 shapes found"
    set wide [expr {round($wide_line * $dbu)}]
    set space [expr {round($wide_spacing * $dbu)}]
    set run [expr {round($parallel_run * $dbu)}]
    set pairs 0
    set tightest ""
    set faults {}
    set count [llength $boxes]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1 aname
        set awidth [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $boxes $second] bx0 by0 bx1 by1 bname
            if {$awidth <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x <= 0 && $gap_y <= 0} continue
            if {$gap_x > 0 && $gap_y > 0} continue
            if {$gap_x > 0} {
                set gap $gap_x
                set side [expr {min($ay1, $by1) - max($ay0, $by0)}]
            } else {
                set gap $gap_y
                set side [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            }
            if {$side <= $run} continue
            incr pairs
            if {$tightest eq "" || $gap < $tightest} {
                set tightest $gap
            }
            if {$gap < $space} {
                lappend faults [format "%s and %s %.2f um apart over %.1f um at (%.1f, %.1f)" \
                    $aname $bname [um $gap] [um $side] [um $ax0] [um $ay0]]
            }
        }
    }
    say "$pairs pairs of TopMetal2 lines with a wide line beside another for over 50 um"
    foreach fault [lrange $faults 0 9] {
        say "too close: $fault"
    }
    set closest [expr {$tightest eq "" ? "none" : [format "%.2f um" [um $tightest]]}]
    check [expr {![llength $faults]}] "[llength $faults] wide TopMetal2 pairs closer than 5 um (closest $closest)"
}

# Verdict
set elapsed [expr {[clock seconds] - $start}]
if {$failures} {
    say "FAIL, $failures checks failed on $block_name, in $elapsed s"
    exit 1
}
say "PASS on $block_name, in $elapsed s"
exit 0
