# Scan enable timing in the shift mode

set failures 0
set start [clock seconds]

# Progress and verdicts
proc say {text} {
    puts "scan_enable: $text"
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

# Inputs from make: one corner a session
foreach name {CORNER LIBERTY TOP_NETLIST TOP_SPEF TOP_DEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corner $::env(CORNER)
set liberty_files $::env(LIBERTY)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set top_def $::env(TOP_DEF)
set sdc_files $::env(SDC)
set mode shift
set port_name scan_en
set clock_names {clk pclk}

# Inputs that must exist
foreach path [concat $liberty_files [list $top_netlist $top_spef $top_def] $sdc_files] {
    if {![file isfile $path]} {
        give_up "missing file $path"
    }
}
say "corner $corner, mode $mode, top $top_netlist"
say "parasitics $top_spef"
say "constraints [join $sdc_files {, then }]"

# Design
# The tiles are read as their timing views, as sign-off reads them. Their
# scan_en pins carry no timing check, and the flat check times scan_en
# inside each tile.
foreach path $liberty_files {
    read_liberty $path
}
read_verilog $top_netlist
link_design lmm_top
read_spef $top_spef

# Drivers without parasitics, or with some loads without them, as the
# timer lists them
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed {unannotated {} partial {}}
set counts {}
set group ""
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
        set group unannotated
        dict set counts $group $number
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
        set group partial
        dict set counts $group $number
    } elseif {$group ne "" && [regexp {^ (\S+)$} $line -> driver]} {
        dict lappend listed $group $driver
    } else {
        give_up "unparsed line of the parasitic annotation report: $line"
    }
}
foreach group {unannotated partial} {
    if {![dict exists $counts $group] || [dict get $counts $group] != [llength [dict get $listed $group]]} {
        give_up "the parasitic annotation report gives no count of $group drivers, or a count that its list does not match"
    }
}
set nets [llength [get_nets *]]
say "[llength [dict get $listed unannotated]] of $nets nets without parasitics, [llength [dict get $listed partial]] with some loads without them"

# Net, driver and loads of each listed driver
proc driver_net {driver} {
    set port [get_ports -quiet $driver]
    if {[llength $port] == 1} {
        return [list [get_nets -of_objects $port] "input port $driver"]
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] != 1} {
        give_up "the parasitic annotation report names $driver, which is no port or pin"
    }
    return [list [get_nets -of_objects $pin] "$driver of [get_property [get_cells -of_objects $pin] ref_name]"]
}

proc net_loads {net} {
    return [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

set bare {}
foreach group {unannotated partial} {
    foreach driver [dict get $listed $group] {
        lassign [driver_net $driver] net source
        dict set bare [get_full_name $net] [list $group $source [llength [net_loads $net]]]
    }
}

# Wires of those nets in the final layout
# A net without a wire has nothing to extract. The layout's nets are read
# up to the end of their section, and only the listed ones are kept.
set wired {}
set stream [open $top_def]
set in_nets 0
set current ""
while {[gets $stream line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS \d+ ;} $line]
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set current [string map {\\ ""} $name]
        if {![dict exists $bare $current]} {
            set current ""
        } else {
            dict set wired $current 0
        }
    }
    if {$current ne "" && [regexp {\+ (ROUTED|FIXED|COVER|NOSHIELD)\M} $line]} {
        dict set wired $current 1
    }
}
close $stream
if {!$in_nets} {
    give_up "$top_def has no NETS section"
}

# Trace scan_en's net through buffers
# The tree also holds inverters. Every load that is not a buffer or an
# inverter must be a scan enable pin or a tile's scan_en pin, reached
# through an even number of inverters, so that each pin found has scan_en
# as its only source and follows it.
set port [get_ports $port_name]
if {[llength $port] != 1} {
    give_up "the top has no port $port_name"
}
set reach {}
set tile_pins {}
set buffers 0
set inverters 0
set seen {}
set queue [list [get_nets -of_objects $port] 0]
while {[llength $queue]} {
    lassign $queue net inverted
    set queue [lrange $queue 2 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_property $cell liberty_cell]
        set name [get_property $pin name]
        set kind ""
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            set flip [get_property $lib_cell is_inverter]
            if {$flip} {
                incr inverters
            } else {
                incr buffers
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                foreach next [get_nets -quiet -of_objects $output] {
                    lappend queue $next [expr {$inverted ^ $flip}]
                }
            }
            continue
        } elseif {$name eq "SCE" && $lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
            set kind gate
        } elseif {$name eq "SCE" && $lib_cell ne "" && [get_property $lib_cell is_sequential]} {
            set kind flop
        } elseif {$name eq $port_name && [get_property $cell ref_name] eq "lmm_tile"} {
            set kind tile
        } else {
            check 0 "$port_name reaches [get_full_name $pin] of [get_property $cell ref_name], which is no buffer, inverter, scan enable or tile pin"
            continue
        }
        if {$inverted} {
            check 0 "$port_name reaches [get_full_name $pin] inverted"
        } elseif {$kind eq "tile"} {
            lappend tile_pins [get_full_name $pin]
        } else {
            dict set reach [get_full_name $pin] [list $pin $kind]
        }
    }
}
say "$port_name passes $buffers buffers and $inverters inverters to [dict size $reach] scan enable pins and [llength $tile_pins] tile pins"

# Check the parasitics of scan_en's nets and name every net left out
# A net of scan_en's tree without parasitics fails, and so does any other
# net with a load or a wire, since its delay would be taken as zero. A net
# that has neither is left out, with its reason.
set tree_bare {}
set left_out 0
set faults 0
foreach {name entry} $bare {
    lassign $entry group source loads
    set wire_text [expr {![dict exists $wired $name] ? "no net in the layout" : ([dict get $wired $name] ? "a wire" : "no wire")}]
    set text "net $name driven by $source with [expr {$loads == 1 ? "1 load" : "$loads loads"}] and $wire_text"
    set missing [expr {$group eq "partial" ? "some loads without parasitics" : "no parasitics"}]
    if {[dict exists $seen $name]} {
        lappend tree_bare $name
        check 0 "$text lies on $port_name's tree and has $missing"
    } elseif {$group eq "partial" || $loads > 0 || $wire_text ne "no wire"} {
        incr faults
        check 0 "$text has $missing"
    } else {
        incr left_out
        say "left out: $text, so it has no parasitics and no delay to time"
    }
}
check [expr {![llength $tree_bare]}] \
    "[expr {[dict size $seen] - [llength $tree_bare]}] of [dict size $seen] nets of $port_name's tree have parasitics [lrange $tree_bare 0 2]"
check [expr {$faults == 0}] "$faults other nets with a load or a wire and without parasitics, $left_out left out without a load or a wire"
check [expr {[dict size $reach] > 0}] "$port_name reaches [dict size $reach] scan enable pins"
set tiles [get_cells -quiet -filter "ref_name == lmm_tile" *]
check [expr {[llength $tile_pins] == [llength $tiles]}] \
    "$port_name reaches the scan_en pins of [llength $tile_pins] of [llength $tiles] tiles, which the flat check times inside each tile"

# Check that no scan enable pin at the top lies outside the trace
set outside {}
foreach pin [get_pins -quiet */SCE] {
    if {![dict exists $reach [get_full_name $pin]]} {
        lappend outside [get_full_name $pin]
    }
}
check [expr {![llength $outside]}] "[llength $outside] scan enable pins at the top outside $port_name's reach [lrange $outside 0 2]"

# Constraints of the shift mode, with the tree built
# Set the mode and role as sign-off does. Each false path is noted as it is
# set, so that the ones that name scan enable pins can be taken back below.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
set false_paths {}
rename set_false_path ::scan_enable_set_false_path
proc set_false_path {args} {
    global false_paths sdc_file
    lappend false_paths [list $sdc_file $args]
    uplevel 1 [list ::scan_enable_set_false_path {*}$args]
}
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
rename set_false_path {}
rename ::scan_enable_set_false_path set_false_path
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
say "design and constraints read after [expr {[clock seconds] - $start}] s"

# Check that the constraints release scan_en
set value [sta::pin_sim_logic_value [lindex [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]]
check [expr {$value ni {0 1}}] "$port_name is not held constant in the $mode mode (logic value '$value')"

# Clock of each scan enable pin, from the clock pin of its cell
set kinds {}
foreach clock_name $clock_names {
    set own($clock_name) {}
    dict set kinds $clock_name {}
}
foreach {name entry} $reach {
    lassign $entry pin kind
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    set found {}
    foreach clock_pin $clock_pins {
        foreach clock [get_property $clock_pin clocks] {
            lappend found [get_name $clock]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1 || [lindex $found 0] ni $clock_names} {
        check 0 "$name is clocked by '[join $found {, }]', expected one of [join $clock_names {, }]"
        continue
    }
    lappend own([lindex $found 0]) $pin
    dict lappend kinds [lindex $found 0] $kind
}

# Worst path of each pin from one clock, as {pin {slack start}}
proc worst_by_pin {clock pins delay} {
    set worst {}
    if {![llength $pins]} {
        return $worst
    }
    set paths [find_timing_paths -from [get_clocks $clock] -to $pins -path_delay $delay \
        -group_path_count [expr {2 * [llength $pins] + 10}] -endpoint_path_count 1]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $worst
}

# Worst slack of every endpoint of the mode, as {pin slack}
proc endpoint_slacks {delay} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
            dict set slacks $end $slack
        }
    }
    return $slacks
}

# Time each scan enable pin from its own clock
# Every pin needs a setup and a hold path that starts at scan_en, launched by
# the clock of the pin's cell, with positive slack.
set other(clk) pclk
set other(pclk) clk
foreach clock_name $clock_names {
    set pins $own($clock_name)
    set count [llength $pins]
    set gates [llength [lsearch -all [dict get $kinds $clock_name] gate]]
    set line "$clock_name: $count scan enable pins ([expr {$count - $gates}] scan flops, $gates clock gates)"
    foreach {delay kind} {max setup min hold} {
        set worst [worst_by_pin $clock_name $pins $delay]
        set own_worst($clock_name,$delay) $worst
        set missing [lmap pin $pins {
            if {[dict exists $worst [get_full_name $pin]]} continue
            get_full_name $pin
        }]
        check [expr {![llength $missing]}] \
            "$clock_name: [llength $missing] of $count scan enable pins without a $kind path from $port_name launched by $clock_name [lrange $missing 0 2]"
        set starts [lsort -unique [lmap {end entry} $worst {lindex $entry 1}]]
        check [expr {$starts eq [list $port_name] || ![llength $starts]}] \
            "$clock_name: $kind paths to its scan enable pins start at [join $starts {, }], expected $port_name"
        if {[dict size $worst]} {
            set ranked [lsort -real -index 1 [lmap {end entry} $worst {list $end [lindex $entry 0]}]]
            lassign [lindex $ranked 0] worst_pin worst_slack
            set negative [llength [lmap entry $ranked {if {[lindex $entry 1] > 0} continue; set entry}]]
            check [expr {$negative == 0}] [format "%s: worst %s slack %.3f ns at %s, %d of %d pins not positive" \
                $clock_name $kind $worst_slack $worst_pin $negative [dict size $worst]]
            append line [format ", worst %s %.3f ns" $kind $worst_slack]
        }

        # Check that the other clock's arrival is cut
        set crossing [worst_by_pin $other($clock_name) $pins $delay]
        check [expr {![dict size $crossing]}] \
            "$clock_name: [dict size $crossing] of $count scan enable pins with a $kind path launched by $other($clock_name) [lrange [dict keys $crossing] 0 2]"
    }
    say "$line at $corner"
}

# Endpoints of the mode with the false paths in place
set reach_names [dict keys $reach]
foreach {delay kind} {max setup min hold} {
    set before($delay) [endpoint_slacks $delay]
    say "$kind endpoints with the false paths: [dict size $before($delay)]"
}

# False paths that name scan enable pins
# Each must start at one clock and end only at the other clock's scan
# enable pins, all of them.
set cuts {}
set cut_clocks {}
foreach entry $false_paths {
    lassign $entry sdc_file arguments
    set from {}
    set to {}
    set option ""
    set understood 1
    foreach word $arguments {
        if {[string match -* $word]} {
            set option $word
            if {$option ni {-from -to -setup -hold}} {
                set understood 0
            }
            continue
        }
        foreach object $word {
            if {![regexp {_p_(Clock|Pin|Port)$} $object -> type]} {
                set type ""
                foreach {kind command} {Clock get_clocks Pin get_pins Port get_ports} {
                    if {[llength [set found [$command -quiet $object]]] == 1} {
                        set type $kind
                        set object $found
                        break
                    }
                }
            }
            if {$type eq ""} {
                set understood 0
            } elseif {$option eq "-from"} {
                lappend from [list $type [get_full_name $object]]
            } elseif {$option eq "-to"} {
                lappend to [list $type [get_full_name $object]]
            }
        }
    }
    if {!$understood} {
        check 0 "a false path in $sdc_file was not understood: $arguments"
        continue
    }
    set named [lmap item $to {
        if {[lindex $item 0] ne "Pin" || ![dict exists $reach [lindex $item 1]]} continue
        lindex $item 1
    }]
    if {![llength $named]} continue
    if {[llength $from] != 1 || [lindex $from 0 0] ne "Clock"} {
        check 0 "a false path in $sdc_file names scan enable pins and starts at [join [lmap item $from {lindex $item 1}] {, }], not at one clock"
        continue
    }
    set from_clock [lindex $from 0 1]
    set expected [lsort [lmap pin $own($other($from_clock)) {get_full_name $pin}]]
    set ends [lsort [lmap item $to {lindex $item 1}]]
    check [expr {$ends eq $expected}] \
        "the false path from $from_clock in $sdc_file ends at [llength $ends] pins, all and only the [llength $expected] scan enable pins of $other($from_clock)"
    lappend cuts $arguments
    lappend cut_clocks $from_clock
}
check [expr {[lsort $cut_clocks] eq [lsort $clock_names]}] \
    "[llength $cuts] false paths name scan enable pins, from [join $cut_clocks { and }], one from each clock"

# Take the false paths back and time again
# The arrivals that come back must be the other clock's alone, and no
# endpoint outside scan_en's reach may change.
foreach arguments $cuts {
    unset_path_exceptions {*}$arguments
}
foreach {delay kind} {max setup min hold} {
    set after [endpoint_slacks $delay]
    set changed {}
    set lost {}
    set gained {}
    foreach {end slack} $before($delay) {
        if {[dict exists $reach $end]} continue
        if {![dict exists $after $end]} {
            lappend lost $end
        } elseif {abs([dict get $after $end] - $slack) > 1e-6} {
            lappend changed $end
        }
    }
    foreach end [dict keys $after] {
        if {![dict exists $reach $end] && ![dict exists $before($delay) $end]} {
            lappend gained $end
        }
    }
    set outside_count [expr {[dict size $before($delay)] - [llength [lmap end $reach_names {
        if {![dict exists $before($delay) $end]} continue
        set end
    }]]}]
    say "$kind endpoints without the false paths: [dict size $after]"
    check [expr {![llength $lost] && ![llength $gained] && ![llength $changed]}] \
        "$kind endpoints outside $port_name's reach: $outside_count, none lost, gained or changed by the false paths ([llength $lost] lost, [llength $gained] gained, [llength $changed] changed [lrange [concat $lost $gained $changed] 0 2])"
    foreach clock_name $clock_names {
        set pins $own($clock_name)
        set again [worst_by_pin $clock_name $pins $delay]
        set moved 0
        foreach {end entry} $own_worst($clock_name,$delay) {
            if {![dict exists $again $end] || abs([lindex [dict get $again $end] 0] - [lindex $entry 0]) > 1e-6} {
                incr moved
            }
        }
        check [expr {$moved == 0 && [dict size $again] == [dict size $own_worst($clock_name,$delay)]}] \
            "$clock_name: its own $kind arrivals at its scan enable pins are the same without the false paths ($moved moved)"
        set crossing [worst_by_pin $other($clock_name) $pins $delay]
        if {$delay eq "max"} {
            set ranked [lsort -real -index 1 [lmap {end entry} $crossing {list $end [lindex $entry 0]}]]
            set text [expr {[llength $ranked] ? [format ", worst slack %.3f ns at %s" {*}[lreverse [lindex $ranked 0]]] : ""}]
            check [expr {[dict size $crossing] == [llength $pins]}] \
                "without the false paths, $other($clock_name) launches $port_name into [dict size $crossing] of [llength $pins] scan enable pins of $clock_name$text"
        } else {
            say "without the false paths, $other($clock_name) launches $port_name into [dict size $crossing] scan enable pins of $clock_name in hold, which the top's constraints skip between the clocks"
        }
    }
}

# Verdict
set elapsed [expr {[clock seconds] - $start}]
if {$failures} {
    say "FAIL, $failures checks failed at $corner in $mode, in $elapsed s"
    exit 1
}
say "PASS at $corner in $mode, in $elapsed s"
exit 0
