name,figure,value
gce_lane,bench_ingress_elements_per_cycle,16
gce_lane,cell_area_um2,2149.47
gce_lane,core_area_um2,9039.16
gce_lane,die_area_um2,9185.55
gce_lane,excepted_endpoints,0
gce_lane,exceptions,2
gce_lane,hold_slack_ns,0.011681
gce_lane,period_ns,0.943
gce_lane,power_mw,40.5657
gce_lane,setup_slack_ns,0.062176
gce_lane,synth_cells,11297
gce_lane,timed_endpoints,11698
gce_lane,wire_length_um,90524.5
gce_lane_eco,bench_ingress_elements_per_cycle,16
gce_lane_eco,cell_area_um2,2164.9
gce_lane_eco,core_area_um2,9039.16
gce_lane_eco,die_area_um2,9185.55
gce_lane_eco,excepted_endpoints,0
gce_lane_eco,exceptions,2
gce_lane_eco,hold_slack_ns,0.010385
gce_lane_eco,period_ns,0.943
gce_lane_eco,power_mw,40.6
gce_lane_eco,setup_slack_ns,0.061661
gce_lane_eco,synth_cells,11439
gce_lane_eco,timed_endpoints,11708
gce_lane_eco,wire_length_um,93281.3
gce_top,bench_ingress_elements_per_cycle,16
gce_top,cell_area_um2,10456.1
gce_top,core_area_um2,31736
gce_top,die_area_um2,116187
gce_top,excepted_endpoints,4
gce_top,exceptions,6
gce_top,hold_slack_ns,0.004103
gce_top,max_delays_ns,0.943
gce_top,period_ns,0.943
gce_top,power_mw,345.478
gce_top,setup_slack_ns,0.023573
gce_top,synth_cells,34710
gce_top,timed_endpoints,69944
gce_top,wire_length_um,711367
gce_top_eco,bench_ingress_elements_per_cycle,16
gce_top_eco,cell_area_um2,10456.1
gce_top_eco,core_area_um2,31736
gce_top_eco,die_area_um2,116187
gce_top_eco,excepted_endpoints,4
gce_top_eco,exceptions,6
gce_top_eco,hold_slack_ns,0.004103
gce_top_eco,max_delays_ns,0.943
gce_top_eco,period_ns,0.943
gce_top_eco,power_mw,345.753
gce_top_eco,setup_slack_ns,0.022336
gce_top_eco,synth_cells,34710
gce_top_eco,timed_endpoints,69944
gce_top_eco,wire_length_um,711367
