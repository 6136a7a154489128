# ----------------------------------------------------------------------
# set_period.py
# Design description at another clock period and constraints
# ----------------------------------------------------------------------

import json
import sys

port, period = sys.argv[1], float(sys.argv[2])
constraints = sys.argv[3:]
design = json.load(sys.stdin)

clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"set_period: {len(clocks)} clocks on port {port}, not one")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

if constraints:
    design["flow"]["sdc"] = constraints

json.dump(design, sys.stdout, indent=2)
print()
