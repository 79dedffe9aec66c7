name,figure,value
acl_lane,bench_bist_cycles,17958
acl_lane,bench_lane_mpps,16.667
acl_lane,cell_area_um2,348276
acl_lane,core_area_um2,1.11405e+06
acl_lane,die_area_um2,1.1305e+06
acl_lane,excepted_endpoints,0
acl_lane,exceptions,10
acl_lane,hold_slack_ns,0.067321
acl_lane,period_ns,7.5
acl_lane,power_mw,24.2717
acl_lane,setup_slack_ns,0.063819
acl_lane,synth_cells,10175
acl_lane,timed_endpoints,40321
acl_lane,wire_length_um,1.40443e+06
acl_top,bench_bist_cycles,17958
acl_top,bench_lane_mpps,16.667
acl_top,cell_area_um2,344796
acl_top,core_area_um2,1.48988e+06
acl_top,die_area_um2,6.2868e+06
acl_top,excepted_endpoints,986
acl_top,exceptions,20
acl_top,hold_slack_ns,0.035027
acl_top,max_delays_ns,7.5
acl_top,period_ns,7.5
acl_top,power_mw,144.586
acl_top,setup_slack_ns,0.118221
acl_top,synth_cells,9459
acl_top,timed_endpoints,41212
acl_top,wire_length_um,4.27614e+06
