# north and south edges: a TopMetal1 bar for each rail, the taps that are the
# block's only supply pins, and Metal5 jumpers where one rail crosses the other's bar

# sizing at the planned peak power
proc dc_limit {layer} {
  global tech_lef
  set handle [open $tech_lef]
  set text [read $handle]
  close $handle
  if {![regexp "LAYER $layer\\s.*?DCCURRENTDENSITY AVERAGE (\[0-9.\]+) ;" $text -> limit]} {
    flow_fail "no DC current density for $layer"
  }
  return $limit
}
set rail_current [expr {$peak_power_mw / $supply_volts * $power_scale}]
set jumper_width [expr {ceil($rail_current / ($current_share * [dc_limit Metal5]) * 100) / 100.0}]
set least_cuts [expr {int(ceil($rail_current / ($current_share * [dc_limit TopVia1])))}]
puts [format "edges: %.1f mA a rail, Metal5 jumpers %.2f um wide, %d TopVia1 cuts an end" \
  $rail_current $jumper_width $least_cuts]

# Metal5 wider than 30 um needs slits, so a jumper is laid as fingers
set finger_width 25.0
set finger_gap 2.0
proc fingers {x0 x1} {
  global finger_width finger_gap
  set count [expr {int(ceil(($x1 - $x0 + $finger_gap) / ($finger_width + $finger_gap)))}]
  set width [expr {($x1 - $x0 - ($count - 1) * $finger_gap) / $count}]
  set spans {}
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {$x0 + $i * ($width + $finger_gap)}]
    lappend spans $start [expr {$start + $width}]
  }
  return $spans
}

# a jumper's fingers, with TopVia1 cuts to the pad above one end and to the bar at the
# other; each end's cuts together carry the whole rail
proc finger_jumper {net x0 y0 x1 y1 pad_x0 pad_y0 pad_x1 pad_y1 bar_y0 bar_y1} {
  global least_cuts
  set pad_cuts 0
  set bar_cuts 0
  foreach {fx0 fx1} [fingers $x0 $x1] {
    box $net Metal5 $fx0 $y0 $fx1 $y1
    set left [expr {max($fx0, $pad_x0)}]
    set right [expr {min($fx1, $pad_x1)}]
    if {$right - $left > 0.84} {
      incr pad_cuts [via_array $net $left $pad_y0 $right $pad_y1 0]
    }
    incr bar_cuts [via_array $net $fx0 $bar_y0 $fx1 $bar_y1 0]
  }
  if {$pad_cuts < $least_cuts || $bar_cuts < $least_cuts} {
    flow_fail "jumper at $x0 $y0 has $pad_cuts and $bar_cuts TopVia1 cuts, under $least_cuts"
  }
}

proc um {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron] / 5.0)) * 5}
}

# rectangles by distance from the die edge
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set margin [expr {[$core yMin] / double($dbu)}]

proc band {edge near far} {
  global die_top
  if {$edge eq "north"} {
    return [list [expr {$die_top - $far}] [expr {$die_top - $near}]]
  }
  return [list $near $far]
}

set outboard_bar [list [expr {$tap_depth + $bar_gap}] [expr {$tap_depth + $bar_gap + $bar_width}]]
set inboard_bar [list [expr {[lindex $outboard_bar 1] + $bar_gap}] [expr {[lindex $outboard_bar 1] + $bar_gap + $bar_width}]]
set landing [list [expr {[lindex $inboard_bar 1] + $bar_gap}] [expr {[lindex $inboard_bar 1] + $bar_gap + 6.0}]]
if {[lindex $landing 1] > $margin - 1.0} {
  flow_fail "the edge bars need a die margin over [lindex $landing 1] um"
}

# wiring
set swires {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set swires $name [odb::dbSWire_create $net ROUTED]
}

proc box {net layer x0 y0 x1 y1} {
  global swires tech
  odb::dbSBox_create [dict get $swires $net] [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

# TopVia1 cuts at a pitch of 0.84 um, 0.42 um inside the TopMetal1 edge
proc via_room {x0 y0 x1 y1} {
  set columns [expr {max(0, int(floor(($x1 - $x0 - 0.84 + 0.42) / 0.84)))}]
  set rows [expr {max(0, int(floor(($y1 - $y0 - 0.84 + 0.42) / 0.84)))}]
  expr {$columns * $rows}
}

set via_masters {}
proc via_array {net x0 y0 x1 y1 {need -1}} {
  global via_masters block tech least_cuts
  set pitch 0.84
  set columns [expr {int(floor(($x1 - $x0 - 0.84 + 0.42) / $pitch))}]
  set rows [expr {int(floor(($y1 - $y0 - 0.84 + 0.42) / $pitch))}]
  if {$need < 0} {
    set need $least_cuts
  }
  if {$columns < 1 || $rows < 1} {
    set columns 0
    set rows 0
  }
  if {$columns * $rows < $need} {
    flow_fail "room for only [expr {$columns * $rows}] TopVia1 cuts at $x0 $y0"
  }
  if {$columns * $rows == 0} {
    return 0
  }
  set name tv1_${rows}x$columns
  if {![dict exists $via_masters $name]} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize [um 0.42]
    $params setYCutSize [um 0.42]
    $params setXCutSpacing [um 0.42]
    $params setYCutSpacing [um 0.42]
    $params setXBottomEnclosure [um 0.1]
    $params setYBottomEnclosure [um 0.1]
    $params setXTopEnclosure [um 0.42]
    $params setYTopEnclosure [um 0.42]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    dict set via_masters $name $via
  }
  odb::dbSBox_create [dict get $::swires $net] [dict get $via_masters $name] \
    [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] STRIPE
  return [expr {$columns * $rows}]
}

# the TopMetal1 straps that pdngen laid over the core, with their ends, since
# pdngen stops each strap at its last via
set strap_ends {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      if {[$sbox getDY] < [$sbox getDX]} continue
      set key [list $name [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
      set low [expr {[$sbox yMin] / double($dbu)}]
      set high [expr {[$sbox yMax] / double($dbu)}]
      if {[dict exists $strap_ends $key]} {
        lassign [dict get $strap_ends $key] other_low other_high
        set low [expr {min($low, $other_low)}]
        set high [expr {max($high, $other_high)}]
      }
      dict set strap_ends $key [list $low $high]
    }
  }
}
puts "edges: [dict size $strap_ends] TopMetal1 straps"

# distance from the edge to the strap's end, if it runs out near that edge
set strap_reach 150.0
proc strap_end {edge low high} {
  global die_top
  set distance [expr {$edge eq "north" ? $die_top - $high : $low}]
  return $distance
}

# block pins
set bterms {}
foreach {name type} {VDD POWER VSS GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  dict set bterms $name $bterm
}

foreach edge {north south} {
  set fractions [expr {$edge eq "north" ? $north_taps : $south_taps}]

  # bars across the core's width
  box $outboard_net TopMetal1 $core_x0 {*}[lindex [band $edge {*}$outboard_bar] 0] $core_x1 [lindex [band $edge {*}$outboard_bar] 1]
  box $inboard_net TopMetal1 $core_x0 [lindex [band $edge {*}$inboard_bar] 0] $core_x1 [lindex [band $edge {*}$inboard_bar] 1]

  # taps: the inboard rail's cross the outboard bar on a jumper
  set jumpers {}
  foreach fraction $fractions {
    set centre [expr {$fraction * $die_width}]
    foreach {net shift} [list $inboard_net -$tap_offset $outboard_net $tap_offset] {
      set x0 [expr {$centre + $shift - $tap_width / 2}]
      set x1 [expr {$centre + $shift + $tap_width / 2}]
      lassign [band $edge 0 $tap_depth] y0 y1
      set bpin [odb::dbBPin_create [dict get $bterms $net]]
      odb::dbBox_create $bpin [$tech findLayer TopMetal1] [um $x0] [um $y0] [um $x1] [um $y1]
      $bpin setPlacementStatus FIRM
      if {$net eq $outboard_net} {
        box $net TopMetal1 $x0 {*}[lindex [band $edge 0 [expr {[lindex $outboard_bar 0] + 4.0}]] 0] $x1 \
          [lindex [band $edge 0 [expr {[lindex $outboard_bar 0] + 4.0}]] 1]
        continue
      }
      box $net TopMetal1 $x0 $y0 $x1 $y1
      set jx0 [expr {$centre + $shift - $jumper_width / 2}]
      set jx1 [expr {$centre + $shift + $jumper_width / 2}]
      lassign [band $edge 1.0 [expr {[lindex $inboard_bar 1] - 2.0}]] jy0 jy1
      lassign [band $edge [expr {[lindex $inboard_bar 0] + 1.0}] [expr {[lindex $inboard_bar 1] - 2.0}]] vy0 vy1
      lassign [band $edge 1.0 $tap_depth] ty0 ty1
      finger_jumper $net $jx0 $jy0 $jx1 $jy1 $x0 $ty0 $x1 $ty1 $vy0 $vy1
      lappend jumpers $jx0 $jx1
    }
  }

  # straps: the inboard rail's reach its bar, the outboard rail's pass under it
  set inboard_straps {}
  dict for {strap ends} $strap_ends {
    lassign $strap net x0 x1
    if {$net eq $inboard_net && [strap_end $edge {*}$ends] <= $margin + $strap_reach} {
      lappend inboard_straps $x0 $x1
    }
  }
  set skipped 0
  dict for {strap ends} $strap_ends {
    lassign $strap net x0 x1
    set reach [strap_end $edge {*}$ends]
    if {$reach > $margin + $strap_reach} continue
    if {$net eq $inboard_net} {
      lassign [band $edge [expr {[lindex $inboard_bar 0] + 2.0}] $reach] y0 y1
      box $net TopMetal1 $x0 $y0 $x1 $y1
      continue
    }
    set centre [expr {($x0 + $x1) / 2}]
    set jx0 [expr {$centre - $jumper_width / 2}]
    set jx1 [expr {$centre + $jumper_width / 2}]
    set clear 1
    foreach {other0 other1} $jumpers {
      if {$jx0 < $other1 + 2.0 && $other0 - 2.0 < $jx1} {
        set clear 0
      }
    }
    if {!$clear} {
      incr skipped
      continue
    }
    # the landing pad keeps clear of the inboard rail's straps that pass it
    set px0 [expr {$centre - $tap_width / 2}]
    set px1 [expr {$centre + $tap_width / 2}]
    foreach {other0 other1} $inboard_straps {
      if {$other1 + 2.0 <= $px0 || $other0 - 2.0 >= $px1} continue
      if {$other1 <= $centre} {
        set px0 [expr {$other1 + 2.0}]
      } else {
        set px1 [expr {$other0 - 2.0}]
      }
    }
    lassign [band $edge {*}$landing] ly0 ly1
    if {[via_room $px0 $ly0 $px1 $ly1] < $least_cuts} {
      incr skipped
      continue
    }
    lassign [band $edge [lindex $landing 0] $reach] sy0 sy1
    box $net TopMetal1 $x0 $sy0 $x1 $sy1
    box $net TopMetal1 $px0 $ly0 $px1 $ly1
    lassign [band $edge [expr {[lindex $outboard_bar 0] + 2.0}] [lindex $landing 1]] my0 my1
    lassign [band $edge [expr {[lindex $outboard_bar 0] + 2.0}] [lindex $outboard_bar 1]] oy0 oy1
    finger_jumper $net $jx0 $my0 $jx1 $my1 $px0 $ly0 $px1 $ly1 $oy0 $oy1
    lappend jumpers $jx0 $jx1
  }
  puts "edges: $edge, [llength $fractions] taps a rail, [expr {[llength $jumpers] / 2}] jumpers, $skipped straps of $outboard_net left to the other edge and the rails"
}
