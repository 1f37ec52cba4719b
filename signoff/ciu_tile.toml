# Intersection tile: sign-off configuration

include = "signoff/ciu_tile.limits.toml"
design = "designs/ciu_tile.json"

# Every tool's time-out times 2: 83,000 cells and 16 chains of scan
patience = 2

# Flow outputs
[files]
synth = "build/ciu_tile/synth.v"
odb = "build/ciu_tile/final.odb"
gds = "build/ciu_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ciu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_tile_shift.sdc"]

# Chain hop inputs: arrive 45% into the period
[[timing.port]]
name = ["rst_n", "bcast_in_valid", "bcast_in_kind", "bcast_in_data", "hit_in_valid", "hit_in_data", "hit_out_ready"]
modes = ["func"]
input_pct = [0.0, 45.0]

# Chain hop outputs: the tile keeps 40% of the period
[[timing.port]]
name = ["bcast_out_valid", "bcast_out_kind", "bcast_out_data", "hit_out_valid", "hit_out_data", "hit_in_ready"]
modes = ["func"]
output_pct = [0.0, 60.0]

# Global stall: 500 ps through the top's channels
[[timing.port]]
name = "stall"
modes = ["func"]
input_ns = [0.0, 0.50]

# Scan ports in every mode: 40% of the period each way
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL ties scan_out low"
