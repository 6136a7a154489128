# ----------------------------------------------------------------------
# b0_record.tcl
# The B0 change's record of the wiring on V0 and M1
# ----------------------------------------------------------------------

# B0 keeps every layer below V1 as A0 has it. Sign-off's frozen check
# compares each net's wiring on V0 and M1, so the change records that
# wiring net by net before it starts and once it has ended, and writes
# every net whose wiring there differs, with its wiring on V0 and M1 on
# both sides and the M1 shapes of its pins on both sides. The exception
# list of the frozen check is generated from this record
# (scripts/b0_frozen_except.py).

set record_layers {V0 M1}

# One via as an object: its name, its place, and its boxes on the
# recorded layers
proc via_object {via x y} {
    global record_layers
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $record_layers} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    if {![llength $boxes]} { return {} }
    return [list via [$via getName] $x $y [lsort $boxes]]
}

# Objects of one net's wire on the recorded layers: vias with a box
# there, segments and rectangles on them. Any other opcode stops the
# run, so that nothing goes unrecorded.
proc wire_objects {wire} {
    global record_layers
    set objects {}
    set layer ""
    set rule ""
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                if {$op != $odb::dbWireDecoder_PATH} {
                    error "wire of [[$wire getNet] getName]: opcode $op is not recorded"
                }
                set layer [$decoder getLayer]
                set rule ""
                set last {}
            } \
            $odb::dbWireDecoder_RULE {
                set rule [[$decoder getRule] getNonDefaultRule]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [$decoder getPoint]
                lassign $point x y
                set width [$layer getWidth]
                if {$rule ne ""} { set width [[$rule getLayerRule $layer] getWidth] }
                set half [expr {$width / 2}]
                set ext [expr {[llength $point] > 2 ? [lindex $point 2] : $half}]
                if {[llength $last] && [$layer getName] in $record_layers} {
                    lassign $last x0 y0 ext0
                    if {$x0 == $x && $y0 == $y} {
                        lappend objects [list wire [$layer getName] [expr {$x - $ext}] [expr {$y - $ext}] \
                            [expr {$x + $ext}] [expr {$y + $ext}]]
                    } elseif {$x0 == $x} {
                        lappend objects [list wire [$layer getName] [expr {$x - $half}] [expr {min($y0 - $ext0, $y - $ext)}] \
                            [expr {$x + $half}] [expr {max($y0 + $ext0, $y + $ext)}]]
                    } elseif {$y0 == $y} {
                        lappend objects [list wire [$layer getName] [expr {min($x0 - $ext0, $x - $ext)}] [expr {$y - $half}] \
                            [expr {max($x0 + $ext0, $x + $ext)}] [expr {$y + $half}]]
                    } else {
                        error "wire of [[$wire getNet] getName]: a diagonal segment on [$layer getName]"
                    }
                }
                set last [list $x $y $ext]
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $last x y
                set object [via_object $via $x $y]
                if {[llength $object]} { lappend objects $object }
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [list $x $y [expr {[$layer getWidth] / 2}]]
            } \
            $odb::dbWireDecoder_RECT {
                # The decoder's rectangle comes back by reference, which
                # Tcl cannot take, so its four offsets are read from the wire
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
                lassign $last x y
                if {[$layer getName] in $record_layers} {
                    lappend objects [list wire [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                        [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {
            } \
            default {
                error "wire of [[$wire getNet] getName]: opcode $op is not recorded"
            }
    }
    return $objects
}

# Objects of one net's special wiring on the recorded layers (the
# supply rails and their vias)
proc special_objects {net} {
    global record_layers
    set objects {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                set touched 0
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $record_layers} { set touched 1 }
                }
                if {$touched} {
                    lappend objects [list svia [$via getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            } else {
                set layer [$sbox getTechLayer]
                if {[$layer getName] in $record_layers} {
                    lappend objects [list swire [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $objects
}

# Every net's objects on the recorded layers, sorted, by net name
proc layer_record {} {
    global block
    set record [dict create]
    foreach net [$block getNets] {
        set objects [special_objects $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} { lappend objects {*}[wire_objects $wire] }
        dict set record [$net getName] [lsort $objects]
    }
    return $record
}

# M1 shapes of each pin on a net, as instance/pin and box
proc net_pin_shapes {net} {
    set shapes {}
    foreach term [$net getITerms] {
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "M1"} continue
            lappend shapes [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

# Pins of every net whose recorded objects may change, taken before the
# change, as net name and M1 pin shapes
proc pin_record {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [net_pin_shapes $net]
    }
    return $pins
}

# Writes the nets whose objects differ between the two records: both
# sides' objects and both sides' M1 pin shapes, one line each
proc write_layer_record {file a0_record a0_pins} {
    global block dbu record_layers
    set b0_record [layer_record]
    set names [lsort -unique [concat [dict keys $a0_record] [dict keys $b0_record]]]
    set out [open $file w]
    puts $out "# Generated by flow/b0_eco.tcl (flow/b0_record.tcl): each net whose wiring on [join $record_layers { and }] differs"
    puts $out "# between A0's final database and the B0 change, with both sides' objects there and the M1"
    puts $out "# shapes of its pins on both sides, in database units"
    puts $out "units $dbu"
    set count 0
    foreach name $names {
        set a0 [expr {[dict exists $a0_record $name] ? [dict get $a0_record $name] : {}}]
        set b0 [expr {[dict exists $b0_record $name] ? [dict get $b0_record $name] : {}}]
        if {$a0 eq $b0} continue
        incr count
        puts $out "net [list $name] a0_net [dict exists $a0_record $name] b0_net [dict exists $b0_record $name]"
        foreach object $a0 { puts $out "a0 [list $name] $object" }
        foreach object $b0 { puts $out "b0 [list $name] $object" }
        if {[dict exists $a0_pins $name]} {
            foreach shape [dict get $a0_pins $name] { puts $out "a0_pin [list $name] $shape" }
        }
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            foreach shape [net_pin_shapes $net] { puts $out "b0_pin [list $name] $shape" }
        }
    }
    puts $out "end $count"
    close $out
    return $count
}
