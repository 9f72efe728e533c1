# Port timing of a level, from its layout or from its timing model

# Inputs from make: one corner a session
set form $::env(FORM)
set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set out_file $::env(OUT)

proc say {text} {
    puts "handoff_model: $text"
    flush stdout
}

# Libraries of the corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Layout with sign-off's parasitics, or the model in a wrapper
# The wrapper holds one instance of the model's cell, with the level's own
# ports, so that both sessions time the same ports under the same
# constraints.
if {$form eq "layout"} {
    read_verilog $netlist
    link_design $level
    set top $level
} else {
    read_liberty $::env(MODEL)
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set head [string range $text 0 [string first ";" $text [string first "module $level" $text]]]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $text]
    set ports [lmap name [split [lindex [regexp -inline {\(([^)]*)\)} $head] 1] ,] {string trim $name}]
    set top ${level}_model
    # One wrapper a session, since sessions run side by side and the levels
    # of both grades share their modules' names
    set wrapper [file rootname $out_file].v
    set channel [open $wrapper w]
    puts $channel "module $top ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $level u_model ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design $top
}
say "$form of $level linked at the $corner corner"

# Hand-off constraints without the port budgets and the uncertainty
# Every port keeps its clocks, with a delay of 0, so that a slack gives the
# port's own setup, hold or clock-to-output time. A port that is timed from
# two clocks keeps both.
set channel [open $sdc_file]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set clock_of {}
set kept {}
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> side clock port]} {
        set clocks {}
        if {[dict exists $clock_of $side $port]} {
            set clocks [dict get $clock_of $side $port]
        }
        if {$clock ni $clocks} {
            dict set clock_of $side $port [linsert $clocks end $clock]
        }
    } elseif {![regexp {^(current_design|set_clock_uncertainty)\s} $line]} {
        lappend kept $line
    }
}

# Write constraints with every port delay at 0
proc write_constraints {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    dict for {side ports} $::clock_of {
        dict for {port clocks} $ports {
            set added ""
            foreach clock $clocks {
                puts $channel "set_${side}_delay 0 -clock \[get_clocks \{$clock\}\]$added \[get_ports \{$port\}\]"
                set added " -add_delay"
            }
        }
    }
    close $channel
}

set constraints [file rootname $out_file].sdc
write_constraints $constraints $kept

# Stop on any message, since each is a constraint that the session did not
# take as written
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp -line {^(Warning|Error)} $messages]} {
    error "reading $constraints gave messages or failed: $result"
}
if {$form eq "layout"} {
    read_spef $::env(SPEF)
}

# Exceptions at the ports
# The model has no pins inside the level. The layout's session writes the
# constraints again for the model's, with each list of such pins in an
# exception replaced by the input ports that start every path to it, and a
# list of endpoints also by the clocks that capture there. A replacement
# that covers more paths than the pins did shows as a port whose model
# timing differs from the layout's.
proc start_ports {pins} {
    set ports {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        set name [get_full_name $start]
        set port [get_ports -quiet $name]
        if {![llength $port] || [get_property $port direction] ne "input"} {
            return {}
        }
        lappend ports $name
    }
    return [lsort -unique $ports]
}

proc capture_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        set found {}
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            foreach clock [get_property $cell_pin clocks] {
                lappend found [get_name $clock]
            }
        }
        if {![llength $found]} {
            return {}
        }
        lappend clocks {*}$found
    }
    return [lsort -unique $clocks]
}

proc port_form {line} {
    set pattern {(-from|-to|-through) (\[get_pins \{[^\}]*\}\]|\[list(?:\s+\[get_pins \{[^\}]*\}\])+\s*\])}
    foreach {whole option word} [regexp -all -inline -- $pattern $line] {
        set pins [concat {*}[eval [string range $word 1 end-1]]]
        set ports [start_ports $pins]
        if {$option eq "-from" || ![llength $ports]} {
            return ""
        }
        set replacement "-through \[get_ports \{[join $ports]\}\]"
        if {$option eq "-to"} {
            set clocks [capture_clocks $pins]
            if {![llength $clocks] || [regexp -- {-to } [string map [list $whole ""] $line]]} {
                return ""
            }
            append replacement " -to \[get_clocks \{[join $clocks]\}\]"
        }
        set line [string map [list $whole $replacement] $line]
    }
    return $line
}

if {$form eq "layout"} {
    set port_lines {}
    foreach line $kept {
        if {[string first {[get_pins } $line] >= 0} {
            set written [port_form $line]
            if {$written eq ""} {
                say "no form at the ports for: $line"
                set written $line
            } else {
                say "at the ports: $written"
            }
            set line $written
        }
        lappend port_lines $line
    }
    write_constraints [file rootname $out_file].ports.sdc $port_lines
}

# Worst slack of each port and check
proc worst {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set clock [get_property $end endpoint_clock]
        set period [expr {$clock eq "" ? "none" : [get_property $clock period]}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $period]
        }
    }
    return $worst
}

set out [open $out_file w]
puts $out "port\tcheck\tslack_ns\tperiod_ns"
set count 0
dict for {side ports} $clock_of {
    dict for {port clocks} $ports {
        set object [get_ports $port]
        if {$side eq "input"} {
            set checks [list setup [worst -from $object -path_delay max] hold [worst -from $object -path_delay min]]
        } else {
            set checks [list late [worst -to $object -path_delay max] early [worst -to $object -path_delay min]]
        }
        foreach {check found} $checks {
            if {$found eq ""} {
                puts $out "$port\t$check\tnone\tnone"
            } else {
                puts $out [format "%s\t%s\t%.6f\t%s" $port $check {*}$found]
            }
            incr count
        }
    }
}
close $out
say "$count port checks of the $form written to $out_file"
