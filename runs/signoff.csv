name,figure,value
ciu_tile,bench_cycles,17013
ciu_tile,cell_area_um2,11393.5
ciu_tile,core_area_um2,19064.7
ciu_tile,die_area_um2,19242.5
ciu_tile,excepted_endpoints,0
ciu_tile,exceptions,2
ciu_tile,hold_slack_ns,0.007934
ciu_tile,period_ns,1.111
ciu_tile,power_mw,29.131
ciu_tile,setup_slack_ns,0.010754
ciu_tile,synth_cells,71468
ciu_tile,timed_endpoints,40136
ciu_tile,wire_length_um,467117
