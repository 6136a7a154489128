# ----------------------------------------------------------------------
# e0_eco_clock.tcl
# A buffer beside each group of slow register clock pins
# ----------------------------------------------------------------------

# Sourced by the ECO stage ahead of its repair, on the routed parasitics.
# In run e0-4, 15 of the 16 registers of u_intake on
# clknet_4_7__leaf_clk_tap_1 sat 30 um across and 30 to 42 um above the
# net's BUFx12 and took up to 64.9 ps of clock slew at SS and 60.5 ps at
# TT, where sign-off allows 60 ps at TT. The SS figure runs only 7% above
# TT here, so D1's limit of 65 ps at SS would leave them, and the limit is
# therefore sign-off's own 60 ps, taken at SS. The slow pins of one net
# share one buffer at their centre.
set clock_slew_limit 60.0
set clock_buffer     BUFx12_ASAP7_75t_L

set slow_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
}

set clock_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set index 0
dict for {net pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
    }
    set count [llength $pins]
    incr index
    insert_buffer -load_pins $pins -buffer_cell $clock_buffer \
        -location [list [expr {$x / $count / $clock_dbu}] [expr {$y / $count / $clock_dbu}]] \
        -buffer_name clk_slew_$index -net_name clk_slew_$index
    puts [format "clock slew: %d register clock pins of %s over %.1f ps at SS, buffer clk_slew_%d" \
        $count $net $clock_slew_limit $index]
}
puts "clock slew: [dict size $slow_pins] clock nets with register clock pins over $clock_slew_limit ps at SS buffered"
