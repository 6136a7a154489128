# ----------------------------------------------------------------------
# d1_eco_hold.tcl
# Extra hold margin on the scan inputs' first hops
# ----------------------------------------------------------------------

# Sourced by the ECO stage after its hold repair. Shift mode times each
# scan input from the register whose clock arrival is nearest the mean,
# and at TT the first flop of a chain can be clocked well after it: in
# run d1-2, u_intake/s1_mss_value[9] took its clock 36 ps after the
# reference and missed hold from scan_in[15] by 3.2 ps at TT, a corner
# that the repair does not load. The scan inputs are therefore repaired
# once more with their minimum input delay 20 ps early, which reaches
# those first hops alone.
set_input_delay {*}[at_mean_arrival clk]      -min -20 $core_scan_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min -20 $ring_scan_inputs
repair_timing -hold -hold_margin 8 -verbose
set_input_delay {*}[at_mean_arrival clk]      -min 0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_scan_inputs
