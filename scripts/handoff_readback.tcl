# Readback of the hand-off files in a plain timer

# Inputs from make: one level, mode and corner a session
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)

proc say {text} {
    puts "handoff_readback: $text"
    flush stdout
}

# Figures file, written from the start so that a session that stops early
# leaves it incomplete
set figures [open $figures_file w]
proc figure {name value} {
    global figures
    puts $figures "$name $value"
    flush $figures
}
# Output of a command as text; an error still stops the session
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $text
        error $result
    }
    return $text
}

figure level $level
figure mode $mode
figure corner $corner

# Hand-off files only
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Count every message that reading the constraints gives, since each is a
# line that the timer could not take as written
set messages [capture {read_sdc $::env(SDC)}]
puts -nonewline $messages
figure sdc_messages [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $messages]
read_spef $::env(SPEF)
say "$level read from the hand-off in the $mode mode at the $corner corner"

# Drivers without parasitics that load something
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    # A port's net carries the port's name
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend unannotated $name
    }
}
figure unannotated_loads [llength $unannotated]
if {[llength $unannotated]} {
    say "drivers without parasitics: [lrange $unannotated 0 9]"
}

# Worst setup and hold slack
foreach {name side} {setup max hold min} {
    set text [capture {report_worst_slack -$side -digits 6}]
    if {[regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} {
        figure ${name}_ns $slack
        say "worst $name slack $slack ns"
    }
}
close $figures
