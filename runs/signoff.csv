name,figure,value
ical_top,aggregate_msps,470.002
ical_top,bench_estimator_cycles,2228
ical_top,bench_latency_cycles,13
ical_top,bench_samples_per_cycle,4
ical_top,cell_area_um2,1.01395e+06
ical_top,core_area_um2,2.75215e+06
ical_top,die_area_um2,2.97566e+06
ical_top,excepted_endpoints,12992
ical_top,exceptions,20
ical_top,hold_slack_ns,0.136293
ical_top,max_delays_ns,68.7659
ical_top,period_ns,8.5106
ical_top,power_mw,39.788
ical_top,setup_slack_ns,0.52659
ical_top,synth_cells,49466
ical_top,timed_endpoints,39881
ical_top,wire_length_um,3.62285e+06
ical_top-compact,aggregate_msps,470.002
ical_top-compact,bench_estimator_cycles,2228
ical_top-compact,bench_latency_cycles,13
ical_top-compact,bench_samples_per_cycle,4
ical_top-compact,cell_area_um2,1.01516e+06
ical_top-compact,core_area_um2,2.16817e+06
ical_top-compact,die_area_um2,2.36733e+06
ical_top-compact,excepted_endpoints,12992
ical_top-compact,exceptions,20
ical_top-compact,hold_slack_ns,0.140684
ical_top-compact,max_delays_ns,68.7659
ical_top-compact,period_ns,8.5106
ical_top-compact,power_mw,41.6227
ical_top-compact,setup_slack_ns,0.589714
ical_top-compact,synth_cells,49466
ical_top-compact,timed_endpoints,39881
ical_top-compact,wire_length_um,3.45207e+06
ical_top_125,aggregate_msps,500
ical_top_125,bench_estimator_cycles,2228
ical_top_125,bench_latency_cycles,13
ical_top_125,bench_samples_per_cycle,4
ical_top_125,cell_area_um2,1.01414e+06
ical_top_125,core_area_um2,2.75215e+06
ical_top_125,die_area_um2,2.97566e+06
ical_top_125,excepted_endpoints,12992
ical_top_125,exceptions,20
ical_top_125,hold_slack_ns,0.140795
ical_top_125,max_delays_ns,68
ical_top_125,period_ns,8
ical_top_125,power_mw,42.5913
ical_top_125,setup_slack_ns,0.321715
ical_top_125,synth_cells,49864
ical_top_125,timed_endpoints,39881
ical_top_125,wire_length_um,3.74396e+06
