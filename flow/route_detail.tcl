# ----------------------------------------------------------------------
# route_detail.tcl
# Detailed routing on the global route guides
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/11_route_global.odb

set reports $::flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The violations are written every fifth iteration as well, so that a
# run that stops converging shows where it is stuck. In run r07 the
# count stopped falling after about 15 iterations (76 to 127 left, four
# minutes an iteration), so the router stops after 25 and what is left
# goes to sign-off's routing and DRC checks.
detailed_route \
    -output_drc           $reports/12_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter      25 \
    -verbose              1

# ASAP7's technology LEF states no antenna rules, so this check cannot
# find a violation and no diodes are inserted
check_antennas -report_file $reports/12_route_antennas.rpt

if {![design_is_routed]} {
    error "unrouted nets remain after detailed routing"
}

write_db $::flow_dir/12_route.odb
