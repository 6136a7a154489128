# ----------------------------------------------------------------------
# b0_patch.tcl
# Corner spacing faults of the B0 routing mended on the changed nets
# ----------------------------------------------------------------------

# The routing session holds every other net as special wiring, and its
# router keeps regular spacing to that wiring but not the corner
# spacing rule of M2 and M3 (20 nm between convex corners, against 18 nm
# between tracks): in trial b0-17 a line end of a routed net stood 2 or
# 8 nm along the track from the end of a held wire on the next track,
# 24 times. A held wire may not change, so the routed net's line end is
# drawn on across the gap until the two ends overlap along the track,
# where the rule between them is the 18 nm of two neighbouring tracks.
# An M1 fault at an enclosure that the change drew again is mended by
# leaving that enclosure out. Each patch is kept only if the router's
# own check then finds neither its fault nor a new fault of a changed
# net near it; on trial b0-17's database, one round mended all 23
# corner spacing faults that the check found.

# Markers of the router's check, as type, layer, box in DBU and nets
proc read_markers {file} {
    global dbu
    set input [open $file]
    set text [read $input]
    close $input
    set markers {}
    foreach block [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
        set lines [split [string trim $block] \n]
        set type [string trim [lindex $lines 0]]
        set nets {}
        set box {}
        set layer ""
        foreach line [lrange $lines 1 end] {
            set line [string trim $line]
            if {[string match "srcs:*" $line]} {
                # Names keep the backslashes that the database gives
                # bus bits
                foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                    if {[string match "net:*" $source]} { lappend nets [string range $source 4 end] }
                }
            } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                           -> x0 y0 x1 y1 layer]} {
                set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            } else {
                error "unread line in $file: $line"
            }
        }
        if {$layer eq "" || ![llength $box]} { error "a marker in $file has no box: $block" }
        lappend markers [list $type $layer $box $nets]
    }
    return $markers
}

# The router's check over one box of the database as it stands, in a
# session of its own (flow/b0_check.tcl): the router keeps the layout
# that its first check in a session read, so a check in this session
# would not see the patches. The markers that name a changed net.
set check_count 0
proc change_markers {box} {
    global changed_nets reports check_count
    incr check_count
    set file $reports/b0_patch_check_$check_count.rpt
    set database build/b0/eco_patch_check.odb
    file delete $file
    write_db $database
    set ::env(CHECK_DB) $database
    set ::env(CHECK_BOX) $box
    set ::env(CHECK_FILE) $file
    if {[catch {
        exec openroad -no_init -threads [thread_count] -exit flow/b0_check.tcl > build/b0/logs/eco_patch_check_$check_count.log 2>@1
    } message]} {
        error "the router's check failed (build/b0/logs/eco_patch_check_$check_count.log): $message"
    }
    if {![file exists $file]} { error "the router's check wrote no report for box $box" }
    file delete $database
    set found {}
    foreach marker [read_markers $file] {
        set mine 0
        foreach name [lindex $marker 3] {
            if {[dict exists $changed_nets $name]} { set mine 1 }
        }
        if {$mine} { lappend found $marker }
    }
    return $found
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc bloated {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# The shape of a net on a layer that has a corner at one corner of the
# marker and lies outside it, with the sides that face the gap
proc corner_shape {net layer_name box} {
    lassign $box mx0 my0 mx1 my1
    foreach path [wire_paths [$net getWire]] {
        foreach shape [lindex $path 1] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne $layer_name} continue
            set side ""
            if {$x1 == $mx0 && ($y1 == $my0 || $y0 == $my1)} { set side right }
            if {$x0 == $mx1 && ($y1 == $my0 || $y0 == $my1)} { set side left }
            set across ""
            if {$y1 == $my0 && ($x1 == $mx0 || $x0 == $mx1)} { set across up }
            if {$y0 == $my1 && ($x1 == $mx0 || $x0 == $mx1)} { set across down }
            if {$side ne "" || $across ne ""} { return [list [list $x0 $y0 $x1 $y1] $side $across] }
        }
    }
    return {}
}

# The patch that draws a line end on across the gap along the layer's
# direction, by overlap past the other shape's corner
proc corner_patch {shape side across box direction overlap} {
    lassign $shape x0 y0 x1 y1
    lassign $box mx0 my0 mx1 my1
    if {$direction eq "HORIZONTAL"} {
        if {$side eq "right"} { return [list $x0 $y0 [expr {$mx1 + $overlap}] $y1] }
        if {$side eq "left"}  { return [list [expr {$mx0 - $overlap}] $y0 $x1 $y1] }
    } else {
        if {$across eq "up"}   { return [list $x0 $y0 $x1 [expr {$my1 + $overlap}]] }
        if {$across eq "down"} { return [list $x0 [expr {$my0 - $overlap}] $x1 $y1] }
    }
    return {}
}

proc add_patch {net layer rect} {
    lassign $rect x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
}

# Takes an enclosure drawn again off its net's wire
set dropped_pads {}
proc drop_pad {net pad} {
    lassign $pad layer x0 y0 x1 y1
    set kept {}
    set dropped 0
    foreach path [wire_paths [$net getWire]] {
        lassign $path ops shapes
        set kinds [lmap op $ops {lindex $op 0}]
        if {$kinds eq {path point rect} && [lindex $ops 0 1] eq $layer && [lindex $shapes 0] eq $pad} {
            incr dropped
            continue
        }
        lappend kept $path
    }
    if {$dropped != 1} { error "enclosure $pad of [$net getName] found $dropped times in its wire" }
    encode_paths $net $kept
}

# Mends the corner spacing faults of the changed nets inside a region.
# Each fault has its candidate patches, on each changed net that it
# names, at each overlap; every round tries the next candidate of each
# fault still open in one check of the whole region, and keeps a patch
# when its fault is gone and no other fault of a changed net stands
# near it that was not there before. Returns the faults found, the
# faults mended and the markers of changed nets that are left.
proc mend_corners {region report} {
    global tech block changed_nets
    set markers [change_markers $region]
    set out [open $report w]
    puts $out "# Faults of changed nets found by the router's check after the B0 routing, and the patches tried"
    foreach marker $markers {
        puts $out "found   [lindex $marker 0] [lindex $marker 1] [lindex $marker 2] [lindex $marker 3]"
    }
    set open_faults {}
    foreach marker $markers {
        lassign $marker type layer_name box nets
        set candidates {}
        # An M1 fault at an enclosure drawn again: the enclosure is left out
        if {$layer_name eq "M1"} {
            foreach entry $::drawn {
                lassign $entry name pad
                if {$name ni $nets} continue
                if {[boxes_overlap [lrange $pad 1 end] [bloated $box 1]]} {
                    lappend candidates [list drop $name $pad]
                }
            }
        }
        if {$type ne "Corner Spacing"} {
            if {[llength $candidates]} {
                lappend open_faults [list $marker $candidates]
            } else {
                puts $out "no patch for $type $layer_name $box $nets"
            }
            continue
        }
        set layer [$tech findLayer $layer_name]
        foreach name $nets {
            if {![dict exists $changed_nets $name]} continue
            set net [$block findNet $name]
            if {[$net getWire] eq "NULL"} continue
            set found [corner_shape $net $layer_name $box]
            if {![llength $found]} continue
            lassign $found shape side across
            foreach overlap {9 18 1} {
                set rect [corner_patch $shape $side $across $box [$layer getDirection] $overlap]
                if {[llength $rect]} { lappend candidates [list patch $name $rect $overlap] }
            }
        }
        if {![llength $candidates]} {
            puts $out "no patch for $type $layer_name $box $nets"
            continue
        }
        lappend open_faults [list $marker $candidates]
    }

    set mended 0
    set current $markers
    for {set round 0} {[llength $open_faults]} {incr round} {
        set tried {}
        set next_open {}
        foreach fault $open_faults {
            lassign $fault marker candidates
            if {$round >= [llength $candidates]} {
                puts $out "left    [lindex $marker 0] [lindex $marker 1] [lindex $marker 2] [lindex $marker 3]"
                continue
            }
            lassign [lindex $candidates $round] action name rect overlap
            set net [$block findNet $name]
            set saved [wire_paths [$net getWire]]
            if {$action eq "patch"} {
                add_patch $net [$tech findLayer [lindex $marker 1]] $rect
            } else {
                drop_pad $net $rect
            }
            lappend tried [list $fault $net $saved $action $rect $overlap]
        }
        if {![llength $tried]} break
        set after [change_markers $region]
        foreach entry $tried {
            lassign $entry fault net saved action rect overlap
            lassign $fault marker candidates
            lassign $marker type layer_name box nets
            set near [bloated $box 500]
            set new_faults 0
            set still 0
            foreach other $after {
                if {![boxes_overlap [lindex $other 2] $near]} continue
                if {[lindex $other 0] eq $type && [lindex $other 1] eq $layer_name && [lindex $other 2] eq $box} {
                    set still 1
                    continue
                }
                if {[lsearch -exact $current $other] < 0} { incr new_faults }
            }
            set what [expr {$action eq "patch" ? "patched $rect on $layer_name, $overlap nm past the corner" : "enclosure $rect left out"}]
            if {!$still && !$new_faults} {
                puts $out "mended  $type $layer_name $box: [$net getName] $what"
                incr mended
                if {$action eq "drop"} { lappend ::dropped_pads [list [$net getName] $rect] }
            } else {
                puts $out "tried   $type $layer_name $box: [$net getName] $what, fault [expr {$still ? "stays" : "gone"}], $new_faults new faults near it"
                encode_paths $net $saved
                lappend next_open $fault
            }
        }
        set open_faults $next_open
        set current [change_markers $region]
    }
    foreach marker $current {
        puts $out "after   [lindex $marker 0] [lindex $marker 1] [lindex $marker 2] [lindex $marker 3]"
    }
    close $out
    return [list [llength $markers] $mended $current]
}
