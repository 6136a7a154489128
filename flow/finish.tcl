# ----------------------------------------------------------------------
# finish.tcl
# Fill, final views, extraction and GDS
# ----------------------------------------------------------------------

source flow/level.tcl

# The last ECO round's database (C0 runs two)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "13_eco"}]
read_db $::flow_dir/$eco_stage.odb
source flow/libraries.tcl
source flow/layers.tcl
source flow/stage_timing.tcl
set clock_tree_built 1
read_sdc $::func_sdc

set reports $::flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# the spacing to wires already on M1. Each gap takes fillers of its
# neighbours' threshold voltage.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $reports/final_placement.rpt
global_connect

# ----------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $::flow_dir/final.odb
write_def $::flow_dir/final.def

# Taps and fillers have no signal pin and stay out of the netlist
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
write_verilog -remove_cells $physical_masters $::flow_dir/final.v

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners get the same
# parasitics and differ only in their Liberty views
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::flow_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/final_$corner.spef
}

report_stage_timing final
report_design_area > $reports/final_area.rpt

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The layer map and LEF list live in a run-time copy of the kit's KLayout
# technology. KLayout resolves its LEF paths from the DEF's folder.
set klayout_dir $::flow_dir/klayout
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
    --reference-dir $::flow_dir >@ stdout 2>@ stderr

set gds_files {}
foreach vt {L R SL} {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The SRAMs have no layout in the kit and stay empty cells
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=iasi_scr \
    -rd in_def=$::flow_dir/final.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$::flow_dir/final.gds \
    -rd tech_file=$klayout_dir/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
