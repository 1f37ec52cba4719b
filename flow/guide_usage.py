# Routing demand from global-route guides

import collections
import sys

from openroad import Design, Tech

# Arguments: database, bin size and strip top in um
database = sys.argv[1] if len(sys.argv) > 1 else "build/ciu_top/global_route.odb"
bin_size = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
strip_top = float(sys.argv[3]) if len(sys.argv) > 3 else 50.0

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Pitch and direction of each routing layer
layers = {}
for layer in block.getDataBase().getTech().getLayers():
    if layer.getRoutingLevel() > 0:
        layers[layer.getName()] = (layer.getPitch() / units, layer.getDirection())

# Sum guide length along each layer's direction, in tracks per bin
usage = collections.defaultdict(float)
guides = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    for guide in net.getGuides():
        box = guide.getBox()
        name = guide.getLayer().getName()
        x_low, y_low = box.xMin() / units, box.yMin() / units
        x_high, y_high = box.xMax() / units, box.yMax() / units
        horizontal = layers[name][1] == "HORIZONTAL"
        for column in range(int(x_low // bin_size), int((x_high - 1e-6) // bin_size) + 1):
            for row in range(int(y_low // bin_size), int((y_high - 1e-6) // bin_size) + 1):
                inside_x = min(x_high, (column + 1) * bin_size) - max(x_low, column * bin_size)
                inside_y = min(y_high, (row + 1) * bin_size) - max(y_low, row * bin_size)
                usage[(name, column, row)] += (inside_x if horizontal else inside_y) / bin_size
        guides += 1
if guides == 0:
    sys.exit(f"guide_usage: {database} holds no routing guides")

# Count signal pins and cell area per bin
pins = collections.Counter()
cell_area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / units // bin_size), int((box.yMin() + box.yMax()) / 2 / units // bin_size))
    pins[key] += sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial())
    cell_area[key] += master.getWidth() * master.getHeight() / units / units

# Share of each bin's tracks. Supply straps, blockages and cell pins are
# not taken off the capacity, so the share reads low where they are dense.
bins = []
for (name, column, row), tracks in usage.items():
    capacity = bin_size / layers[name][0]
    bins.append((tracks / capacity, name, column * bin_size, row * bin_size, tracks, capacity))
bins.sort(reverse=True)
print(f"guide_usage: {guides} guides in {database}, bins of {bin_size:g} um")
for share, name, x, y, tracks, capacity in bins[:20]:
    key = (int(x // bin_size), int(y // bin_size))
    print(f"guide_usage: {name} bin at x {x:.0f} y {y:.0f} um: {tracks:.0f} of {capacity:.0f} tracks ({share:.0%}), "
          f"{pins[key]} pins, cells over {cell_area[key] / bin_size / bin_size:.0%}")

# Count the bins over 90% on each layer, and those in the strip
for name in sorted(layers):
    shares = [item for item in bins if item[1] == name]
    if not shares:
        continue
    full = [item for item in shares if item[0] > 0.9]
    in_strip = sum(1 for item in full if item[3] < strip_top)
    print(f"guide_usage: {name}: {len(full)} bins over 90%, {in_strip} of them below {strip_top:g} um, fullest {shares[0][0]:.0%}")
