# Assisi-CIU top level: limits of the specification

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 15,000 cells
cells = 30000

# Static drop: the top's share of the 3% per rail, each tile holds 1%
[limits]
ir_drop_pct = 2.0

# Top signal metal up to M7, M8 and M9 for the supply grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Segment buffer SRAMs: 4 mW each, an estimate
[power]
macro_mw.fakeram_256x64 = 4.0

# Compute clock, functional mode: 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Fabric clock, functional mode: 500 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Both clocks in scan shift: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Ready outputs to the traversal unit
[[timing.port]]
name = ["ray_ready", "fill_ready"]
modes = ["func"]
output_ns = [0.0, 0.44]

# Hit back-pressure from the traversal unit; no figure is stated, so it takes the larger input budget
[[timing.port]]
name = "hit_ready"
modes = ["func"]
input_ns = [0.0, 0.50]

# Ray interface
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.44]

# Fill interface
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.50]

# Hit interface
[[timing.port]]
name = "hit_*"
modes = ["func"]
output_ns = [0.0, 0.50]

# AHB-Lite on hclk; the bus reset is released synchronously to hclk
[[timing.port]]
name = ["hresetn", "haddr", "hsel", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Scan ports in every mode: 40% of their clock's period each way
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

# Sustained throughput: 16 tests per 18 cycles at 4 ray contexts a tile, in proportion below 4
[[goal]]
figure = "test_cycles"
value = "bench_cycles_per_16_tests * min(bench_contexts, 4) / 4"
max = 18.0

# Outline at RTL freeze: tiles at 58% and the top's own logic and SRAMs at 52% of their cores,
# with the tile outline below and the frozen channels, margins and strip
[[goal]]
figure = "die_area_um2"
max = 389300.0

# A rectangle 1.25 times as wide as it is high
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.245
max = 1.255
