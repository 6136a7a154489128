# ----------------------------------------------------------------------
# b0_eco.tcl
# B0 metal-only change from placed spare cells
# ----------------------------------------------------------------------

read_db build/flow/final.odb
source flow/libraries.tcl
source flow/layers.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports build/b0/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A spare is free while every signal input but a flop's scan pins sits
# on its cluster's tie net and nothing reads its output, apart from the
# next flop of its scan chain.
proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin [$mterm getName]
        if {$pin in {CLK SE SI QN}} continue
        set net [$term getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![string match *_tie_lo [$net getName]]} { return 0 }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_centre {term} {
    return [centre_of [$term getInst]]
}

set spares_by_kind [dict create]
foreach inst [$block getInsts] {
    if {[is_free_spare $inst]} {
        dict lappend spares_by_kind [[$inst getMaster] getName] $inst
    }
}

proc cluster_of {inst} {
    if {![regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> cluster]} { return "" }
    return $cluster
}

# Nearest free spare of one kind to a point, in DBU, from the clusters
# in spare_clusters when that is set
set spare_clusters {}
proc take_spare {kind x y} {
    global spares_by_kind spare_clusters
    if {![dict exists $spares_by_kind $kind] || [llength [dict get $spares_by_kind $kind]] == 0} {
        error "no free spare of kind $kind is left"
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $spares_by_kind $kind] {
        if {[llength $spare_clusters] && [cluster_of $inst] ni $spare_clusters} continue
        lassign [centre_of $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind is left in $spare_clusters"
    }
    dict set spares_by_kind $kind [lsearch -all -inline -not -exact [dict get $spares_by_kind $kind] $best]
    return $best
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

set changed_nets [dict create]
set used_gates   {}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc mark_changed {net} {
    global changed_nets
    dict set changed_nets [$net getName] $net
}

# Moves one pin onto another net. Each net keeps the pins that it
# gained and lost, since a net that only loses pins keeps its wire.
set gained_pins [dict create]
set lost_pins   [dict create]
proc reconnect {term net} {
    global gained_pins lost_pins
    set old [$term getNet]
    if {$old ne "NULL"} {
        mark_changed $old
        $old setDoNotTouch 0
        $term disconnect
        dict lappend lost_pins [$old getName] $term
    }
    $term connect $net
    mark_changed $net
    dict lappend gained_pins [$net getName] $term
}

# Puts one gate of the change on the nearest free spare of its kind to
# the target, or without one, to the drivers of its inputs.
# pins: pin and net name pairs; the output pin gets a new net.
proc spare_gate {change kind target pins} {
    global used_gates dbu block

    set sum_x 0.0
    set sum_y 0.0
    set drivers 0
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [centre_of [$term getInst]] dx dy
            set sum_x [expr {$sum_x + $dx}]
            set sum_y [expr {$sum_y + $dy}]
            incr drivers
        }
    }
    if {$target eq "" && $drivers > 0} {
        set target [list [expr {$sum_x / $drivers}] [expr {$sum_y / $drivers}]]
    }
    lassign $target x y
    set inst [take_spare $kind $x $y]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        reconnect [$inst findITerm $pin] [net_named $net_name]
    }
    lassign [centre_of $inst] cx cy
    lappend used_gates [list $change [$inst getName] $kind [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    $inst setDoNotTouch 1
    return $inst
}

# Loads of a net and of the buffers that repeat it
proc loads_through_buffers {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUFx* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend loads {*}[loads_through_buffers $out] }
        } else {
            lappend loads $term
        }
    }
    return $loads
}

# Bus bits stand in the database with escaped brackets
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    global block
    set net [$block findNet [escaped $name]]
    if {$net eq "NULL"} { error "net $name is not in the database" }
    return $net
}

# Flop of a register by its name, whatever suffix synthesis gave it
proc flop_named {register} {
    global block
    set prefix [escaped $register]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $prefix\$ $name] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one flop of register $register, found [llength $found]"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$net getName]
}

# ----------------------------------------------------------------------
# M1 as A0 has it
# ----------------------------------------------------------------------

# M1 is a base layer, and with the cells' pins on it the only M1 that the
# routing draws is the lower enclosure of each VIA12 (the routing layers
# start at M2). Where the change takes a VIA12 away, its enclosure is
# drawn again as an M1 rectangle of the pin's net, so that A0's M1
# stays. The router's via-in-pin rule on M1 would hold new VIA12 inside
# their pins too, but it leaves pins of rerouted neighbours without an
# access point (DRT-1231 on seven nets in run b0-6a), so it is not set.
# These procedures list every VIA12 before the change and after the
# routing.
set m1_layer [[[ord::get_db] getTech] findLayer M1]

proc m1_vias {} {
    global block
    set vias [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set point {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                if {[[$via getBottomLayer] getName] ne "M1"} continue
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M1"} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                dict set vias [list {*}$point [$via getName]] [list [$net getName] $boxes]
            }
        }
    }
    return $vias
}

# Pins of each net, as instance and pin names
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach term [$net getITerms] {
            lappend list [list [[$term getInst] getName] [[$term getMTerm] getName]]
        }
        dict set pins [$net getName] $list
    }
    return $pins
}

set a0_vias [m1_vias]
set a0_pins [net_pins]
puts "A0: [dict size $a0_vias] VIA12"

# Every net's wiring on V0 and M1 and its pins' M1 shapes before the
# change, for the record from which the frozen check's exception list
# is generated (flow/b0_record.tcl)
source flow/b0_record.tcl
set a0_record [layer_record]
set a0_pin_record [pin_record]

# ----------------------------------------------------------------------
# Change 1: admission stops at the high-water mark
# ----------------------------------------------------------------------

# The filter's admission reads admit_open at one pin, through repair
# buffers from the guard register
set admit_joins {}
foreach term [loads_through_buffers [find_net admit_open]] {
    if {[string match u_filter/* [[$term getInst] getName]]} { lappend admit_joins $term }
}
if {[llength $admit_joins] != 1} {
    error "expected one filter pin on admit_open, found [llength $admit_joins]"
}
set admit_pin [lindex $admit_joins 0]

# That gate must pass admit_open as a factor of an AND, so that its
# output with admit_open & ~alarm in place of admit_open is its output
# & ~alarm. The gate is then left as A0 has it, and the mark joins after
# it and after the buffers that repeat its output, where the signal
# fans out: the join sits 300 ps further down the admission path than
# at admit_open, which the comparator needs (runs b0-2 and b0-5).
set admit_gate [$admit_pin getInst]
set admit_kind [[$admit_gate getMaster] getName]
set admit_pin_name [[$admit_pin getMTerm] getName]
if {!([string match AND* $admit_kind] || ([string match OA21* $admit_kind] && $admit_pin_name eq "B")
      || ([string match OA211* $admit_kind] && $admit_pin_name in {B C}))} {
    error "admit_open enters [$admit_gate getName] ($admit_kind) at $admit_pin_name, not as a factor of an AND"
}
set fanout_net [[$admit_gate findITerm Y] getNet]
while {1} {
    set loads {}
    foreach term [$fanout_net getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
    }
    if {[llength [$fanout_net getBTerms]] || [llength $loads] != 1} break
    set load_inst [[lindex $loads 0] getInst]
    if {![string match BUFx* [[$load_inst getMaster] getName]]} break
    set fanout_net [[$load_inst findITerm Y] getNet]
}
if {[llength [$fanout_net getBTerms]]} {
    error "the admission signal [$fanout_net getName] reaches a port"
}

# The loads are joined in groups that stand apart along x, one spare
# AND beside each group
set loads [lsort -real -index 1 [lmap term $loads {list $term [lindex [pin_centre $term] 0]}]]
set load_groups {}
set group {}
set last_x ""
foreach entry $loads {
    lassign $entry term x
    if {$last_x ne "" && $x - $last_x > 20 * $dbu} {
        lappend load_groups $group
        set group {}
    }
    lappend group $term
    set last_x $x
}
lappend load_groups $group
if {[llength $load_groups] > 2} {
    error "the admission signal [$fanout_net getName] has [llength $load_groups] groups of loads, more than the two ANDs that the budget holds"
}

# Change 1 builds its own occupancy >= mark from spares beside the two
# registers, as a carry-lookahead comparator of four gate levels. Its
# gates come from the two clusters nearest the registers, which hold
# exactly the kinds that it needs; left to the nearest spare of each
# kind, run b0-6 spread it over four clusters and lost 120 ps on one
# wire. With a
# the occupancy and b the mark, bit i generates on a & ~b and
# propagates unless ~a & b. The occupancy comes inverted from its flops
# (QN). The mark's bits 0 to 5 are inverted back by a spare beside each
# flop, since A0's inverters there carry other loads (72 ps at SS on bit
# 3 in run b0-5); bit 6 enters two levels later and keeps A0's.
proc inverted_net {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "no inverter reads [$net getName]"
}
set register_flops {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend register_flops [flop_named "u_filter/occupancy\[$bit\]"] [flop_named "u_regs/high_water\[$bit\]"]
}
set sum_x 0.0
set sum_y 0.0
foreach inst $register_flops {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set register_x [expr {$sum_x / [llength $register_flops]}]
set register_y [expr {$sum_y / [llength $register_flops]}]

set cluster_points [dict create]
foreach inst [concat {*}[dict values $spares_by_kind]] {
    set cluster [cluster_of $inst]
    if {$cluster eq ""} continue
    dict lappend cluster_points $cluster [centre_of $inst]
}
set cluster_distances {}
dict for {cluster points} $cluster_points {
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend cluster_distances [list $cluster [expr {hypot($cx - $register_x, $cy - $register_y)}]]
}
set spare_clusters [lmap entry [lrange [lsort -real -index 1 $cluster_distances] 0 1] {lindex $entry 0}]
puts "B0 change 1 comparator in $spare_clusters"

for {set bit 0} {$bit < 7} {incr bit} {
    set occupancy_n($bit) [pin_net [flop_named "u_filter/occupancy\[$bit\]"] QN]
    set mark_flop [flop_named "u_regs/high_water\[$bit\]"]
    set mark_n [pin_net $mark_flop QN]
    if {$bit < 6} {
        spare_gate 1 INVx1_ASAP7_75t_L [centre_of $mark_flop] [list A $mark_n Y b0_mark_$bit]
        set mark($bit) b0_mark_$bit
    } else {
        set mark($bit) [[inverted_net [find_net $mark_n]] getName]
    }
}

# The last two levels go first, into the cluster nearer the admission
# loads, so that no late net crosses between the clusters twice (run b0-7
# lost 74 ps so on one NOR2)
set sum_x 0.0
foreach term $loads { set sum_x [expr {$sum_x + [lindex $term 1]}] }
set loads_x [expr {$sum_x / [llength $loads]}]
set tail_cluster ""
foreach cluster $spare_clusters {
    set points [dict get $cluster_points $cluster]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {$tail_cluster eq "" || abs($cx - $loads_x) < $tail_distance} {
        set tail_cluster $cluster
        set tail_distance [expr {abs($cx - $loads_x)}]
        set tail_point [list $cx $cy]
    }
}
spare_gate 1 AOI21x1_ASAP7_75t_L $tail_point [list A1 b0_propagate_6_4 A2 b0_generate_3_0 B b0_generate_6_4 Y b0_alarm_n]
spare_gate 1 OAI21x1_ASAP7_75t_L $tail_point [list A1 b0_propagate_3_2_n A2 b0_generate_1_0_n B b0_generate_3_2_n Y b0_generate_3_0]
spare_gate 1 OAI21x1_ASAP7_75t_L $tail_point [list A1 b0_kill_6 A2 b0_generate_5_4_n B b0_generate_n_6 Y b0_generate_6_4]
spare_gate 1 NOR2x1_ASAP7_75t_L  $tail_point [list A b0_kill_6 B b0_propagate_5_4_n Y b0_propagate_6_4]

# Bit level: generate g, propagate p, and for bit 6 their inverses
spare_gate 1 NAND2x1_ASAP7_75t_L {} [list A $occupancy_n(0) B $mark(0) Y b0_propagate_0]
for {set bit 1} {$bit < 6} {incr bit} {
    spare_gate 1 NOR2x1_ASAP7_75t_L  {} [list A $occupancy_n($bit) B $mark($bit) Y b0_generate_$bit]
    spare_gate 1 NAND2x1_ASAP7_75t_L {} [list A $occupancy_n($bit) B $mark($bit) Y b0_propagate_$bit]
}
spare_gate 1 AND2x2_ASAP7_75t_L {} [list A $occupancy_n(6) B $mark(6) Y b0_kill_6]
spare_gate 1 OR2x2_ASAP7_75t_L  {} [list A $occupancy_n(6) B $mark(6) Y b0_generate_n_6]

# Pairs of bits, inverted
spare_gate 1 AOI21x1_ASAP7_75t_L {} [list A1 b0_propagate_1 A2 b0_propagate_0 B b0_generate_1 Y b0_generate_1_0_n]
spare_gate 1 AOI21x1_ASAP7_75t_L {} [list A1 b0_propagate_3 A2 b0_generate_2 B b0_generate_3 Y b0_generate_3_2_n]
spare_gate 1 NAND2x1_ASAP7_75t_L {} [list A b0_propagate_3 B b0_propagate_2 Y b0_propagate_3_2_n]
spare_gate 1 AOI21x1_ASAP7_75t_L {} [list A1 b0_propagate_5 A2 b0_generate_4 B b0_generate_5 Y b0_generate_5_4_n]
spare_gate 1 NAND2x1_ASAP7_75t_L {} [list A b0_propagate_5 B b0_propagate_4 Y b0_propagate_5_4_n]


# Each AND stands between its loads and the comparator's last gate
set spare_clusters {}
foreach term [[find_net b0_alarm_n] getITerms] {
    if {[$term isOutputSignal]} { set alarm_point [pin_centre $term] }
}
set index 0
foreach group $load_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach term $group {
        lassign [pin_centre $term] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    set open_net b0_admit_open_$index
    lassign $alarm_point alarm_x alarm_y
    spare_gate 1 AND2x2_ASAP7_75t_L [list [expr {($sum_x / $count + $alarm_x) / 2}] [expr {($sum_y / $count + $alarm_y) / 2}]] \
        [list A [$fanout_net getName] B b0_alarm_n Y $open_net]
    foreach term $group {
        reconnect $term [net_named $open_net]
    }
    incr index
}

# ----------------------------------------------------------------------
# Change 2: sticky high-water punt flag in FILTER_STATUS bit 9
# ----------------------------------------------------------------------

# Flop of a register, found by the net that its D pin reads from
# outside the registers (the capture flops of an access)
proc capture_flop {source} {
    set flops {}
    foreach term [loads_through_buffers [find_net $source]] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "D" && [string match u_regs/* [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 1} {
        error "expected one register flop on $source, found [llength $flops]"
    }
    return [lindex $flops 0]
}

# Every flop here is an SDFH with QN alone, so its QN net carries the
# inverse of the register and its D net the true next value.
for {set bit 0} {$bit < 16} {incr bit} {
    set address_n($bit) [pin_net [capture_flop "ring_addr\[$bit\]"] QN]
}
set write_n [pin_net [capture_flop ring_write] QN]
set data9_n [pin_net [capture_flop "ring_wdata\[9\]"] QN]

# Synthesis recodes the access state machine one-hot. The bit of the
# DECODE state comes from the encoding that Yosys reports for it.
set fsm_log [open build/b0/access_fsm.log]
set fsm_text [read $fsm_log]
close $fsm_log
if {![regexp {(\d+): \\decode} $fsm_text -> decode_output]} {
    error "the access state machine report names no decode output"
}
set decode_states {}
foreach {line state outputs} [regexp -all -inline -line {^\s+\d+:\s+(\d+) \S+\s+->\s+\d+ \d+'([01]+)$} $fsm_text] {
    if {[string index $outputs end-$decode_output] eq "1"} { lappend decode_states $state }
}
set decode_states [lsort -unique $decode_states]
if {[llength $decode_states] != 1 ||
    ![regexp -line "^\\s+[lindex $decode_states 0]:\\s+\\d+'(\[-1\]+)" $fsm_text -> decode_code]} {
    error "no single DECODE state in the access state machine report"
}
set decode_bit [expr {[string length $decode_code] - 1 - [string first 1 $decode_code]}]
set decode_n [pin_net [flop_named "u_regs/state\[$decode_bit\]"] QN]

# The core reset, inverted, from the gate that joins its two sources
set reset_n ""
foreach term [[find_net rst_sync] getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![string match NOR2* [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [[$other getNet] getName] }
    }
    if {[lsort $inputs] eq {rst_sync sweep_busy}} { set reset_n [pin_net $inst Y] }
}
if {$reset_n eq ""} { error "no gate joins rst_sync and sweep_busy" }

set punted_flop [flop_named u_filter/s17_punted]
set status_flop [flop_named "u_regs/core_status\[1\]"]
set rdata_flop  [flop_named "u_regs/core_rdata\[9\]"]
set punt        [pin_net $punted_flop D]
set status_next [pin_net $status_flop D]
set rdata_next  [pin_net $rdata_flop D]

# FILTER_STATUS is address 3
spare_gate 2 NAND3x1_ASAP7_75t_L  {} [list A $address_n(15) B $address_n(14) C $address_n(13) Y b0_address_high]
spare_gate 2 NAND3x1_ASAP7_75t_L  {} [list A $address_n(12) B $address_n(11) C $address_n(10) Y b0_address_upper]
spare_gate 2 NAND2x1_ASAP7_75t_L  {} [list A $address_n(9) B $address_n(8) Y b0_address_9_8]
spare_gate 2 NAND2x1_ASAP7_75t_L  {} [list A $address_n(7) B $address_n(6) Y b0_address_7_6]
spare_gate 2 NAND2x1_ASAP7_75t_L  {} [list A $address_n(5) B $address_n(4) Y b0_address_5_4]
spare_gate 2 NAND2x1_ASAP7_75t_L  {} [list A $address_n(3) B $address_n(2) Y b0_address_3_2]
spare_gate 2 OR2x2_ASAP7_75t_L    {} [list A $address_n(1) B $address_n(0) Y b0_address_low]
spare_gate 2 NOR3x1_ASAP7_75t_L   {} [list A b0_address_high B b0_address_upper C b0_address_low Y b0_address_zero_a]
spare_gate 2 NOR2x1_ASAP7_75t_L   {} [list A b0_address_9_8 B b0_address_7_6 Y b0_address_zero_b]
spare_gate 2 NOR2x1_ASAP7_75t_L   {} [list A b0_address_5_4 B b0_address_3_2 Y b0_address_zero_c]
spare_gate 2 NAND3x1_ASAP7_75t_L  {} [list A b0_address_zero_a B b0_address_zero_b C b0_address_zero_c Y b0_at_filter_status_n]

# A write there is now accepted with a done status
spare_gate 2 NOR3x1_ASAP7_75t_L   {} [list A $decode_n B $write_n C b0_at_filter_status_n Y b0_write_filter_status]
spare_gate 2 INVx1_ASAP7_75t_L    {} [list A b0_write_filter_status Y b0_write_filter_status_n]
spare_gate 2 AND2x2_ASAP7_75t_L   {} [list A $status_next B b0_write_filter_status_n Y b0_status_next]
reconnect [$status_flop findITerm D] [net_named b0_status_next]

# Flag: set by a punt at the mark, cleared by writing 1 to bit 9. A set
# and a clear in one cycle leave it set. The punt arrives late, so the
# flop and its one gate stand beside the punt's register, and the reset
# joins the gate's two other terms ahead of it (run b0-7 missed by 54 ps
# with two more levels after it).
set punt_point [centre_of $punted_flop]
set flag [take_spare SDFHx1_ASAP7_75t_L {*}$punt_point]
$flag setDoNotTouch 0
set flag_net [[$flag findITerm QN] getNet]
$flag_net rename u_regs/mark_punted
mark_changed $flag_net
lassign [centre_of $flag] x y
lappend used_gates [list 2 [$flag getName] SDFHx1_ASAP7_75t_L [expr {$x / $dbu}] [expr {$y / $dbu}]]

spare_gate 2 OR2x2_ASAP7_75t_L    {} [list A b0_write_filter_status_n B $data9_n Y b0_clear_n]
spare_gate 2 AND2x2_ASAP7_75t_L   {} [list A b0_clear_n B $reset_n Y b0_flag_keep]
spare_gate 2 AND2x2_ASAP7_75t_L   {} [list A alarm B $reset_n Y b0_alarm_live]
spare_gate 2 AOI22x1_ASAP7_75t_L  $punt_point [list A1 $punt A2 b0_alarm_live B1 u_regs/mark_punted B2 b0_flag_keep Y b0_flag_next_n]
reconnect [$flag findITerm D] [net_named b0_flag_next_n]
$flag setDoNotTouch 1

# Read data
spare_gate 2 NOR2x1_ASAP7_75t_L   {} [list A $decode_n B b0_at_filter_status_n Y b0_read_filter_status]
spare_gate 2 AOI21x1_ASAP7_75t_L  {} [list A1 b0_read_filter_status A2 u_regs/mark_punted B $rdata_next Y b0_rdata_next_n]
spare_gate 2 INVx1_ASAP7_75t_L    {} [list A b0_rdata_next_n Y b0_rdata_next]
reconnect [$rdata_flop findITerm D] [net_named b0_rdata_next]

# ----------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------

set out [open $reports/b0_eco_gates.rpt w]
puts $out [format "%-6s  %-28s  %-22s  %9s  %9s" change cell kind x_um y_um]
foreach gate $used_gates {
    lassign $gate change name kind x y
    puts $out [format "%-6s  %-28s  %-22s  %9.3f  %9.3f" $change $name $kind $x $y]
}
close $out

foreach change {1 2} {
    set count 0
    foreach gate $used_gates { if {[lindex $gate 0] == $change} { incr count } }
    puts "B0 change $change: $count spare cells"
}

# ----------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------

source flow/b0_wires.tcl

proc boxes_touch {a b} {
    lassign $a la ax0 ay0 ax1 ay1
    lassign $b lb bx0 by0 bx1 by1
    return [expr {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# M1 boxes of a pin in the layout
proc pin_boxes {term} {
    set boxes {}
    foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M1"} continue
        lappend boxes [list M1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# Boxes of a pin on every routing layer: a flop's D pin also has an M2
# shape, on which A0's tie nets land a VIA23 (spare_c09_r2_sdfhx1_11/D
# in trial b0-24, where a tie net kept that via as a short)
proc pin_shapes {term} {
    set boxes {}
    foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# Ends of one path that must meet other metal: both ends of a segment
# and both metal layers of a via. A path that is only a patch has none.
proc path_ports {path} {
    global tech
    lassign $path ops shapes
    set kinds [lmap op $ops {lindex $op 0}]
    if {$kinds eq {path point point} || $kinds eq {path point point rect}} {
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
            set size [expr {$y1 - $y0}]
            return [list [list $layer $x0 $y0 [expr {$x0 + $size}] $y1] [list $layer [expr {$x1 - $size}] $y0 $x1 $y1]]
        }
        set size [expr {$x1 - $x0}]
        return [list [list $layer $x0 $y0 $x1 [expr {$y0 + $size}]] [list $layer $x0 [expr {$y1 - $size}] $x1 $y1]]
    }
    if {$kinds eq {path point via}} {
        set ports {}
        foreach shape $shapes {
            if {[[$tech findLayer [lindex $shape 0]] getType] eq "ROUTING"} { lappend ports $shape }
        }
        return $ports
    }
    if {[lsearch -exact $kinds via] < 0 && [llength [lsearch -all -exact $kinds point]] == 1} { return {} }
    return "fixed"
}

# Whether one of a path's ends meets neither a live path nor a pin
proc free_end {ends alive} {
    foreach end $ends {
        lassign $end pin others
        if {$pin} continue
        set live 0
        foreach j $others { incr live [lindex $alive $j] }
        if {!$live} { return 1 }
    }
    return 0
}

# A segment goes when it meets one live segment or via at most, a via
# when one of its layers meets none, a patch when it meets none
proc path_dead {i paths ports touches meets alive} {
    set live 0
    foreach j [lindex $touches $i] {
        if {[llength [lindex $ports $j]] == 0} continue
        incr live [lindex $alive $j]
    }
    if {[llength [lindex $ports $i]] == 0} { return [expr {$live == 0}] }
    if {[lindex $paths $i 0 end 0] eq "via"} { return [free_end [lindex $meets $i] $alive] }
    return [expr {$live <= 1}]
}

# A net that only loses pins keeps its wire but for the branches that
# led to them. The via on a lost pin goes, and then every path that
# path_dead finds, until none is left. A path that was already so in A0
# stays. (Counting the paths that each path touches alone left a via on
# a trunk with its other layer bare; judging segments by their ends cut
# a trunk that ran on past a kept pin to a lost one, in the trials.)
proc prune_wire {net lost} {
    set paths [wire_paths [$net getWire]]
    set lost_boxes {}
    foreach term $lost { lappend lost_boxes {*}[pin_shapes $term] }
    set kept_boxes {}
    foreach term [$net getITerms] { lappend kept_boxes {*}[pin_shapes $term] }

    set count [llength $paths]
    set alive {}
    set ports {}
    for {set i 0} {$i < $count} {incr i} {
        set on_lost 0
        foreach shape [lindex $paths $i 1] {
            foreach box $lost_boxes { if {[boxes_touch $shape $box]} { set on_lost 1 } }
        }
        lappend alive [expr {!$on_lost}]
        lappend ports [path_ports [lindex $paths $i]]
    }

    # For each end, the paths and pins that it meets
    set meets {}
    set touches {}
    for {set i 0} {$i < $count} {incr i} {
        set list {}
        for {set j 0} {$j < $count} {incr j} {
            if {$i == $j} continue
            foreach a [lindex $paths $i 1] {
                set hit 0
                foreach b [lindex $paths $j 1] {
                    if {[boxes_touch $a $b]} { set hit 1; break }
                }
                if {$hit} { lappend list $j; break }
            }
        }
        lappend touches $list
        set entry {}
        if {[lindex $ports $i] ne "fixed"} {
            foreach port [lindex $ports $i] {
                set pin 0
                foreach box $kept_boxes { if {[boxes_touch $port $box]} { set pin 1 } }
                set others {}
                foreach j $list {
                    if {[llength [lindex $ports $j]] == 0} continue
                    foreach b [lindex $paths $j 1] {
                        if {[boxes_touch $port $b]} { lappend others $j; break }
                    }
                }
                lappend entry [list $pin $others]
            }
        }
        lappend meets $entry
    }

    set all [lrepeat $count 1]
    set dead_in_a0 {}
    for {set i 0} {$i < $count} {incr i} {
        lappend dead_in_a0 [expr {[lindex $ports $i] ne "fixed" && [path_dead $i $paths $ports $touches $meets $all]}]
    }

    set removed 1
    while {$removed} {
        set removed 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $alive $i] || [lindex $ports $i] eq "fixed" || [lindex $dead_in_a0 $i]} continue
            if {[path_dead $i $paths $ports $touches $meets $alive]} {
                lset alive $i 0
                set removed 1
            }
        }
    }
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $alive $i]} { lappend kept [lindex $paths $i] }
    }
    encode_paths $net $kept
    return [expr {$count - [llength $kept]}]
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# A net that lost pins and gained none keeps its wire, pruned. Every
# other changed net is routed again in a session of its own from the
# DEF, where every other wire is held as special wiring, and its new
# wire is written back here. With the rest held, the router's via-in-pin
# rule on M1 needs an access point only on the routed nets' pins (on
# A0's database it left rerouted neighbours without one, run b0-6a).
set tech [[ord::get_db] getTech]
set route_nets {}
set pruned_paths 0
set pruned_nets 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [dict get $changed_nets $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $gained_pins $name]} {
        incr pruned_paths [prune_wire $net [dict get $lost_pins $name]]
        incr pruned_nets
        continue
    }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend route_nets $name }
}
puts "B0 routing: $pruned_nets nets pruned by $pruned_paths paths, [llength $route_nets] nets to route"

# A routed pin that the router cannot reach on its shrunk shape keeps
# its full shape in the next round
proc write_route_inputs {route_nets} {
    global block
    foreach name $route_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    write_def build/b0/eco_pre.def
    set out [open build/b0/eco_route_nets.txt w]
    puts $out [join $route_nets \n]
    close $out
    set out [open build/b0/eco_route_pins.txt w]
    foreach name $route_nets {
        foreach term [[$block findNet $name] getITerms] {
            puts $out [list [[$term getInst] getName] [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]]
        }
    }
    close $out
}

file delete build/b0/eco_full_pins.txt
set ready 0
for {set round 1} {$round <= 5} {incr round} {
    write_route_inputs $route_nets
    file delete build/b0/eco_unreached.txt $reports/b0_eco_drc.rpt
    set failed [catch {
        exec openroad -no_init -threads [thread_count] -exit flow/b0_route.tcl > build/b0/logs/eco_route_$round.log 2>@1
    } message]
    if {$failed} {
        if {![file exists build/b0/eco_unreached.txt] || [file size build/b0/eco_unreached.txt] <= 1} {
            error "the routing session failed (build/b0/logs/eco_route_$round.log): $message"
        }
        set input [open build/b0/eco_unreached.txt]
        set unreached [split [string trim [read $input]] \n]
        close $input
        set out [open build/b0/eco_full_pins.txt a]
        puts $out [join $unreached \n]
        close $out
        puts "B0 routing round $round: [llength $unreached] pins keep their full shape: $unreached"
        continue
    }

    # The routed wires come into this database
    set input [open build/b0/eco_wires.txt]
    set routed 0
    while {[gets $input line] >= 0} {
        lassign $line name ops
        set paths {}
        set path {}
        foreach op $ops {
            if {[lindex $op 0] eq "path" && [llength $path]} {
                lappend paths [list $path {}]
                set path {}
            }
            lappend path $op
        }
        if {[llength $path]} { lappend paths [list $path {}] }
        encode_paths [$block findNet $name] $paths
        incr routed
    }
    close $input
    if {$routed != [llength $route_nets]} {
        error "the routing session returned $routed of [llength $route_nets] wires"
    }

    set ready 1
    break
}
if {!$ready} {
    error "the routing session did not settle in [expr {$round - 1}] rounds"
}

# The global router is not run in this database: after its incremental
# end the changed nets stood without their wires (trial b0-24)
puts "B0 routing: [dict size $changed_nets] nets changed, [llength $route_nets] routed with the rest held"

# ----------------------------------------------------------------------
# New VIA12 off a bar's axis
# ----------------------------------------------------------------------

# On a bar exactly as wide as the via the router may take an M1 track at
# the bar's edge, and the via's enclosure then reaches 9 nm past the pin
# (3 of 239 new VIA12 in the second trial of the routing session; a
# narrower pin shape there leaves the router without access points).
# Such a via is moved onto the bar's axis, along its M2 wire; the
# router's check below judges the move with the rest of the routing.
proc bar_axis {term x y} {
    global via_half_x via_half_y
    foreach box [pin_boxes $term] {
        lassign $box layer x0 y0 x1 y1
        if {$x1 - $x0 != 2 * $via_half_x} continue
        if {$x < $x0 || $x > $x1 || $y - $via_half_y < $y0 || $y + $via_half_y > $y1} continue
        return [expr {($x0 + $x1) / 2}]
    }
    return ""
}

proc move_via {net x y new_x} {
    set paths [wire_paths [$net getWire]]
    set moved 0
    set result {}
    foreach path $paths {
        set ops [lindex $path 0]
        set index [lsearch -exact $ops [list point $x $y]]
        if {$index >= 0 && [lindex $ops 0 1] eq "M1" && [lindex $ops [expr {$index + 1}]] eq {via VIA12}} {
            lset ops $index [list point $new_x $y]
            incr moved
        }
        lappend result [list $ops {}]
    }
    if {$moved != 1} { return 0 }
    encode_paths $net $result
    return 1
}

set via_half_x 9
set via_half_y 11
set routed_vias [m1_vias]
set moves {}
dict for {key value} $routed_vias {
    if {[dict exists $a0_vias $key]} continue
    lassign $key x y via_name
    lassign $value net_name boxes
    if {$via_name ne "VIA12"} continue
    set net [$block findNet $net_name]
    foreach term [$net getITerms] {
        set axis [bar_axis $term $x $y]
        if {$axis eq "" || $axis == $x} continue
        if {[move_via $net $x $y $axis]} {
            lappend moves [list $net $x $y $axis]
        }
        break
    }
}

puts "B0 M1: [llength $moves] new VIA12 off their bar's axis moved onto it"

set out [open $reports/b0_eco_nets.rpt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $out $name
}
close $out

# ----------------------------------------------------------------------
# M1 enclosures of removed VIA12
# ----------------------------------------------------------------------

# Each VIA12 that A0 has and B0 lacks stood on one pin of its net.
# Where its M1 enclosure reached past that pin, the enclosure is drawn
# again on the net that holds the pin now, so that A0's M1 stays. It is
# left out where it would come closer than M1's spacing to a pin that
# shared A0's net and is now on another, or to a new VIA12 or another
# drawn enclosure of another net (such pads failed the routing check in
# runs b0-6 to b0-8). Each VIA12 that B0 adds is listed with whether its
# enclosure lies inside its pin.
proc box_gap {a b} {
    lassign $a la ax0 ay0 ax1 ay1
    lassign $b lb bx0 by0 bx1 by1
    return [expr {max(max($ax0 - $bx1, $bx0 - $ax1), max($ay0 - $by1, $by0 - $ay1))}]
}

# Whether a box is covered by a set of boxes, tested at its corners,
# edge middles and centre (pins are unions of a few rectangles)
proc box_covered {box boxes} {
    lassign $box layer x0 y0 x1 y1
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    foreach x [list $x0 $xm $x1] {
        foreach y [list $y0 $ym $y1] {
            set hit 0
            foreach other $boxes {
                lassign $other ol ox0 oy0 ox1 oy1
                if {$x >= $ox0 && $x <= $ox1 && $y >= $oy0 && $y <= $oy1} { set hit 1; break }
            }
            if {!$hit} { return 0 }
        }
    }
    return 1
}

proc pin_under {net_name pins x y} {
    global block
    set found ""
    set found_area 0
    foreach candidate [dict get $pins $net_name] {
        lassign $candidate inst_name pin_name
        set term [[$block findInst $inst_name] findITerm $pin_name]
        foreach box [pin_boxes $term] {
            lassign $box layer x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            if {$found eq "" || $area < $found_area} {
                set found $term
                set found_area $area
            }
        }
    }
    return $found
}

set b0_vias [m1_vias]
set b0_pins [net_pins]
set m1_spacing [$m1_layer getSpacing]

set added_enclosures {}
set added_rows {}
dict for {key value} $b0_vias {
    if {[dict exists $a0_vias $key]} continue
    lassign $key x y via_name
    lassign $value net_name boxes
    set pin [pin_under $net_name $b0_pins $x $y]
    set inside 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set enclosure [list M1 [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
        lappend added_enclosures [list $net_name $enclosure]
        if {$pin ne "" && [box_covered $enclosure [pin_boxes $pin]]} { set inside 1 }
    }
    set pin_name [expr {$pin eq "" ? "-" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
    lappend added_rows [list $x $y $via_name $net_name $pin_name [expr {$inside ? "inside" : "outside"}]]
}

set restored 0
set inside_pin 0
set kept_out 0
set drawn {}
set removed_rows {}
dict for {key value} $a0_vias {
    if {[dict exists $b0_vias $key]} continue
    lassign $key x y via_name
    lassign $value a0_net boxes
    set pin [pin_under $a0_net $a0_pins $x $y]
    if {$pin eq ""} {
        error "removed VIA12 of $a0_net at $x $y stands on none of its pins"
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "the pin [[$pin getInst] getName]/[[$pin getMTerm] getName] under a removed VIA12 has no routed net"
    }
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set pads {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend pads [list M1 [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
    }
    set covered 1
    foreach pad $pads {
        if {![box_covered $pad [pin_boxes $pin]]} { set covered 0 }
    }
    if {$covered} {
        incr inside_pin
        lappend removed_rows [list $x $y $via_name [$net getName] $pin_name inside]
        continue
    }

    # Pins that shared A0's net and stand on another net now
    set others {}
    foreach candidate [dict get $a0_pins $a0_net] {
        lassign $candidate inst_name other_pin
        set term [[$block findInst $inst_name] findITerm $other_pin]
        if {[$term getNet] eq $net} continue
        foreach box [pin_boxes $term] { lappend others [list "" $box] }
    }
    foreach enclosure $added_enclosures {
        if {[lindex $enclosure 0] ne [$net getName]} { lappend others $enclosure }
    }
    foreach pad $drawn {
        if {[lindex $pad 0] ne [$net getName]} { lappend others $pad }
    }
    set crowded 0
    foreach pad $pads {
        foreach other $others {
            if {[box_gap $pad [lindex $other 1]] < $m1_spacing} { set crowded 1 }
        }
    }
    if {$crowded} {
        incr kept_out
        lappend removed_rows [list $x $y $via_name [$net getName] $pin_name "left out"]
        continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach box $boxes pad $pads {
        lassign $box bx0 by0 bx1 by1
        $encoder newPath $m1_layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $bx0 $by0 $bx1 $by1
        lappend drawn [list [$net getName] $pad]
    }
    $encoder end
    incr restored
    lappend removed_rows [list $x $y $via_name [$net getName] $pin_name "drawn again"]
}

set out [open $reports/b0_m1_vias.rpt w]
puts $out "# VIA12 of A0 missing in B0 and VIA12 new in B0, with their M1 enclosure against the pin"
puts $out [format "%-8s  %-10s  %-10s  %-8s  %-36s  %-44s  %s" change x y via net pin enclosure]
foreach row $removed_rows {
    puts $out [format "%-8s  %-10d  %-10d  %-8s  %-36s  %-44s  %s" removed {*}$row]
}
set outside 0
foreach row $added_rows {
    puts $out [format "%-8s  %-10d  %-10d  %-8s  %-36s  %-44s  %s" added {*}$row]
    if {[lindex $row end] ne "inside"} { incr outside }
}
close $out
puts "B0 M1: [llength $removed_rows] VIA12 of A0 removed, $inside_pin inside their pins, $restored enclosures drawn again, $kept_out left out"
puts "B0 M1: [llength $added_rows] VIA12 added, $outside with an enclosure outside its pin"

# ----------------------------------------------------------------------
# Corner spacing against held wires
# ----------------------------------------------------------------------

# The router's check runs over the changed nets' region, and line ends
# of changed nets closer than the corner spacing rule to a held wire
# are drawn on (flow/b0_patch.tcl); what is left stays for sign-off's
# routing check to judge.
source flow/b0_patch.tcl
set region {}
foreach net [dict values $changed_nets] {
    if {[$net getWire] eq "NULL"} continue
    foreach path [wire_paths [$net getWire]] {
        foreach shape [lindex $path 1] {
            lassign $shape layer x0 y0 x1 y1
            if {![llength $region]} { set region [list $x0 $y0 $x1 $y1]; continue }
            lassign $region rx0 ry0 rx1 ry1
            set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
        }
    }
}
set region [bloated $region 1000]
lassign [mend_corners $region $reports/b0_patches.rpt] found mended left
puts "B0 patches: router's check over [lmap value $region {expr {double($value) / $dbu}}] um found $found faults of changed nets, $mended corner spacing faults mended, [llength $left] left"
foreach marker $left {
    puts "B0 patches: left [lindex $marker 0] on [lindex $marker 1] at [lmap value [lindex $marker 2] {expr {double($value) / $dbu}}] um: [lindex $marker 3]"
}

# Record of the nets whose wiring on V0 and M1 differs from A0's
set record_count [write_layer_record $reports/b0_m1_record.txt $a0_record $a0_pin_record]
puts "B0 record: $record_count nets differ from A0 on V0 and M1 ($reports/b0_m1_record.txt)"

write_db build/b0/eco.odb
write_def build/b0/eco.def

# Every net with two pins or more must have a wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets are not routed after the B0 routing: [lrange $unrouted 0 19]"
}
