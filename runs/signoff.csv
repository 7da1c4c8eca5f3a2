name,figure,value
gce_lane,bench_ingress_elements_per_cycle,16
gce_lane,cell_area_um2,2165.29
gce_lane,core_area_um2,9039.16
gce_lane,die_area_um2,9185.55
gce_lane,excepted_endpoints,0
gce_lane,exceptions,2
gce_lane,hold_slack_ns,0.012718
gce_lane,period_ns,0.943
gce_lane,power_mw,40.6562
gce_lane,setup_slack_ns,0.158052
gce_lane,synth_cells,11505
gce_lane,timed_endpoints,11698
gce_lane,wire_length_um,95047.7
gce_lane_eco,bench_ingress_elements_per_cycle,16
gce_lane_eco,cell_area_um2,2179.56
gce_lane_eco,core_area_um2,9039.16
gce_lane_eco,die_area_um2,9185.55
gce_lane_eco,excepted_endpoints,0
gce_lane_eco,exceptions,2
gce_lane_eco,hold_slack_ns,0.012685
gce_lane_eco,period_ns,0.943
gce_lane_eco,power_mw,40.6931
gce_lane_eco,setup_slack_ns,0.155614
gce_lane_eco,synth_cells,11547
gce_lane_eco,timed_endpoints,11708
gce_lane_eco,wire_length_um,98295.8
gce_lane_fast,bench_ingress_elements_per_cycle,16
gce_lane_fast,cell_area_um2,2165.29
gce_lane_fast,core_area_um2,9039.16
gce_lane_fast,die_area_um2,9185.55
gce_lane_fast,excepted_endpoints,0
gce_lane_fast,exceptions,2
gce_lane_fast,hold_slack_ns,0.012718
gce_lane_fast,period_ns,0.8
gce_lane_fast,power_mw,44.4091
gce_lane_fast,setup_slack_ns,0.041659
gce_lane_fast,synth_cells,11505
gce_lane_fast,timed_endpoints,11698
gce_lane_fast,wire_length_um,95047.7
gce_lane_fast_eco,bench_ingress_elements_per_cycle,16
gce_lane_fast_eco,cell_area_um2,2179.56
gce_lane_fast_eco,core_area_um2,9039.16
gce_lane_fast_eco,die_area_um2,9185.55
gce_lane_fast_eco,excepted_endpoints,0
gce_lane_fast_eco,exceptions,2
gce_lane_fast_eco,hold_slack_ns,0.012685
gce_lane_fast_eco,period_ns,0.8
gce_lane_fast_eco,power_mw,44.4526
gce_lane_fast_eco,setup_slack_ns,0.041776
gce_lane_fast_eco,synth_cells,11547
gce_lane_fast_eco,timed_endpoints,11708
gce_lane_fast_eco,wire_length_um,98295.8
gce_lane_fast_metal,bench_ingress_elements_per_cycle,16
gce_lane_fast_metal,cell_area_um2,2179.56
gce_lane_fast_metal,core_area_um2,9039.16
gce_lane_fast_metal,die_area_um2,9185.55
gce_lane_fast_metal,excepted_endpoints,0
gce_lane_fast_metal,exceptions,2
gce_lane_fast_metal,hold_slack_ns,0.013298
gce_lane_fast_metal,period_ns,0.8
gce_lane_fast_metal,power_mw,44.4653
gce_lane_fast_metal,setup_slack_ns,0.041777
gce_lane_fast_metal,synth_cells,11855
gce_lane_fast_metal,timed_endpoints,11708
gce_lane_fast_metal,wire_length_um,99880
gce_lane_metal,bench_ingress_elements_per_cycle,16
gce_lane_metal,cell_area_um2,2179.56
gce_lane_metal,core_area_um2,9039.16
gce_lane_metal,die_area_um2,9185.55
gce_lane_metal,excepted_endpoints,0
gce_lane_metal,exceptions,2
gce_lane_metal,hold_slack_ns,0.013298
gce_lane_metal,period_ns,0.943
gce_lane_metal,power_mw,40.7039
gce_lane_metal,setup_slack_ns,0.154947
gce_lane_metal,synth_cells,11855
gce_lane_metal,timed_endpoints,11708
gce_lane_metal,wire_length_um,99880
gce_top,bench_ingress_elements_per_cycle,16
gce_top,cell_area_um2,10565.9
gce_top,core_area_um2,31736
gce_top,die_area_um2,116187
gce_top,excepted_endpoints,4
gce_top,exceptions,6
gce_top,hold_slack_ns,0.008748
gce_top,max_delays_ns,5.943
gce_top,period_ns,0.943
gce_top,power_mw,346.442
gce_top,setup_slack_ns,0.136104
gce_top,synth_cells,35425
gce_top,timed_endpoints,69940
gce_top,wire_length_um,740642
gce_top_eco,bench_ingress_elements_per_cycle,16
gce_top_eco,cell_area_um2,10565.9
gce_top_eco,core_area_um2,31736
gce_top_eco,die_area_um2,116187
gce_top_eco,excepted_endpoints,4
gce_top_eco,exceptions,6
gce_top_eco,hold_slack_ns,0.008748
gce_top_eco,max_delays_ns,5.943
gce_top_eco,period_ns,0.943
gce_top_eco,power_mw,346.738
gce_top_eco,setup_slack_ns,0.136104
gce_top_eco,synth_cells,35425
gce_top_eco,timed_endpoints,69940
gce_top_eco,wire_length_um,740642
gce_top_fast,bench_ingress_elements_per_cycle,16
gce_top_fast,cell_area_um2,10565.9
gce_top_fast,core_area_um2,31736
gce_top_fast,die_area_um2,116187
gce_top_fast,excepted_endpoints,4
gce_top_fast,exceptions,6
gce_top_fast,hold_slack_ns,0.008748
gce_top_fast,max_delays_ns,5.8
gce_top_fast,period_ns,0.8
gce_top_fast,power_mw,380.225
gce_top_fast,setup_slack_ns,0.010186
gce_top_fast,synth_cells,35425
gce_top_fast,timed_endpoints,69940
gce_top_fast,wire_length_um,740642
gce_top_fast_eco,bench_ingress_elements_per_cycle,16
gce_top_fast_eco,cell_area_um2,10565.9
gce_top_fast_eco,core_area_um2,31736
gce_top_fast_eco,die_area_um2,116187
gce_top_fast_eco,excepted_endpoints,4
gce_top_fast_eco,exceptions,6
gce_top_fast_eco,hold_slack_ns,0.008748
gce_top_fast_eco,max_delays_ns,5.8
gce_top_fast_eco,period_ns,0.8
gce_top_fast_eco,power_mw,380.573
gce_top_fast_eco,setup_slack_ns,0.010186
gce_top_fast_eco,synth_cells,35425
gce_top_fast_eco,timed_endpoints,69940
gce_top_fast_eco,wire_length_um,740642
gce_top_fast_metal,bench_ingress_elements_per_cycle,16
gce_top_fast_metal,cell_area_um2,10565.9
gce_top_fast_metal,core_area_um2,31736
gce_top_fast_metal,die_area_um2,116187
gce_top_fast_metal,excepted_endpoints,4
gce_top_fast_metal,exceptions,6
gce_top_fast_metal,hold_slack_ns,0.008748
gce_top_fast_metal,max_delays_ns,5.8
gce_top_fast_metal,period_ns,0.8
gce_top_fast_metal,power_mw,380.674
gce_top_fast_metal,setup_slack_ns,0.010186
gce_top_fast_metal,synth_cells,35425
gce_top_fast_metal,timed_endpoints,69940
gce_top_fast_metal,wire_length_um,740642
gce_top_metal,bench_ingress_elements_per_cycle,16
gce_top_metal,cell_area_um2,10565.9
gce_top_metal,core_area_um2,31736
gce_top_metal,die_area_um2,116187
gce_top_metal,excepted_endpoints,4
gce_top_metal,exceptions,6
gce_top_metal,hold_slack_ns,0.008748
gce_top_metal,max_delays_ns,5.943
gce_top_metal,period_ns,0.943
gce_top_metal,power_mw,346.823
gce_top_metal,setup_slack_ns,0.136104
gce_top_metal,synth_cells,35425
gce_top_metal,timed_endpoints,69940
gce_top_metal,wire_length_um,740642
