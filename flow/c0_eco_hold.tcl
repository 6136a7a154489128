# ----------------------------------------------------------------------
# c0_eco_hold.tcl
# Hold check of C0's ECO round on routed parasitics
# ----------------------------------------------------------------------

# Sourced by the ECO stage after its hold repairs. The repair leaves some
# untouched nets on estimated parasitics after trying a move on them. In
# run c0-7 the SipHash hop g_tuple[3].q[63] to g_tuple[4].q[63] read
# +9.0 ps after the repair and -0.48 ps once the routed parasitics were
# read again, with no cell of the path changed, because the launch flop's
# output net had been given 3 fF of estimated load. The parasitics are
# therefore read again here, and every endpoint still under the floor gets
# a hold buffer ahead of its pin.
set hold_floor      4.0
set setup_floor    40.0
set hold_buffer    BUFx2_ASAP7_75t_R
set hold_passes     3

foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/$routed.spef
}

# Instance names must start with a letter to stay legal in the netlist
set hold_prefix  eco[regsub -all {[^0-9]} $eco_stage {}]_hold
set dbu          [$block getDefUnits]
set hold_added   0
set hold_skipped {}
set hold_report  [open $reports/${eco_stage}_hold_check.rpt w]
puts $hold_report [format "%-4s %-6s %-60s %9s %9s  %s" pass corner endpoint hold setup action]

for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    set endpoints [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                          -group_path_count 10000 -endpoint_path_count 1] {
            set pin  [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[dict exists $endpoints $name]} { continue }
            dict set endpoints $name [list $pin $corner [get_property $path slack]]
        }
    }
    if {![dict size $endpoints]} { break }

    dict for {name entry} $endpoints {
        lassign $entry pin corner slack
        if {$name in $hold_skipped} { continue }

        # A port or a pin with little setup slack keeps its path
        set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $setup eq "none" || $setup < $setup_floor} {
            lappend hold_skipped $name
            puts $hold_report [format "%-4d %-6s %-60s %9.2f %9s  left" $pass $corner $name $slack $setup]
            continue
        }

        incr hold_added
        set box [[$iterm getInst] getBBox]
        insert_buffer -load_pins $pin -buffer_cell $hold_buffer \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name ${hold_prefix}_buffer -net_name ${hold_prefix}_net
        puts $hold_report [format "%-4d %-6s %-60s %9.2f %9.2f  buffered" $pass $corner $name $slack $setup]
    }
}

set hold_fast [sta::worst_slack -min -corner fast]
set hold_slow [sta::worst_slack -min -corner slow]
puts $hold_report [format "worst hold after the check: %.2f ps fast, %.2f ps slow" $hold_fast $hold_slow]
close $hold_report
puts [format "ECO hold check: %d buffers added, %d endpoints left, worst hold %.2f ps fast and %.2f ps slow" \
    $hold_added [llength $hold_skipped] $hold_fast $hold_slow]
