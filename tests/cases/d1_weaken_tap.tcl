# ----------------------------------------------------------------------
# d1_weaken_tap.tcl
# Trunk buffer above two taps swapped to a much weaker master
# ----------------------------------------------------------------------

read_db $::env(ODB)

# The smallest RVT hold buffer on D1's tap 0 added only 12 ps at SS,
# since a tap drives little more than its tree's root, so the node that
# drives taps 0 and 1 over about 80 um of trunk is weakened instead.
set name  clk_trunk_3_0_buffer
set block [ord::get_db_block]
set node  [$block findInst $name]
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$node eq "NULL" || $weak eq "NULL"} {
    puts "d1_weaken_tap: no $name in $::env(ODB) or no HB1xp67_ASAP7_75t_R"
    exit 1
}
set before [[$node getMaster] getName]
$node setDoNotTouch 0
if {![$node swapMaster $weak]} {
    puts "d1_weaken_tap: $before could not be swapped"
    exit 1
}
puts "d1_weaken_tap: $name $before replaced by HB1xp67_ASAP7_75t_R"
write_db $::env(BAD_ODB)
