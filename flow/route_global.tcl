source flow/load.tcl
load_stage 8_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose

save_stage 9_route_global
