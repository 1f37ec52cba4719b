# Top floorplan

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
channel = float(os.environ["CHANNEL"])
margin = float(os.environ["MARGIN"])
strip = float(os.environ["STRIP"])
band = float(os.environ["BAND"])
aspect = float(os.environ["ASPECT"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/netlist.odb")
block = design.getBlock()
database_units = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * database_units))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def area_of(master):
    return master.getWidth() * master.getHeight() / database_units**2


# Tiles, found by their master and named by row and column
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "ciu_tile":
        continue
    match = re.search(r"r[\W_]*(\d+)[\W_]*c[\W_]*(\d+)", inst.getName())
    if not match:
        sys.exit(f"top_floorplan: no row and column in {inst.getName()}")
    tiles[(int(match.group(1)), int(match.group(2)))] = inst
if len(tiles) != 16:
    sys.exit(f"top_floorplan: {len(tiles)} tiles, expected 16")
tile_master = tiles[(0, 0)].getMaster()
tile_width = tile_master.getWidth() / database_units
tile_height = tile_master.getHeight() / database_units
print(f"top_floorplan: tile {tile_width:.3f} x {tile_height:.3f} um")

# SRAMs, paired into banks by their common address net
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
if len(srams) != 4:
    sys.exit(f"top_floorplan: {len(srams)} SRAMs, expected 4")
banks = {}
for sram in srams:
    address = sram.findITerm("addr_in[0]").getNet()
    banks.setdefault(address.getName() if address else sram.getName(), []).append(sram)
banks = sorted((sorted(pair, key=lambda inst: inst.getName()) for pair in banks.values()), key=lambda pair: pair[0].getName())
if [len(pair) for pair in banks] != [2, 2]:
    sys.exit("top_floorplan: the SRAMs do not form two banks of two")
sram_master = srams[0].getMaster()
sram_width = sram_master.getWidth() / database_units
sram_height = sram_master.getHeight() / database_units

# Placement grids: x on sites and M5 tracks, y on M4 tracks
x_grid = 0.432
y_grid = 0.048
row_height = 0.27

# Array above the strip and its routing band
column_x = [snap_up(margin + column * (tile_width + channel), x_grid) for column in range(4)]
row_y = [snap_up(margin + strip + band, y_grid)]
for row in range(1, 4):
    row_y.append(snap_up(row_y[-1] + tile_height + channel, y_grid))
die_width = snap_up(column_x[3] + tile_width + margin, x_grid)
die_height = snap_up(row_y[3] + tile_height + margin, row_height)
print(f"top_floorplan: die {die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.3f}")
if abs(die_width / die_height - aspect) > 0.02 * aspect:
    sys.exit(f"top_floorplan: die ratio misses {aspect}")
channel_widths = sorted({round(column_x[1] - column_x[0] - tile_width, 3), round(row_y[1] - row_y[0] - tile_height, 3)})
print(f"top_floorplan: channels {channel_widths} um")

# Die, rows and tracks
core = (margin, margin, die_width - margin, die_height - margin)
design.evalTclString(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} -core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site asap7sc7p5t")
design.evalTclString("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")
die = block.getDieArea()

# Place the tiles
for (row, column), inst in sorted(tiles.items()):
    inst.setOrient("R0")
    inst.setLocation(to_dbu(column_x[column]), to_dbu(row_y[row]))
    inst.setPlacementStatus("FIRM")

# SRAM row at the centre of the south edge. The two SRAMs of a bank face
# each other across one channel, so the west one is mirrored to turn its
# pins, on the west edge in R0, to the east. The channel holds the bank's
# drivers and about five hold buffers an input.
pin_channel = 10.368
bank_gap = 2.16
row_width = 4 * sram_width + 2 * pin_channel + bank_gap
sram_y = snap_up(block.getCoreArea().yMin() / database_units, y_grid)
x = snap_up(die_width / 2 - row_width / 2, x_grid)
for pair in banks:
    for inst, orientation in zip(pair, ("MY", "R0")):
        inst.setOrient(orientation)
        inst.setLocation(to_dbu(x), to_dbu(sram_y))
        inst.setPlacementStatus("FIRM")
        print(f"top_floorplan: {inst.getName()} at {x:.3f} {sram_y:.3f} {orientation}")
        x += sram_width + pin_channel
    x += bank_gap - pin_channel
sram_west = snap_up(die_width / 2 - row_width / 2, x_grid)
sram_east = sram_west + row_width


def soft_blockage(x_low, y_low, x_high, y_high):
    if x_high - x_low <= 0 or y_high - y_low <= 0:
        return
    blockage = odb.dbBlockage.create(block, to_dbu(x_low), to_dbu(y_low), to_dbu(x_high), to_dbu(y_high))
    blockage.setSoft()


# Size the strip's placeable part for the top's cells and SRAMs at 52%.
# Flops count as scan flops, and 25% more goes to port, repair, tree and
# hold buffers, because 10% left the placed strip well over its target.
scan_flop_area = 0.3645
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    cell_area += scan_flop_area if master.getName().startswith("DFF") else area_of(master)
sram_area = 4 * area_of(sram_master)
utilization = 0.52
placeable_area = (cell_area * 1.25 + sram_area) / utilization
strip_top = core[1] + snap_up(strip, row_height)
placeable_width = min(core[2] - core[0], max(row_width + 4.0, placeable_area / (strip_top - core[1])))
placeable_west = max(core[0], die_width / 2 - placeable_width / 2)
placeable_east = min(core[2], die_width / 2 + placeable_width / 2)
print(f"top_floorplan: {cell_area:.1f} um2 of cells with scan flops, {sram_area:.1f} um2 of SRAM")
print(f"top_floorplan: placeable strip {placeable_west:.3f} to {placeable_east:.3f} um, {placeable_area:.1f} um2")

# Only buffers go into the strip's ends, the routing band and the channels
soft_blockage(core[0], core[1], placeable_west, strip_top)
soft_blockage(placeable_east, core[1], core[2], strip_top)
soft_blockage(core[0], strip_top, core[2], row_y[0])
for row in range(3):
    soft_blockage(core[0], row_y[row] + tile_height, core[2], row_y[row + 1])
for column in range(3):
    soft_blockage(column_x[column] + tile_width, row_y[0], column_x[column + 1], row_y[3] + tile_height)
soft_blockage(column_x[3] + tile_width, row_y[0], core[2], core[3])
soft_blockage(core[0], row_y[3] + tile_height, core[2], core[3])

# Pins
vertical_layer = tech.getDB().getTech().findLayer("M5")
horizontal_layer = tech.getDB().getTech().findLayer("M4")
track_pitch = to_dbu(0.048)
track_offset = to_dbu(0.012)
pin_width = to_dbu(0.024)
pin_depth = to_dbu(0.240)


def bit_index(bterm):
    match = re.search(r"\[(\d+)\]$", bterm.getName())
    return int(match.group(1)) if match else 0


def bus(name):
    pattern = re.compile(rf"^{re.escape(name)}(\[\d+\])?$")
    bterms = sorted((bterm for bterm in block.getBTerms() if pattern.match(bterm.getName())), key=bit_index)
    if not bterms:
        sys.exit(f"top_floorplan: no port matches {name}")
    return bterms


def place_pin(bterm, layer, x_low, y_low, x_high, y_high):
    if bterm.getBPins():
        sys.exit(f"top_floorplan: {bterm.getName()} is placed twice")
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x_low, y_low, x_high, y_high)
    pin.setPlacementStatus("FIRM")


def south_pins(bterms, centre, tracks_per_pin):
    span = (len(bterms) - 1) * tracks_per_pin
    first = round((to_dbu(centre) - track_offset) / track_pitch) - span // 2
    for position, bterm in enumerate(bterms):
        x = track_offset + (first + position * tracks_per_pin) * track_pitch
        place_pin(bterm, vertical_layer, x - pin_width // 2, die.yMin(), x + pin_width // 2, die.yMin() + pin_depth)
    return (track_offset + first * track_pitch) / database_units, (track_offset + (first + span) * track_pitch) / database_units


def west_pins(bterms, y_low, tracks_per_pin):
    first = math.ceil((to_dbu(y_low) - track_offset) / track_pitch)
    for position, bterm in enumerate(bterms):
        y = track_offset + (first + position * tracks_per_pin) * track_pitch
        place_pin(bterm, horizontal_layer, die.xMin(), y - pin_width // 2, die.xMin() + pin_depth, y + pin_width // 2)
    return (track_offset + (first + (len(bterms) - 1) * tracks_per_pin) * track_pitch) / database_units


# South edge, west to east: ray, fill under the SRAMs, hit
ray = bus("ray_valid") + bus("ray_ready") + bus("ray_data")
fill = bus("fill_valid") + bus("fill_ready") + bus("fill_strand_start") + bus("fill_point")
hit = bus("hit_valid") + bus("hit_ready") + bus("hit_data")
tracks_per_pin = 4
group_gap = 4.0
fill_west, fill_east = south_pins(fill, die_width / 2, tracks_per_pin)
ray_width = (len(ray) - 1) * tracks_per_pin * 0.048
hit_width = (len(hit) - 1) * tracks_per_pin * 0.048
ray_west, ray_east = south_pins(ray, fill_west - group_gap - ray_width / 2, tracks_per_pin)
hit_west, hit_east = south_pins(hit, fill_east + group_gap + hit_width / 2, tracks_per_pin)
print(f"top_floorplan: south pins ray {ray_west:.1f}-{ray_east:.1f}, fill {fill_west:.1f}-{fill_east:.1f}, hit {hit_west:.1f}-{hit_east:.1f} um")

# West edge: clocks, resets, AHB-Lite and the top's own chains beside the strip
ahb = [bterm for name in ("hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hreadyout", "hresp", "hrdata") for bterm in bus(name)]
scan_in = bus("scan_in")
scan_out = bus("scan_out")
strip_pins = bus("clk") + bus("rst_n") + bus("hclk") + bus("hresetn") + ahb + bus("scan_en") + scan_in[0:4] + scan_out[0:4]
last_y = west_pins(strip_pins, core[1] + 1.0, 2)
if last_y > row_y[0]:
    sys.exit("top_floorplan: the west pins of the strip run past the strip")
print(f"top_floorplan: {len(strip_pins)} west pins beside the strip up to {last_y:.1f} um")

# Each tile row's chains beside that row
for row in range(4):
    chains = range(4 + 16 * row, 4 + 16 * (row + 1))
    row_pins = [scan_in[chain] for chain in chains] + [scan_out[chain] for chain in chains]
    west_pins(row_pins, row_y[row] + tile_height / 2 - len(row_pins) * 4 * 0.048 / 2, 4)
print("top_floorplan: tile chains beside their rows")

missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and not bterm.getBPins()]
if missing:
    sys.exit(f"top_floorplan: ports without a pin: {' '.join(missing[:10])}")

design.writeDb(f"{build_dir}/floorplan.odb")
print(f"top_floorplan: saved {build_dir}/floorplan.odb")
