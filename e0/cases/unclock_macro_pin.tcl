# ----------------------------------------------------------------------
# unclock_macro_pin.tcl
# Database copy with one gated SRAM clock pin left open
# ----------------------------------------------------------------------

read_db $::env(ODB)

set name  u_meter/u_ram_rate0/u_macro
set block [ord::get_db_block]
set macro [$block findInst $name]
if {$macro eq "NULL"} {
    puts "unclock_macro_pin: no $name in $::env(ODB)"
    exit 1
}
set pin [$macro findITerm clk]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    puts "unclock_macro_pin: $name has no connected clk pin"
    exit 1
}

# The flow keeps each macro gate's output net dont-touch, which forbids
# the disconnect
set net [$pin getNet]
$net setDoNotTouch 0
$pin disconnect
puts "unclock_macro_pin: $name/clk taken off [$net getName]"
write_db $::env(BAD_ODB)
