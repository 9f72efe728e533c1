# Flat timing across the hierarchy

# Inputs from make: one corner and mode a session
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set liberty_files $::env(LIBERTY)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set sdc_files $::env(SDC)
set figures_file $::env(FIGURES)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set failures 0
set start [clock seconds]

# Layouts of both levels, whose wires tell a net left out from one that
# lost its parasitics
foreach name {TOP_DEF TILE_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL, $name is not set"
        exit 1
    }
}
set top_def $::env(TOP_DEF)
set tile_def $::env(TILE_DEF)

# Core insertion cap of the specification, at the slow corner
set insertion_cap 5.1

proc say {text} {
    puts "flat_timing: $text"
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
    figure "verdict FAIL"
    exit 1
}

# Add a line to the corner's figures file
proc figure {line} {
    global figures
    puts $figures $line
    flush $figures
}

# Figures file, written from the start so that a session that stops early
# leaves it incomplete
set figures [open $figures_file w]
figure "corner $corner"
figure "mode $mode"
say "figures go to $figures_file"
if {$mode ni {func shift}} {
    give_up "unknown mode '$mode', give func or shift"
}

# Inputs that must exist
if {![llength $sdc_files]} {
    give_up "no constraint file given"
}
foreach path [concat $liberty_files [list $top_netlist $tile_netlist $top_spef $tile_spef $top_def $tile_def] $sdc_files] {
    if {![file isfile $path]} {
        give_up "missing file $path"
    }
}
say "corner $corner, mode $mode, top $top_netlist, tile $tile_netlist"
say "parasitics $top_spef, and $tile_spef for each tile"
say "layouts $top_def, and $tile_def for each tile"
say "constraints [join $sdc_files {, then }]"

# Design
foreach path $liberty_files {
    read_liberty $path
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design lmm_top
foreach tile $tiles {
    if {[llength [get_cells $tile]] != 1} {
        give_up "the top has no instance $tile"
    }
}

# Constraints of the mode, with the tree built
# Set the mode and role as sign-off does, both as a Tcl and as an
# environment variable, and enable the same checks.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner] {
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
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Parasitics
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
say "parasitics read after [expr {[clock seconds] - $start}] s"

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
set nets [llength [get_nets -hierarchical *]]
say "[llength [dict get $listed unannotated]] of $nets nets without parasitics, [llength [dict get $listed partial]] with some loads without them"

# Net, driver and leaf loads of each listed driver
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

# Layout and layout name of a net, the tile's layout for a net inside a tile
proc net_layout {name} {
    global tiles
    set name [string map {\\ ""} $name]
    foreach tile $tiles {
        if {[string match $tile/* $name]} {
            return [list tile [string range $name [string length $tile/] end]]
        }
    }
    return [list top $name]
}

set bare {}
set wanted {top {} tile {}}
foreach group {unannotated partial} {
    foreach driver [dict get $listed $group] {
        lassign [driver_net $driver] net source
        set name [get_full_name $net]
        lassign [net_layout $name] layout layout_name
        dict set bare $name [list $group $source [llength [sta::net_load_pins $net]] $layout $layout_name]
        dict set wanted $layout $layout_name 1
    }
}

# Sections of each level's SPEF
# The timer takes a driver as annotated when either level gives its net
# parasitics, so a net that crosses a tile's edge passes the report above
# with one level's part missing, or with a pin missing from one level's
# part. Each level's nets are therefore matched against the sections of
# that level's SPEF as well, pin by pin.
proc spef_sections {spef_file} {
    set stream [open $spef_file]
    set text [read $stream]
    close $stream
    set names {}
    set map_start [string first "\n*NAME_MAP\n" $text]
    if {$map_start >= 0 && [regexp -start [expr {$map_start + 1}] -indices {\n\*[A-Z_]+\M} $text map_end]} {
        foreach {line key name} [regexp -all -inline -line {^(\*\d+) (\S+)$} \
            [string range $text $map_start [lindex $map_end 0]]] {
            dict set names $key $name
        }
    }

    # Collect each section's pins, as instance:pin or port
    set sections {}
    set current ""
    foreach {line kind key} [regexp -all -inline -line {^\*(D_NET|I|P) (\S+)} $text] {
        set owner [lindex [split $key :] 0]
        if {[dict exists $names $owner]} {
            set key [dict get $names $owner][string range $key [string length $owner] end]
        }
        set key [string map {\\ ""} $key]
        if {$kind eq "D_NET"} {
            set current $key
            dict set sections $current {}
        } elseif {$current eq ""} {
            give_up "$spef_file names a pin outside a net section: $line"
        } else {
            dict lappend sections $current $key
        }
    }
    if {![dict size $sections]} {
        give_up "$spef_file has no net section"
    }
    return $sections
}
set sections [dict create top [spef_sections $top_spef] tile [spef_sections $tile_spef]]
say "[dict size [dict get $sections top]] nets in the top's SPEF, [dict size [dict get $sections tile]] in the tile's"

# Drivers of a net, as text
proc drivers_text {net} {
    set drivers {}
    foreach pin [sta::net_driver_pins $net] {
        set name [get_full_name $pin]
        if {[llength [get_ports -quiet $name]]} {
            lappend drivers "input port $name"
        } else {
            lappend drivers "$name of [get_property [get_cells -of_objects $pin] ref_name]"
        }
    }
    return [expr {[llength $drivers] ? "driven by [join $drivers {, }]" : "without a driver"}]
}

# Pins of a net at its own level, as its level's SPEF names them
proc level_pins {net prefix} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [string range [get_full_name $pin] [string length $prefix] end]
        lappend pins [regsub {/([^/]*)$} $name {:\1}]
    }
    set iterator [$net term_iterator]
    while {[$iterator has_next]} {
        lappend pins [string range [get_full_name [[$iterator next] pin]] [string length $prefix] end]
    }
    $iterator finish
    return [lsort -unique [lmap pin $pins {string map {\\ ""} $pin}]]
}

# Match every net of each level with its level's section
set unextracted {}
set unmatched {}
set level_nets {top 0 tile 0}
foreach net [concat [get_nets *] {*}[lmap tile $tiles {get_nets $tile/*}]] {
    set name [get_full_name $net]
    lassign [net_layout $name] layout layout_name
    dict incr level_nets $layout
    if {![dict exists $sections $layout $layout_name]} {
        lappend unextracted [list $name [llength [sta::net_load_pins $net]] $layout $layout_name [drivers_text $net]]
        dict set wanted $layout $layout_name 1
        continue
    }
    set prefix [expr {$layout eq "top" ? "" : [string range $name 0 [string first / $name]]}]
    set pins [level_pins $net $prefix]
    set nodes [lsort -unique [dict get $sections $layout $layout_name]]
    if {$pins ne $nodes} {
        set missing [lmap pin $pins {if {$pin in $nodes} continue; set pin}]
        set extra [lmap node $nodes {if {$node in $pins} continue; set node}]
        lappend unmatched [list $name $layout [drivers_text $net] [llength $pins] $missing $extra]
    }
}
set unextracted [lsort -dictionary -index 0 $unextracted]

# Wires of those nets in the final layouts
# A net without a wire has nothing to extract. A tile's net appears once in
# the tile's layout and four times in the flat design. Each layout's nets
# are read up to the end of their section, and only the listed ones are kept.
proc layout_wires {def_file names} {
    set wired {}
    set stream [open $def_file]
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
            if {![dict exists $names $current]} {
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
        give_up "$def_file has no NETS section"
    }
    return $wired
}
set wired [dict create \
    top [layout_wires $top_def [dict get $wanted top]] \
    tile [layout_wires $tile_def [dict get $wanted tile]]]
say "layouts read after [expr {[clock seconds] - $start}] s"

# Loads and wire of a net, as text, and whether it needs parasitics
proc net_text {name loads layout layout_name} {
    global wired
    set layout_wired [dict get $wired $layout]
    set level [expr {$layout eq "top" ? "the top's layout" : "the tile's layout"}]
    set wire [expr {[dict exists $layout_wired $layout_name] ? [dict get $layout_wired $layout_name] : "absent"}]
    set wire_text [dict get {absent "no net" 1 "a wire" 0 "no wire"} $wire]
    set text "[expr {$loads == 1 ? "1 load" : "$loads loads"}] and $wire_text in $level"
    return [list $text [expr {$loads > 0 || $wire ne "0"}]]
}

# Check the drivers that the timer lists and name every net left out
# A net with a load or a wire and without parasitics fails, since its delay
# would be taken as zero, and so does a driver with some loads without them.
# A net that has neither a load nor a wire is left out, with its reason.
set left_out {top 0 tile 0}
set faults 0
foreach {name entry} $bare {
    lassign $entry group source loads layout layout_name
    lassign [net_text $name $loads $layout $layout_name] text needed
    set text "net $name driven by $source with $text"
    set missing [expr {$group eq "partial" ? "some loads without parasitics" : "no parasitics"}]
    if {$group eq "partial" || $needed} {
        incr faults
        check 0 "$text has $missing"
    } else {
        dict incr left_out $layout
        say "left out: $text, so it has no parasitics and no delay to time"
    }
}
check [expr {$faults == 0}] [format "%d drivers with a load or a wire and without parasitics, %d left out without a load or a wire (%d at the top, %d inside the tiles)" \
    $faults [expr {[dict get $left_out top] + [dict get $left_out tile]}] [dict get $left_out top] [dict get $left_out tile]]

# Check each level's nets against the level's SPEF
# A net without a section fails where it has a load or a wire at any
# level, and a section fails where its pins differ from the netlist's.
set left_out {top 0 tile 0}
set faults {top 0 tile 0}
set mismatches {top 0 tile 0}
foreach entry $unextracted {
    lassign $entry name loads layout layout_name drivers
    lassign [net_text $name $loads $layout $layout_name] text needed
    set spef [expr {$layout eq "top" ? "the top's SPEF" : "the tile's SPEF"}]
    if {$needed} {
        dict incr faults $layout
        check 0 "net $name $drivers with $text has no section in $spef"
    } else {
        dict incr left_out $layout
        say "left out of $spef: net $name $drivers with $text, so it has nothing to extract"
    }
}
foreach entry $unmatched {
    lassign $entry name layout drivers count missing extra
    set spef [expr {$layout eq "top" ? "the top's SPEF" : "the tile's SPEF"}]
    dict incr mismatches $layout
    set parts {}
    if {[llength $missing]} {
        lappend parts "without [llength $missing] of its $count pins ([join [lrange $missing 0 2] {, }])"
    }
    if {[llength $extra]} {
        lappend parts "with [llength $extra] pins that the netlist does not connect there ([join [lrange $extra 0 2] {, }])"
    }
    check 0 "net $name $drivers has a section in $spef [join $parts { and }]"
}
foreach {layout level} {top "of the top" tile "inside the tiles"} {
    set count [dict get $level_nets $layout]
    set bad [expr {[dict get $faults $layout] + [dict get $mismatches $layout]}]
    check [expr {$bad == 0}] [format "%d of %d nets %s have a section with all their pins in their level's SPEF, %d have a section whose pins differ, %d have no section but a load or a wire, and %d are left out with neither" \
        [expr {$count - $bad - [dict get $left_out $layout]}] $count $level [dict get $mismatches $layout] [dict get $faults $layout] [dict get $left_out $layout]]
}

# Worst path through some pins, or empty where none exists
proc worst {pins delay} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    set worst_path ""
    foreach path $paths {
        if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
            set worst_path $path
        }
    }
    return $worst_path
}

# Port groups across each tile's edge, by the tile's port names
set groups {
    stall {stall}
    broadcast {patch_valid patch_code[*] patch_swap patch_pass_start patch_pass_end patch_search_start patch_search_end}
    map {map_valid map_odd map_code[*]}
    rst_n {rst_n}
    scan_en {scan_en}
    scan_in {scan_in[*]}
    cost {cost_valid cost_first cost_last cost_data[*]}
    scan_out {scan_out[*]}
}

# Groups without paths in a mode
# Case analysis holds these ports constant, so the timer finds no path
# through them. The session still checks that every cell pin on the tile's
# side of each port is constant, and fails where one is not. CONSTANT_GROUPS
# names the pairs as group:mode, since the ECO top's constraints time
# scan_en while the chains shift. Release 1.1's top holds all three.
set constant_reasons {
    {scan_en func} "case analysis holds scan_en at 0 in the functional mode"
    {scan_en shift} "case analysis holds scan_en at 1 while the chains shift"
    {rst_n shift} "case analysis holds rst_n at 1 while the chains shift, and test_mode passes it around the reset synchronizers"
}
set constant_pairs {scan_en:func scan_en:shift rst_n:shift}
if {[info exists ::env(CONSTANT_GROUPS)]} {
    set constant_pairs $::env(CONSTANT_GROUPS)
}
set constant_groups {}
foreach pair $constant_pairs {
    set key [split $pair :]
    if {![dict exists $constant_reasons $key]} {
        give_up "constant group '$pair' has no reason here, give one of [join [lmap key [dict keys $constant_reasons] {join $key :}] {, }]"
    }
    dict set constant_groups $key [dict get $constant_reasons $key]
}
say "constant by case analysis: [join $constant_pairs {, }]"

# Groups that a top port drives
# A timed path through such a group must start at the port, so that a tile
# pin cut off from the port shows even where its other source meets timing.
set port_sources {scan_en scan_en}

# Check that every port of the tile, the clock aside, is in a group
set tile_ports {}
foreach pin [get_pins [lindex $tiles 0]/*] {
    lappend tile_ports [regsub {\[[0-9]+\]$} [get_property $pin name] {}]
}
foreach port [lsort -unique $tile_ports] {
    if {$port eq "clk"} continue
    set grouped 0
    foreach {group ports} $groups {
        foreach pattern $ports {
            if {[string match [regsub {\[\*\]$} $pattern {}] $port]} {
                set grouped 1
            }
        }
    }
    check $grouped "tile port $port is in a port group"
}

# Constant value of every cell pin on the tile's side of some tile pins,
# or empty if one of them is not constant
proc inner_constant {tile pins} {
    set values {}
    foreach pin $pins {
        set net [get_nets -quiet $tile/[get_property $pin name]]
        if {![llength $net]} {
            return {}
        }
        foreach inner [get_pins -quiet -of_objects $net] {
            set value [sta::pin_sim_logic_value $inner]
            if {$value ni {0 1}} {
                return {}
            }
            lappend values $value
        }
    }
    return [lsort -unique $values]
}

# Worst setup and hold path of each group of each tile
# Each must show positive setup and hold slack at each corner and in each
# mode, or be a listed constant group. Every figure also goes into the
# session's figures file, from which the final step joins the sessions into
# one table.
foreach tile $tiles {
    foreach {group ports} $groups {
        set pins {}
        foreach port $ports {
            set found [get_pins -quiet $tile/$port]
            if {![llength $found]} {
                give_up "$tile has no pin $port"
            }
            lappend pins {*}$found
        }

        # Check a listed constant group
        set listed [dict exists $constant_groups [list $group $mode]]
        if {$listed} {
            set reason [dict get $constant_groups [list $group $mode]]
            set values [inner_constant $tile $pins]
            if {[llength $values]} {
                say "pass  $tile $group in $mode is [join $values { and }] inside the tile, since $reason"
            } else {
                check 0 "$tile $group in $mode is not constant inside the tile, although $reason"
            }
        }

        foreach {delay kind} {max setup min hold} {
            set path [worst $pins $delay]
            if {$path eq "" && $listed} {
                say "skip  $tile $group $kind in $mode: no path, constant by case analysis"
                figure "$tile $group $kind none constant"
                continue
            }
            if {$path eq ""} {
                check 0 "$tile $group $kind in $mode: no path found"
                figure "$tile $group $kind none"
                continue
            }
            set slack [get_property $path slack]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            check [expr {$slack > 0}] [format "%s %s %s slack %.3f ns at %s in %s, %s to %s" \
                $tile $group $kind $slack $corner $mode $from $to]
            if {[dict exists $port_sources $group]} {
                set source [dict get $port_sources $group]
                check [expr {$from eq $source}] "$tile $group $kind in $mode starts at $from, expected the port $source"
            }
            figure [format "%s %s %s %.4f" $tile $group $kind $slack]
        }
    }
}

# Worst paths between the levels
set tile_inputs [get_pins -filter "direction == input" [lmap tile $tiles {string cat $tile /*}]]
set tile_outputs [get_pins -filter "direction == output" [lmap tile $tiles {string cat $tile /*}]]
set tile_inputs [lsearch -all -inline -not -glob [lmap pin $tile_inputs {get_full_name $pin}] */clk]
foreach {name pins} [list "into the tiles" $tile_inputs "out of the tiles" [lmap pin $tile_outputs {get_full_name $pin}]] {
    foreach {delay kind} {max setup min hold} {
        say "worst $kind paths $name at $corner in $mode:"
        report_checks -through [get_pins $pins] -path_delay $delay -group_path_count 3 -format end
    }
}
say "worst setup path into the tiles, in full:"
report_checks -through [get_pins $tile_inputs] -path_delay max -fields {fanout cap slew}
say "worst hold path into the tiles, in full:"
report_checks -through [get_pins $tile_inputs] -path_delay min -fields {fanout cap slew}

# Clock arrival at a pin, {early late} of its rising edge, empty if the clock does not reach it
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Insertion delay to every flop and SRAM, tiles included
if {$corner eq "slow"} {
    set sinks [all_registers -clock_pins -rise_clock clk -edge_triggered]
    set srams [get_pins -hierarchical */A_CLK]
    set pins {}
    foreach pin [concat $sinks $srams] {
        dict set pins [get_full_name $pin] $pin
    }
    set count 0
    set late_pin ""
    set latest 0.0
    set earliest ""
    set missing 0
    foreach pin [dict values $pins] {
        set arrival [rise_arrival $pin clk]
        if {![llength $arrival]} {
            incr missing
            continue
        }
        incr count
        lassign $arrival early late
        if {$late > $latest} {
            set latest $late
            set late_pin [get_full_name $pin]
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    say "clk reaches $count clock pins ([llength $srams] SRAMs) after [expr {[clock seconds] - $start}] s"
    check [expr {$count > 0 && $missing == 0}] "$missing flop or SRAM clock pins with no clk arrival"
    if {$count > 0} {
        check [expr {$latest <= $insertion_cap}] \
            [format "insertion delay %.3f to %.3f ns, at most %.1f ns, latest at %s" $earliest $latest $insertion_cap $late_pin]
        # Give each tile's clock arrival at the first cells inside its pin
        foreach tile $tiles {
            set loads [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
            set arrivals [lmap pin $loads {lindex [rise_arrival $pin clk] 1}]
            say [format "%s clock pin loads at %.3f to %.3f ns" $tile \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
}

# Skew at the port registers
# These figures are printed, not judged: sign-off judges the skew at the
# port registers of each level.
foreach {clock ports} {
    clk {patch_* strip_* result_* scan_in[*] scan_out[*]}
    pclk {apb_* irq scan_in[31] scan_out[31]}
} {
    set registers {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            if {[get_full_name $cell] eq ""} continue
            foreach clock_pin [get_pins -of_objects $cell] {
                if {[get_property $clock_pin lib_pin_name] in {CLK A_CLK}} {
                    dict set registers [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
    set times {}
    foreach pin [dict values $registers] {
        set arrival [rise_arrival $pin $clock]
        if {[llength $arrival]} {
            lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        }
    }
    if {![llength $times]} {
        check 0 "no port register of $clock found"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "port registers of %s: %d, arrival %.3f to %.3f ns, mean %.3f, at most %.3f ns from the mean" \
        $clock [llength $times] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}

# Clock-path slew
# The slew at every pin of the tree is measured only where the constraints
# limit it, and this script does not measure it yet.
set limited {}
set folders [lsort -unique [lmap sdc_file $sdc_files {file dirname $sdc_file}]]
foreach path [glob -nocomplain {*}[lmap folder $folders {file join $folder *.sdc}]] {
    set text [read [set handle [open $path]]]
    close $handle
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
        lappend limited $path
    }
}
if {[llength $limited]} {
    check 0 "clock-path slew is limited in $limited, and this script does not measure it"
} else {
    say "skip clock-path slew: no constraint file sets set_max_transition -clock_path"
}

# Verdict
set elapsed [expr {[clock seconds] - $start}]
if {$failures} {
    figure "verdict FAIL"
    say "FAIL, $failures checks failed at $corner in $mode, in $elapsed s"
    exit 1
}
figure "verdict PASS"
close $figures
say "PASS at $corner in $mode, in $elapsed s"
exit 0
