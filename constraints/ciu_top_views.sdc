# Intersection unit top, timing views

# Write the top's Liberty from the clocks alone. The chip applies its own
# uncertainty, derates and port drivers, and a driving cell here would be
# counted into every arc of the view.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Leave the paths between the clocks out of the view. The clocks are
# asynchronous, and their crossings are bounded in the functional constraints.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks hclk]
