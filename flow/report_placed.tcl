source flow/load.tcl
load_stage 9_route_global slow

# slow corner alone, derated, with the SDC's uncertainty
estimate_parasitics -global_routing
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/placed_hold.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end -digits 3 > $reports/placed_endpoints.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt

# the DEF that the early sign-off reads
write_def $build_dir/placed.def
