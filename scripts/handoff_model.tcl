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
    set wrapper [file join [file dirname $out_file] $top.v]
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
# Every port keeps its clock, with a delay of 0, so that a slack gives the
# port's own setup, hold or clock-to-output time.
set channel [open $sdc_file]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set clock_of {}
set kept {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> side clock port]} {
        dict set clock_of $side $port $clock
    } elseif {![regexp {^(current_design|set_clock_uncertainty)\s} $line]} {
        lappend kept $line
    }
}
set constraints [file rootname $out_file].sdc
set channel [open $constraints w]
puts $channel [join $kept \n]
dict for {side ports} $clock_of {
    dict for {port clock} $ports {
        puts $channel "set_${side}_delay 0 -clock \[get_clocks \{$clock\}\] \[get_ports \{$port\}\]"
    }
}
close $channel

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
    dict for {port clock} $ports {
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
