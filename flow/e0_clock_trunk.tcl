# ----------------------------------------------------------------------
# e0_clock_trunk.tcl
# C0's trunk, the meter loop's own root and gates hung again
# ----------------------------------------------------------------------

source flow/c0_clock_trunk.tcl

# ----------------------------------------------------------------------
# Meter loop
# ----------------------------------------------------------------------

# The meter's decision loop (u_meter/s4_* and u_meter/s5_*, where
# synthesis names s4_older and s5_state g_decide[0].candidate and
# g_decide[1].candidate) spans taps 2 and 3. In C0 its launch and capture
# clocks came from two taps, 56 ps apart before pessimism removal and 36
# ps after it, which a one-cycle loop cannot use. Its registers leave their taps for a root of their
# own beside the tap under their centre, so that the balance puts its
# delay buffers ahead of that root and none between launch and capture.
# The registers also take the SLVT flop.
set loop_patterns {u_meter/s4_* u_meter/s5_* u_meter/g_decide*candidate*}
set loop_pins {}
foreach net $tap_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $loop_patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend loop_pins $iterm
                break
            }
        }
    }
}
if {[llength $loop_pins] == 0} {
    error "no meter loop registers on the taps"
}

set loop_x 0
foreach iterm $loop_pins {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set slvt   [regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL}]
    if {$slvt ne [$master getName]} {
        $inst swapMaster [[ord::get_db] findMaster $slvt]
    }
    set box [$iterm getBBox]
    incr loop_x [$box xCenter]
}
set loop_x [expr {$loop_x / [llength $loop_pins]}]
set loop_tap [expr {min($tap_count - 1, max(0, int(($loop_x - [$die xMin]) / $tap_pitch)))}]

# The root is a tap of its own on the spine, fed from the trunk level
# above the loop's tap. A buffer hung on the tap net would become a sink
# of that tap's tree and add a second tree's insertion.
set loop_net    [clock_net clk_meter_loop]
set loop_parent [lindex $parents [expr {$loop_tap / 2}]]
set loop_buffer [trunk_buffer clk_meter_loop_buffer $loop_parent $loop_net $loop_x]
foreach iterm $loop_pins {
    $iterm disconnect
    $iterm connect $loop_net
}
lappend trunk_insts $loop_buffer
lappend group_nets $loop_net
puts [format "meter loop: %d registers on clk_meter_loop, beside clk_tap_%d at x %.1f um" \
          [llength $loop_pins] $loop_tap [expr {$loop_x / double($dbu)}]]

# ----------------------------------------------------------------------
# Register gates hung again
# ----------------------------------------------------------------------

# A register clock gate hangs on the gate feed of the tap where its
# registers were when the trunk was built. The tree builder then moves
# the gate to the middle of its tree: in C0 one stray register put the
# key-commit gate on tap 3's feed and the gate went 79 um west of it,
# which clocked the commit and SipHash stage-4 registers 42 ps late at
# SS. Each gate that is on another tap's feed or over 20 um from its
# gated tree's root buffer moves beside that buffer and is hung again on
# the feed of the tap under it, and a tap without a feed gets one.
proc hang_gates_again {} {
    global block die tap_count tap_pitch gate_nets gated_nets parents trunk_insts
    set feeds [dict create]
    foreach feed $gate_nets {
        if {[regexp {^clk_gate_tap_([0-9]+)$} [$feed getName] -> tap]} {
            dict set feeds $tap $feed
        }
    }
    set moved 0
    foreach net $gated_nets {
        set gate ""
        set root ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set gate [$iterm getInst]
            } elseif {$root eq ""} {
                set root [$iterm getInst]
            }
        }
        if {$gate eq "" || $root eq ""} {
            error "gated net [$net getName] has no gate or no load"
        }
        set box  [$root getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2}]
        set tap  [expr {min($tap_count - 1, max(0, int(($x - [$die xMin]) / $tap_pitch)))}]
        set clock_pin [$gate findITerm CLK]
        set current   [[$clock_pin getNet] getName]
        set gate_box  [$gate getBBox]
        set distance  [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $x) + abs([$gate_box yMin] - [$box yMin])}]
        if {$current eq "clk_gate_tap_$tap" && $distance < 20 * [$block getDbUnitsPerMicron]} continue

        # The gate goes beside its root buffer
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED

        if {![dict exists $feeds $tap]} {
            set feed   [clock_net clk_gate_tap_$tap]
            set x      [expr {[$die xMin] + $tap_pitch * ($tap + 0.5)}]
            set parent [lindex $parents [expr {$tap / 2}]]
            set buffer [trunk_buffer clk_gate_tap_${tap}_buffer $parent $feed $x]
            lappend trunk_insts $buffer
            lappend gate_nets $feed
            dict set feeds $tap $feed
            detailed_placement
            $buffer setPlacementStatus FIRM
            puts "  new gate feed clk_gate_tap_$tap"
        }
        $clock_pin disconnect
        $clock_pin connect [dict get $feeds $tap]
        incr moved
        puts [format "  %-50s %s -> clk_gate_tap_%d, %.1f um to its root" [$gate getName] $current $tap \
                  [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }
    detailed_placement
    puts "register gates hung again: $moved of [llength $gated_nets]"
}
