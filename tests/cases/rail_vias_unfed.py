# Bad input for flow/rail_vias.py: the top's power grid with the via stacks
# of one follow-pin rail taken out east of the rail's middle, which leaves
# that half fed only along the rail. Written to OUT_DIR/rail_unfed.odb.

import os
import sys

from openroad import Design, Tech
import odb

build_dir = os.environ["BUILD_DIR"]
out_dir = os.environ["OUT_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/pdn.odb")
block = design.getBlock()

# The longest VSS rail segment on M2
rails = []
net = block.findNet("VSS")
for swire in net.getSWires():
    for box in swire.getWires():
        if not box.isVia() and box.getTechLayer().getName() == "M2" and box.getWireShapeType() == "FOLLOWPIN":
            rails.append((box.xMax() - box.xMin(), box.yMin(), box.yMax(), box.xMin(), box.xMax()))
if not rails:
    sys.exit("rail_vias_unfed: no VSS rail on M2")
_, y0, y1, x0, x1 = max(rails)
middle = (x0 + x1) // 2

removed = 0
for swire in net.getSWires():
    for box in list(swire.getWires()):
        if not box.isVia():
            continue
        via = box.getBlockVia() or box.getTechVia()
        y = (box.yMin() + box.yMax()) // 2
        x = (box.xMin() + box.xMax()) // 2
        if via.getBottomLayer().getName() == "M2" and y0 <= y <= y1 and x > middle:
            odb.dbSBox.destroy(box)
            removed += 1
if removed == 0:
    sys.exit("rail_vias_unfed: no via stack to take out")
print(f"rail_vias_unfed: {removed} via stacks taken out of the VSS rail at y {(y0 + y1) / 2 / block.getDbUnitsPerMicron():.3f} um")
os.makedirs(out_dir, exist_ok=True)
design.writeDb(f"{out_dir}/rail_unfed.odb")
