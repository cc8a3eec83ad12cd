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
