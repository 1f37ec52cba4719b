# Rail via check of the top's grid

import os
import sys
from collections import defaultdict

from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
stage = os.environ.get("RAIL_STAGE", "pdn")
limit = float(os.environ.get("RAIL_GAP_LIMIT", "12.0"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/{stage}.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Collect M2 rails and the via stacks that start on M2
rails = []
stacks = defaultdict(list)
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"rail_vias: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via.getBottomLayer().getName() == "M2":
                    y = (box.yMin() + box.yMax()) // 2
                    stacks[(name, y)].append((box.xMin() + box.xMax()) // 2)
            elif box.getTechLayer().getName() == "M2" and box.getWireShapeType() == "FOLLOWPIN":
                rails.append((name, (box.yMin() + box.yMax()) // 2, box.xMin(), box.xMax()))

if not rails:
    sys.exit("rail_vias: no M2 follow-pin rails")

# Find each rail's longest stretch without a via stack. Such a stretch is
# fed only along the rail's own 18 nm width.
worst = (0.0, None)
over = 0
for name, y, x0, x1 in rails:
    xs = sorted(x for x in stacks[(name, y)] if x0 <= x <= x1)
    points = [x0] + xs + [x1]
    gaps = [(b - a) / units for a, b in zip(points, points[1:])]
    if not xs:
        gap = (x1 - x0) / units
        where = f"{name} rail at y {y / units:.3f} um, x {x0 / units:.1f} to {x1 / units:.1f} um, no stack"
    else:
        index = max(range(len(gaps)), key=gaps.__getitem__)
        gap = gaps[index]
        where = f"{name} rail at y {y / units:.3f} um, x {points[index] / units:.1f} to {points[index + 1] / units:.1f} um"
    if gap > limit:
        over += 1
        if over <= 20:
            print(f"rail_vias: {where}: {gap:.1f} um without a via stack")
    if gap > worst[0]:
        worst = (gap, where)

print(f"rail_vias: {len(rails)} rail segments, {sum(len(v) for v in stacks.values())} stacks; longest stretch without one {worst[0]:.1f} um ({worst[1]})")
if over:
    sys.exit(f"rail_vias: FAIL, {over} rail segments have a stretch over {limit} um without a via stack")
print(f"rail_vias: PASS, every stretch within {limit} um")
