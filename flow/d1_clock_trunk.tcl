# ----------------------------------------------------------------------
# d1_clock_trunk.tcl
# D1 clock trunk: an equal-depth tree of eight taps in two rows of four
# ----------------------------------------------------------------------

# Sourced by the clock tree stage in place of flow/clock_trunk.tcl, and
# gives it the same names: trunk_master, root_net, trunk_insts,
# trunk_nets, tap_nets, gate_nets, macro_clock_pins and clock_net.
#
# clk enters at mid-height on the west edge. An entry buffer beside the
# pin drives the trunk to the first split near the core centre; the
# first split feeds a north and a south node a quarter of the height
# away (the vertical level, which the router takes on a vertical layer),
# each of those feeds a west and an east node, and each of those two
# taps, one for each eighth of the core. Every node is placed from its
# parent and lands on the nearest free row site: a node that would fall
# inside a macro (the north-west row lies across the key macros) moves
# to the nearest legal site, and the nodes of the same level move with
# it, so that the branches of a level stay matched in length.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_count    8
set buffer_width [$trunk_master getWidth]

# ----------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------

# A site is legal when the whole buffer lies in one row, so outside every
# macro, its halo and every blocked gap. Rows are indexed by their y.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Nearest legal buffer origin to a centre point, searched along the row
# of the point and in the 20 rows above and below, by Manhattan distance
proc nearest_legal {cx cy} {
    global site_width row_height buffer_width row_spans row_ys
    set x0 [expr {round(($cx - $buffer_width / 2.0) / $site_width) * $site_width}]
    set y0 ""
    foreach y $row_ys {
        if {$y0 eq "" || abs($y - $cy + $row_height / 2) < abs($y0 - $cy + $row_height / 2)} { set y0 $y }
    }
    set best ""
    set best_cost ""
    foreach y $row_ys {
        if {abs($y - $y0) > 20 * $row_height} continue
        foreach span [dict get $row_spans $y] {
            lassign $span xmin xmax
            set lo [expr {$xmin + (($site_width - ($xmin % $site_width)) % $site_width)}]
            set hi [expr {$xmax - $buffer_width}]
            if {$hi < $lo} continue
            set x [expr {min(max($x0, $lo), $hi)}]
            set x [expr {$x - ($x % $site_width)}]
            if {$x < $lo} { incr x $site_width }
            if {$x > $hi} continue
            set cost [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best eq "" || $cost < $best_cost} { set best [list $x $y]; set best_cost $cost }
        }
    }
    if {$best eq ""} { error "no legal site near ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}]) um" }
    return $best
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# A buffer whose origin is (x, y); returns the instance
proc trunk_buffer_at {name input output origin} {
    global block trunk_master
    lassign $origin x y
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Centre of a buffer origin
proc centre_of {origin} {
    global buffer_width row_height
    lassign $origin x y
    return [list [expr {$x + $buffer_width / 2}] [expr {$y + $row_height / 2}]]
}

# ----------------------------------------------------------------------
# Node positions
# ----------------------------------------------------------------------

set core_cx [expr {([$core xMin] + [$core xMax]) / 2}]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_y [expr {[$core dy] / 4}]
set quarter_x [expr {[$core dx] / 4}]
set eighth_x  [expr {[$core dx] / 8}]

# Each level is placed at its nominal offset from its parents, scaled
# by the factor nearest to one (from 0.5 to 1.2) at which no node of the
# level moves more than $snap_limit to reach a legal site, so that the
# branches of one level differ by twice that at most. A node inside a
# macro thus pulls its whole level toward the parents, or pushes it out.
set snap_limit [expr {round(0.6 * $dbu)}]

proc place_level {parents dx dy} {
    set nodes {}
    set moved 0
    foreach parent $parents {
        lassign [centre_of $parent] px py
        foreach sign {-1 1} {
            set cx [expr {$px + $sign * $dx}]
            set cy [expr {$py + $sign * $dy}]
            set node [nearest_legal $cx $cy]
            lassign [centre_of $node] nx ny
            set moved [expr {max($moved, abs($nx - $cx) + abs($ny - $cy))}]
            lappend nodes $node
        }
    }
    return [list $nodes $moved]
}

proc branch_lengths {parents nodes} {
    set lengths {}
    set i 0
    foreach node $nodes {
        lassign [centre_of [lindex $parents [expr {$i / 2}]]] px py
        lassign [centre_of $node] nx ny
        lappend lengths [expr {abs($nx - $px) + abs($ny - $py)}]
        incr i
    }
    return $lengths
}

set entry_pin [[$block findBTerm clk] getBBox]
set entry [nearest_legal [expr {[$core xMin] + 2 * $buffer_width}] [$entry_pin yCenter]]
set first [nearest_legal $core_cx $core_cy]

set levels {}
set parents [list $first]
foreach {name dx dy} [list north_south 0 $quarter_y west_east $quarter_x 0 taps $eighth_x 0] {
    set offset [expr {$dx > 0 ? $dx : $dy}]
    set best ""
    for {set trial 0} {$trial <= 140} {incr trial} {
        set scale [expr {1.0 + ($trial % 2 ? 1 : -1) * (($trial + 1) / 2) * 0.005}]
        if {$scale > 1.2 || $scale < 0.5} continue
        lassign [place_level $parents [expr {round($dx * $scale)}] [expr {round($dy * $scale)}]] nodes moved
        if {$best eq "" || $moved < [lindex $best 0]} { set best [list $moved $nodes $scale] }
        if {$moved <= $snap_limit} break
    }
    lassign $best moved nodes scale
    set lengths [branch_lengths $parents $nodes]
    puts [format "clock trunk level %s: offset %.2f um (%.1f%% of nominal), nodes moved up to %.2f um, branches %.2f to %.2f um" \
        $name [expr {$offset * $scale / $dbu}] [expr {100 * $scale}] [expr {$moved / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$lengths] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$lengths] / double($dbu)}]]
    lappend levels $nodes
    set parents $nodes
}
lassign $levels north_south west_east tap_sites

# ----------------------------------------------------------------------
# Sinks by position
# ----------------------------------------------------------------------

# Registers go to the nearest tap and clock gates to the gate feed beside
# it. Macro clock pins come off until the register tree is built.
set tap_centres [lmap site $tap_sites { centre_of $site }]
proc nearest_tap {x y} {
    global tap_centres
    set best 0
    set best_cost ""
    set i 0
    foreach centre $tap_centres {
        lassign $centre tx ty
        set cost [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} { set best $i; set best_cost $cost }
        incr i
    }
    return $best
}

set root_net [[$block findBTerm clk] getNet]
set tap_flops  [dict create]
set tap_gates  [dict create]
set macro_clock_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    set tap  [nearest_tap [$box xCenter] [$box yCenter]]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [list $iterm $tap]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend tap_gates $tap $iterm
    } else {
        dict lappend tap_flops $tap $iterm
    }
}

# ----------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------

set trunk_nets {}
set trunk_insts {}
set net [clock_net clk_trunk_0_0]
lappend trunk_insts [trunk_buffer_at clk_trunk_0_0_buffer $root_net $net $entry]
lappend trunk_nets $net
set parents [list $net]
set net [clock_net clk_trunk_1_0]
lappend trunk_insts [trunk_buffer_at clk_trunk_1_0_buffer [lindex $parents 0] $net $first]
lappend trunk_nets $net
set parents [list $net]
foreach level {2 3} sites [list $north_south $west_east] {
    set nets {}
    set i 0
    foreach site $sites {
        set net [clock_net clk_trunk_${level}_$i]
        lappend trunk_insts [trunk_buffer_at clk_trunk_${level}_${i}_buffer [lindex $parents [expr {$i / 2}]] $net $site]
        lappend nets $net
        incr i
    }
    lappend trunk_nets {*}$nets
    set parents $nets
}

set tap_nets  {}
set gate_nets {}
for {set i 0} {$i < $tap_count} {incr i} {
    set parent [lindex $parents [expr {$i / 2}]]
    set site   [lindex $tap_sites $i]
    set net [clock_net clk_tap_$i]
    lappend trunk_insts [trunk_buffer_at clk_tap_${i}_buffer $parent $net $site]
    if {[dict exists $tap_flops $i]} {
        foreach iterm [dict get $tap_flops $i] { $iterm connect $net }
    }
    lappend tap_nets $net

    # Clock gates hang on the tap's parent beside the tap, as in A0
    if {[dict exists $tap_gates $i]} {
        set net [clock_net clk_gate_tap_$i]
        lassign $site x y
        set gate_site [nearest_legal [expr {$x + $buffer_width * 3 / 2}] [expr {$y + $row_height / 2}]]
        lappend trunk_insts [trunk_buffer_at clk_gate_tap_${i}_buffer $parent $net $gate_site]
        foreach iterm [dict get $tap_gates $i] { $iterm connect $net }
        lappend gate_nets $net
    }
}

puts "clock trunk: [llength $trunk_insts] buffers"
foreach net $tap_nets site $tap_sites {
    lassign [centre_of $site] x y
    puts [format "  %-16s at (%7.2f, %7.2f) um %5d registers" [$net getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {[llength [$net getITerms]] - 1}]]
}
foreach net $gate_nets {
    puts [format "  %-16s %5d clock gates" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
