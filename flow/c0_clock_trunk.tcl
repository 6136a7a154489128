# ----------------------------------------------------------------------
# c0_clock_trunk.tcl
# A0's trunk with the SRAM clock gates on the taps
# ----------------------------------------------------------------------

source flow/clock_trunk.tcl

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

# A gate whose output drives only SRAM clock pins takes the place of A0's
# SRAM clock buffer: it stands beside the pin and hangs on the tap of the
# pin's part of the length, and its net stays out of the register trees
# and their balance, so that the SRAM clock keeps its lead over the
# registers. Its clock pin comes off until the register trees are built,
# because the tree builder takes a gate on a tap as a sink of that tap's
# tree, and the balance then put 26 delay buffers ahead of the key gates
# (run c0-1).
foreach feed $gate_nets {
    foreach iterm [$feed getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set gate  [$iterm getInst]
        set net   [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $gate} { lappend loads $load }
        }
        if {[llength $loads] == 0} continue
        set only_macros 1
        foreach load $loads {
            if {![[[$load getInst] getMaster] isBlock]} { set only_macros 0 }
        }
        if {!$only_macros} continue

        set pin [[lindex $loads 0] getBBox]
        set tap [expr {min($tap_count - 1, max(0, int(([$pin xCenter] - [$die xMin]) / $tap_pitch)))}]
        $iterm disconnect
        lappend macro_gate_taps [list $iterm $tap]
        $gate setLocation [$pin xCenter] [$pin yCenter]
        $gate setPlacementStatus PLACED
        lappend macro_gates $gate
        lappend macro_gate_nets $net
    }
}

# Gate feeds left without a gate go
foreach feed $gate_nets {
    if {[llength [$feed getITerms]] > 1} continue
    set buffer [[lindex [$feed getITerms] 0] getInst]
    set trunk_insts [lsearch -all -inline -not -exact $trunk_insts $buffer]
    set gate_nets   [lsearch -all -inline -not -exact $gate_nets $feed]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
}

puts "SRAM clock gates: [llength $macro_gates] for the taps, [llength $gate_nets] gate feeds left"
foreach entry $macro_gate_taps {
    lassign $entry iterm tap
    puts [format "  %-60s clk_tap_%d" [[$iterm getInst] getName] $tap]
}

# ----------------------------------------------------------------------
# Tap drive
# ----------------------------------------------------------------------

# The SRAM clock load is not spread evenly: taps 3 and 6 each feed six
# gates, with their wires to the SRAM pins, and tap 4 none. With every
# tap on BUFx12, run c0-1 had taps 3 and 6 latest at the tree stage
# (240.2 and 244.6 ps at SS against 229.7 ps at tap 4, 14.9 ps of skew),
# as A0's SRAM buffers made taps 3 and 6 its late taps. Called by the
# tree stage once the gates hang on their taps: a tap more than
# $tap_spread_ps behind the earliest takes the next stronger buffer, for
# as long as that brings it closer to the earliest.
set tap_spread_ps 3.0
set tap_masters   {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc tap_arrivals {} {
    global tap_count
    estimate_parasitics -placement
    set arrivals {}
    for {set i 0} {$i < $tap_count} {incr i} {
        lappend arrivals [clock_arrival [get_pins clk_tap_${i}_buffer/Y] slow]
    }
    return $arrivals
}

proc size_tap_buffers {} {
    global block tap_count tap_spread_ps tap_masters
    set_propagated_clock [all_clocks]
    set arrivals [tap_arrivals]
    puts [format "tap arrivals at SS before sizing: %s" [lmap value $arrivals { format %.1f $value }]]
    for {set i 0} {$i < $tap_count} {incr i} {
        set inst  [$block findInst clk_tap_${i}_buffer]
        set level 0
        while {[lindex $arrivals $i] - [tcl::mathfunc::min {*}$arrivals] > $tap_spread_ps
               && $level + 1 < [llength $tap_masters]} {
            set gap_before [expr {[lindex $arrivals $i] - [tcl::mathfunc::min {*}$arrivals]}]
            incr level
            $inst setPlacementStatus PLACED
            $inst swapMaster [[ord::get_db] findMaster [lindex $tap_masters $level]]
            detailed_placement
            set trial [tap_arrivals]
            set gap_after [expr {[lindex $trial $i] - [tcl::mathfunc::min {*}$trial]}]
            if {abs($gap_after) >= abs($gap_before)} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $tap_masters [expr {$level - 1}]]]
                detailed_placement
                set arrivals [tap_arrivals]
                break
            }
            set arrivals $trial
        }
        $inst setPlacementStatus FIRM
        puts [format "  clk_tap_%d_buffer %s" $i [[$inst getMaster] getName]]
    }
    puts [format "tap arrivals at SS after sizing: %s" [lmap value $arrivals { format %.1f $value }]]
}
