set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set out_dir $::env(CHECK_OUT)
# a test may tighten the limits, never loosen them
set insertion_limit 3.0
set skew_limit 0.6
if {[info exists ::env(CHECK_TIGHTEN)]} {
  set insertion_limit [expr {min($insertion_limit, [lindex $::env(CHECK_TIGHTEN) 0])}]
  set skew_limit [expr {min($skew_limit, [lindex $::env(CHECK_TIGHTEN) 1])}]
}

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the memories have no -40 C view, so their -55 C view stands in at the fast corner
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $lib_dir/sg13g2_stdcell/lib/$cell_view.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_verilog $netlist
link_design ical_top
read_spef $spef
read_sdc [expr {$mode eq "func" ? $::env(CHECK_FUNC_SDC) : "constraints/ical_top_shift.sdc"}]
set_propagated_clock [all_clocks]

set failures {}
set tag "$mode $corner"
file mkdir $out_dir
set pin_file [open $out_dir/${mode}_$corner.pins w]
puts $pin_file [format "%-8s %-6s %8s %8s %8s  %s" clock kind slew limit arrival pin]

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# walk each tree from its port
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  set tree_pins {}
  set nets {}
  set seen [dict create]
  set drivers [get_property $clock sources]
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      lappend tree_pins $driver
      # a port's own pin has no net in the timer, the top net carries its name
      if {[get_property $driver is_port]} {
        set net [get_nets -quiet [get_full_name $driver]]
      } else {
        set net [get_nets -of_objects $driver]
      }
      if {$net eq "" || $net eq "NULL"} {
        lappend failures "$tag $name: [get_full_name $driver] drives no net"
        continue
      }
      lappend nets $net
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        lappend tree_pins $load
        if {[get_property $load is_register_clock]} {
          lappend sinks $load
          continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
          if {[lsearch -exact [clock_names $output] $name] >= 0} {
            lappend next $output
          }
        }
      }
    }
    set drivers $next
  }

  # insertion and skew over every sink, memories included
  if {[llength $sinks] == 0} {
    lappend failures "$tag $name: no sinks found"
    continue
  }
  set latest -1e9
  set earliest 1e9
  set earliest_early 1e9
  set sink_kind [dict create]
  set macro_sinks 0
  foreach sink $sinks {
    if {[string match RM_IHP* [get_property [get_cells -of_objects $sink] ref_name]]} {
      incr macro_sinks
    }
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || ![string is double -strict $early]} {
      lappend failures "$tag $name: no arrival at [get_full_name $sink]"
      continue
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $sink]
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin [get_full_name $sink]
    }
    set earliest_early [expr {min($earliest_early, $early)}]
    dict set sink_kind [get_full_name $sink] sink
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-6s %-5s %-8s sinks %5d (memories %2d)  insertion %.3f ns  skew %.3f ns  (early-to-late %.3f ns)" \
    $mode $corner $name [llength $sinks] $macro_sinks $latest $skew [expr {$latest - $earliest_early}]]
  puts [format "%-6s %-5s %-8s latest %s, earliest %s" $mode $corner $name $latest_pin $earliest_pin]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s %s: insertion %.3f ns over %.2f ns" $tag $name $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s %s: skew %.3f ns over %.2f ns" $tag $name $skew $skew_limit]
  }

  # slew at every pin of the tree, against the timer's own limit
  set pin_limit [dict create]
  set pin_slew [dict create]
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -max_count 100000 -net $net
    set report [sta::redirect_string_end]
    set pin ""
    foreach line [split $report "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [string match -* $line]} {
        continue
      }
      if {[regexp {^Pin (\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^max slew\s+(\S+)$} $line -> limit]} {
        dict set pin_limit $pin $limit
      } elseif {[regexp {^slew\s+(\S+)$} $line -> slew]} {
        dict set pin_slew $pin $slew
      } elseif {![regexp {^Slack\s+\S+ \((MET|VIOLATED)\)$} $line]} {
        lappend failures "$tag $name: unread slew report line '$line'"
      }
    }
  }
  set worst_slew 0.0
  set worst_margin 1e9
  set checked 0
  foreach pin $tree_pins {
    set pin_name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![dict exists $pin_limit $pin_name]} {
      if {[get_property $pin is_port]} {
        set limit -
      } else {
        lappend failures "$tag $name: no slew limit at $pin_name"
        continue
      }
    } else {
      set limit [dict get $pin_limit $pin_name]
      incr checked
      set worst_margin [expr {min($worst_margin, $limit - $slew)}]
      if {$slew > $limit} {
        lappend failures [format "%s %s: slew %.3f ns over %.3f ns at %s" $tag $name $slew $limit $pin_name]
      }
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    set kind [expr {[dict exists $sink_kind $pin_name] ? "sink" : [get_property $pin direction]}]
    set arrival [expr {[get_property $pin is_port] ? 0.0 : [get_property $pin arrival_max_rise]}]
    puts $pin_file [format "%-8s %-6s %8.3f %8s %8.3f  %s" $name $kind $slew $limit $arrival $pin_name]
  }
  puts [format "%-6s %-5s %-8s pins %5d  worst slew %.3f ns  least margin to limit %.3f ns" \
    $mode $corner $name $checked $worst_slew $worst_margin]
}
close $pin_file

# every net of the trees must carry its extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set tree_pins_all [dict create]
foreach line [split [exec cat $out_dir/${mode}_$corner.pins] "\n"] {
  dict set tree_pins_all [lindex $line end] 1
}
set partial {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) } $line]} {
    continue
  }
  if {$line ne "" && [dict exists $tree_pins_all $line]} {
    lappend partial $line
  }
}
puts [format "%-6s %-5s clock pins without full parasitics %d" $mode $corner [llength $partial]]
if {[llength $partial] > 0} {
  lappend failures "$tag: [llength $partial] clock pins not fully annotated by $spef, such as [lrange $partial 0 3]"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS $tag"
exit 0
