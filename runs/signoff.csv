name,figure,value
vpu_lane,bench_fma_peak_pct,100
vpu_lane,bench_spare_fma_pct,66.7
vpu_lane,cell_area_um2,3925.49
vpu_lane,core_area_um2,8838.19
vpu_lane,die_area_um2,9259.87
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,1
vpu_lane,hold_slack_ns,0.007477
vpu_lane,period_ns,1.111
vpu_lane,power_mw,36.8983
vpu_lane,setup_slack_ns,0.04411
vpu_lane,synth_cells,26510
vpu_lane,timed_endpoints,11978
vpu_lane,wire_length_um,203850
vpu_top,bench_fma_peak_pct,100
vpu_top,bench_spare_fma_pct,66.7
vpu_top,cell_area_um2,5906.39
vpu_top,core_area_um2,51346.4
vpu_top,die_area_um2,52374.9
vpu_top,excepted_endpoints,2036
vpu_top,exceptions,9
vpu_top,hold_slack_ns,0.010044
vpu_top,max_delays_ns,11.111
vpu_top,period_ns,1.111
vpu_top,power_mw,184.209
vpu_top,setup_slack_ns,0.0409
vpu_top,synth_cells,31029
vpu_top,timed_endpoints,37284
vpu_top,wire_length_um,483687
