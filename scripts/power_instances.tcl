# Power of each leaf instance

set start [clock seconds]

proc say {text} {
    puts "power_instances: $text"
    flush stdout
}

proc give_up {text} {
    say "FAIL, $text"
    exit 1
}

# Inputs from make
# STAGE_DB takes a placed stage's database in place of the netlist and the
# parasitics, with wires estimated from the placement.
set stage_db ""
if {[info exists ::env(STAGE_DB)]} {
    set stage_db $::env(STAGE_DB)
}
set needed {LEVEL LIBERTY SDC VCD VCD_SCOPE WINDOW OUT}
if {$stage_db eq ""} {
    lappend needed NETLIST SPEF
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set level $::env(LEVEL)
set liberty_files $::env(LIBERTY)
set netlist [expr {$stage_db eq "" ? $::env(NETLIST) : $stage_db}]
set spef [expr {$stage_db eq "" ? $::env(SPEF) : ""}]
set sdc_files $::env(SDC)
set vcd $::env(VCD)
set vcd_scope $::env(VCD_SCOPE)
set window_file $::env(WINDOW)
set out $::env(OUT)
set tile_netlist ""
set tile_spef ""
if {[info exists ::env(TILE_NETLIST)]} {
    set tile_netlist $::env(TILE_NETLIST)
    set tile_spef $::env(TILE_SPEF)
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Inputs that must exist
set inputs [concat $liberty_files [list $netlist $vcd $window_file] $sdc_files]
if {$spef ne ""} {
    lappend inputs $spef
}
if {$tile_netlist ne ""} {
    lappend inputs $tile_netlist $tile_spef
}
foreach path $inputs {
    if {![file isfile $path]} {
        give_up "missing file $path"
    }
}
file mkdir $out

# Window of the workload, in the dump's picoseconds
set handle [open $window_file]
set window [read $handle]
close $handle
if {![regexp {begin_ps (\d+)} $window -> begin_ps] || ![regexp {end_ps (\d+)} $window -> end_ps]} {
    give_up "the window file $window_file was not understood"
}
say "level $level, netlist $netlist, parasitics $spef"
if {$tile_netlist ne ""} {
    say "tiles $tile_netlist with $tile_spef in each of [join $tiles {, }]"
}
say "activity $vcd under $vcd_scope, from $begin_ps to $end_ps ps"

# Design
foreach path $liberty_files {
    read_liberty $path
}
if {$stage_db ne ""} {
    read_db $stage_db
} else {
    if {$tile_netlist ne ""} {
        read_verilog $tile_netlist
    }
    read_verilog $netlist
    if {$tile_netlist ne ""} {
        link_design lmm_top
    } else {
        link_design lmm_tile
    }
}

# Constraints of the functional mode, with the tree built
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_MODE func SIGNOFF_ROLE typ} {
    set ::$name $value
    set ::env($name) $value
}
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
foreach clock [all_clocks] {
    say [format "clock %s period %.3f ns" [get_name $clock] [get_property $clock period]]
}

# Parasitics
# A stage's wires are estimated from the placement with the platform's
# values. A hardened tile is then a macro without power of its own.
if {$stage_db ne ""} {
    source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
    estimate_parasitics -placement
    say "wires estimated from the placement of $stage_db"
} else {
    read_spef $spef
    if {$tile_netlist ne ""} {
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
    }

    # A net without parasitics counts its pins' capacitance alone, and is listed
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set handle [open $out/parasitics.txt w]
    puts $handle $annotation
    close $handle
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        give_up "the parasitic annotation report was not understood"
    }
    say "$unannotated drivers without parasitics, listed in $out/parasitics.txt"
}
say "design and parasitics read after [expr {[clock seconds] - $start}] s"

# Activity of the window
# Every net of the dump gives its activity to the pins on it. A pin that
# the dump does not reach is listed, and fails the run, since it would
# take the tool's default activity.
read_vcd -nets -scope $vcd_scope -begin_time $begin_ps -end_time $end_ps $vcd
say "activity read after [expr {[clock seconds] - $start}] s"
with_output_to_variable activity {report_activity_annotation -report_unannotated}
set handle [open $out/unannotated.txt w]
puts $handle $activity
close $handle
if {![regexp {unannotated\s+(\d+)} $activity -> unannotated]} {
    give_up "the activity annotation report was not understood"
}
say "$unannotated pins without activity of their own, listed in $out/unannotated.txt"
if {$unannotated > 0} {
    give_up "$unannotated pins would take the default activity"
}

# Groups as the tool counts them
with_output_to_variable groups {report_power -digits 6}
puts $groups
set handle [open $out/groups.txt w]
puts $handle $groups
close $handle

# Power of each leaf instance, and the activity of its pins
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set pins [open $out/pins.tsv w]
puts $pins "pin\tactivity\tduty"
set count 0
set total 0.0
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    set name [string map {\\ {}} [get_full_name $instance]]
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage
    puts $table [join [list $name $cell $internal $switching $leakage] \t]
    set total [expr {$total + $internal + $switching + $leakage}]
    incr count
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin direction] ne "input"} continue
        lassign [get_property $pin activity] density duty
        puts $pins [join [list [string map {\\ {}} [get_full_name $pin]] $density $duty] \t]
    }
}
close $table
close $pins
say [format "%d instances, %.3f mW in all, after %d s" $count [expr {$total * 1e3}] [expr {[clock seconds] - $start}]]

# Clock pins of the flops
# Hold every other pin of each flop still, so that its internal power is the
# part that the clock pin's toggling alone draws. The held pins keep their
# measured duty to a twentieth, which sets the state of the clock pin's
# power tables, and are set in one call for each duty.
set flops {}
foreach instance [sta::network_leaf_instances] {
    if {[regexp {^sg13g2_s?df} [get_property $instance ref_name]]} {
        lappend flops $instance
    }
}
set held {}
foreach instance $flops {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lassign [get_property $pin activity] density duty
        dict lappend held [expr {round($duty * 20) / 20.0}] $pin
    }
}
dict for {duty pins} $held {
    set_power_activity -pins $pins -density 0 -duty $duty
}
say "[llength $flops] flops held at [dict size $held] duties after [expr {[clock seconds] - $start}] s"
set table [open $out/clock_pins.tsv w]
puts $table "instance\tcell\tclock_only_internal_w"
foreach instance $flops {
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] $internal] \t]
}
close $table
say "[llength $flops] flops with their clock pins' share, after [expr {[clock seconds] - $start}] s"
say "done"
