# ----------------------------------------------------------------------
# stage_timing.tcl
# Stage slack at the slow and fast corners
# ----------------------------------------------------------------------

# Worst slack of the paths that the filter options select
proc worst_path_slack {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "no $delay path at $corner for $args"
    }
    return [get_property [lindex $paths 0] slack]
}

# Writes FLOW_DIR/reports/STAGE_timing.rpt and prints its summary lines
proc report_stage_timing {stage} {
    set file $::flow_dir/reports/${stage}_timing.rpt

    set setup_wns [sta::worst_slack -max -corner slow]
    set setup_tns [sta::total_negative_slack -max -corner slow]
    set hold_wns  [sta::worst_slack -min -corner fast]
    set hold_tns  [sta::total_negative_slack -min -corner fast]
    set summary [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
        $stage $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $summary

    # Input ports and clock gate enables are listed apart, because their
    # margins are set at the tree stage from the routed parasitics
    set inputs [all_inputs]
    set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
    set lines [list $summary]
    foreach corner {slow fast} {
        lappend lines [format "%-8s %-4s setup WNS %7.1f ps  hold WNS %7.1f ps  input hold WNS %7.1f ps  gate enable WNS %7.1f ps" \
            $stage $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
            [worst_path_slack min $corner -from $inputs] [worst_path_slack max $corner -to $enables]]
    }
    puts [join [lrange $lines 1 end] \n]

    set out [open $file w]
    puts $out [join $lines \n]
    close $out

    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
        -fields {input_pin slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
        -fields {input_pin slew cap fanout} -digits 1 >> $file
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -from $inputs -group_path_count 3 -endpoint_path_count 1 \
            -fields {input_pin slew cap fanout} -digits 1 >> $file
    }
    report_checks -path_delay max -corner slow -to $enables -group_path_count 3 -endpoint_path_count 1 \
        -fields {input_pin slew cap fanout} -digits 1 >> $file
    report_clock_skew -setup -scenes slow -digits 1 >> $file
    report_clock_skew -hold  -scenes fast -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}
