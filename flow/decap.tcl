# decoupling cells before detailed routing, to each region's budget; plain fill takes the rest
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]
set budget_file flow/decap_budget[expr {$variant ne "" ? "_$variant" : ""}].tcl
if {![file exists $budget_file]} {
  flow_fail "no decap budget $budget_file for this layout"
}
source $budget_file

proc decap_region {x y trunk_boxes bands} {
  global south_channel
  foreach box $trunk_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return clock_trunk
    }
  }
  if {$y >= [dict get $bands north_band_bottom]} {
    if {$x <= [dict get $bands table_west]} { return table_west }
    if {$x >= [dict get $bands table_east]} { return table_east }
    return north_strip
  }
  if {$y <= [dict get $bands south_band_top] + $south_channel} { return south }
  return lanes
}

proc place_decap {} {
  global decap_cells decap_budget_pf decap_share decap_macro_clearance decap_trunk_reach decap_bar_rows
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bands [macro_bands]

  # every gap first, then thinned to the budget; gaps of under four sites take
  # plain fill later
  filler_placement -prefix DECAP_ [concat [dict keys $decap_cells] sg13g2_fill_2 sg13g2_fill_1]

  set trunk_boxes {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set reach $decap_macro_clearance
      lappend macro_boxes [list [expr {[$box xMin] / $dbu - $reach}] [expr {[$box yMin] / $dbu - $reach}] \
        [expr {[$box xMax] / $dbu + $reach}] [expr {[$box yMax] / $dbu + $reach}]]
    } elseif {[string match clock_*_buffer_* [$inst getName]]} {
      set reach $decap_trunk_reach
      lappend trunk_boxes [list [expr {[$box xMin] / $dbu - $reach}] [expr {[$box yMin] / $dbu - $reach}] \
        [expr {[$box xMax] / $dbu + $reach}] [expr {[$box yMax] / $dbu + $reach}]]
    }
  }

  # the rows beside the edge bars keep plain fill too: the rail current of decap there
  # decided the derivative's current density
  set core [$block getCoreArea]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
  set bar_low [expr {[$core yMin] / $dbu + $decap_bar_rows * $row_height}]
  set bar_high [expr {[$core yMax] / $dbu - $decap_bar_rows * $row_height}]

  # gaps beside the SRAMs keep plain fill, where the pins' wires crowd Metal1
  set candidates {}
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {![dict exists $decap_cells [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set near_macro 0
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set near_macro 1
        break
      }
    }
    if {$near_macro || $y < $bar_low || $y > $bar_high} {
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    dict lappend candidates [decap_region $x $y $trunk_boxes $bands] [list $inst $x $y]
  }

  # each region keeps an even share of its gaps, at most decap_share of them, a whole
  # gap at a time so that the gaps left to plain fill stay wide enough for repair cells
  set total_pf 0.0
  set total_area 0.0
  set total_cells 0
  foreach region [dict keys $decap_budget_pf] {
    set budget [dict get $decap_budget_pf $region]
    set cells [expr {[dict exists $candidates $region] ? [dict get $candidates $region] : {}}]
    set runs {}
    set run {}
    set end {}
    set available 0.0
    foreach cell [lsort -real -index 2 [lsort -real -index 1 $cells]] {
      set inst [lindex $cell 0]
      set box [$inst getBBox]
      if {$run ne {} && [list [$box xMin] [$box yMin]] ne $end} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set end [list [$box xMax] [$box yMin]]
      set available [expr {$available + [dict get $decap_cells [[$inst getMaster] getName]]}]
    }
    if {$run ne {}} {
      lappend runs $run
    }
    set share [expr {$available > 0 ? min($decap_share, $budget / $available) : 0.0}]
    set kept_pf 0.0
    set kept_area 0.0
    set kept 0
    set target 0.0
    foreach run $runs {
      set run_pf 0.0
      foreach inst $run {
        set run_pf [expr {$run_pf + [dict get $decap_cells [[$inst getMaster] getName]]}]
      }
      set target [expr {$target + $share * $run_pf}]
      if {$kept_pf + $run_pf / 2 <= $target} {
        foreach inst $run {
          set master [$inst getMaster]
          set kept_area [expr {$kept_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
          $inst setPlacementStatus FIRM
          incr kept
        }
        set kept_pf [expr {$kept_pf + $run_pf}]
      } else {
        foreach inst $run {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
    }
    puts [format "decap: %-12s budget %7.1f pF, gaps for %7.1f pF, placed %6d cells, %8.0f um2, %7.1f pF" \
      $region $budget $available $kept $kept_area $kept_pf]
    set total_pf [expr {$total_pf + $kept_pf}]
    set total_area [expr {$total_area + $kept_area}]
    incr total_cells $kept
  }
  puts [format "decap: all          %6d cells, %8.0f um2, %7.1f pF; %d cells taken out for plain fill" \
    $total_cells $total_area $total_pf $removed]
}

# fill without the decap cells, which stay where they were placed
proc remove_plain_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
