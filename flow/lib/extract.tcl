# Extraction of a routed level at one corner
source flow/lib/parasitics.tcl

proc say {text} {
    puts "extract: $text"
    flush stdout
}

if {[catch {
    set corner $::env(EXTRACT_CORNER)
    set spef $::env(EXTRACT_SPEF)
    set scale [dict get $capacitance_scale $corner]

    # Layout as sign-off reads it
    foreach lef $::env(EXTRACT_LEFS) {
        read_lef $lef
    }
    read_def $::env(EXTRACT_DEF)

    # Cut resistances of the kit
    set tech [ord::get_db_tech]
    dict for {name ohms} $cut_resistance {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "no cut layer $name in the technology"
        }
        $layer setResistance $ohms
    }

    # Extract with the kit's rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef.raw

    # Scale capacitance by the corner's unit, as sign-off's SPEF does
    set in [open $spef.raw]
    set out [open $spef.tmp w]
    set units 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT [format %g $scale] PF"
            incr units
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
        puts $out $line
    }
    if {$units != 1} {
        error "$spef.raw has no C_UNIT line of 1 PF ahead of its nets"
    }
    fcopy $in $out
    close $in
    close $out
    file delete $spef.raw
    file rename -force $spef.tmp $spef
    say "wrote $spef with capacitance scaled by $scale"
} message]} {
    puts "extract: error: $message"
    exit 1
}
