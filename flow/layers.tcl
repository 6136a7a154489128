# ----------------------------------------------------------------------
# layers.tcl
# Routing layers and wire estimates
# ----------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
