# ----------------------------------------------------------------------
# spare_map.tcl
# Spare cluster map and use from a routed database
# ----------------------------------------------------------------------

set database $::env(SPARE_DB)
set run      $::env(SPARE_RUN)
set table    $::env(SPARE_TABLE)
set shapes   $::env(SPARE_SHAPES)

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------
# Clusters and the state of each cell
# ----------------------------------------------------------------------

# A spare gate is in use once any input leaves its cluster's tie net or
# its output drives a net. A spare flop is in use once its data input
# leaves the tie net, because its output is part of a scan chain from
# the start. The tie cell serves its cluster and is not counted.
set clusters {}
set kinds    {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_(?:c\d+_r\d+|f\d+))_} [$inst getName] -> cluster]} continue
    set master [$inst getMaster]
    set kind   [lindex [split [$master getName] _] 0]
    if {[string match TIE* $kind]} continue

    set tie  [$block findNet ${cluster}_tie_lo]
    set used 0
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        set pin [$mterm getName]
        if {[$master isSequential]} {
            if {$pin eq "D" && ($net eq "NULL" || $net ne $tie)} { set used 1 }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || $net ne $tie} { set used 1 }
        } elseif {$net ne "NULL"} {
            set used 1
        }
    }

    set box [$inst getBBox]
    dict lappend clusters $cluster [list [$inst getName] $kind [$master isSequential] $used \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $kinds $kind]} { dict set kinds $kind {0 0} }
    lassign [dict get $kinds $kind] placed taken
    dict set kinds $kind [list [incr placed] [expr {$taken + $used}]]
}
if {![dict size $clusters]} {
    error "$database holds no spare cells"
}

# ----------------------------------------------------------------------
# Cross-check with the ECO's own list
# ----------------------------------------------------------------------

# The ECO's report lists the spare instances that it used, one a line,
# under a header that names the columns change and cell. Both accounts
# must agree.
set listed {}
set change_of {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set handle [open $::env(SPARE_USED)]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header [lindex $lines 0]
    set name_column   [lsearch -exact $header cell]
    set change_column [lsearch -exact $header change]
    if {$name_column < 0 || $change_column < 0} {
        error "$::env(SPARE_USED) has no header with the columns change and cell"
    }
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} continue
        lappend listed [lindex $line $name_column]
        dict set change_of [lindex $line $name_column] [lindex $line $change_column]
    }
    set found {}
    dict for {cluster cells} $clusters {
        foreach cell $cells {
            if {[lindex $cell 3]} { lappend found [lindex $cell 0] }
        }
    }
    set missing [lmap name $listed {expr {$name in $found ? [continue] : $name}}]
    set extra   [lmap name $found {expr {$name in $listed ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
        error "the ECO's list and the database disagree: listed but unchanged {$missing}, changed but not listed {$extra}"
    }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set names [lsort -dictionary [dict keys $clusters]]
set rows {}
set totals {0 0 0 0}
foreach cluster $names {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    set gates 0; set flops 0; set used 0
    foreach cell [dict get $clusters $cluster] {
        lassign $cell name kind sequential taken bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
        if {$sequential} { incr flops } else { incr gates }
        incr used $taken
    }
    set left [expr {$gates + $flops - $used}]
    lappend rows [list $cluster [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] \
        "[um $x0] to [um $x1]" "[um $y0] to [um $y1]" $gates $flops $used $left]
    lappend geometry [list $cluster $x0 $y0 $x1 $y1 $used]
    set totals [lmap total $totals value [list $gates $flops $used $left] {expr {$total + $value}}]
}

proc rst_table {header rows} {
    set widths {}
    foreach column $header { lappend widths [string length $column] }
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text [list $rule]
    foreach row [concat [list $header] $rows] {
        lappend text [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
        if {$row eq $header} { lappend text $rule }
    }
    lappend text $rule
    return [join $text \n]
}

set kind_rows {}
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] placed taken
    lappend kind_rows [list "``$kind``" $placed $taken [expr {$placed - $taken}]]
}
lassign $totals gates flops used left
lappend kind_rows [list total [expr {$gates + $flops}] $used $left]

set used_rows {}
foreach cluster $names {
    foreach cell [lsort -dictionary -index 0 [dict get $clusters $cluster]] {
        lassign $cell name kind sequential taken
        if {!$taken} continue
        set change [expr {[dict exists $change_of $name] ? [dict get $change_of $name] : "--"}]
        lappend used_rows [list "``$name``" "``$kind``" $cluster $change]
    }
}

# Table numbers and make target of the notes' section that includes them
set first  [expr {[info exists ::env(SPARE_NUMBER)] ? $::env(SPARE_NUMBER) : 9}]
set second [expr {$first + 1}]
set third  [expr {$first + 2}]
set target [expr {[info exists ::env(SPARE_TARGET)] ? $::env(SPARE_TARGET) : "spare-map"}]
set listed [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]

set handle [open $table w]
puts $handle ".. Generated by scripts/spare_map.tcl (make $target) from the database of"
puts $handle ".. run $run. Edit the script, not this file."
puts $handle ""
puts $handle "Table $first lists the spare clusters of run $run with their centres and"
puts $handle "extents in die coordinates. Every cluster also holds one tie cell, which"
puts $handle "ties its spare inputs low and is not counted. A cell counts as used when"
puts $handle "its inputs have left the cluster's tie net or its output drives a net."
puts $handle ""
puts $handle "Table $first. Spare clusters of run $run."
puts $handle ""
puts $handle [rst_table {Cluster {x um} {y um} {Extent x um} {Extent y um} Gates Flops Used Left} $rows]
puts $handle ""
puts $handle "Table $second gives the spare cells of run $run by kind."
puts $handle ""
puts $handle "Table $second. Spare cells by kind, run $run."
puts $handle ""
puts $handle [rst_table {Cell Placed Used Left} $kind_rows]
puts $handle ""
if {!$listed && ![llength $used_rows]} {
    puts $handle "No spare cell of run $run is in use."
} else {
    puts $handle "Table $third lists the spare cells that the database of run $run uses, with"
    puts $handle "the B0 change that each one serves, 1 for the admission stop at the mark"
    puts $handle "and 2 for the sticky flag."
    if {![llength $used_rows]} {
        puts $handle "The database of run $run uses none."
        set used_rows [list {none -- -- --}]
    }
    puts $handle ""
    puts $handle "Table $third. Spare cells in use, run $run."
    puts $handle ""
    puts $handle [rst_table {Cell Kind Cluster Change} $used_rows]
}
close $handle

# ----------------------------------------------------------------------
# Shapes for the picture
# ----------------------------------------------------------------------

set handle [open $shapes w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $handle "dbu $dbu"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach entry $geometry {
    puts $handle "cluster $entry"
}
close $handle

puts "Spare map of run $run: [llength $names] clusters, [expr {$gates + $flops}] cells, $used used, $left left"
