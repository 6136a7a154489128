# ----------------------------------------------------------------------
# d1_eco_clock.tcl
# Buffers at register clock pins with slow clock edges
# ----------------------------------------------------------------------

# Sourced by the ECO stage ahead of its repair, on the routed parasitics.
# In run d1-2 a few registers sat at the far end of a long tree branch
# (u_ring_node/line_word[16][1] 79 um across from its BUFx12 on
# clknet_2_2_0_ring_clk) and took 81 ps of clock slew at SS and 73 ps at
# TT, where sign-off allows 60 ps. Each register clock pin above
# $clock_slew_limit ps at SS gets a buffer of its own beside it, and the
# repair that follows takes up the few picoseconds of clock that it adds.
set clock_slew_limit 65.0
set clock_buffer     BUFx4_ASAP7_75t_L

set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        lappend slow_clock_pins $pin
    }
}

set clock_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
foreach pin $slow_clock_pins {
    set slew [get_property $pin slew_max]
    set box  [[sta::sta_to_db_pin $pin] getBBox]
    incr index
    insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
        -location [list [expr {[$box xMin] / double($clock_dbu)}] [expr {[$box yMin] / double($clock_dbu)}]] \
        -buffer_name clk_slew_$index -net_name clk_slew_$index
    puts [format "clock slew: %s %.1f ps at SS, buffer clk_slew_%d" [get_full_name $pin] $slew $index]
}
puts "clock slew: [llength $slow_clock_pins] register clock pins over $clock_slew_limit ps at SS buffered"
