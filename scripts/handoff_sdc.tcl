# Hand-off constraints of one mode

# Inputs from make: the final layout, every corner at once
set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)
set sdc_file $::env(SDC)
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

# Committed constraints in this mode
# Sign-off's SDC library counts port budgets from the built tree, and the mode comes
# from the variable that sign-off sets.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc_file
say "$sdc_file read in the $mode mode"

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
