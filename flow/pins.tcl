# ----------------------------------------------------------------------
# pins.tcl
# Pin edges and ranges by interface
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

# The plan's positions are given along a 420 um core and scale with it
set along [expr {($east - $west) / 420.0}]
set middle [expr {($west + $east) / 2.0}]

# header above the intake, clock and reset at mid-length
set_io_pin_constraint -region top:$west-[expr {$west + 130.0 * $along}] \
    -pin_names [port_names {hdr_valid hdr_data[*]}]
set_io_pin_constraint -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] \
    -pin_names [port_names {clk rst_n}]

# result, install and completion below the east section
set_io_pin_constraint -region bottom:[expr {$west + 290.0 * $along}]-[expr {$west + 410.0 * $along}] \
    -pin_names [port_names {res_* inst_* cmpl_*}]

# ring and scan outputs at the east end, scan inputs and controls at the west end
set_io_pin_constraint -region right:* \
    -pin_names [port_names {ring_* scan_out[*]}]
set_io_pin_constraint -region left:* \
    -pin_names [port_names {scan_in[*] scan_en scan_mode}]
