# The adc_clk reset runs from its synchronizer through the scan bypass to every clear pin of
# the domain. Left to the repairs, it became chains of small buffers that set the recovery
# and the shift-mode timing, so it is built here as the clock trunk is: a strong root beside
# the synchronizer, repeater chains round the SRAMs to a stage in each region, and below each
# stage a tree of at most reset_fanout loads a buffer. The later repairs leave all of it be.

# groups of at most size items {x y ...}, halved across the wider spread
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide_x >= $wide_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]
}

# a buffer at the centre of its loads {x y iterm}; returns its own place and input
proc reset_buffer {master name loads} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0] / [llength $loads]}]
    set y [expr {$y + [lindex $load 1] / [llength $loads]}]
  }
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  list $x $y [$inst findITerm A]
}

# shortest paths round the SRAMs to one point from every grid cell, as predecessors; the
# cells near the given ends are freed, since a channel may lie within a halo
proc macro_free_field {to ends} {
  global closing_grid closing_halo
  lassign [macro_grid] columns rows blocked inside
  set goal [lmap value $to {expr {int(round($value / $closing_grid))}}]
  set reach [expr {int(ceil($closing_halo / $closing_grid)) + 1}]
  foreach end [concat [list $to] $ends] {
    lassign [lmap value $end {expr {int(round($value / $closing_grid))}}] ec er
    for {set c [expr {$ec - $reach}]} {$c <= $ec + $reach} {incr c} {
      for {set r [expr {$er - $reach}]} {$r <= $er + $reach} {incr r} {
        if {![dict exists $inside $c,$r]} {
          dict unset blocked $c,$r
        }
      }
    }
  }
  set previous [dict create [join $goal ,] {}]
  set distance [dict create [join $goal ,] 0]
  set queue [list $goal]
  set step 0
  while {[llength $queue]} {
    incr step
    set next {}
    foreach cell $queue {
      lassign $cell c r
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {$nc < 0 || $nr < 0 || $nc >= $columns || $nr >= $rows} continue
        if {[dict exists $blocked $nc,$nr] || [dict exists $previous $nc,$nr]} continue
        dict set previous $nc,$nr $c,$r
        dict set distance $nc,$nr $step
        lappend next [list $nc $nr]
      }
    }
    set queue $next
  }
  list $previous $distance
}

# the route from a point to the field's own point, or nothing where none leads
proc field_route {field from to} {
  global closing_grid
  lassign $field previous
  # a point beside an SRAM may round into its cells, so the nearest reached cell serves
  lassign [lmap value $from {expr {int(round($value / $closing_grid))}}] c0 r0
  set cell {}
  for {set ring 0} {$ring <= 3 && $cell eq ""} {incr ring} {
    for {set c [expr {$c0 - $ring}]} {$c <= $c0 + $ring && $cell eq ""} {incr c} {
      foreach r [list [expr {$r0 - $ring + abs($c - $c0)}] [expr {$r0 + $ring - abs($c - $c0)}]] {
        if {[dict exists $previous $c,$r]} {
          set cell $c,$r
          break
        }
      }
    }
  }
  if {$cell eq ""} {
    return {}
  }
  set route [list $from]
  while {[dict get $previous $cell] ne ""} {
    set cell [dict get $previous $cell]
    lappend route [lmap value [split $cell ,] {expr {$value * $closing_grid}}]
  }
  lset route end $to
  return $route
}

# fewer repeaters first, then the shorter way, within a grid step, then the later tap
proc ranks_before {rank other step} {
  lassign $rank hops total later
  lassign $other other_hops other_total other_later
  if {$hops != $other_hops} {
    return [expr {$hops < $other_hops}]
  }
  if {abs($total - $other_total) > $step} {
    return [expr {$total < $other_total}]
  }
  expr {$later < $other_later}
}

proc fanout_of {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

proc build_reset_tree {} {
  global reset_root reset_stage reset_repeater reset_leaf_buffer
  global reset_fanout reset_tap_fanout reset_region_size reset_segment closing_grid
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # the synchronizer's output and the scan bypass that it feeds
  set sync {}
  foreach inst [$block getInsts] {
    if {[string match u_adc_reset.stage2_q* [$inst getName]]} {
      lappend sync $inst
    }
  }
  if {[llength $sync] != 1} {
    flow_fail "reset: no single u_adc_reset.stage2_q register"
  }
  set bypass {}
  set queue [list [[$sync findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_mux2_* $master] && [[[$inst findITerm S] getNet] getName] eq "test_mode"} {
        lappend bypass $inst
      }
    }
  }
  if {[llength $bypass] != 1} {
    flow_fail "reset: no single scan bypass on u_adc_reset.stage2_q"
  }
  set root_net [[$bypass findITerm X] getNet]

  # the bypass takes the synchronizer's output itself, and buffers left without a load go
  set sync_net [[$sync findITerm Q] getNet]
  set input [$bypass findITerm A0]
  set before [$input getNet]
  if {$before ne $sync_net} {
    $input disconnect
    $input connect $sync_net
    while {$before ne $sync_net && [fanout_of $before] == 0} {
      set driver [[$before getFirstOutput] getInst]
      set next [[$driver findITerm A] getNet]
      puts "reset: [$driver getName] taken off between the synchronizer and the bypass"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $before
      set before $next
    }
  }

  # every load behind the bypass, through the buffers that placement may have added
  set loads {}
  set buffers {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lassign [instance_centre $inst] x y
        lappend loads [list $x $y $iterm]
      }
    }
  }
  foreach load $loads {
    [lindex $load 2] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "reset: [llength $loads] loads behind [$bypass getName], [llength $buffers] buffers taken off"

  # the bypass and the root stand beside the synchronizer
  lassign [$sync getLocation] sync_x sync_y
  $bypass setLocation [expr {$sync_x + [[$sync getMaster] getWidth]}] $sync_y
  $bypass setPlacementStatus PLACED
  lassign [instance_centre $bypass] root_x root_y
  set root_inst [odb::dbInst_create $block [[ord::get_db] findMaster $reset_root] reset_root]
  set trunk [odb::dbNet_create $block reset_root_net]
  [$root_inst findITerm A] connect $root_net
  [$root_inst findITerm X] connect $trunk
  $root_inst setLocation [expr {$sync_x + [[$sync getMaster] getWidth] + [[$bypass getMaster] getWidth]}] $sync_y
  $root_inst setPlacementStatus PLACED
  set taps [list [list $root_x $root_y $trunk 0.0 0]]

  # regions of at most reset_region_size loads within each band of the floorplan, each
  # with a tree below its stage
  set bands [macro_bands]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2 / $dbu}]
  # loads that SRAMs part, such as those of two table channels, fall in different groups
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set banded [dict create]
  foreach load $loads {
    lassign $load x y
    if {$y >= [dict get $bands north_band_bottom]} {
      set band [expr {$x <= [dict get $bands table_west] ? "table_west" : ($x >= [dict get $bands table_east] ? "table_east" : "north_strip")}]
    } else {
      set band [expr {$x < $middle ? "west" : "east"}]
    }
    foreach macro $macros {
      lassign $macro name x0 x1 top
      if {$x >= $x0 && $x <= $x1 && $y > $top} {
        lappend band $name
      }
    }
    dict lappend banded $band $load
  }
  set groups {}
  dict for {band members} $banded {
    set groups [concat $groups [split_by_place $members $reset_region_size]]
  }
  set stages {}
  set region 0
  foreach group $groups {
    set level $group
    set depth 0
    while {[llength $level] > $reset_fanout} {
      set next {}
      set index 0
      foreach members [split_by_place $level $reset_fanout] {
        lappend next [reset_buffer $reset_leaf_buffer reset_region_${region}_${depth}_$index $members]
        incr index
      }
      set level $next
      incr depth
    }
    set stage [reset_buffer $reset_stage reset_region_$region $level]
    set inst [[lindex $stage 2] getInst]
    # a stage whose loads lie round an SRAM goes to the nearest free place
    lassign [free_point {*}[lrange $stage 0 1]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set stage [list $x $y [lindex $stage 2]]
    lappend stages [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $region $stage [llength $group] $depth]
    incr region
  }

  # repeater chains round the SRAMs, the nearest regions first; each branches from the tap
  # that leaves the fewest repeaters to the region's stage, then the shortest way from the
  # root, then the tap farthest along it, so that chains share their corridors. A tap
  # drives at most reset_tap_fanout loads, and every chain has a repeater, which is a tap
  # for later chains.
  foreach entry [lsort -real -index 0 $stages] {
    lassign $entry - region stage count depth
    lassign $stage x y input
    set field [macro_free_field [list $x $y] [list [list $root_x $root_y]]]
    set best {}
    foreach tap $taps {
      if {[fanout_of [lindex $tap 2]] >= $reset_tap_fanout} continue
      set route [field_route $field [lrange $tap 0 1] [list $x $y]]
      if {![llength $route]} continue
      set length [path_length $route]
      set total [expr {[lindex $tap 3] + $length}]
      set hops [expr {[lindex $tap 4] + max(1, int(ceil($length / $reset_segment)) - 1)}]
      set rank [list $hops $total [expr {-[lindex $tap 3]}]]
      if {![llength $best] || [ranks_before $rank [lindex $best 3] $closing_grid]} {
        set best [list $tap $route $total $rank]
      }
    }
    if {![llength $best]} {
      set free [llength [lmap tap $taps {expr {[fanout_of [lindex $tap 2]] < $reset_tap_fanout ? 1 : [continue]}}]]
      flow_fail "reset: no tap reaches region $region at [format {%.0f %.0f} $x $y]: [dict size [lindex $field 0]] grid cells reached, $free of [llength $taps] taps free"
    }
    lassign $best tap route total rank
    $input connect [lindex $tap 2]
    set pin [get_pins [[$input getInst] getName]/A]
    set chain [repeaters_along $route $pin $reset_repeater $reset_segment reset_trunk 1]
    set length [path_length $route]
    set step [expr {$length / ([llength $chain] + 1)}]
    set k 0
    foreach link $chain {
      incr k
      lappend taps [concat [lrange $link 0 2] [expr {[lindex $tap 3] + $k * $step}] [expr {[lindex $tap 4] + $k}]]
    }
    puts [format "reset: region %2d, %4d loads in %d levels, stage at %.0f %.0f, %d repeaters over %.0f um, %.0f um and %d repeaters from the root" \
      $region $count [expr {$depth + 1}] $x $y [llength $chain] $length $total [lindex $rank 0]]
  }

  # the repairs took the lower levels apart into chains of small buffers, so the whole
  # tree keeps its cells and wires
  set queue [list $root_net]
  set cells 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match reset_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr cells
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  puts "reset: $cells cells held"
  global_connect
  estimate_parasitics -placement
  report_reset_tree $sync
}

# the latest clear pin after the synchronizer's output, at the slow corner; the clear
# pins of the other domain and of the synchronizers arrive far earlier
proc report_reset_tree {sync} {
  set origin [get_pins -of_objects [get_cells [$sync getName]] -filter "direction == output"]
  set start [get_property $origin arrival_max_rise]
  set latest 0.0
  set latest_pin ""
  foreach pin [get_pins -hierarchical */RESET_B] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {$arrival - $start > $latest} {
      set latest [expr {$arrival - $start}]
      set latest_pin [get_full_name $pin]
    }
  }
  puts [format "reset: latest clear pin %s, %.3f ns after the synchronizer's output" $latest_pin $latest]
}
