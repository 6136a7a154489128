# ----------------------------------------------------------------------
# move_pin_shape.py
# LEF abstract copy with the clk pin moved east
# ----------------------------------------------------------------------

import re
import sys
from decimal import Decimal

source, target = sys.argv[1:3]
pin = "clk"
shift = Decimal("0.192")

with open(source, encoding="latin-1") as handle:
    text = handle.read()

# The pin's block, then its first rectangle
blocks = list(re.finditer(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL))
if len(blocks) != 1:
    sys.exit(f"move_pin_shape: {source} holds {len(blocks)} blocks of PIN {pin}, not one")
block = blocks[0]
rectangle = re.search(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$", block.group(0), re.MULTILINE)
if rectangle is None:
    sys.exit(f"move_pin_shape: PIN {pin} in {source} has no RECT line")

x1, y1, x2, y2 = (Decimal(value) for value in rectangle.group(2, 3, 4, 5))
moved = f"{rectangle.group(1)}{x1 + shift} {y1} {x2 + shift} {y2}{rectangle.group(6)}"
start = block.start() + rectangle.start()
end = block.start() + rectangle.end()
with open(target, "w", encoding="latin-1") as handle:
    handle.write(text[:start] + moved + text[end:])
print(f"move_pin_shape: PIN {pin} rectangle {x1} {y1} {x2} {y2} moved {shift} um east in {target}")
