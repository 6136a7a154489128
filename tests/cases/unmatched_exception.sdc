# ----------------------------------------------------------------------
# unmatched_exception.sdc
# Functional constraints with an exception that matches nothing
# ----------------------------------------------------------------------

source constraints/iasi_scr_func.sdc

# A register that the design does not have
set_false_path -to [get_pins u_filter/no_such_register/D]
