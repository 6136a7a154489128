# ----------------------------------------------------------------------
# b0_finish.tcl
# B0 final views, extraction and GDS
# ----------------------------------------------------------------------

read_db build/b0/eco.odb
source flow/libraries.tcl
source flow/layers.tcl
set clock_tree_built 1
read_sdc constraints/iasi_scr_func.sdc

set reports build/b0/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------

# No fill is placed, because fill is a base layer and stays as A0 has it
check_placement -verbose -report_file_name $reports/final_placement.rpt
write_db  build/b0/final.odb
write_def build/b0/final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {!$signal_pins} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters build/b0/final.v

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef build/b0/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner build/b0/final_$corner.spef
}

set summary [format "B0 final  setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $summary
set out [open $reports/final_timing.rpt w]
puts $out $summary
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $reports/final_timing.rpt

# Paths through the changed logic
report_checks -path_delay max -corner slow -through [get_nets {b0_admit_open_* u_regs/mark_punted}] \
    -digits 1 > $reports/final_changed_paths.rpt
report_checks -path_delay min -corner fast -through [get_nets {b0_admit_open_* u_regs/mark_punted}] \
    -digits 1 >> $reports/final_changed_paths.rpt

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# KLayout resolves the LEF paths of its technology from the DEF's folder
set klayout_dir build/b0/klayout
file mkdir $klayout_dir
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    lappend lef_files $platform_dir/lef/$macro.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $klayout_dir/final.lyt \
    --lef-files {*}$lef_files \
    --reference-dir build/b0 >@ stdout 2>@ stderr

set gds_files {}
foreach vt {L R SL} {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=iasi_scr \
    -rd in_def=build/b0/final.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=build/b0/final.gds \
    -rd tech_file=$klayout_dir/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
