name,figure,value
pme_lane,bench_values_bytes_per_cycle,64
pme_lane,cell_area_um2,5851.61
pme_lane,core_area_um2,16912.3
pme_lane,die_area_um2,17562.4
pme_lane,excepted_endpoints,0
pme_lane,exceptions,4
pme_lane,hold_slack_ns,0.002415
pme_lane,period_ns,1.111
pme_lane,power_mw,34.7142
pme_lane,setup_slack_ns,0.003389
pme_lane,synth_cells,30300
pme_lane,timed_endpoints,30316
pme_lane,wire_length_um,398025
pme_lane_respin,bench_values_bytes_per_cycle,64
pme_lane_respin,cell_area_um2,5851.61
pme_lane_respin,core_area_um2,16912.3
pme_lane_respin,die_area_um2,17562.4
pme_lane_respin,excepted_endpoints,0
pme_lane_respin,exceptions,4
pme_lane_respin,hold_slack_ns,0.001821
pme_lane_respin,period_ns,1.111
pme_lane_respin,power_mw,34.7146
pme_lane_respin,setup_slack_ns,0.003381
pme_lane_respin,synth_cells,30179
pme_lane_respin,timed_endpoints,30316
pme_lane_respin,wire_length_um,398170
pme_manager,bench_values_bytes_per_cycle,64
pme_manager,cell_area_um2,3801.53
pme_manager,core_area_um2,16008.1
pme_manager,die_area_um2,16577.6
pme_manager,excepted_endpoints,0
pme_manager,exceptions,4
pme_manager,hold_slack_ns,0.008166
pme_manager,period_ns,1.111
pme_manager,power_mw,48.1793
pme_manager,setup_slack_ns,0.022334
pme_manager,synth_cells,20641
pme_manager,timed_endpoints,24122
pme_manager,wire_length_um,267890
pme_top,bench_values_bytes_per_cycle,64
pme_top,cell_area_um2,1395.15
pme_top,core_area_um2,102275
pme_top,die_area_um2,105229
pme_top,excepted_endpoints,344
pme_top,exceptions,10
pme_top,hold_slack_ns,0.008367
pme_top,max_delays_ns,1.111
pme_top,period_ns,1.111
pme_top,power_mw,190.22
pme_top,setup_slack_ns,0.04636
pme_top,synth_cells,6430
pme_top,timed_endpoints,15398
pme_top,wire_length_um,271909
pme_top_respin,bench_values_bytes_per_cycle,64
pme_top_respin,cell_area_um2,1395.15
pme_top_respin,core_area_um2,102275
pme_top_respin,die_area_um2,105229
pme_top_respin,excepted_endpoints,344
pme_top_respin,exceptions,10
pme_top_respin,hold_slack_ns,0.008367
pme_top_respin,max_delays_ns,1.111
pme_top_respin,period_ns,1.111
pme_top_respin,power_mw,190.221
pme_top_respin,setup_slack_ns,0.04636
pme_top_respin,synth_cells,6430
pme_top_respin,timed_endpoints,15398
pme_top_respin,wire_length_um,271909
