# Threshold-flavor swaps on the routed database

import os
import sys

from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/route.odb")
block = design.getBlock()
database = design.getDb()

# Swap each master in place and check that its nets keep their wires
swaps = 0
with open(f"{build_dir}/eco_swaps.txt") as handle:
    for line in handle:
        if not line.strip():
            continue
        name, master_name = line.split()
        inst = block.findInst(name)
        master = database.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco_apply: no instance {name} or master {master_name}")
        old = inst.getMaster().getName()
        if old.replace("_ASAP7_75t_SL", "_ASAP7_75t_L") != master_name.replace("_ASAP7_75t_SL", "_ASAP7_75t_L"):
            sys.exit(f"eco_apply: {name} from {old} to {master_name} is more than a flavor swap")
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
        if not inst.swapMaster(master):
            sys.exit(f"eco_apply: {name} could not take {master_name}")
        lost = [net.getName() for net in nets if net.getWire() is None]
        if lost:
            sys.exit(f"eco_apply: the swap of {name} lost the wires of {' '.join(lost)}")
        swaps += 1
        print(f"eco_apply: {name} {old} to {master_name}")

print(f"eco_apply: {swaps} swaps")
design.writeDb(f"{build_dir}/eco.odb")
print(f"eco_apply: saved {build_dir}/eco.odb")
