# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database for the ECO
# ----------------------------------------------------------------------

# A session of its own, because extraction rewrites the wires in the
# database it reads and drops the router's patches
source flow/level.tcl

# The routed database, or the first ECO round's for a second round (C0)
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "12_route"}]
read_db $::flow_dir/$routed.odb
source flow/libraries.tcl

# The kit has one set of extraction rules, so both corners get the same
# parasitics and differ only in their Liberty views
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::flow_dir/$routed.spef
