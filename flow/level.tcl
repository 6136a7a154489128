# ----------------------------------------------------------------------
# level.tcl
# Build folder and level-specific scripts of the level being built
# ----------------------------------------------------------------------

# FLOW_LEVEL names the level: a0 (the default, built in build/flow) or
# d1 (the derivative in its second outline, built in build/d1). Every
# shared stage reads and writes its databases in ::flow_dir, and takes
# the level's own script where the level has one (flow/d1_NAME.tcl).
set ::flow_level a0
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
    set ::flow_level $::env(FLOW_LEVEL)
}
switch -- $::flow_level {
    a0      { set ::flow_dir build/flow }
    d1      { set ::flow_dir build/d1 }
    default { error "unknown FLOW_LEVEL '$::flow_level': a0 or d1" }
}

# The level's own version of flow/NAME.tcl, or the shared one
proc level_script {name} {
    set own flow/$::flow_level\_$name.tcl
    if {$::flow_level ne "a0" && [file exists $own]} { return $own }
    return flow/$name.tcl
}
