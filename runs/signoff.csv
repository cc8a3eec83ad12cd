name,figure,value
siarnaq_pcs,bench_activity_from_ns,1120
siarnaq_pcs,bench_activity_to_ns,413234
siarnaq_pcs,bench_estimate_cycles,2445
siarnaq_pcs,bench_refresh_lines,8
siarnaq_pcs,cell_area_um2,530734
siarnaq_pcs,core_area_um2,5.58554e+06
siarnaq_pcs,die_area_um2,5.69195e+06
siarnaq_pcs,estimate_cycles_per_4_lines,1222.5
siarnaq_pcs,excepted_endpoints,6364
siarnaq_pcs,exceptions,24
siarnaq_pcs,hold_slack_ns,0.07809
siarnaq_pcs,max_delays_ns,36
siarnaq_pcs,period_ns,13.333
siarnaq_pcs,power_mw,101.18
siarnaq_pcs,setup_slack_ns,1.29852
siarnaq_pcs,synth_cells,41144
siarnaq_pcs,timed_endpoints,43836
siarnaq_pcs,wire_length_um,2.41588e+06
siarnaq_pcs_lanes2,bench_activity_from_ns,1227
siarnaq_pcs_lanes2,bench_activity_to_ns,395340
siarnaq_pcs_lanes2,bench_estimate_cycles,1274
siarnaq_pcs_lanes2,bench_refresh_lines,4
siarnaq_pcs_lanes2,cell_area_um2,628453
siarnaq_pcs_lanes2,core_area_um2,5.79372e+06
siarnaq_pcs_lanes2,die_area_um2,5.89824e+06
siarnaq_pcs_lanes2,estimate_cycles_per_4_lines,1274
siarnaq_pcs_lanes2,excepted_endpoints,6834
siarnaq_pcs_lanes2,exceptions,24
siarnaq_pcs_lanes2,hold_slack_ns,0.092279
siarnaq_pcs_lanes2,max_delays_ns,36
siarnaq_pcs_lanes2,period_ns,13.333
siarnaq_pcs_lanes2,power_mw,106.458
siarnaq_pcs_lanes2,setup_slack_ns,0.479059
siarnaq_pcs_lanes2,synth_cells,49355
siarnaq_pcs_lanes2,timed_endpoints,51625
siarnaq_pcs_lanes2,wire_length_um,2.73512e+06
siarnaq_pcs_lanes2_90mhz,bench_activity_from_ns,1022
siarnaq_pcs_lanes2_90mhz,bench_activity_to_ns,329460
siarnaq_pcs_lanes2_90mhz,bench_estimate_cycles,1268
siarnaq_pcs_lanes2_90mhz,bench_refresh_lines,4
siarnaq_pcs_lanes2_90mhz,cell_area_um2,635138
siarnaq_pcs_lanes2_90mhz,core_area_um2,5.77757e+06
siarnaq_pcs_lanes2_90mhz,die_area_um2,5.88136e+06
siarnaq_pcs_lanes2_90mhz,estimate_cycles_per_4_lines,1268
siarnaq_pcs_lanes2_90mhz,excepted_endpoints,6830
siarnaq_pcs_lanes2_90mhz,exceptions,24
siarnaq_pcs_lanes2_90mhz,hold_slack_ns,0.082141
siarnaq_pcs_lanes2_90mhz,max_delays_ns,36
siarnaq_pcs_lanes2_90mhz,period_ns,11.111
siarnaq_pcs_lanes2_90mhz,power_mw,115.661
siarnaq_pcs_lanes2_90mhz,setup_slack_ns,0.650973
siarnaq_pcs_lanes2_90mhz,synth_cells,47639
siarnaq_pcs_lanes2_90mhz,timed_endpoints,51623
siarnaq_pcs_lanes2_90mhz,wire_length_um,2.72627e+06
siarnaq_pcs_lanes2_id,bench_activity_from_ns,1227
siarnaq_pcs_lanes2_id,bench_activity_to_ns,395340
siarnaq_pcs_lanes2_id,bench_estimate_cycles,1274
siarnaq_pcs_lanes2_id,bench_refresh_lines,4
siarnaq_pcs_lanes2_id,cell_area_um2,628453
siarnaq_pcs_lanes2_id,core_area_um2,5.79372e+06
siarnaq_pcs_lanes2_id,die_area_um2,5.89824e+06
siarnaq_pcs_lanes2_id,estimate_cycles_per_4_lines,1274
siarnaq_pcs_lanes2_id,excepted_endpoints,6834
siarnaq_pcs_lanes2_id,exceptions,24
siarnaq_pcs_lanes2_id,hold_slack_ns,0.092279
siarnaq_pcs_lanes2_id,max_delays_ns,36
siarnaq_pcs_lanes2_id,period_ns,13.333
siarnaq_pcs_lanes2_id,power_mw,106.458
siarnaq_pcs_lanes2_id,setup_slack_ns,0.479059
siarnaq_pcs_lanes2_id,synth_cells,46633
siarnaq_pcs_lanes2_id,timed_endpoints,51625
siarnaq_pcs_lanes2_id,wire_length_um,2.73746e+06
siarnaq_pcs_peak_min,bench_activity_from_ns,1227
siarnaq_pcs_peak_min,bench_activity_to_ns,413341
siarnaq_pcs_peak_min,bench_estimate_cycles,2445
siarnaq_pcs_peak_min,bench_refresh_lines,8
siarnaq_pcs_peak_min,cell_area_um2,532208
siarnaq_pcs_peak_min,core_area_um2,5.58554e+06
siarnaq_pcs_peak_min,die_area_um2,5.69195e+06
siarnaq_pcs_peak_min,estimate_cycles_per_4_lines,1222.5
siarnaq_pcs_peak_min,excepted_endpoints,6398
siarnaq_pcs_peak_min,exceptions,24
siarnaq_pcs_peak_min,hold_slack_ns,0.083073
siarnaq_pcs_peak_min,max_delays_ns,36
siarnaq_pcs_peak_min,period_ns,13.333
siarnaq_pcs_peak_min,power_mw,101.211
siarnaq_pcs_peak_min,setup_slack_ns,1.15986
siarnaq_pcs_peak_min,synth_cells,39144
siarnaq_pcs_peak_min,timed_endpoints,43896
siarnaq_pcs_peak_min,wire_length_um,2.45484e+06
