# Utilization and SLVT targets

import argparse
import os
import re
import sys

from openroad import Design, Tech

# Limits of the specification, in percent
UTILIZATION_PCT = {"ciu_tile": 58.0, "ciu_top": 52.0}
SLVT_PCT = 25.0
SRAM_MASTER = "fakeram_256x64"
TILE_MASTER = "ciu_tile"

parser = argparse.ArgumentParser(description="Measure utilization and SLVT share of a placed level against the specification's limits.")
parser.add_argument("--database", required=True)
parser.add_argument("--makefile", default="Makefile", help="where the routing band's height BAND is set, unless the environment sets it")
parser.add_argument("--utilization-limit", type=float, help="percent, in place of the specification's")
parser.add_argument("--slvt-limit", type=float, default=SLVT_PCT, help="percent")
arguments = parser.parse_args()


def say(text):
    print(f"targets: {text}", flush=True)


def fail(text):
    say(text)
    print("FAIL targets could not be measured")
    sys.exit(1)


def is_physical(master):
    return master.getName().startswith(("TAP", "FILLER", "DECAP"))


def is_slvt(master):
    return master.getName().endswith("_SL")


def area_um2(instance):
    master = instance.getMaster()
    return master.getWidth() * master.getHeight() / units**2


def centre_inside(box, area):
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return area[0] <= x < area[2] and area[1] <= y < area[3]


# Area of a union of rectangles, each (x_low, y_low, x_high, y_high)
def union_area(rectangles):
    xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])})
    total = 0
    for x_low, x_high in zip(xs, xs[1:]):
        spans = sorted((rectangle[1], rectangle[3]) for rectangle in rectangles if rectangle[0] <= x_low and rectangle[2] >= x_high)
        covered = 0
        reach = None
        for y_low, y_high in spans:
            if reach is None or y_low > reach:
                covered += y_high - y_low
                reach = y_high
            elif y_high > reach:
                covered += y_high - reach
                reach = y_high
        total += covered * (x_high - x_low)
    return total


def band_height():
    if os.environ.get("BAND"):
        return float(os.environ["BAND"])
    try:
        text = open(arguments.makefile).read()
    except OSError as error:
        fail(f"no BAND in the environment and cannot read {arguments.makefile}: {error}")
    match = re.search(r"^\s*(?:export\s+)?BAND\s*:?=\s*([0-9.]+)\s*$", text, re.MULTILINE)
    if not match:
        fail(f"no BAND in the environment or in {arguments.makefile}")
    return float(match.group(1))


# Database
if not os.path.isfile(arguments.database):
    fail(f"cannot read {arguments.database}")
say(f"reading {arguments.database}")
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no design")
level = block.getName()
if level not in UTILIZATION_PCT:
    fail(f"{arguments.database} holds {level}, not ciu_tile or ciu_top")
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
instances = list(block.getInsts())
cells = [instance for instance in instances if not instance.getMaster().isBlock() and not is_physical(instance.getMaster())]
unplaced = [instance.getName() for instance in instances if not instance.isPlaced()]
say(f"{level}, {len(cells)} cells, core {core.dx() / units:.2f} x {core.dy() / units:.2f} um")
if not cells:
    fail("no cells to measure")
if unplaced:
    fail(f"{len(unplaced)} instances unplaced ({' '.join(unplaced[:3])})")

# Utilization
if level == "ciu_tile":
    used = sum(area_um2(cell) for cell in cells)
    available = core.dx() * core.dy() / units**2
    say(f"{used:.1f} um2 of cells in {available:.1f} um2 of core")
else:
    # Take the strip below the routing band under row 0, less its blockages
    tiles = [instance for instance in instances if instance.getMaster().getName() == TILE_MASTER]
    srams = [instance for instance in instances if instance.getMaster().getName() == SRAM_MASTER]
    if not tiles or not srams:
        fail(f"{len(tiles)} tiles and {len(srams)} SRAMs in {arguments.database}")
    band = band_height()
    row_zero = min(tile.getBBox().yMin() for tile in tiles)
    strip = (core.xMin(), core.yMin(), core.xMax(), row_zero - int(round(band * units)))
    if strip[3] <= strip[1]:
        fail(f"the routing band of {band} um leaves no strip under row 0")
    blocked = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        clipped = (max(box.xMin(), strip[0]), max(box.yMin(), strip[1]), min(box.xMax(), strip[2]), min(box.yMax(), strip[3]))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            blocked.append(clipped)
    available = ((strip[2] - strip[0]) * (strip[3] - strip[1]) - union_area(blocked)) / units**2
    say(f"strip {strip[0] / units:.1f} to {strip[2] / units:.1f} by {strip[1] / units:.1f} to {strip[3] / units:.1f} um under a {band} um band, "
        f"{len(blocked)} blockages in it, {available:.1f} um2 placeable")

    # Count cells in the placeable strip; the band, channels and strip ends are reported apart
    inside = []
    outside = []
    for cell in cells:
        box = cell.getBBox()
        placeable = centre_inside(box, strip) and not any(centre_inside(box, rectangle) for rectangle in blocked)
        (inside if placeable else outside).append(cell)
    sram_area = sum(area_um2(sram) for sram in srams)
    cell_area = sum(area_um2(cell) for cell in inside)
    apart_area = sum(area_um2(cell) for cell in outside)
    used = cell_area + sram_area
    say(f"{len(inside)} cells of {cell_area:.1f} um2 and {len(srams)} SRAMs of {sram_area:.1f} um2 in the placeable strip")
    say(f"{len(outside)} cells of {apart_area:.1f} um2 in the band, the channels and the strip's blocked ends")
if available <= 0:
    fail("no placeable area")
utilization = 100.0 * used / available
utilization_limit = UTILIZATION_PCT[level] if arguments.utilization_limit is None else arguments.utilization_limit

# Threshold flavors, over every cell of the level's own
slvt = sum(1 for cell in cells if is_slvt(cell.getMaster()))
slvt_share = 100.0 * slvt / len(cells)
say(f"{slvt} SLVT cells of {len(cells)}")

# Results
results = [
    ("utilization", utilization, utilization_limit),
    ("slvt_share", slvt_share, arguments.slvt_limit),
]
print(f"{'figure':<14} {'value':>8} {'limit':>8}")
for name, value, limit in results:
    print(f"{name:<14} {value:7.1f}% {limit:7g}%")
failed = 0
for name, value, limit in results:
    verdict = "PASS" if value <= limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {level} {name}: {value:.1f}%, at most {limit:g}%")
say(f"{level}, {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
