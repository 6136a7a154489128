# ----------------------------------------------------------------------
# add_m1_on_net.py
# Copy of B0's GDS with one M1 shape outside every pin, joined to a net
# of the frozen check's exception list
# ----------------------------------------------------------------------

# The exception list lets the frozen check pass the listed nets' VIA12
# changes; the layer comparison must still fail on any change of the M1
# mask on such a net. The shape runs 72 nm on from the M1 enclosure of
# a VIA12 that B0 adds on the first listed net that has one (from the
# change's record), on the side where it leaves every M1 shape of that
# net's pins.
#
# Usage: add_m1_on_net.py B0_GDS RECORD EXCEPT_TOML OUT_GDS

import re
import sys

import klayout.db as db

source, record_file, except_file, target = sys.argv[1:5]

listed = []
with open(except_file) as handle:
    for line in handle:
        match = re.match(r'^    "((?:[^"\\]|\\.)*)",', line)
        if match:
            listed.append(match.group(1).replace("\\\\", "\\"))
if not listed:
    sys.exit(f"no listed net in {except_file}")


def words(line):
    # net names with backslashes are braced by Tcl's list quoting
    return [w[1:-1] if w.startswith("{") and w.endswith("}") else w
            for w in re.findall(r"\{[^{}]*\}|\S+", line)]


a0_vias = {}
b0_vias = {}
pins = {}
units = None
with open(record_file) as handle:
    for line in handle:
        if line.startswith("units "):
            units = int(line.split()[1])
            continue
        match = re.match(r"^(a0|b0) (\{[^{}]*\}|\S+) via VIA12 (-?\d+) (-?\d+) \{\{M1 (-?\d+) (-?\d+) (-?\d+) (-?\d+)\}\}$", line)
        if match:
            side, name = match.group(1), words(match.group(2))[0]
            box = tuple(int(v) for v in match.groups()[4:8])
            (a0_vias if side == "a0" else b0_vias).setdefault(name, set()).add(box)
            continue
        parts = words(line)
        if parts and parts[0] == "b0_pin":
            pins.setdefault(parts[1], []).append(tuple(int(v) for v in parts[3:7]))
if units is None:
    sys.exit(f"no units line in {record_file}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


chosen = None
for name in listed:
    for box in sorted(b0_vias.get(name, set()) - a0_vias.get(name, set())):
        x0, y0, x1, y1 = box
        for shape in ((x1, y0, x1 + 72, y1), (x0 - 72, y0, x0, y1)):
            if not any(overlaps(shape, pin) for pin in pins.get(name, [])):
                chosen = (name, shape)
                break
        if chosen:
            break
    if chosen:
        break
if not chosen:
    sys.exit("no new VIA12 of a listed net leaves room for a shape outside its pins")

name, shape = chosen
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.DBox(*(v / units for v in shape))
top.shapes(layout.layer(19, 0)).insert(box)
print(f"Added an M1 shape at {box} joined to the VIA12 enclosure of {name}, a net of the exception list, "
      f"outside every M1 shape of its pins")
layout.write(target)
