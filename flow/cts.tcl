source flow/load.tcl
load_stage 10_clock_trunk
set block [ord::get_db_block]

# the trees behind the clock gates first, so that the trees below the adc_clk
# taps balance their registers against the gated branches
set taps {}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    lappend taps [$net getName]
  }
}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
clock_tree_synthesis -clk_nets [concat $taps seq_clk] -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# the regions are judged on placement estimates, or on global routes where trees in the
# table columns detour round the SRAMs more than those estimates see
if {$clock_balance_estimate eq "global_route"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
proc estimate_for_balance {} {
  global clock_balance_estimate
  if {$clock_balance_estimate eq "global_route"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
estimate_for_balance

# the sinks below a tap, through the tree's buffers and the clock gates
proc tap_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output {}
      if {$master eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {_(buf|inv)_} $master]} {
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
      }
      if {$output ne ""} {
        lappend queue [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# each region's sinks, early and late, at the slow corner
proc region_spread {tap} {
  set low 1e9
  set high -1e9
  foreach name [tap_sinks [[ord::get_db_block] findNet $tap]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  list $low $high
}

# the regions are evened out with buffers ahead of their tap cells, the
# middle of each region's spread brought to the latest middle
set balance_master [[ord::get_db] findMaster $balance_buffer]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set middles {}
  foreach tap $taps {
    lassign [region_spread $tap] low high
    dict set middles $tap [expr {($low + $high) / 2}]
    puts [format "clock: round %d %-24s %.3f to %.3f ns" $round $tap $low $high]
  }
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  set added 0
  foreach tap $taps {
    set count [expr {int(floor(($latest - [dict get $middles $tap]) / $balance_step))}]
    if {$count < 1} continue
    set cell [[[$block findNet $tap] getFirstOutput] getInst]
    set input [$cell findITerm A]
    set net [$input getNet]
    lassign [$cell getLocation] x y
    $cell setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $balance_master "${tap}_balance_buffer_${round}_$i"]
      set out [odb::dbNet_create $block "${tap}_balance_${round}_$i"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $out
      incr added
    }
    $input connect $net
    $cell setDoNotTouch 1
  }
  if {!$added} break
  detailed_placement
  estimate_for_balance
}

# the spare registers are on the tree now, and no later step may size or remove them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_supplies {VDD VSS}

set reports $build_dir/reports
file mkdir $reports
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage 11_cts
