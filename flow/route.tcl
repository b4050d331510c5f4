source flow/load.tcl
load_stage 12_hold {} 1
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion_route.rpt

# setup and hold again on the routed wires' estimate, then legal again
unset_dont_use $hold_cell
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
detailed_placement

# decap and fill before detailed routing
source flow/decap.tcl
place_decap
filler_placement $fill_cells
global_connect
check_supplies {VDD VSS}

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 0
check_antennas -report_file $build_dir/reports/antennas.rpt
save_stage 13_route
