# ----------------------------------------------------------------------
# d1_ties.tcl
# Shared tie cells on the constant pins of each macro
# ----------------------------------------------------------------------

# Sourced by the global placement stage after repair_tie_fanout has given
# every constant input a tie cell of its own. The constant pins of one
# macro and one polarity share a tie cell, in groups of at most
# $tie_fanout pins whose span along the pin edge is at most twice
# $tie_reach, so that the tie at the middle of its group lies within
# $tie_reach um (Manhattan, pin centre to tie centre, with the tie in
# front of the pin edge) of every pin it drives. The limits are the
# specification's (D1 section, tie cells). Logic cells keep their own tie.
set tie_fanout 64
set tie_reach  12.0

set tie_block [ord::get_db_block]
set tie_dbu   [$tie_block getDbUnitsPerMicron]

# Constant pins of every macro, by macro and polarity, each with the tie
# cell that repair_tie_fanout gave it
set tie_groups [dict create]
foreach inst [$tie_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE*x1_ASAP7_75t_L $master]} continue
    set output [expr {[string match TIEHI* $master] ? "H" : "L"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} continue
    dict lappend tie_groups [list [$macro getName] $master] [list $load $inst $net]
}

set tie_before 0
set tie_after  0
set tie_report [open $::flow_dir/reports/7_ties.rpt w]
puts $tie_report [format "%-48s %-22s %5s %9s %9s" macro tie pins span_um reach_um]
dict for {key entries} $tie_groups {
    lassign $key macro_name master
    set macro [$tie_block findInst $macro_name]
    set box   [$macro getBBox]
    # the pin edge faces west in R0 and east in MY
    set front [expr {[$macro getOrient] eq "MY" ? [$box xMax] + round(1.0 * $tie_dbu) : [$box xMin] - round(1.0 * $tie_dbu)}]
    set sorted [lsort -integer -index 0 [lmap entry $entries { list [[[lindex $entry 0] getBBox] yCenter] {*}$entry }]]
    incr tie_before [llength $sorted]

    # Greedy groups along the edge
    set groups {}
    set group {}
    foreach entry $sorted {
        set y [lindex $entry 0]
        if {[llength $group] && ([llength $group] >= $tie_fanout
                || $y - [lindex $group 0 0] > round(2.0 * $tie_reach * $tie_dbu) - round(2.0 * $tie_dbu))} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }

    foreach group $groups {
        lassign [lindex $group 0] y0 first_load keep_inst keep_net
        set y1 [lindex $group end 0]
        set middle [expr {($y0 + $y1) / 2}]
        foreach entry [lrange $group 1 end] {
            lassign $entry y load inst net
            $load disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            $load connect $keep_net
        }
        $keep_inst setLocation [expr {$front - [[$keep_inst getMaster] getWidth] / 2}] $middle
        $keep_inst setPlacementStatus PLACED
        set reach 0.0
        foreach entry $group {
            set pin [[lindex $entry 1] getBBox]
            set reach [expr {max($reach, (abs([$pin xCenter] - $front) + abs([$pin yCenter] - $middle)) / double($tie_dbu))}]
        }
        puts $tie_report [format "%-48s %-22s %5d %9.2f %9.2f" $macro_name $master [llength $group] \
            [expr {($y1 - $y0) / double($tie_dbu)}] $reach]
        incr tie_after
    }
}
close $tie_report
puts "shared ties: $tie_before macro pins on $tie_after tie cells (at most $tie_fanout pins and $tie_reach um a tie)"
