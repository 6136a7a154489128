# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, supply and scan targets on a placed database
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------

# LEVEL is a0 (the default), d1, the derivative in its second outline,
# c0, the stepping in A0's outline with D1's shared ties, or e0, C0 closed
# again at 769.2 ps, which keeps C0's floorplan and targets.
# Plan positions are given along a nominal core length and scaled to the
# length of the database.
set level a0
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
    set level $::env(LEVEL)
}
switch -- $level {
    a0 {
        set plan_length   420.0
        set aspect_limits {4.5 5.5}
        set aspect_rule   "is not about 5:1"
        set section_ends  {175.0 290.0}
        set cell_limits   {45000 55000}
        set cell_plan     50,000
    }
    d1 {
        set plan_length   276.0
        set aspect_limits {1.9 2.1}
        set aspect_rule   "is outside 1.9 to 2.1"
        set die_limits    {38600.0 40200.0}
        set section_ends  {117.0 209.0}
        set cell_limits   {49500 60500}
        set cell_plan     55,000
    }
    c0 - e0 {
        set plan_length   420.0
        set aspect_limits {4.5 5.5}
        set aspect_rule   "is not about 5:1"
        set section_ends  {175.0 290.0}
        set cell_limits   {49500 60500}
        set cell_plan     55,000
    }
    default {
        puts "FAIL unknown level '$level': a0, d1, c0 or e0"
        exit 1
    }
}

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set core  [$block getCoreArea]
set west  [um [$core xMin]]
set east  [um [$core xMax]]
set south [um [$core yMin]]
set north [um [$core yMax]]
set along [expr {($east - $west) / $plan_length}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set aspect [expr {($east - $west) / ($north - $south)}]
puts [format "Core %.1f x %.1f um, aspect %.2f" [expr {$east - $west}] [expr {$north - $south}] $aspect]
lassign $aspect_limits aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    fail [format "outline aspect %.2f %s" $aspect $aspect_rule]
}
if {[info exists die_limits]} {
    set die [$block getDieArea]
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    puts [format "Die %.3f x %.3f um, %.1f um2" [um [$die dx]] [um [$die dy]] $die_area]
    lassign $die_limits die_low die_high
    if {$die_area < $die_low || $die_area > $die_high} {
        fail [format "die area %.1f um2 is outside %.0f to %.0f um2" $die_area $die_low $die_high]
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Side of the die that each SRAM's pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {west 0 east 0 south 0 north 0}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        set distances [list \
            west  [expr {[$pin xMin] - [$box xMin]}] \
            east  [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] \
            north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr sums $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    set name [$inst getName]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }

    # Every SRAM stands upright. Keys face east or west into their
    # shared channels, the band and context macros face east, and the
    # install queue faces west.
    if {$level in {a0 c0 e0}} {
        switch [$master getName] {
            fakeram_256x128   { set wanted {east west} }
            fakeregfile_64x64 { set wanted west }
            default           { set wanted east }
        }
        set side [pin_side $inst]
        if {$side ni $wanted} {
            fail "macro $name orientation [$inst getOrient] puts its pins $side, not [join $wanted { or }]"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            fail "macro $name orientation [$inst getOrient] is not upright"
        }
    } elseif {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name orientation [$inst getOrient] is not upright (R0 or MY)"
    }
}
puts "[llength $macros] macros, [format %.1f $macro_area] um2"
if {[llength $macros] != 16} {
    fail "[llength $macros] macros where 16 are planned"
}

# D1 rows from west to east: keys against the north edge in two facing
# pairs, rates and meter state against the south edge in three, then the
# context on the north edge and the install queue on the south edge
if {$level eq "d1"} {
    set rows {keys {} meter {} context {} install {}}
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            fakeram_256x128    { dict lappend rows keys $inst }
            fakeram7_256x32    { dict lappend rows meter $inst }
            fakeregfile_128x64 { dict lappend rows meter $inst }
            fakeregfile_32x46  { dict lappend rows context $inst }
            fakeregfile_64x64  { dict lappend rows install $inst }
        }
    }
    set edge_tolerance [expr {round(0.5 * $dbu)}]
    foreach {row edge planned paired} {
        keys    north 4 1
        meter   south 6 1
        context north 3 0
        install south 3 0
    } {
        set members [lsort -integer -index 0 [lmap inst [dict get $rows $row] { list [[$inst getBBox] xMin] $inst }]]
        set members [lmap member $members { lindex $member 1 }]
        dict set rows $row $members
        if {[llength $members] != $planned} {
            fail "[llength $members] $row macros where $planned are planned"
            continue
        }
        foreach inst $members {
            set box [$inst getBBox]
            set offset [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
            if {$offset > $edge_tolerance} {
                fail [format "macro %s lies %.2f um off the %s edge" [$inst getName] [um $offset] $edge]
            }
        }
        if {!$paired} continue
        foreach {first second} $members {
            set pins_first  [pin_side $first]
            set pins_second [pin_side $second]
            if {$pins_first ne "east"} {
                fail "macro [$first getName] orientation [$first getOrient] puts its pins $pins_first, away from its partner [$second getName]"
            }
            if {$pins_second ne "west"} {
                fail "macro [$second getName] orientation [$second getOrient] puts its pins $pins_second, away from its partner [$first getName]"
            }
            set gap [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
            if {$gap < 13.99 || $gap > 20.0} {
                fail [format "channel between macros %s and %s is %.2f um, not 14 to 20 um" \
                    [$first getName] [$second getName] $gap]
            }
        }
    }

    set meter_west [tcl::mathfunc::min {*}[lmap inst [dict get $rows meter] { [$inst getBBox] xMin }] 1e12]
    set meter_east [tcl::mathfunc::max {*}[lmap inst [dict get $rows meter] { [$inst getBBox] xMax }] -1e12]
    foreach inst [dict get $rows keys] {
        if {[[$inst getBBox] xMax] > $meter_west} {
            fail "key macro [$inst getName] lies east of the meter's west end"
        }
    }
    foreach inst [concat [dict get $rows context] [dict get $rows install]] {
        if {[[$inst getBBox] xMin] < $meter_east} {
            fail "macro [$inst getName] lies west of the meter's east end"
        }
    }
    puts [format "Macro rows: %d keys north, %d rates and meter state south, %d context north, %d install queue south" \
        {*}[lmap row {keys meter context install} { llength [dict get $rows $row] }]]
}

# The 14 um in front of every pin edge lie in the core and hold no
# other macro, so that the pins face a channel of logic.
set channel [expr {round(14.0 * $dbu) - 10}]
foreach inst $macros {
    set box [$inst getBBox]
    switch [pin_side $inst] {
        west  { set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]] }
        south { set front [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]] }
        north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]] }
    }
    lassign $front x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro [$inst getName] orientation [$inst getOrient] puts its pins on the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set q [$other getBBox]
        if {$x0 < [$q xMax] && [$q xMin] < $x1 && $y0 < [$q yMax] && [$q yMin] < $y1} {
            fail "macro [$inst getName] orientation [$inst getOrient] puts its pins within 14 um of macro [$other getName]"
        }
    }
}

foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            fail "macros [$a getName] and [$b getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No cell within 1 um of a macro, and none in a gap between macros that
# is narrower than a 14 um channel
set halo   [expr {round(1.0 * $dbu)}]
set narrow [expr {round(14.0 * $dbu)}]
set gaps {}
foreach a $macros {
    set p [$a getBBox]
    foreach b $macros {
        set q [$b getBBox]
        set overlap_y [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
        set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
        set gap_x [expr {[$q xMin] - [$p xMax]}]
        set gap_y [expr {[$q yMin] - [$p yMax]}]
        if {$gap_x > 10 && $gap_x < $narrow - 10 && $overlap_y > 0} {
            lappend gaps [list [$p xMax] [expr {max([$p yMin], [$q yMin])}] [$q xMin] [expr {min([$p yMax], [$q yMax])}]]
        }
        if {$gap_y > 10 && $gap_y < $narrow - 10 && $overlap_x > 0} {
            lappend gaps [list [expr {max([$p xMin], [$q xMin])}] [$p yMax] [expr {min([$p xMax], [$q xMax])}] [$q yMin]]
        }
    }
}

# Fill and decap cells (LEF class CORE SPACER) count nowhere, so that
# a final database is judged like a placed one.
set cell_area    0.0
set tap_area     0.0
set placed_cells 0
set slvt_cells   0
set sections     {west 0.0 middle 0.0 east 0.0}
lassign $section_ends west_end middle_end
set intruders    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} { incr placed_cells }
        if {[string match *_SL [$master getName]]} { incr slvt_cells }
        set x [expr {([um [$box xMin]] - $west) / $along}]
        set section [expr {$x < $west_end ? "west" : ($x < $middle_end ? "middle" : "east")}]
        dict set sections $section [expr {[dict get $sections $section] + $area}]
    }
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax]
            && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} { fail "cell [$inst getName] lies within 1 um of macro [$macro getName]" }
        }
    }
    foreach gap $gaps {
        lassign $gap x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} { fail "cell [$inst getName] lies in a gap narrower than a channel" }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells in keep-outs"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Cells include the spares and taps. The outline was sized for 48% of
# the final database, read as 47% to 49% there (specification, section
# 15.1). A placed database has the tree, hold repair and the ECO still
# to come, so it may not exceed 48%.
set core_area [expr {($east - $west) * ($north - $south)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2)" \
    $utilization $cell_area $tap_area $macro_area $core_area]
set final_database [expr {[info exists ::env(FINAL)] && $::env(FINAL)}]
if {$final_database} {
    if {abs($utilization - 48.0) > 1.0} {
        fail [format "final utilization %.1f%% is outside 47%% to 49%%" $utilization]
    }
} else {
    puts "Utilization is judged against 47% to 49% on the final database only"
    if {$utilization > 48.0} {
        fail [format "placed utilization %.1f%% already exceeds 48%%" $utilization]
    }
}

# Density of the free rows in each section of the length
set row_area {west 0.0 middle 0.0 east 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $dbu} {
        set position [expr {([um $x] - $west) / $along}]
        set section [expr {$position < $west_end ? "west" : ($position < $middle_end ? "middle" : "east")}]
        set width [expr {min($dbu, [$box xMax] - $x)}]
        dict set row_area $section [expr {[dict get $row_area $section] + [um $width] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
}
foreach section {west middle east} {
    set density [expr {100.0 * [dict get $sections $section] / max(1.0, [dict get $row_area $section])}]
    puts [format "Section %-6s cell density %.1f%% of its rows" $section $density]
    if {$density > 70.0} {
        fail [format "section %s is packed to %.1f%%" $section $density]
    }
}

# ----------------------------------------------------------------------
# Cell count and threshold voltage
# ----------------------------------------------------------------------

# Placed cells exclude taps, fill and decap. About 50,000 (A0) or
# 55,000 (D1, C0, E0) is read as within 10%. The D1, C0 and E0 estimates
# count the clock tree and repair, so a placed database is held to the
# upper end only.
set slvt_share [expr {100.0 * $slvt_cells / max(1, $placed_cells)}]
puts [format "Placed cells %d, SLVT %d (%.1f%%)" $placed_cells $slvt_cells $slvt_share]
lassign $cell_limits cells_low cells_high
if {$level in {d1 c0 e0} && !$final_database} {
    puts "Placed cells are judged against $cells_low to $cells_high on the final database only"
    if {$placed_cells > $cells_high} {
        fail "$placed_cells placed cells already exceed $cells_high"
    }
} elseif {$placed_cells < $cells_low || $placed_cells > $cells_high} {
    fail "$placed_cells placed cells where about $cell_plan are planned"
}
if {$slvt_share > 35.0} {
    fail [format "SLVT cells are %.1f%% of the cells, above 35%%" $slvt_share]
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Clusters by name, with their contents and centres
set clusters {}
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_(?:c\d+_r\d+|f\d+))_} $name -> cluster]} {
        fail "spare cell $name belongs to no cluster"
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set width  [um [expr {[$box xMax] - [$box xMin]}]]
    set height [um [expr {[$box yMax] - [$box yMin]}]]
    set spare_area [expr {$spare_area + $width * $height}]
    dict lappend clusters $cluster [list $inst [$master getName] \
        [expr {[um [$box xMin]] + $width / 2.0}] [expr {[um [$box yMin]] + $height / 2.0}]]
}

# A set holds the contents that most clusters have
set contents {}
dict for {cluster cells} $clusters {
    dict incr contents [lsort [lmap cell $cells { lindex $cell 1 }]]
}
set planned [lindex [lsort -integer -decreasing -stride 2 -index 1 $contents] 0]
set centres {}
set incomplete 0
dict for {cluster cells} $clusters {
    if {[lsort [lmap cell $cells { lindex $cell 1 }]] ne $planned} {
        incr incomplete
        fail "spare cluster $cluster holds [llength $cells] cells, not the planned [llength $planned]"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 2]}]
        set sum_y [expr {$sum_y + [lindex $cell 3]}]
    }
    lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set spare_share [expr {100.0 * $spare_area / max(1.0, $cell_area)}]
puts [format "Spares: %d clusters of %d cells, %d incomplete, %.1f um2 (%.2f%% of the cell area)" \
    [dict size $clusters] [llength $planned] $incomplete $spare_area $spare_share]
if {[dict size $clusters] == 0} {
    fail "no spare clusters"
}
if {$spare_share < 1.5 || $spare_share > 2.5} {
    fail [format "spare cells are %.2f%% of the cell area, not about 2%%" $spare_share]
}

# Spare flops hang on an ungated leaf of clk and are stitched
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
dict for {cluster cells} $clusters {
    foreach cell $cells {
        set inst [lindex $cell 0]
        if {![string match SDFH* [lindex $cell 1]]} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source ne "clk"} {
            fail "spare flop [$inst getName] is clocked through [expr {$source eq {} ? {nothing} : $source}], not straight from clk"
        }
        if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
            fail "spare flop [$inst getName] is on no scan chain"
        }
    }
}

# Every row point, the short rows beside the macros included, lies
# within 25 um of a complete set. Rows are sampled every 0.5 um, and
# the sets are sorted into 25 um columns to keep the search short.
set reach 25.0
set columns {}
foreach centre $centres {
    dict lappend columns [expr {int(floor([lindex $centre 0] / $reach))}] $centre
}
set worst {0.0 0.0 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    for {set step 0} {$x0 + 0.5 * $step <= $x1 + 1e-6} {incr step} {
        set x [expr {min($x0 + 0.5 * $step, $x1)}]
        set column [expr {int(floor($x / $reach))}]
        set nearest 1e9
        for {set near [expr {$column - 2}]} {$near <= $column + 2} {incr near} {
            if {![dict exists $columns $near]} continue
            foreach centre [dict get $columns $near] {
                lassign $centre cx cy
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
}
lassign $worst distance worst_x worst_y
puts [format "Spare coverage: farthest row point (%.1f, %.1f) is %s um from a set" $worst_x $worst_y \
    [expr {$distance > 2 * $reach ? "over [expr {2 * $reach}]" : [format %.1f $distance]}]]
if {$distance > $reach} {
    fail [format "row point (%.1f, %.1f) lies more than %.0f um from every spare set" $worst_x $worst_y $reach]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Edge, layer and ranges of each interface, as the pin script sets them.
# A0 holds its pins below M8 on any layer.
proc expected_side {name} {
    global level west east south north along
    if {$level in {a0 c0 e0}} {
        set middle [expr {($west + $east) / 2.0}]
        switch -glob $name {
            hdr_*     { return [list north {} [list $west [expr {$west + 130.0 * $along}]]] }
            clk - rst_n { return [list north {} [list [expr {$middle - 2.0}] [expr {$middle + 2.0}]]] }
            res_* - inst_* - cmpl_* {
                return [list south {} [list [expr {$west + 290.0 * $along}] [expr {$west + 410.0 * $along}]]]
            }
            ring_* - scan_out* { return [list east {} {0 1e9}] }
            scan_*    { return [list west {} {0 1e9}] }
            default   { return {} }
        }
    }
    set middle [expr {($south + $north) / 2.0}]
    set most   [list [expr {$south + 4.0}] [expr {$north - 4.0}]]
    set ends   [list $south [expr {$south + 3.5}] [expr {$north - 3.5}] $north]
    switch -glob $name {
        hdr_*       { return [list west M4 $most] }
        clk - rst_n { return [list west M4 [list [expr {$middle - 2.0}] [expr {$middle + 2.0}]]] }
        scan_out*   { return [list east M4 $ends] }
        scan_*      { return [list west M4 $ends] }
        res_* - inst_* - cmpl_* { return [list east M4 $most] }
        ring_*      { return [list south M5 [list [expr {$east - 26.0}] [expr {$east - 2.0}]]] }
        default     { return {} }
    }
}

set die [$block getDieArea]
set pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_pins
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    fail "supply pin $name is on [[$box getTechLayer] getName], not M7"
                }
            }
        }
        continue
    }
    incr pins
    set expected [expected_side $name]
    if {![llength $expected]} {
        fail "port $name belongs to no interface"
        continue
    }
    lassign $expected side wanted_layer ranges
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edges [list \
            west  [expr {[$box xMin] - [$die xMin]}] \
            east  [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] \
            north [expr {[$die yMax] - [$box yMax]}]]
        set found [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
        set along_edge [expr {$found in {north south} ? $x : $y}]
        set inside 0
        set between {}
        foreach {from to} $ranges {
            if {$along_edge >= $from && $along_edge <= $to} { set inside 1 }
            lappend between [format "between %.1f and %.1f" $from $to]
        }
        if {$found ne $side || !$inside} {
            fail [format "pin side of %s is %s at %.1f um, not %s %s" \
                $name $found $along_edge $side [join $between " or "]]
        }
        if {$wanted_layer ne "" && [$layer getName] ne $wanted_layer} {
            fail "pin layer of $name is [$layer getName], not $wanted_layer"
        }
        if {[$layer getRoutingLevel] > 7} {
            fail "pin $name is on [$layer getName], above M7"
        }
    }
}
puts "$pins signal pins checked"
if {$level eq "d1" && !$supply_pins} {
    fail "no supply pins"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "supply [$net getName] has a wire on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# The flow's own setting must stop signal routing at M7
set layers_file flow/layers.tcl
if {$level ne "a0" && [file exists flow/${level}_layers.tcl]} {
    set layers_file flow/${level}_layers.tcl
}
set handle [open $layers_file]
set layers [read $handle]
close $handle
if {![regexp -line {^set_routing_layers\s+-signal\s+M(\d+)-M(\d+)} $layers -> bottom top] || $top > 7} {
    fail "$layers_file does not keep signal routing at or below M7"
}

# D1 also holds the clock to M5 to M7 and every routed wire below M8
if {$level eq "d1"} {
    if {![regexp -line {^set_routing_layers\s.*-clock\s+M(\d+)-M(\d+)} $layers -> bottom top]
        || $bottom != 5 || $top != 7} {
        fail "$layers_file does not keep clock routing on M5 to M7"
    }
    set decoder [odb::dbWireDecoder]
    set routed 0
    set high_nets 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set highest 0
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$opcode <= $odb::dbWireDecoder_VWIRE} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
        if {$highest > 7} {
            incr high_nets
            if {$high_nets <= 5} { fail "net [$net getName] is routed on M$highest, above M7" }
        }
    }
    if {$high_nets > 5} {
        fail "[expr {$high_nets - 5}] more nets routed above M7"
    }
    if {$routed} {
        puts "Routing layers: $routed routed nets, $high_nets above M7"
    } elseif {$final_database} {
        fail "the final database holds no routed nets"
    } else {
        puts "Routing layers: no routed nets yet"
    }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "Scan chains not stitched yet ([llength $scan_flops] scan flops)"
} else {
    # Follow each chain from its scan input to its scan output, through
    # the buffers that repair may have put on its nets
    proc chain_step {net} {
        foreach out [$net getBTerms] {
            if {[string match scan_out* [$out getName]]} { return [list port [$out getName]] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set found [chain_step [$output getNet]]
                        if {[llength $found]} { return $found }
                    }
                }
            }
        }
        return {}
    }

    set on_chain 0
    set chains 0
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set length 0
        set ended ""
        while {$length <= [llength $scan_flops]} {
            lassign [chain_step $net] kind object
            if {$kind eq "flop"} {
                incr length
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} break
            } else {
                if {$kind eq "port"} { set ended $object }
                break
            }
        }
        if {$ended ne "scan_out\[$index\]"} {
            fail "chain $index from scan_in\[$index\] ends at [expr {$ended eq {} ? {no port} : $ended}]"
        }
        incr chains
        incr on_chain $length
        lappend lengths $length
    }
    puts "Scan chains: $chains, lengths [lsort -integer $lengths], [llength $scan_flops] scan flops"
    if {$chains != 17} {
        fail "$chains scan chains where 17 are planned"
    }
    if {$on_chain != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - $on_chain}] scan flops are on no chain"
    }
}

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# A D1, C0 or E0 tie cell on macro pins serves one macro with at most 64 pins,
# each within 12 um of it (Manhattan, pin centre to tie centre). Logic
# keeps a tie cell for each constant input.
if {$level in {d1 c0 e0}} {
    set tie_fanout 64
    set tie_reach  12.0
    set macro_ties 0
    set macro_tie_pins 0
    set logic_ties 0
    set widest 0
    set farthest 0.0
    set tie_faults 0
    proc tie_fault {message} {
        global tie_faults
        incr tie_faults
        if {$tie_faults <= 10} { fail $message }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
        set loads {}
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load getInst] ne $inst} { lappend loads $load }
            }
        }
        set owners {}
        set logic_loads 0
        foreach load $loads {
            if {[[[$load getInst] getMaster] isBlock]} {
                dict incr owners [[$load getInst] getName]
            } else {
                incr logic_loads
            }
        }
        if {![dict size $owners]} {
            incr logic_ties
            continue
        }
        incr macro_ties
        incr macro_tie_pins [llength $loads]
        set widest [expr {max($widest, [llength $loads])}]
        set name [$inst getName]
        if {[dict size $owners] > 1 || $logic_loads} {
            tie_fault "tie cell $name drives pins of [join [dict keys $owners] {, }][expr {$logic_loads ? " and $logic_loads logic pins" : ""}]"
        }
        if {[llength $loads] > $tie_fanout} {
            tie_fault "tie cell $name drives [llength $loads] pins, above $tie_fanout"
        }
        if {![$inst isPlaced]} {
            tie_fault "tie cell $name is not placed"
            continue
        }
        set box [$inst getBBox]
        set reach 0.0
        set reach_pin ""
        foreach load $loads {
            set pin [$load getBBox]
            set distance [um [expr {abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0
                + abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0}]]
            if {$distance > $reach} {
                set reach $distance
                set reach_pin [[$load getInst] getName]/[[$load getMTerm] getName]
            }
        }
        set farthest [expr {max($farthest, $reach)}]
        if {$reach > $tie_reach} {
            tie_fault [format "tie cell %s lies %.1f um from pin %s, beyond %.0f um" $name $reach $reach_pin $tie_reach]
        }
    }
    if {$tie_faults > 10} {
        fail "[expr {$tie_faults - 10}] more tie cell faults"
    }
    puts [format "Tie cells: %d on macro pins (%d pins, at most %d a cell, farthest %.1f um), %d on logic" \
        $macro_ties $macro_tie_pins $widest $farthest $logic_ties]
    if {$macro_ties == 0} {
        fail "no tie cell drives a macro pin"
    }
}

# ----------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------

# D1's eight taps stand one in each eighth of the core, two rows of four,
# clear of every macro and its 1.08 um halo. The trunk is built with the
# clock tree, so a placed database has none yet.
if {$level eq "d1"} {
    set taps {}
    for {set index 0} {$index < 8} {incr index} {
        set inst [$block findInst clk_tap_${index}_buffer]
        if {$inst ne "NULL"} { lappend taps $inst }
    }
    if {![llength $taps] && [$block findInst clk_trunk_0_0_buffer] eq "NULL" && !$final_database} {
        puts "Clock trunk not built yet"
    } else {
        for {set index 0} {$index < 8} {incr index} {
            if {[$block findInst clk_tap_${index}_buffer] eq "NULL"} {
                fail "clock tap clk_tap_${index}_buffer is missing"
            }
        }
        set tap_halo [expr {round(1.08 * $dbu)}]
        set eighths {}
        set row_ys {south {} north {}}
        foreach inst $taps {
            set box [$inst getBBox]
            foreach macro $macros {
                set m [$macro getBBox]
                if {[$box xMin] < [$m xMax] + $tap_halo && [$m xMin] - $tap_halo < [$box xMax]
                    && [$box yMin] < [$m yMax] + $tap_halo && [$m yMin] - $tap_halo < [$box yMax]} {
                    fail "clock tap [$inst getName] overlaps macro [$macro getName] or its 1.08 um halo"
                }
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set column [expr {min(3, max(0, int(floor(4.0 * ($x - $west) / ($east - $west)))))}]
            set row [expr {$y < ($south + $north) / 2.0 ? "south" : "north"}]
            dict lappend eighths "$row $column" [$inst getName]
            dict lappend row_ys $row $y
        }
        foreach row {south north} {
            for {set column 0} {$column < 4} {incr column} {
                set held [expr {[dict exists $eighths "$row $column"] ? [dict get $eighths "$row $column"] : {}}]
                if {[llength $held] != 1} {
                    fail "clock taps are not two rows of four: the $row eighth [expr {$column + 1}] from the west holds [llength $held]"
                }
            }
        }
        set spans [lmap row {south north} {
            set ys [dict get $row_ys $row]
            expr {[llength $ys] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] : "none"}
        }]
        puts [format "Clock taps: %d, south row at y %s um, north row at y %s um" [llength $taps] {*}$spans]
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
