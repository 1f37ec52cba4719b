# Placed top as boxes for the picture

import json
import os

from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/place.odb")
block = design.getBlock()


def box_of(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


# Sort instances by kind
boxes = {"die": [box_of(block.getDieArea())], "tile": [], "sram": [], "cell": [], "blockage": [], "pin": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == "ciu_tile":
        boxes["tile"].append(box_of(inst.getBBox()))
    elif master.isBlock():
        boxes["sram"].append(box_of(inst.getBBox()))
    elif not master.getName().startswith("TAPCELL"):
        boxes["cell"].append(box_of(inst.getBBox()))
for blockage in block.getBlockages():
    boxes["blockage"].append(box_of(blockage.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    for pin in bterm.getBPins():
        boxes["pin"].append(box_of(pin.getBBox()))

with open(f"{build_dir}/picture.json", "w") as handle:
    json.dump({"database_units": block.getDbUnitsPerMicron(), "boxes": boxes}, handle)
print(f"picture_boxes: {len(boxes['cell'])} cells, {len(boxes['tile'])} tiles, {len(boxes['sram'])} SRAMs")
