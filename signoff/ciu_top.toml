# Intersection unit top: sign-off configuration

include = "signoff/ciu_top.limits.toml"
design = "design.json"

# Every tool's time-out times 4: the 16 tiles are read flat, about 460,000 cells
patience = 4

# Flow outputs
[files]
synth = "build/ciu_top/synth.v"
odb = "build/ciu_top/final.odb"
gds = "build/ciu_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ciu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_top_shift.sdc"]

# Hardened tile, placed 16 times
[[macro]]
name = "ciu_tile"
lef = "build/ciu_tile/ciu_tile.lef"
gds = "build/ciu_tile/final.gds"
lib = { slow = "build/ciu_tile/ciu_tile_SS.lib", typical = "build/ciu_tile/ciu_tile_TT.lib", fast = "build/ciu_tile/ciu_tile_FF.lib" }

# Segment buffer SRAM, with the project's own model in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; in the RTL the top's scan_out[3:0] are tied low and scan_out[67:4] pass on the tiles' scan_out, which the tile ties low, through the retiming flops"

# Configuration words, held from request to acknowledge. Synthesis names
# each bit's flop after the register with underscores for the brackets
# (config_hold_3_), hence the wildcard.
[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_hold_*"]
reason = "held stable while the request is high; clk takes them on the synchronized request"

# Counter select into clk and snapshot back into hclk
[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.select_hold_*", "u_counter_cdc.snapshot_*"]
reason = "held through the four-phase snapshot handshake; taken on the synchronized request in clk and the synchronized acknowledge in hclk"

# Four-phase request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_counter_cdc.request", "u_counter_cdc.acknowledge"]
reason = "each level passes a two-flop ciu_sync in the other clock"

# Compute-reset flag and status bits into hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_n_out", "status_pass_active", "status_stall"]
reason = "the flag asserts with rst_n and releases on clk; both edges and the status bits pass a two-flop ciu_sync in hclk"

# Compute reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "an asynchronous pin, asserted at once and released through ciu_reset_sync"

# Unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the slave answers single word transfers and has no use for burst, protection or lock"

# Transfer type bit 0 and the upper write data
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ differ only in bit 0, and the slave takes both alike; no writable field lies above bit 15, and writes to unlisted bits are ignored (Interface, AHB-Lite registers)"

# Ray word bits that the interface holds at zero
[[allow]]
what = "unread_input"
names = ["ray_data[241]", "ray_data[242]", "ray_data[243]", "ray_data[244]", "ray_data[245]", "ray_data[246]", "ray_data[247]", "ray_data[248]", "ray_data[249]", "ray_data[250]", "ray_data[251]", "ray_data[252]", "ray_data[253]", "ray_data[254]", "ray_data[255]"]
reason = "bits 255 to 241 of the ray word must be zero (Interface, Ray word), so no register takes them"
