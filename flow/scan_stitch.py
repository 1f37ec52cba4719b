# Scan chain stitching

import json
import os
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/global_place.odb")
block = design.getBlock()
database_units = block.getDbUnitsPerMicron()

# Chains by clock: the top shifts its AHB-Lite registers on hclk in chain 3
chains_by_clock = {
    "ciu_tile": {"clk": [0, 1, 2, 3]},
    "ciu_top": {"clk": [0, 1, 2], "hclk": [3]},
}[level]
longest_chain = 2500
column_width = 5.0 * database_units


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    # Follow the clock pin back through gates and buffers to a port, and
    # note the first clock gate on the way
    net = inst.findITerm("CLK").getNet()
    gate = ""
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName(), gate
        driver = driver_of(net)
        if driver is None:
            break
        master_name = driver.getInst().getMaster().getName()
        if master_name.startswith("ICG"):
            gate = gate or driver.getInst().getName()
            net = driver.getInst().findITerm("CLK").getNet()
        elif master_name.startswith(("BUF", "INV")):
            net = driver.getInst().findITerm("A").getNet()
        else:
            break
    sys.exit(f"scan_stitch: no clock port found for {inst.getName()}")


def snake(flops):
    # East along the lower half in columns of alternating direction, then
    # west along the upper half, so that both ends lie near the west edge
    by_height = sorted(flops, key=lambda flop: (flop[2], flop[1]))
    middle = len(by_height) // 2
    lower = by_height[:middle]
    upper = by_height[middle:]

    def column_key(flop, westward):
        column = int(flop[1] // column_width)
        upward = column % 2 == 0
        return (-column if westward else column, flop[2] if upward else -flop[2])

    return sorted(lower, key=lambda flop: column_key(flop, False)) + sorted(upper, key=lambda flop: column_key(flop, True))


def by_gate(flops):
    # Keep the flops of one clock gate together, so that neighbours in a
    # chain share a branch of the tree and need no hold buffers between
    # them. Branches follow each other from west to east.
    branches = {}
    for flop in flops:
        branches.setdefault(flop[3], []).append(flop)
    order = sorted(branches.values(), key=lambda branch: sum(flop[1] for flop in branch) / len(branch))
    return [flop for branch in order for flop in snake(branch)]


# Scan flops by the clock port they shift on
groups = {clock: [] for clock in chains_by_clock}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock, gate = clock_root(inst)
    if clock not in groups:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked by {clock}, which has no chain")
    x, y = inst.getLocation()
    groups[clock].append((inst, x, y, gate))

# Split each clock's flops into bands of equal count, one chain a band
chains = {}
for clock, flops in groups.items():
    indexes = chains_by_clock[clock]
    flops.sort(key=lambda flop: (flop[2], flop[1]))
    for position, chain in enumerate(indexes):
        first = position * len(flops) // len(indexes)
        last = (position + 1) * len(flops) // len(indexes)
        chains[chain] = (clock, by_gate(flops[first:last]))
        print(f"scan_stitch: chain {chain} on {clock}: {last - first} flops")
        if last - first > longest_chain:
            sys.exit(f"scan_stitch: chain {chain} has {last - first} flops, more than {longest_chain}")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"scan_stitch: no net on port {name}")
    return bterm.getNet()


def remove_if_unloaded(net):
    # Drop a tie cell and its net once nothing reads them
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or list(net.getBTerms()):
        return
    driver = driver_of(net)
    if driver is not None:
        odb.dbInst.destroy(driver.getInst())
    odb.dbNet.destroy(net)


# Connect each chain from its scan_in port through its flops. The port
# buffer that held scan_out low takes the last flop instead.
records = []
for chain in sorted(chains):
    clock, flops = chains[chain]
    previous = port_net(f"scan_in[{chain}]")
    names = []
    for inst, x, y, gate in flops:
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(previous)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            net = odb.dbNet.create(block, f"scan_chain{chain}_{len(names)}")
            output.connect(net)
        previous = output.getNet()
        names.append(inst.getName())
    out_net = port_net(f"scan_out[{chain}]")
    out_driver = driver_of(out_net)
    if out_driver is None or not out_driver.getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"scan_stitch: scan_out[{chain}] is not driven by a buffer")
    port_buffer = out_driver.getInst().findITerm("A")
    constant_net = port_buffer.getNet()
    port_buffer.connect(previous)
    if constant_net is not None:
        remove_if_unloaded(constant_net)
    records.append({
        "chain": chain,
        "clock": clock,
        "scan_in": f"scan_in[{chain}]",
        "scan_out": f"scan_out[{chain}]",
        "length": len(names),
        "flops": names,
    })

# Every scan flop must now be on a chain
stitched = {name for record in records for name in record["flops"]}
unstitched = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in stitched]
if unstitched:
    sys.exit(f"scan_stitch: {len(unstitched)} scan flops on no chain, first {unstitched[0]}")

# Chain list for the shift simulation and the floorplan check
with open(f"{build_dir}/scan_chains.json", "w") as handle:
    json.dump({"level": level, "chains": records}, handle, indent=1)
print(f"scan_stitch: wrote {build_dir}/scan_chains.json")

design.evalTclString(f"write_verilog {build_dir}/scan.v")
design.writeDb(f"{build_dir}/scan_stitch.odb")
print(f"scan_stitch: saved {build_dir}/scan_stitch.odb")
