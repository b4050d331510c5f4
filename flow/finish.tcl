source flow/load.tcl
load_stage 14_route_repair {} 1
set reports $build_dir/reports
file mkdir $reports $build_dir/final

# extracted wires, read back for timing at both corners
extract_and_read $build_dir/final/$design_top.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt
report_design_area

# hand-off views
write_def $build_dir/final/$design_top.def
write_verilog $build_dir/final/$design_top.v
