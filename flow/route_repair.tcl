source flow/load.tcl
load_stage 13_route {} 1
source flow/decap.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the pins and places of every net, to find the ones that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# rounds of repair on the extracted wires of the routed block; a second round
# sees the wires that the first one changed, and a third runs only where the wires that the
# second rerouted leave a setup miss, hold under half its margin, as one SRAM input of the
# grade had, or, with routed buffers, a routed slow stage
for {set round 0} {$round <= $extracted_rounds} {incr round} {
  extract_and_read $build_dir/14_route_repair_$round.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  if {$round == $extracted_rounds} {
    set slow [expr {$slow_stage_routed_buffers ? [dict size [slow_stage_loads $slow_stage_routed_slew $slow_stage_routed_window]] : 0}]
    if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $extracted_hold_margin / 2 && !$slow} break
    puts "repair: a further round for the wires of the last one"
  }
  set before [net_shapes]

  remove_plain_fill
  global_route -start_incremental
  # on this round's extracted wires, before the repairs change them
  if {$slow_stage_routed_buffers} {
    buffer_slow_stages $slow_stage_routed_window
  }
  unset_dont_use $hold_cell
  # sign-off's maximum RC loads long nets some 5% more than this extraction
  repair_design -cap_margin $extracted_limit_margin -slew_margin $extracted_limit_margin
  repair_timing -setup -skip_pin_swap -setup_margin $extracted_setup_margin
  repair_timing -hold -hold_margin $extracted_hold_margin
  repair_slow_stages $slow_stage_routed_window
  detailed_placement

  set rerouted 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "repair: round $round, $rerouted nets to route again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_supplies {VDD VSS}
  detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 0
}
check_antennas -report_file $build_dir/reports/antennas.rpt
save_stage 14_route_repair
