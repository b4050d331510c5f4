# spare cells for metal-only fixes, one cluster for each tile of the core that holds
# logic, at the centre of that logic; sourced by the scan stitching stage, so that no
# spare joins a chain
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]

# logic cells by tile
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
    continue
  }
  if {[$master isFiller] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key [list $x $y]
}

# no cluster in a channel mouth, whose tracks are the scarcest; a cluster spreads up and
# to the right of its point over about a row width and five rows, and legalization moves
# its cells by some tens of microns more
set mouths [dict values [channel_mouths]]
set cluster_reach_x [expr {round(($spare_row_width + 10.0) * $dbu)}]
set cluster_reach_y [expr {round(25.0 * $dbu)}]
set cluster_margin [expr {round(30.0 * $dbu)}]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
proc inside_mouth {x y {spread 1}} {
  global mouths cluster_reach_x cluster_reach_y cluster_margin
  set reach_x [expr {$spread ? $cluster_reach_x + $cluster_margin : 0}]
  set reach_y [expr {$spread ? $cluster_reach_y + $cluster_margin : 0}]
  set margin [expr {$spread ? $cluster_margin : 0}]
  foreach box $mouths {
    lassign $box x0 y0 x1 y1
    if {$x + $reach_x >= $x0 && $x - $margin <= $x1 && $y + $reach_y >= $y0 && $y - $margin <= $y1} {
      return 1
    }
  }
  return 0
}

# nor on a macro, with its spread
proc inside_macro {x y} {
  global macros cluster_reach_x cluster_reach_y
  foreach box $macros {
    if {$x + $cluster_reach_x >= [$box xMin] && $x <= [$box xMax]
        && $y + $cluster_reach_y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# a cluster sits at the mean of its tile's cells, or on the cell nearest to it
# where that mean falls on a macro or in a mouth
proc cluster_point {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 0]}]
    set y [expr {$y + [lindex $cell 1]}]
  }
  set x [expr {round($x / [llength $cells])}]
  set y [expr {round($y / [llength $cells])}]
  if {[inside_macro $x $y] || [inside_mouth $x $y]} {
    # clear of mouths and macros with its spread, else of mouths alone, else its point, for
    # a tile that the mouth and its margins cover
    set best {}
    foreach {spread macros_too} {1 1 1 0 0 0} {
      set distance 1e18
      foreach cell $cells {
        if {[inside_mouth {*}$cell $spread] || ($macros_too && [inside_macro {*}$cell])} continue
        set d [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $cell
        }
      }
      if {[llength $best]} break
    }
    if {![llength $best]} {
      flow_fail "spares: no cell outside the mouths among [llength $cells] near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
    }
    lassign $best x y
    # a point that leaves the cluster's spread in a mouth moves just past the mouth's open
    # end, towards the middle of the core, so that the spread lies outside and the point
    # stays in its tile
    global core_middle mouths cluster_reach_x cluster_reach_y cluster_margin
    set step [expr {round(5.0 * $::dbu)}]
    foreach box $mouths {
      lassign $box x0 y0 x1 y1
      if {$x + $cluster_reach_x + $cluster_margin >= $x0 && $x - $cluster_margin <= $x1
          && $y + $cluster_reach_y + $cluster_margin >= $y0 && $y - $cluster_margin <= $y1} {
        set x [expr {($x0 + $x1) / 2 < $core_middle ? $x1 + $step : $x0 - $step - $cluster_reach_x}]
      }
    }
  }
  return [list $x $y]
}

set clusters {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] >= $spare_tile_min_cells} {
    lappend clusters [cluster_point $cells]
  }
}

# a tile with fewer cells gets a cluster too when one of its cells lies out of reach of
# every other cluster
set reach [expr {$spare_reach * $dbu}]
foreach key [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] >= $spare_tile_min_cells} continue
  foreach cell $cells {
    set nearest 1e18
    foreach cluster $clusters {
      set nearest [expr {min($nearest, abs([lindex $cell 0] - [lindex $cluster 0]) + abs([lindex $cell 1] - [lindex $cluster 1]))}]
    }
    if {$nearest > $reach} {
      lappend clusters [cluster_point $cells]
      break
    }
  }
}

# the clusters nearest to the seq_clk registers get that clock
set seq_x 0.0
set seq_y 0.0
set seq_flops [dict get $domains seq_clk]
foreach flop $seq_flops {
  set seq_x [expr {$seq_x + [lindex $flop 1] * $dbu}]
  set seq_y [expr {$seq_y + [lindex $flop 2] * $dbu}]
}
set seq_x [expr {$seq_x / [llength $seq_flops]}]
set seq_y [expr {$seq_y / [llength $seq_flops]}]
set order {}
set k 0
foreach cluster $clusters {
  lappend order [list $k [expr {abs([lindex $cluster 0] - $seq_x) + abs([lindex $cluster 1] - $seq_y)}]]
  incr k
}
set seq_clusters [lmap entry [lrange [lsort -real -index 1 $order] 0 [expr {$spare_seq_clusters - 1}]] { lindex $entry 0 }]

# each cluster in three rows from its centre; legalization finds the free sites
set db [ord::get_db]
set tie_master [$db findMaster [lindex $tie_low 0]]
set row_height [$tie_master getHeight]
set k 0
foreach cluster $clusters {
  lassign $cluster x0 y0
  set clock [expr {$k in $seq_clusters ? "seq_clk" : "adc_clk"}]
  set inputs {}
  set cells {}
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $k [string range $name 7 end] $i]]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect [$block findNet $clock]
          } else {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  # inputs low, a tie cell for every few of them
  set net NULL
  set loads 0
  set ties 0
  foreach iterm $inputs {
    if {$net eq "NULL" || $loads == $spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tielo_%d" $k $ties]]
      set net [odb::dbNet_create $block [format "spare_%02d_tie_%d" $k $ties]]
      [$tie findITerm [lindex $tie_low 1]] connect $net
      lappend cells $tie
      set loads 0
      incr ties
    }
    $iterm connect $net
    incr loads
  }

  set row 0
  set x $x0
  foreach inst $cells {
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x - $x0 > $spare_row_width * $dbu} {
      set x $x0
      incr row
    }
  }
  puts [format "spares: cluster %02d at %.1f %.1f, %d cells, flops on %s" $k [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [llength $cells] $clock]
  incr k
}

# repairs and legalization must neither size nor remove them; the flops stay free
# until the clock tree is built, since the tree builder moves their clock pins
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $scan_flop_cell} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
