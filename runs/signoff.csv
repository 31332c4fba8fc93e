name,figure,value
vpu_lane,bench_fma_peak_pct,100
vpu_lane,bench_spare_fma_pct,66.7
vpu_lane,cell_area_um2,4034.77
vpu_lane,core_area_um2,8838.19
vpu_lane,die_area_um2,9259.87
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,1
vpu_lane,hold_slack_ns,-0.018218
vpu_lane,period_ns,1.111
vpu_lane,power_mw,49.3099
vpu_lane,setup_slack_ns,-0.00803
vpu_lane,synth_cells,26661
vpu_lane,timed_endpoints,11862
vpu_lane,wire_length_um,216927
vpu_top,bench_fma_peak_pct,100
vpu_top,bench_spare_fma_pct,66.7
vpu_top,cell_area_um2,5682.53
vpu_top,core_area_um2,48427.5
vpu_top,die_area_um2,49400.5
vpu_top,excepted_endpoints,1918
vpu_top,exceptions,9
vpu_top,hold_slack_ns,-0.088017
vpu_top,max_delays_ns,11.111
vpu_top,period_ns,1.111
vpu_top,power_mw,249.184
vpu_top,setup_slack_ns,-0.175693
vpu_top,synth_cells,30532
vpu_top,timed_endpoints,36332
vpu_top,wire_length_um,590156
