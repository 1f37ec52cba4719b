run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells,notes
tile-1,2026-12-21,420cdcb-dirty,ciu_tile,synth,,,,,,10616.3,,80096,"first synthesis of the tile RTL, flat, LVT, Kogge-Stone carries; 13611 flops, 6 clock gates"
tile-1,2026-12-21,420cdcb-dirty,ciu_tile,global_place,-0.693,-247.308,-0.020,,,11280.1,51.1,88289,outline 176.256 x 126.360 um from the first synthesis
tile-1,2026-12-21,420cdcb-dirty,ciu_tile,place,-0.359,-170.976,-0.020,,,11295.9,51.2,88401,repair_timing with SLVT; worst paths in u_narrow (Newton slope and divide)
tile-2,2026-12-21,002abd7-dirty,ciu_tile,synth,,,,,,9991.3,,75891,"second tile RTL snapshot; 12376 flops, 6 clock gates"
tile-2,2026-12-21,002abd7-dirty,ciu_tile,global_place,-0.528,-201.632,-0.020,,,10627.4,51.2,83758,outline 171.072 x 122.310 um
tile-2,2026-12-21,002abd7-dirty,ciu_tile,place,-0.236,-108.473,-0.020,,,10656.8,51.4,83968,2.9% SLVT after repair_timing
tile-3,2026-12-22,002abd7-dirty,ciu_tile,synth,,,,,,9688.4,,74482,"third tile RTL snapshot, flat synthesis; 10453 flops, 6 clock gates"
tile-3,2026-12-22,002abd7-dirty,ciu_tile,global_place,-0.191,-37.413,-0.020,,,10274.2,51.8,81696,outline 167.616 x 119.340 um
tile-3,2026-12-22,002abd7-dirty,ciu_tile,place,0.003,0.000,-0.020,,,10291.6,51.9,81814,meets the placed target; 1.9% SLVT
tile-3-hierarchy,2026-12-22,002abd7-dirty,ciu_tile,synth,,,,,,10294.9,,81839,RTL of tile-3 with the units kept apart; 10612 flops
tile-3-hierarchy,2026-12-22,002abd7-dirty,ciu_tile,global_place,-0.178,-16.628,-0.014,,,10698.6,50.9,86557,outline 172.368 x 123.120 um
tile-3-hierarchy,2026-12-22,002abd7-dirty,ciu_tile,place,0.008,0.000,-0.014,,,10702.6,50.9,86580,"0.5% SLVT; not adopted for the tile, 6% more area"
top-1,2026-12-22,f994b2a-dirty,ciu_top,synth,,,,,,5775.0,,19420,"top RTL with the units kept apart; 6391 flops, 41 clock gates"
top-1,2026-12-22,f994b2a-dirty,ciu_top,global_place,-0.585,-53.061,-0.007,,,3308.1,50.8,22047,die 696.816 x 557.550 um on the tile of tile-3; tiles' scan outputs unconstrained
top-1,2026-12-22,f994b2a-dirty,ciu_top,place,-0.104,-1.168,-0.009,,,3317.6,50.8,22090,misses the placed target; worst paths in u_counter_cdc
tile-4,2026-12-22,f994b2a-dirty,ciu_tile,synth,,,,,,9231.8,,71181,"RTL read by the full make run; 9672 flops, 6 clock gates"
tile-4,2026-12-22,f994b2a-dirty,ciu_tile,global_place,-0.293,-115.729,-0.019,,,9859.4,52.2,78913,outline 163.728 x 116.370 um
tile-4,2026-12-22,f994b2a-dirty,ciu_tile,place,-0.035,-1.479,-0.019,,,9897.5,52.4,79143,within the placed target of -0.055 ns; 3.3% SLVT
tile-5,2026-12-22,99a8925-dirty,ciu_tile,synth,,,,,,9237.4,,71267,"RTL read by the last make run; 9672 flops, 6 clock gates"
tile-5,2026-12-22,99a8925-dirty,ciu_tile,global_place,-0.294,-115.074,-0.020,,,9864.4,52.3,78943,outline 163.728 x 116.370 um
tile-5,2026-12-22,99a8925-dirty,ciu_tile,place,-0.027,-0.805,-0.020,,,9905.8,52.5,79212,within the placed target; 3.4% SLVT
top-2,2026-12-22,99a8925-dirty,ciu_top,synth,,,,,,5775.7,,19422,"top RTL with the units kept apart; 6402 flops, 41 clock gates"
top-2,2026-12-22,f994b2a-dirty,ciu_top,global_place,,,,,,,,,GPL-0305 divergence at density 0.60 on the tile of tile-4
top-2,2026-12-22,99a8925-dirty,ciu_top,global_place,-0.072,-0.084,-0.007,,,3270.0,50.4,21612,rerun at density 0.55 on the tile of tile-5; die 681.264 x 545.670 um
top-2,2026-12-22,99a8925-dirty,ciu_top,place,-0.028,-0.028,-0.009,,,3313.1,50.8,21841,within the placed target
tile-6,2026-12-22,23de36e-dirty,ciu_tile,synth,,,,,,9237.4,,71267,"final RTL (commit 99a8925 onwards); 9672 flops, 6 clock gates"
tile-6,2026-12-22,23de36e-dirty,ciu_tile,global_place,-0.294,-115.074,-0.020,,,9864.4,52.3,78943,outline 163.728 x 116.370 um; supplies of placement buffers connected
tile-6,2026-12-22,23de36e-dirty,ciu_tile,place,-0.027,-0.805,-0.020,,,9905.8,52.5,79212,within the placed target of -0.055 ns; 3.4% SLVT
top-3,2026-12-22,23de36e-dirty,ciu_top,synth,,,,,,5775.7,,19422,"6402 flops, 41 clock gates; counter events registered"
top-3,2026-12-22,23de36e-dirty,ciu_top,global_place,-0.117,-5.482,-0.005,,,3273.3,50.5,21647,die 681.264 x 545.670 um on the tile of tile-6
top-3,2026-12-22,23de36e-dirty,ciu_top,place,0.016,0.000,-0.008,,,3316.5,50.8,21876,meets the placed target; 0.1% SLVT
top-4,2026-12-22,2d63421-dirty,ciu_top,global_route,-2.039,-206.956,-0.008,0,,3316.5,50.8,21876,no overflow after 31 extra iterations; long nets into row 0 not yet repaired with routed parasitics
top-5,2026-12-22,6297067,ciu_top,global_route,-0.354,-31.587,,0,,,,,repair with routed parasitics stopped in detailed placement (DPL-0036): 14 repeaters over the tiles found no row within the displacement limit
tile-7,2026-12-22,2f389c1,ciu_tile,global_place,-0.304,-260.020,-0.010,,,10604.3,56.2,79395,scan flops in place; outline 163.728 x 116.370 um
tile-7,2026-12-22,2f389c1,ciu_tile,place,-0.033,-2.390,0.011,,,10721.0,56.8,80728,four chains of 2418 stitched by location; port buffers
tile-7,2026-12-22,2f389c1,ciu_tile,clock_tree,-0.055,-6.014,0.015,,,11330.7,60.0,87055,4940 hold buffers; flops clocked 283 to 338 ps at SS
tile-7,2026-12-22,2f389c1,ciu_tile,global_route,-0.093,-24.206,0.006,0,,11372.1,60.2,87453,"954 endpoints still failing, all through the block conversion into the narrowing loop; detailed route not finished"
top-6,2026-12-22,d44e6ac-dirty,ciu_top,place,-0.189,-3.731,0.027,,,3837.1,50.9,22362,trial on the tile's clock-tree views; strip sized with a 25% allowance
top-6,2026-12-22,d44e6ac-dirty,ciu_top,clock_tree,-0.249,-4.929,0.007,,,4606.6,56.8,30853,"7508 hold buffers; top registers 998 to 1090 ps, tile pins 430 to 610 ps"
top-6,2026-12-22,d44e6ac-dirty,ciu_top,global_route,-2.215,-695.448,-1.405,0,,,,,unrepaired; repair with routed parasitics stopped after 35 minutes
tile-8,2026-12-22,a3dfb69,ciu_tile,global_place,-0.145,-80.495,-0.010,,,10429.9,54.7,76722,block conversion shortened; outline 164.592 x 116.910 um
tile-8,2026-12-22,a3dfb69,ciu_tile,place,0.005,0.000,0.011,,,10525.3,55.2,77901,chains keep each clock gate's flops together
tile-8,2026-12-22,a3dfb69,ciu_tile,clock_tree,0.004,0.000,0.015,,,11009.2,57.7,82523,3224 hold buffers
tile-8,2026-12-22,a3dfb69,ciu_tile,global_route,0.001,0.000,0.006,0,,11028.5,57.8,82719,no overflow; 577867 um of wire
tile-8,2026-12-22,a3dfb69,ciu_tile,route,,,,0,0,11028.5,57.8,82719,"52 min on 8 threads, peak 24 GB; database lost with its machine"
tile-8,2026-12-22,a3dfb69,ciu_tile,final,-0.003,-0.003,-0.006,,,11028.5,57.8,82719,extracted; database lost with its machine
top-7,2026-12-22,a3dfb69-dirty,ciu_top,global_route,,,,2,,4459.5,55.7,28985,"GRT-0116: 2 overflows on M6 after 50 extra iterations at adjustment 0.25; stopped"
tile-9,2026-12-22,3af189c,ciu_tile,synth,,,,,,9296.8,,71721,"frozen RTL a3dfb69; 9772 flops, 6 clock gates"
tile-9,2026-12-22,3af189c,ciu_tile,global_place,-0.145,-80.495,-0.010,,,10429.9,54.7,76722,equal to tile-8
tile-9,2026-12-22,3af189c,ciu_tile,place,0.005,0.000,0.011,,,10525.3,55.2,77901,four chains of 2443
tile-9,2026-12-22,3af189c,ciu_tile,clock_tree,0.004,0.000,0.015,,,11009.2,57.7,82523,3224 hold buffers
tile-9,2026-12-22,3af189c,ciu_tile,global_route,0.001,0.000,0.006,0,,11028.5,57.8,82719,no overflow; 577867 um of wire
tile-9,2026-12-22,3af189c,ciu_tile,route,,,,0,0,11028.5,57.8,82719,"4 iterations, 76 min on 8 threads, peak 24.1 GB; 444393 um, 876048 vias"
tile-9,2026-12-22,db820f7,ciu_tile,final,-0.003,-0.003,-0.006,,,11028.5,57.8,82719,extracted; views written before extraction
top-8,2026-12-22,3af189c,ciu_top,synth,,,,,,5775.7,,19422,"6402 flops, 41 clock gates"
top-8,2026-12-22,3af189c,ciu_top,global_place,-0.179,-2.101,0.003,,,3728.3,50.1,21540,die 684.720 x 547.830 um on the tile views of tile-9's global route
top-8,2026-12-22,3af189c,ciu_top,place,-0.227,-5.468,0.021,,,3831.0,50.8,22350,"chains of 2093, 2093, 2094 and 106"
top-8,2026-12-22,3af189c,ciu_top,clock_tree,-0.239,-5.284,0.003,,,4459.5,55.7,28985,hold buffers at estimated wires
top-8,2026-12-22,3af189c,ciu_top,global_route,-0.772,-111.689,-0.223,0,,4459.5,55.7,28985,no overflow at adjustment 0.15; not repaired with routed wires
top-8,2026-12-22,3af189c,ciu_top,route,,,,0,0,4459.5,55.7,28985,"8 iterations, 149 min on 8 threads, peak 12.3 GB; 696671 um, 400017 vias"
top-8,2026-12-22,db820f7,ciu_top,final,-0.784,-49.057,-0.173,,,4459.5,55.7,28985,extracted; scan_in paths and top register tree spread
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,synth,,,,,,9267.9,,71419,"flops named after their register bits; 9772 flops, 6 clock gates"
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,global_place,-0.205,-135.890,-0.010,,,10454.9,54.8,77105,
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,place,0.003,0.000,0.011,,,10646.0,55.8,78537,scan_en free during repair_design: 234 buffers in 10 nets
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,clock_tree,0.006,0.000,0.015,,,11189.2,58.7,83961,
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,global_route,0.004,0.000,0.012,0,,11238.0,58.9,84506,repair margins 10 ps setup and 15 ps hold; 596686 um
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,route,,,,0,0,11238.0,58.9,84506,"44 min on 8 threads, peak 24.0 GB; 461259 um, 894731 vias"
tile-10,2026-12-23,9bc3abc-dirty,ciu_tile,final,0.012,0.000,0.005,,,11238.0,58.9,84506,"ECO: one LVT to SLVT swap; 1918 nets without full parasitics after the SPEF round trip (bracket names)"
tile-11,2026-12-23,1b8de34,ciu_tile,synth,,,,,,9296.8,,71721,numbered flop names again; same netlist size as tile-9
tile-11,2026-12-23,1b8de34,ciu_tile,global_place,-0.145,-80.495,-0.010,,,10429.9,54.7,76722,
tile-11,2026-12-23,1b8de34,ciu_tile,place,0.005,0.000,0.011,,,10616.5,55.7,78110,scan_en buffered
tile-11,2026-12-23,1b8de34,ciu_tile,clock_tree,0.000,0.000,0.015,,,11129.6,58.4,83159,
tile-11,2026-12-23,1b8de34,ciu_tile,global_route,-0.006,-0.006,0.011,0,,11197.3,58.7,84003,586009 um
tile-11,2026-12-23,1b8de34,ciu_tile,route,,,,0,0,11197.3,58.7,84003,"53 min on 8 threads, peak 23.7 GB; 450751 um, 886975 vias"
tile-11,2026-12-23,1b8de34,ciu_tile,final,0.011,0.000,0.005,,,11197.3,58.7,84003,"ECO: 4 setup and 1 slew driver swapped to SLVT"
top-9,2026-12-23,1b8de34,ciu_top,synth,,,,,,5778.5,,19454,flops named after their registers with underscores
top-9,2026-12-23,1b8de34,ciu_top,global_place,-0.198,-2.630,0.005,,,3728.1,50.0,21542,on the global-route views of tile-10
top-9,2026-12-23,1b8de34,ciu_top,place,-0.237,-6.182,0.027,,,3887.0,51.3,22480,
top-9,2026-12-23,1b8de34,ciu_top,clock_tree,-0.358,-40.200,-0.031,,,4965.6,59.5,34954,"two trees; tile pins within 15.3 ps at SS; registers matched at SS, 122 ps early at FF"
tile-12,2026-12-23,9983452,ciu_tile,place,0.006,0.000,0.011,,,10730.4,56.3,79297,fanout limit of 32 in placement
tile-12,2026-12-23,9983452,ciu_tile,clock_tree,0.010,0.000,0.014,,,11214.1,58.8,83924,
tile-12,2026-12-23,9983452,ciu_tile,global_route,0.004,0.000,0.011,0,,11262.0,59.1,84447,repair_design before the timing repair
tile-12,2026-12-23,9983452,ciu_tile,final,0.012,0.000,0.003,0,0,11262.0,59.1,84447,"ECO: 3 setup swaps to SLVT; no pin over the slew limit"
tile-13,2026-12-23,f9ce2ea,ciu_tile,synth,,,,,,9264.8,,71468,"flops named after their RTL registers, array flops numbered, -nofsm; 9770 flops"
tile-13,2026-12-23,f9ce2ea,ciu_tile,global_place,-0.221,-122.608,-0.010,,,10530.9,55.2,78212,
tile-13,2026-12-23,f9ce2ea,ciu_tile,place,-0.015,-0.015,0.011,,,10839.1,56.9,80870,
tile-13,2026-12-23,f9ce2ea,ciu_tile,clock_tree,0.008,0.000,0.015,,,11340.5,59.5,85790,
tile-13,2026-12-23,f9ce2ea,ciu_tile,global_route,-0.014,-0.018,0.013,0,,11393.5,59.8,86373,
tile-13,2026-12-23,f9ce2ea,ciu_tile,final,0.011,0.000,0.008,0,0,11393.5,59.8,86373,"ECO: 13 setup swaps to SLVT; whole signoff run SIGNOFF PASS"
top-10,2026-12-23,9983452,ciu_top,global_place,-0.179,-2.144,0.004,,,3728.1,50.0,21536,on the routed views of tile-11
top-10,2026-12-23,9983452,ciu_top,place,-0.226,-5.605,0.027,,,3898.3,51.3,22504,
top-10,2026-12-23,9983452,ciu_top,clock_tree,-0.260,-17.834,0.008,,,4566.7,56.5,29670,"H-tree to the tile pins; registers 27.0 ps late at SS, 40.4 ps early at FF"
top-11,2026-12-23,f9ce2ea,ciu_top,synth,,,,,,5775.1,,19445,"flops named after their RTL registers, -nofsm; 6394 flops"
top-11,2026-12-23,f9ce2ea,ciu_top,global_place,-0.162,-1.797,0.006,,,3722.6,50.0,21532,on the routed views of tile-12
top-11,2026-12-23,f9ce2ea,ciu_top,place,-0.213,-5.648,0.030,,,3902.1,51.4,22542,
top-11,2026-12-23,f9ce2ea,ciu_top,clock_tree,-0.285,-9.307,0.012,,,4579.3,56.6,29836,"16 delay buffers before clk_core_root; registers 28.8 ps late at SS, 41.2 ps early at FF on the placement's estimate"
top-11,2026-12-23,87c498b,ciu_top,global_route,-0.164,-5.368,-0.001,0,,4671.2,57.3,30241,"clock set on the routed wires: tile pins within 15.4 ps (SS) and 27.2 ps (FF), registers +13.2/-30.8 ps against the tiles'; last route in a session of its own"
top-11,2026-12-23,fef8b4d,ciu_top,route,,,,,4312,,,,"stopped after 3 h 6 min on 12 threads in iteration 9: 4,312 violations after iteration 8 (28,067 after iteration 0); M2 and M3 guides at 100% beside the ray pins, among BUFx2 hold chains"
top-12,2026-12-23,b0835e9,ciu_top,clock_tree,-0.285,-33.669,0.001,,,4361.2,54.9,25893,"hold repair with HB delay cells: 2,390 hold cells (2,377 HB4xp67) against 6,333 BUFx2 in top-11"
top-12,2026-12-23,b0835e9,ciu_top,global_route,-0.089,-5.584,0.009,0,,4429.5,55.4,26214,"793,154 um; no guide bin over 90% (M2 86% at most); tile pins within 15.4 ps (SS) and 27.2 ps (FF), registers +12.8/-31.1 ps against the tiles'"
tile-14,2026-12-24,f539d93,ciu_tile,synth,,,,,,9264.8,,71468,"rebuilt from an empty build folder; equal to tile-13"
tile-14,2026-12-24,f539d93,ciu_tile,global_place,-0.221,-122.608,-0.010,,,10530.9,55.2,78212,
tile-14,2026-12-24,f539d93,ciu_tile,place,-0.015,-0.015,0.011,,,10839.1,56.9,80870,
tile-14,2026-12-24,f539d93,ciu_tile,clock_tree,0.008,0.000,0.015,,,11340.5,59.5,85790,
tile-14,2026-12-24,f539d93,ciu_tile,global_route,-0.014,-0.018,0.013,0,,11393.5,59.8,86373,"603,676 um; views of this stage: latency 289.5 ps at SS and 187.3 ps at FF"
tile-14,2026-12-24,f539d93,ciu_tile,route,,,,0,0,11393.5,59.8,86373,"50 min on 6 threads, peak 23.5 GB; 467,117 um, 903,846 vias, as in tile-13"
tile-14,2026-12-24,f539d93,ciu_tile,final,0.011,0.000,0.008,0,0,11393.5,59.8,86373,"ECO: the 13 swaps of tile-13; latency 270.5 ps at SS and 169.8 ps at FF; whole signoff run SIGNOFF PASS"
top-13,2026-12-24,f539d93,ciu_top,synth,,,,,,5775.1,,19445,"6394 flops, 41 clock gates"
top-13,2026-12-24,f539d93,ciu_top,global_place,-0.131,-21.417,0.005,,,3723.7,50.0,21516,on the global-route views of tile-14
top-13,2026-12-24,f539d93,ciu_top,place,-0.241,-5.218,0.028,,,3899.0,51.4,22510,
top-13,2026-12-24,157adb7,ciu_top,clock_tree,-0.282,-40.391,-0.019,,,4373.5,55.0,26032,"on the routed views of tile-14; 2,565 hold cells; registers 33.4 ps late at SS, 38.6 ps early at FF on the placement's estimate"
top-13,2026-12-24,157adb7,ciu_top,global_route,-0.157,-4.646,0.008,0,,4445.1,55.6,26355,"790,654 um; tile pins within 15.6 ps (SS) and 27.3 ps (FF), registers +15.8/-29.9 ps against the tiles'; worst paths from tile scan outputs on M2 wires of the last route"
top-13,2026-12-24,157adb7,ciu_top,route,,,,0,0,4445.1,55.6,26355,"8 iterations, 64 min on 12 threads, peak 12.4 GB; 705,222 um, 434,923 vias"
top-13,2026-12-24,5797d2b,ciu_top,final,-0.272,-4.051,-0.013,0,0,4445.1,55.6,26355,"ECO: 206 flavor swaps with the delay cells kept; scan-port setup, 132 slew pins; skew 107.4 ps at SS across the hierarchy"
top-14,2026-12-24,0670570,ciu_top,global_place,-0.123,-10.526,0.005,,,3724.8,50.0,21528,"grid with 0.8 um north and south of the tiles; every rail fed within 5.4 um"
top-14,2026-12-24,0670570,ciu_top,place,-0.185,-5.195,0.027,,,3895.8,51.4,22506,
top-14,2026-12-24,0670570,ciu_top,clock_tree,-0.203,-31.326,-0.020,,,4359.8,54.9,25920,1305 hold buffers
top-14,2026-12-24,0670570,ciu_top,global_route,-0.078,-8.719,0.012,0,,4434.4,55.5,26283,"793,703 um"
top-14,2026-12-24,0670570,ciu_top,route,,,,0,0,4434.4,55.5,26283,"9 passes, 67 min on 12 threads, peak 13.1 GB"
top-14,2026-12-24,0670570,ciu_top,final,-0.212,-4.474,0.002,0,0,4481.8,55.8,26452,"ECO: 300 flavor swaps, tile pins set on extracted wires, 169 cells, 565 nets routed again (44 min); skew 103.9 ps at SS"
tile-15,2026-12-24,85e8975,ciu_tile,synth,,,,,,9264.8,,71468,"rebuilt from an empty build folder on a slower machine; equal to tile-14"
tile-15,2026-12-24,85e8975,ciu_tile,global_place,-0.221,-122.608,-0.010,,,10530.9,55.2,78212,
tile-15,2026-12-24,85e8975,ciu_tile,place,-0.015,-0.015,0.011,,,10839.1,56.9,80870,
tile-15,2026-12-24,85e8975,ciu_tile,clock_tree,0.008,0.000,0.015,,,11340.5,59.5,85790,
tile-15,2026-12-24,85e8975,ciu_tile,global_route,-0.014,-0.018,0.013,0,,11393.5,59.8,86373,"603,676 um; views of this stage: latency 289.5 ps at SS and 187.3 ps at FF"
tile-15,2026-12-24,85e8975,ciu_tile,route,,,,0,0,11393.5,59.8,86373,"2 h 1 min on 6 threads (50 min in tile-14), peak 23.5 GB; 467,117 um, 903,846 vias, as in tile-14"
tile-15,2026-12-24,85e8975,ciu_tile,final,0.011,0.000,0.008,0,0,11393.5,59.8,86373,"ECO: the 13 swaps of tile-14; latency 270.5 ps at SS and 169.8 ps at FF"
top-15,2026-12-24,d096f1e,ciu_top,global_place,-0.123,-10.526,0.005,,,3724.8,50.0,21528,"on the routed views of tile-15; equal to top-14"
top-15,2026-12-24,d096f1e,ciu_top,place,-0.185,-5.195,0.027,,,3895.8,51.4,22506,
top-15,2026-12-24,d096f1e,ciu_top,clock_tree,-0.203,-31.326,-0.020,,,4359.8,54.9,25920,
top-15,2026-12-24,d096f1e,ciu_top,global_route,-0.078,-8.719,0.012,0,,4434.4,55.5,26283,"793,703 um, equal to top-14; detailed routing not run: it did not fit in the session on this machine"
top-15,2026-12-24,d096f1e,ciu_top,route,,,,0,0,4434.4,55.5,26283,"9 passes with the violation counts of top-14, 2 h 35 min on 12 threads on the slower machine, peak 13.2 GB, 706,969 um"
top-15,2026-12-25,5500e74,ciu_top,final,-0.209,-6.715,0.006,0,0,4587.0,56.7,26754,"ECO: 300 flavor swaps, the tile-pin edits of top-14, 3 register-tree clock buffers sized, 471 cells more, 1,552 nets routed again (1 h 41 min on 12 threads); estimate scaled by 1.222"
top-16,2026-12-25,74792b3,ciu_top,global_place,-0.231,-1.519,0.006,,,3759.4,49.8,21782,"scan retiming flops (RTL e07cc96) placed at the west ends of the channels, on the routed views of tile-15"
top-16,2026-12-25,74792b3,ciu_top,place,-0.039,-0.065,0.030,,,3968.6,51.4,22972,"no scan path among the worst; top-15 -0.185 on scan_out"
top-16,2026-12-25,74792b3,ciu_top,clock_tree,-0.159,-49.560,-0.035,,,4436.5,55.0,26455,"retiming flops on four branches of the tile tree, within 17 ps of the tiles' registers at SS and FF at the tile-tree stage"
top-16,2026-12-25,74792b3,ciu_top,global_route,-0.250,-6.873,0.007,0,,4534.2,55.7,26979,"-0.005 after the first route's repair (stall); the last route needed 73 extra iterations and detoured long broadcast, reset and stall nets (one unbuffered at 107.7 fF); 795,095 um; detailed routing not started"
top-16,2026-12-25,7da5760,ciu_top,place,-0.039,-0.065,0.030,,,3970.7,51.4,22980,"row 0's retiming flops moved from the band to the channel above row 0"
top-16,2026-12-25,7da5760,ciu_top,clock_tree,-0.159,-49.560,-0.021,,,4436.3,55.0,26444,"64 retiming flops of channel 0/1 on one branch, +14.9 ps at SS and +6.6 ps at FF from the tiles' registers; global route not yet run"
tile-16,2026-12-25,1620e83,ciu_tile,synth,,,,,,9264.8,,71468,"same netlist as tile-15"
tile-16,2026-12-25,1620e83,ciu_tile,global_place,-0.211,-113.826,-0.010,,,10537.3,53.3,78283,"outline 167.616 x 119.070 um, 19,777.0 um2 placeable"
tile-16,2026-12-25,1620e83,ciu_tile,place,0.005,0.000,0.011,,,10849.0,54.9,80984,"hold_enable gate at the centre of its six clock gates"
tile-16,2026-12-25,1620e83,ciu_tile,clock_tree,0.007,0.000,0.015,,,11311.5,57.2,84497,"hold repair with the kit's delay cells: 2,169 hold buffers (3,566 BUFx2 in tile-15)"
tile-16,2026-12-25,1620e83,ciu_tile,global_route,-0.014,-0.074,0.009,0,,11371.3,57.5,85018,
tile-16,2026-12-25,1620e83,ciu_tile,route,,,,0,0,11371.3,57.5,85018,"6 threads; restarted once after the kernel ended the first route for memory; 0 violations after 25,134 in the first iteration"
tile-16,2026-12-25,b1fc250,ciu_tile,final,0.012,0.000,0.003,0,0,11371.3,57.5,85018,"views with 320 ps input slew, max_transition and OCV in the setup arcs; latency 268.9 ps at SS, 206.4 ps at TT, 170.9 ps at FF"
top-17,2026-12-25,7c836a6,ciu_top,synth,,,,,,5819.9,,19699,"stall column registers and column resets as ciu_column_register instances; 6,529 flops"
top-17,2026-12-25,7c836a6,ciu_top,global_place,-1.165,-6.507,0.005,,,3867.9,50.6,23176,"on run tile-16's global-route views; 410 tie cells, one per tie load"
top-17,2026-12-25,7c836a6,ciu_top,place,0.070,0.000,0.027,,,4107.0,52.4,24495,"stall to row 3 met by 113 to 213 ps; row 0 broadcast +335 ps; no tile pin over 320 ps"
top-17,2026-12-25,8edb350,ciu_top,clock_tree,-0.045,-3.780,-0.050,,,4581.8,56.0,28067,"registers' root on row 0's turn node with one detour buffer: matched to the tiles' registers within 5.1 ps at SS and 4.5 ps at FF with no delay buffer (top-15: +31.7 and -39.3 ps with 16); column registers on tile-tree branches"
top-17,2026-12-25,8edb350,ciu_top,global_route,,,,0,,,,,"first route: no overflow after 30 extra iterations, 823,752 um; stage stopped at the trees' re-match (no delay buffer in the chain); second start (ddf582c) still overflowing after 84 extra iterations, six hit FIFO clock nets lost their NDR; not completed"
tile-17,2026-12-26,be891bf,ciu_tile,synth,,,,,,9532.6,,73961,"nearer-half narrowing with a set-aside bound per context; 9,923 flops (9,770 in tile-16), 6 clock gates"
tile-17,2026-12-26,be891bf,ciu_tile,global_place,-0.226,-221.876,-0.010,,,10880.7,55.0,81518,
tile-17,2026-12-26,be891bf,ciu_tile,place,-0.001,-0.001,0.011,,,11190.3,56.6,84154,
tile-17,2026-12-26,be891bf,ciu_tile,clock_tree,0.010,0.000,0.015,,,11497.5,58.1,86817,"leaf clusters within 30 um (4594fbc); 2,154 hold buffers"
tile-17,2026-12-26,be891bf,ciu_tile,global_route,-0.013,-0.068,0.013,0,,11543.5,58.4,87208,"over the 58% target by 0.4 points; the same flow on tile-16's RTL reads 56.4% at the clock tree"
top-17,2026-12-26,fc9e712,ciu_top,global_route,-0.021,-0.172,0.007,0,,4725.3,57.1,28768,"rebuilt from a clean build folder on the rerun tile's global-route views: first route 28 extra iterations, last route 19, no overflow, 817,710 um; not carried further"
tile-17,2026-12-26,be891bf,ciu_tile,route,,,,0,,11543.5,58.4,87208,"stopped 42 minutes in, at 1,688 violations in the third iteration (2,105 after the second), for run tile-18 on the RTL of ade7e38"
top-18,2026-12-26,952aca0,ciu_top,synth,,,,,,5819.7,,19687,"top RTL with the empty-bank stall after the group closes and the mended clock-domain handshakes; 6,532 flops"
top-18,2026-12-26,952aca0,ciu_top,global_place,-0.945,-6.927,0.005,,,3869.4,50.6,23172,"on run tile-17's global-route views (tile RTL of be891bf)"
top-18,2026-12-26,952aca0,ciu_top,place,0.071,0.000,0.028,,,4097.5,52.4,24438,
top-18,2026-12-26,952aca0,ciu_top,clock_tree,-0.034,-1.001,-0.046,,,4576.9,56.0,28057,"registers matched to the tiles' at SS (0.0 ps) and within 8.9 ps at FF, one delay buffer; clock tree and later stages on the same global-route views, to be redone on the routed tile's"
top-18,2026-12-26,952aca0,ciu_top,global_route,-0.022,-0.141,0.005,0,,4747.5,57.3,28853,"first route 53 extra iterations, last route 20, no overflow, 815,898 um; checks/targets.py 50.8% of the strip (52%), SLVT 0.4%; on run tile-17's global-route views, to be redone from the clock tree on the routed tile's"
tile-18,2026-12-26,952aca0,ciu_tile,synth,,,,,,9411.7,,72543,"narrowing loop's per-context registers behind three clock gates a context (ade7e38); 9,935 flops, 15 clock gates"
tile-18,2026-12-26,952aca0,ciu_tile,global_place,-0.191,-199.562,-0.010,,,10768.4,54.4,80293,
tile-18,2026-12-26,952aca0,ciu_tile,place,0.005,0.000,0.011,,,11079.2,56.0,83004,
tile-18,2026-12-26,952aca0,ciu_tile,clock_tree,-0.016,-0.478,0.015,,,11443.1,57.9,86069,"2,405 hold buffers (2,154 in tile-17)"
tile-18,2026-12-26,952aca0,ciu_tile,global_route,-0.040,-2.449,0.012,0,,11504.7,58.2,86640,"worst path from the stage-0 context register into the set-aside bound's F (u_narrow.aside_f_65_)"
tile-18,2026-12-26,952aca0,ciu_tile,route,,,,0,0,11504.7,58.2,86640,"6 threads, 52 minutes, peak 23.6 GB; 0 violations (18,149 after the first iteration); 465,266 um"
tile-18,2026-12-26,952aca0,ciu_tile,final,-0.021,-0.656,0.010,0,0,11504.7,58.2,86640,"ECO: 123 threshold-flavor swaps took routed setup from -24.9 to -21.1 ps; setup and utilization both missed"
tile-19,2026-12-26,5b4e068,ciu_tile,synth,,,,,,9440.3,,72907,"set-aside bound's F against the least of the loop register's values in one comparison (b3c5a42); 9,932 flops"
tile-19,2026-12-26,5b4e068,ciu_tile,global_place,-0.292,-289.039,-0.010,,,10800.8,54.6,80684,
tile-19,2026-12-26,5b4e068,ciu_tile,place,-0.032,-5.397,0.011,,,11116.4,56.2,83337,
tile-19,2026-12-26,5b4e068,ciu_tile,clock_tree,-0.041,-8.845,0.010,,,11371.5,57.5,85273,"hold margin 10 ps: 1,138 hold buffers (2,405 in tile-18)"
tile-19,2026-12-26,5b4e068,ciu_tile,global_route,-0.076,-22.799,0.007,0,,11426.1,57.8,85719,"worst path from u_narrow.b123_0_ through the sign test and the half choice into the bound's Z (u_narrow.aside_z_61_); detailed route stopped at its start"
tile-20,2026-12-26,0810a2e,ciu_tile,synth,,,,,,9450.6,,72970,"stage 0 registers b01234 and the sign sums' tests (31ebada); hop ports on HB1xp67 (0810a2e); 9,963 flops"
tile-20,2026-12-26,0810a2e,ciu_tile,global_place,-0.292,-257.491,-0.010,,,10879.2,55.0,81661,
tile-20,2026-12-26,0810a2e,ciu_tile,place,-0.026,-1.098,0.013,,,11189.7,56.6,84450,
tile-20,2026-12-26,0810a2e,ciu_tile,clock_tree,-0.016,-0.558,0.009,,,11441.2,57.9,86354,"1,099 hold buffers, 472 of them between an input port and its buffer; a 46-buffer chain from the setup repair"
tile-20,2026-12-26,0810a2e,ciu_tile,global_route,-0.052,-6.443,0.008,0,,11495.0,58.1,86791,"worst path from the ray setup's step into the iterative unit's counter; detailed route stopped at its start"
tile-21,2026-12-26,428019a,ciu_tile,synth,,,,,,9497.1,,73071,"Newton outcome and the last split point in stage 0 (447fc84); shift count from the exponents alone (4de6888); 9,963 flops"
tile-21,2026-12-26,428019a,ciu_tile,global_place,-0.153,-105.997,-0.010,,,10833.4,54.8,80493,
tile-21,2026-12-26,428019a,ciu_tile,place,0.003,0.000,0.024,,,11096.4,56.1,82372,"fanout cap 64; input hop ports on HB4xp67"
tile-21,2026-12-26,428019a,ciu_tile,clock_tree,0.009,0.000,0.010,,,11295.2,57.1,83827,"746 hold cells"
tile-21,2026-12-26,428019a,ciu_tile,global_route,-0.002,-0.002,0.009,0,,11341.8,57.3,84248,"156 more hold cells; 601,532 um"
tile-21,2026-12-26,428019a,ciu_tile,route,,,,0,0,11341.8,57.3,84248,"6 threads, 54 minutes, peak 23.5 GB; 0 violations (25,639 after the first iteration); 467,921 um"
tile-21,2026-12-26,428019a,ciu_tile,final,0.011,0.000,0.002,0,0,11341.8,57.3,84248,"ECO: routed setup -10.4 ps, 33 threshold swaps; checks/targets.py 57.3%, SLVT 3.7%"
top-19,2026-12-26,428019a,ciu_top,global_place,-0.909,-7.534,0.005,,,3878.7,50.7,23311,"on run tile-21's global-route views"
top-19,2026-12-26,428019a,ciu_top,place,0.087,0.000,0.029,,,4168.3,52.9,25073,
top-19,2026-12-26,428019a,ciu_top,clock_tree,-0.036,-1.352,-0.046,,,4648.3,56.6,28680,"on run tile-21's routed views; registers matched to the tiles' within 6.2 ps at SS and 3.3 ps at FF"
top-19,2026-12-26,428019a,ciu_top,global_route,-0.041,-0.249,0.004,0,,4844.2,58.0,29618,"first route 26 extra iterations, last route 16, no overflow, 819,545 um; checks/targets.py 50.9% of the strip, SLVT 0.7%; worst path hit_ready into the hit FIFO's word gates"
tile-22,2026-12-26,ee910d3,ciu_tile,final,0.011,0.000,0.004,0,0,11343.4,57.4,84263,"clock ECO on run tile-21's route: 5 registers to near leaves, 9 to a split BUFx8 leaf with 12 hold cells on their inputs, BUFx2 before 2 broadcast registers; 31 nets routed again; TT clock slew 54.7 ps at most"
top-20,2026-12-26,151f371,ciu_top,global_place,-0.909,-7.534,0.005,,,3878.7,50.7,23311,"on run tile-21's global-route views; hit FIFO words in stripes"
top-20,2026-12-26,151f371,ciu_top,place,0.018,0.000,0.029,,,4168.4,52.9,25074,
top-20,2026-12-26,151f371,ciu_top,clock_tree,-0.034,-0.567,-0.045,,,4621.5,56.3,28442,"on run tile-22's routed views; registers matched to the tiles' within 0.4 ps at SS and 5.0 ps at FF"
top-20,2026-12-27,151f371,ciu_top,global_route,-0.036,-0.050,-0.000,0,,4791.3,57.6,29172,"first route 49 extra iterations, last route 11, no overflow, 829,071 um; checks/targets.py 50.6% of the strip, SLVT 0.4%; the first start on run top-19's placement did not converge"
top-20,2026-12-27,151f371,ciu_top,route,,,,0,0,4791.3,57.6,29172,"46 passes, 17,211 violations after the first and none after the last, 59 min on 12 threads, peak 11.4 GB, 758,922 um, no antenna violation"
top-20,2026-12-27,0c4fe25,ciu_top,eco,,,,0,0,,,,"third start: edits as the first (setup +11.8 ps and hold +6.4 ps estimated, 893 cells more), then every net routed again from a new global route (no overflow, 832,505 um), no violation after 8 passes, 760,365 um; the first start stopped on DRT-1231, the second left one M6 short"
top-20,2026-12-27,0c4fe25,ciu_top,final,-0.138,-0.269,-0.004,,,4998.2,59.2,30065,"stall paths into row 3 miss setup (long-wire buffers beside the repeaters); checks/targets.py 50.8% of the strip, SLVT 1.5%; whole signoff SIGNOFF FAIL, 26 passed"
