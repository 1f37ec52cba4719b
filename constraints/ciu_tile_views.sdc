# Intersection tile, timing views

# Write the tile's Liberty from the clock alone. The top applies its own
# uncertainty, derates and port drivers, and a driving cell here would be
# counted into every arc of the view.
create_clock -name clk -period 1111 [get_ports clk]
