# ----------------------------------------------------------------------
# c0_pins.tcl
# A0's pins, each at A0's place
# ----------------------------------------------------------------------

# C0 takes A0's slot, so every pin keeps A0's layer, place and size, as
# the released database has them (c0/a0_pins.tcl), and the pin placer
# is not run.
source c0/a0_pins.tcl
set pins_fixed 1
