# ----------------------------------------------------------------------
# d1_share_ties.tcl
# D1 tie-cell faults that the floorplan check must catch
# ----------------------------------------------------------------------

read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Tie cells on macro pins, by macro and master
set ties [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set net [$output getNet]
    set macro ""
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro [[$load getInst] getName] }
    }
    if {$macro ne ""} { dict lappend ties [$master getName] [list $macro $inst $net] }
}

# The constant pins of two meter-state macros joined on one tie cell,
# the single-pin low ties first so that only the sharing rule is broken
set joined ""
foreach master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    if {![dict exists $ties $master]} continue
    set entries [dict get $ties $master]
    set state [lsearch -all -inline -glob -index 0 $entries u_meter/u_ram_state*]
    if {[llength $state] < 2} continue
    lassign [lindex $state 0] keep_macro keep_inst keep_net
    lassign [lindex $state 1] lost_macro lost_inst lost_net
    foreach load [$lost_net getITerms] {
        if {[$load getInst] eq $lost_inst} continue
        $load disconnect
        $load connect $keep_net
    }
    odb::dbInst_destroy $lost_inst
    odb::dbNet_destroy $lost_net
    set joined "$keep_macro and $lost_macro on [$keep_inst getName]"
    break
}

# A context macro's tie cell moved 30 um along its pin edge toward the
# core centre, so that it stays in the core
set moved ""
set core [$block getCoreArea]
dict for {master entries} $ties {
    set context [lsearch -inline -glob -index 0 $entries u_context_ring/*]
    if {![llength $context]} continue
    lassign $context macro inst net
    lassign [$inst getLocation] x y
    set toward [expr {$y > [$core yCenter] ? -1 : 1}]
    $inst setLocation $x [expr {$y + $toward * round(30.0 * $dbu)}]
    set moved [$inst getName]
    break
}

if {$joined eq "" || $moved eq ""} {
    puts "d1_share_ties: no meter-state pair or context tie cell in $::env(ODB)"
    exit 1
}
puts "d1_share_ties: $joined, $moved moved 30 um"
write_db $::env(BAD_ODB)
