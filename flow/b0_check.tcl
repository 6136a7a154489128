# ----------------------------------------------------------------------
# b0_check.tcl
# The router's design rule check over one box of a database
# ----------------------------------------------------------------------

# The router keeps the layout that its first check read, so each check
# of the B0 patches runs in a session of its own
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_FILE)
