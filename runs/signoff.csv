name,figure,value
ical_top,aggregate_msps,470.002
ical_top,bench_estimator_cycles,2228
ical_top,bench_latency_cycles,13
ical_top,bench_samples_per_cycle,4
ical_top,cell_area_um2,983604
ical_top,core_area_um2,2.75215e+06
ical_top,die_area_um2,2.97566e+06
ical_top,excepted_endpoints,13002
ical_top,exceptions,20
ical_top,hold_slack_ns,0.14027
ical_top,max_delays_ns,68.7659
ical_top,period_ns,8.5106
ical_top,power_mw,39.551
ical_top,setup_slack_ns,0.721284
ical_top,synth_cells,49477
ical_top,timed_endpoints,39911
ical_top,wire_length_um,3.31545e+06
ical_top-compact,aggregate_msps,470.002
ical_top-compact,bench_estimator_cycles,2228
ical_top-compact,bench_latency_cycles,13
ical_top-compact,bench_samples_per_cycle,4
ical_top-compact,cell_area_um2,984308
ical_top-compact,core_area_um2,2.16817e+06
ical_top-compact,die_area_um2,2.36733e+06
ical_top-compact,excepted_endpoints,13002
ical_top-compact,exceptions,20
ical_top-compact,hold_slack_ns,0.143037
ical_top-compact,max_delays_ns,68.7659
ical_top-compact,period_ns,8.5106
ical_top-compact,power_mw,41.0207
ical_top-compact,setup_slack_ns,0.59536
ical_top-compact,synth_cells,49477
ical_top-compact,timed_endpoints,39911
ical_top-compact,wire_length_um,3.43405e+06
