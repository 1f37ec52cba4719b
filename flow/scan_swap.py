# Scan flop swap

import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/pdn.odb")
block = design.getBlock()
database = design.getDb()

# Synchronizer stages stay plain flops, because a chain through a first stage
# would carry a metastable value to the next flop. The reset synchronizer's
# flops have an asynchronous reset, which no scan flop has, so they are left
# out too. The top's scan retiming flops stay plain as well: they are stages
# of the tile chains, which shift through their D pins.
excluded = re.compile(r"(^|/)(u_\w*sync|u_scan_retime)/")
scan_masters = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan_swap: no scan_en net")

# Collect the flops to swap and those left plain
swaps = []
plain = []
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if not master_name.startswith("DFF"):
        continue
    if master_name in scan_masters and not excluded.search(inst.getName()):
        swaps.append(inst)
    else:
        plain.append(inst)
print(f"scan_swap: {len(swaps)} flops to swap, {len(plain)} stay plain")
for inst in plain:
    print(f"scan_swap: plain {inst.getName()} ({inst.getMaster().getName()})")

# Replace each flop by its scan twin under the same name, since the
# database cannot swap masters whose pins differ
for inst in swaps:
    name = inst.getName()
    scan_master = database.findMaster(scan_masters[inst.getMaster().getName()])
    connections = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            connections[iterm.getMTerm().getName()] = net
    location = inst.getLocation()
    orientation = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, scan_master, name)
    scan_flop.setOrient(orientation)
    scan_flop.setLocation(*location)
    scan_flop.setPlacementStatus(status)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)

    # Hold SI on the flop's own data net until the chains are stitched, so
    # that placement and the constraint checks see no floating pin
    scan_flop.findITerm("SI").connect(connections["D"])

# Supplies of the new flops
block.globalConnect(False, False)

design.writeDb(f"{build_dir}/scan_swap.odb")
print(f"scan_swap: saved {build_dir}/scan_swap.odb")
