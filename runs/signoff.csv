name,figure,value
tdec_lane,bench_decode_cycles,11699
tdec_lane,cell_area_um2,90549.4
tdec_lane,core_area_um2,199265
tdec_lane,die_area_um2,214825
tdec_lane,excepted_endpoints,324
tdec_lane,exceptions,7
tdec_lane,hold_slack_ns,0.020122
tdec_lane,max_delays_ns,14.598
tdec_lane,period_ns,7.299
tdec_lane,power_mw,6.86148
tdec_lane,setup_slack_ns,0.083968
tdec_lane,synth_cells,4851
tdec_lane,timed_endpoints,2922
tdec_lane,wire_length_um,247098
tdec_top,bench_decode_cycles,11699
tdec_top,cell_area_um2,754645
tdec_top,core_area_um2,3.53296e+06
tdec_top,die_area_um2,3.59752e+06
tdec_top,excepted_endpoints,633
tdec_top,exceptions,20
tdec_top,hold_slack_ns,0.046537
tdec_top,max_delays_ns,57.299
tdec_top,period_ns,7.299
tdec_top,power_mw,115.902
tdec_top,setup_slack_ns,-2.27017
tdec_top,synth_cells,31918
tdec_top,timed_endpoints,32574
tdec_top,wire_length_um,3.6807e+06
