name,figure,value
acl_lane,bench_bist_cycles,17959
acl_lane,bench_lane_mpps,18.752
acl_lane,cell_area_um2,351426
acl_lane,core_area_um2,1.11405e+06
acl_lane,die_area_um2,1.1305e+06
acl_lane,excepted_endpoints,0
acl_lane,exceptions,11
acl_lane,hold_slack_ns,0.072941
acl_lane,period_ns,6.666
acl_lane,power_mw,26.8309
acl_lane,setup_slack_ns,0.068507
acl_lane,synth_cells,10135
acl_lane,timed_endpoints,39963
acl_lane,wire_length_um,1.4478e+06
acl_top,bench_bist_cycles,17959
acl_top,bench_lane_mpps,18.752
acl_top,cell_area_um2,357660
acl_top,core_area_um2,1.48988e+06
acl_top,die_area_um2,6.2868e+06
acl_top,excepted_endpoints,970
acl_top,exceptions,21
acl_top,hold_slack_ns,0.086446
acl_top,max_delays_ns,6.666
acl_top,period_ns,6.666
acl_top,power_mw,160.54
acl_top,setup_slack_ns,0.117232
acl_top,synth_cells,9527
acl_top,timed_endpoints,41005
acl_top,wire_length_um,4.20998e+06
