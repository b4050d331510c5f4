source flow/settings.tcl
source flow/checks.tcl

set_thread_count $threads

proc read_libraries {{only {}}} {
  global tech_lef cell_lef sram_dir macro_masters corners macro_corners platform_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  set loaded [expr {[llength $only] ? $only : [dict keys $corners]}]
  define_corners {*}$loaded
  foreach corner $loaded {
    set suffix [dict get $corners $corner]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $macro_corners $corner].lib
    }
  }
}

proc read_constraints {} {
  global func_sdc platform_dir dont_use_cells
  read_checked_sdc $func_sdc
  set handle [open $func_sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> ::design_slew]} {
    flow_fail "$func_sdc sets no slew limit on the design"
  }
  # scan_en stays free in the layout, so that its buffer tree is sized and the
  # shift paths get their hold repair; sign-off holds it by mode
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# with built, the clocks are propagated and the port budgets follow the tree
proc load_stage {name {only {}} {built 0}} {
  global build_dir
  read_libraries $only
  read_db $build_dir/$name.odb
  set ::clock_tree_built $built
  read_constraints
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# the floorplan's bands, from the placed macros, in microns
proc macro_bands {} {
  global table_sram snapshot_sram
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bands [dict create table_west 0.0 table_east 1e9 north_band_bottom 1e9 south_band_top 0.0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $table_sram} {
      dict set bands north_band_bottom [expr {min([dict get $bands north_band_bottom], [$box yMin] / $dbu)}]
      if {[$box xMin] == [$core xMin]} {
        dict set bands table_west [expr {max([dict get $bands table_west], [$box xMax] / $dbu)}]
      } else {
        dict set bands table_east [expr {min([dict get $bands table_east], [$box xMin] / $dbu)}]
      }
    } elseif {$master eq $snapshot_sram} {
      dict set bands south_band_top [expr {max([dict get $bands south_band_top], [$box yMax] / $dbu)}]
    }
  }
  return $bands
}

# the inner end of each table channel, between a slice's even and odd SRAM, in database units
proc channel_mouths {} {
  global table_sram mouth_depth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [expr {round($mouth_depth * [$block getDbUnitsPerMicron])}]
  set mouths {}
  foreach slice {0 1 2 3} {
    set even [[$block findInst u_table.u_slice_$slice.u_even.u_macro] getBBox]
    set odd [[$block findInst u_table.u_slice_$slice.u_odd.u_macro] getBBox]
    if {[$even xMin] == [$core xMin]} {
      dict set mouths $slice [list [expr {[$even xMax] - $depth}] [$odd yMax] [$even xMax] [$even yMin]]
    } else {
      dict set mouths $slice [list [$even xMin] [$odd yMax] [expr {[$even xMin] + $depth}] [$even yMin]]
    }
  }
  return $mouths
}

# a slew bound on some nets alone: every other net is held for that one repair, and
# the constraints' limit holds again after it
proc repair_slew_of {nets slew} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set_max_transition $slew [current_design]
  repair_design
  set_max_transition $::design_slew [current_design]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# worst setup slack of the clocks' own paths, leaving out the flow's bounds on the port
proc worst_clock_slack {} {
  set worst 1e9
  foreach clock {adc_clk seq_clk} {
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# the nets of pins over the slow-stage bound whose worst setup path lies within the window
# of the worst
proc repair_slow_stages {window} {
  global slow_stage_slew
  set worst [worst_clock_slack]
  set_max_transition $slow_stage_slew [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
  set_max_transition $::design_slew [current_design]
  set nets {}
  set over 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr over
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > $worst + $window} continue
    # the net goes in by its database name, since repair_slew_of compares those and the
    # timer drops the escapes of a bus bit (even_q[2] for even_q\[2\])
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [[sta::sta_to_db_net [lindex $net 0]] getName] 1
    }
  }
  puts [format "slow stages: %d pins over %.2f ns, %d nets within %.1f ns of the worst clock slack %.3f ns" \
    $over $slow_stage_slew [dict size $nets] $window $worst]
  repair_slew_of $nets $slow_stage_slew
}

# input pins over a slew bound whose worst setup path lies within the window of the worst,
# as a dict of their nets' database names to the pins
proc slow_stage_loads {bound window} {
  set worst [worst_clock_slack]
  set_max_transition $bound [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
  set_max_transition $::design_slew [current_design]
  set loads {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > $worst + $window} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict lappend loads [[sta::sta_to_db_net [lindex $net 0]] getName] [get_full_name $pin]
    }
  }
  return $loads
}

# the place halfway along a wire from one point to another, on a path clear of the SRAMs:
# a wire between a table channel and the rows below its odd SRAM runs round the SRAM's
# inner end, since the die margin at its outer end is full
proc wire_middle {from to} {
  set route [macro_free_path [outside_macros $from] [outside_macros $to]]
  point_along $route [expr {[path_length $route] / 2}]
}

# a pin on a cell of the path grid that an SRAM covers moves straight out to the nearest
# free row or column of the grid beside that SRAM, inside the core
proc outside_macros {point} {
  global closing_grid
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  lassign $point x y
  set c [expr {int(round($x / $closing_grid))}]
  set r [expr {int(round($y / $closing_grid))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # the cells that macro_grid marks inside the SRAM
    set c0 [expr {int(floor([$box xMin] / $dbu / $closing_grid))}]
    set c1 [expr {int(ceil([$box xMax] / $dbu / $closing_grid))}]
    set r0 [expr {int(floor([$box yMin] / $dbu / $closing_grid))}]
    set r1 [expr {int(ceil([$box yMax] / $dbu / $closing_grid))}]
    if {$c < $c0 || $c > $c1 || $r < $r0 || $r > $r1} continue
    set moves [list [expr {($c0 - 1) * $closing_grid}] $y [expr {($c1 + 1) * $closing_grid}] $y \
      $x [expr {($r0 - 1) * $closing_grid}] $x [expr {($r1 + 1) * $closing_grid}]]
    set nearest 1e9
    set moved {}
    foreach {px py} $moves {
      if {$px < [$core xMin] / $dbu || $px > [$core xMax] / $dbu || $py < [$core yMin] / $dbu || $py > [$core yMax] / $dbu} continue
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set moved [list $px $py]
      }
    }
    if {![llength $moved]} {
      flow_fail "no free grid point beside [$inst getName] for $x $y"
    }
    return $moved
  }
  return $point
}

# routed slow stages: the loads over the routed bound on a net each get a buffer before
# them, halfway from the net's driver to their centre, so that each half of the wire is
# short; detailed placement then makes the place legal
proc buffer_slow_stages {window} {
  global slow_stage_routed_slew slow_stage_buffer
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set loads [slow_stage_loads $slow_stage_routed_slew $window]
  dict for {name pins} $loads {
    set net [$block findNet $name]
    set from {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set from [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lassign [$bterm getFirstPinLocation] found x y
        set from [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
    if {![llength $from]} {
      flow_fail "slow stages: no driver on $name"
    }
    set cx 0.0
    set cy 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$iterm getAvgXY] found x y
      set cx [expr {$cx + $x / $dbu / [llength $pins]}]
      set cy [expr {$cy + $y / $dbu / [llength $pins]}]
    }
    set place [wire_middle $from [list $cx $cy]]
    insert_buffer -buffer_cell $slow_stage_buffer -load_pins [get_pins $pins] -location $place \
      -buffer_name slow_stage -net_name slow_stage
    puts [format "slow stages: a buffer at %.1f %.1f on %s, before %s" {*}$place $name [join $pins " "]]
  }
  puts [format "slow stages: %d nets over %.2f ns within %.1f ns of the worst buffered" [dict size $loads] \
    $slow_stage_routed_slew $window]
}

# the raw adc_rst_n net runs across the die to the sequencer port's synchronizer, on the
# 3 ns closing that the timer does not follow through the clear arcs. A chain of repair
# buffers on it took over 2 ns, and one long wire from the port buffer lets switching
# neighbours pull the clear pins low, so the net gets a chain of strong repeaters of its own,
# spaced along a path round the SRAMs, and the later repairs leave the chain alone.
proc build_closing_net {} {
  global closing_driver closing_repeater closing_segment closing_cluster
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set synchronizer [get_pins u_adc_seq_reset.stage2_q*/RESET_B]
  if {[llength $synchronizer] != 1} {
    flow_fail "closing: the port's reset synchronizer not found"
  }

  # the port's synchronizer, with its bypass and the gate after it, stands beside the port's
  # registers, so that only the chain crosses the die
  set registers {}
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^u_link\.seq_(rsp_valid|cmd_ready)\$} [$inst getName]]} {
      lassign [instance_centre $inst] rx ry
      set x [expr {$x + $rx / 2}]
      set y [expr {$y + $ry / 2}]
      lappend registers $inst
    }
  }
  if {[llength $registers] != 2} {
    flow_fail "closing: the port's two registers not found"
  }
  set moved {}
  foreach inst [$block getInsts] {
    if {[string match u_adc_seq_reset.stage* [$inst getName]]} {
      lappend moved $inst
      if {[string match u_adc_seq_reset.stage2* [$inst getName]]} {
        set queue [list [[$inst findITerm Q] getNet]]
      }
    }
  }
  foreach step {0 1} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(mux2|and2)_} [[$inst getMaster] getName]]} {
          lappend moved $inst
          lappend next [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
        }
      }
    }
    set queue $next
  }
  foreach inst $moved {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts "closing: [join [lmap inst $moved {$inst getName}] { }] moved beside the port's registers"
  set path [lindex [find_timing_paths -from [get_ports adc_rst_n] -to $synchronizer] 0]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [get_property $pin direction] eq "output"} {
      lappend buffers [get_full_name $cell]
    }
  }
  set buffers [lsort -unique $buffers]
  if {![llength $buffers]} {
    flow_fail "closing: no port buffer on adc_rst_n"
  }
  set port_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports adc_rst_n]] -filter "direction == input"]]]
  set chain [lsearch -all -inline -not -exact $buffers $port_buffer]
  puts "closing: [llength $chain] buffers taken off adc_rst_n, $port_buffer sized to $closing_driver"
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  replace_cell $port_buffer $closing_driver
  set driver [$block findInst $port_buffer]
  set raw [[$driver findITerm X] getNet]

  # loads by place: the synchronizer's group first, then groups of far loads
  lassign [instance_centre [[$block findITerm [get_full_name $synchronizer]] getInst]] sync_x sync_y
  lassign [instance_centre $driver] x0 y0
  set groups [list [list $sync_x $sync_y] {}]
  set far {}
  foreach iterm [$raw getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [instance_centre [$iterm getInst]] x y
    if {abs($x - $sync_x) + abs($y - $sync_y) <= $closing_cluster} {
      lset groups 1 [concat [lindex $groups 1] [list $iterm]]
    } elseif {abs($x - $x0) + abs($y - $y0) > $closing_segment} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] cx cy
    set members {}
    set rest {}
    foreach load $far {
      lassign $load x y iterm
      if {abs($x - $cx) + abs($y - $cy) <= $closing_segment / 2} {
        lappend members $iterm
      } else {
        lappend rest $load
      }
    }
    set centre [list 0.0 0.0]
    foreach iterm $members {
      lassign [instance_centre [$iterm getInst]] x y
      set centre [list [expr {[lindex $centre 0] + $x / [llength $members]}] [expr {[lindex $centre 1] + $y / [llength $members]}]]
    }
    lappend groups [free_point {*}$centre] $members
    set far $rest
  }

  # repeaters at even steps along a path clear of the SRAMs; the synchronizer's chain
  # starts at the port buffer, and other chains at the nearest repeater, so that the chains
  # share one corridor
  set held [list $driver]
  set taps [list [list $x0 $y0 $raw]]
  foreach {target iterms} $groups {
    # the tap with the shortest path round the SRAMs, not the nearest by distance, or the
    # branch runs back beside the chain that it leaves
    set start {}
    foreach tap $taps {
      set tap_route [macro_free_path [lrange $tap 0 1] $target]
      if {![llength $start] || [path_length $tap_route] < [path_length $route]} {
        set start $tap
        set route $tap_route
      }
    }
    set source [lindex $start 2]
    foreach iterm $iterms {
      if {[$iterm getNet] ne $source} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set chain [repeaters_along $route $loads $closing_repeater $closing_segment closing]
    foreach link $chain {
      lappend held [lindex $link 3]
    }
    set taps [concat $taps $chain]
    puts [format "closing: %d repeaters over %.0f um to %d loads at %.1f %.1f" [llength $chain] [path_length $route] \
      [llength $iterms] {*}$target]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  estimate_parasitics -placement
  size_closing_path
  report_checks -from [get_ports adc_rst_n] -to $synchronizer -digits 3
}

# repeaters no farther apart than the segment along a route, driving the loads at its end;
# each link is its place, output net and instance, nearest the route's start first
proc repeaters_along {route loads cell segment name {least 0}} {
  set block [ord::get_db_block]
  set length [path_length $route]
  set count [expr {max($least, int(ceil($length / $segment)) - 1)}]
  set chain {}
  for {set k $count} {$k >= 1} {incr k -1} {
    set place [point_along $route [expr {$length * $k / ($count + 1)}]]
    set repeater [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
      -location $place -buffer_name ${name}_repeater -net_name ${name}_net]]]
    set chain [linsert $chain 0 [concat $place [[$repeater findITerm X] getNet] $repeater]]
    set loads [get_pins [$repeater getName]/A]
  }
  return $chain
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# the grid of macro_free_path: cells inside a macro, and cells within its halo
proc macro_grid {} {
  global closing_grid closing_halo
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set columns [expr {int([$die xMax] / $dbu / $closing_grid) + 1}]
  set rows [expr {int([$die yMax] / $dbu / $closing_grid) + 1}]
  set blocked [dict create]
  set inside [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set c [expr {int(floor([$box xMin] / $dbu / $closing_grid))}]} {$c <= int(ceil([$box xMax] / $dbu / $closing_grid))} {incr c} {
      for {set r [expr {int(floor([$box yMin] / $dbu / $closing_grid))}]} {$r <= int(ceil([$box yMax] / $dbu / $closing_grid))} {incr r} {
        dict set inside $c,$r 1
      }
    }
    set c0 [expr {int(floor(([$box xMin] / $dbu - $closing_halo) / $closing_grid))}]
    set c1 [expr {int(ceil(([$box xMax] / $dbu + $closing_halo) / $closing_grid))}]
    set r0 [expr {int(floor(([$box yMin] / $dbu - $closing_halo) / $closing_grid))}]
    set r1 [expr {int(ceil(([$box yMax] / $dbu + $closing_halo) / $closing_grid))}]
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} {
        dict set blocked $c,$r 1
      }
    }
  }
  list $columns $rows $blocked $inside
}

# the nearest grid point outside every macro's halo
proc free_point {x y} {
  global closing_grid
  lassign [macro_grid] columns rows blocked
  set c0 [expr {int(round($x / $closing_grid))}]
  set r0 [expr {int(round($y / $closing_grid))}]
  for {set ring 0} {$ring < $columns} {incr ring} {
    set best {}
    for {set c [expr {$c0 - $ring}]} {$c <= $c0 + $ring} {incr c} {
      foreach r [list [expr {$r0 - $ring + abs($c - $c0)}] [expr {$r0 + $ring - abs($c - $c0)}]] {
        if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows || [dict exists $blocked $c,$r]} continue
        return [list [expr {$c * $closing_grid}] [expr {$r * $closing_grid}]]
      }
    }
  }
  flow_fail "no free point near $x $y"
}

# shortest Manhattan path on a grid that keeps a halo round every macro
proc macro_free_path {from to} {
  global closing_grid closing_halo
  lassign [macro_grid] columns rows blocked inside
  # the ends may lie in a macro's halo, inside a channel
  set start [lmap value $from {expr {int(round($value / $closing_grid))}}]
  set goal [lmap value $to {expr {int(round($value / $closing_grid))}}]
  set reach [expr {int(ceil($closing_halo / $closing_grid)) + 1}]
  foreach end [list $start $goal] {
    lassign $end ec er
    for {set c [expr {$ec - $reach}]} {$c <= $ec + $reach} {incr c} {
      for {set r [expr {$er - $reach}]} {$r <= $er + $reach} {incr r} {
        if {![dict exists $inside $c,$r]} {
          dict unset blocked $c,$r
        }
      }
    }
  }
  set previous [dict create [join $start ,] {}]
  set queue [list $start]
  while {[llength $queue] && ![dict exists $previous [join $goal ,]]} {
    set next {}
    foreach cell $queue {
      lassign $cell c r
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {$nc < 0 || $nr < 0 || $nc >= $columns || $nr >= $rows} continue
        if {[dict exists $blocked $nc,$nr] || [dict exists $previous $nc,$nr]} continue
        dict set previous $nc,$nr $c,$r
        lappend next [list $nc $nr]
      }
    }
    set queue $next
  }
  if {![dict exists $previous [join $goal ,]]} {
    flow_fail "no path clear of the SRAMs from $from to $to"
  }
  set route [list $to]
  set cell [join $goal ,]
  while {[dict get $previous $cell] ne ""} {
    set cell [dict get $previous $cell]
    lappend route [lmap value [split $cell ,] {expr {$value * $closing_grid}}]
  }
  lset route end $from
  lreverse $route
}

proc path_length {route} {
  set length 0.0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc point_along {route distance} {
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  lindex $route end
}

# the cells between the synchronizer and the port each take the size of their family that
# closes the port soonest, timed through the clear arcs, and later repairs leave them be
proc size_closing_path {} {
  global dont_use_cells
  set ::sta_preset_clear_arcs_enabled 1
  set block [ord::get_db_block]

  # the repairs string buffers on the two-pin clear net after the synchronizer; they come
  # off, and the sizing below drives that wire in one stage
  set chain {}
  foreach name [closing_cells] {
    set cell [get_cells $name]
    set driven [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && ![llength [get_ports -quiet -of_objects $driven]]} {
      lappend chain $name
    }
  }
  if {[llength $chain]} {
    puts "closing: [llength $chain] buffers taken off after the synchronizer: [join $chain { }]"
    remove_buffers {*}$chain
    estimate_parasitics -placement
  }

  # a strong driver beside the gate takes the wire to the two registers, which lie apart,
  # so that their neighbours cannot pull it as they could a gate's output
  global closing_driver
  set clears [get_pins {u_link.seq_rsp_valid$*/RESET_B u_link.seq_cmd_ready$*/RESET_B}]
  if {[llength $clears] != 2} {
    flow_fail "closing: the port registers' clear pins not found"
  }
  set gate [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $clears 0]] -filter "direction == output"]]]]
  lassign [instance_centre $gate] x y
  insert_buffer -buffer_cell $closing_driver -load_pins $clears -location [list $x $y] \
    -buffer_name closing_clear_driver -net_name closing_clear_net
  estimate_parasitics -placement

  # the registers on the path drive only the next cell on it; their other loads, such as
  # the next scan input, go behind a buffer of their own
  set done {}
  foreach port {seq_cmd_ready seq_rsp_valid} {
    set path [lindex [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port]] 0]
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    foreach pin [lrange $pins 0 end-1] next [lrange $pins 1 end] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name in $done || ![[[$block findInst $name] getMaster] isSequential]} continue
      lappend done $name
      set others {}
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_full_name $load] ne [get_full_name $next]} {
          lappend others $load
        }
      }
      if {[llength $others]} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others -buffer_name closing_branch -net_name closing_branch_net
        puts "closing: [llength $others] loads of $name behind a buffer"
      }
    }
  }
  estimate_parasitics -placement

  set cells [closing_cells]
  set before [closing_arrival]
  puts "closing: sizing [join $cells { }]"
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_fail "closing: no instance $name"
    }
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family]} continue
    set best $master
    set best_arrival [closing_arrival]
    foreach candidate [get_lib_cells -quiet */${family}_*] {
      set other [get_name $candidate]
      if {$other eq $master || ![regexp "^${family}_\[0-9\]+\$" $other]} continue
      set usable 1
      foreach pattern $dont_use_cells {
        if {[string match $pattern $other]} {
          set usable 0
        }
      }
      if {!$usable} continue
      replace_cell [get_cells $name] $other
      estimate_parasitics -placement
      set arrival [closing_arrival]
      if {$arrival < $best_arrival - 0.002} {
        set best $other
        set best_arrival $arrival
      }
    }
    replace_cell [get_cells $name] $best
    estimate_parasitics -placement
    $inst setDoNotTouch 1
    # the gates' wires too, or a later slew repair strings its buffers there again; the
    # registers' outputs stay free for the scan paths' hold repair
    if {![[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    if {$best ne $master} {
      puts "closing: $name from $master to $best"
    }
  }
  puts [format "closing: %.3f ns by the placement's wires, %.3f ns before sizing" [closing_arrival] $before]
  set ::sta_preset_clear_arcs_enabled 0
}

# the cells from the port's synchronizer on to both output pins, through the clear arcs
proc closing_cells {} {
  set cells {}
  foreach port {seq_cmd_ready seq_rsp_valid} {
    set path [lindex [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port]] 0]
    set after 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
      set name [get_full_name $cell]
      if {$name eq ""} continue
      if {[string match u_adc_seq_reset.stage2_q* $name]} {
        set after 1
      }
      if {$after && [get_property $pin direction] eq "output" && [lsearch $cells $name] < 0} {
        lappend cells $name
      }
    }
  }
  return $cells
}

proc closing_arrival {} {
  set worst 0.0
  foreach port {seq_cmd_ready seq_rsp_valid} {
    set path [lindex [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port]] 0]
    set worst [expr {max($worst, [get_property $path arrival])}]
  }
  return $worst
}

# extracted wires, read back at every corner
proc extract_and_read {spef} {
  global rcx_rules cut_ohms corners
  if {![info exists ::extraction_ready]} {
    dict for {layer ohms} $cut_ohms {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    set ::extraction_ready 1
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
}
