# lmm_top ECO edits

# Fanout repair
# Timing repair at routing rebuffers without regard to the library's fanout
# limit of eight, and in run S4 it left one buffer of the reset tree driving
# nine pins. Each net over the limit gets a buffer that takes half of its
# loads; antenna diodes are no loads. Repairing the design rules as a whole
# here was tried and refused, since it answers estimated loads and found no
# room between the filler cells.
set fanout_limit 8
set crowded {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set ports [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    if {[llength $loads] + $ports > $fanout_limit} {
        lappend crowded [list [$net getName] [lsort $loads]]
    }
}
puts "flow: [llength $crowded] nets over the fanout limit of $fanout_limit"

# Split each, with the filler cells out of the way until the new buffers
# are placed
if {[llength $crowded]} {
    remove_fillers
    foreach entry $crowded {
        lassign $entry name loads
        set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        puts "flow: $name drives [llength $loads] pins, a buffer takes [llength $half]"
        insert_buffer -load_pins [get_pins $half] -buffer_cell sg13g2_buf_4 -buffer_name fanout_split -net_name fanout_split
    }
    detailed_placement
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
}
