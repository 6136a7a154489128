# ----------------------------------------------------------------------
# pin_map.tcl
# Pin and supply-strap tables from a routed database
# ----------------------------------------------------------------------

set database $::env(PIN_DB)
set run      $::env(PIN_RUN)
set table    $::env(PIN_TABLE)
set supply   $::env(PIN_SUPPLY)

# Table numbers and make target of the notes' section that includes them
set pin_number    [expr {[info exists ::env(PIN_NUMBER)] ? $::env(PIN_NUMBER) : 1}]
set supply_number [expr {[info exists ::env(PIN_SUPPLY_NUMBER)] ? $::env(PIN_SUPPLY_NUMBER) : 4}]
set target        [expr {[info exists ::env(PIN_TARGET)] ? $::env(PIN_TARGET) : "pin-map"}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value {digits 1}} {
    global dbu
    return [format %.${digits}f [expr {double($value) / $dbu}]]
}

proc rst_table {header rows} {
    set widths {}
    foreach column $header { lappend widths [string length $column] }
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text [list $rule]
    foreach row [concat [list $header] $rows] {
        lappend text [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
        if {$row eq $header} { lappend text $rule }
    }
    lappend text $rule
    return [join $text \n]
}

# ----------------------------------------------------------------------
# Signal pins by port
# ----------------------------------------------------------------------

# Edge, layer and span of each port, a bus taken as one
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [regsub {\[\d+\]$} [$bterm getName] ""]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                set edge north; set along $x
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south; set along $x
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east; set along $y
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west; set along $y
            } else {
                error "pin of [$bterm getName] is not on an edge"
            }
            dict lappend ports [list $edge $layer $port] $along
        }
    }
}

set order {north 0 south 1 east 2 west 3}
set keys [lsort -command {apply {{a b} {
    global order ports
    set edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$edge} { return $edge }
    return [expr {[tcl::mathfunc::min {*}[dict get $ports $a]] - [tcl::mathfunc::min {*}[dict get $ports $b]]}]
}}} [dict keys $ports]]

set rows {}
set counts {north 0 south 0 east 0 west 0}
foreach key $keys {
    lassign $key edge layer port
    set places [dict get $ports $key]
    set low  [tcl::mathfunc::min {*}$places]
    set high [tcl::mathfunc::max {*}$places]
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    if {[llength $places] == 1} {
        set span "$axis = [um $low]"
    } else {
        set span "$axis = [um $low] to [um $high]"
    }
    lappend rows [list $edge $layer "``$port``" [llength $places] $span]
    dict incr counts $edge [llength $places]
}

# ----------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------

# The supply pins are the top-layer straps of each supply net
set strap_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set centres {}
    set widths {}
    set extent {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
            lappend widths [expr {[$wire xMax] - [$wire xMin]}]
            set extent [list [$wire yMin] [$wire yMax]]
        }
    }
    if {![llength $centres]} { error "[$net getName] has no M7 strap" }
    set centres [lsort -integer -unique $centres]
    set pitch [expr {[llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : 0}]
    lappend strap_rows [list [$net getName] M7 [um [lindex $widths 0] 3] [um $pitch 3] [llength $centres] \
        "[um [lindex $centres 0] 3] to [um [lindex $centres end] 3]" "[um [lindex $extent 0] 3] to [um [lindex $extent 1] 3]"]
}
set strap_rows [lsort -index 0 -decreasing $strap_rows]

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

set handle [open $table w]
puts $handle ".. Generated by scripts/pin_map.tcl (make $target) from the database of"
puts $handle ".. run $run. Edit the script, not this file."
puts $handle ""
puts $handle "Table $pin_number gives the pins of run $run in die coordinates, where the die"
puts $handle "measures [um [$die dx] 3] by [um [$die dy] 3] um. A position is the centre"
puts $handle "of a pin along its edge."
puts $handle ""
puts $handle "Table $pin_number. Pin map by edge, run $run."
puts $handle ""
puts $handle [rst_table {Edge Layer Port Pins {Placed at (um)}} $rows]
puts $handle ""
puts $handle "The edges hold [dict get $counts north] pins on the north, [dict get $counts south] on the south,"
puts $handle "[dict get $counts east] on the east and [dict get $counts west] on the west."
close $handle

set handle [open $supply w]
puts $handle ".. Generated by scripts/pin_map.tcl (make $target) from the database of"
puts $handle ".. run $run. Edit the script, not this file."
puts $handle ""
puts $handle "Table $supply_number gives the supply pins of run $run in die coordinates."
puts $handle ""
puts $handle "Table $supply_number. Supply pins, run $run."
puts $handle ""
puts $handle [rst_table {Net Layer {Width um} {Pitch um} Straps {Centres x (um)} {Extent y (um)}} $strap_rows]
close $handle

puts "Pin map of run $run: [llength $rows] ports, [llength $strap_rows] supply nets"
