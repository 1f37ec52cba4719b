# Assisi-CIU intersection tile: limits of the specification

kind = "block"
kit = "asap7"

# Planned size: twice the tile estimate of 28,000 cells
cells = 56000

# Static drop: the tile's share of the 3% per rail, the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Tile metal: M1 to M6, supplies included
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Compute clock, functional mode: 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Compute clock, scan shift: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: the tile's final cells at 58% of its core
[[goal]]
figure = "die_area_um2"
max = 20000.0
