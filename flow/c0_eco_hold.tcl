# ----------------------------------------------------------------------
# c0_eco_hold.tcl
# Hold repair of C0's ECO round at a wider margin
# ----------------------------------------------------------------------

# Sourced by the ECO stage after its hold repairs. Routing the changed
# nets again takes up to 9 ps from the hold that the repair leaves: in run
# c0-4 a SipHash hop (g_tuple[3].q[63] to g_tuple[4].q[63], 55 ps of clock
# skew at FF) read +8.0 ps after the repair and -0.5 ps on the final
# parasitics. C0 therefore repairs hold once more to 15 ps.
repair_timing -hold -hold_margin 15 -verbose
