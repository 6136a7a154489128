# ----------------------------------------------------------------------
# dont_use.tcl
# Cells kept out of repair
# ----------------------------------------------------------------------

# Small-footprint variants crowd pin access, latches and negative-edge
# flops have no use here, DFFHQx4 has no scan twin, and clock gates and
# ties come only from the netlist.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* ICG* TIE*}
