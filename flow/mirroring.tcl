# ----------------------------------------------------------------------
# mirroring.tcl
# Cell mirroring in a fixed net order
# ----------------------------------------------------------------------

# optimize_mirroring takes nets of equal length in an order that follows
# their addresses in memory, and these differ between runs of a long
# threaded session: four tree-stage runs of D1 from one placed database
# mirrored up to nine buffers at the core's west edge differently (runs
# rep-1 to rep-4). This is the same greedy pass with the nets ordered by length
# and then by id, so that the stage repeats exactly.

set mirror_nets {}
set net_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} continue
    set box [$net getTermBBox]
    dict set net_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend mirror_nets [list [expr {[$box dx] + [$box dy]}] $net]
}
set mirror_nets [lsort -integer -decreasing -index 0 $mirror_nets]

# Cells with a pin on the edge of a net's box
set candidates {}
set seen [dict create]
foreach entry $mirror_nets {
    set net [lindex $entry 1]
    lassign [dict get $net_boxes $net] x0 y0 x1 y1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || ![$inst isCore] || [$inst isFixed]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
            lappend candidates $inst
            dict set seen $inst 1
        }
    }
}

proc instance_length {inst} {
    global net_boxes
    set length 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $net_boxes $net]} {
            lassign [dict get $net_boxes $net] x0 y0 x1 y1
            incr length [expr {$x1 - $x0 + $y1 - $y0}]
        }
    }
    return $length
}

# A cell stays mirrored unless its nets grow
set mirror_orient {R0 MY MY R0 MX R180 R180 MX}
set mirrored 0
foreach inst $candidates {
    set before [instance_length $inst]
    set orient [$inst getOrient]
    set saved [dict create]
    $inst setLocationOrient [dict get $mirror_orient $orient]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $net_boxes $net] && ![dict exists $saved $net]} {
            dict set saved $net [dict get $net_boxes $net]
            set box [$net getTermBBox]
            dict set net_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[instance_length $inst] > $before} {
        $inst setLocationOrient $orient
        dict for {net box} $saved {
            dict set net_boxes $net $box
        }
    } else {
        incr mirrored
    }
}
puts "mirrored $mirrored of [llength $candidates] cells"
