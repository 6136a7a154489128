# ----------------------------------------------------------------------
# place_detail.tcl
# Legalization and timing repair at the slow and fast corners
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/8_scan_chains.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/dont_use.tcl
read_sdc $::func_sdc

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

# Every port meets a buffer of its own, as the block's port rules ask.
# buffer_ports and repair_design skip nets held by case analysis, so
# scan_en (13,000 loads) and scan_mode are freed while the ports are
# buffered and the buffer trees are built, and held again for timing.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# Wires are cut at 100 um because the placement estimate misses the
# routed slew of long two-pin nets. In run r11 a BUFx2 port buffer drove
# 139 um of wire to its header register, which read 350 ps at SS after
# routing (limit 320 ps) and under 288 ps at the tree stage. From that
# net, 100 um on BUFx2 comes to about 245 ps.
repair_design -max_wire_length 100 -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement

# A level with a driver script of its own (D1's flow/d1_drivers.tcl)
# upsizes the weak drivers of long nets ahead of timing repair
if {[level_script drivers] ne "flow/drivers.tcl"} {
    source [level_script drivers]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Setup is repaired against both corners. Hold waits for the clock
# tree, but the fast corner is loaded so that no move makes it worse.
repair_timing -setup -setup_margin 10 -max_utilization 60
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set reports $::flow_dir/reports
report_worst_slack -max -digits 1 > $reports/9_place_setup.rpt
report_tns         -max -digits 1 >> $reports/9_place_setup.rpt
report_worst_slack -min -digits 1 >> $reports/9_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {input_pin slew cap fanout} \
    -digits 1 >> $reports/9_place_setup.rpt
source flow/path_split.tcl
report_path_split 20 $reports/9_place_paths.rpt
sta::redirect_file_begin $reports/9_place_area.rpt
report_design_area
sta::redirect_file_end

write_db $::flow_dir/9_place.odb
