# ----------------------------------------------------------------------
# floorplan_common.tcl
# Libraries, netlist, cell area and macro procedures of every level's floorplan
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names  {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}

read_verilog $::flow_dir/1_synth.v
link_design iasi_scr

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Flops become scan flops after this stage, so the outline is sized for
# their scan twins. Spares add 2% of the cell area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQNx} $name SDFHx scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# Cells by unit, as synthesized
set report [open $::flow_dir/reports/2_floorplan_units.rpt w]
puts $report [format "%-18s %8s %8s %10s" unit flops other area_um2]
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit] || [string first / [$inst getName]] < 0} { set unit top }
    set flop [string match {*DFF*} [$master getName]]
    dict update units $unit counts {
        if {![info exists counts]} { set counts {0 0 0.0} }
        lassign $counts flops other area
        if {$flop} { incr flops } else { incr other }
        set counts [list $flops $other [expr {$area + [area_um2 $master]}]]
    }
}
set totals {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] flops other area
    puts $report [format "%-18s %8d %8d %10.1f" $unit $flops $other $area]
    set totals [list [expr {[lindex $totals 0] + $flops}] [expr {[lindex $totals 1] + $other}] \
                     [expr {[lindex $totals 2] + $area}]]
}
puts $report [format "%-18s %8d %8d %10.1f" total {*}$totals]
close $report

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Every SRAM has its pins on the west edge of its LEF. R0 keeps them
# west and MY turns them east.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place {name x y orientation} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# The router reaches an SRAM pin only when the pin centre lies on an M4
# track (0.048 um pitch from 0.012). Each macro moves by less than one
# pitch, toward the core.
proc snap_to_tracks {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    set core  [$block getCoreArea]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set pin [$iterm getBBox]
    set pitch  48
    set offset 12
    set box [$inst getBBox]
    set dy [expr {($pitch - ([$pin yCenter] - $offset) % $pitch) % $pitch}]
    if {$dy > 0 && [$box yMax] + $dy > [$core yMax]} { set dy [expr {$dy - $pitch}] }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

