# ----------------------------------------------------------------------
# view_sdc.tcl
# Constraints of one mode for hand-off
# ----------------------------------------------------------------------

# One mode a session, because the tool cannot drop the constraints it
# has read
set mode             $::env(VIEW_MODE)
set analysis_corners {slow}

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
set clock_tree_built 1
read_sdc ${::sdc_prefix}_$mode.sdc

file mkdir $views
set sdc $views/${cell}_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc names the block in its current_design line, and the database
# cannot rename its block, so that line alone is rewritten
set top [[ord::get_db_block] getName]
if {$cell ne $top} {
    set channel [open $sdc]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel

    set count [regsub -all -line "^current_design $top\$" $text "current_design $cell" text]
    if {$count != 1} {
        error "$sdc: 'current_design $top' is on $count lines, not one"
    }

    set channel [open $sdc w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
}
