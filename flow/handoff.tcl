# timing model of one corner from the routed block and that corner's sign-off parasitics,
# and on the slow pass the abstract
source flow/load.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get $corners $corner]
set routed [setting HANDOFF_ROUTED $build_dir/14_route_repair.odb]
set parasitics [setting HANDOFF_PARASITICS build/signoff/$design_top/parasitics]
set handoff [setting HANDOFF_DIR $build_dir/handoff]
set model_sdc [setting HANDOFF_MODEL_SDC $build_dir/reports/${design_top}_model.sdc]
set spef $parasitics/$corner_name.spef
foreach input [list $routed $spef $func_sdc] {
  if {![file readable $input]} {
    flow_fail "no $input: the views need the routed block and its sign-off run"
  }
}
file mkdir $handoff [file dirname $model_sdc]

read_libraries [list $corner]
read_db $routed
set ::clock_tree_built 1

# functional constraints, with the driving cell kept off the clock ports, since the model
# would count its delay into every arc
set handle [open $func_sdc]
set text [read $handle]
close $handle
regsub -all {(\mset_driving_cell\M[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line] && ![string match {*-no_clocks*} $line]} {
    flow_fail "cannot keep the driving cell off the clock ports: $line"
  }
}
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle
read_checked_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

set model $handoff/${design_top}_$corner_name.lib
write_timing_model -library_name ${design_top}_$corner -corner $corner $model

# The fall of adc_rst_n to the port's handshake outputs runs through clear arcs, which the
# model leaves out. With clear arcs on, the writer also lets the reset synchronizers' outputs
# fall at a clock edge, which lengthens clock-to-output falls, so a second model is written
# with them on and only the two closing arcs are copied from it.
set closing_ports {seq_cmd_ready seq_rsp_valid}
set ::sta_preset_clear_arcs_enabled 1
foreach port $closing_ports {
  set path [lindex [find_timing_paths -unconstrained -fall_from [get_ports adc_rst_n] -to [get_ports $port]] 0]
  if {$path eq ""} {
    flow_fail "closing: no path from the fall of adc_rst_n to $port"
  }
  set points [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  if {![llength [lsearch -all -glob $points u_adc_seq_reset.*]]} {
    flow_fail "closing: the path to $port does not pass u_adc_seq_reset"
  }
  puts [format "closing: %s falls %.3f ns after adc_rst_n" $port [sta::format_time [$path data_arrival_time] 4]]
}
set cleared [file dirname $model_sdc]/${design_top}_${corner_name}_clear.lib
write_timing_model -library_name ${design_top}_${corner}_clear -corner $corner $cleared
set ::sta_preset_clear_arcs_enabled 0

set handle [open $cleared]
set cleared_text [read $handle]
close $handle
set handle [open $model]
set text [read $handle]
close $handle

# closing arcs, early and late, with their table templates renamed
set templates {}
foreach port $closing_ports {
  set start [string first "\n    pin(\"$port\") \{\n" $cleared_text]
  set end [string first "\n    \}\n" $cleared_text [expr {$start + 1}]]
  set target_start [string first "\n    pin(\"$port\") \{\n" $text]
  set target_end [string first "\n    \}\n" $text [expr {$target_start + 1}]]
  if {$start < 0 || $end < 0 || $target_start < 0 || $target_end < 0} {
    flow_fail "closing: no pin $port in the models"
  }
  set arcs ""
  set from $start
  while {[set group [string first "\n      timing() \{\n" $cleared_text $from]] >= 0 && $group < $end} {
    set from [expr {[string first "\n      \}\n" $cleared_text $group] + 8}]
    set body [string range $cleared_text $group [expr {$from - 1}]]
    if {![string match "*related_pin : \"adc_rst_n\";*" $body]} continue
    foreach name [regexp -all -inline {\(template_\d+\)} $body] {
      dict set templates [string trim $name ()] 1
    }
    append arcs "\n      /* fall of adc_rst_n through the clear arcs, from the routed block */" \
      [regsub -all {\(template_(\d+)\)} $body {(closing_template_\1)}]
  }
  if {[llength [regexp -all -inline {related_pin : "adc_rst_n"} $arcs]] != 2} {
    flow_fail "closing: no early and late arc from adc_rst_n to $port"
  }
  set text [string replace $text $target_end $target_end "$arcs\n"]
}
set definitions ""
foreach name [dict keys $templates] {
  if {![regexp "\n  lu_table_template\\($name\\) \{\n\[^\}\]*\}\n" $cleared_text definition]} {
    flow_fail "closing: no template $name"
  }
  append definitions [string map [list "($name)" "(closing_$name)"] [string range $definition 1 end]]
}
set first [string first "\n  lu_table_template(" $text]
set text [string replace $text $first $first "\n$definitions"]
set handle [open $model w]
puts -nonewline $handle $text
close $handle
file delete $cleared
puts "closing: arcs from adc_rst_n to [join $closing_ports { and }] added to $model"

if {$corner eq "slow"} {
  # abstract, with the clock ports marked as clocks
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      [$block findBTerm [get_full_name $port]] setSigType CLOCK
    }
  }
  set lef $handoff/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef.whole

  # The whole-layer obstructions also cover the block's own pins, where the chip router
  # then finds no access. Each pin is cut out with one pitch of its layer around it.
  set dbu [$block getDbUnitsPerMicron]
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        dict lappend holes [$layer getName] \
          [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
      }
    }
  }

  # die less the holes, as rectangles in vertical slabs
  proc cover {x0 y0 x1 y1 holes} {
    set edges [list $x0 $x1]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      lappend edges [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set spans {}
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx0 < $right && $hx1 > $left} {
          lappend spans [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
        }
      }
      set free {}
      set bottom $y0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $bottom} {
          lappend free [list $bottom $low]
        }
        set bottom [expr {max($bottom, $high)}]
      }
      if {$bottom < $y1} {
        lappend free [list $bottom $y1]
      }
      # slabs with the same free spans merge
      if {[llength $open] && [lindex $open 2] eq $free} {
        lset open 1 $right
        continue
      }
      if {[llength $open]} {
        lappend rects $open
      }
      set open [list $left $right $free]
    }
    lappend rects $open
    set boxes {}
    foreach rect $rects {
      lassign $rect left right free
      foreach span $free {
        lappend boxes [list $left [lindex $span 0] $right [lindex $span 1]]
      }
    }
    return $boxes
  }

  set handle [open $lef.whole]
  set text [read $handle]
  close $handle
  file delete $lef.whole
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
    flow_fail "no obstructions in the abstract"
  }
  set layers [lmap {- name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obs_range]] {set name}]
  set die [$block getDieArea]
  set obs "\n  OBS\n"
  foreach name $layers {
    if {$name eq "TopMetal2"} {
      flow_fail "the block occupies TopMetal2, which is left to the chip"
    }
    append obs "    LAYER $name ;\n"
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    foreach box [cover [$die xMin] [$die yMin] [$die xMax] [$die yMax] $layer_holes] {
      append obs "     RECT " [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]] " ;\n"
    }
  }
  append obs "  END\n"
  set text [string replace $text {*}$obs_range $obs]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: [llength [$block getBTerms]] pins, obstructions on [join $layers { }]"
}
