# ----------------------------------------------------------------------
# level.tcl
# Build folder and level-specific scripts of the level being built
# ----------------------------------------------------------------------

# FLOW_LEVEL names the level: a0 (the default, built in build/flow), d1
# (the derivative in its second outline, built in build/d1) or c0 (the
# stepping with gated SRAM clocks in A0's outline, built in build/c0).
# Every shared stage reads and writes its databases in ::flow_dir, and
# takes the level's own script where the level has one
# (flow/LEVEL_NAME.tcl). C0 also takes D1's shared ties and long-net
# drivers.
set ::flow_level a0
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
    set ::flow_level $::env(FLOW_LEVEL)
}
switch -- $::flow_level {
    a0      { set ::flow_dir build/flow }
    d1      { set ::flow_dir build/d1 }
    c0      { set ::flow_dir build/c0 }
    default { error "unknown FLOW_LEVEL '$::flow_level': a0, d1 or c0" }
}

# The level's own version of flow/NAME.tcl, or the shared one
set ::level_borrowed [dict create c0 {ties d1 drivers d1}]

proc level_script {name} {
    set level $::flow_level
    if {[dict exists $::level_borrowed $level $name]} {
        set level [dict get $::level_borrowed $level $name]
    }
    set own flow/$level\_$name.tcl
    if {$level ne "a0" && [file exists $own]} { return $own }
    return flow/$name.tcl
}
