name,figure,value
pme_lane,bench_values_bytes_per_cycle,64
pme_lane,cell_area_um2,5504.66
pme_lane,core_area_um2,16912.3
pme_lane,die_area_um2,17562.4
pme_lane,excepted_endpoints,0
pme_lane,exceptions,4
pme_lane,hold_slack_ns,0.005587
pme_lane,period_ns,1.111
pme_lane,power_mw,34.0795
pme_lane,setup_slack_ns,-0.083399
pme_lane,synth_cells,28663
pme_lane,timed_endpoints,28820
pme_lane,wire_length_um,393621
pme_manager,bench_values_bytes_per_cycle,64
pme_manager,cell_area_um2,3668.68
pme_manager,core_area_um2,16008.1
pme_manager,die_area_um2,16577.6
pme_manager,excepted_endpoints,0
pme_manager,exceptions,4
pme_manager,hold_slack_ns,0.000822
pme_manager,period_ns,1.111
pme_manager,power_mw,46.4393
pme_manager,setup_slack_ns,0.006298
pme_manager,synth_cells,19952
pme_manager,timed_endpoints,23552
pme_manager,wire_length_um,244896
pme_top,bench_values_bytes_per_cycle,64
pme_top,cell_area_um2,1347.85
pme_top,core_area_um2,102275
pme_top,die_area_um2,105229
pme_top,excepted_endpoints,344
pme_top,exceptions,10
pme_top,hold_slack_ns,-0.003645
pme_top,max_delays_ns,1.111
pme_top,period_ns,1.111
pme_top,power_mw,185.993
pme_top,setup_slack_ns,0.038968
pme_top,synth_cells,6443
pme_top,timed_endpoints,15210
pme_top,wire_length_um,271491
