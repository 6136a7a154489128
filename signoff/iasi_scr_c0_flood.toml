# ----------------------------------------------------------------------
# iasi_scr_c0_flood.toml
# Iasi-SCR C0 power and IR drop under a SYN flood
# ----------------------------------------------------------------------

# Everything but the power window is C0's own configuration
include = ["signoff/iasi_scr_c0.toml"]

# The ring run's "SYN flood to rate macro 0" offers a SYN to a VIP at
# every clock edge from 7,550 to 12,939 ns. The window opens once the
# first SYN has passed the result stage and closes before the ACK flood
# that follows, so each of its 6,355 cycles carries a hashed SYN.
[power]
workload = "test=ring"
from_ns  = 7600.0
to_ns    = 12900.0
