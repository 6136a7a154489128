# ----------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/5_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------

# A 30-gate change of comparator, enable and sticky-flag logic maps to
# these kinds. Two scan flops hold new state.
set gate_kinds {
    INVx1_ASAP7_75t_L    4
    NAND2x1_ASAP7_75t_L  4
    NOR2x1_ASAP7_75t_L   4
    AND2x2_ASAP7_75t_L   2
    OR2x2_ASAP7_75t_L    2
    XNOR2x1_ASAP7_75t_L  3
    XOR2x1_ASAP7_75t_L   1
    AOI21x1_ASAP7_75t_L  2
    OAI21x1_ASAP7_75t_L  2
    AOI22x1_ASAP7_75t_L  2
    OAI22x1_ASAP7_75t_L  1
    NAND3x1_ASAP7_75t_L  1
    NOR3x1_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_L    1
}
set flop_kind SDFHx1_ASAP7_75t_L
set flops_per_cluster 2
set tie_kind  TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------

# Rows by their y, and what already stands in them
set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_at {y x0 x1} {
    global rows_at taken blocked
    if {![dict exists $rows_at $y]} { return "" }
    set found ""
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} { set found $row }
    }
    if {$found eq ""} { return "" }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span a b
            if {$x0 < $b && $x1 > $a} { return "" }
        }
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y >= $by0} { return "" }
    }
    return $found
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
# Both pitches stay within 30 um. The columns are kept to 28 um, so that
# clusters pushed aside by a macro still cover the rows next to it.
set pitch_x 28.0
set pitch_y 30.0
set columns [expr {int(ceil(double([$core dx]) / ($pitch_x * $dbu)))}]
set levels  [expr {int(ceil(double([$core dy]) / ($pitch_y * $dbu)))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $levels}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set masters {}
foreach {kind count} $gate_kinds {
    for {set i 0} {$i < $count} {incr i} { lappend masters $kind }
}
for {set i 0} {$i < $flops_per_cluster} {incr i} { lappend masters $flop_kind }
lappend masters $tie_kind

# The cluster is laid out over three rows of about equal length
set groups {{} {} {}}
set lengths {0 0 0}
foreach kind $masters {
    set width [[$db findMaster $kind] getWidth]
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    lset groups $shortest [concat [lindex $groups $shortest] $kind]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + $width}]
}

set clock_net   [$block findNet clk]
set scan_enable [$block findNet scan_en]
set centres     {}
set untouchable {}

# ----------------------------------------------------------------------
# Placing one cluster
# ----------------------------------------------------------------------

# The cluster goes to the nearest spot, spiralling out from the target,
# where all three of its rows are free.
proc place_cluster {prefix target_x target_y} {
    global block db dbu core row_height site_width groups lengths taken
    global tie_kind flop_kind clock_net scan_enable centres untouchable

    set spot ""
    for {set reach 0} {$reach <= 30 && $spot eq ""} {incr reach} {
        foreach dx [list 0 -$reach $reach] {
            foreach dy [list 0 -$reach $reach] {
                if {$spot ne ""} continue
                set x [expr {$target_x + $dx * $dbu}]
                set y [expr {[$core yMin] + $row_height * round(($target_y + $dy * $dbu * 0.5 - [$core yMin]) / $row_height)}]
                set plan {}
                foreach group $groups length $lengths offset {-1 0 1} {
                    set row_y [expr {$y + $offset * $row_height}]
                    set x0 [expr {[$core xMin] + $site_width * round(($x - $length / 2.0 - [$core xMin]) / $site_width)}]
                    set row [free_at $row_y $x0 [expr {$x0 + $length}]]
                    if {$row eq ""} { set plan {}; break }
                    lappend plan [list $row $x0 $group]
                }
                if {[llength $plan] == 3} { set spot $plan }
            }
        }
    }
    if {$spot eq ""} {
        error "no room for the spare cluster near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}])"
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    set index 0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $spot {
        lassign $entry row x group
        set y [[$row getBBox] yMin]
        foreach kind $group {
            set master [$db findMaster $kind]
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $kind _] 0]]_$index]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
            set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
            set sum_y [expr {$sum_y + $y + $row_height / 2.0}]
            set x [expr {$x + [$master getWidth]}]
            incr index

            if {$kind eq $tie_kind} {
                [$inst findITerm L] connect $tie_net
                lappend untouchable $inst
            } elseif {$kind eq $flop_kind} {
                # The flops sit on the ungated core clock, and the
                # chains reach their SI when they are stitched.
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $tie_net
            } else {
                foreach term [$inst getITerms] {
                    set mterm [$term getMTerm]
                    if {[$mterm getSigType] ne "SIGNAL"} continue
                    if {[$mterm getIoType] eq "INPUT"} { $term connect $tie_net }
                }
                lappend untouchable $inst
            }
        }
    }
    lappend untouchable $tie_net
    lappend centres [list [expr {$sum_x / $index}] [expr {$sum_y / $index}]]
}

# Row point farthest from every cluster: distance, x and y in DBU
proc farthest_point {} {
    global block dbu centres
    set worst {0.0 0 0}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {$x + $dbu}]} {
            set nearest 1e12
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y]
            }
        }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

for {set column 0} {$column < $columns} {incr column} {
    for {set level 0} {$level < $levels} {incr level} {
        place_cluster [format "spare_c%02d_r%d" $column $level] \
            [expr {[$core xMin] + ($column + 0.5) * $step_x}] \
            [expr {[$core yMin] + ($level + 0.5) * $step_y}]
    }
}

# Every row point must lie within 25 um of a cluster. Where a macro has
# pushed clusters apart, one more cluster goes to the farthest point.
set coverage 25.0
set added 0
lassign [farthest_point] worst worst_x worst_y
while {$worst > ($coverage - 1.0) * $dbu && $added < 8} {
    place_cluster [format "spare_f%d" $added] $worst_x $worst_y
    incr added
    lassign [farthest_point] worst worst_x worst_y
}

# Gates and ties are kept from repair, flops stay free for the clock
# tree builder. The supplies are joined first, since global_connect
# skips what is marked.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Placed %d spare clusters (%d x %d and %d more), %.1f um2, farthest row point %.1f um from a cluster at (%.1f, %.1f)" \
    [llength $centres] $columns $levels $added $spare_area \
    [expr {$worst / $dbu}] [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}]]
if {$worst > $coverage * $dbu} {
    error "a row point lies [expr {$worst / $dbu}] um from the nearest spare cluster"
}

write_db $::flow_dir/6_spares.odb
