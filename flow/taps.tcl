# ----------------------------------------------------------------------
# taps.tcl
# Well taps and row end caps
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/3_scan.odb

# A tap every 25 um in each row keeps every cell within the kit's 30 um
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.08 \
    -halo_width_y   1.08

write_db $::flow_dir/4_taps.odb
