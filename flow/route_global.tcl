# ----------------------------------------------------------------------
# route_global.tcl
# Global routing and timing on its parasitics
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/10_cts.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/dont_use.tcl
source flow/stage_timing.tcl
set clock_tree_built 1
read_sdc $::func_sdc

set reports $::flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------

# M2 holds the rails and the landing of every M1 pin, and it was the
# fullest layer at a flat 0.25 while M5 and M7 carried under 6% of their
# tracks. A larger reserve on M2 and M3 moves a quarter of the M2 demand
# up at the same wire length and without overflow.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.20

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# tee expands its command without substitution, so the command is
# passed as a list. Otherwise the overflow report goes to a literal
# $reports path and global routing stops with ODB-0269 when it is written.
tee -quiet -file $reports/11_route_global_congestion.rpt \
    [list global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $reports/11_route_global_overflow.rpt]

# Antennas are checked once, on the detailed wires. On the global wires
# check_antennas had not finished after 25 minutes, and ASAP7's
# technology LEF states no antenna rule to check against.

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing 11_route_global_unrepaired

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# No repair here. On this design repair_timing on global-route parasitics
# made no move in 35 minutes at its first iteration, so the misses that
# global routing shows are carried to the routed database and listed.
report_stage_timing 11_route_global

write_db $::flow_dir/11_route_global.odb
