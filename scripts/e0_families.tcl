# ----------------------------------------------------------------------
# e0_families.tcl
# Failing setup endpoints of a stage by path family
# ----------------------------------------------------------------------

source flow/level.tcl

foreach name {ODB STAGE OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set odb    $::env(ODB)
set stage  $::env(STAGE)
set output $::env(OUTPUT)

# A report left by an earlier run must not stand for this one
file delete -force $output

if {$stage ni {place cts route_global final}} {
    error "unknown STAGE '$stage': place, cts, route_global or final"
}
if {![file isfile $odb]} {
    error "no database $odb"
}

# ----------------------------------------------------------------------
# Path families
# ----------------------------------------------------------------------

# A path goes to the first family whose conditions all hold. Names are
# matched as regular expressions against the instance (or port) of the
# startpoint and endpoint, and "enable" asks for the ENA pin of an ICG.
# Synthesis names s4_older and s5_state after the candidate of g_decide
# (g_decide[0] and g_decide[1]), and the refusal bits of s5_state after
# the port s5_refusals, so the loop is matched by those names as well.
set families {
    {1  "meter decision loop"
        start {^u_meter/(s4_|s5_|g_decide\[[01]\]\.candidate)} end {^u_meter/(s5_|g_decide\[1\]\.candidate)}}
    {2  "filter entry gate enables"
        enable 1 end {^u_filter/g_entry\[[0-9]+\]\.u_tuple_gate/}}
    {3  "counter gates behind the reset tree"
        enable 1 end {^u_regs/}}
    {4  "inst_ready to the install-queue gates"
        start {^inst_ready$}}
    {5  "SRAM clock gate enables"
        enable 1 master {^ICGx8DC_} end {[/.]u_ram_[a-z]+[0-9]*/u_(read_|write_)?gate/}}
    {6  "other clock-gate enables"
        enable 1}
    {7  "window-end adds after the rate read"
        start {^u_meter/u_ram_(rate|state)[0-9]+/u_macro$}}
    {8  "reply and checksum delta"
        end {^(u_reply/|res_)}}
    {9  "SipHash half-round"
        end {^u_siphash/}}
    {10 "ports"
        port 1}
    {11 "other"}
}

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------

read_db $odb
source flow/libraries.tcl
source flow/layers.tcl

# The placed database has no tree, so only later stages propagate clocks
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
# C0's own figures are read at C0's period, with SDC naming its constraints
set sdc $::func_sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} { set sdc $::env(SDC) }
read_sdc $sdc

# Gating checks inferred on logic cells, besides the ICGs' own
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

set lines {}
proc note {line} {
    global lines
    lappend lines $line
    puts $line
}

# Report text without the warnings that the timer prints into it
proc report_text {args} {
    sta::redirect_string_begin
    report_checks {*}$args
    set text [sta::redirect_string_end]
    return [join [lsearch -all -inline -not -regexp [split $text \n] {^\[WARNING}] \n]
}

proc instance_of {name} {
    if {[string first / $name] < 0} { return $name }
    return [regsub {/[^/]+$} $name {}]
}

# Register or port name without its bit index and cell suffix
proc group_of {name} {
    set name [instance_of $name]
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# ----------------------------------------------------------------------
# Family patterns against the design
# ----------------------------------------------------------------------

set cell_names [lmap cell [get_cells -hierarchical *] { get_full_name $cell }]
set port_names [lmap port [get_ports *] { get_full_name $port }]
set object_names [concat $cell_names $port_names]

set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set enable_masters [dict create]
foreach pin $enable_pins {
    set name [get_full_name $pin]
    dict set enable_masters $name [get_property [get_cells [instance_of $name]] ref_name]
}
if {![dict size $enable_masters]} {
    error "no clock gate enable (ENA of an ICG cell) in the design"
}

# Every pattern of a family must match something in the design, so that
# a renamed unit shows up here rather than as an empty family.
set family_objects [dict create]
foreach family $families {
    lassign $family number name
    set rules [lrange $family 2 end]
    set matched [dict create]
    if {[dict exists $rules enable]} {
        set pins {}
        foreach {pin master} $enable_masters {
            if {[dict exists $rules master] && ![regexp [dict get $rules master] $master]} continue
            if {[dict exists $rules end] && ![regexp [dict get $rules end] [instance_of $pin]]} continue
            lappend pins $pin
        }
        if {![llength $pins]} {
            error "family $number ($name): its gate enable pattern matches nothing"
        }
        dict set matched enable $pins
    } else {
        foreach side {start end} {
            if {![dict exists $rules $side]} continue
            set names [lsearch -all -inline -regexp $object_names [dict get $rules $side]]
            if {![llength $names]} {
                error "family $number ($name): $side pattern [dict get $rules $side] matches nothing"
            }
            dict set matched $side $names
        }
    }
    dict set family_objects $number $matched
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

switch -- $stage {
    place {
        estimate_parasitics -placement
        set clocks_used     "ideal (the placed database has no clock tree)"
        set parasitics_used "placement estimate"
    }
    cts {
        # The tree stage estimates clock wire on M5, as flow/cts.tcl does
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set clocks_used     "propagated"
        set parasitics_used "placement estimate, clock wire on M5"
    }
    route_global {
        # The stage's global routes are kept in the database as guides, and
        # estimate_parasitics loads them. Without guides it would have
        # nothing of the stage's own routing to read.
        set guided 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} { incr guided }
        }
        if {!$guided} {
            error "$odb holds no global-route guides"
        }
        estimate_parasitics -global_routing
        set clocks_used     "propagated"
        set parasitics_used "global-route parasitics from the guides of $guided nets in the database"
    }
    final {
        foreach corner {slow fast} {
            set spef [file rootname $odb]_$corner.spef
            if {![file isfile $spef]} {
                error "no parasitics $spef"
            }
            read_spef -corner $corner $spef
        }
        set clocks_used     "propagated"
        set parasitics_used "extracted parasitics of each corner ([file rootname $odb]_slow.spef, _fast.spef)"
    }
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]

# Every constrained endpoint with its worst path, so that a family with
# no failing endpoint still shows its worst slack
set path_limit 1000000
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_limit -endpoint_path_count 1]
if {[llength $paths] >= $path_limit} {
    error "[llength $paths] paths reach the search limit"
}
if {![llength $paths]} {
    error "no setup path at the slow corner"
}

set endpoints [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $endpoints $end] && [lindex [dict get $endpoints $end] 0] <= $slack} continue
    dict set endpoints $end [list $slack [get_full_name [get_property $path startpoint]] $path [$path is_gated_clock]]
}

# The failing endpoints' slacks must add up to the timer's own TNS
set failing 0
set failing_enables 0
set failing_gated 0
set slack_sum 0.0
dict for {end entry} $endpoints {
    lassign $entry slack start path gated
    if {$slack >= 0} continue
    incr failing
    if {[dict exists $enable_masters $end]} { incr failing_enables }
    if {$gated} { incr failing_gated }
    set slack_sum [expr {$slack_sum + $slack}]
}
if {$wns < 0 && !$failing} {
    error "WNS is $wns ps but no failing endpoint was found"
}
if {abs($slack_sum - $tns) > 0.5 + 0.001 * abs($tns)} {
    error [format "failing endpoint slacks add up to %.1f ps, TNS is %.1f ps" $slack_sum $tns]
}

proc classify {start end} {
    global families enable_masters
    set start_name [instance_of $start]
    set end_name   [instance_of $end]
    foreach family $families {
        set rules [lrange $family 2 end]
        if {[dict exists $rules enable] && ![dict exists $enable_masters $end]} continue
        if {[dict exists $rules master] && ![regexp [dict get $rules master] [dict get $enable_masters $end]]} continue
        if {[dict exists $rules start] && ![regexp [dict get $rules start] $start_name]} continue
        if {[dict exists $rules end] && ![regexp [dict get $rules end] $end_name]} continue
        if {[dict exists $rules port] && [string first / $start] >= 0 && [string first / $end] >= 0} continue
        return [lindex $family 0]
    }
}

# Endpoints of each family, worst first
set members [dict create]
foreach family $families {
    dict set members [lindex $family 0] {}
}
dict for {end entry} $endpoints {
    lassign $entry slack start
    dict lappend members [classify $start $end] [list $slack $start $end]
}
dict for {number rows} $members {
    dict set members $number [lsort -real -index 0 $rows]
}
foreach number {1 2 3 4 5} {
    if {![llength [dict get $members $number]]} {
        error "family $number has no timed endpoint"
    }
}

# Points of the meter loop's worst path, read before any other search
# frees the path
set loop_end [lindex [dict get $members 1] 0 2]
set loop_points {}
foreach point [get_property [lindex [dict get $endpoints $loop_end] 2] points] {
    set pin [get_property $point pin]
    lappend loop_points [list [get_full_name $pin] [get_property $pin direction] [get_property $point arrival]]
}
set paths {}
dict for {end entry} $endpoints {
    dict set endpoints $end [lrange $entry 0 1]
}

# ----------------------------------------------------------------------
# Report: summary and family table
# ----------------------------------------------------------------------

note "E0 path families, stage $stage"
note [format "%-12s %s" database $odb]
note [format "%-12s %s, clk %.1f ps" constraints $sdc $period]
note [format "%-12s %s" clocks $clocks_used]
note [format "%-12s %s" parasitics $parasitics_used]
note [format "%-12s setup at the slow corner, clock-gating checks included" checks]
note ""
note [format "Setup WNS %.1f ps, TNS %.1f ps, %d of %d endpoints below zero (their slacks add up to %.1f ps)" \
          $wns $tns $failing [dict size $endpoints] $slack_sum]
note [format "Clock gate enables: %d ENA pins, %d of them below zero; %d inferred gating checks below zero" \
          [dict size $enable_masters] $failing_enables $failing_gated]
note ""
note "Family rules, first match wins"
foreach family $families {
    lassign $family number name
    set rules [lrange $family 2 end]
    set text {}
    if {[dict exists $rules enable]} { lappend text "end at an ICG ENA pin" }
    if {[dict exists $rules master]} { lappend text "gate master [dict get $rules master]" }
    if {[dict exists $rules start]}  { lappend text "start [dict get $rules start]" }
    if {[dict exists $rules end]}    { lappend text "end [dict get $rules end]" }
    if {[dict exists $rules port]}   { lappend text "start or end at a port" }
    if {![llength $text]}            { lappend text "any path left" }
    set objects [dict get $family_objects $number]
    if {[dict exists $objects enable]} {
        lappend text "([llength [dict get $objects enable]] enable pins)"
    }
    note [format "  %2d %-38s %s" $number $name [join $text ", "]]
}
note ""
note [format "%2s %-38s %9s %9s %9s  %s" "" family "below 0" endpoints "worst ps" "worst path"]
foreach family $families {
    lassign $family number name
    set rows [dict get $members $number]
    if {![llength $rows]} {
        note [format "%2d %-38s %9d %9d %9s  %s" $number $name 0 0 - -]
        continue
    }
    set below 0
    foreach row $rows {
        if {[lindex $row 0] >= 0} break
        incr below
    }
    lassign [lindex $rows 0] slack start end
    note [format "%2d %-38s %9d %9d %9.1f  %s -> %s" $number $name $below [llength $rows] $slack $start $end]
}

# ----------------------------------------------------------------------
# Report: worst paths of the first four families
# ----------------------------------------------------------------------

# Launch and capture clock arrivals and pessimism removal, read from the
# expanded path. A port counts from the register that its external delay
# refers to. Ideal clocks leave no clock path to read.
proc clock_figures {text start} {
    global stage
    if {$stage eq "place"} { return {} }
    set split [string first "data arrival time" $text]
    if {$split < 0} { error "no data arrival in the path from $start" }
    set launch_text  [string range $text 0 $split]
    set capture_text [string range $text $split end]
    set number {(-?[0-9.]+)}
    set pin_line "$number\\s+$number\\s+\[\\^v\]\\s+"

    if {[string first / $start] < 0} {
        if {![regexp "$number\\s+$number\\s+\[\\^v\]\\s+input external delay" $launch_text -> delay time]} {
            error "no input external delay in the path from $start"
        }
        set launch [expr {$time - $delay}]
    } else {
        set quoted [regsub -all {[][\\$.^*+?(){}|]} $start {\\&}]
        if {![regexp "$pin_line$quoted/" $launch_text -> delay launch]} {
            error "no launch clock arrival at $start"
        }
    }

    if {![regexp "$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $capture_text -> delay edge]} {
        error "no capture edge in the path from $start"
    }
    if {[regexp "$number\\s+$number\\s+output external delay" $capture_text -> delay time]} {
        set capture [expr {$time - $delay - $edge}]
    } else {
        set times [regexp -all -inline "$pin_line\\S" $capture_text]
        if {![llength $times]} { error "no capture clock arrival in the path from $start" }
        set capture [expr {[lindex $times end] - $edge}]
    }

    set crpr 0.0
    regexp "$number\\s+$number\\s+clock reconvergence pessimism" $capture_text -> crpr
    return [list $launch $capture $crpr]
}

proc family_path {number} {
    global members
    lassign [lindex [dict get $members $number] 0] slack start end
    set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_cells [instance_of $start]]}]
    set to   [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    return [list -from $from -to $to]
}

set path_options {-path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
set shown [dict create]
foreach number {1 2 3 4} {
    set name [lindex [lsearch -index 0 -inline $families $number] 1]
    set selection [family_path $number]
    set text [report_text {*}$path_options {*}$selection]
    if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*\s(-?[0-9.]+)\s+slack} $text -> start end slack]} {
        error "family $number ($name): no path"
    }
    note ""
    note [string repeat - 72]
    note [format "Family %d, %s: worst path, %.1f ps" $number $name $slack]
    note [string repeat - 72]
    set figures [clock_figures $text $start]
    if {[llength $figures]} {
        lassign $figures launch capture crpr
        note [format "launch clock %.1f ps, capture clock %.1f ps (less the period), difference %.1f ps" \
                  $launch $capture [expr {$launch - $capture}]]
        note [format "clock reconvergence pessimism removal %.1f ps, difference after it %.1f ps" \
                  $crpr [expr {$launch - $capture - $crpr}]]
    } else {
        note "ideal clocks: launch and capture at the clock edge, no pessimism removal"
    }
    dict set shown $number [list $start $end $slack {*}$figures]
    note $text
}

# Cells on the meter loop's data path and their threshold flavour
note ""
note "Meter decision loop, cells on the worst data path"
set previous [expr {$stage eq "place" ? 0.0 : [lindex [dict get $shown 1] 3]}]
set flavour_delay [dict create R 0.0 L 0.0 SL 0.0]
set flavour_count [dict create R 0 L 0 SL 0]
note [format "  %-48s %-24s %-3s %8s" cell master vt "ps"]
foreach point $loop_points {
    lassign $point pin direction arrival
    if {$direction ne "output"} continue
    set cell [instance_of $pin]
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {_(R|L|SL)$} $master -> flavour]} {
        error "cell $cell ($master) has no threshold suffix"
    }
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    dict incr flavour_count $flavour
    dict set flavour_delay $flavour [expr {[dict get $flavour_delay $flavour] + $delay}]
    note [format "  %-48s %-24s %-3s %8.1f" $cell $master $flavour $delay]
}
note "  Each delay runs from the previous cell's output (the launch flop's from its clock pin), wire included."
foreach flavour {R L SL} {
    note [format "  %-3s %2d cells, %6.1f ps" $flavour [dict get $flavour_count $flavour] [dict get $flavour_delay $flavour]]
}

# ----------------------------------------------------------------------
# Report: gate enable check
# ----------------------------------------------------------------------

set text [report_text -path_delay max -corner slow -to $enable_pins -digits 1]
if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*\s(-?[0-9.]+)\s+slack} $text -> start end enable_slack]} {
    error "report_checks gives no path to a clock gate enable"
}
note ""
note [format "Worst clock gate enable path (report_checks to the %d ENA pins): %.1f ps, %s -> %s" \
          [dict size $enable_masters] $enable_slack $start $end]

# ----------------------------------------------------------------------
# Report: typical paths of every family
# ----------------------------------------------------------------------

note ""
note "Failing endpoints by family, start and end register groups"
foreach family $families {
    lassign $family number name
    set rows {}
    foreach row [dict get $members $number] {
        if {[lindex $row 0] >= 0} break
        lappend rows $row
    }
    if {![llength $rows]} continue
    set pairs [dict create]
    foreach row $rows {
        lassign $row slack start end
        set pair "[group_of $start] -> [group_of $end]"
        if {![dict exists $pairs $pair]} {
            dict set pairs $pair [list 0 $slack]
        }
        lassign [dict get $pairs $pair] count worst
        dict set pairs $pair [list [incr count] [expr {min($worst, $slack)}]]
    }
    note [format "  %2d %s" $number $name]
    set sorted [lsort -stride 2 -index {1 0} -integer -decreasing $pairs]
    foreach {pair entry} [lrange $sorted 0 23] {
        note [format "       %-72s %5d  worst %7.1f ps" $pair {*}$entry]
    }
    if {[llength $sorted] > 24} {
        note "       and [expr {[llength $sorted] / 2 - 12}] more groups"
    }
    foreach row [lrange $rows 0 4] {
        note [format "       %8.1f  %s -> %s" {*}$row]
    }
}

# ----------------------------------------------------------------------
# Report: SLVT share
# ----------------------------------------------------------------------

# Counted as scripts/check_floorplan.tcl counts it: macros, fill, decap
# and well taps are left out
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
note ""
note [format "SLVT share %.2f%% (%d of %d standard cells)" [expr {100.0 * $slvt_cells / $cells}] $slvt_cells $cells]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
