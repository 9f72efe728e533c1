# Flat timing table of both corners

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set groups {stall broadcast map}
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

if {[llength $argv] != 3} {
    say "FAIL, give the slow figures, the fast figures and the table to write"
    exit 1
}
lassign $argv slow_file fast_file table_file

# Figures of each corner
# A line is the corner, a figure (tile, group, kind, slack in ns or none) or
# the session's verdict. Anything else is a failure.
foreach corner $corners path [list $slow_file $fast_file] {
    say "reading the $corner corner from $path"
    if {![file isfile $path]} {
        problem "no figures of the $corner corner, missing file $path"
        continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set named {}
    set verdicts {}
    set number 0
    foreach line [split [string trimright $text \n] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields first second third fourth
        if {[llength $fields] == 2 && $first eq "corner"} {
            lappend named $second
        } elseif {[llength $fields] == 2 && $first eq "verdict" && $second in {PASS FAIL}} {
            lappend verdicts $second
        } elseif {[llength $fields] == 4 && $first in $tiles && $second in $groups && $third in $kinds
                  && ($fourth eq "none" || [regexp {^-?[0-9]+(\.[0-9]+)?$} $fourth])} {
            set key [list $corner $first $second $third]
            if {[dict exists $slack $key]} {
                problem "$path line $number repeats $first $second $third"
                continue
            }
            dict set slack $key $fourth
        } else {
            problem "$path line $number not understood: $line"
        }
    }

    # Check that the file is the corner's, and that its session passed
    if {$named ne [list $corner]} {
        problem "$path names corner '$named', not $corner"
    }
    if {![llength $verdicts]} {
        problem "the $corner session did not finish"
    } elseif {$verdicts ne "PASS"} {
        problem "the $corner session did not pass (verdict $verdicts)"
    }
}

# Every figure present and positive
set cells {}
foreach tile $tiles {
    set row [list $tile]
    foreach group $groups {
        foreach kind $kinds {
            foreach corner $corners {
                set key [list $corner $tile $group $kind]
                if {![dict exists $slack $key]} {
                    problem "$tile $group $kind at $corner: no figure"
                    lappend row missing
                    continue
                }
                set value [dict get $slack $key]
                if {$value eq "none"} {
                    problem "$tile $group $kind at $corner: no path found"
                    lappend row none
                    continue
                }
                if {$value <= 0} {
                    problem [format "%s %s %s at %s: slack %.3f ns is not positive" $tile $group $kind $corner $value]
                }
                lappend row [format "%.3f" $value]
            }
        }
    }
    lappend cells $row
}

# Draw a grid table, for the log and for the documents
# Each group and kind spans its two corners, and the tile column spans both
# header rows.
set width 8
foreach row $cells {
    foreach cell [lrange $row 1 end] {
        set width [expr {max($width, [string length $cell] + 2)}]
    }
}
set tile_width 9
set span [expr {2 * $width + 1}]
set rule "+[string repeat - $tile_width]"
set middle_rule "|[string repeat { } $tile_width]"
set header_rule "+[string repeat = $tile_width]"
set first_header "|[format { %-*s} [expr {$tile_width - 1}] Tile]"
set second_header "|[string repeat { } $tile_width]"
foreach group $groups {
    foreach kind $kinds {
        set title "[string totitle $group] $kind"
        append rule "+[string repeat - $span]"
        append first_header "|[format { %-*s} [expr {$span - 1}] $title]"
        foreach corner $corners {
            append middle_rule "+[string repeat - $width]"
            append header_rule "+[string repeat = $width]"
            append second_header "|[format { %-*s} [expr {$width - 1}] [string totitle $corner]]"
        }
    }
}
set lines [list "$rule+" "$first_header|" "$middle_rule+" "$second_header|" "$header_rule+"]
set columns [expr {[llength $groups] * [llength $kinds] * [llength $corners]}]
set row_rule "+[string repeat - $tile_width][string repeat "+[string repeat - $width]" $columns]+"
foreach row $cells {
    set line "|[format { %-*s} [expr {$tile_width - 1}] [lindex $row 0]]"
    foreach cell [lrange $row 1 end] {
        append line "|[format { %-*s} [expr {$width - 1}] $cell]"
    }
    lappend lines "$line|" $row_rule
}
say "worst slack in ns of the paths into each tile:"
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
say "PASS, [dict size $slack] figures, every slack positive"
exit 0
