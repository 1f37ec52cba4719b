# Intersection tile, timing views

# Write the tile's Liberty without uncertainty or port drivers. The top
# applies its own, and a driving cell here would be counted into every arc
# of the view.
create_clock -name clk -period 1111 [get_ports clk]

# Time the data inputs at the kit's slew limit, which the view also gives
# their pins, so that the top repairs its wires to that limit and every
# setup arc holds for any edge within it. Hold arcs keep a sharp edge, their
# worst case.
set input_slew 320
set_input_transition -max $input_slew [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
