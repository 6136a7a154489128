# ----------------------------------------------------------------------
# clock_reports.tcl
# Clock tree, port register and repair reports
# ----------------------------------------------------------------------

set scenes       {slow fast}
set core_period  [get_property [get_clocks clk] period]
set port_window  [expr {0.05 * $core_period}]
set tap_limit    15.0

proc clock_pin_of {instance_name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance_name]]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            return [get_pins "$instance_name/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

# Registers that capture from or launch to the given ports
proc port_registers {side ports} {
    set names {}
    foreach path [find_timing_paths {*}[list $side $ports] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        regsub {/[^/]+$} [get_full_name $pin] {} name
        lappend names $name
    }
    return [lsort -unique $names]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ----------------------------------------------------------------------
# Skew and latency
# ----------------------------------------------------------------------

set out [open $reports/10_cts_clock.rpt w]
close $out
foreach scene $scenes {
    report_clock_skew -setup -scenes $scene -digits 1 >> $reports/10_cts_clock.rpt
    report_clock_skew -hold  -scenes $scene -digits 1 >> $reports/10_cts_clock.rpt
    report_clock_latency -scenes $scene -digits 1     >> $reports/10_cts_clock.rpt
}

# Latency of the registers below each tree root. The skew reports above
# count the SRAM and clock gate pins, which are clocked early on purpose.
set out [open $reports/10_cts_clock.rpt a]
puts $out "\nRegister arrival by tree root (ps)"
puts $out [format "%-36s %6s %8s %8s %8s %8s %8s %8s" root sinks slow_min slow_mean slow_max fast_min fast_mean fast_max]
set core_arrivals [dict create]
dict for {root pins} $tree_sinks {
    set row [list $root [llength $pins]]
    foreach scene $scenes {
        set values [lmap pin $pins { clock_arrival [get_pins $pin] $scene }]
        lassign [summary $values] count low mean high
        lappend row $low $mean $high
        if {$root ne [$ring_net getName]} {
            dict lappend core_arrivals $scene {*}$values
        }
    }
    puts $out [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts $out ""
foreach scene $scenes {
    lassign [summary [dict get $core_arrivals $scene]] count low mean high
    puts $out [format "clk registers %-5s %6d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
                   $scene $count $low $mean $high [expr {$high - $low}]]
}

# SRAM clock pins against the register mean
puts $out [format "\n%-52s %-6s %8s %8s" "SRAM clock pin" "" "slow" "fast"]
foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set row [list [get_full_name $pin] "early"]
    foreach scene $scenes {
        lassign [summary [dict get $core_arrivals $scene]] count low mean high
        lappend row [expr {$mean - [clock_arrival $pin $scene]}]
    }
    puts $out [format "%-52s %-6s %8.1f %8.1f" {*}$row]
}
close $out

# ----------------------------------------------------------------------
# Tap to tap skew
# ----------------------------------------------------------------------

set out [open $reports/10_cts_taps.rpt w]
puts $out [format "%-24s %8s %8s" tap slow fast]
set tap_pins {}
for {set i 0} {$i < $tap_count} {incr i} {
    lappend tap_pins [get_pins clk_tap_${i}_buffer/Y]
}
set tap_times [dict create]
foreach pin $tap_pins {
    set row [list [get_full_name $pin]]
    foreach scene $scenes {
        set time [clock_arrival $pin $scene]
        dict lappend tap_times $scene $time
        lappend row $time
    }
    puts $out [format "%-24s %8.1f %8.1f" {*}$row]
}
foreach scene $scenes {
    set times [dict get $tap_times $scene]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $out [format "tap to tap skew %-5s %6.1f ps (limit %.1f)" $scene $spread $tap_limit]
}
close $out

# ----------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------

set port_groups [list \
    header     [port_registers -from [get_ports {hdr_valid hdr_data[*]}]] \
    result     [port_registers -to   [get_ports {res_valid res_data[*]}]] \
    install    [lsort -unique [concat [port_registers -to [get_ports {inst_valid inst_data[*]}]] \
                                      [port_registers -from [get_ports inst_ready]]]] \
    completion [port_registers -from [get_ports {cmpl_valid cmpl_data[*]}]]]

set means [dict create]
foreach scene $scenes {
    dict set means $scene [mean_clock_arrival clk $scene]
}

set out [open $reports/10_cts_ports.rpt w]
puts $out [format "mean arrival of clk: slow %.1f ps, fast %.1f ps; window +/- %.1f ps" \
               [dict get $means slow] [dict get $means fast] $port_window]
puts $out [format "\n%-11s %6s %10s %10s %10s %10s %8s" group count slow_early slow_late fast_early fast_late outside]
set detail {}
foreach {group names} $port_groups {
    set offsets [dict create slow {} fast {}]
    set outside 0
    foreach name $names {
        set pin [clock_pin_of $name]
        if {$pin eq ""} continue
        set row [list $group $name]
        set off_window 0
        foreach scene $scenes {
            set offset [expr {[clock_arrival $pin $scene] - [dict get $means $scene]}]
            dict lappend offsets $scene $offset
            lappend row $offset
            if {abs($offset) > $port_window} { set off_window 1 }
        }
        incr outside $off_window
        lappend detail $row
    }
    set row [list $group [llength [dict get $offsets slow]]]
    foreach scene $scenes {
        lappend row [tcl::mathfunc::min {*}[dict get $offsets $scene]] [tcl::mathfunc::max {*}[dict get $offsets $scene]]
    }
    puts $out [format "%-11s %6d %10.1f %10.1f %10.1f %10.1f %8d" {*}$row $outside]
}
puts $out [format "\n%-11s %-64s %8s %8s" group register slow fast]
foreach row $detail {
    puts $out [format "%-11s %-64s %8.1f %8.1f" {*}$row]
}
close $out

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set out [open $reports/10_cts_timing.rpt w]
foreach {check delay scene} {setup max slow hold min fast} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] { get_property $path slack }]
    set failing [lmap path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 \
                                -endpoint_path_count 1 -unique_paths_to_endpoint] { get_property $path slack }]
    puts $out [format "%-6s %-5s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $check $scene \
                   [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
}
close $out
report_tns -max -digits 1 >> $reports/10_cts_timing.rpt
report_worst_slack -max -digits 1 >> $reports/10_cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/10_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $reports/10_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $reports/10_cts_timing.rpt

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

# Hold buffers inside a module carry its path, so the leaf name is matched
proc is_hold_buffer {inst} {
    return [string match hold* [lindex [split [$inst getName] /] end]]
}

# Kind of pin at the end of a hold buffer chain
proc hold_chain_end {inst} {
    while 1 {
        set next ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                set next $load
                continue
            }
            if {[[$load getMaster] isBlock]} { return SRAM }
            set name [[$iterm getMTerm] getName]
            return [expr {$name in {SI D} ? $name : "other"}]
        }
        if {$next eq ""} { return other }
        set inst $next
    }
}

set out [open $reports/10_cts_cells.rpt w]
puts $out [format "%-8s %8s %8s" step cells added]
set previous ""
foreach {step count} $cell_counts {
    puts $out [format "%-8s %8d %8s" $step $count [expr {$previous eq "" ? "" : $count - $previous}]]
    set previous $count
}

set hold_ends [dict create SI 0 D 0 SRAM 0 other 0]
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        dict incr hold_ends [hold_chain_end $inst]
    }
}
puts $out "\nhold buffers by the pin their chain ends on"
dict for {kind count} $hold_ends {
    puts $out [format "  %-6s %6d" $kind $count]
}
puts $out [format "delay buffers in the tree balance %d, SRAM clock buffers %d" $delay_count $macro_count]

# Cell and macro area over the core, as report_design_area counts it
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
puts $out [format "design area %.0f um2, core %.0f um2, utilization %.1f%%" \
               [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $core_area}]]
close $out
