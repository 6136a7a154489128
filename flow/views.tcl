# ----------------------------------------------------------------------
# views.tcl
# Abstract, netlist and parasitics for hand-off
# ----------------------------------------------------------------------

# A0 by default. The B0 and D1 views name their own database and folder,
# and D1's name its own cell.
set database build/flow/final.odb
set views    build/flow/views
set cell     iasi_scr
if {[info exists ::env(VIEW_DB)]}   { set database $::env(VIEW_DB) }
if {[info exists ::env(VIEW_DIR)]}  { set views $::env(VIEW_DIR) }
if {[info exists ::env(VIEW_CELL)]} { set cell $::env(VIEW_CELL) }
if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $cell]} {
    error "VIEW_CELL '$cell' is not a plain cell name"
}

read_db $database
file mkdir $views
set top [[ord::get_db_block] getName]

# The database has no way to rename its block, so the lines that name
# the cell are rewritten in each text view. Every pattern must match
# exactly once, or the view would keep the old name somewhere.
proc rename_lines {source target substitutions} {
    set channel [open $source]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel

    foreach {pattern replacement} $substitutions {
        set count [regsub -all -line $pattern $text $replacement text]
        if {$count != 1} {
            error "$source: '$pattern' matches $count lines, not one"
        }
    }

    set channel [open $target.new w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
    file rename -force $target.new $target
}

# Abstract
set lef $views/$cell.lef
write_abstract_lef -bloat_occupied_layers $lef
if {$cell ne $top} {
    rename_lines $lef $lef [list \
        "^MACRO $top\$"           "MACRO $cell" \
        "^  FOREIGN $top 0 0 ;\$" "  FOREIGN $cell 0 0 ;" \
        "^END $top\$"             "END $cell"]
}

# Netlist and parasitics lie beside the database under its own stem
set stem [file rootname $database]

# The final netlist is flat, so its one module is the top. The first
# substitution leaves every module line as it is and only counts them,
# so that a netlist with a second module stops here.
if {$cell eq $top} {
    file copy -force $stem.v $views/$cell.v
} else {
    rename_lines $stem.v $views/$cell.v [list \
        {^[ \t]*module[ \t]}    "&" \
        "^module $top \\("      "module $cell ("]
}

foreach corner {slow fast} {
    set spef $views/${cell}_$corner.spef
    if {$cell eq $top} {
        file copy -force ${stem}_$corner.spef $spef
    } else {
        rename_lines ${stem}_$corner.spef $spef [list \
            "^\\*DESIGN \"$top\"\$" "*DESIGN \"$cell\""]
    }
}
