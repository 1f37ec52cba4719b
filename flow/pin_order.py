# South edge pin order of the top

import os
import re
import sys

from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
interface = os.environ["INTERFACE_DOC"]
output = os.environ["PIN_ORDER_FILE"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/final.odb")
block = design.getBlock()
database_units = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Collect the pins on the south edge, west to east
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMin() == die.yMin():
                x = (box.xMin() + box.xMax()) / 2 / database_units
                pins.append((x, bterm.getName(), box.getTechLayer().getName()))
pins.sort()
if not pins:
    sys.exit(f"pin_order: no signal pin on the south edge of {build_dir}/final.odb")

# Write one line per pin
with open(output, "w") as handle:
    for x, name, layer in pins:
        handle.write(f"{name} {x:.3f}\n")
die_width = (die.xMax() - die.xMin()) / database_units
die_height = (die.yMax() - die.yMin()) / database_units
print(f"pin_order: {len(pins)} south pins of a {die_width:.3f} x {die_height:.3f} um die in {output}")

# Read the frozen order from the interface's table
with open(interface) as handle:
    text = handle.read()
section = re.search(r"^South edge pin order\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n|\Z)", text, re.S | re.M)
if not section:
    sys.exit(f"pin_order: {interface} has no section South edge pin order")
rows = re.findall(r"^``(\w+)``\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\w+)\s*$", section.group(1), re.M)
if not rows:
    sys.exit(f"pin_order: the section South edge pin order of {interface} has no table of ports")

# Expand each port of the table into its bits, bit 0 westmost
expected = []
for port, bits, first_x, last_x, layer in rows:
    width = int(bits)
    names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
    expected += [(name, layer) for name in names]
print(f"pin_order: {len(rows)} ports and {len(expected)} pins in the frozen order")

# Compare pin by pin
faults = []
for index in range(max(len(pins), len(expected))):
    placed = pins[index][1:] if index < len(pins) else ("nothing", "")
    frozen = expected[index] if index < len(expected) else ("nothing", "")
    if placed != frozen:
        faults.append(f"position {index}: placed {placed[0]} on {placed[1] or '-'}, frozen {frozen[0]} on {frozen[1] or '-'}")
for fault in faults[:10]:
    print(f"pin_order: {fault}")
if faults:
    sys.exit(f"pin_order: FAIL, {len(faults)} of {len(expected)} positions differ from the frozen order")

# Report how far the placed positions lie from the table's, which holds for
# the die that the interface names
placed_x = {name: x for x, name, layer in pins}
shift = 0.0
for port, bits, first_x, last_x, layer in rows:
    width = int(bits)
    first = port if width == 1 else f"{port}[0]"
    last = port if width == 1 else f"{port}[{width - 1}]"
    shift = max(shift, abs(placed_x[first] - float(first_x)), abs(placed_x[last] - float(last_x)))
print(f"pin_order: positions up to {shift:.3f} um from the interface's table")
print(f"pin_order: PASS, {len(pins)} pins in the frozen order")
