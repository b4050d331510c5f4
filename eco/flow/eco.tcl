# metal-only ECO on a routed database: adc_rst_n closes the sequencer port through a
# reset synchronizer on seq_clk, built from one spare cluster; ECO_STEP selects the step
source flow/load.tcl

# a scan_en net takes the two new scan enables only below Liberty's fanout of 8, and the
# specification closes the port within 3 ns
set eco_scan_enable_loads 6
set eco_closing_ns 3.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc only_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "eco: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    flow_fail "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_clocks {iterm} {
  set clocks [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clocks]
  return [lmap clock $clocks { get_name $clock }]
}

# a load with this pin on the net, or behind the buffers that the net drives
proc load_pin {net name} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[pin $inst X] getNet]
    if {$out ne "NULL" && ![catch {load_pin $out $name} found]} {
      return $found
    }
  }
  error "no $name load on [$net getName]"
}

proc read_layout_views {} {
  global tech_lef cell_lef sram_dir macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

switch $::env(ECO_STEP) {
  edit {
    read_libraries
    read_db $::env(ECO_BASE)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # the handshake registers whose clear changes
    set ready [only_inst {u_link.seq_cmd_ready$*}]
    set valid [only_inst {u_link.seq_rsp_valid$*}]
    lassign [centre $ready] x1 y1
    lassign [centre $valid] x2 y2
    set target [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]

    # complete spare clusters on seq_clk, nearest to the handshake registers
    set clusters {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        dict lappend clusters $number $inst
      }
    }
    set cluster {}
    set best 1e18
    dict for {number cells} $clusters {
      set on_seq_clk 0
      set complete 1
      set x 0.0
      set y 0.0
      foreach inst $cells {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set net [$iterm getNet]
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            set on_seq_clk [expr {"seq_clk" in [pin_clocks $iterm]}]
          } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match spare_${number}_tielo_* [$inst getName]]} {
              set complete 0
            }
          } elseif {$net eq "NULL" || ![string match spare_${number}_tie_* [$net getName]]} {
            set complete 0
          }
        }
      }
      if {!$on_seq_clk || !$complete} continue
      if {[file exists $build_dir/eco_shut_in.txt] && $number in [read [open $build_dir/eco_shut_in.txt]]} {
        puts "eco: cluster $number has a pin that the held wires shut in"
        continue
      }
      set d [distance [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]] $target]
      puts [format "eco: cluster %s is complete and on seq_clk, %.1f um from the handshake registers" $number [expr {$d / $dbu}]]
      if {$d < $best} {
        set best $d
        set cluster $number
      }
    }
    if {$cluster eq ""} {
      flow_fail "eco: no complete spare cluster on seq_clk"
    }
    puts "eco: cluster $cluster"
    set stage1 [only_inst spare_${cluster}_sdfrbpq_1_0]
    set stage2 [only_inst spare_${cluster}_sdfrbpq_1_1]
    set one [only_inst spare_${cluster}_inv_2_0]
    set bypass [only_inst spare_${cluster}_mux2_1_0]
    set join [only_inst spare_${cluster}_and2_1_0]

    # nets to join: the raw reset, test_mode at the seq_clk reset's bypass, and the
    # seq_clk reset at the ready register
    set raw_reset [[pin [only_inst {u_adc_reset.stage1_q$*}] RESET_B] getNet]
    set seq_bypass [[load_pin [[pin [only_inst {u_seq_reset.stage2_q$*}] Q] getNet] A0] getInst]
    set test_mode [[pin $seq_bypass S] getNet]
    set seq_reset [[pin $ready RESET_B] getNet]

    # scan: the seq_clk register nearest to the cluster takes the pair in front of it, and
    # the nearest scan_en net with room for two loads gives the scan enable
    set centre1 [centre $stage1]
    set link {}
    set enable {}
    set link_distance 1e18
    set enable_distance 1e18
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $scan_flop_cell || [string match spare_* [$inst getName]]} continue
      if {"seq_clk" ni [pin_clocks [pin $inst CLK]]} continue
      set d [distance [centre $inst] $centre1]
      if {$d < $link_distance && ![string match $synchronizer_first_stage [$inst getName]]} {
        set link $inst
        set link_distance $d
      }
      set sce [[pin $inst SCE] getNet]
      if {$d < $enable_distance && [llength [$sce getITerms]] <= $eco_scan_enable_loads} {
        set enable $sce
        set enable_distance $d
      }
    }
    puts [format "eco: chain link into %s (%.1f um), scan enable %s (%.1f um)" \
      [$link getName] [expr {$link_distance / $dbu}] [$enable getName] [expr {$enable_distance / $dbu}]]
    set chain [[pin $link SCD] getNet]

    # spares and their tie nets are dont_touch since their creation
    set untouched {}
    foreach inst [dict get $clusters $cluster] {
      if {[$inst isDoNotTouch]} {
        lappend untouched $inst
        $inst setDoNotTouch 0
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          lappend untouched $net
          $net setDoNotTouch 0
        }
      }
    }

    set changed {}
    proc join_pin {iterm net} {
      global changed
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set changed [$net getName] 1
    }
    proc new_net {name} {
      return [odb::dbNet_create [ord::get_db_block] $name]
    }
    set constant [new_net u_adc_seq_reset.one]
    set stage1_q [new_net u_adc_seq_reset.stage1_q]
    set stage2_q [new_net u_adc_seq_reset.stage2_q]
    set adc_rst_seq_n [new_net adc_rst_seq_n]
    set port_clear_n [new_net u_link.port_clear_n]

    join_pin [pin $one Y] $constant
    join_pin [pin $stage1 D] $constant
    join_pin [pin $stage1 RESET_B] $raw_reset
    join_pin [pin $stage1 SCD] $chain
    join_pin [pin $stage1 SCE] $enable
    join_pin [pin $stage1 Q] $stage1_q
    join_pin [pin $stage2 D] $stage1_q
    join_pin [pin $stage2 SCD] $stage1_q
    join_pin [pin $stage2 SCE] $enable
    join_pin [pin $stage2 RESET_B] $raw_reset
    join_pin [pin $stage2 Q] $stage2_q
    join_pin [pin $link SCD] $stage2_q
    join_pin [pin $bypass A0] $stage2_q
    join_pin [pin $bypass A1] $raw_reset
    join_pin [pin $bypass S] $test_mode
    join_pin [pin $bypass X] $adc_rst_seq_n
    join_pin [pin $join A] $adc_rst_seq_n
    join_pin [pin $join B] $seq_reset
    join_pin [pin $join X] $port_clear_n
    join_pin [pin $ready RESET_B] $port_clear_n
    join_pin [pin $valid RESET_B] $port_clear_n
    foreach object $untouched {
      $object setDoNotTouch 1
    }

    # the changed nets lose their wires, and the list goes to the routing step
    set list [open $build_dir/eco_changed.txt w]
    foreach name [lsort [dict keys $changed]] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $list $name
      puts "eco: route $name, [llength [$net getITerms]] pins"
    }
    close $list
    set list [open $build_dir/eco_spares.txt w]
    foreach inst [list $stage1 $stage2 $one $bypass $join] {
      puts $list "[$inst getName] [[$inst getMaster] getName]"
    }
    close $list
    write_def $build_dir/eco_edit.def
  }

  route {
    # every other net is held as fixed shapes, so only the changed nets are routed
    read_layout_views
    read_def $build_dir/eco_held.def
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route

    # DRT-0073: wires that stay shut in a pin of the spares; the edit then takes the next
    # cluster
    if {[catch {detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1} message]} {
      if {[string match *DRT-0073* $message]} {
        set spare [lindex [split [read [open $build_dir/eco_spares.txt]]] 0]
        regexp {^spare_(\d+)_} $spare -> cluster
        set list [open $build_dir/eco_shut_in.txt a]
        puts $list $cluster
        close $list
        puts "eco: cluster $cluster has a pin that the held wires shut in"
      }
      error $message
    }
    write_def $build_dir/eco_routed.def
  }

  finish {
    read_libraries
    read_def $build_dir/eco_spliced.def
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # the spliced routes against every other wire; the report stays empty when clean
    drt::check_drc -output_file $build_dir/reports/eco_drc.rpt
    set violations [file size $build_dir/reports/eco_drc.rpt]
    check_antennas -report_file $build_dir/reports/eco_antennas.rpt
    set antennas [file size $build_dir/reports/eco_antennas.rpt]

    extract_and_read $build_dir/final/$design_top.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -group_path_count 20 -digits 3 > $build_dir/reports/eco_setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 3 > $build_dir/reports/eco_hold.rpt
    set spares [lmap line [split [string trim [read [open $build_dir/eco_spares.txt]]] \n] { lindex $line 0 }]
    report_checks -path_delay max -to [get_pins [lindex $spares 0]/RESET_B] -digits 3
    report_checks -path_delay max -to [get_pins {u_link.seq_cmd_ready*/RESET_B u_link.seq_rsp_valid*/RESET_B}] -digits 3
    report_checks -path_delay min -to [get_pins {u_link.seq_cmd_ready*/RESET_B u_link.seq_rsp_valid*/RESET_B}] -digits 3
    report_checks -path_delay min -from [get_pins [lindex $spares 1]/CLK] -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # the fall of adc_rst_n to the handshake pins goes through the clear arcs, which
    # sign-off leaves untimed
    set ::sta_preset_clear_arcs_enabled 1
    set handshake [get_ports {seq_cmd_ready seq_rsp_valid}]
    report_checks -unconstrained -fall_from [get_ports adc_rst_n] -to $handshake -corner slow -group_path_count 2 -digits 3
    set closing 0.0
    foreach path [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to $handshake -corner slow -group_path_count 2] {
      set closing [expr {max($closing, [sta::format_time [$path data_arrival_time] 3])}]
    }
    puts [format "eco: adc_rst_n falls to the handshake pins in %.3f ns, slow corner" $closing]
    if {$closing == 0.0 || $closing > $eco_closing_ns} {
      flow_fail "eco: the port closes in $closing ns, over $eco_closing_ns"
    }
    if {$violations != 0 || $antennas != 0} {
      flow_fail "eco: routing or antenna violations, see $build_dir/reports"
    }

    write_db $build_dir/15_eco.odb
    write_def $build_dir/final/$design_top.def
    write_verilog $build_dir/final/$design_top.v
  }
}
