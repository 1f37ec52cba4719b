# Intersection unit top: sign-off configuration

include = "signoff/ciu_top.limits.toml"
design = "design.json"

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
reason = "scan flops and their chains are added after synthesis; the RTL ties scan_out low"

# Configuration words, held from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_hold"]
reason = "held stable while the request is high; clk takes them on the synchronized request"

# Counter select into clk and snapshot back into hclk
[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.select_hold", "u_counter_cdc.snapshot"]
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
