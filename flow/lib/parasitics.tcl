# Sign-off parasitics

# Rules, cut resistances and capacitance scales
# Sign-off extracts with the kit's rules and the cut resistances of the
# kit's technology LEF, whatever set_layer_rc says, and scales capacitance
# by corner, up at slow and down at fast ('signoff help timing', section
# timing, the corners and parasitics item; 'signoff help layout', section
# ir). The scales are those that sign-off writes into the C_UNIT line of
# each corner's SPEF. The flow platform's setRC.tcl gives the cuts a tenth
# of these resistances.
set extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Extract a routed level at one corner into a SPEF
# OpenROAD's extraction runs in a session of its own on the level's DEF,
# since the router's extraction gave up to a third more capacitance a net
# than sign-off's with the same rules and cuts (run record "Block timing
# models", section "The extraction").
proc write_signoff_spef {corner lefs def spef log} {
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    puts "flow: extracting $def at the $corner corner, log in $log"
    if {[catch {exec openroad -no_splash -exit flow/lib/extract.tcl >& $log} result]} {
        error "flow: the extraction at the $corner corner failed, see $log"
    }
    if {![file exists $spef]} {
        error "flow: the extraction at the $corner corner wrote no $spef, see $log"
    }
}
