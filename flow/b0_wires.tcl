# ----------------------------------------------------------------------
# b0_wires.tcl
# Wire paths of the B0 routing, read and written
# ----------------------------------------------------------------------

# The router writes each segment and each via as a path of its own, so
# a wire is a list of paths that meet by their shapes. Shapes of one
# path: layer and box, a segment reaching half its width past each end
# unless the point gives its own extension.
proc wire_paths {wire} {
    global tech
    set paths {}
    set ops {}
    set shapes {}
    set layer ""
    set rule ""
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                if {[llength $ops]} { lappend paths [list $ops $shapes] }
                set layer [$decoder getLayer]
                set rule ""
                set last {}
                set ops [list [list path [$layer getName] [$decoder getWireType]]]
                set shapes {}
            } \
            $odb::dbWireDecoder_RULE {
                if {[llength $ops] != 1} {
                    error "wire of [[$wire getNet] getName]: a rule inside a path"
                }
                set rule [[$decoder getRule] getNonDefaultRule]
                lset ops 0 3 [$rule getName]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [$decoder getPoint]
                lappend ops [list point {*}$point]
                set width [$layer getWidth]
                if {$rule ne ""} { set width [[$rule getLayerRule $layer] getWidth] }
                set half [expr {$width / 2}]
                lassign $point x y
                set ext [expr {[llength $point] > 2 ? [lindex $point 2] : $half}]
                if {[llength $last]} {
                    lassign $last x0 y0 ext0
                    if {$x0 == $x} {
                        lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {min($y0 - $ext0, $y - $ext)}] \
                            [expr {$x + $half}] [expr {max($y0 + $ext0, $y + $ext)}]]
                    } elseif {$y0 == $y} {
                        lappend shapes [list [$layer getName] [expr {min($x0 - $ext0, $x - $ext)}] [expr {$y - $half}] \
                            [expr {max($x0 + $ext0, $x + $ext)}] [expr {$y + $half}]]
                    }
                }
                set last [list $x $y $ext]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend ops [list via [$via getName]]
                lassign $last x y
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [list $x $y [expr {[$layer getWidth] / 2}]]
            } \
            $odb::dbWireDecoder_RECT {
                # The decoder's rectangle comes back by reference, which
                # Tcl cannot take, so its four offsets are read from the wire
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
                lappend ops [list rect $dx0 $dy0 $dx1 $dy1]
                lassign $last x y
                lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {
            } \
            default {
                error "wire of [[$wire getNet] getName]: opcode $op is not a router's path"
            }
    }
    if {[llength $ops]} { lappend paths [list $ops $shapes] }
    return $paths
}

# Writes a wire from a list of paths
proc encode_paths {net paths} {
    global tech block
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        foreach op [lindex $path 0] {
            switch -- [lindex $op 0] {
                path  {
                    lassign $op kind layer_name type rule_name
                    set layer [$tech findLayer $layer_name]
                    if {$rule_name eq ""} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                    }
                }
                point { $encoder addPoint {*}[lrange $op 1 end] }
                via   { $encoder addTechVia [$tech findVia [lindex $op 1]] }
                rect  { $encoder addRect {*}[lrange $op 1 end] }
            }
        }
    }
    $encoder end
}
