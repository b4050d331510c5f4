# north and south edges: a Metal5 bar for each rail under the TopMetal1 straps, every
# strap joined to its own rail's bar by TopVia1 cuts, and the taps, which are the
# block's only supply pins, each on a strap of its own rail

# sizing at the planned peak power
set taps_per_rail [expr {[llength $north_taps] + [llength $south_taps]}]
set tap_current [expr {$rail_current / $taps_per_rail}]
set least_cuts [expr {int(ceil($tap_current / ($current_share * [dc_limit TopVia1])))}]
set bar_current [expr {$bar_width * $current_share * [dc_limit $bar_layer]}]
puts [format "edges: %.1f mA a rail, %.1f mA a tap, %d TopVia1 cuts a junction, bars carry %.1f mA" \
  $rail_current $tap_current $least_cuts $bar_current]
# a bar carries at most one tap's current away to one side
if {$bar_current < $tap_current} {
  flow_fail "a $bar_width um bar carries under one tap's current"
}

proc um {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron] / 5.0)) * 5}
}

# rectangles by distance from the die edge
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set margin [expr {[$core yMin] / double($dbu)}]

proc band {edge near far} {
  global die_top
  if {$edge eq "north"} {
    return [list [expr {$die_top - $far}] [expr {$die_top - $near}]]
  }
  return [list $near $far]
}

set bars [dict create $outboard_net [list $bar_edge [expr {$bar_edge + $bar_width}]]]
dict set bars $inboard_net [list [expr {$bar_edge + $bar_width + $bar_gap}] [expr {$bar_edge + 2 * $bar_width + $bar_gap}]]
if {[lindex [dict get $bars $inboard_net] 1] > $margin - 1.0} {
  flow_fail "the edge bars need a die margin over [lindex [dict get $bars $inboard_net] 1] um"
}

# wiring
set swires {}
foreach name {VDD VSS} {
  dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}

proc box {net layer x0 y0 x1 y1} {
  global swires tech
  odb::dbSBox_create [dict get $swires $net] [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

# TopVia1 cuts of 0.42 um at a pitch of 0.84 um, 0.42 um inside the TopMetal1 edge
set via_masters {}
proc via_array {net x0 y0 x1 y1} {
  global via_masters block tech least_cuts bar_layer
  set columns [expr {int(floor(($x1 - $x0 - 0.84 + 0.42) / 0.84))}]
  set rows [expr {int(floor(($y1 - $y0 - 0.84 + 0.42) / 0.84))}]
  if {$columns < 1 || $rows < 1 || $columns * $rows < $least_cuts} {
    flow_fail "room for only [expr {max(0, $columns) * max(0, $rows)}] TopVia1 cuts at $x0 $y0"
  }
  set name tv1_${rows}x$columns
  if {![dict exists $via_masters $name]} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bar_layer]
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

# block pins
set bterms {}
foreach {name type} {VDD POWER VSS GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  dict set bterms $name $bterm
}

# taps, each a column of TopMetal1 from the die edge to the strap beneath it
set tap_columns {}
foreach edge {north south} {
  set fractions [expr {$edge eq "north" ? $north_taps : $south_taps}]
  foreach fraction $fractions {
    set centre [expr {$fraction * $die_width}]
    foreach {net shift} [list VDD -$tap_offset VSS $tap_offset] {
      set x [expr {$centre + $shift}]
      set x0 [expr {$x - $tap_width / 2}]
      set x1 [expr {$x + $tap_width / 2}]
      set strap ""
      dict for {key ends} $strap_ends {
        lassign $key strap_net strap_x0 strap_x1
        if {$strap_net eq $net && $strap_x0 >= $x0 && $strap_x1 <= $x1} {
          set strap $key
        }
      }
      if {$strap eq ""} {
        flow_fail "no $net strap under the tap at $x on the $edge edge"
      }
      lassign [dict get $strap_ends $strap] low high
      set reach [expr {$edge eq "north" ? $die_top - $high : $low}]
      set bpin [odb::dbBPin_create [dict get $bterms $net]]
      lassign [band $edge 0 $tap_depth] y0 y1
      odb::dbBox_create $bpin [$tech findLayer TopMetal1] [um $x0] [um $y0] [um $x1] [um $y1]
      $bpin setPlacementStatus FIRM
      box $net TopMetal1 $x0 {*}[lindex [band $edge 0 $reach] 0] $x1 [lindex [band $edge 0 $reach] 1]
      lassign [band $edge {*}[dict get $bars $net]] by0 by1
      via_array $net $x0 $by0 $x1 $by1
      dict lappend tap_columns $edge $strap
    }
  }
}

# bars across the core's width, and every other strap down onto its own bar
set strap_reach 150.0
foreach edge {north south} {
  foreach net {VDD VSS} {
    lassign [band $edge {*}[dict get $bars $net]] y0 y1
    box $net $bar_layer $core_x0 $y0 $core_x1 $y1
  }
  set joined 0
  dict for {strap ends} $strap_ends {
    if {$strap in [dict get $tap_columns $edge]} continue
    lassign $strap net x0 x1
    lassign $ends low high
    set reach [expr {$edge eq "north" ? $die_top - $high : $low}]
    if {$reach > $margin + $strap_reach} {
      flow_fail "the $net strap at $x0 ends [format %.1f $reach] um from the $edge edge"
    }
    # a stub as wide as a tap's strap, so that the bar feeds the strap directly rather than
    # through the Metal1 rails of the rows beside the bar
    set half [expr {max($x1 - $x0, $stub_width) / 2}]
    set sx0 [expr {($x0 + $x1) / 2 - $half}]
    set sx1 [expr {($x0 + $x1) / 2 + $half}]
    set outer [lindex [dict get $bars $net] 0]
    box $net TopMetal1 $sx0 {*}[lindex [band $edge $outer $reach] 0] $sx1 [lindex [band $edge $outer $reach] 1]
    lassign [band $edge {*}[dict get $bars $net]] by0 by1
    via_array $net $sx0 $by0 $sx1 $by1
    incr joined
  }
  puts "edges: $edge, [llength [dict get $tap_columns $edge]] taps, $joined other straps joined to their bars"
}
