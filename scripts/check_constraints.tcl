# ----------------------------------------------------------------------
# check_constraints.tcl
# Constraint coverage of one mode on a placed database
# ----------------------------------------------------------------------

read_db $::env(ODB)
source flow/libraries.tcl

# A name in the SDC that matches nothing stops the read. OpenSTA only
# warns and drops the constraint.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

set mode $::env(MODE)
if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
} else {
    read_sdc constraints/iasi_scr_$mode.sdc
}
source flow/layers.tcl
estimate_parasitics -placement

# Every endpoint has a clock and a requirement. An endpoint that only an
# asynchronous pin reaches is bounded by set_max_delay instead, as the
# specification's asynchronous and held pins are.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [sta::redirect_string_end]

set open_items {}
set bounded 0
foreach line [split $findings "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne "" && ![string match "*unconstrained endpoints*" $line]} {
            lappend open_items [string trim $line]
        }
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
    set limited 0
    if {[llength $endpoint]} {
        foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
            if {[$path_end is_path_delay]} { set limited 1 }
        }
    }
    if {$limited} {
        incr bounded
    } else {
        lappend open_items "unconstrained endpoint $name"
    }
}

puts "$bounded endpoints are bounded by set_max_delay alone"
foreach item $open_items {
    puts $item
}
if {[llength $open_items]} {
    puts "check_constraints: mode $mode leaves [llength $open_items] endpoints, clocks or loops unconstrained"
    exit 1
}
puts "check_constraints: mode $mode constrains every endpoint"
