# ----------------------------------------------------------------------
# place_global.tcl
# Timing-driven global placement and pin refinement
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/6_spares.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/dont_use.tcl
read_sdc $::func_sdc

# Each constant input gets its own tie cell next to it. A level with a
# tie script of its own (D1's flow/d1_ties.tcl) then shares them.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
if {[level_script ties] ne "flow/ties.tcl"} { source [level_script ties] }

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The cells fill about a third of the free rows, and a target density
# near half of it keeps the units along the length rather than packed.
set density 0.50

global_placement -skip_io -density $density

# Pins move to their loads within their interface's range, unless the
# level's pin script fixes every pin (C0 keeps A0's)
set pins_fixed 0
source [level_script pins]
if {!$pins_fixed} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192
}

global_placement -density $density -timing_driven -routability_driven

write_db $::flow_dir/7_place_global.odb
