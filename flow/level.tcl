# ----------------------------------------------------------------------
# level.tcl
# Build folder and level-specific scripts of the level being built
# ----------------------------------------------------------------------

# FLOW_LEVEL names the level: a0 (the default, built in build/flow), d1
# (the derivative in its second outline, built in build/d1), c0 (the
# stepping with gated SRAM clocks in A0's outline, built in build/c0) or
# e0 (C0 closed again at 769.2 ps, built in build/e0).
# Every shared stage reads and writes its databases in ::flow_dir, and
# takes the level's own script where the level has one
# (flow/LEVEL_NAME.tcl). C0 also takes D1's shared ties and long-net
# drivers, and E0 takes C0's scripts where it has none of its own.
set ::flow_level a0
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
    set ::flow_level $::env(FLOW_LEVEL)
}
switch -- $::flow_level {
    a0      { set ::flow_dir build/flow }
    d1      { set ::flow_dir build/d1 }
    c0      { set ::flow_dir build/c0 }
    e0      { set ::flow_dir build/e0 }
    default { error "unknown FLOW_LEVEL '$::flow_level': a0, d1, c0 or e0" }
}

# Constraints of the level, one file a mode
set ::sdc_prefix constraints/iasi_scr
if {$::flow_level eq "e0"} { set ::sdc_prefix constraints/iasi_scr_e0 }
set ::func_sdc ${::sdc_prefix}_func.sdc

# The level's own version of flow/NAME.tcl, or the shared one
set ::level_borrowed [dict create c0 {ties d1 drivers d1} e0 {ties d1 drivers d1}]
set ::level_fallback [dict create e0 c0]

proc level_script {name} {
    set level $::flow_level
    if {[dict exists $::level_borrowed $level $name]} {
        set level [dict get $::level_borrowed $level $name]
    }
    set own flow/$level\_$name.tcl
    if {$level ne "a0" && [file exists $own]} { return $own }
    if {[dict exists $::level_fallback $level]} {
        set own flow/[dict get $::level_fallback $level]_$name.tcl
        if {[file exists $own]} { return $own }
    }
    return flow/$name.tcl
}
