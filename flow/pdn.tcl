# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from the rails to the M7 supply pins
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/4_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M7 straps stand at half the parent's 10.8 um M8 pitch, so that a
# register file's current reaches a strap of each net within 2.7 um on
# M6 and is shared by several feeds. At 21.6 um the 32x46 files
# dropped 32 to 36 mV with their own M5 stripes.
define_pdn_grid -name core -voltage_domains Core -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart, and the DRC deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# Every macro stands upright with horizontal M4 rails. Each macro grid
# replaces the core M5 stripes over its macro with its own, and joins
# them to the core M6 stripes, which run on across the macro.

# Register files draw about as much as a key macro on a fifth of its
# area or less, about 1 mA on each M4 rail of the 32x46 file. Their
# stripes cross every rail eight times a net or more. They stay 0.12 um
# wide, because a wider stripe gets a V4 array whose 96 nm M4 pad breaks
# the deck's M4.W.3 rule once the empty macro leaves the pad alone.
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeregfile_* [$master getName]]} {
        lappend register_files [$master getName]
    }
}
set register_files [lsort -unique $register_files]

define_pdn_grid -name register_files -voltage_domains Core -macro \
    -cells $register_files -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Key and rate macros
define_pdn_grid -name macros -voltage_domains Core -macro \
    -orient {R0 MY MX R180} -halo {0 0 0 0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every supply pin must reach the M7 pins
check_power_grid -net VDD -error_file $::flow_dir/reports/5_pdn_VDD.rpt
check_power_grid -net VSS -error_file $::flow_dir/reports/5_pdn_VSS.rpt

write_db $::flow_dir/5_pdn.odb
