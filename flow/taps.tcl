# ----------------------------------------------------------------------
# taps.tcl
# Well taps and row end caps
# ----------------------------------------------------------------------

read_db build/flow/3_scan.odb

# A tap every 25 um in each row keeps every cell within the kit's 30 um
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.08 \
    -halo_width_y   1.08

write_db build/flow/4_taps.odb
