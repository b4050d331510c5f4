source flow/load.tcl
load_stage 6_place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a register's clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match [string range $scan_flop_cell 0 end-1]* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {adc_clk seq_clk}} {
    flow_fail "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# a chain climbs the west half of its stripe and comes back down the east half,
# so that both of its ends lie near the south edge
proc order_stripe {flops} {
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  concat [lsort -real -index 2 $up] [lsort -real -decreasing -index 2 $down]
}

# a chain ends on a flop with a reset, so that scan_out is known after reset, and
# never on a synchronizer's first stage
proc good_end {inst} {
  global synchronizer_first_stage tie_high tie_low
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    return 0
  }
  # follow the reset pin back through buffers and inverters to a tie cell or a register
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      return 0
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {[good_end [lindex $chain $i 0]]} break
  }
  if {$i < 0} {
    flow_fail "a chain of [llength $chain] flops holds no flop with a reset"
  }
  if {$i != $last} {
    set keep [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keep
  }
  return $chain
}

set chains {}
set adc_flops [lsort -real -index 1 [dict get $domains adc_clk]]
set count [llength $adc_flops]
for {set k 0} {$k < $adc_chains} {incr k} {
  set first [expr {$k * $count / $adc_chains}]
  set last [expr {($k + 1) * $count / $adc_chains - 1}]
  dict set chains $k [fix_end [order_stripe [lrange $adc_flops $first $last]]]
}
dict set chains $seq_chain [fix_end [order_stripe [dict get $domains seq_clk]]]

# stitch: scan_in to the first flop, each flop's output to the next one's
# scan input, the last through a buffer onto scan_out in place of its tie
set buffer_master [[ord::get_db] findMaster $chain_buffer]
dict for {k chain} $chains {
  set previous [$block findNet "scan_in\[$k\]"]
  if {$previous eq "NULL"} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  # the port's buffer now takes the chain's end in place of the tie cell
  set output [$block findNet "scan_out\[$k\]"]
  set driver [$output getFirstOutput]
  if {$driver eq "NULL" || ![string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm X] connect $output
    set pin [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set driver [$buffer findITerm X]
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && ![llength [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set lengths [llength $chain]
  set tail [[lindex $chain end 0] getName]
  puts "scan: chain $k, $lengths flops, ends at $tail"
}

source flow/spares.tcl

global_connect
save_stage 7_scan_chains
write_verilog $build_dir/7_scan_chains.v
write_def $build_dir/7_scan_chains.def
