name,figure,value
tdec_lane,bench_decode_cycles,10758
tdec_lane,cell_area_um2,107113
tdec_lane,core_area_um2,229757
tdec_lane,die_area_um2,246421
tdec_lane,excepted_endpoints,300
tdec_lane,exceptions,7
tdec_lane,hold_slack_ns,0.033777
tdec_lane,max_delays_ns,14.598
tdec_lane,period_ns,7.299
tdec_lane,power_mw,3.34222
tdec_lane,setup_slack_ns,0.221118
tdec_lane,synth_cells,6929
tdec_lane,timed_endpoints,3175
tdec_lane,wire_length_um,295403
tdec_top,bench_decode_cycles,10758
tdec_top,cell_area_um2,822112
tdec_top,core_area_um2,3.90783e+06
tdec_top,die_area_um2,3.97572e+06
tdec_top,excepted_endpoints,481
tdec_top,exceptions,20
tdec_top,hold_slack_ns,0.032684
tdec_top,max_delays_ns,57.299
tdec_top,period_ns,7.299
tdec_top,power_mw,90.2793
tdec_top,setup_slack_ns,0.181615
tdec_top,synth_cells,44083
tdec_top,timed_endpoints,34518
tdec_top,wire_length_um,3.74041e+06
