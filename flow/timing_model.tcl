# ----------------------------------------------------------------------
# timing_model.tcl
# Liberty view of the block at one corner
# ----------------------------------------------------------------------

# One corner a session, because with both loaded the fast view takes
# the slow corner's clock-to-output
set corner           $::env(VIEW_CORNER)
set analysis_corners [list $corner]

set database build/flow/final.odb
set views    build/flow/views
set cell     iasi_scr
if {[info exists ::env(VIEW_DB)]}   { set database $::env(VIEW_DB) }
if {[info exists ::env(VIEW_DIR)]}  { set views $::env(VIEW_DIR) }
if {[info exists ::env(VIEW_CELL)]} { set cell $::env(VIEW_CELL) }
if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $cell]} {
    error "VIEW_CELL '$cell' is not a plain cell name"
}

source flow/level.tcl
read_db $database
source flow/libraries.tcl
set clock_tree_built  1
set skip_driving_cell 1
read_sdc $::func_sdc
read_spef [file rootname $database]_$corner.spef

file mkdir $views
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
