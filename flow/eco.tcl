# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO round on the routed database
# ----------------------------------------------------------------------

source flow/level.tcl

# A round reads the routed database, or the first round's for a second
# round (C0), and writes its own
set routed    [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "12_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "13_eco"}]
read_db $::flow_dir/$routed.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/dont_use.tcl
source flow/stage_timing.tcl
set clock_tree_built 1
read_sdc $::func_sdc

set reports $::flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Timing of the routed database
# ----------------------------------------------------------------------

# Parasitics come from a session of their own (extract.tcl), because
# extraction rewrites the wires of the database that it reads. Routed in
# a session after extraction, the router found most of the kept nets
# broken, since the patches that joined their pins were gone.
foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/$routed.spef
}
report_stage_timing $routed

# ----------------------------------------------------------------------
# Nets before the repair
# ----------------------------------------------------------------------

# A net's pins, with the master, place and orientation of each cell, so
# that a new, resized or moved cell changes the nets that it touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    return [list [$wire length] [$wire count]]
}

set pins_before  [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set pins_before  [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The router's incremental mode stays open through the repair: each net
# that a repair move changes loses its wire at once and gets new guides
# when the mode closes. Without it, the first resize stopped with a
# segmentation fault in GlobalRouter::addDirtyNet.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.20
global_route -start_incremental

# A level with a clock script of its own (D1's flow/d1_eco_clock.tcl)
# mends clock-pin slew ahead of the repair
if {[level_script eco_clock] ne "flow/eco_clock.tcl"} { source [level_script eco_clock] }

repair_design -slew_margin 20 -cap_margin 10

# Only the repaired nets are routed again, so the parasitics of every
# other net stay as measured here. The margins cover the new wires.
repair_timing -setup -setup_margin 10 -max_passes 200 -verbose
repair_timing -hold  -hold_margin 8 -verbose

# Shift mode differs from the functional SDC at the scan inputs only:
# there the tester drives them at the mean register arrival with no
# minimum delay, while the functional SDC holds them and has no hold
# relation. The first hop of each chain is repaired here against the
# shift mode's input delays. The register-to-register hops end on the
# same SI pins, whose hold the functional SDC already times.
set core_scan_inputs {}
for {set index 0} {$index < 16} {incr index} {
    lappend core_scan_inputs [get_ports "scan_in\[$index\]"]
}
set ring_scan_inputs [get_ports {scan_in[16]}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk]      -min 0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_scan_inputs
repair_timing -hold -hold_margin 8 -verbose

# A level with a hold script of its own (D1's flow/d1_eco_hold.tcl)
# repairs the scan inputs' first hops further
if {[level_script eco_hold] ne "flow/eco_hold.tcl"} { source [level_script eco_hold] }

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Only new and resized cells move: every other cell is locked while the
# rows are legalized, and placed again after
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $masters_before $name] &&
        [lindex [dict get $masters_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${eco_stage}_placement.rpt

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

# A net changes when a pin is added or removed, or a cell on it is
# resized or moved. The repair itself destroys no wire, so every wire on
# a changed net is destroyed here and the router draws it again.
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] ||
        [dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed_cells
    }
}
set changed_nets 0
set destroyed    0
set new_nets     0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $pins_before $name]} {
        incr new_nets
        continue
    }
    if {[dict get $pins_before $name] eq [net_pins $net]} { continue }
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}

set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL"} { incr unwired }
}
puts "ECO: $changed_cells new, resized or moved cells; $changed_nets changed nets and $new_nets new nets"
puts "ECO: $destroyed wires destroyed here; $unwired nets without a wire go to the router"

global_route -end_incremental \
    -congestion_report_file $reports/${eco_stage}_overflow.rpt

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The router can stop on a kept pin that has lost every access point to
# the wires of the new cells' neighbours (DRT-1231). In the first round
# on run r11's database it did so on one flop, and clearing only the
# wires around that flop left 53 violations after the second attempt.
# A retry therefore also destroys the wires of every net beside each
# changed cell.
proc destroy_neighbour_wires {masters_before} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set destroyed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] &&
            [dict get $masters_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        set box [$inst getBBox]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$x1 < [$box xMin] - 500 || $x0 > [$box xMax] + 500} { continue }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr destroyed
                }
            }
        }
    }
    return $destroyed
}

# Nets on the cells within 1 um of a pin's cell
proc neighbour_nets {inst} {
    set box [$inst getBBox]
    set nets {}
    foreach other [[ord::get_db_block] getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - 1000 || [$near xMin] > [$box xMax] + 1000} { continue }
        if {[$near yMax] < [$box yMin] - 300 || [$near yMin] > [$box yMax] + 300} { continue }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    return [lsort -unique $nets]
}

for {set attempt 1} {1} {incr attempt} {
    set log $reports/${eco_stage}_route_$attempt.log
    set failed [catch {
        tee -file $log [list detailed_route \
            -output_drc      $reports/${eco_stage}_drc.rpt \
            -droute_end_iter 25 \
            -verbose         1]
    } message]
    if {!$failed} { break }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 3 || $pins eq ""} {
        error "detailed routing in the ECO stopped: $message"
    }
    set cleared 0
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "pin $pin of DRT-1231 is not in the database" }
        foreach net [neighbour_nets [$iterm getInst]] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    incr cleared [destroy_neighbour_wires $masters_before]
    puts "ECO: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; wires of $cleared nets around them and beside the changed cells destroyed"
}

if {![design_is_routed]} {
    error "unrouted nets remain after the ECO's detailed routing"
}

# ASAP7's technology LEF states no antenna rules, so this check cannot
# find a violation and no diodes are inserted
check_antennas -report_file $reports/${eco_stage}_antennas.rpt

# Every net whose wire differs from the routed database's, the router's
# own changes to neighbours included
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shape $net]} {
        incr rerouted
    }
}
puts "ECO: $rerouted nets rerouted"
set out [open $reports/${eco_stage}_nets.rpt w]
puts $out "new, resized or moved cells  $changed_cells"
puts $out "changed nets                 $changed_nets"
puts $out "new nets                     $new_nets"
puts $out "nets rerouted                $rerouted"
close $out

write_db $::flow_dir/$eco_stage.odb
