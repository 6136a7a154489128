# ----------------------------------------------------------------------
# keepouts.tcl
# Row cuts, blocked gaps and hold-buffer strips around the macros
# ----------------------------------------------------------------------

# Sourced by each level's floorplan once its macros are placed; reads
# $channel, the narrowest gap that keeps its rows, and the core edges
# $core_x, $core_y, $core_right and $core_top in um.

# Rows stop 1 um short of every macro
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# A gap narrower than a channel between two macros, or between a macro
# and the core edge, is too small for its own taps, so its rows are
# removed and it is blocked for placement.
proc block_gap {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gap_x0 [expr {round($x0 * $dbu)}]
    set gap_x1 [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} continue
        if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
        set site  [$row getSite]
        set width [$site getWidth]
        set name  [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y  [$box yMin]
        odb::dbRow_destroy $row
        set left_sites  [expr {($gap_x0 - $row_x0) / $width}]
        set right_start [expr {$row_x0 + $width * int(ceil(double($gap_x1 - $row_x0) / $width))}]
        set right_sites [expr {($row_x1 - $right_start) / $width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left_sites $width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_start $row_y $orient HORIZONTAL $right_sites $width
        }
    }
}

set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set edges [list \
    [list [expr {$core_x - 1}] $core_y $core_x $core_top] \
    [list $core_right $core_y [expr {$core_right + 1}] $core_top] \
    [list $core_x [expr {$core_y - 1}] $core_right $core_y] \
    [list $core_x $core_top $core_right [expr {$core_top + 1}]]]

set gaps {}
foreach a $boxes {
    foreach b [concat $boxes $edges] {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        foreach {gap region} [list \
            [expr {$bx0 - $ax1}] [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] \
            [expr {$ax0 - $bx1}] [list $bx1 [expr {max($ay0, $by0)}] $ax0 [expr {min($ay1, $by1)}]]] {
            if {$gap > 0.01 && $gap < $channel - 0.01 && $overlap_y > 0} { lappend gaps $region }
        }
        foreach {gap region} [list \
            [expr {$by0 - $ay1}] [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] \
            [expr {$ay0 - $by1}] [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0]] {
            if {$gap > 0.01 && $gap < $channel - 0.01 && $overlap_x > 0} { lappend gaps $region }
        }
    }
}
set gaps [lsort -unique $gaps]
foreach region $gaps {
    block_gap {*}$region
}
puts "Blocked [llength $gaps] gaps narrower than $channel um"

# Hold buffers go next to the SRAM inputs after the clock tree, so a
# strip in front of every pin edge is kept free of logic by a soft
# blockage, which the global placer obeys and repair may fill.
set reserve 2.16
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    switch [$inst getOrient] {
        R0 { set strip [list [expr {$x0 - $reserve}] $y0 $x0 $y1] }
        MY { set strip [list $x1 $y0 [expr {$x1 + $reserve}] $y1] }
    }
    create_blockage -region $strip -soft
}
