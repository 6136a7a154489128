# ----------------------------------------------------------------------
# set_period.py
# Design description with one clock's period changed
# ----------------------------------------------------------------------

import json
import sys

port, period = sys.argv[1], float(sys.argv[2])
design = json.load(sys.stdin)

clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"set_period: {len(clocks)} clocks on port {port}, not one")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

json.dump(design, sys.stdout, indent=2)
print()
