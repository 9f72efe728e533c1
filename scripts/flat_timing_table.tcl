# Flat timing table of both corners and modes

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set groups {stall broadcast map rst_n scan_en scan_in cost scan_out}
set modes {func shift}
set kinds {setup hold}
set corners {slow fast}
set problems 0
set slack [dict create]

proc say {text} {
    puts "flat_timing_table: $text"
    flush stdout
}

proc problem {text} {
    global problems
    say "FAIL  $text"
    incr problems
}

if {[llength $argv] != 5} {
    say "FAIL, give the figures of slow func, slow shift, fast func and fast shift, and the table to write"
    exit 1
}
set table_file [lindex $argv end]

# Groups that case analysis holds constant in a mode
# The session checks that the pins are constant; this list keeps any other
# group from passing without a path. CONSTANT_GROUPS names the pairs as
# group:mode, as for the sessions. Release 1.1's top holds all three.
set constant_pairs {scan_en:func scan_en:shift rst_n:shift}
if {[info exists ::env(CONSTANT_GROUPS)]} {
    set constant_pairs $::env(CONSTANT_GROUPS)
}
set constant_groups {}
foreach pair $constant_pairs {
    lassign [split $pair :] group mode
    if {[llength [split $pair :]] != 2 || $group ni $groups || $mode ni $modes} {
        say "FAIL, constant group '$pair' is not a group:mode pair of the table"
        exit 1
    }
    lappend constant_groups [list $group $mode]
}
say "constant by case analysis: [join $constant_pairs {, }]"

# Sessions in the order of the arguments
set sessions {}
foreach corner $corners {
    foreach mode $modes {
        lappend sessions $corner $mode
    }
}

# Figures of each session
# A line is the corner, the mode, a figure (tile, group, kind, slack in ns,
# or none with an optional reason) or the session's verdict. Anything else
# is a failure.
foreach {corner mode} $sessions path [lrange $argv 0 end-1] {
    say "reading the $corner corner in $mode from $path"
    if {![file isfile $path]} {
        problem "no figures of the $corner corner in $mode, missing file $path"
        continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set named_corner {}
    set named_mode {}
    set verdicts {}
    set number 0
    foreach line [split [string trimright $text \n] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields first second third fourth fifth
        set figure_line [expr {[llength $fields] in {4 5} && $first in $tiles && $second in $groups && $third in $kinds}]
        if {[llength $fields] == 2 && $first eq "corner"} {
            lappend named_corner $second
        } elseif {[llength $fields] == 2 && $first eq "mode"} {
            lappend named_mode $second
        } elseif {[llength $fields] == 2 && $first eq "verdict" && $second in {PASS FAIL}} {
            lappend verdicts $second
        } elseif {$figure_line && (([llength $fields] == 4 && ($fourth eq "none" || [regexp {^-?[0-9]+(\.[0-9]+)?$} $fourth]))
                                  || ([llength $fields] == 5 && $fourth eq "none" && $fifth eq "constant"))} {
            set key [list $corner $mode $first $second $third]
            if {[dict exists $slack $key]} {
                problem "$path line $number repeats $first $second $third"
                continue
            }
            dict set slack $key [lrange $fields 3 end]
        } else {
            problem "$path line $number not understood: $line"
        }
    }

    # Check that the file is the session's, and that the session passed
    if {$named_corner ne [list $corner]} {
        problem "$path names corner '$named_corner', not $corner"
    }
    if {$named_mode ne [list $mode]} {
        problem "$path names mode '$named_mode', not $mode"
    }
    if {![llength $verdicts]} {
        problem "the $corner session in $mode did not finish"
    } elseif {$verdicts ne "PASS"} {
        problem "the $corner session in $mode did not pass (verdict $verdicts)"
    }
}

# Every figure present and positive, or a listed constant group
set rows {}
set constants 0
foreach tile $tiles {
    foreach group $groups {
        foreach mode $modes {
            foreach kind $kinds {
                set row [list $tile $group $mode $kind]
                foreach corner $corners {
                    set name "$tile $group $kind at $corner in $mode"
                    set key [list $corner $mode $tile $group $kind]
                    if {![dict exists $slack $key]} {
                        problem "$name: no figure"
                        lappend row missing
                        continue
                    }
                    set value [dict get $slack $key]
                    if {$value eq "none constant"} {
                        if {[list $group $mode] ni $constant_groups} {
                            problem "$name: no path found and $group is not listed as constant in $mode"
                        } else {
                            incr constants
                        }
                        lappend row constant
                        continue
                    }
                    if {$value eq "none"} {
                        problem "$name: no path found"
                        lappend row none
                        continue
                    }
                    if {$value <= 0} {
                        problem [format "%s: slack %.3f ns is not positive" $name $value]
                    }
                    lappend row [format "%.3f" $value]
                }
                lappend rows $row
            }
        }
    }
}

# Draw a simple table, for the log and for the documents
set header [list Tile Group Mode Check {*}[lmap corner $corners {string totitle $corner}]]
set widths [lmap title $header {string length $title}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list $rule [string trimright [join [lmap width $widths title $header {format %-*s $width $title}] "  "]] $rule]
foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
}
lappend lines $rule
say "worst slack in ns of the paths across each tile's edge:"
puts [join $lines \n]
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
say "table written to $table_file"

# Verdict
if {$problems} {
    say "FAIL, $problems problems"
    exit 1
}
say "PASS, [dict size $slack] figures, every slack positive, $constants constant by case analysis"
exit 0
