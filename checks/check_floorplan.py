# Floorplan and scan target check

import argparse
import glob
import math
import re
import shlex
import sys

import odb
from openroad import Design, Tech

# Targets of the specification
UTILIZATION_PCT = {"ciu_tile": 58.0, "ciu_top": 52.0}
SCAN_FLOP_AREA_UM2 = 0.3645
# Buffers the floorplans allow for: tree and hold at the tile, and port and repair buffers too at the top
TREE_ALLOWANCE = {"ciu_tile": 0.15, "ciu_top": 0.25}
DIE_ASPECT = 1.25
MAX_CHANNEL_UM = 10.0
CHAINS_PER_LEVEL = 4
MAX_CHAIN_FLOPS = 2500
TILE_ROWS = 4
TILE_COLUMNS = 4
SRAM_MASTER = "fakeram_256x64"
SRAM_COUNT = 4
SRAM_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
TILE_ORIENTATIONS = {"R0", "MY"}
SIGNAL_TOP_LAYER = {"ciu_tile": "M6", "ciu_top": "M7"}
GRID_LAYERS = {"ciu_tile": {"M6"}, "ciu_top": {"M8", "M9"}}
GRID_TOP_LAYER = {"ciu_tile": "M6", "ciu_top": "M9"}

# Registers that the plan puts in the channels and the band: the scan
# retiming flops and the column registers of the stall and the reset
KEEPOUT_REGISTERS = ("u_scan_retime/", "u_stall_column_", "u_reset_column_")

# Slack for rounding outlines to rows and tracks
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.02

parser = argparse.ArgumentParser(description="Hold a placed level and the flow's settings to the floorplan and scan targets.")
parser.add_argument("--level", required=True, choices=["ciu_tile", "ciu_top"])
parser.add_argument("--database", required=True)
parser.add_argument("--makefile", default="Makefile")
parser.add_argument("--flow", default="flow")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--floorplan-only", action="store_true", help="judge macros and pins of an unplaced floorplan")
arguments = parser.parse_args()
level = arguments.level

# Open items of this script, keyed floorplan/LEVEL/CHECK
pending = set()
try:
    with open(arguments.pending) as handle:
        for line in handle:
            key = line.split("#", 1)[0].split(None, 1)[0] if line.split("#", 1)[0].strip() else ""
            if key.startswith(f"floorplan/{level}/"):
                pending.add(key[len(f"floorplan/{level}/"):])
except FileNotFoundError:
    pass

passed = 0
failed = 0
opened = set()


# Print one result and count it
def result(name, good, text):
    global passed, failed
    if good:
        passed += 1
        print(f"check_floorplan: pass {name}: {text}")
    elif name in pending:
        opened.add(name)
        print(f"check_floorplan: open {name}: {text}")
    else:
        failed += 1
        print(f"check_floorplan: FAIL {name}: {text}")


def finish():
    stale = pending - opened
    for name in sorted(stale):
        print(f"check_floorplan: FAIL pending/{name}: listed as open, but nothing fails under it")
    total_failed = failed + len(stale)
    print(f"{passed} passed, {total_failed} failed, {len(opened)} open")
    sys.exit(1 if total_failed else 0)


# Settings

# Read make assignments; the first one of a name wins
def read_make(path):
    settings = {}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?|:|::)?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = assignment.match(line.split("#", 1)[0])
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2)
    return settings


# Find one value assigned in the flow's scripts, in Tcl or Python
def script_value(path, name):
    try:
        text = open(path).read()
    except OSError:
        return None
    match = re.search(rf"^\s*(?:set\s+{name}\s+|{name}\s*=\s*)([0-9.]+)\s*$", text, re.MULTILINE)
    return float(match.group(1)) if match else None


print(f"check_floorplan: {level} settings from {arguments.makefile} and {arguments.flow}/")
try:
    make = read_make(arguments.makefile)
except OSError as error:
    result("settings/read", False, f"cannot read {arguments.makefile}: {error}")
    make = {}


def make_number(name):
    try:
        return float(make[name])
    except (KeyError, ValueError):
        result(f"settings/{name.lower()}", False, f"{arguments.makefile} sets no number {name}")
        return None


# Check the utilization that the outline is sized for
floorplan_script = f"{arguments.flow}/floorplan.tcl" if level == "ciu_tile" else f"{arguments.flow}/top_floorplan.py"
utilization_setting = script_value(floorplan_script, "utilization")
if utilization_setting is None:
    result("settings/utilization", False, f"{floorplan_script} names no utilization")
else:
    result("settings/utilization", abs(100.0 * utilization_setting - UTILIZATION_PCT[level]) < 0.01,
           f"{100.0 * utilization_setting:.1f}% in {floorplan_script}, target {UTILIZATION_PCT[level]:.0f}%")

# Check the signal routing layers that the flow sets
layer_settings = []
for path in sorted(glob.glob(f"{arguments.flow}/*.tcl")):
    for match in re.finditer(r"set_routing_layers\s+.*-signal\s+(\S+)-(\S+)", open(path).read()):
        layer_settings.append((path, match.group(2)))
tops = sorted({top for path, top in layer_settings})
result("settings/routing_layers", SIGNAL_TOP_LAYER[level] in tops,
       f"set_routing_layers in {arguments.flow}/ end signals at {' '.join(tops) or 'no layer'}, the plan at {SIGNAL_TOP_LAYER[level]}")

# Check the array settings
channel = make_number("CHANNEL")
if channel is not None:
    result("settings/channel", 0.0 < channel <= MAX_CHANNEL_UM, f"CHANNEL {channel} um, at most {MAX_CHANNEL_UM} um")
aspect = make_number("ASPECT")
if aspect is not None:
    result("settings/aspect", abs(aspect - DIE_ASPECT) < 1e-6, f"ASPECT {aspect}, the plan has {DIE_ASPECT}")
band = make_number("BAND")
orientations = set(shlex.split(make.get("MACRO_ORIENTATIONS", "")))
result("settings/orientations", bool(orientations) and orientations <= SRAM_ORIENTATIONS,
       f"MACRO_ORIENTATIONS {' '.join(sorted(orientations)) or 'unset'}, allowed {' '.join(sorted(SRAM_ORIENTATIONS))}")

# Database

tech = Tech()
design = Design(tech)
try:
    design.readDb(arguments.database)
except Exception as error:
    result("database", False, f"cannot read {arguments.database}: {error}")
    finish()
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = {layer.getName(): layer.getRoutingLevel() for layer in tech.getDB().getTech().getLayers() if layer.getRoutingLevel() > 0}
print(f"check_floorplan: {arguments.database}, die {die.dx() / units:.2f} x {die.dy() / units:.2f} um")


def microns(value):
    return value / units


def area_um2(rectangle):
    return rectangle.dx() * rectangle.dy() / (units * units)


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_buffer(master):
    return master.getName().startswith(("BUF", "INV", "HB"))


def is_physical(master):
    return master.getName().startswith(("TAP", "FILLER", "DECAP"))


def rectangle(instance):
    box = instance.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin() and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax()


def overlaps(first, second):
    return first.xMin() < second.xMax() and second.xMin() < first.xMax() and first.yMin() < second.yMax() and second.yMin() < first.yMax()


def overlap_um2(first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return max(width, 0) * max(height, 0) / (units * units)


instances = list(block.getInsts())
macros = [instance for instance in instances if instance.getMaster().isBlock()]
cells = [instance for instance in instances if not instance.getMaster().isBlock()]

# Check that every cell is placed
if arguments.floorplan_only:
    print("check_floorplan: floorplan only, so cell placement, keep-outs and placed utilization are not judged")
else:
    unplaced = [instance.getName() for instance in instances if not instance.isPlaced()]
    result("placed", not unplaced, f"{len(unplaced)} of {len(instances)} instances unplaced {' '.join(unplaced[:5])}")

# Check supply connections
unconnected = []
for instance in instances:
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            unconnected.append(f"{instance.getName()}/{iterm.getMTerm().getName()}")
result("supplies", not unconnected, f"{len(unconnected)} unconnected supply pins {' '.join(unconnected[:5])}")


# Pins

# Return the edge that a port's pin lies on, and its shape
def pin_edge(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            return "inside", box
    return "none", None


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"]
edges = {bterm.getName(): pin_edge(bterm) for bterm in ports}


# Check that every port of a group lies on its edge
def check_side(name, pattern, side):
    members = [port for port in edges if re.fullmatch(pattern, base_name(port))]
    wrong = [member for member in members if edges[member][0] != side]
    result(f"pins/{name}", bool(members) and not wrong,
           f"{len(members)} ports on the {side} edge, {len(wrong)} elsewhere {' '.join(wrong[:5])}")


# Check signal pin layers
high_pins = [port for port, (edge, box) in edges.items()
             if box is not None and layers.get(box.getTechLayer().getName(), 0) > layers[SIGNAL_TOP_LAYER[level]]]
result("layers/signal_pins", not high_pins, f"{len(high_pins)} signal pins above {SIGNAL_TOP_LAYER[level]} {' '.join(high_pins[:5])}")

# Check the supply grid's layers and pins
grid_layers = set()
supply_pin_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and not box.isVia():
                grid_layers.add(box.getTechLayer().getName())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                supply_pin_layers.add(box.getTechLayer().getName())
too_high = [name for name in grid_layers if layers.get(name, 0) > layers[GRID_TOP_LAYER[level]]]
result("layers/grid", GRID_LAYERS[level] <= grid_layers and not too_high,
       f"grid on {' '.join(sorted(grid_layers, key=layers.get)) or 'no layer'}, needs {' '.join(sorted(GRID_LAYERS[level]))} and nothing above {GRID_TOP_LAYER[level]}")
if level == "ciu_tile":
    result("layers/supply_pins", supply_pin_layers == {"M6"},
           f"supply pins on {' '.join(sorted(supply_pin_layers, key=layers.get)) or 'no layer'}, the plan has M6 alone")


# Scan chains

def output_net(instance):
    for iterm in instance.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# Follow one chain from its scan input to the next SI pin or the output port,
# through buffers and lockup latches that repair may have put on the way
def next_in_chain(net, output_name):
    frontier = [net]
    seen = set()
    while frontier:
        following = []
        for current in frontier:
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            if any(other.getName() == output_name for other in current.getBTerms()):
                return "port", None
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster()
                if iterm.isOutputSignal() or master.isBlock():
                    continue
                if master.getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
                    return "flop", iterm.getInst()
                if is_buffer(master) or master.getName().startswith("DLL"):
                    following.append(output_net(iterm.getInst()))
        frontier = [net for net in following if net is not None]
    return None, None


def chain_length(input_name, output_name):
    bterm = block.findBTerm(input_name)
    net = bterm.getNet() if bterm else None
    flops = 0
    visited = set()
    while net is not None and net.getId() not in visited:
        visited.add(net.getId())
        kind, flop = next_in_chain(net, output_name)
        if kind == "port":
            return flops
        if kind is None:
            return None
        flops += 1
        net = output_net(flop)
    return None


def drives_scan_input(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet() if bterm else None
    return net is not None and any(iterm.getMTerm().getName() == "SI" for iterm in net.getITerms())


own_flops = [instance for instance in cells if is_flop(instance.getMaster())]
own_chains = [f"scan_in[{chain}]" for chain in range(CHAINS_PER_LEVEL)]
present = [name for name in own_chains if name in edges]
if any(drives_scan_input(name) for name in present):
    for name in present:
        length = chain_length(name, name.replace("scan_in", "scan_out"))
        result(f"chains/{name}", length is not None and length <= MAX_CHAIN_FLOPS,
               f"{'a broken chain' if length is None else length} flops, at most {MAX_CHAIN_FLOPS}")
else:
    longest = math.ceil(len(own_flops) / CHAINS_PER_LEVEL)
    result("chains/planned", len(present) == CHAINS_PER_LEVEL and longest <= MAX_CHAIN_FLOPS,
           f"{len(own_flops)} own flops over {len(present)} chains, {longest} a chain (chains not stitched yet), at most {MAX_CHAIN_FLOPS}")
if level == "ciu_top":
    tile_chains = sorted((port for port in edges if base_name(port) == "scan_in" and bit(port) >= CHAINS_PER_LEVEL), key=bit)
    result("chains/tiles", len(tile_chains) == CHAINS_PER_LEVEL * TILE_ROWS * TILE_COLUMNS,
           f"{len(tile_chains)} tile chains at the top's ports, four for each of {TILE_ROWS * TILE_COLUMNS} tiles")


# Utilization

def cell_area(group, scan_flops):
    total = 0.0
    for instance in group:
        master = instance.getMaster()
        if is_physical(master):
            continue
        area = master.getWidth() * master.getHeight() / (units * units)
        if scan_flops and is_flop(master):
            area = max(area, SCAN_FLOP_AREA_UM2)
        total += area
    return total


# Judge the outline's sizing at the floorplan, and the placed cells after placement.
# Placement adds repair buffers, which the allowance for the tree already covers.
def check_utilization(group, extra_area, placeable):
    target = UTILIZATION_PCT[level]
    if arguments.floorplan_only:
        planned = 100.0 * (cell_area(group, True) * (1.0 + TREE_ALLOWANCE[level]) + extra_area) / placeable
        result("utilization/planned", abs(planned - target) <= UTILIZATION_TOLERANCE_PCT,
               f"{planned:.1f}% of {placeable:.0f} um2 with scan flops and {TREE_ALLOWANCE[level]:.0%} for buffers, target {target:.0f}%")
    else:
        placed = 100.0 * (cell_area(group, False) + extra_area) / placeable
        result("utilization/placed", placed <= target + UTILIZATION_TOLERANCE_PCT,
               f"{placed:.1f}% of {placeable:.0f} um2 as placed, at most {target:.0f}%")


if level == "ciu_tile":
    check_side("broadcast_in", r"bcast_in_\w+", "south")
    check_side("broadcast_out", r"bcast_out_\w+", "north")
    check_side("hit_in", r"hit_in_\w+", "north")
    check_side("hit_out", r"hit_out_\w+", "south")
    check_side("control", r"clk|rst_n|stall", "south")
    check_side("scan", r"scan_\w+", "west")

    # Check that each north pin sits on the track of its south partner
    misaligned = []
    for port, (edge, box) in edges.items():
        partner = None
        if port.startswith("bcast_out_"):
            partner = port.replace("bcast_out_", "bcast_in_")
        if port.startswith("hit_in_"):
            partner = port.replace("hit_in_", "hit_out_")
        if partner is None:
            continue
        partner_box = edges.get(partner, ("none", None))[1]
        if box is None or partner_box is None or box.xMin() + box.xMax() != partner_box.xMin() + partner_box.xMax():
            misaligned.append(port)
    result("pins/partners", not misaligned, f"{len(misaligned)} north pins off their partner's track {' '.join(misaligned[:5])}")

    result("macros", not macros, f"{len(macros)} macros inside the tile")
    check_utilization(cells, 0.0, area_um2(core))

else:
    check_side("control", r"clk|rst_n|hclk|hresetn", "west")
    check_side("ahb", r"h(sel|addr|trans|write|size|burst|prot|mastlock|wdata|ready|readyout|resp|rdata)", "west")
    check_side("scan", r"scan_\w+", "west")
    check_side("ray", r"ray_\w+", "south")
    check_side("fill", r"fill_\w+", "south")
    check_side("hit", r"hit_\w+", "south")

    # Check the south order: ray, fill, hit from west to east
    spans = {}
    for group in ("ray", "fill", "hit"):
        xs = [box.xMin() for port, (edge, box) in edges.items() if port.startswith(group + "_") and box is not None]
        spans[group] = (min(xs), max(xs)) if xs else None
    ordered = all(spans.values()) and spans["ray"][1] < spans["fill"][0] and spans["fill"][1] < spans["hit"][0]
    result("pins/order", ordered, "south edge " + ", ".join(
        f"{group} {microns(span[0]):.1f} to {microns(span[1]):.1f} um" if span else f"{group} missing" for group, span in spans.items()))

    # Check the die's aspect
    die_aspect = die.dx() / die.dy()
    result("die/aspect", abs(die_aspect - DIE_ASPECT) <= ASPECT_TOLERANCE * DIE_ASPECT, f"{die_aspect:.3f}, the plan has {DIE_ASPECT}")

    # Check every macro for legality
    tiles = [instance for instance in macros if instance.getMaster().getName() == "ciu_tile"]
    srams = [instance for instance in macros if instance.getMaster().getName() == SRAM_MASTER]
    others = [instance.getName() for instance in macros if instance not in tiles and instance not in srams]
    result("macros/kinds", len(tiles) == TILE_ROWS * TILE_COLUMNS and len(srams) == SRAM_COUNT and not others,
           f"{len(tiles)} tiles, {len(srams)} SRAMs, other macros {' '.join(others) or 'none'}")
    turned = [f"{instance.getName()} {instance.getOrient()}" for instance in srams if instance.getOrient() not in SRAM_ORIENTATIONS]
    turned += [f"{instance.getName()} {instance.getOrient()}" for instance in tiles if instance.getOrient() not in TILE_ORIENTATIONS]
    result("macros/orientation", not turned, f"{len(turned)} macros in a forbidden orientation {' '.join(turned[:5])}")
    loose = [instance.getName() for instance in macros if not instance.isFixed()]
    result("macros/fixed", not loose, f"{len(loose)} macros not fixed {' '.join(loose[:5])}")
    outside = [instance.getName() for instance in macros if not contains(core, rectangle(instance))]
    result("macros/inside", not outside, f"{len(outside)} macros outside the core {' '.join(outside[:5])}")
    overlapping = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(rectangle(first), rectangle(second)):
                overlapping.append(f"{first.getName()} {second.getName()}")
    result("macros/overlap", not overlapping, f"{len(overlapping)} overlapping pairs {', '.join(overlapping[:3])}")

    # Check the tile array and its channels
    columns = sorted({instance.getBBox().xMin() for instance in tiles})
    rows = sorted({instance.getBBox().yMin() for instance in tiles})
    result("array", len(columns) == TILE_COLUMNS and len(rows) == TILE_ROWS, f"{len(columns)} columns and {len(rows)} rows of tiles")
    tile_width = max((instance.getBBox().getDX() for instance in tiles), default=0)
    tile_height = max((instance.getBBox().getDY() for instance in tiles), default=0)
    gaps = [columns[index + 1] - columns[index] - tile_width for index in range(len(columns) - 1)]
    gaps += [rows[index + 1] - rows[index] - tile_height for index in range(len(rows) - 1)]
    result("channels", bool(gaps) and min(gaps) >= 0 and max(gaps) <= MAX_CHANNEL_UM * units,
           f"channels {microns(min(gaps, default=0)):.2f} to {microns(max(gaps, default=0)):.2f} um, at most {MAX_CHANNEL_UM} um")

    # Check that the SRAMs sit in the strip below row 0
    row_zero = min(rows, default=core.yMax())
    band_bottom = row_zero - int(round((band or 0.0) * units))
    high_srams = [instance.getName() for instance in srams if instance.getBBox().yMax() > band_bottom]
    result("macros/strip", not high_srams, f"{len(high_srams)} SRAMs above the strip {' '.join(high_srams)}")

    # Check keep-outs: only buffers in blockages, channels and the routing band
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    blockages = [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in blockages]
    array = odb.Rect(min(columns, default=0), row_zero, max(columns, default=0) + tile_width, max(rows, default=0) + tile_height)
    band_area = odb.Rect(core.xMin(), band_bottom, core.xMax(), row_zero)
    covered = band is not None and any(contains(box, band_area) for box in blockages)
    result("keepouts/band", covered, f"a blockage covers the {band} um routing band under row 0")
    if not arguments.floorplan_only:
        intruders = []
        for instance in cells:
            master = instance.getMaster()
            if is_buffer(master) or is_physical(master) or instance.getName().startswith(KEEPOUT_REGISTERS):
                continue
            box = rectangle(instance)
            if overlaps(array, box) or overlaps(band_area, box) or any(overlaps(blockage, box) for blockage in blockages):
                intruders.append(instance.getName())
        result("keepouts/cells", not intruders,
               f"{len(intruders)} logic cells in the array, the routing band or a blockage {' '.join(intruders[:5])}")

    # Check the strip's utilization: the strip less its blockages holds the top's cells and SRAMs
    strip = odb.Rect(core.xMin(), core.yMin(), core.xMax(), band_bottom)
    placeable = area_um2(strip)
    for box in blockages:
        placeable -= overlap_um2(box, strip)
    sram_area = sum(area_um2(rectangle(instance)) for instance in srams)
    check_utilization(cells, sram_area, placeable)

finish()
