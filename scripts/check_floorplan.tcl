# holds a placed database and the flow's settings to the floorplan and scan targets
# env: FLOW_BUILD, CHECK_STAGE (default 7_scan_chains)
source flow/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_scan_chains"}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok text} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - $die_aspect) <= 0.01}] \
  [format "die %.2f x %.2f um, %.3f:1 (plan %.1f:1)" $die_width $die_height $aspect $die_aspect]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($used - $utilization) <= 0.04}] \
  [format "%.1f%% of the core (plan %.0f%% at the first placement, 4 points either way)" [expr {100 * $used}] [expr {100 * $utilization}]]

# macros: table slices as even over odd, facing a channel; snapshot SRAMs on the south edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set faults {}
foreach {name inst} $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name [$inst getPlacementStatus]"
  }
}
set slices 0
dict for {column names} $table_columns {
  foreach slice $names {
    set even [$block findInst $slice.u_even.u_macro]
    set odd [$block findInst $slice.u_odd.u_macro]
    if {$even eq "NULL" || $odd eq "NULL"} {
      lappend faults "$slice has no even and odd SRAM"
      continue
    }
    set even_box [$even getBBox]
    set odd_box [$odd getBBox]
    set channel [um [expr {[$even_box yMin] - [$odd_box yMax]}]]
    if {[$even getOrient] ne "R0" || [$odd getOrient] ne "MX"} {
      lappend faults "$slice: even [$even getOrient], odd [$odd getOrient] (pins must face the channel)"
    }
    if {abs($channel - $table_channel) > 5.0} {
      lappend faults [format "%s: channel %.1f um" $slice $channel]
    }
    set edge [expr {$column eq "west" ? [$even_box xMin] == [$core xMin] : [$even_box xMax] == [$core xMax]}]
    if {!$edge} {
      lappend faults "$slice is off the $column core edge"
    }
    incr slices
  }
}
foreach sram $snapshot_srams {
  set inst [$block findInst $sram.u_macro]
  if {$inst eq "NULL"} {
    lappend faults "no $sram"
    continue
  }
  if {[$inst getOrient] ne "MX" || [[$inst getBBox] yMin] != [$core yMin]} {
    lappend faults "$sram is not MX on the south core edge"
  }
}
result macros [expr {![llength $faults]}] \
  "[dict size $macros] macros, $slices slices[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"

# keep-outs: no row and no cell within the halo of a macro
set faults {}
foreach {name inst} $macros {
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      lappend faults "row [$row getName] in the halo of $name"
    }
  }
}
set legal [expr {$stage ni {6_place_global 7_scan_chains}}]
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    foreach {name macro} $macros {
      set box [$macro getBBox]
      if {[$cbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cbox xMax] &&
          [$cbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cbox yMax]} {
        lappend faults "[$inst getName] in the halo of $name"
      }
    }
  }
}
result keep-outs [expr {![llength $faults]}] \
  "halo $macro_halo um round [dict size $macros] macros[expr {$legal ? ", cells and rows" : ", rows"}][expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

# pin sides
set table_west 0
set table_east [$die xMax]
foreach {name inst} $macros {
  if {[[$inst getMaster] getName] ne $table_sram} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set table_west [expr {max($table_west, [$box xMax])}]
  } else {
    set table_east [expr {min($table_east, [$box xMin])}]
  }
}
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set rules {
  {adc_sample* adc_chirp} west
  {adc_clk adc_rst_n} west
  {cor_*} east
  {seq_* temp_code*} north
  {test_mode scan_en scan_in* scan_out*} south
  {VDD VSS} power
}
set faults {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach {patterns edge} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend faults "$name has no planned edge"
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend faults "$name is not placed"
    continue
  }
  incr count
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$wanted eq "power"} {
    foreach bpin [$bterm getBPins] {
      foreach pbox [$bpin getBoxes] {
        if {[[$pbox getTechLayer] getName] ne "TopMetal1"} {
          lappend faults "$name has a pin on [[$pbox getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set found [side $bterm]
  if {$found ne $wanted} {
    lappend faults "$name on $found, planned $wanted"
  } elseif {$wanted eq "north" && ([$box xMin] < $table_west || [$box xMax] > $table_east)} {
    lappend faults "$name over a table column"
  } elseif {$name in {adc_clk adc_rst_n} && [um [expr {[$box yMin] - [$core yMin]}]] > $pin_corner_reach} {
    lappend faults "$name is not at the southwest corner"
  } elseif {$wanted eq "south" && [um [expr {[$box xMax] - [$core xMin]}]] > $test_pin_span} {
    lappend faults "$name is not near the west end of the south edge"
  }
}
result pins [expr {![llength $faults]}] "$count pins on their planned edges[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {; }]" : ""}]"

# routing layers: signals up to Metal5, supplies on TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set faults {}
if {$top_signal ne "Metal5"} {
  lappend faults "signal layers end at $top_signal"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      if {[[$pbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$pbox getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
      if {$layer eq "TopMetal2"} {
        lappend faults "[$net getName] on TopMetal2"
        break
      }
    }
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
result layers [expr {![llength $faults]}] "signals Metal2 to $top_signal, supplies up to TopMetal1[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {; }]" : ""}]"

# scan: every flop is the scan flop, its enable on scan_en's tree; chains once stitched
set flops 0
set plain 0
set faults {}
set scan_enable [$block findNet scan_en]
set self_loops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain
  }
  # the scan flop, or its larger size after timing repair; spares stay off the chains
  if {![string match [string range $scan_flop_cell 0 end-1]* $master]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr flops
  set enable [[$inst findITerm SCE] getNet]
  set data [[$inst findITerm SCD] getNet]
  if {$data ne "NULL" && $data eq [[$inst findITerm Q] getNet]} {
    incr self_loops
  }
  # back through buffers and inverter pairs to the port
  set net $enable
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match *_inv_* $master]} {
      incr inversions
    } elseif {![string match *_buf_* $master]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {($net ne $scan_enable || $inversions % 2) && [llength $faults] < 5} {
    lappend faults "[$inst getName] SCE not on scan_en"
  }
}
if {$plain} {
  lappend faults "$plain flops without scan"
}
result scan [expr {![llength $faults]}] \
  "$flops scan flops[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"

# chains: from each scan_in through the flops' scan inputs to its scan_out
proc next_hop {net depth} {
  # the scan flop or output port that this net reaches through buffers
  global scan_flop_cell
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate4sd[0-9])_} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_hop [$out getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set faults {}
set lengths {}
set stitched 0
for {set k 0} {$k <= $seq_chain} {incr k} {
  set net [$block findNet "scan_in\[$k\]"]
  set length 0
  set tail ""
  set domains {}
  while {$net ne "NULL" && $length <= $flops} {
    set hop [next_hop $net 0]
    if {![llength $hop]} {
      break
    }
    lassign $hop kind target
    if {$kind eq "port"} {
      break
    }
    incr length
    set tail [$target getName]
    dict set domains [clock_root [$target findITerm CLK]] 1
    set net [[$target findITerm Q] getNet]
  }
  if {$length == 0} {
    lappend faults "scan_in\[$k\] reaches no flop"
    continue
  }
  incr stitched $length
  if {$kind ne "port" || $target ne "scan_out\[$k\]"} {
    lappend faults "chain $k does not end on scan_out\[$k\]"
  }
  if {[string match $synchronizer_first_stage $tail]} {
    lappend faults "chain $k ends on $tail, a synchronizer's first stage"
  }
  set wanted [expr {$k == $seq_chain ? "seq_clk" : "adc_clk"}]
  if {[dict keys $domains] ne $wanted} {
    lappend faults "chain $k is clocked by [dict keys $domains], not $wanted"
  }
  dict set lengths $k $length
}
if {[dict size $lengths] == $adc_chains + 1} {
  set adc [lmap k [lsort -integer [dict keys $lengths]] { expr {$k == $seq_chain ? [continue] : [dict get $lengths $k]} }]
  set shortest [tcl::mathfunc::min {*}$adc]
  set longest [tcl::mathfunc::max {*}$adc]
  if {$longest > 1.1 * $shortest} {
    lappend faults "adc_clk chains from $shortest to $longest flops"
  }
  if {[dict get $lengths $seq_chain] > $shortest} {
    lappend faults "chain $seq_chain is longer than the adc_clk chains"
  }
}
if {$stitched != $flops} {
  lappend faults "$stitched of $flops scan flops on chains"
}
result chains [expr {![llength $faults]}] \
  "[dict size $lengths] chains of [join [dict values $lengths] { }] flops[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {; }]" : ""}]"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
