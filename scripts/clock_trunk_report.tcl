# ----------------------------------------------------------------------
# clock_trunk_report.tcl
# Trunk layers, tap skew and clock gate slew
# ----------------------------------------------------------------------

set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final_$corner.spef"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/reports/clock_trunk_$corner.rpt"}]
set limit  [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : ""}]
if {$limit ne "" && ![string is double -strict $limit]} {
    error "SKEW_LIMIT_PS '$limit' is not a number of ps"
}
foreach file [list $odb $spef] {
    if {![file exists $file]} { error "$file does not exist" }
}

read_db $odb
set analysis_corners [list $corner]
source flow/libraries.tcl
set clock_tree_built 1
read_sdc constraints/iasi_scr_func.sdc
read_spef -corner $corner $spef

set block [ord::get_db_block]
file mkdir [file dirname $output]
set out [open $output w]
puts $out "$odb, $corner corner, parasitics $spef"

# ----------------------------------------------------------------------
# Trunk wire by layer
# ----------------------------------------------------------------------

# The root net, the three trunk levels, the taps and the gate feeds
set trunk_nets {clk}
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|tap|gate_tap)_[0-9_]+$} [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
set trunk_nets [lsort -dictionary $trunk_nets]
set lengths_file [file rootname $output]_wire.txt
report_wire_length -net $trunk_nets -detailed_route -verbose -file $lengths_file

set layers {M2 M3 M4 M5 M6 M7}
set handle [open $lengths_file]
set columns [gets $handle]
set totals [dict create]
puts $out "\ndetailed wire by layer (um)"
puts $out [format "%-16s %9s %9s %9s %9s %9s %9s %9s" net total {*}$layers]
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    set row [dict create]
    foreach column [split [string trim $columns]] value $fields { dict set row $column $value }
    if {![dict exists $row net]} { error "unreadable line in $lengths_file: $line" }
    set values [lmap layer $layers { dict get $row ${layer}_wl }]
    puts $out [format "%-16s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [dict get $row net] [dict get $row total_wl] {*}$values]
    set group [regsub {_[0-9_]+$} [dict get $row net] {}]
    foreach layer $layers value $values {
        set key "$group $layer"
        dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0.0) + $value}]
    }
}
close $handle
foreach group {clk clk_trunk clk_tap clk_gate_tap} {
    set values [lmap layer $layers { dict get $totals "$group $layer" }]
    puts $out [format "%-16s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" "all $group" [tcl::mathop::+ {*}$values] {*}$values]
}

# ----------------------------------------------------------------------
# Tap arrivals
# ----------------------------------------------------------------------

proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set_propagated_clock [all_clocks]
puts $out "\nrising clock arrival at the tap buffers (ps)"
set arrivals {}
for {set i 0} {$i < 8} {incr i} {
    set arrival [clock_arrival [get_pins clk_tap_${i}_buffer/Y]]
    lappend arrivals $arrival
    puts $out [format "clk_tap_%d_buffer/Y %8.1f" $i $arrival]
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $out [format "tap to tap skew %.1f ps" $skew]

# ----------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------

proc slew_summary {label pins} {
    global out
    set slews [lsort -real [lmap pin $pins { get_property $pin slew_max }]]
    set count [llength $slews]
    if {$count == 0} { error "no pins for $label" }
    set mean [expr {[tcl::mathop::+ {*}$slews] / $count}]
    puts $out [format "%-24s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label $count [lindex $slews 0] $mean [lindex $slews end]]
}

set gate_pins {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gate_pins [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    }
}
puts $out "\nclock slew, the larger of rise and fall"
slew_summary "clock gate CLK" $gate_pins
slew_summary "register and SRAM clock" [all_registers -edge_triggered -clock_pins]
puts $out "\nworst clock gates"
set ranked [lsort -real -decreasing -index 1 [lmap pin $gate_pins { list [get_full_name $pin] [get_property $pin slew_max] }]]
foreach entry [lrange $ranked 0 4] {
    puts $out [format "  %-56s %6.1f ps" {*}$entry]
}

# ----------------------------------------------------------------------
# Skew limit
# ----------------------------------------------------------------------

if {$limit ne ""} {
    set verdict [format "tap to tap skew %.1f ps at the %s corner against %.1f ps" $skew $corner $limit]
    if {$skew > $limit} {
        set verdict "TRUNK SKEW FAIL: $verdict"
    } else {
        set verdict "TRUNK SKEW PASS: $verdict"
    }
    puts $out "\n$verdict"
}
close $out
puts "wrote $output"
if {$limit ne ""} {
    puts $verdict
    if {[string match "TRUNK SKEW FAIL*" $verdict]} { exit 1 }
}
