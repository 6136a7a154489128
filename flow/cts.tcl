# ----------------------------------------------------------------------
# cts.tcl
# Clock trunk, clock trees and post-tree timing repair
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/9_place.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/dont_use.tcl
read_sdc $::func_sdc

set reports $::flow_dir/reports
set cell_counts [list placed [llength [[ord::get_db_block] getInsts]]]

# The platform estimates clock wire at 51 ohm/um, while the tree runs on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------

# A level whose SRAM clock pins have gates of their own lists them here
# (C0's flow/c0_clock_trunk.tcl)
set macro_gates     {}
set macro_gate_nets {}
set macro_gate_taps {}
# A level may also move a group of registers onto a root of its own
# (E0's meter loop, flow/e0_clock_trunk.tcl)
set group_nets      {}
source [level_script clock_trunk]

# Trunk buffers are legalized once and then held, so that the trees
# below start from their final places.
detailed_placement
foreach inst [concat $trunk_insts $macro_gates] {
    $inst setPlacementStatus FIRM
}
lappend cell_counts trunk [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# Every gated clock net is listed, because with a list of nets the tree
# builder gives no tree to a gated net that is left out.
set gated_nets {}
set gate_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {[lsearch -exact $macro_gate_nets $net] >= 0} continue
        lappend gated_nets $net
        dict set gate_clock_pins [$net getName] "[$inst getName]/CLK"
    }
}
set ring_net [[$block findBTerm ring_clk] getNet]

# Registers below each tree root
set tree_sinks [dict create]
foreach net [concat $tap_nets $group_nets $gated_nets [list $ring_net]] {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend tree_sinks [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}

set tree_nets [lmap net [concat $tap_nets $group_nets $gated_nets [list $ring_net]] { $net getName }]

# The trunk carries its own rule, and a rule on the tree nets stops
# timing repair (ODB-0445).
# Leaf clusters are kept to 12 sinks within 30 um: the routed leaves
# of run r06, at the tree builder's default clusters, reached 76.8 ps
# of clock slew at TT against sign-off's 60 ps.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none
detailed_placement
lappend cell_counts tree [llength [$block getInsts]]

# A level may hang its register clock gates again once the tree builder
# has moved them (E0's flow/e0_clock_trunk.tcl)
if {[llength [info procs hang_gates_again]]} { hang_gates_again }

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Each SRAM gets one clock buffer beside its clock pins, fed from the tap
# of its part of the length, ahead of the register tree. The early edge
# covers the 50 ps hold time on the SRAM inputs, and the balance below
# sees the load that the buffers put on their taps. A level whose SRAM
# clock pins have gates of their own hangs each gate on its tap instead.
set macro_pins [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm tap
    dict lappend macro_pins [list [$iterm getInst] $tap] $iterm
}
set macro_count 0
dict for {key iterms} $macro_pins {
    lassign $key macro tap
    set xs [lmap iterm $iterms { [$iterm getBBox] xCenter }]
    set ys [lmap iterm $iterms { [$iterm getBBox] yCenter }]
    set buffer [odb::dbInst_create $block $trunk_master clk_macro_${macro_count}_buffer]
    set net    [clock_net clk_macro_$macro_count]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $tap_nets $tap]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr macro_count
}
foreach entry $macro_gate_taps {
    lassign $entry iterm tap
    $iterm connect [lindex $tap_nets $tap]
}
detailed_placement

# ----------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($scene)"
    }
    return [expr {($early + $late) / 2.0}]
}

proc sink_arrivals {root scene} {
    global tree_sinks
    return [lmap pin [dict get $tree_sinks $root] { clock_arrival [get_pins $pin] $scene }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level whose taps carry uneven loads sizes their buffers first
# (C0's flow/c0_clock_trunk.tcl)
if {[llength [info procs size_tap_buffers]]} { size_tap_buffers }

# The trees differ in depth and wire, and the gated ones add the gate.
# Each root whose registers are early on average gets delay buffers, up
# to the arrival that nine registers in ten reach, so that only a few
# late gated trees stay above it. A tap gets them beside the root buffer
# of its tree, so that the tap buffer still drives the long wire, and a
# clock gate gets them ahead of its clock pin, which also leaves its
# enable more time. The first pass rounds down with a buffer delay on
# the high side, and the later ones use the delay that each root has
# measured so far. Gates share their feed, so a change on one moves the
# others a little, and the last passes take that up.
set delay_cell    BUFx4_ASAP7_75t_L
set delay_step    30.0
set balance_roots [lmap net [concat $tap_nets $group_nets $gated_nets] { $net getName }]
set delay_count   0
set added         [dict create]
set before        [dict create]
foreach pass {1 2 3 4} {
    set means [dict create]
    set all_arrivals {}
    foreach root $balance_roots {
        set arrivals [sink_arrivals $root slow]
        dict set means $root [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend all_arrivals {*}$arrivals
    }
    if {$pass == 1} {
        set sorted [lsort -real $all_arrivals]
        set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
    }
    set root_means [dict values $means]
    puts [format "balance pass %d: target %.1f ps, root means %.1f to %.1f ps" $pass $target \
              [tcl::mathfunc::min {*}$root_means] [tcl::mathfunc::max {*}$root_means]]
    set pass_count $delay_count
    foreach root $balance_roots {
        set gap [expr {$target - [dict get $means $root]}]
        if {$pass == 1} {
            set count [expr {max(0, int($gap / $delay_step))}]
            dict set added $root $count
            dict set before $root [dict get $means $root]
        } else {
            set step $delay_step
            if {[dict get $added $root] > 0} {
                set step [expr {([dict get $means $root] - [dict get $before $root]) / [dict get $added $root]}]
                set step [expr {min(40.0, max(15.0, $step))}]
            }
            set count [expr {max(0, int($gap / $step + 0.5))}]
            dict incr added $root $count
        }
        for {set k 0} {$k < $count} {incr k} {
            incr delay_count
            if {[dict exists $gate_clock_pins $root]} {
                set load [dict get $gate_clock_pins $root]
            } else {
                set load clkbuf_0_$root/A
            }
            set box [[$block findInst [regsub {/[^/]*$} $load {}]] getBBox]
            insert_buffer -load_pins [get_pins $load] -buffer_cell $delay_cell \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name clk_delay_$delay_count -net_name clk_delay_$delay_count
        }
    }
    puts "  [expr {$delay_count - $pass_count}] delay buffers added"
    detailed_placement
    estimate_parasitics -placement
}
lappend cell_counts balance [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Trunk wiring
# ----------------------------------------------------------------------

# Double spacing on the clock layers, at the layers' own width. Run
# r06 routed this rule with double width as well, and the detailed
# router left 207 "Rect Only" violations on M4 and M5 of the trunk and
# tap nets, where a wide wire meets a via or a narrow branch; the
# spacing alone keeps the trunk's coupling low.
set tech [ord::get_db_tech]
set rule_widths   {}
set rule_spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend rule_widths   $name [expr {1.0 * [$layer getWidth] / $dbu}]
    lappend rule_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clk_trunk_2s -width $rule_widths -spacing $rule_spacings
set ndr_nets [concat [list $root_net] [lmap inst $trunk_insts { [$inst findITerm Y] getNet }]]
foreach net $ndr_nets {
    assign_ndr -ndr clk_trunk_2s -net [$net getName]
}

# Supplies go on before the trunk is frozen, because global_connect
# skips instances that are marked dont_touch.
global_connect
foreach net $ndr_nets {
    set_dont_touch [get_nets [$net getName]]
}
foreach inst [concat $trunk_insts $macro_gates] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $macro_gate_nets {
    set_dont_touch [get_nets [$net getName]]
}

# ----------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::func_sdc
estimate_parasitics -placement

puts "after the tree"
report_clock_skew -setup
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------

# The chains were stitched by location before the tree. With the leaves
# now final, each chain is stitched again leaf by leaf, so that its
# hops need far fewer hold buffers.
source flow/scan_reorder.tcl
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The slew margin is 20% here. At 10%, s15_tuple[58] (an INVx1 on seven
# loads) read 275.7 ps at SS after the tree and 284.4 ps at global route,
# within 10% of the limit.
repair_design -slew_margin 20 -cap_margin 10
lappend cell_counts design [llength [$block getInsts]]

# The setup margin covers what global-route parasitics take from the
# tree stage's estimate: on the same database setup fell from +10.3 to
# -17.4 ps at global route.
#
# A clock gate hangs on the trunk, so its enable is checked 110 to 193 ps
# before the registers that launch it (run r11, global route). The reset
# tree into the counters' gates also lost up to 84 ps from this stage's
# estimate to global route, against about 25 ps elsewhere. For the repair
# only, gate enables get a limit 60 ps inside the period, which the
# timer checks with the same latencies, uncertainty and setup time.
set clock_period [get_property [get_clocks clk] period]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set_max_delay [expr {$clock_period - 60}] -from [get_clocks clk] -to $gate_enables
repair_timing -setup -setup_margin 25 -max_utilization 60
unset_path_exceptions -setup -from [get_clocks clk] -to $gate_enables
lappend cell_counts setup [llength [$block getInsts]]

# Hold is repaired with both corners loaded, so the fast corner binds.
# The hold margin stays small: at 20 ps every scan hop wanted a buffer
# (11,435 cells, 9,608 of them on SI pins), so the hold that the routed
# parasitics show is repaired by the ECO stage instead.
#
# Core inputs are the exception. Their hold fell by up to 27 ps at FF
# from this stage's estimate to sign-off in run r11, because the port
# registers moved later against the mean arrival (u_intake/s1_flags[7]
# from 5.8 ps before it to 25.1 ps after it). For the repair only, their
# minimum input delay is 30 ps early. inst_ready is left out: its hold
# passed sign-off in run r11, and a hold buffer at that port lands on the
# enables of the install queue's clock gates, which have no setup to
# spare.
set core_inputs [get_ports {hdr_valid hdr_data[*] cmpl_valid cmpl_data[*]}]
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -min -30 $core_inputs
repair_timing -hold -hold_margin 5 -max_utilization 60
set_input_delay {*}$core_arrival -min 0 $core_inputs
lappend cell_counts hold [llength [$block getInsts]]

# Mirroring in a fixed order (flow/mirroring.tcl), in place of
# optimize_mirroring, whose order of equal nets changes between runs. On
# A0's placed database it gives release 1.2's tree-stage database exactly.
detailed_placement
source flow/mirroring.tcl
check_placement -verbose

global_connect
estimate_parasitics -placement

write_db $::flow_dir/10_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

source flow/clock_reports.tcl
