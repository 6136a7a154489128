# ----------------------------------------------------------------------
# d1_drivers.tcl
# Upsized drivers of long nets on near-critical paths
# ----------------------------------------------------------------------

# Sourced by the placement stage after electrical repair. A minimum-size
# driver of a long net on a path with little margin is replaced by the
# next drive strength of the same function and threshold voltage:
# repair_timing ranks by slack alone and left an INVx1 driving 14 fF
# across units at the head of A0's worst setup path. A net is long when
# the half-perimeter of its pins exceeds $driver_reach um.
set driver_reach  25.0
set driver_margin 100.0

set driver_block [ord::get_db_block]
set driver_dbu   [$driver_block getDbUnitsPerMicron]

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Next drive strength of a cell of the kit, or "" where there is none
proc stronger_cell {name} {
    if {![regexp {^(.*)x1(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]} { return "" }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|BUF|HB)} $base]} { return "" }
    foreach size {2 3 4} {
        set candidate ${base}x$size$suffix
        set cells [get_lib_cells -quiet */$candidate]
        if {[llength $cells] && ![get_property [lindex $cells 0] dont_use]} { return $candidate }
    }
    return ""
}

set driver_report [open $::flow_dir/reports/9_place_drivers.rpt w]
puts $driver_report [format "%-56s %-26s %-26s %8s %8s" driver from to span_um slack_ps]
set upsized 0
set long_nets 0
foreach net [$driver_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![string match *x1_ASAP7_75t_* $master]} continue
    set span [expr {[net_span $net] / double($driver_dbu)}]
    if {$span <= $driver_reach} continue
    set target [stronger_cell $master]
    if {$target eq ""} continue
    incr long_nets
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack == "INF" || $slack > $driver_margin} continue
    replace_cell [$inst getName] $target
    puts $driver_report [format "%-56s %-26s %-26s %8.1f %8.1f" [$inst getName] $master $target $span $slack]
    incr upsized
}
close $driver_report
puts "long-net drivers: $upsized of $long_nets minimum-size drivers on nets over $driver_reach um upsized (slack under $driver_margin ps)"
