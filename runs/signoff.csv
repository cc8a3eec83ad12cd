name,figure,value
siarnaq_pcs,bench_activity_from_ns,1120
siarnaq_pcs,bench_activity_to_ns,413234
siarnaq_pcs,bench_estimate_cycles,2445
siarnaq_pcs,bench_refresh_lines,8
siarnaq_pcs,cell_area_um2,526255
siarnaq_pcs,core_area_um2,5.56626e+06
siarnaq_pcs,die_area_um2,5.66858e+06
siarnaq_pcs,estimate_cycles_per_4_lines,1222.5
siarnaq_pcs,excepted_endpoints,6386
siarnaq_pcs,exceptions,24
siarnaq_pcs,hold_slack_ns,0.087639
siarnaq_pcs,max_delays_ns,36
siarnaq_pcs,period_ns,13.333
siarnaq_pcs,power_mw,101.56
siarnaq_pcs,setup_slack_ns,1.35525
siarnaq_pcs,synth_cells,39124
siarnaq_pcs,timed_endpoints,43939
siarnaq_pcs,wire_length_um,2.46e+06
siarnaq_pcs_lanes2,bench_activity_from_ns,1227
siarnaq_pcs_lanes2,bench_activity_to_ns,395340
siarnaq_pcs_lanes2,bench_estimate_cycles,1274
siarnaq_pcs_lanes2,bench_refresh_lines,4
siarnaq_pcs_lanes2,cell_area_um2,631787
siarnaq_pcs_lanes2,core_area_um2,5.77757e+06
siarnaq_pcs_lanes2,die_area_um2,5.88136e+06
siarnaq_pcs_lanes2,estimate_cycles_per_4_lines,1274
siarnaq_pcs_lanes2,excepted_endpoints,6812
siarnaq_pcs_lanes2,exceptions,24
siarnaq_pcs_lanes2,hold_slack_ns,0.095952
siarnaq_pcs_lanes2,max_delays_ns,36
siarnaq_pcs_lanes2,period_ns,13.333
siarnaq_pcs_lanes2,power_mw,106.754
siarnaq_pcs_lanes2,setup_slack_ns,1.26162
siarnaq_pcs_lanes2,synth_cells,46626
siarnaq_pcs_lanes2,timed_endpoints,51694
siarnaq_pcs_lanes2,wire_length_um,2.73189e+06
siarnaq_pcs_lanes2_90mhz,bench_activity_from_ns,1022
siarnaq_pcs_lanes2_90mhz,bench_activity_to_ns,329460
siarnaq_pcs_lanes2_90mhz,bench_estimate_cycles,1268
siarnaq_pcs_lanes2_90mhz,bench_refresh_lines,4
siarnaq_pcs_lanes2_90mhz,cell_area_um2,631045
siarnaq_pcs_lanes2_90mhz,core_area_um2,5.77757e+06
siarnaq_pcs_lanes2_90mhz,die_area_um2,5.88136e+06
siarnaq_pcs_lanes2_90mhz,estimate_cycles_per_4_lines,1268
siarnaq_pcs_lanes2_90mhz,excepted_endpoints,6812
siarnaq_pcs_lanes2_90mhz,exceptions,24
siarnaq_pcs_lanes2_90mhz,hold_slack_ns,0.078116
siarnaq_pcs_lanes2_90mhz,max_delays_ns,36
siarnaq_pcs_lanes2_90mhz,period_ns,11.111
siarnaq_pcs_lanes2_90mhz,power_mw,115.506
siarnaq_pcs_lanes2_90mhz,setup_slack_ns,0.348454
siarnaq_pcs_lanes2_90mhz,synth_cells,49275
siarnaq_pcs_lanes2_90mhz,timed_endpoints,51694
siarnaq_pcs_lanes2_90mhz,wire_length_um,2.72521e+06
siarnaq_pcs_lanes2_id,bench_activity_from_ns,1227
siarnaq_pcs_lanes2_id,bench_activity_to_ns,395340
siarnaq_pcs_lanes2_id,bench_estimate_cycles,1274
siarnaq_pcs_lanes2_id,bench_refresh_lines,4
siarnaq_pcs_lanes2_id,cell_area_um2,631787
siarnaq_pcs_lanes2_id,core_area_um2,5.77757e+06
siarnaq_pcs_lanes2_id,die_area_um2,5.88136e+06
siarnaq_pcs_lanes2_id,estimate_cycles_per_4_lines,1274
siarnaq_pcs_lanes2_id,excepted_endpoints,6812
siarnaq_pcs_lanes2_id,exceptions,24
siarnaq_pcs_lanes2_id,hold_slack_ns,0.095952
siarnaq_pcs_lanes2_id,max_delays_ns,36
siarnaq_pcs_lanes2_id,period_ns,13.333
siarnaq_pcs_lanes2_id,power_mw,106.754
siarnaq_pcs_lanes2_id,setup_slack_ns,1.26162
siarnaq_pcs_lanes2_id,synth_cells,47312
siarnaq_pcs_lanes2_id,timed_endpoints,51694
siarnaq_pcs_lanes2_id,wire_length_um,2.73411e+06
siarnaq_pcs_peak_min,bench_activity_from_ns,1227
siarnaq_pcs_peak_min,bench_activity_to_ns,413341
siarnaq_pcs_peak_min,bench_estimate_cycles,2445
siarnaq_pcs_peak_min,bench_refresh_lines,8
siarnaq_pcs_peak_min,cell_area_um2,527705
siarnaq_pcs_peak_min,core_area_um2,5.56626e+06
siarnaq_pcs_peak_min,die_area_um2,5.66858e+06
siarnaq_pcs_peak_min,estimate_cycles_per_4_lines,1222.5
siarnaq_pcs_peak_min,excepted_endpoints,6420
siarnaq_pcs_peak_min,exceptions,24
siarnaq_pcs_peak_min,hold_slack_ns,0.095141
siarnaq_pcs_peak_min,max_delays_ns,36
siarnaq_pcs_peak_min,period_ns,13.333
siarnaq_pcs_peak_min,power_mw,101.59
siarnaq_pcs_peak_min,setup_slack_ns,1.10391
siarnaq_pcs_peak_min,synth_cells,39298
siarnaq_pcs_peak_min,timed_endpoints,43999
siarnaq_pcs_peak_min,wire_length_um,2.50294e+06
