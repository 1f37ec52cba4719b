# Tile pin placement

import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/floorplan.odb")
block = design.getBlock()
database_units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def to_dbu(value):
    return int(round(value * database_units))


def bit_index(bterm):
    match = re.search(r"\[(\d+)\]$", bterm.getName())
    return int(match.group(1)) if match else 0


def bus(name):
    pattern = re.compile(rf"^{re.escape(name)}(\[\d+\])?$")
    bterms = [bterm for bterm in block.getBTerms() if pattern.match(bterm.getName())]
    if not bterms:
        sys.exit(f"tile_pins: no port matches {name}")
    return sorted(bterms, key=bit_index)


def place(bterm, layer, x_low, y_low, x_high, y_high):
    if bterm.getBPins():
        sys.exit(f"tile_pins: {bterm.getName()} is placed twice")
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x_low, y_low, x_high, y_high)
    pin.setPlacementStatus("FIRM")


# Vertical pins sit on M5 tracks, horizontal ones on M4 tracks
vertical_layer = tech.getDB().getTech().findLayer("M5")
horizontal_layer = tech.getDB().getTech().findLayer("M4")
vertical_pitch = to_dbu(0.048)
vertical_offset = to_dbu(0.012)
horizontal_pitch = to_dbu(0.048)
horizontal_offset = to_dbu(0.012)
pin_width = to_dbu(0.024)
pin_depth = to_dbu(0.240)
corner_keepout = to_dbu(2.0)

# South edge, west to east: broadcast, clock and reset, hit
broadcast_in = bus("bcast_in_valid") + bus("bcast_in_kind") + bus("bcast_in_data")
broadcast_out = bus("bcast_out_valid") + bus("bcast_out_kind") + bus("bcast_out_data")
control = bus("clk") + bus("rst_n") + bus("stall")
hit_out = bus("hit_out_valid") + bus("hit_out_data") + bus("hit_out_ready")
hit_in = bus("hit_in_valid") + bus("hit_in_data") + bus("hit_in_ready")
south = broadcast_in + control + hit_out

# Spread the south pins evenly over whole tracks
first_track = (die.xMin() + corner_keepout - vertical_offset + vertical_pitch - 1) // vertical_pitch
last_track = (die.xMax() - corner_keepout - vertical_offset) // vertical_pitch
tracks_per_pin = (last_track - first_track) // (len(south) - 1)
if tracks_per_pin < 2:
    sys.exit(f"tile_pins: {len(south)} pins do not fit on the south edge")
used = tracks_per_pin * (len(south) - 1)
start_track = first_track + (last_track - first_track - used) // 2
print(f"tile_pins: {len(south)} south pins, one every {tracks_per_pin} M5 tracks")


def track_x(position):
    return vertical_offset + (start_track + position * tracks_per_pin) * vertical_pitch


def place_vertical(bterm, x, north):
    y_low = die.yMax() - pin_depth if north else die.yMin()
    place(bterm, vertical_layer, x - pin_width // 2, y_low, x + pin_width // 2, y_low + pin_depth)


for position, bterm in enumerate(south):
    place_vertical(bterm, track_x(position), north=False)

# North pins exactly above their south partners
partners = list(zip(broadcast_in, broadcast_out)) + list(zip(hit_out, hit_in))
for south_bterm, north_bterm in partners:
    x = track_x(south.index(south_bterm))
    place_vertical(north_bterm, x, north=True)
print(f"tile_pins: {len(partners)} north pins above their partners")

# Scan on the west edge, centred
scan = bus("scan_en") + bus("scan_in") + bus("scan_out")
tracks_per_scan_pin = 20
middle_track = ((die.yMin() + die.yMax()) // 2 - horizontal_offset) // horizontal_pitch
first_scan_track = middle_track - tracks_per_scan_pin * (len(scan) // 2)
for position, bterm in enumerate(scan):
    y = horizontal_offset + (first_scan_track + position * tracks_per_scan_pin) * horizontal_pitch
    place(bterm, horizontal_layer, die.xMin(), y - pin_width // 2, die.xMin() + pin_depth, y + pin_width // 2)
print(f"tile_pins: {len(scan)} scan pins on the west edge")

# Every signal port must now have a pin
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and not bterm.getBPins()]
if missing:
    sys.exit(f"tile_pins: ports without a pin: {' '.join(missing[:10])}")

design.writeDb(f"{build_dir}/pins.odb")
print(f"tile_pins: saved {build_dir}/pins.odb")
