# ----------------------------------------------------------------------
# d1_pins.tcl
# D1 pin edges and ranges by interface (the plan's Table 9)
# ----------------------------------------------------------------------

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

set pin_block [ord::get_db_block]
set pin_core  [$pin_block getCoreArea]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set west      [expr {double([$pin_core xMin]) / $pin_dbu}]
set east      [expr {double([$pin_core xMax]) / $pin_dbu}]
set south     [expr {double([$pin_core yMin]) / $pin_dbu}]
set north     [expr {double([$pin_core yMax]) / $pin_dbu}]
set middle    [expr {($south + $north) / 2.0}]

# West edge on M4: clock and reset at mid-height, the header over the
# rest of the edge in two halves around them (even bits and the valid
# below, odd bits above), and scan inputs and controls at both ends
set even {hdr_valid}
set odd  {}
foreach name [port_names {hdr_data[*]}] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit % 2} { lappend odd $name } else { lappend even $name }
}
set_io_pin_constraint -region left:[expr {$middle - 1.5}]-[expr {$middle + 1.5}] \
    -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region left:[expr {$south + 4.0}]-[expr {$middle - 2.0}] -pin_names $even
set_io_pin_constraint -region left:[expr {$middle + 2.0}]-[expr {$north - 4.0}] -pin_names $odd
set scan_low  {}
set scan_high {}
foreach name [port_names {scan_in[*] scan_en scan_mode}] {
    if {[llength $scan_low] < 10} { lappend scan_low $name } else { lappend scan_high $name }
}
set_io_pin_constraint -region left:$south-[expr {$south + 3.5}] -pin_names $scan_low
set_io_pin_constraint -region left:[expr {$north - 3.5}]-$north -pin_names $scan_high

# East edge on M4: result, install and completion over most of the edge,
# scan outputs at both ends
set_io_pin_constraint -region right:[expr {$south + 4.0}]-[expr {$north - 4.0}] \
    -pin_names [port_names {res_* inst_* cmpl_*}]
set scan_low  {}
set scan_high {}
foreach name [port_names {scan_out[*]}] {
    if {[llength $scan_low] < 9} { lappend scan_low $name } else { lappend scan_high $name }
}
set_io_pin_constraint -region right:$south-[expr {$south + 3.5}] -pin_names $scan_low
set_io_pin_constraint -region right:[expr {$north - 3.5}]-$north -pin_names $scan_high

# South edge on M5: the register ring at the east end
set_io_pin_constraint -region bottom:[expr {$east - 26.0}]-[expr {$east - 2.0}] \
    -pin_names [port_names {ring_*}]
