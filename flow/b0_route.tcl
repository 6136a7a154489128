# ----------------------------------------------------------------------
# b0_route.tcl
# B0 changed nets routed with every other wire held
# ----------------------------------------------------------------------

# The kit's physical views: this session runs no timing, and the cell
# copies below have no Liberty
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names  {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64}

set reports build/b0/reports
set lef_dir build/b0/lef
file mkdir $lef_dir

set input [open build/b0/eco_route_nets.txt]
set route_nets [split [string trim [read $input]] \n]
close $input

# ----------------------------------------------------------------------
# Pins where a VIA12 fits
# ----------------------------------------------------------------------

# A new VIA12 must keep its M1 enclosure (18 by 22 nm) inside its pin,
# or it changes A0's M1. The router's via-in-pin rule does not hold it
# there, and lands vias on the 18 nm horizontal parts of pins. Each
# cell with a pin on a routed net therefore stands, in this session
# alone, on a copy of its master in which those pins are shrunk to the
# centres where a VIA12 fits inside one of their rectangles, so that
# the router sees only those. Shrinking every cell's pins left the
# router without access points on untouched pins (DRT-0073). A routed
# pin that the router cannot reach so keeps its full shape and is
# listed. The copies are run-time files under build/.
set via_half_x 9
set via_half_y 11

set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_text [dict create]
foreach file $cell_lefs {
    set input [open $file]
    set text [read $input]
    close $input
    foreach {whole name} [regexp -all -inline -line {^MACRO (\S+)$} $text] {
        set start [string first "MACRO $name\n" $text]
        set end [string first "END $name\n" $text $start]
        dict set macro_text $name [string range $text $start [expr {$end + [string length "END $name"]}]]
    }
}

proc shrink_rect {line} {
    global via_half_x via_half_y
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        error "unread pin rectangle: $line"
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < 2 * $via_half_x || $height < 2 * $via_half_y + 2} { return {} }

    # A rectangle at least a via wider than the via is shrunk by half a
    # via on each side. A narrower one keeps its width, because a sliver
    # of pin beside a via fails M1's width rule and the router then finds
    # no access point (123 of 340 pins, with bars shrunk to 2 nm).
    if {$width >= 4 * $via_half_x} {
        set x0 [expr {$x0 + $via_half_x}]
        set x1 [expr {$x1 - $via_half_x}]
    }
    set y0 [expr {$y0 + $via_half_y}]
    set y1 [expr {$y1 - $via_half_y}]
    return [list [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]]
}

# One master's LEF with the named pins shrunk, under a new name
# One master's LEF with the named pins shrunk, under a new name. A pin
# left with no rectangle keeps its full shape and is listed.
set unfit_pins {}
proc shrunk_macro {master pins variant} {
    global macro_text unfit_pins
    set lines [split [dict get $macro_text $master] \n]
    set result {}
    set pin ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set layer ""
            set original {}
            set shrunk {}
            set rects 0
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
            if {$pin in $pins && !$rects} {
                lappend unfit_pins $master/$pin
                set shrunk $original
            }
            lappend result {*}$shrunk $line
            set pin ""
            continue
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        }
        if {$pin eq ""} {
            lappend result $line
            continue
        }
        lappend original $line
        if {$pin in $pins && $layer eq "M1" && [regexp {^\s*RECT} $line]} {
            set new [shrink_rect $line]
            incr rects [llength $new]
            lappend shrunk {*}$new
        } else {
            lappend shrunk $line
        }
    }
    set text [join $result \n]
    return [string map [list "MACRO $master\n" "MACRO $variant\n" "FOREIGN $master " "FOREIGN $variant " "END $master" "END $variant"] $text]
}

# Routed pins by instance, from the change's session, and the pins
# that keep their full shape
set routed_pins [dict create]
set masters [dict create]
set input [open build/b0/eco_route_pins.txt]
while {[gets $input line] >= 0} {
    lassign $line inst_name master pin
    dict lappend routed_pins $inst_name $pin
    dict set masters $inst_name $master
}
close $input
set full_pins {}
if {[file exists build/b0/eco_full_pins.txt]} {
    set input [open build/b0/eco_full_pins.txt]
    set full_pins [split [string trim [read $input]] \n]
    close $input
}

set variants [dict create]
set renamed [dict create]
dict for {inst_name pins} $routed_pins {
    set master [dict get $masters $inst_name]
    if {![dict exists $macro_text $master]} continue
    set shrunk [lsort -unique [lmap pin $pins {expr {"$inst_name/$pin" in $full_pins ? [continue] : $pin}}]]
    if {![llength $shrunk]} continue
    set variant "${master}__b0_[join $shrunk _]"
    dict set variants $variant [list $master $shrunk]
    dict set renamed $inst_name $variant
}
set output [open $lef_dir/shrunk_pins.lef w]
puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {variant entry} $variants {
    puts $output [shrunk_macro {*}$entry $variant]
    puts $output ""
}
puts $output "END LIBRARY"
close $output

# The DEF names the copies for those instances
set input [open build/b0/eco_pre.def]
set output [open build/b0/eco_route.def w]
set in_components 0
set swapped 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1 }
    if {[string match "END COMPONENTS*" $line]} { set in_components 0 }
    if {$in_components && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> lead inst_name gap master rest]} {
        if {[dict exists $renamed $inst_name]} {
            set line "$lead$inst_name$gap[dict get $renamed $inst_name]$rest"
            incr swapped
        }
    }
    puts $output $line
}
close $input
close $output
if {$swapped != [dict size $renamed]} {
    error "the DEF named [dict size $renamed] shrunk instances, $swapped were found"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach file $cell_lefs {
    read_lef $file
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef -library $lef_dir/shrunk_pins.lef
read_def build/b0/eco_route.def
# One Liberty file gives the units that the layer settings need
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source flow/layers.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
puts "B0 routing: $swapped cells with routed pins on shrunk copies of their masters, [llength $full_pins] pins kept full"
puts "B0 routing: [llength [lsort -unique $unfit_pins]] cell pins where no VIA12 fits inside one rectangle: [lsort -unique $unfit_pins]"

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# This session only routes. Every net that it does not route becomes a
# special net, its wiring special wiring, so that the router neither
# moves it nor needs an access point on its pins. The routed nets carry
# no wire here, and their wiring is written out for the change's own
# database.
source flow/b0_wires.tcl

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $route_nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [wire_paths $wire]
    odb::dbWire_destroy $wire
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach path $paths {
        lassign $path ops shapes
        set point {}
        set layer ""
        foreach op $ops {
            switch -- [lindex $op 0] {
                path  { set layer [lindex $op 1] }
                point { set point [lrange $op 1 2] }
                via   {
                    set via [$tech findVia [lindex $op 1]]
                    odb::dbSBox_create $swire $via {*}$point NONE
                }
            }
        }
        foreach shape $shapes {
            lassign $shape layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            if {[$layer getType] ne "ROUTING"} continue
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    incr held
}
puts "B0 routing: $held nets held as special wiring, [llength $route_nets] nets to route"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

global_route -allow_congestion -verbose

# A routed pin without an access point on its shrunk shape is written
# out, so that the change's session can give it its full shape and run
# this session again
set route_log build/b0/logs/eco_detailed_route.log
set failed [catch {
    tee -file $route_log [list detailed_route \
        -output_drc      $reports/b0_eco_drc.rpt \
        -droute_end_iter 25 \
        -verbose         1]
} message]
if {$failed} {
    set input [open $route_log]
    set text [read $input]
    close $input
    set unreached {}
    foreach {line pin} [regexp -all -inline -line {No access point for (\S+) } $text] {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        if {[dict exists $routed_pins $inst_name] && $pin_name in [dict get $routed_pins $inst_name]} {
            lappend unreached $inst_name/$pin_name
        }
    }
    set output [open build/b0/eco_unreached.txt w]
    puts $output [join $unreached \n]
    close $output
    error "detailed routing failed, [llength $unreached] routed pins without an access point: $message"
}

# ----------------------------------------------------------------------
# Wires of the routed nets
# ----------------------------------------------------------------------

# Each wire is written as its list of paths, for the encoder of the
# change's session
set out [open build/b0/eco_wires.txt w]
foreach name $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "routed net $name is not in the routing session" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net $name has no wire after routing" }
    set ops {}
    foreach path [wire_paths $wire] {
        lappend ops {*}[lindex $path 0]
    }
    puts $out [list $name $ops]
}
close $out
