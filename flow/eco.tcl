# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database: repair on extracted parasitics,
# legalize the new and resized cells, and route the block again
# ----------------------------------------------------------------------

read_db build/flow/12_route.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/dont_use.tcl
source flow/stage_timing.tcl
set clock_tree_built 1
read_sdc constraints/iasi_scr_func.sdc

set reports build/flow/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Timing of the routed database
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners get the same
# parasitics and differ only in their Liberty views
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/12_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/12_route.spef
}
report_stage_timing 12_route

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# What each instance is and where it stands before the repair, so that
# the nets of new, resized and moved cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router's callbacks follow every change that repair makes, so its
# incremental mode must be open (without it, the first resize stopped
# with a segmentation fault in GlobalRouter::addDirtyNet)
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.20
global_route -start_incremental

# Slew: sign-off found five pins over the 320 ps limit at SS on long
# wires of run r10, which the flow's repair had left at the limit
repair_design -slew_margin 20 -cap_margin 10

# The block is routed again on the same placement, with only the
# repaired cells added or changed, so the parasitics stay close to these.
# The margins cover part of that reroute. Hold repair runs last and may
# not break setup.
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

# Only new and resized cells move: every other cell is locked while the
# rows are legalized, and placed again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/13_eco_placement.rpt

# Every signal wire, clocks included, is destroyed and the block is
# routed again from new guides. Destroying only the wires of the changed
# cells' nets left other nets with stale guides and broken wires in run
# r10 (the router reported "pin not visited" and stopped with a
# segmentation fault after "checkConnectivity break, net hdr_data[23]").
# Keeping the clock nets' wires failed the router's connectivity check
# on clock nets in run r11 (DRT-0206), also on nets that had no changed
# cell. A full detailed route of this block takes about 15 minutes at
# eight threads. The reroute moves the clock skew: in run r10 hold that
# repair had brought to +3 ps stood at -12 ps afterwards, which the hold
# margin above now covers in part.
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed_insts }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $changed_insts new, resized or moved cells; wires of $destroyed nets destroyed"

# The incremental mode is closed, and the guides of every net are drawn
# again by a full global route
global_route -end_incremental
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/13_eco_overflow.rpt

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

detailed_route \
    -output_drc $reports/13_eco_drc.rpt \
    -droute_end_iter 25 \
    -verbose    1

if {![design_is_routed]} {
    error "unrouted nets remain after the ECO's detailed routing"
}

write_db build/flow/13_eco.odb
