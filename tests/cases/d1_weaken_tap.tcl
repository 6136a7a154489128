# ----------------------------------------------------------------------
# d1_weaken_tap.tcl
# Trunk tap buffer swapped to a much weaker master
# ----------------------------------------------------------------------

read_db $::env(ODB)

# A BUFx2 tap added only 5 ps at SS on A0's trunk, which a trunk with
# margin can absorb, so the smallest RVT hold buffer is used.
set block [ord::get_db_block]
set tap   [$block findInst clk_tap_0_buffer]
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$tap eq "NULL" || $weak eq "NULL"} {
    puts "d1_weaken_tap: no clk_tap_0_buffer in $::env(ODB) or no HB1xp67_ASAP7_75t_R"
    exit 1
}
set before [[$tap getMaster] getName]
$tap setDoNotTouch 0
if {![$tap swapMaster $weak]} {
    puts "d1_weaken_tap: $before could not be swapped"
    exit 1
}
puts "d1_weaken_tap: clk_tap_0_buffer $before replaced by HB1xp67_ASAP7_75t_R"
write_db $::env(BAD_ODB)
