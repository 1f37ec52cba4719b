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
ciu_top,bench_cycles,5690
ciu_top,bench_cycles_per_16_tests,24
ciu_top,bench_run_cycles_per_16_tests,49.658
ciu_top,cell_area_um2,4998.16
ciu_top,core_area_um2,377671
ciu_top,die_area_um2,387757
ciu_top,die_aspect,1.25221
ciu_top,excepted_endpoints,13286
ciu_top,exceptions,13
ciu_top,hold_slack_ns,-0.001503
ciu_top,max_delays_ns,11.111
ciu_top,period_ns,1.111
ciu_top,power_mw,448.459
ciu_top,setup_slack_ns,-0.13819
ciu_top,synth_cells,19687
ciu_top,test_cycles,18
ciu_top,timed_endpoints,49355
ciu_top,wire_length_um,760580
