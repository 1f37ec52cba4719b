name,figure,value
ciu_tile,bench_cycles,40301
ciu_tile,cell_area_um2,11343.4
ciu_tile,core_area_um2,19777
ciu_tile,die_area_um2,19958
ciu_tile,excepted_endpoints,0
ciu_tile,exceptions,1
ciu_tile,hold_slack_ns,0.005222
ciu_tile,period_ns,1.111
ciu_tile,power_mw,26.0218
ciu_tile,setup_slack_ns,0.011027
ciu_tile,synth_cells,73071
ciu_tile,timed_endpoints,50898
ciu_tile,wire_length_um,467885
ciu_top,bench_contexts,3
ciu_top,bench_cycles,5731
ciu_top,bench_cycles_per_16_tests,24
ciu_top,bench_run_cycles_per_16_tests,50.09
ciu_top,cell_area_um2,4587
ciu_top,core_area_um2,365192
ciu_top,die_area_um2,375110
ciu_top,excepted_endpoints,396
ciu_top,exceptions,14
ciu_top,hold_slack_ns,0.008288
ciu_top,max_delays_ns,11.111
ciu_top,period_ns,1.111
ciu_top,power_mw,497.559
ciu_top,setup_slack_ns,-0.209438
ciu_top,synth_cells,19445
ciu_top,test_cycles,18
ciu_top,timed_endpoints,42614
ciu_top,wire_length_um,690130
