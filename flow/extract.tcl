# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database for the ECO
# ----------------------------------------------------------------------

# A session of its own, because extraction rewrites the wires in the
# database it reads and drops the router's patches
source flow/level.tcl
read_db $::flow_dir/12_route.odb
source flow/libraries.tcl

# The kit has one set of extraction rules, so both corners get the same
# parasitics and differ only in their Liberty views
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::flow_dir/12_route.spef
