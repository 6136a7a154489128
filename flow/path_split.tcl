# ----------------------------------------------------------------------
# path_split.tcl
# Logic and wire delay of the worst setup paths
# ----------------------------------------------------------------------

# Each stage of a path report is either a cell arc, which ends on an
# output pin, or a net, which ends on an input pin.
proc report_path_split {count file} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
        -fields {input_pin} -digits 2
    set text [sta::redirect_string_end]

    set out [open $file w]
    puts $out [format "%-60s %8s %8s %8s %8s %5s" endpoint slack arrival logic wire cells]
    set inside 0
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
            set logic 0.0
            set wire  0.0
            set cells 0
            set inside 0
            continue
        }
        if {[string match "*Delay*Time*Description*" $line]} {
            set inside 1
            continue
        }
        if {$inside && [string match "*data arrival time*" $line]} {
            set inside 0
            set arrival [lindex $line 0]
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
            lappend rows [list $endpoint $slack $arrival $logic $wire $cells]
            continue
        }
        if {!$inside} continue
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} continue
        set objects [get_pins -quiet $pin]
        if {![llength $objects]} {
            # a port: its input delay counts as neither
            if {[llength [get_ports -quiet $pin]] && [get_property [get_ports $pin] direction] eq "output"} {
                set wire [expr {$wire + $delay}]
            }
            continue
        }
        if {[get_property $objects direction] eq "output"} {
            set logic [expr {$logic + $delay}]
            incr cells
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    foreach row [lsort -real -index 1 $rows] {
        puts $out [format "%-60s %8.1f %8.1f %8.1f %8.1f %5d" {*}$row]
    }
    close $out
}
