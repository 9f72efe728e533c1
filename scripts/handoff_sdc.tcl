# Hand-off constraints of one mode

# Inputs from make: the final layout, every corner at once
set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)
set sdc_files $::env(SDC)
set sdc_text [join $sdc_files " and "]
set sdc_verb [expr {[llength $sdc_files] == 1 ? "applies" : "apply"}]
set raw_sdc $::env(OUT)
set pin_report $::env(PIN_REPORT)

proc say {text} {
    puts "handoff_sdc: $text"
    flush stdout
}

# Kit, SRAM and block abstracts
foreach lef $::env(LEFS) {
    read_lef $lef
}

# Liberty of each corner
# All corners are loaded, so that sign-off's SDC library picks the reference register
# nearest the mean clock arrival at every corner at once. A hand-off SDC
# serves every corner, while sign-off picks one register for each.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# Layout and sign-off's parasitics
read_def $::env(DEF)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}
say "$level read with the parasitics of [join $corners {, }]"

# Exceptions as the constraints apply them
# Each exception command that runs while the constraints are read is kept
# with its objects by name, so that the written file can be checked against
# what this mode applies. A command that removes an exception is kept too,
# since a later file may undo what an earlier one set.
set exception_commands {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
    unset_case_analysis unset_disable_timing unset_clock_groups unset_path_exceptions}
set object_commands {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
set applied {}

# Write one word of a command, its objects as get commands
# The trace sees each object as the timer's handle, not as the name in the
# constraints, so the handle is named here.
proc object_word {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return [list $word]
    }
    set found {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
            return [list $word]
        }
        set kind [sta::object_type $item]
        if {![dict exists $::object_commands $kind]} {
            error "handoff_sdc: an exception names an object of type $kind"
        }
        lappend found "\[[dict get $::object_commands $kind] [list [get_full_name $item]]\]"
    }
    return "\[list [join $found { }]\]"
}

# Keep one exception with the file and line that applied it
proc keep_exception {command operation} {
    set origin "unknown line"
    set text ""
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            set file [dict get $frame file]
            foreach sdc_file $::sdc_files {
                if {$file eq [file normalize $sdc_file]} {
                    set file $sdc_file
                }
            }
            set origin "$file line [dict get $frame line]"
            set text [lindex [split [dict get $frame cmd] "\n"] 0]
            break
        }
    }
    set written [lindex $command 0]
    foreach word [lrange $command 1 end] {
        append written " " [object_word $word]
    }
    lappend ::applied [list $origin $text $written]
}

foreach command $exception_commands {
    if {[info commands $command] ne ""} {
        trace add execution $command enter keep_exception
    }
}

# Committed constraints in this mode, in their order
# Sign-off's SDC library counts port budgets from the built tree, and the mode comes
# from the variable that sign-off sets.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    source $sdc_file
    say "$sdc_file read in the $mode mode"
}

# Record of the applied exceptions
foreach command $exception_commands {
    if {[info commands $command] ne ""} {
        trace remove execution $command enter keep_exception
    }
}
set record [open $::env(APPLIED) w]
puts $record "# Exceptions that $sdc_text $sdc_verb in the $mode mode"
foreach entry $applied {
    lassign $entry origin text written
    puts $record "# $origin: $text"
    puts $record $written
}
puts $record "# exceptions applied in the $mode mode: [llength $applied]"
close $record
set noun [expr {[llength $applied] == 1 ? "exception command" : "exception commands"}]
say "$sdc_text $sdc_verb [llength $applied] $noun in the $mode mode, listed in $::env(APPLIED)"

# Reference registers and their distance from the mean
set report [open $pin_report w]
puts $report "clock\tpin\tcorner\tmean_ns\tpin_ns\toffset_ns"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set means [lindex [::clock_arrival::measure $clock] 2]
    set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    foreach corner $corners {
        set mean [sta::time_sta_ui [dict get $means $corner]]
        set time [sta::time_sta_ui [dict get $rising $corner]]
        puts $report [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" $clock [get_full_name $pin] $corner $mean $time [expr {$time - $mean}]]
        say [format "%s reference %s at %s is %+.1f ps from the mean" $clock [get_full_name $pin] $corner [expr {($time - $mean) * 1000}]]
    }
}
close $report

# Constraints as the timer holds them
write_sdc -digits 6 -no_timestamp $raw_sdc
say "wrote $raw_sdc"
